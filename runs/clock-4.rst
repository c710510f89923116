clock-4: the leaf balance kept to a 70 ps clock edge
===================================================

full-14 failed sign-off's clocks check alone: 13 registers, ``u_loader/base_table[0][26]``
to ``[38]``, saw a 67.905 ps clock edge at the typical corner, over the specification's
60 ps (runs/full-14.rst). Their leaf driver ``u_loader/_6828_`` clocks 13 registers
spread over 19 by 10 um, and the leaf balance had slowed it twice, from
ICGx3_ASAP7_75t_SL to ICGx2_ASAP7_75t_L, at the end of the gates' ladder. The leaf balance
looked at the mean arrival of a leaf's registers only, never at their edge.

d59b7dc takes a step of the leaf balance back, and leaves that leaf as it is, where the
slowest clock edge at its registers passes ``CROAKER_LEAF_SLEW_PS`` (70 ps) at the slow
corner with placement parasitics (flow/scripts/clock_balance.tcl, FLW-1033). The figure
comes from full-14's own edges, read at its register clock pins by an OpenSTA session on
sign-off's netlist and SPEF for each corner, and from the tree step's estimate of the
same leaves, read in a session on full-14's ``4_cts.odb`` after ``estimate_parasitics
-placement``::

    leaf driver                 master              tree step, SS   routed, SS   routed, TT
    u_loader/_6828_             ICGx2_ASAP7_75t_L   93.6 ps         100.7 ps     67.9 ps
    u_loader/_6837_             ICGx2_ASAP7_75t_L   79.6 ps          83.0 ps     57.1 ps
    u_loader/_6841_             ICGx2_ASAP7_75t_L   80.6 ps          80.1 ps     54.2 ps
    u_partial/_12925__leaf37    ICGx3_ASAP7_75t_SL  64.5 ps          68.6 ps     51.1 ps
    u_loader/_6801_             ICGx3_ASAP7_75t_L   67.4 ps          71.4 ps     48.3 ps

Over all 754 leaf drivers of the routed block, the edge at the slow corner was 1.30 to
1.49 times the one at the typical corner, so 70 ps at the tree step is about 52 ps at the
typical corner after the route. Only ICGx2_ASAP7_75t_L leaves were over 55 ps there.

The trial ran the tree step alone on full-14's placement (``3_place.odb`` and
``3_place.sdc``, copied into a scratch folder) with ``make -C $FLOW_HOME ... NUM_CORES=8
do-cts`` and the flow of d59b7dc, at 19:48. Nothing after the tree step was run, and its
database is not kept::

    [INFO FLW-0964] leaf balance: 578 leaf drivers on a slower master, 173 delay buffers in front of leaf drivers, 16 steps taken back
    [INFO FLW-1033] leaf balance: 12 steps taken back for a register clock edge over 70 ps at the slow corner; slowest edge now 71.2 ps
    [INFO RSZ-0032] Inserted 275 hold buffers.
    TIMING slow setup worst -0.1 total -0.1
    TIMING fast hold worst 10.0 total 0.0
    CLOCK core_clk slow registers 8935 insertion min 295.2 mean 319.3 max 341.8 spread 46.5

==================================== ======================== ========================
figure at the tree step              full-14                  clock-4
==================================== ======================== ========================
leaf drivers slowed / delayed        590 / 178                578 / 173
steps taken back (for the edge)      4 (none)                 16 (12)
register arrival at SS, min to max   305.2 to 341.8 ps        295.2 to 341.8 ps
hold-repair cells of the tree step   261                      275
==================================== ======================== ========================

The latest register is unchanged, so the insertion limit is not touched. The leaves that
kept a faster master now arrive up to 10 ps early, and the spread at the tree step grew
from 36.6 to 46.5 ps; the skew limit is 80 ps. The guard only takes steps back and never
speeds a leaf up, so a leaf that was over 70 ps before its last step stays over it: one
leaf is left at 71.2 ps, and which leaf that is was not read. In full-14 the fastest
masters (ICGx3_ASAP7_75t_SL and BUFx6f_ASAP7_75t_SL) gave at most 51.1 ps at the typical
corner after the route.
