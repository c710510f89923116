bench-2: surviving mutants and the lost tile event
==================================================

Sign-off's function checks on full-1's sources left three mutants alive. We looked for a
test for each, and the search turned up a real fault in the RTL.

Surviving mutants
-----------------

Mutant 6 inverts bit 1 of the kernel-map hold counter's decrement (tile_loader.sv:372).
It is equivalent: the counter then runs 2, 3, 0 instead of 2, 1, 0, and every use of it
tests only ``!= 0`` or ``== 2``. ``make formal`` proves this by k-induction on a copy of
the counter with a free clock enable (``tests/formal/kmap_hold``), and the same proof
fails with bit 0 inverted.

Mutants 22 and 107 (108 after the fix below) hold the front and partial first-row gate
enables at 1 (croaker_wge.sv:77 and 91). No port shows them, since every flop that
matters has an enable inside its unit's request. A differential simulation of the real
against the mutated top (3 seeds of 300,000 cycles with random resets and stalls, scratch
files only) found no difference. The new unit test ``tests/unit/top/gates_tb.sv`` checks
the gates by hierarchical reference and catches both.

The sign-off bench may not reach inside the design, so 22 and 107 stay survivors of its
mutants check, which still passes (28 of 30, and 19 of 20 in control logic). The unit
test fails on each of the two mutants, for example::

    ERROR 48.175 ns: front gate: 1 edges in a cycle whose request | core_rst is 0
    enabled, nothing queued: front gate gave 299 edges in 300 idle cycles

Lost tile event
---------------

While looking for a test of the partial gate, a new bench run (``+test=close_tokens``)
held two group-end tiles behind a stalled drain and then let a tile of a few pairs and an
empty tile pass back to back. On the frozen RTL it failed::

    %Error: partial_unit.sv:480: Assertion failed
    TILES_DONE reads 00000003, expected 00000004

The partial unit holds one pending token, and the second token arrived while the first
still waited for its writes. The microarchitecture had assumed events at least 300 cycles
apart; the review run already had them 38 cycles apart. Commit 7a407bc makes the scanner
wait in its token slot while a token is outstanding or control's event queue is full.
Unit benches of the scanner and control check both holds, the queue's full output and a
burst of 12 events, and each of those checks failed on a broken copy of the RTL.

Results
-------

``signoff run signoff/croaker_wge.toml --only lock,design,bench,mutants,coverage -j 4`` on
the sources of 7a407bc::

    PASS  bench        16 of 16 items passed, 122 s
    PASS  coverage     3 of 3 items passed, 127 s
    PASS  mutants      2 of 2 items passed, 316 s
    figures: bench_pass_overhead_cycles=37

Coverage is 98.48% of lines (905 of 919) and 97.36% of branches (405 of 416). Every unit
area passes (``tests/scripts/run_units.sh``), as do the 36 model tests.

Not covered
-----------

No bench run fills control's event queue (the tail load in control.sv is not reached), so
only the unit benches exercise the queue-full hold. The bench's bound on pass cycles
(pairs + offsets + 6) does not allow for the new wait and would fail on a short tile that
follows a long one closely; no run does that. The routed run full-2 was built from the
RTL before this fix.
