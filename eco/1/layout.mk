# ECO 1 on release 1.2's signed-off block, as the flow variant eco1
# The top Makefile includes it at commit 643ea17, after flow/eco.mk. The start is the timing ECO's
# block, which release 1.2 signed off; eco1_edit.tcl makes the connections of
# eco/1/connections.tsv, eco1_route.tcl routes the touched nets alone, and the
# flow's final report and GDS merge then run on the result.
ECO1_RESULTS = $(BUILD_DIR)/results/asap7/croaker_wge/eco1
ECO1_REPORTS = $(BUILD_DIR)/reports/asap7/croaker_wge/eco1
ECO1_LOGS = $(BUILD_DIR)/logs/asap7/croaker_wge/eco1
ECO1_START ?= $(ECO_RESULTS)/6_final.odb
ECO1_THREADS ?= 4
ECO1_ORFS = $(ORFS) FLOW_VARIANT=eco1 NUM_CORES=$(ECO1_THREADS)

.PHONY: eco1

# The route's thread count goes into the key, since the router's result follows it
ECO1_INPUTS = $(ECO1_DIR)/layout.mk $(ECO1_DIR)/eco1_edit.tcl $(ECO1_DIR)/connections.tsv $(SCRIPTS)/eco1_route.tcl $(SCRIPTS)/wires.tcl
$(STAMPS)/eco1.key: $(STAMPS)/eco.key FORCE
	@mkdir -p $(STAMPS)
	@{ echo "threads $(NUM_CORES), route threads $(ECO1_THREADS)"; cat $(STAMPS)/eco.key; \
	   cd $(REPO_DIR) && sha256sum $(patsubst $(REPO_DIR)/%,%,$(ECO1_INPUTS)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stage eco1: inputs changed"; fi

$(STAMPS)/eco1.done: $(STAMPS)/eco1.key $(STAMPS)/eco.done
	rm -f $@
	mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS)
	ECO1_START_DB=$(ECO1_START) ECO1_CONNECTIONS=$(ECO1_DIR)/connections.tsv \
	  ECO1_NETS=$(ECO1_RESULTS)/6_0_eco1_nets.txt ECO1_EDITED_DB=$(ECO1_RESULTS)/6_0_eco1_edited.odb \
	  openroad -no_init -no_splash -exit $(ECO1_DIR)/eco1_edit.tcl 2>&1 | tee $(ECO1_LOGS)/6_0_eco1_edit.log
	ECO1_EDITED_DB=$(ECO1_RESULTS)/6_0_eco1_edited.odb ECO1_NETS=$(ECO1_RESULTS)/6_0_eco1_nets.txt \
	  ECO1_ROUTED_DB=$(ECO1_RESULTS)/6_1_fill.odb ECO1_REPORTS_DIR=$(ECO1_REPORTS) ECO1_RELEASE_DB=$(ECO1_START) \
	  openroad -no_init -no_splash -threads $(ECO1_THREADS) -exit $(SCRIPTS)/eco1_route.tcl 2>&1 | tee $(ECO1_LOGS)/6_0_eco1_route.log
	cp $(ECO_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc
	$(ECO1_ORFS) do-6_report do-gds
	touch $@

eco1: $(STAMPS)/eco1.done
