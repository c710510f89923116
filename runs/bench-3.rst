bench-3: a full event queue and the pass-cycle bound
====================================================

Two weaknesses of the top-level bench were on the pending list: no run filled control's
event queue, and the bound on LAST_PASS_CYCLES did not allow for the scanner's wait for
the token credit. Commit 0679b74 closes both in the bench. The RTL is unchanged.

The event queue can only stay full while the fabric side does not take events, since
each event crosses in about 24 core cycles and the next token needs another tile's fill
of at least 311 cycles. The new run ``queue_full`` therefore stops fabric_clk low, as a
bus clock gate would, for as long as the queue needs to fill and a third token to wait.
It then checks from the ports that only the expected headers and drain beats were taken
during the stop, and afterwards every tile's results, TILES_DONE, GROUPS_DONE, the last
tag and the count of the closing tile. A second stop of more than 65,535 core cycles
checks that LAST_PASS_CYCLES saturates at 0xFFFF.

The pass-cycle check now takes P + K + 3, or 2 for an empty tile, as the interface
defines it. A token that waits for the event of the tile before it can lift the count to
17, since that event follows the earlier token by 10 to 16 core cycles. The new run
``short_after_long`` puts an empty or tiny tile right behind each of four long ones and
reads each short tile's count while the next long tile computes (16, 17, 16 and 16).

Sign-off allows twelve bench runs and design.json already listed twelve, so the bench
takes a comma list in ``+test`` and the last entry runs close_tokens, short_after_long
and queue_full in turn.

Results
-------

Sign-off's function checks on the sources of 0679b74 (``--only
lock,design,bench,mutants,coverage``, four jobs):

=========== ====================================================
check       result
=========== ====================================================
bench       16 of 16 runs pass
coverage    98.91% lines (909 of 919), 98.32% branches (409 of 416)
mutants     28 of 30 caught, 19 of 20 in control logic
=========== ====================================================

The survivors are the loader's kernel-map hold counter (proved equivalent by ``make
formal``) and the front and partial first-row gate enables, as in bench-2.

Each new check was seen to fail on a bad input in a scratch build that was not
committed: a ceiling one cycle too tight (``LAST_PASS_CYCLES 17 for tile 7 ... expected
15 to 16``), the old bound (three failures in the new run), a saturation stop 1,000
cycles short (``0000fdad``), and the fabric clock left running (``5 headers taken``).

Open
----

For a waiting short tile the bench accepts any count from 11 to 17, while the design
gives 16 or 17, so a wait counted up to five cycles short would pass. In the first stop
of queue_full the held tile's count cannot be read, because the next tile's event
follows within about 20 cycles. These weaknesses are in the pending list.

The saturation stop adds about 66,000 mostly idle core cycles to each gate-level run.
Sign-off's gatesim check with the bench of 337ebc9 on full-3's ECO netlist and its
synthesised netlist (``--only gatesim -D variant=eco``, six jobs) passed 24 of 24 in
321 s.
