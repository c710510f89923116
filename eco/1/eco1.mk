# ECO 1: the patched sources, their synthesis and the function checks
# The top Makefile includes it at commit 643ea17, after flow/flow.mk, whose stage
# keys these targets share. The block of release 1.4 has the change in its RTL.
ECO1_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ECO1_SRC = $(abspath $(BUILD_DIR)/../eco1/src)
ECO1_CONFIG = signoff/croaker_wge_eco1.toml

# Sources copied before patching: the RTL and whatever the benches read
ECO1_FILES := $(shell cd $(REPO_DIR) && find rtl tb tests/unit/control models model -type f \
	! -path '*/__pycache__/*' ! -name '*.pyc' | LC_ALL=C sort)
ECO1_PATCHES = $(ECO1_DIR)/rtl.patch $(wildcard $(ECO1_DIR)/bench.patch)

# Every patch must apply exactly. Fuzz is off, because a hunk that needs it was
# written against other sources than these.
# eco1_apply(folder, patches)
define eco1_apply
rm -rf $(1) && mkdir -p $(1) && cd $(REPO_DIR) && cp --parents $(ECO1_FILES) $(1)/ && \
for patch in $(2); do \
  echo "eco1: applying $${patch#$(REPO_DIR)/}"; \
  patch -d $(1) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -i $$patch || exit 1; \
done
endef

.PHONY: eco1-src eco1-synth eco1-function eco1-src-bad

# Patched sources, keyed like a flow stage but without the thread count
$(STAMPS)/eco1-src.key: FORCE
	@mkdir -p $(STAMPS)
	@cd $(REPO_DIR) && sha256sum $(ECO1_FILES) $(patsubst $(REPO_DIR)/%,%,$(ECO1_PATCHES) $(ECO1_DIR)/eco1.mk) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stage eco1-src: inputs changed"; fi

$(STAMPS)/eco1-src.done: $(STAMPS)/eco1-src.key
	rm -f $@
	@$(call eco1_apply,$(ECO1_SRC).new,$(ECO1_PATCHES))
	rm -rf $(ECO1_SRC)
	mv $(ECO1_SRC).new $(ECO1_SRC)
	touch $@

eco1-src: $(STAMPS)/eco1-src.done

# Synthesis of the patched RTL as the flow variant eco1, keyed on the patched RTL
# and the base stage's other inputs. The outline that config.mk derives from
# synth_stat.txt is read from eco1's own reports here, so the base's files are
# neither read nor written.
ECO1_VERILOG = $(patsubst $(REPO_DIR)/%,$(ECO1_SRC)/%,$(sort $(wildcard $(REPO_DIR)/rtl/*.sv)))

$(eval $(call stage_key,eco1-synth,$(ECO1_VERILOG) $(filter-out $(REPO_DIR)/rtl/%,$(SYNTH_INPUTS)) $(ECO1_DIR)/eco1.mk,))
$(STAMPS)/eco1-synth.key: | $(STAMPS)/eco1-src.done

# The sources are redone when a bench patch alone changes, so their done mark
# only orders this stage, and the key decides whether it runs
$(STAMPS)/eco1-synth.done: $(STAMPS)/eco1-synth.key | $(STAMPS)/eco1-src.done
	rm -f $@
	$(ORFS) FLOW_VARIANT=eco1 VERILOG_FILES="$(ECO1_VERILOG)" do-yosys-canonicalize do-yosys do-1_synth
	touch $@

eco1-synth: $(STAMPS)/eco1-synth.done

# Bench, mutants and coverage on the patched sources
eco1-function: eco1-src eco1-src-bad
	signoff run $(ECO1_CONFIG) --only lock,design,bench,mutants,coverage -j $(BENCH_JOBS) --out build/signoff/function_eco1

# eco1-src must stop on a patch that does not apply, and leave no done mark
ECO1_BAD = $(abspath $(BAD))/eco1_src
ECO1_BAD_PATCH = $(abspath tests/cases/eco1_patch_bad/rtl.patch)
eco1-src-bad:
	@mkdir -p $(BAD)
	! $(MAKE) --no-print-directory eco1-src STAMPS=$(ECO1_BAD)/stamps ECO1_SRC=$(ECO1_BAD)/src \
	  ECO1_PATCHES=$(ECO1_BAD_PATCH) > $(BAD)/eco1_src.log 2>&1
	grep -q "^1 out of 5 hunks FAILED" $(BAD)/eco1_src.log
	test ! -e $(ECO1_BAD)/stamps/eco1-src.done
	@echo "eco1-src fails on the damaged patch, as it must"
