# Timing ECO on the routed database, as the flow variant eco
# Included by the top Makefile after flow/flow.mk. ECO_DB names another routed
# database (with its SPEF beside it), which the stage then takes as it is. The
# rule report on the result runs with the other checks (make checks RULES_DB=...).
ECO_DB ?=
ECO_INPUT = $(if $(ECO_DB),$(abspath $(ECO_DB)),$(RESULTS)/6_final.odb)
ECO_SPEF ?= $(ECO_INPUT:.odb=.spef)
ECO_RESULTS = $(BUILD_DIR)/results/asap7/croaker_wge/eco
ECO_THREADS ?= $(NUM_CORES)

# Repair settings
# The hold margin covers the difference between the flow's extraction and the
# sign-off one: after an ECO at 5 ps, sign-off still found an input-to-scan hold
# path 8.4 ps short (full-1), when the ECO read one parasitics corner. Reading
# the SPEF for each corner, the ECO's hold before repair came within 1.4 ps of
# sign-off's on full-2 (-25.3 against -23.9 ps slow, -12.1 against -12.1 fast).
# At 15 ps the first pass found 3,874 endpoints under the margin and spent 920
# buffers up to the cap, leaving the worst at +4.2 ps; 10 ps asks less of it.
# The buffer cap stops a hold repair that has stalled.
ECO_HOLD_MARGIN_PS ?= 10
# Input ports get a margin of their own (eco.tcl, hold on input ports): sign-off
# read the path from scan_in[4] 17.3 ps worse than the ECO had left it (full-6).
ECO_PORT_HOLD_MARGIN_PS ?= 25
ECO_MAX_BUFFER_PERCENT ?= 1
# Setup slack that a hold buffer must leave at the slow corner in the session.
# The ECO's own route of its new cells and their neighbours costs setup that the
# session, reading the parasitics from before the ECO, cannot see: in full-12 a
# hold buffer on an output bus bit, shared with the add loop, left that loop at
# +0.7 ps in the session and sign-off read -10.6 ps after the route. The margin
# covers that 11.3 ps with a few ps to spare; the resizer buffers the other loads
# of such a net instead, or leaves the endpoint to the later passes (RSZ-0064).
ECO_HOLD_SETUP_MARGIN_PS ?= 15
# Setup slack that the sizing passes aim for at the slow corner in the session.
# The resized and cloned cells' nets are routed again after the session's timing:
# on full-12's routed block (ECO trial eco-3) the sizing left the worst add loop
# at +3.3 ps in the session, and sign-off read it at -0.03 ps after the route.
ECO_SETUP_MARGIN_PS ?= 10
# Threshold-voltage recovery (eco.tcl, leakage): a combinational SLVT cell goes to
# LVT where its worst setup slack in the session stays at least this much, and
# its output nets' slews stay under the kit's Liberty limit of 320 ps less the
# tenth that the design repair keeps to spare.
ECO_VT_SETUP_MARGIN_PS ?= 30
ECO_VT_MAX_SLEW_PS ?= 288
# Rounds of rule 1 (eco.tcl): each round after the first takes a route of its
# own, about 15 minutes at 11 threads
ECO_TRUNK_ROUNDS ?= 3
# Route attempts (eco_route.tcl), each a session of its own of 10 to 45 minutes
# at 11 threads: the incremental route, then again with the nets of the pins
# without access point, and a route of every signal net if violations remain
ECO_ROUTE_ATTEMPTS ?= 4

ECO_ORFS = $(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS)

.PHONY: eco

$(eval $(call stage_key,eco,$(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_route.tcl $(SCRIPTS)/eco_route_attempt.tcl $(SCRIPTS)/wires.tcl $(SCRIPTS)/rules.tcl $(FLOW_DIR)/eco.mk,final))

$(STAMPS)/eco.done: $(STAMPS)/eco.key $(if $(ECO_DB),,$(STAMPS)/final.done)
	rm -f $@
	@test -f $(ECO_SPEF) || { echo "eco: no SPEF at $(ECO_SPEF)"; exit 1; }
	$(ECO_ORFS) run RUN_SCRIPT=$(SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_DB=$(ECO_INPUT) ECO_SPEF=$(abspath $(ECO_SPEF)) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) \
	  ECO_MAX_BUFFER_PERCENT=$(ECO_MAX_BUFFER_PERCENT) ECO_HOLD_SETUP_MARGIN_PS=$(ECO_HOLD_SETUP_MARGIN_PS) \
	  ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) ECO_PORT_HOLD_MARGIN_PS=$(ECO_PORT_HOLD_MARGIN_PS) \
	  ECO_VT_SETUP_MARGIN_PS=$(ECO_VT_SETUP_MARGIN_PS) ECO_VT_MAX_SLEW_PS=$(ECO_VT_MAX_SLEW_PS) \
	  ECO_TRUNK_ROUNDS=$(ECO_TRUNK_ROUNDS)
	$(ECO_ORFS) run RUN_SCRIPT=$(SCRIPTS)/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route \
	  ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) ECO_TRUNK_ROUNDS=$(ECO_TRUNK_ROUNDS)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds
	touch $@

eco: $(STAMPS)/eco.done
