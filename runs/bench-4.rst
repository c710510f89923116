bench-4: the pass-cycle floor and the held events
=================================================

Two weaknesses of the top-level bench were listed after bench-3. The RTL is unchanged.

The floor for a short tile whose token waits for the previous tile's event was 11 cycles,
while the design gives 16 or 17. A tile with pairs always has its last sum just ahead of
its token, and that sum needs six cycles to its write plus at most one in the hold
register, so its event comes 15 or 16 cycles after the token. The bench now takes 16 as
the floor after a tile with pairs and 11 after an empty one, in short_after_long and
queue_full, and close_tokens checks its empty tile's count as well (16). Built with the
delay after a sum set to 16, one cycle too tight, the bench failed as it must::

    LAST_PASS_CYCLES 16 for tile 5 of 0 pairs in 0 offsets, expected 17 to 17

The run queue_full still stops fabric_clk low to fill control's event queue. With the
fabric clock running at 400 MHz, the only rate the interface gives, the queue never holds
two events: the fabric side acknowledges each request on its own, the head leaves within
ten core cycles of its event, and the next event follows its token by at least ten
cycles, with only two tiles buffered. After the clock restarts the run now reads
TILES_DONE, LAST_PASS_CYCLES and LAST_TILE_TAG back to back and fails if any of the five
events is never read or a tag is out of order. Tiles 1, 2 and 5 must give exactly
P + K + 3 (2 when empty). The held third tile counted 2,821 against a floor of 2,813, and
the fourth, now empty so that it really waits, 16. Each new check failed once on a
one-line damaged copy of the bench (a ceiling tightened, tags shifted by one, a floor
raised by one, an event skipped).

Results
-------

The bench was built as sign-off builds it and all 12 listed runs printed BENCH PASS.
Sign-off's function checks on the sources (``--only lock,design,bench,mutants,coverage``)::

    PASS lock (2/2), design (14/14), bench (16/16), coverage (3/3), mutants (2/2)

Coverage 98.9% of lines and 98.3% of branches, mutants 93.3% caught (control 95.0%), the
same three surviving as before (6 in the loader, 22 and 108 on the first-row gate
enables), and pass_overhead_cycles 37. Gate-level simulation with the new checks ran only
in the closing run's sign-off, see its record.

Weaknesses
----------

The ceilings on the held tile (48 core cycles above its floor) and on the tile after it
(65) are loose, since they rest on the interface's allowance of 24 fabric cycles for an
event to cross, and the wait for room in the queue with a running fabric_clk was never
seen, because it cannot happen at 400 MHz.
