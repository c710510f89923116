clock-3: the branch balance stopped at the latest branch
========================================================

full-13's latest register arrived at 352.3 ps at SS, over the 350 ps insertion limit
(runs/full-13.rst), behind a loader branch that the branch balance had delayed to 3 ps
after the latest branch. This trial ran the tree step alone on full-13's placement
(``3_place.odb`` and ``3_place.sdc`` of 035086b, copied into a scratch folder), with
``make -C $FLOW_HOME ... NUM_CORES=11 CROAKER_BALANCE_PS=0 do-cts`` and the tree-step
scripts of 035086b, at 16:05. Nothing after the tree step was run, and its database is
not kept.

==================================== ======================== ========================
figure at the tree step              full-13 (3 ps)           clock-3 (0 ps)
==================================== ======================== ========================
delay buffers on early branches      8                        6
loader / front branch mean at SS     348.9 / 346.2 ps         323.3 / 320.7 ps
register arrival at SS, min to max   311.7 to 345.5 ps        304.6 to 340.8 ps
spread at SS                         33.8 ps                  36.3 ps
register arrival at FF, min to max   189.9 to 219.7 ps        186.3 to 219.7 ps
hold-repair cells of the tree step   940                      355
setup at SS / hold at FF after it    +0.3 / +9.7 ps           +0.6 / +9.9 ps
==================================== ======================== ========================

The tool lines of the trial::

    [INFO FLW-0990] balance round 3, mean register arrival: u_gate_loader 323.3, u_gate_front 320.7, u_gate_array 340.5, u_gate_partial 342.4, side 335.9 ps
    [INFO FLW-0991] 6 delay buffers put in front of early branches
    [INFO RSZ-0032] Inserted 355 hold buffers.
    CLOCK core_clk slow registers 8935 insertion min 304.6 mean 318.8 max 340.8 spread 36.3

The latest arrival fell by 4.7 ps, not by the loader's 25 ps, so another branch now
sets it. full-13's arrival grew by 6.8 ps from the tree step to sign-off's extraction
(345.5 to 352.3 ps); the same growth would leave 347.6 ps, 2.4 ps under the limit. That
is a thin margin, and it has not been measured after a route. The tree step's hold
cells fell from 940 to 355; that was not sought, and its cause was not traced.
flow/config.mk takes CROAKER_BALANCE_PS = 0 from this trial.
