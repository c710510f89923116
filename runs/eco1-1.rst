eco1-1: ECO 1 on release 1.2's signed-off block
================================================

A trial of ECO 1 on full-15's block (release 1.2, after its timing ECO), copied into a
working build folder with its stamps, so that ``make eco1 THREADS=11`` ran the ECO 1
stage alone. The stage's scripts were those of a21eb4e, and the sign-off and our own
checks ran on the result with the configuration of that commit. It showed that the change
can be made in metal alone and signed off, and it found one fault of our own checks,
fixed in 643ea17 before the closing run.

The stage
---------

The edit made the 52 connections of ``eco/1/connections.tsv`` on 15 spares and touched
38 nets. The route then took those 38 nets alone, with 4 threads::

    [INFO FLW-1129] ECO 1: 52 connections on 15 spares, 15 new nets, 38 nets touched
    [INFO FLW-1118] edit checked against the signed-off block: 38 nets changed, every cell as signed off
    [INFO FLW-1107] held wires: 1201 within 10.0 um of the touched nets' guides held FIXED, 79016 set aside for the route
    [INFO DRT-0199]   Number of violations = 85.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-1112] 38 touched nets, 38 rerouted, 0 had wire above M5 (), 0 with antenna violations, 0 router violations
    [INFO FLW-1113] 80254 held nets, 0 changed, 234096 instances unchanged, special nets unchanged
    [INFO FLW-1114] ECO route done in 501 s, peak memory 10.09 GB

A first try of the route with every other wire FIXED went past 30 GB in the router's
first pass, so the script holds FIXED only the wires within 10 um of the touched nets'
guides and takes the others out for the route, writing them back and comparing them
afterwards. The flow's final report and GDS merge followed, and the stage took about 21
minutes.

Sign-off
--------

``signoff run signoff/croaker_wge_eco1.toml -j 8`` passed 29 checks and failed only the
record, since runs/signoff.csv had no row for croaker_wge_eco1 yet::

    PASS  frozen       14 of 14 items passed, 172 s
    PASS  equiv        6 of 6 items passed, 371 s
    PASS  bench        16 of 16 items passed, 392 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL croaker_wge_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Sign-off's equivalence check paired the spare flop with the RTL's read_only_flag unaided,
as it had on the edited database before the route (47 s).

==================================== ===================== =====================
figure                               full-15 (release 1.2) eco1-1
==================================== ===================== =====================
cells added, removed, moved, resized  n/a                  0, 0, 0, 0
nets rerouted                        n/a                   38 (goal at most 38)
setup at func SS                     +10.1 ps              +10.1 ps
hold at FF, func and shift           +9.7 ps               +9.7 ps
power                                70.323 mW             70.324 mW
register clock edge at TT            51.9 ps               51.9 ps
static IR drop                       0.59%                 0.59%
mutants caught (all, control)        28 of 30, 19 of 20    28 of 30, 19 of 20
flops on the scan chains             9,080                 9,081
==================================== ===================== =====================

Paths through the new logic, read by OpenSTA from the ECO 1 block's SPEF with the flow's
constraints (func mode): the flag's D input has +779.8 ps of setup (from fabric_rst_n,
the fabric clock's period is 2.5 ns) and +32.6 ps of hold (from ahb_hwdata[1]). Its scan
input from tiles_done[7] has +24.7 ps of hold, and the link from the flag to
read_data[30] +15.0 ps. read_data[1] has +767.3 ps of setup and +32.0 ps of hold,
read_data[0] +757.1 and +44.1 ps.

Our own checks
--------------

The scan shift passed through all eight chains with 9,081 flops, the flag among them
on chain 0. The clock tree read as release 1.2's exactly: insertion 289.2 to 335.0 ps and
skew 45.8 ps at SS, skew 40.2 ps at TT and 41.3 ps at FF. SLVT 21.4%, gated flops 99.8%,
leakage below release 1.0's, the rule report 0 on all three rules, and the spare report
with the table of used spares passed (2,065 spares left), as did its two bad cases. The
mask difference against release 1.2's GDS found shapes changed on M1 to M5 and V1 to V4
only (1,674 on M2, 1,357 on M3, 217 on M4 and 13 on M5, for example) and none on V5 and
above. The views of the ECO 1 block passed, and its LEF was release 1.2's byte for byte.

The idle-ratio check failed: it ran the committed, base bench on the ECO 1 netlist, which
read the new ID::

    ERROR 105.913 ns core cycle 85: ID reads 57474502, expected 57474501 under mask ffffffff

643ea17 gives the idle run the patched bench and gives every ECO 1 check a build folder of
its own, since the closing run checks both blocks at the same time.
