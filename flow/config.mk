# Croaker-WGE on ASAP7, flat block
FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPO_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
export CROAKER_FLOW = $(FLOW_DIR)

export PLATFORM = asap7
export DESIGN_NAME = croaker_wge
export DESIGN_NICKNAME = croaker_wge

export VERILOG_FILES = $(sort $(wildcard $(REPO_DIR)/rtl/*.sv))
export SDC_FILE = $(FLOW_DIR)/constraints/flow.sdc

# Kit SRAMs, read in place
FAKERAM = fakeram7_256x32 fakeram7_64x256 fakeram7_2048x39
export ADDITIONAL_LEFS = $(foreach ram,$(FAKERAM),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(FAKERAM),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# Threshold voltages, flops and clock buffers take the first
export ASAP7_USE_VT = LVT SLVT

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_SCRIPT = $(FLOW_DIR)/scripts/synth.tcl
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1250
export CORNER = WC
export LEAF_CLOCK_GATE = ICGx1_ASAP7_75t_L

# Timing corners, each with the SRAMs' only view
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The stock map gives DFFHQx4, which has no scan twin. The platform assigns this
# list with '=', so flow.mk passes it on the command line as well.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan, sized from the synthesized area
export DIE_AREA = $(shell python3 $(FLOW_DIR)/scripts/floorplan.py die $(REPORTS_DIR)/synth_stat.txt)
export CORE_AREA = $(shell python3 $(FLOW_DIR)/scripts/floorplan.py core $(REPORTS_DIR)/synth_stat.txt)
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/scripts/pins.tcl
export MACRO_PLACE_HALO = 2 2
# Two microns of rows are cut beside each macro, so the 4 um gaps between
# abutting macros hold no row. Cells placed in those slivers were out of reach
# of any spare cluster.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/pdn_stacks.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 0

# Placement
export PLACE_DENSITY = 0.60
# Before the global placement with pins: every signal pin is moved where release
# 1.1's abstract has it (scripts/pins_fixed.tcl), then rule 2's padding is set
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/before_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/after_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/rules.tcl

# Spare cells (scripts/spares.tcl, mix in spares.tsv): clusters cover every
# logic cell and SRAM pin within the reach, on sites taken every step, their
# cells laid in lines of the row width, with the cluster's outline this far from
# the macros and its site this far from the first-row clock gates, and each tie
# cell driving at most the fan-out below
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/spares.tcl
export CROAKER_SPARE_REACH_UM = 26
export CROAKER_SPARE_BIN_UM = 4
export CROAKER_SPARE_SITE_STEP_UM = 2
export CROAKER_SPARE_ROW_UM = 3
export CROAKER_SPARE_MACRO_CLEARANCE_UM = 3
export CROAKER_SPARE_TRUNK_CLEARANCE_UM = 10
export CROAKER_SPARE_TIE_FANOUT = 16

# Clock tree
# The flow forgets SDC_FILE after placement, so the tree step reads the
# constraints again from this name.
export CROAKER_SDC = $(FLOW_DIR)/constraints/flow.sdc
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/before_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/after_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Clock buffers and leaf drivers are SLVT, which takes about a sixth off each
# stage of the tree. They are a few hundred cells, and idle clocks stop above them.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
# Leaf drivers: gates and buffers that each clock at most this many registers,
# within this span, from beside them (scripts/clock_leaves.tcl)
export CROAKER_LEAF_SINKS = 20
export CROAKER_LEAF_SPAN_UM = 20
export CROAKER_LEAF_GATE = ICGx3_ASAP7_75t_SL
export CROAKER_LEAF_BUFFER = BUFx6f_ASAP7_75t_SL
export CROAKER_FIRST_ROW_GATE = ICGx4_ASAP7_75t_SL
# The leaf balance slows no leaf driver past this edge at its registers, at the
# slow corner with placement parasitics (scripts/clock_balance.tcl). Sign-off
# allows 60 ps at the typical corner. In full-14 the routed edges were 1.30 to
# 1.49 times the typical ones, and 1.00 to 1.07 times the tree step's estimate
# (ICGx2_ASAP7_75t_L u_loader/_6828_: 93.6 ps estimated, 100.7 ps routed at the
# slow corner, 67.9 ps at the typical one), so 70 ps here is about 52 ps there.
export CROAKER_LEAF_SLEW_PS = 70
# Early branches below the trunk are delayed while they stay within this many ps
# above the latest (scripts/clock_balance.tcl). At 3 ps, the loader's branch took
# a third delay buffer by 0.1 ps in full-12 and full-13 (323.3 + 25.5 against
# 345.9 + 3 ps) and ended 3 ps after the latest branch, and its registers reached
# 352.3 ps at SS after the route, over the 350 ps insertion limit. With 0 no
# branch passes the latest as built (clock-3: 340.8 ps at the tree step, against
# 345.5 with 3).
export CROAKER_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CROAKER_BALANCE_PS = 0
export HOLD_SLACK_MARGIN = 10
# SRAM clock buffers move up the tree for their inputs' hold only to a level whose
# arrival lies within this window around the mean register arrival of the SRAM's
# branch, at the slow corner with placement parasitics, before the branch balance
# (scripts/sram_clocks.tcl). A branch's registers spread about 20 ps either side
# of its mean, so the window keeps every SRAM within about 55 ps of the latest
# register and before it, against the specification's 80 ps of skew over every
# core_clk sink, and leaves the rest to the route.
export CROAKER_SRAM_EARLY_PS = 35
export CROAKER_SRAM_LATE_PS = 15
# Gate cloning in the repair after the tree cloned the side clock buffer and left
# the copy's input unconnected, so a leaf buffer and its registers lost their
# clock (full-1). Timing repair therefore clones no gates.
export SKIP_GATE_CLONING = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/before_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/after_global_route.tcl

# Repair at global route chased a few hold endpoints that it could not mend,
# adding a buffer an iteration for over 1,000 iterations with the total hold
# slack stuck at -382 ps, so it is skipped in this pass.
export SKIP_INCREMENTAL_REPAIR = 1

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export DETAILED_ROUTE_END_ITERATION = 20

# The clock trunk is routed alone first and held FIXED (scripts/trunk_route.tcl,
# a session of its own between global and detailed routing, run by flow/flow.mk).
# A trunk run below M6 gets blockages of this width on M2 to M5 between its ends,
# short of each end by the margin, found by up to this many trial routes.
export CROAKER_TRUNK_PIN_MARGIN_UM = 0.5
export CROAKER_TRUNK_BLOCK_WIDTH_UM = 1.0
export CROAKER_TRUNK_ROUNDS = 2

# The kit has no antenna rules, and the check on the global route alone ran for
# over five minutes without a finding.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Final report
# M8 and M9 carry no resistance in the platform, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/before_final_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/after_final_report.tcl
