checks-1: own checks and sign-off logic checks on the placed database
=====================================================================

The project's own scripts and the sign-off structure, size and crossings checks, run on
the placed database of place-1 (commit a551f89) with commit 33c6140's configuration.
Clock tree, routing and extraction were not there yet, so power uses placement
parasitics, and skew and insertion could not be measured.

=============================== =================== ==================== ==========
check                           limit               result               verdict
=============================== =================== ==================== ==========
scan shift, 8 chains            every bit out       9,075 flops, 300     pass
                                                    random bits a chain
SLVT share                      at most 28%         20.0% of 74,903      pass
core flops behind clock gates   at least 90%        8,780 of 8,930       pass
                                                    (98.3%)
idle ratio                      at most 15%         16.3%                fail
sign-off structure              no unlisted item    7 of 7               pass
sign-off crossings              every one listed    7 of 7               pass
sign-off gatesim (synthesis)    every run passes    11 of 11 runs        pass
=============================== =================== ==================== ==========

The chains hold 145 flops (chain 0, fabric_clk) and 1,275 or 1,276 each (chains 1 to 7,
core_clk). The gate simulation ran on the netlist of an earlier synthesis of the same
RTL (the flow task's, at 77,727 cells); its final-netlist half needs the routed database.

Idle power::

    idle: standard cells 1.853 mW (sequential 0.420, combinational 1.430, clock 0.003)
    workload: standard cells 11.399 mW (sequential 2.960, combinational 7.990, clock 0.449)
    idle ratio 16.3% (limit 15%)
    FAIL: idle standard-cell power is 16.3% of the workload's, above 15%

Most of the idle power is combinational. The bench drives random data on the fill port
while fill_valid is low, and the fill pin register, on the free clock, passes it to the
popcount logic of the loader (about 540 cells). A first reading that the loader's and
the array's first-row gates opened while idle came from a mislabelled window and was
wrong: every request term is 0 over the idle window, and no first-row gate's output
toggles there.

power-2: after the fix
----------------------

Commit 85c1781 loads the fill data register only when fill_valid is high
(a leaf clock gate, so the D pins stay on the ports). The same check on a placement of
that RTL (built with the clock-tree corner settings then in progress in flow/config.mk,
placed slack +26.5 ps) gave::

    idle: standard cells 0.453 mW (sequential 0.135, combinational 0.315, clock 0.003)
    workload: standard cells 11.386 mW (sequential 2.960, combinational 7.950, clock 0.476)

or 4.0% against the 15% limit. About 0.28 mW of the idle figure is leakage.

Before these checks passed, the crossings check listed 72 unlisted crossings and the
structure check 31 unread AHB inputs. The configuration now names each crossing
(synchronizers, the two resets, and the event fields as data qualified by the
synchronized request) and allows the unread inputs with their reason.
