# Flow entry points: make -f flow/flow.mk synth | floorplan | place | cts | route | final | gds | rules
#
# Each stage is redone when the content of its inputs changes, not their dates.
# A stage's key file holds the checksums of its own inputs and the key of the
# stage before it; it is rewritten only when that text changes, and the stage
# runs again only when its key is newer than its done mark. A checkout that
# changes dates alone therefore rebuilds nothing, and a changed script rebuilds
# its stage and every later one. Each stage leaves its database in RESULTS.
FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPO_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD_DIR ?= $(REPO_DIR)/build/flow
override BUILD_DIR := $(abspath $(BUILD_DIR))
RESULTS = $(BUILD_DIR)/results/asap7/croaker_wge/base
STAMPS = $(BUILD_DIR)/stamps

ORFS = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	WORK_HOME=$(BUILD_DIR) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
	$(ORFS_ARGS)

SCRIPTS = $(FLOW_DIR)/scripts
CONSTRAINTS = $(wildcard $(FLOW_DIR)/constraints/*.sdc)

# Inputs of each stage beyond the stage before it. The configuration and the
# thread count go into the first, so they reach every stage.
SYNTH_INPUTS = $(sort $(wildcard $(REPO_DIR)/rtl/*.sv)) $(FLOW_DIR)/config.mk $(FLOW_DIR)/flow.mk \
	$(SCRIPTS)/synth.tcl $(CONSTRAINTS)
FLOORPLAN_INPUTS = $(SCRIPTS)/floorplan.py $(SCRIPTS)/macro_place.tcl $(SCRIPTS)/pins.tcl \
	$(SCRIPTS)/pdn.tcl $(SCRIPTS)/pdn_stacks.tcl $(SCRIPTS)/scan_swap.tcl
PLACE_INPUTS = $(SCRIPTS)/before_global_place.tcl $(SCRIPTS)/pins_fixed.tcl $(FLOW_DIR)/pins_1.1.txt $(SCRIPTS)/rules.tcl $(SCRIPTS)/after_global_place.tcl $(SCRIPTS)/scan_stitch.tcl \
	$(SCRIPTS)/spares.tcl $(FLOW_DIR)/spares.tsv
CTS_INPUTS = $(SCRIPTS)/before_cts.tcl $(SCRIPTS)/sram_clocks.tcl $(SCRIPTS)/clock_leaves.tcl $(SCRIPTS)/scan_restitch.tcl $(SCRIPTS)/after_cts.tcl $(SCRIPTS)/clock_balance.tcl \
	$(SCRIPTS)/clock_report.tcl $(SCRIPTS)/timing_by_corner.tcl
ROUTE_INPUTS = $(SCRIPTS)/before_global_route.tcl $(SCRIPTS)/after_global_route.tcl $(SCRIPTS)/strap_rows.tcl \
	$(SCRIPTS)/trunk_route.tcl $(SCRIPTS)/trunk_probe.tcl $(SCRIPTS)/wires.tcl
FINAL_INPUTS = $(SCRIPTS)/before_final_report.tcl $(SCRIPTS)/after_final_report.tcl

.PHONY: synth floorplan place cts route final gds rules check clean FORCE

# key_file(stage, inputs, previous stage)
define stage_key
$(STAMPS)/$(1).key: $(if $(3),$(STAMPS)/$(3).key) FORCE
	@mkdir -p $(STAMPS)
	@{ echo "threads $(NUM_CORES)"; \
	   $(if $(3),cat $(STAMPS)/$(3).key;) \
	   cd $(REPO_DIR) && sha256sum $(patsubst $(REPO_DIR)/%,%,$(2)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stage $(1): inputs changed"; fi
endef

$(eval $(call stage_key,synth,$(SYNTH_INPUTS),))
$(eval $(call stage_key,floorplan,$(FLOORPLAN_INPUTS),synth))
$(eval $(call stage_key,place,$(PLACE_INPUTS),floorplan))
$(eval $(call stage_key,cts,$(CTS_INPUTS),place))
$(eval $(call stage_key,route,$(ROUTE_INPUTS),cts))
$(eval $(call stage_key,final,$(FINAL_INPUTS),route))

# Each stage runs after the one before it; its done mark is written last, so a
# stage that fails runs again.
# stage_run(stage, previous stage, ORFS targets)
define stage_run
$(STAMPS)/$(1).done: $(STAMPS)/$(1).key $(if $(2),$(STAMPS)/$(2).done)
	rm -f $$@
	$$(ORFS) $(3)
	touch $$@
endef

$(eval $(call stage_run,synth,,do-yosys-canonicalize do-yosys do-1_synth))
$(eval $(call stage_run,floorplan,synth,do-floorplan))
$(eval $(call stage_run,place,floorplan,do-place))
$(eval $(call stage_run,cts,place,do-cts))
# The route stage: global route, the clock trunk alone in a session of its own
# (trunk_route.tcl writes 5_1_grt.odb again, the global route's own copy kept
# beside it), then the detailed route of the rest and the fill
$(STAMPS)/route.done: $(STAMPS)/route.key $(STAMPS)/cts.done
	rm -f $@
	$(ORFS) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_global.odb
	$(ORFS) run RUN_SCRIPT=$(SCRIPTS)/trunk_route.tcl RUN_LOG_NAME_STEM=5_1_trunk
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@
$(eval $(call stage_run,final,route,do-finish do-gds))

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
final: $(STAMPS)/final.done
gds: final

# Rule counts on the routed database
RULES_DB ?= $(RESULTS)/6_final.odb
rules:
	RULES_MODE=report RULES_DB=$(RULES_DB) CROAKER_FLOW=$(FLOW_DIR) \
	TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	openroad -exit -no_init -threads 4 $(FLOW_DIR)/scripts/rules_report.tcl

# CI: everything up to global placement, with the floorplan and scan checks
check: place
	cd $(REPO_DIR) && openroad -python -exit tests/check_floorplan.py $(RESULTS)/3_3_place_gp.odb

clean:
	rm -rf $(BUILD_DIR)/results $(BUILD_DIR)/logs $(BUILD_DIR)/reports $(BUILD_DIR)/objects $(STAMPS)
