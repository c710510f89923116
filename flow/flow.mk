# Flow entry points: make -f flow/flow.mk synth | floorplan | place | cts | route | final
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

.PHONY: synth floorplan place cts route final check clean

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

# CI: everything up to global placement, with the floorplan and scan checks
check: place
	cd $(REPO_DIR) && openroad -python -exit tests/check_floorplan.py $(RESULTS)/3_3_place_gp.odb

clean:
	rm -rf $(BUILD_DIR)/results $(BUILD_DIR)/logs $(BUILD_DIR)/reports $(BUILD_DIR)/objects
