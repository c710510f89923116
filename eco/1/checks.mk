# Own checks and hand-off views of the ECO 1 block
# The top Makefile includes it at commit 643ea17, after eco/1/layout.mk.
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

# Spares after ECO 1: those that its table lists are held to their connections,
# the others to the checks above, with the same area limit
.PHONY: spares-eco1 spares-eco1-bad mask-diff mask-diff-bad
SPARE_USED ?= eco/1/connections.tsv
spares-eco1:
	openroad -python -exit tests/scripts/spare_report.py $(CHECK_DB) --used $(SPARE_USED) --max-area $(SPARE_MAX_AREA) 2>&1 | grep -v "^\[WARNING ORD-0039"

# Mask difference of ECO 1 against release 1.2. The change routes its nets on M1 to
# M5 alone, so only those metals and the vias between them may differ. A name such
# as M3 stands for each of its layers (drawing, pin, label).
MASK_BASE_GDS ?= $(ECO_RESULTS)/6_final.gds
MASK_ECO_GDS ?= $(BUILD_DIR)/results/asap7/croaker_wge/eco1/6_final.gds
MASK_ALLOWED ?= M1 M2 M3 M4 M5 V1 V2 V3 V4
MASK_DIFF = $(PYTHON_EXE) tests/scripts/mask_diff.py --threads 4
mask-diff:
	$(MASK_DIFF) $(MASK_BASE_GDS) $(MASK_ECO_GDS) croaker_wge --allowed $(MASK_ALLOWED)

# CHECK_DB is ECO 1's block here
spares-eco1-bad:
	@mkdir -p $(BAD)
	! openroad -python -exit tests/scripts/spare_report.py $(CHECK_DB) --used $(CASES)/spares_used_bad/connections_short.tsv > $(BAD)/spares_eco1_short.log 2>&1
	grep -q "^FAIL: used spare left off the list: spare_c19_INVx2_1 " $(BAD)/spares_eco1_short.log
	! openroad -python -exit tests/scripts/spare_report.py $(CHECK_DB) --used $(SPARE_USED) --edits $(CASES)/spares_used_bad/edits.json > $(BAD)/spares_eco1_tied.log 2>&1
	grep -q "^FAIL: listed spare left unconnected: spare_c69_NAND2x1_2/B is still on tie net" $(BAD)/spares_eco1_tied.log
	@echo "the spare report fails on the short table and on the tied pin, as it must"

# Shapes added on M3, which may differ, and on M6, which may not
mask-diff-bad:
	@mkdir -p $(BAD)
	$(PYTHON_EXE) tests/cases/mask_diff_bad/damage.py $(MASK_BASE_GDS) $(BAD)/mask_diff.gds
	! $(MASK_DIFF) $(MASK_BASE_GDS) $(BAD)/mask_diff.gds croaker_wge --allowed $(MASK_ALLOWED) > $(BAD)/mask_diff.log 2>&1
	grep -q "^FAIL: 60/0 M6 drawing differs outside the allowed layers (1 shapes" $(BAD)/mask_diff.log
	! grep -q "^FAIL: 30/0" $(BAD)/mask_diff.log
	@echo "the mask difference fails on the added M6 shape, as it must"
