route-0: first clock tree and global route (stopped in detailed route)
======================================================================

The first pass beyond placement, on the netlist and placement of the flow task's
last placement (the RTL of commit 03598e3 with the loader edits then in progress,
before the fill-register fix), with the stages of commit 60fd3fd. Eight threads.
Detailed routing was stopped in its first iteration, so there is no routed database,
GDS, final timing, DRC count or rule report on wires from this run.

Clock tree
----------

The four ICGx4 first-row gates stand at the die centre (142.1, 95.4 um), clock wires
are estimated on M5, the tree uses BUFx12, and every SRAM clock pin is driven by its own
BUFx12 from the register tree one level above the leaves. CTS took 958 s, 614 s of it in
hold repair.

=============================== ============ ============ ============ ==========
core_clk registers (8,882)      min (ps)     mean (ps)    max (ps)     limit
=============================== ============ ============ ============ ==========
insertion, slow corner          438.5        510.6        659.7        350
insertion, fast corner          265.6        308.4        423.5        350
spread, slow corner             221                                    80
=============================== ============ ============ ============ ==========

Both targets are missed by far. The tree is deep: root, first-row ICGx4, up to three
buffers, a leaf ICG from synthesis, then up to four buffers, and CTS added 108 delay
buffers to balance gated against free branches. Six ungated flops sit 18 to 20 buffers
deep. The next pass must cut the depth. Possible ways are fewer, larger leaf gates, leaf
gates placed next to their registers, and the trunk taken only to the first row.

After the tree and repair, setup at the slow corner was -50.9 ps (TNS -99 ps, at
ahb_hreadyout) and hold +10.2 ps slow and +8.9 ps fast, with 15,052 hold buffers
(92,097 cells in all).

Global route
------------

Holding every clock net that drives no register to M6 and M7 overflowed (52,864 at the
fifth iteration), because the router counts the roots of the 200-odd leaf-gate trees as
clock trunk. The flow now routes all clock nets on M2 to M7 first, then routes only the
58 trunk nets again on M6 and M7::

    Total          5849937        870034           14.87%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 654641 um
    [INFO GRT-0014] Routed nets: 93294

Timing at global route: setup -56.0 ps (TNS -681 ps), hold -39.6 ps (TNS -5,051 ps).
Repair at global route added a hold buffer each iteration for over 1,000 iterations
without moving the total, so it is skipped in this pass. Antenna repair is skipped too,
because the check on the global route ran for over nine minutes without a result.

Not done or not seen
--------------------

Detailed route reached 60% of its first iteration with 13,135 violations when it was
stopped. Two of the 58 trunk nets also drive registers, so rule 1 will likely count
them. The new error checks in the flow's hooks have not been seen to fail. The CI
placement with the two corners was first run in place-3.
