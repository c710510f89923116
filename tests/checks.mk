# Own checks of the finished layout, beside the sign-off command
# Included by the top Makefile after flow/flow.mk, which sets RESULTS.

CHECK_DB ?= $(RESULTS)/6_final.odb
CHECK_SPEF ?= $(wildcard $(RESULTS)/6_final.spef)
CASES := tests/cases

.PHONY: checks checks-bad scan-shift four-state clock-tree vt-share gated-flops idle-ratio leakage spares spares-bad rules-route

checks: scan-shift four-state clock-tree vt-share gated-flops idle-ratio leakage rules rules-route spares checks-bad

scan-shift:
	$(PYTHON) tests/scripts/scan_shift.py $(CHECK_DB)

four-state: bench-src
	tests/scripts/four_state.sh

# One corner a session, every corner run before the verdict
clock-tree:
	status=0; \
	for corner in slow typical fast; do \
	  CORNER=$$corner CLOCK_TREE_DESIGN=$(CHECK_DB) CLOCK_TREE_SPEF=$(CHECK_SPEF) \
	    openroad -no_init -no_splash -exit tests/scripts/clock_tree.tcl | grep -v "^\[WARNING" || status=1; \
	done; \
	exit $$status

vt-share:
	$(PYTHON) tests/scripts/vt_share.py $(CHECK_DB)

gated-flops:
	$(PYTHON) tests/scripts/gated_flops.py $(CHECK_DB)

idle-ratio: bench-src
	tests/scripts/idle_ratio.sh $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) $(CHECK_DB)

# The rules on the route before the timing ECO too, so that a trunk run that the
# ECO's guard mends still fails
rules-route:
	$(MAKE) --no-print-directory rules RULES_DB=$(RESULTS)/6_final.odb

# Spare cells: count, share, reach, ties and open outputs, and the area of the
# other cells at most 1% above release 1.1's (run full-11: 10,347.8 um2)
SPARE_MAX_AREA ?= 10451.2
spares:
	openroad -python -exit tests/scripts/spare_report.py $(CHECK_DB) --max-area $(SPARE_MAX_AREA) 2>&1 | grep -v "^\[WARNING ORD-0039"

# Standard-cell leakage at the typical corner (sign-off's power corner) and the
# slow one, each below release 1.0's (run full-9: 0.23585 and 1.69762 mW)
LEAKAGE_MAX_MW_TT ?= 0.23585
LEAKAGE_MAX_MW_SS ?= 1.69762
LEAKAGE = LEAKAGE_DB=$(CHECK_DB) LEAKAGE_SPEF=$(CHECK_SPEF) CROAKER_FLOW=$(abspath flow) \
	openroad -no_init -no_splash -exit -threads 4 tests/scripts/leakage.tcl
leakage:
	status=0; \
	for corner in TT SS; do \
	  max=$(LEAKAGE_MAX_MW_TT); test $$corner = SS && max=$(LEAKAGE_MAX_MW_SS); \
	  LEAKAGE_CORNER=$$corner LEAKAGE_MAX_MW=$$max $(LEAKAGE) | grep "^\(LEAKAGE\|CELLS\|PASS\|FAIL\)" || status=1; \
	done; \
	exit $$status

# Each check must still fail on its damaged input, and for the planted reason
BAD := build/checks/bad
checks-bad: bench-src
	@mkdir -p $(BAD)
	! $(PYTHON) tests/scripts/scan_shift.py $(CASES)/scan_shift_bad/netlist.v --build $(BAD)/scan_shift > $(BAD)/scan_shift.log 2>&1
	test "$$(grep -c '^FAIL: chain [356]:' $(BAD)/scan_shift.log)" = 3
	! tests/scripts/four_state.sh --build $(BAD)/four_state --rtl $(CASES)/four_state_bad/croaker_wge.sv registers > $(BAD)/four_state.log 2>&1
	grep -q "^FOUR_STATE FAIL ahb_hresp is x" $(BAD)/four_state.log
	! CORNER=slow CLOCK_TREE_DESIGN=$(CASES)/clock_tree_bad/netlist.v CLOCK_TREE_SDC=$(CASES)/clock_tree_bad/constraints.sdc \
	    openroad -no_init -no_splash -exit tests/scripts/clock_tree.tcl > $(BAD)/clock_tree.log 2>&1
	test "$$(grep -c '^FAIL: \(skew\|insertion\|clock-pin slew\)' $(BAD)/clock_tree.log)" = 3
	! CORNER=slow CLOCK_TREE_DESIGN=$(CASES)/clock_tree_sram_bad/netlist.v CLOCK_TREE_SDC=$(CASES)/clock_tree_sram_bad/constraints.sdc \
	    openroad -no_init -no_splash -exit tests/scripts/clock_tree.tcl > $(BAD)/clock_tree_sram.log 2>&1
	grep -q "^registers: .*, skew 0.0 ps$$" $(BAD)/clock_tree_sram.log
	grep -q "^FAIL: skew [0-9.]* ps is above 80 ps$$" $(BAD)/clock_tree_sram.log
	! $(PYTHON) tests/scripts/vt_share.py $(CASES)/vt_share_bad/netlist.v > $(BAD)/vt_share.log 2>&1
	grep -q "^FAIL: SLVT is 37.5%" $(BAD)/vt_share.log
	! $(PYTHON) tests/scripts/gated_flops.py $(CASES)/gated_flops_bad/netlist.v > $(BAD)/gated_flops.log 2>&1
	grep -q "^FAIL: 1 of 5 core_clk flops" $(BAD)/gated_flops.log
	! tests/scripts/idle_ratio.sh --build $(BAD)/idle_ratio --windows $(CASES)/idle_ratio_bad/windows.txt $(CHECK_DB) > $(BAD)/idle_ratio.log 2>&1
	grep -q "^FAIL: idle standard-cell power is" $(BAD)/idle_ratio.log
	! RULES_DAMAGE=$(abspath $(CASES)/rules_bad/damage.tcl) $(MAKE) --no-print-directory rules RULES_DB=$(CHECK_DB) > $(BAD)/rules.log 2>&1
	grep -q "^rule 1: .* runs 20.0 um on M3" $(BAD)/rules.log
	grep -q "^rule 2: .* and damage_neighbour are" $(BAD)/rules.log
	grep -q "^rule 3: .* covers a reserved M7 track" $(BAD)/rules.log
	! LEAKAGE_CORNER=TT LEAKAGE_MAX_MW=0.01 $(LEAKAGE) > $(BAD)/leakage.log 2>&1
	grep -q "^FAIL: standard-cell leakage at TT is .* not below 0.01 mW" $(BAD)/leakage.log
	$(MAKE) --no-print-directory spares-bad
	@echo "every check fails on its damaged input, as it must"

spares-bad:
	@mkdir -p $(BAD)
	! openroad -python -exit tests/scripts/spare_report.py $(CHECK_DB) --edits $(CASES)/spares_bad/edits.json > $(BAD)/spares.log 2>&1
	grep -q "^FAIL: cluster c00 has 2 NAND2x1_ASAP7_75t_L, the mix gives 3" $(BAD)/spares.log
	grep -q "^FAIL: spare_c01_NOR2x1_0/A is not tied by a spare tie cell" $(BAD)/spares.log
	grep -q "^FAIL: spare_c02_INVx2_0/Y drives" $(BAD)/spares.log
	grep -q "^FAIL: spare_c03_BUFx6f_0 is SLVT" $(BAD)/spares.log
	grep -q "^FAIL: spare_c04_AOI21x1_0 is not dont_touch" $(BAD)/spares.log
	grep -q "^FAIL: spare_c05_INVx2_0/VDD is on no supply net" $(BAD)/spares.log
	grep -q "^FAIL: .* from the nearest XOR2x1_ASAP7_75t_L, over 30 um" $(BAD)/spares.log
	@echo "the spare report fails on its damaged database, as it must"
