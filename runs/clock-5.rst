clock-5: SRAM clock pins within the core skew and insertion limits
==================================================================

The specification limits core clock skew to 80 ps and insertion to 350 ps. Our clock
tree script measured both over the 8,935 register clock pins alone and skipped the 14
SRAM clock pins, whose buffers ``flow/scripts/sram_clocks.tcl`` moves up the tree for
their inputs' hold. These trials ran the tree step on one placement of the RTL of
9aa57c0 (ECO 1's register change and the core reset mend), trial t1, built with
``make cts THREADS=11`` at 16:41 on a scratch copy of the tree. t2 to t5 copied t1's
build up to placement and ran ``make -C $FLOW_HOME ... do-cts`` with the script under
trial. Nothing after the tree step was run, and no database is kept. The figures are the
tree step's own report (``CLOCK`` lines, slow corner, placement parasitics) after its
timing repair.

========= ================================================ ================ ================ ========== ==========
trial     SRAM clock rule                                  registers (ps)   SRAM pins (ps)   all sinks  hold cells
========= ================================================ ================ ================ ========== ==========
t1        up to three levels as far as hold needs          299.6 to 338.7   260.7 to 326.9   78.0       1,028
t2        as t1, no earlier than 60 ps before the latest   297.5 to 333.1   301.4 to 355.9   58.4       1,433
          register (before the branch balance)
t3        as t2, the window applied after the balance      300.1 to 353.5   285.1 to 340.8   68.4       1,557
t4        35 ps before to 15 ps after the branch's mean,   297.5 to 333.1   262.9 to 317.4   70.2       1,383
          before the balance
t5        as t4, never on a branch's top net               296.5 to 339.1   301.4 to 335.4   42.6       1,394
========= ================================================ ================ ================ ========== ==========

In t1 the mask, gradient and partial SRAMs were clocked 34 to 39 ps before the earliest
register, so the skew over all sinks was 78 ps before the route. t2 kept every SRAM
within 60 ps of the latest register as read before the branch balance, but the
kernel-map SRAMs then stayed at their leaf level, 42 ps after the mean of their branch
(the side branch, 283.7 ps), and the balance's delay buffers in front of that branch took
them to 354.0 and 355.9 ps, over the insertion limit. Applied after the balance (t3), the
moved buffers loaded the balanced nets, and the latest register reached 353.5 ps.

The balance shifts whole branches, so t4 holds each SRAM to its own branch's mean: a
level is taken only if its arrival lies from 35 ps before to 15 ps after that mean, the
first that meets hold with the flow's margin, else the best of those. That gave the
partial SRAMs one level (320.0 to 329.1 ps before the balance, 301.4 to 306.6 ps after),
the gradient and two feature SRAMs one level, and the kernel-map SRAMs three, up to the
side branch's top net, clknet_0_core_clk_side. The balance does not delay that net, and
the kernel-map SRAMs ended at 262.9 and 264.6 ps, 34 ps before the earliest register.
fe08719 therefore leaves a branch's top net out of the levels. In t5 (4 threads, from
18:13) the kernel-map SRAMs took two levels, to clknet_1_1_0_core_clk_side, and every
SRAM clock pin then lies within the registers' own spread at SS (301.4 to 335.4 ps
against 296.5 to 339.1 ps), so the skew over all sinks is the registers' 42.6 ps. The
hold repair spent 1,394 cells, 366 more than t1. The closing run full-17 has this rule.
