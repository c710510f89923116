# Hand-off views of the block that sign-off judges, in $(BUILD_DIR)/views
# Included by the top Makefile after flow/flow.mk. The block is the timing ECO's
# unless VIEWS_DB names another database, with its GDS and SPEF beside it.
VIEWS_DB ?= $(BUILD_DIR)/results/asap7/croaker_wge/eco/6_final.odb
VIEWS_GDS ?= $(VIEWS_DB:.odb=.gds)
VIEWS_SPEF ?= $(VIEWS_DB:.odb=.spef)
VIEWS_CORNERS ?= slow fast typical
VIEWS_MODES ?= func shift
VIEWS_THREADS ?= 4
# Output load of the SDC, at which the models are compared with the block
VIEWS_LOAD_FF ?= 10
PYTHON ?= python3
VIEWS_DIR = $(BUILD_DIR)/views
VIEWS_WORK = $(BUILD_DIR)/views_work
VIEWS_NAME = $(VIEWS_DIR)/croaker_wge

# Only the default database is built first, by the ECO stage
VIEWS_STAGE ?= $(if $(filter $(BUILD_DIR)/results/asap7/croaker_wge/eco/6_final.odb,$(VIEWS_DB)),eco)

# OpenROAD inside the flow's environment, which gives the scripts the kit's files
VIEWS_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(BUILD_DIR) NUM_CORES=$(VIEWS_THREADS) \
	VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_SPEF=$(abspath $(VIEWS_SPEF)) run

VIEWS = $(VIEWS_NAME).gds $(VIEWS_NAME).lef $(VIEWS_NAME).v $(VIEWS_NAME).spef \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_NAME)_$(mode).sdc) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_NAME)_$(corner).lib)

.PHONY: views views-compare views-compare-bad lef-tracks-bad abstract-bad chip-trial chip-trial-bad pins pins-bad

views: $(VIEWS) lef-tracks-bad abstract-bad pins pins-bad views-compare views-compare-bad chip-trial chip-trial-bad

ifneq ($(VIEWS_STAGE),)
$(VIEWS_DB): | $(VIEWS_STAGE)
endif

$(VIEWS_NAME).gds: $(VIEWS_DB) $(wildcard $(VIEWS_GDS))
	@test -f $(VIEWS_GDS) || { echo "views: no GDS at $(VIEWS_GDS)"; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_GDS) $@

# The kit's extraction rules hold one RC corner, so one SPEF serves every corner
$(VIEWS_NAME).spef: $(VIEWS_DB) $(wildcard $(VIEWS_SPEF))
	@test -f $(VIEWS_SPEF) || { echo "views: no SPEF at $(VIEWS_SPEF)"; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_SPEF) $@

# The LEF is kept only once the reserved tracks are seen free in it, the supply
# pins are on M9, and it reads cleanly, blocks every routed shape of the block and
# keeps the spacing rules' clearance to the reserved tracks and the signal pins
VIEWS_ABSTRACT_CHECK = openroad -python -exit -no_init -threads $(VIEWS_THREADS) tests/scripts/check_abstract.py \
	--tech $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(VIEWS_DB)

$(VIEWS_NAME).lef $(VIEWS_NAME).v $(VIEWS_NAME).pg.v &: $(VIEWS_DB) $(FLOW_DIR)/scripts/views_abstract.tcl \
		tests/scripts/check_lef_tracks.py tests/scripts/check_abstract.py
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(VIEWS_RUN) RUN_SCRIPT=$(FLOW_DIR)/scripts/views_abstract.tcl RUN_LOG_NAME_STEM=views_abstract \
	  VIEWS_LEF=$(VIEWS_WORK)/croaker_wge.lef VIEWS_VERILOG=$(VIEWS_NAME).v VIEWS_PG_VERILOG=$(VIEWS_NAME).pg.v
	$(PYTHON) tests/scripts/check_lef_tracks.py --tech $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  --supply VDD --supply VSS --supply-layer M9 $(VIEWS_WORK)/croaker_wge.lef | tee $(VIEWS_WORK)/lef_tracks.log | tail -n 20
	$(VIEWS_ABSTRACT_CHECK) $(VIEWS_WORK)/croaker_wge.lef | tee $(VIEWS_WORK)/abstract.log | tail -n 20
	mv $(VIEWS_WORK)/croaker_wge.lef $(VIEWS_NAME).lef

# Constraints by mode, as sign-off reads them on this block
$(VIEWS_NAME)_%.sdc: $(VIEWS_DB) $(wildcard $(VIEWS_SPEF)) $(FLOW_DIR)/scripts/views_sdc.tcl \
		$(FLOW_DIR)/constraints/croaker_wge.sdc $(FLOW_DIR)/constraints/scan.sdc
	@mkdir -p $(VIEWS_DIR)
	$(VIEWS_RUN) RUN_SCRIPT=$(FLOW_DIR)/scripts/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$* \
	  VIEWS_MODE=$* VIEWS_SDC_OUT=$@

# write_timing_model counts an input's driving cell into every arc from it, the
# clock port's included, so the models are written without them. It also sets the
# output loads aside, but a net timed once with its load keeps it in its reduced
# model, and the load then went into the clock to output twice (20 to 25 ps slow).
$(VIEWS_WORK)/model.sdc: $(VIEWS_NAME)_func.sdc $(FLOW_DIR)/views.mk
	@mkdir -p $(VIEWS_WORK)
	awk '/^[ \t]*(set_driving_cell|set_load)/ {skip = 1} skip {if (!/\\$$/) skip = 0; next} {print}' $< > $@
	! grep -q 'set_driving_cell\|set_load' $@

$(VIEWS_NAME)_%.lib: $(VIEWS_DB) $(VIEWS_WORK)/model.sdc $(wildcard $(VIEWS_SPEF)) $(FLOW_DIR)/scripts/views_timing.tcl
	@mkdir -p $(VIEWS_DIR)
	$(VIEWS_RUN) RUN_SCRIPT=$(FLOW_DIR)/scripts/views_timing.tcl RUN_LOG_NAME_STEM=views_$* \
	  VIEWS_CORNER=$* VIEWS_MODEL_SDC=$(VIEWS_WORK)/model.sdc VIEWS_LIB=$@

# The block's own timing at the models' arcs, one corner per session
$(VIEWS_WORK)/compare_%.tsv: $(VIEWS_DB) $(VIEWS_WORK)/model.sdc $(wildcard $(VIEWS_SPEF)) tests/scripts/compare_views.tcl
	$(VIEWS_RUN) RUN_SCRIPT=$(abspath tests/scripts/compare_views.tcl) RUN_LOG_NAME_STEM=views_compare_$* \
	  VIEWS_CORNER=$* VIEWS_MODEL_SDC=$(VIEWS_WORK)/model.sdc VIEWS_COMPARE_LOAD_FF=$(VIEWS_LOAD_FF) \
	  VIEWS_COMPARE_WORK=$(VIEWS_WORK) VIEWS_COMPARE_OUT=$@.new
	mv $@.new $@

views-compare: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_NAME)_$(corner).lib $(VIEWS_WORK)/compare_$(corner).tsv)
	$(PYTHON) tests/scripts/compare_views.py --load $(VIEWS_LOAD_FF) \
	  $(foreach corner,$(VIEWS_CORNERS),--model $(corner)=$(VIEWS_NAME)_$(corner).lib --measured $(corner)=$(VIEWS_WORK)/compare_$(corner).tsv) \
	  | tee $(VIEWS_WORK)/compare.log

# The comparison must fail on a damaged copy of the slow model, for the planted
# reasons: a shifted setup, a missing clock to output and an unreadable hold. With
# the slow and fast models swapped, it must find the fast one slower.
views-compare-bad: $(VIEWS_NAME)_slow.lib $(VIEWS_NAME)_fast.lib $(VIEWS_WORK)/compare_slow.tsv $(VIEWS_WORK)/compare_fast.tsv
	awk -f tests/cases/views_compare_bad/damage.awk $(VIEWS_NAME)_slow.lib > $(VIEWS_WORK)/damaged_slow.lib
	status=0; \
	$(PYTHON) tests/scripts/compare_views.py --load $(VIEWS_LOAD_FF) --model slow=$(VIEWS_WORK)/damaged_slow.lib \
	  --measured slow=$(VIEWS_WORK)/compare_slow.tsv > $(VIEWS_WORK)/compare_bad.log || status=$$?; \
	test $$status = 1
	grep -q '^  setup  *fill_data\[0\]  *rise .*FAIL: off by more than' $(VIEWS_WORK)/compare_bad.log
	grep -q '^  clock_to_output drain_data\[0\]  *rise .*FAIL: no rising_edge arc' $(VIEWS_WORK)/compare_bad.log
	grep -q '^  hold  *ahb_haddr\[2\]  *fall .*FAIL: .* holds' $(VIEWS_WORK)/compare_bad.log
	grep -q '^FAIL: slow model: no arc at drain_data\[0\] (rising_edge)' $(VIEWS_WORK)/compare_bad.log
	test "$$(grep -c FAIL $(VIEWS_WORK)/compare_bad.log)" = 6
	status=0; \
	$(PYTHON) tests/scripts/compare_views.py --load $(VIEWS_LOAD_FF) \
	  --model slow=$(VIEWS_NAME)_fast.lib --measured slow=$(VIEWS_WORK)/compare_slow.tsv \
	  --model fast=$(VIEWS_NAME)_slow.lib --measured fast=$(VIEWS_WORK)/compare_fast.tsv \
	  > $(VIEWS_WORK)/compare_swapped.log || status=$$?; \
	test $$status = 1
	grep -q '^FAIL: clock to output of drain_data\[0\] rise is not fastest in the fast model' $(VIEWS_WORK)/compare_swapped.log
	@echo "model comparison fails on the damaged and the swapped models, as it must"

# The LEF check must still fail on its damaged LEF, and for the planted reasons
lef-tracks-bad:
	@mkdir -p $(VIEWS_WORK)
	status=0; \
	$(PYTHON) tests/scripts/check_lef_tracks.py --supply VDD --supply VSS --supply-layer M9 \
	  tests/cases/lef_tracks_bad/croaker_wge.lef > $(VIEWS_WORK)/lef_tracks_bad.log || status=$$?; \
	test $$status = 1
	test "$$(grep -c '^FAIL: \(OBS\|PIN [a-z_]*\) M7 rectangle' $(VIEWS_WORK)/lef_tracks_bad.log)" = 5
	grep -q '^FAIL: PIN VDD has ports on M8, not on M9 alone' $(VIEWS_WORK)/lef_tracks_bad.log
	grep -q '^FAIL: no PIN VSS' $(VIEWS_WORK)/lef_tracks_bad.log
	@echo "LEF check fails on the damaged LEF, as it must"

# The abstract check must fail on a damaged copy of the LEF, for the planted reasons
abstract-bad: $(VIEWS_NAME).lef
	awk -f tests/cases/abstract_bad/damage.awk $(VIEWS_NAME).lef > $(VIEWS_WORK)/abstract_bad.lef
	status=0; \
	$(VIEWS_ABSTRACT_CHECK) $(VIEWS_WORK)/abstract_bad.lef > $(VIEWS_WORK)/abstract_bad.log 2>&1 || status=$$?; \
	test $$status = 1
	grep -q '^FAIL: read_lef says: \[WARNING ODB-[0-9]*\] .*(M10)' $(VIEWS_WORK)/abstract_bad.log
	grep -q '^FAIL: LAYER LVTN is of type IMPLANT' $(VIEWS_WORK)/abstract_bad.log
	grep -q '^FAIL: LAYER M10 is not a layer of the technology' $(VIEWS_WORK)/abstract_bad.log
	grep -q '^FAIL: no OBS or PIN rectangle on M6' $(VIEWS_WORK)/abstract_bad.log
	grep -q '^FAIL: M7 [^ ]* rectangle .* is not under an obstruction or pin' $(VIEWS_WORK)/abstract_bad.log
	grep -q '^FAIL: M8 V[DS][DS] rectangle .* is not under an obstruction or pin' $(VIEWS_WORK)/abstract_bad.log
	grep -q '^FAIL: M7 OBS rectangle [0-9. ]* um is 0.024 um from the wire on reserved track [0-9]* .* the rule asks 0.032 um' $(VIEWS_WORK)/abstract_bad.log
	grep -q '^FAIL: M5 OBS rectangle [0-9. ]* um is 0.016 um from the way in to PIN .* the rule asks 0.024 um' $(VIEWS_WORK)/abstract_bad.log
	grep -q '^FAIL: M4 OBS rectangle [0-9. ]* um is 0.024 um from the way in to PIN .* the rule asks 0.072 um' $(VIEWS_WORK)/abstract_bad.log
	grep -q '^FAIL: M5 VSS rectangle .* asks 0.048 um more than the OBS DESIGNRULEWIDTH 0.024' $(VIEWS_WORK)/abstract_bad.log
	@echo "abstract check fails on the damaged LEF, as it must"

# Chip trial: the abstract as a fixed macro in a small top of port buffers and
# feed-throughs, placed and routed to M7 in one OpenROAD session, then checked.
# A stale database must not pass, so each run starts from an empty folder.
CHIP_TRIAL = $(VIEWS_WORK)/chip_trial
CHIP_TRIAL_CHECK = openroad -python -exit -no_init tests/chip/check_trial.py

# chip_trial_run(LEF, folder, settings)
define chip_trial_run
rm -rf $(2) && mkdir -p $(2)
$(PYTHON) tests/chip/make_top.py $(1) $(2)/chip_trial.v
$(3) CHIP_WORK=$(2) CHIP_BLOCK_LEF=$(abspath $(1)) CHIP_VERILOG=$(2)/chip_trial.v FLOW_HOME=$(FLOW_HOME) \
  openroad -exit -no_init -no_splash tests/chip/chip_trial.tcl > $(2)/chip_trial.log 2>&1 \
  || { tail -n 20 $(2)/chip_trial.log; exit 1; }
endef

chip-trial: $(VIEWS_NAME).lef tests/chip/make_top.py tests/chip/chip_trial.tcl tests/chip/check_trial.py
	$(call chip_trial_run,$(VIEWS_NAME).lef,$(CHIP_TRIAL))
	$(CHIP_TRIAL_CHECK) $(CHIP_TRIAL) | tee $(CHIP_TRIAL)/check.log

# The trial must fail on a damaged copy of the abstract, for the planted reasons:
# no feed-through across the block on M7 where its reserved tracks are closed, and
# fill_data[0] reached through the M4 cover, which the detailed router lets pass
chip-trial-bad: $(VIEWS_NAME).lef tests/chip/make_top.py tests/chip/chip_trial.tcl tests/chip/check_trial.py \
		tests/cases/chip_trial_bad/damage.awk
	@mkdir -p $(VIEWS_WORK)
	awk -f tests/cases/chip_trial_bad/damage.awk $(VIEWS_NAME).lef > $(VIEWS_WORK)/chip_trial_bad.lef
	$(call chip_trial_run,$(VIEWS_WORK)/chip_trial_bad.lef,$(CHIP_TRIAL)_bad,CHIP_DRT_ITERATIONS=2)
	status=0; \
	$(CHIP_TRIAL_CHECK) $(CHIP_TRIAL)_bad > $(CHIP_TRIAL)_bad/check.log 2>&1 || status=$$?; \
	test $$status = 1
	grep -q '^FAIL: detailed route ends with [0-9]* violations' $(CHIP_TRIAL)_bad/check.log
	test "$$(grep -c '^FAIL: feed-through feed_cross\[[0-7]\] does not cross the block on M7' $(CHIP_TRIAL)_bad/check.log)" = 8
	grep -q '^FAIL: net fill_data_block\[0\] has M4 at .* on the block.s obstruction' $(CHIP_TRIAL)_bad/check.log
	test "$$(grep -c '^FAIL: net [a-z_]*\[[0-9]*\] has M4 .* on the block.s obstruction' $(CHIP_TRIAL)_bad/check.log)" = 1
	@echo "chip trial fails on the damaged abstract, as it must"

# Pins and outline as release 1.1 delivered them (run full-11), which the chip
# team's abstract holds
PIN_TABLE = flow/pins_1.1.txt
pins: $(VIEWS_NAME).lef
	$(PYTHON) tests/scripts/pin_table.py compare $(VIEWS_NAME).lef $(PIN_TABLE)

pins-bad: $(VIEWS_NAME).lef
	@mkdir -p $(VIEWS_WORK)
	awk -f tests/cases/pins_bad/damage.awk $(VIEWS_NAME).lef > $(VIEWS_WORK)/pins_bad.lef
	! $(PYTHON) tests/scripts/pin_table.py compare $(VIEWS_WORK)/pins_bad.lef $(PIN_TABLE) > $(VIEWS_WORK)/pins_bad.log
	grep -q '^FAIL: not in the table: PIN fill_data\[0\] M4 0.0000 77.3280' $(VIEWS_WORK)/pins_bad.log
	grep -q '^FAIL: not in the table: SIZE 284.634 191.16' $(VIEWS_WORK)/pins_bad.log
	@echo "pin comparison fails on the damaged LEF, as it must"
