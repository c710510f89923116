Open items and known weaknesses
===============================

This page lists what is thin, not run or known to be weak in the current release (1.5)
and in the earlier ones, so that the README can stay short. Items are
grouped by where they arise. Figures name the run that made them.

Release 1.5
-----------

- The threshold-voltage recovery keeps 30 ps of setup in the ECO's session at every
  cell that it moves to LVT, twice the margin that covers the 11.3 ps that the ECO's own
  route once took from a path (full-12); it was not tried at other values. How close the
  moved cells' paths came to the margin after the route was not read; sign-off's worst
  setup in full-20 is +9.7 ps, against +9.5 ps in full-19 without the recovery.
- The recovery puts back every moved cell whose slack falls under the margin, round by
  round, and never tries a smaller set on the same path: in full-20 it tried 16,379
  cells and put 9,182 back in one round. Leakage could go lower with a recovery that
  moves cells one path at a time.
- Both of the ECO route's attempts started from about 18,400 violations, where
  full-19's second attempt started from 607 (full-20). The 7,197 cells with new masters
  are the likeliest cause, but why the router reads their untouched wires as violations
  was not found. The first attempt stopped on two pins without access point, the
  scan-enable pins of total_q[15] (as in full-18 and full-19) and of
  u_loader/u_order/count[14][5]; the second was clean, after 66 minutes in all.
- ``make signoff`` now runs at 11 threads unless THREADS is given. A build at another
  thread count gives another block, which no record describes; none was run here.

Release 1.4
-----------

- The top-level bench is locked at the first register revision, so its register
  changes for ID revision 0x02 and ERROR bit 1 are a patch (tests/bench), applied to
  the copy that sign-off runs. The core reset rule of the fill and drain ports is
  checked by a unit bench (tests/unit/top/reset_ports_tb.sv, in ``make unit``), since the
  locked bench already has the twelve runs that sign-off allows. Sign-off's bench,
  mutants and coverage therefore do not see that test. It checks the port levels from
  the third edge after the fall until three edges after the rise, but not when the first
  header is taken after the rise (the sixth or seventh edge, Interface specification,
  "Resets"); only the top-level bench's reset runs reach that.
- Under Verilator with random initial state, the assertions in rtl/partial_unit.sv fail
  at the first core_clk edge for some seeds, before the reset synchronizer has asserted
  the reset, because they are disabled by the reset only. reset_ports_tb turns
  assertions off for its first 20 cycles. tests/unit/top/gates_tb.sv does not, and its
  two seeds pass because their start states happen not to trip them.
- The reset mend changes no register, so ID still reads revision 0x02, as in release
  1.3. Software cannot tell release 1.3 from 1.4 by the ID.
- Leakage, a miss against our own target in release 1.4: the standard-cell leakage was
  0.23727 mW at TT and 1.69768 mW at SS (full-19, spares left out), above release 1.0's
  0.23585 and 1.69762 mW, which the leakage check takes as its bound, so ``make signoff``
  exited with 2. The block had 17,460 SLVT cells (22.2%) and 1,650 hold-repair cells,
  and the ECO moved no cell to LVT. Release 1.5 meets the bound (above).
- Margins are thinner than release 1.3's: setup +9.5 ps and hold +6.9 ps at FF
  (sign-off, full-19), against +10.1 and +9.7 ps.
- The timing ECO's route stops on a pin without access point (DRT-1231) at its first
  attempt, on the scan-enable pin of u_array/g_input[1].g_output[1].u_cell/u_add/
  total_q[15], an untouched flop with no new cell within 1 um of it in full-18's placed
  database, and it is clean only at
  its second attempt, which routes that pin's net again in a new session (full-18 and
  full-19: about 40 minutes in all). Why the pin loses its access in a routed database
  was not found. The route driver's later fallback, a route of every signal net, did
  not run in either.
- The ECO's last hold pass buffered u_loader/fill_data_q[63]/SI three times: a scan
  step from the partial unit's clock branch to the loader's, about 40 ps later at FF,
  which the resizer left unrepaired (full-18). Such steps are mended by buffers, not by
  the chain order.

Release 1.3 (ECO 1)
-------------------

- Spares: ECO 1 uses all three NAND2 spares of cluster c69, so the farthest standard cell
  from a free NAND2 rises from 23.9 to 29.3 um (scan_out_buffer_2), against the 30 um
  target. A second change near the south ports would reach into the next clusters.
- Route: the route of the touched nets holds the wires within 10 um of their guides FIXED
  and takes the other 79,016 wires out for the route, since a route with every wire FIXED
  went past 30 GB in its first pass. Every taken-out wire is written back and compared, and
  every new shape lies at least 5 um inside the held region, but the router's 0 violations
  were counted without the taken-out wires. Sign-off's DRC reads 116 of 580 windows.
- Antennas: the kit has no antenna rules, so the antenna checks of the route and of
  sign-off find nothing by construction. The longest new branch is 24.5 um.
- The ECO route rewires 17 existing nets whole, among them the fabric_clk leaf of 19
  registers and the scan enable net9289. Their endpoints are timed by sign-off's slack
  check in both modes. No net above M5 is touched.
- Bench: the top-level bench checks ERROR bit 1 only in its registers run; the
  fabric-reset runs still read ERROR under a mask of bit 0. The unit bench's random
  traffic mostly sees bit 1 already set, so its clears are covered mainly by the
  directed cases.

Release 1.2 and earlier
-----------------------

- Spares: the rule report's padding count reads pairs of standard cells only, so a
  spare beside a tap or tie cell is not counted. Inserting the spares after the placer's
  own passes cost about 2% of wire length. Their share, 2.77%, is close to the 3% limit:
  with the pins at release 1.1's places the cover took 80 clusters in place of full-13's
  76.
- Rule 1: the trunk's own session found no run below M6 at its first trial in full-14
  and full-15, so its blockage round (a second trial under blockages read from the runs)
  did not run in either. That round ran in route-2, on full-13's global route, where the
  main route after it ended with 0 violations and the trunk came through it unchanged
  (runs/route-2.rst). The ECO's trunk round stays as the guard; runs that outlast its
  three rounds would only raise a warning (FLW-0959) in the ECO, and the rule report
  would then fail.
- Clock tree: the leaf balance now takes back any step that puts a register clock edge
  over 70 ps at the slow corner, a bound from full-14's ratios of the routed edge to the tree step's estimate
  (1.00 to 1.07) and of the slow to the typical corner (1.30 to 1.49); the leaves it
  keeps faster arrive up to 10 ps early, and the skew at SS is 45.8 ps against full-11's
  49.1 ps. One leaf stays at 71.2 ps at the tree step, since the bound only takes steps
  back (runs/clock-4.rst). The latest register arrives at 335.0 ps at SS, 15 ps under the
  limit.
- Margins: setup +10.1 ps and hold +9.7 ps, on typical-only SRAM views. The chip's own
  hold check on the models should keep the 4 to 6 ps that flat timing is known to lose
  against a block timed alone. Power is 0.065 mW above release 1.1's, within its 1%. The
  static drop, 0.59%, peaks at ``sram_clock_buffer_7`` (sign-off's ir check; release 1.1's
  peak is traced in runs/ir-1.rst); no remedy was tried, since the limit is 3%.
- Leakage recovery by the resizer (``repair_timing -recover_power``, full-10) took
  leakage at TT 9.6% under release 1.0's, but it asked for 10 ps of setup in its session
  and left 3.0 ps there, sign-off read setup 11.9 ps short, and its downsizing cost 435
  buffers of design repair. The ECO no longer uses it; release 1.5's recovery changes
  threshold voltage alone, by slack. Leakage is our own script's figure; sign-off does
  not report it.
- Hold cells left at their causes: the tree step still spends 764 cells on register
  data past logic gates and 297 on scan links (full-15; 926 scan links cross leaf
  drivers). The largest register groups are ``u_partial/in_data`` (366) and
  ``u_loader/fill_data_q`` (256). The fill port's register (``u_loader/fill_data_q``) hangs on the side branch after the mean arrival, the partial
  unit's input register (``u_partial/in_data``) is on the latest branch, and scan links
  cross leaf drivers; none of these causes was changed in this release. The in_data class
  also costs setup: in trial eco-3 a hold cell of the tree step sat on the add loop's
  branch of a sum register and lay on the worst setup path (runs/full-13.rst). The
  kernel-map SRAMs' inputs stay 2 to 8 ps short of hold before repair at the highest
  tree level allowed to them (runs/hold-1.rst).
- The ECO's route stayed incremental (FLW-0945) on full-9's to full-11's and on full-14's
  and full-15's blocks; full-2 and full-3 met a pin without access point there, and why
  was not found. The full route stays as the fallback.
- Bad cases: the pin comparison's and the chip trial's bad cases name fill_data[0]'s
  release 1.1 position, which the pins now keep by construction; the abstract check's
  drops every M7 band but one, so that it uncovers M7 wire wherever the block's lies. In
  full-13 they missed a line each, since the pins had moved and the one M7 band that the
  damage dropped lay over no wire; in full-14 and full-15 each found every line.
- The LEF abstract was placed and routed in a small chip top by OpenROAD (`make
  chip-trial`, runs/chip-1.rst): every one of the 369 signal pins was reached with 0
  router violations and no marker near the block, end-of-line keep-out in force, and
  eight feed-throughs crossed on reserved M7 tracks. OpenROAD's global router merges a
  hard block's obstructions on each layer into their bounding box, so it sees no free M7
  over the block; the trial lays the feed-throughs' guides itself, and a chip that routes
  with OpenROAD must do the same. The detailed router reached a pin through a cover
  closed on purpose without a marker, which only the trial's own check caught. No other
  chip tool, and no supplies or timing at the chip level, were tried.
- Weaknesses: mutants 22 and 108 (first-row gate enables held at 1) change no port, so the
  sign-off bench cannot catch them, while tests/unit/top/gates_tb.sv does. Mutant 6
  (rtl/tile_loader.sv, bit 1 of ``kmap_hold_words - 1`` inverted) survives. The counter
  then runs 2, 3, 0 in place of 2, 1, 0, and only ``!= 0`` and ``== 2`` are ever read.
  ``make formal`` (tests/formal/kmap_hold, in CI) proves by k-induction that the mutated
  counter reads the same as the loader's own one in rtl/tile_loader.sv, driven by the
  loader's gated clock, reset and kernel-map beats, and that a hand copy of the pair
  does so for any gating of the clock. With bit 0 inverted the copy's proof fails with a
  trace, and the loader's fails its induction step (a base case of 120 cycles from reset
  reaches no kernel-map word). That those two reads are the only uses of the counter was
  read from the RTL, not proved: a proof of the whole loader against its mutated copy
  (a miter from one shared all-zero state, by PDR) was tried in scratch and did not end
  within 25 minutes. The bench run queue_full stops fabric_clk to fill the
  event queue, which never fills at 400 MHz, and its ceilings on the held tiles are loose
  (runs/bench-4.rst).
- tests/cases/eco/wire_type.tcl, the test of the wire type procedures that the trunk
  route and the ECO share, needs a routed database, so CI does not run it; it ran by hand
  on full-11's routed block (good case passed on 16 trunk nets, bad case failed as it
  must). The hold table's, the
  leakage check's and the abstract check's bad cases need a built block too and run in
  ``make signoff``, not in CI.
- Not run: DRC beyond sign-off's 116 of 580 windows, capture or ATPG patterns beyond the
  shift simulation, dynamic IR drop, and timing with a neighbouring engine or the chip's
  clock tree.
