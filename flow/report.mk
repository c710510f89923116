# Reports on the judged block: the rules with the idle run's power, and the hold-repair cells
# Included by the top Makefile after flow/flow.mk and tests/checks.mk.

IDLE_RUN ?= build/checks/idle_ratio
RULE_REPORT ?= doc/rules-report.rst
REPORT_BUILD ?= build/checks/rule_report

.PHONY: rule-report rule-report-bad

# flow.mk's RULES_DB is the block before the ECO. Sign-off judges the ECO's block, so
# the report reads that one unless RULES_DB is given.
ifeq ($(origin RULES_DB),file)
rule-report: RULES_DB = $(BUILD_DIR)/results/asap7/croaker_wge/eco/6_final.odb
endif

# The idle run is read, not made: make idle-ratio CHECK_DB=... on the same block comes first.
rule-report:
	$(PYTHON) tests/scripts/rule_report.py --db $(RULES_DB) --idle-run $(IDLE_RUN) \
	  --build $(REPORT_BUILD) --out $(RULE_REPORT)

# The report must refuse a damaged idle run and leave no report behind
rule-report-bad:
	@mkdir -p $(REPORT_BUILD)/bad
	rm -f $(REPORT_BUILD)/bad/rules-report.rst
	! $(PYTHON) tests/scripts/rule_report.py --db $(RULES_DB) --idle-run tests/cases/rule_report_bad/idle_ratio \
	  --build $(REPORT_BUILD)/bad --out $(REPORT_BUILD)/bad/rules-report.rst > $(REPORT_BUILD)/bad/report.log 2>&1
	grep -q "^FAIL: no Combinational total in tests/cases/rule_report_bad/idle_ratio/workload.power.log" $(REPORT_BUILD)/bad/report.log
	test ! -e $(REPORT_BUILD)/bad/rules-report.rst
	@echo "rule report refuses the damaged idle run, as it must"

# Hold-repair cells by endpoint class and repair pass, from the databases and
# logs of a flow build
HOLD_BUILD ?= $(BUILD_DIR)
HOLD_OUT ?= build/checks/hold_table
HOLD_MAX ?= 2000
HOLD_CELLS = openroad -python -exit tests/scripts/hold_cells.py --build $(HOLD_BUILD)

.PHONY: hold-table hold-table-bad

hold-table:
	$(HOLD_CELLS) --out $(HOLD_OUT) --max $(HOLD_MAX) | grep -v "^\[WARNING ORD-0039\]"

# The ECO log must be refused when its counts differ from the cells found, when
# a hold pass printed no count, and when a count line is not understood, and the
# ECO's list of cells by pass when it names a cell that the ECO did not add. No
# cell list is written in any of these cases.
hold-table-bad:
	@mkdir -p $(HOLD_OUT)/bad
	rm -f $(HOLD_OUT)/bad/hold_cells.tsv
	for case in counts no_count unparsed; do \
	  ! $(HOLD_CELLS) --out $(HOLD_OUT)/bad --eco-log tests/cases/hold_table_bad/$$case.log > $(HOLD_OUT)/bad/$$case.log 2>&1 || exit 1; \
	done
	grep -q "^FAIL: ECO log .*counts 396 hold buffers (384 + 12 + 0), the databases hold" $(HOLD_OUT)/bad/counts.log
	grep -q "^FAIL: .*no_count.log line [0-9]*: hold repair from line [0-9]* printed no count of buffers" $(HOLD_OUT)/bad/no_count.log
	grep -q "^FAIL: .*unparsed.log line [0-9]*: not understood: .*Inserted 387 hold buffers in 367 nets" $(HOLD_OUT)/bad/unparsed.log
	! $(HOLD_CELLS) --out $(HOLD_OUT)/bad --eco-passes tests/cases/hold_table_bad/passes.tsv > $(HOLD_OUT)/bad/passes.log 2>&1
	grep -q "^FAIL: .*passes.tsv lists 1 cells that the ECO's block does not hold as new (hold0)" $(HOLD_OUT)/bad/passes.log
	test ! -e $(HOLD_OUT)/bad/hold_cells.tsv
	! $(HOLD_CELLS) --out $(HOLD_OUT)/bad_max --max 100 > $(HOLD_OUT)/bad/max.log 2>&1
	grep -q "^FAIL: [0-9,]* hold-repair cells, above 100$$" $(HOLD_OUT)/bad/max.log
	@echo "hold table refuses every damaged ECO log and pass list and a count over its bound, as it must"
