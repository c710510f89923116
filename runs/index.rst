Runs
====

One line per run that decided something. Timing is at the slow corner in func mode.
Area is the standard-cell area plus the SRAMs; from full-12 on it includes the spare
cells (260.8 um2 in full-12, 272.6 um2 in full-13, 286.9 um2 in full-14 to full-16). The
rows eco1-1 and full-16 are the ECO 1 block; full-16 also rebuilt release 1.2's block,
whose figures are full-15's. clock-5 gives trial t5's tree step, and full-17 its route
before the timing ECO, which did not finish. full-18 took full-17's stages up to the final
report, whose keys were unchanged, and ran the ECO and sign-off; its hold column is
sign-off's, func and shift at FF. full-19 did the same at d6a8234 and is release 1.4's
closing run: SIGNOFF PASS with --record and with --release, every own check passing but
the leakage check (runs/full-19.rst). full-20 rebuilt that block from an empty folder up
to the final report and ran the ECO with its threshold-voltage recovery at cd8b866; it
is release 1.5's closing run (runs/full-20.rst).

========= ========== ==================== ========== ========== ========= ========== ========= ========== ====================
run       commit     stage reached        WNS (ps)   TNS (ns)   hold (ps) overflow   DRC       area (um2) record
========= ========== ==================== ========== ========== ========= ========== ========= ========== ====================
synth-1   6787826+   synthesis            n/a        n/a        n/a       n/a        n/a       29,238     synth-1.rst
synth-2   03598e3+   synthesis            n/a        n/a        n/a       n/a        n/a       26,851     synth-1.rst
synth-3   03598e3+   synthesis            n/a        n/a        n/a       n/a        n/a       27,409     synth-1.rst
bench-1   2073536+   RTL bench, mutants   n/a        n/a        n/a       n/a        n/a       n/a        bench-1.rst
place-1   a551f89    detailed placement   +20        0          n/a       n/a        n/a       28,276     place-1.rst
checks-1  33c6140    own checks, logic    n/a        n/a        n/a       n/a        n/a       n/a        checks-1.rst
power-2   85c1781    detailed placement   +26        n/a        n/a       n/a        n/a       n/a        checks-1.rst
place-2   d5f0718    detailed placement   +26        0          n/a       n/a        n/a       28,242     place-2.rst
place-3   60fd3fd    detailed placement   +27        0          n/a       n/a        n/a       n/a        place-3.rst
route-0   60fd3fd*   global route         -56        -0.681     -39.6     0          n/a       n/a        route-0.rst
clock-1   824e8e3*   clock tree (trials)  n/a        n/a        n/a       n/a        n/a       n/a        clock-1.rst
full-1    4a88a0f    detailed route       +2.4       0          -9.3      0          0         n/a        full-1.rst
full-1e   ca518a6    ECO and sign-off     +1.0       0          -71.3     0          0         28,777     full-1.rst
bench-2   7a407bc    RTL bench, mutants   n/a        n/a        n/a       n/a        n/a       n/a        bench-2.rst
full-2    c8eeba0    sign-off, no ECO     +3.3       0          -59.2     0          0         28,963     full-2.rst
full-3    2d4a3f3    ECO and sign-off     +2.6       0          +1.0      0          0         29,042     full-3.rst
bench-3   0679b74    RTL bench, mutants   n/a        n/a        n/a       n/a        n/a       n/a        bench-3.rst
full-4    d033dbf*   ECO, SIGNOFF PASS    +4.2       0          +1.6      0          0         29,028     full-4.rst
clock-2   e4d2e36*   tree step, glob. rte n/a        n/a        n/a       0          n/a       n/a        clock-2.rst
bench-4   3b867b8    RTL bench, mutants   n/a        n/a        n/a       n/a        n/a       n/a        bench-4.rst
full-5    4c2a369    ECO, SIGNOFF FAIL    +4.3       0          +2.3      0          0         28,749     full-5.rst
full-6    88cbbd1*   ECO, SIGNOFF FAIL    +10.1      0          -6.9      0          0         28,745     full-6.rst
full-7    58996e1    ECO (stopped)        n/a        n/a        n/a       0          0         n/a        full-7.rst
full-8    06b139d    ECO, SIGNOFF PASS    +6.1       0          +0.3      0          0         28,749     full-8.rst
full-9    aa9d5d6    ECO, SIGNOFF PASS    +6.1       0          +0.3      0          0         28,749     full-9.rst
hold-1    d1b5896*   tree step, ECO trial n/a        n/a        n/a       0          n/a       n/a        hold-1.rst
full-10   bb9c0b7    ECO, SIGNOFF FAIL    -11.9      -0.040     +9.6      0          0         28,632     full-10.rst
eco-1     32db777*   ECO trial, part s/o  +5.9       0          +10.0     n/a        0         28,565     full-10.rst
eco-2     ea7de01*   ECO trial, part s/o  +5.8       0          +9.6      n/a        0         28,565     full-11.rst
full-11   84e6457    ECO, SIGNOFF PASS    +5.8       0          +9.6      0          0         28,565     full-11.rst
ir-1      84e6457    IR solver trials     n/a        n/a        n/a       n/a        n/a       n/a        ir-1.rst
chip-1    c559f9e    chip top, routed     n/a        n/a        n/a       0          0         n/a        chip-1.rst
route-1   72ebe85*   trunk route trials   n/a        n/a        n/a       n/a        0         n/a        route-1.rst
place-4   72ebe85+   spares, placement    n/a        n/a        n/a       n/a        n/a       n/a        place-4.rst
full-12   3e5e000    ECO, SIGNOFF FAIL    -10.6      -0.012     +9.5      0          0         28,825     full-12.rst
eco-3     7d2fe27*   ECO trial, slack     -0.03      -0.000     +8.7      n/a        0         n/a        full-13.rst
full-13   035086b    own checks failed    +14.2      0          +9.7      0          0         28,830     full-13.rst
clock-3   035086b*   tree step trial      +0.6       0          +9.9      n/a        n/a       n/a        clock-3.rst
route-2   035086b*   trunk session, route n/a        n/a        n/a       n/a        0         n/a        route-2.rst
full-14   879b3af    SIGNOFF FAIL, clocks +10.4      0          +5.1      0          0         28,879     full-14.rst
clock-4   d59b7dc*   tree step trial      -0.1       -0.000     +10.0     n/a        n/a       n/a        clock-4.rst
full-15   d59b7dc    ECO, SIGNOFF PASS    +10.1      0          +9.7      0          0         28,881     full-15.rst
eco1-1    a21eb4e*   ECO 1, s/o (record)  +10.1      0          +9.7      n/a        0         28,881     eco1-1.rst
full-16   643ea17    ECO 1, SIGNOFF PASS  +10.1      0          +9.7      0          0         28,881     full-16.rst
clock-5   9aa57c0*   tree step trials     -0.2       -0.000     +9.9      n/a        n/a       n/a        clock-5.rst
full-17   fe08719    ECO failed, route    -8.7       -0.009     -15.7     0          0         n/a        full-17.rst
full-18   eddd453    ECO, SIGNOFF FAIL    +9.3       0          -3.8      0          0         28,913     full-18.rst
full-19   d6a8234    ECO, SIGNOFF PASS    +9.5       0          +6.9      0          0         28,914     full-19.rst
full-20   cd8b866    ECO, SIGNOFF PASS    +9.7       0          +7.5      0          0         28,914     full-20.rst
========= ========== ==================== ========== ========== ========= ========== ========= ========== ====================

At 643ea17 only CI's function half ran ahead of the landing, as ``make ci-function
BENCH_JOBS=4`` on a fresh clone with an empty HOME beside full-16: 646 s, of which 263 s
for the ECO 1 function checks (lock, design, bench, coverage and mutants on the patched
copy, and the damaged patch). CI (`.ci/run` on a fresh clone with an empty HOME) took
15 min 23 s at e67ff36, with
nothing heavy beside it (unit benches 121 s, bench 180 s, placement 852 s; 2,080 spares
in 80 clusters, as in full-15), 14 min 53 s at 413f335, with
nothing heavy beside it (function checks 313 s, placement 826 s; with the pins at release
1.1's places its placement put 2,080 spares in 80 clusters, 2.87% of the other cells'
10,015.0 um2), 17 min 8 s at ef2dc19, beside
full-13's views (function checks 330 s in all, placement 950 s), 25 min 34 s at ff36b97, beside
full-12's own checks (function checks 484 s in all beside a placement of 1,410 s), 27 min 53 s at 94f35cb, beside
full-12's final report and ECO, with the function checks beside the placement (function
checks 477 s in all, placement 1,553 s), 28 min 15 s at fff45e7, with
nothing beside it, 25 min 4 s at ff2034a, with
nothing beside it, 25 min 42 s at 84e6457, beside
full-11's own checks and views, 20 min 21 s at b3221e1, beside
full-10's own checks and views, 21 min 56 s at a5f856d, beside
full-10's flow, 21 min 31 s at e3f46e4, with
nothing beside it, 23 min 11 s at aa9d5d6, beside full-9's flow, 21 min 3 s at 715a21c, beside
the release run's own checks and views, 23 min 10 s at 58996e1, with
full-7's flow running beside it, 21 min 25 s at 0d03d16, with
the flow of full-5 running beside it, and 20 min 55 s at a3ddae6, beside full-6's own
checks.

An asterisk marks flow stages of that commit run on an older netlist or placement. For
full-1 the hold column is the flow's own extraction at SS; for full-1e, full-2, full-3 and full-4 it is
sign-off's worst over both modes (shift at SS for full-1e, shift at FF for full-2, func
and shift at FF for full-3, shift at FF for full-4, func and shift at FF for full-6, full-8, full-9, full-10, eco-1, eco-2, full-11 and full-12; full-2's ECO failed, so its block is judged before the ECO),
and the DRC column the router's count. full-12's area holds its 1,782 spare cells (260.8 um2). A plus sign after a commit means that the run also had uncommitted edits of a unit
then in progress; the record says which.

full-8's sign-off verdict is that of the run with --release at 0b31cfa on full-8's block
(runs/full-8.rst); full-7 was stopped inside its ECO and has no sign-off. full-9 is the
release run: its sign-off passed with --record and with --release at aa9d5d6, and its
rule report reads 0 on all three rules (runs/full-9.rst).

full-10 built every stage up to its final report at a5f856d from an empty folder; its ECO
and sign-off ran again at bb9c0b7 in the same folder, where those stages' keys were
unchanged (runs/full-10.rst). eco-1 is 32db777's ECO alone on full-10's routed block,
judged by sign-off's placement, power, slack, electrical, clocks and goals checks only.
hold-1 holds the tree-step and ECO trials on full-9's databases that chose release 1.1's
changes.

full-11 is release 1.1's closing run: one ``make signoff`` from an empty folder at
84e6457 ended SIGNOFF PASS and exit 0, and sign-off with --release passed on its block in
a run of its own at ce47a42 (runs/full-11.rst). eco-2 is ea7de01's ECO alone on full-10's
routed block, judged by part of sign-off's checks; full-11's ECO repeated it figure for
figure.

ir-1 built nothing. It reads full-9's and full-11's sign-off folders and runs sign-off's
own IR scripts by hand with one instance's power changed, to find why the worst static
drop rose from 0.54% to 0.70% (runs/ir-1.rst).

chip-1 places and routes full-11's LEF abstract, unchanged, in a small chip top with the
chip trial of c559f9e (runs/chip-1.rst). Its overflow and DRC columns are the top's
global and detailed route.
