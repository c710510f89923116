# Own checks and hand-off views of the ECO 1 block
# Included by the top Makefile after eco/1/layout.mk.
.PHONY: checks-eco1 checks-eco1-own views-eco1 views-eco1-files

# Own checks of the ECO 1 block. The clock tree, gated flops, Vt share, idle ratio
# and leakage are those of release 1.2 within a little, and the spare report reads
# the table of used spares. The mask difference holds the change to M1 to M5. The
# checks keep their files apart from the base block's, which run at the same time,
# and the idle run reads the patched bench.
ECO1_DB = $(ECO1_RESULTS)/6_final.odb
ECO1_SPEF = $(ECO1_RESULTS)/6_final.spef
ECO1_CHECKS = $(abspath $(BUILD_DIR)/../checks_eco1)
checks-eco1: $(STAMPS)/eco1.done
	$(MAKE) -k --no-print-directory checks-eco1-own clock-tree leakage rules spares-eco1 spares-eco1-bad mask-diff mask-diff-bad \
	  CHECK_DB=$(ECO1_DB) CHECK_SPEF=$(ECO1_SPEF) RULES_DB=$(ECO1_DB) BAD=$(ECO1_CHECKS)/bad

checks-eco1-own:
	status=0; \
	$(PYTHON) tests/scripts/scan_shift.py $(ECO1_DB) --build $(ECO1_CHECKS)/scan_shift || status=1; \
	$(PYTHON) tests/scripts/vt_share.py $(ECO1_DB) --build $(ECO1_CHECKS)/vt_share || status=1; \
	$(PYTHON) tests/scripts/gated_flops.py $(ECO1_DB) --build $(ECO1_CHECKS)/gated_flops || status=1; \
	tests/scripts/idle_ratio.sh --build $(ECO1_CHECKS)/idle_ratio --spef $(ECO1_SPEF) \
	  --bench $(ECO1_SRC)/tb/croaker_wge_tb.sv $(ECO1_DB) || status=1; \
	exit $$status

# Hand-off views of the ECO 1 block in a folder of their own. Its LEF must be
# release 1.2's byte for byte, since ECO 1 changes no pin, outline or obstruction.
ECO1_VIEWS = VIEWS_DB=$(ECO1_RESULTS)/6_final.odb VIEWS_STAGE= \
	VIEWS_DIR=$(BUILD_DIR)/views_eco1 VIEWS_WORK=$(BUILD_DIR)/views_eco1_work
views-eco1-files: $(VIEWS)
views-eco1: $(STAMPS)/eco1.done
	$(MAKE) --no-print-directory views-eco1-files views-compare pins chip-trial $(ECO1_VIEWS)
	cmp $(BUILD_DIR)/views/croaker_wge.lef $(BUILD_DIR)/views_eco1/croaker_wge.lef
	@echo "views-eco1: the LEF is release 1.2's byte for byte"
