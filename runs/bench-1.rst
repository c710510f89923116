bench-1: first top-level bench and mutant runs
==============================================

The first sign-off function runs on the full RTL at commit 2073536 (with the loader's
edits then in progress).

``signoff run signoff/croaker_wge.toml --only lock,design,bench``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        15 of 15 items passed, 46 s
    figures: bench_pass_overhead_cycles=37

All eleven runs print BENCH PASS. The largest pass overhead over the workload is 37
cycles against the limit of 64. The plan's worst case is 27 idle slots and a switch
of up to four cycles plus two cycles of fill slack.

``signoff run signoff/croaker_wge.toml --only mutants``::

    PASS  mutants      2 of 2 items passed, 203 s
    all: 26 of 30 caught; control: 19 of 20 caught (2 others proved equivalent)

Five mutants survived:

======================================================== ==========================================
survivor                                                 what it shows
======================================================== ==========================================
tile_loader.sv:365, kernel-map hold count bit inverted   the bench does not hold fill_ready to the
                                                         kernel-map pattern of the specification
operand_gather.sv:197, pass-cycle bit 4 inverted         LAST_PASS_CYCLES is bounded only from below
leading_zero_count.sv:33 in a partial-lane adder         no bench data makes a partial sum cancel
croaker_wge.sv:77, core_rst stuck at 1 in the front      holds a clock gate open; no port shows it
gate enable
croaker_wge.sv:91, partial request stuck at 1            holds a clock gate open; no port shows it
======================================================== ==========================================

The first three get better tests. The last two change power only, and the proof that
would set them aside did not finish at this size.

bench-2: better tests for the survivors
---------------------------------------

The bench now checks the fill timing beat by beat with the fill always valid, bounds
LAST_PASS_CYCLES from both sides (P + K - 1 to P + K + 6 for K non-empty offsets), and
the special case holds four groups in which a tile is followed by a copy with negated
gradients, exactly or with a few low bits changed, so that partial sums cancel and the
lane adders normalize by up to 21 positions. The pass-cycle and cancellation mutants
(8 and 12) now fail the workload and special runs, and two more loader mutants were seen
to fail the new kernel-map spacing check. The mutant check then caught 47 of 50.

Three survivors are left, and none can change a port:

- Mutant 6 turns the kernel-map hold count's sequence 2, 1, 0 into 2, 3, 0. The count is
  only compared with 0 and 2, so the words written and their timing are the same.
- Mutants 22 and 107 hold the front-end and partial-unit clock gates open. The flops
  behind them keep their own enables, so only power changes. The idle power figure of the
  first full pass is the measurement that covers them.

The header bounds of the new fill check (at least F, and at most F + 2 after an idle
start) have not been seen to fail yet.
