# Flow entry points: make -f flow/flow.mk synth | floorplan | place | cts | route | final | rules
FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPO_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD_DIR ?= $(REPO_DIR)/build/flow
RESULTS = $(BUILD_DIR)/results/asap7/croaker_wge/base

ORFS = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	WORK_HOME=$(BUILD_DIR) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
	$(ORFS_ARGS)

.PHONY: synth floorplan place cts route final rules check clean

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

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
	rm -rf $(BUILD_DIR)/results $(BUILD_DIR)/logs $(BUILD_DIR)/reports $(BUILD_DIR)/objects
