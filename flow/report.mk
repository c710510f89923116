# Rule report of the routed block, with the idle run's power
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
