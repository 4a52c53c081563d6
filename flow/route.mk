.PHONY: cts grt route skew eco finish gds

cts: $(BUILD_DIR)/4_cts.odb
grt: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_route.odb
skew: $(BUILD_DIR)/5_skew.odb
eco: $(BUILD_DIR)/5_2_eco.odb
finish: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

# Runs a stage script and keeps its log; on failure the log's end is shown.
define stage
@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
@echo "$(1): started $$(date +%H:%M:%S)"
$(OPENROAD) -log $(BUILD_DIR)/logs/$(1).log $(2) > /dev/null 2>&1 || { tail -n 30 $(BUILD_DIR)/logs/$(1).log >&2; exit 1; }
@grep -h '^$(3):' $(BUILD_DIR)/logs/$(1).log || true
@echo "$(1): finished $$(date +%H:%M:%S)"
endef

# CLOCK TREE
$(STAMPS)/cts.sum: FORCE | $(BUILD_DIR)/3_place.odb
	$(call digest,$(BUILD_DIR)/3_place.odb flow/cts.tcl flow/clock_balance.tcl flow/setup.tcl $(SDC_FUNC) $(SRAM_LIB))

$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts.sum
	$(call stage,4_cts,flow/cts.tcl,cts)
	mv -f $(BUILD_DIR)/4_cts.tmp.odb $@

# GLOBAL ROUTE
# The stage fails on overflow or on setup short of GRT_SETUP_FLOOR, so that detailed routing starts only
# from a usable global route. Its database is left as 5_1_grt.tmp.odb for a look.
GRT_SETUP_FLOOR ?= -0.1
export GRT_SETUP_FLOOR

$(STAMPS)/grt.sum: FORCE | $(BUILD_DIR)/4_cts.odb
	$(call digest,$(BUILD_DIR)/4_cts.odb flow/grt.tcl flow/clock_balance.tcl flow/setup.tcl $(SDC_FUNC) $(SRAM_LIB),$(GRT_SETUP_FLOOR))

$(BUILD_DIR)/5_1_grt.odb: $(STAMPS)/grt.sum
	$(call stage,5_1_grt,flow/grt.tcl,route)
	mv -f $(BUILD_DIR)/5_1_grt.tmp.odb $@

# DETAILED ROUTE
$(STAMPS)/route.sum: FORCE | $(BUILD_DIR)/5_1_grt.odb
	$(call digest,$(BUILD_DIR)/5_1_grt.odb flow/route.tcl flow/setup.tcl)

$(BUILD_DIR)/5_route.odb: $(STAMPS)/route.sum
	$(call stage,5_route,flow/route.tcl,route)
	mv -f $(BUILD_DIR)/5_route.tmp.odb $@

# CLOCK SKEW BALANCE
# Each round extracts its database at ss in a session of its own, then measures the clk tree on that SPEF
# file and judges the round before it: a round whose output has more skew or less setup slack at ss than
# its input is rejected (skew/round_N.rejected), and the rounds end with that round's input. While the skew
# exceeds SKEW_LIMIT, a round repeats slow clock nets, puts delay cells in front of the early leaves'
# parents, routes them and writes skew/round_N.odb, from which the next round starts. The last round
# writes no database, and the last database kept (or the routed database) becomes 5_skew.odb, named in
# skew/kept.txt. The logs take the sessions' output rather than -log, because a Tcl error reaches only the
# output. The limit is the specification's 0.40 ns at ss less 0.04 ns for the repeaters and repairs of the
# ECO stage. The padding keeps the mean insertion delay at ss under SKEW_INSERTION, 0.02 ns below release
# 1.1's 3.39 ns.
SKEW_LIMIT ?= 0.36
SKEW_ROUNDS ?= 2
SKEW_INSERTION ?= 3.37
export SKEW_LIMIT SKEW_ROUNDS SKEW_INSERTION

$(STAMPS)/skew.sum: FORCE | $(BUILD_DIR)/5_route.odb
	$(call digest,$(BUILD_DIR)/5_route.odb flow/skew.tcl flow/clock_balance.tcl flow/setup.tcl $(SDC_FUNC),$(SKEW_LIMIT) $(SKEW_ROUNDS) $(SKEW_INSERTION))

$(BUILD_DIR)/5_skew.odb: $(STAMPS)/skew.sum
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports $(BUILD_DIR)/skew
	@echo "5_skew: started $$(date +%H:%M:%S)"
	rm -f $(BUILD_DIR)/skew/round_* $(BUILD_DIR)/skew/kept.txt $(BUILD_DIR)/logs/5_skew_*
	@export SKEW_DB=$(BUILD_DIR)/5_route.odb SKEW_ROUND=1; input=$$SKEW_DB; \
	while :; do \
	    log=$(BUILD_DIR)/logs/5_skew_$$SKEW_ROUND; \
	    SKEW_EXTRACT=1 $(OPENROAD) flow/skew.tcl > $${log}_rc.log 2>&1 || { tail -n 30 $${log}_rc.log >&2; exit 1; }; \
	    $(OPENROAD) flow/skew.tcl > $$log.log 2>&1 || { tail -n 30 $$log.log >&2; exit 1; }; \
	    grep -h '^skew:' $$log.log; \
	    if test -f $(BUILD_DIR)/skew/round_$$((SKEW_ROUND - 1)).rejected; then SKEW_DB=$$input; break; fi; \
	    test -f $(BUILD_DIR)/skew/round_$$SKEW_ROUND.odb || break; \
	    input=$$SKEW_DB; \
	    SKEW_DB=$(BUILD_DIR)/skew/round_$$SKEW_ROUND.odb; \
	    SKEW_ROUND=$$((SKEW_ROUND + 1)); \
	done; \
	echo "skew: kept $$(basename $$SKEW_DB)" | tee $(BUILD_DIR)/skew/kept.txt; \
	cp -f $$SKEW_DB $(BUILD_DIR)/5_skew.tmp.odb
	mv -f $(BUILD_DIR)/5_skew.tmp.odb $@
	@echo "5_skew: finished $$(date +%H:%M:%S)"

# ECO ON EXTRACTED PARASITICS
# The first session only extracts the balanced database, since extract_parasitics rewrites the wires that it
# reads. The stage fails while any slew, capacitance or fanout violator, unbuffered port, routing violation
# or negative slack remains, and leaves 5_2_eco.tmp.odb for a look.
$(STAMPS)/eco.sum: FORCE | $(BUILD_DIR)/5_skew.odb
	$(call digest,$(BUILD_DIR)/5_skew.odb flow/eco.tcl flow/clock_balance.tcl flow/setup.tcl $(SDC_FUNC))

$(BUILD_DIR)/5_2_eco.odb: $(STAMPS)/eco.sum
	@mkdir -p $(BUILD_DIR)/logs
	ECO_EXTRACT=1 $(OPENROAD) -log $(BUILD_DIR)/logs/5_2_eco_rc.log flow/eco.tcl > /dev/null 2>&1 \
	    || { tail -n 30 $(BUILD_DIR)/logs/5_2_eco_rc.log >&2; exit 1; }
	$(call stage,5_2_eco,flow/eco.tcl,eco)
	mv -f $(BUILD_DIR)/5_2_eco.tmp.odb $@

# FILL AND FINAL VIEWS
$(STAMPS)/finish.sum: FORCE | $(BUILD_DIR)/5_2_eco.odb
	$(call digest,$(BUILD_DIR)/5_2_eco.odb flow/finish.tcl flow/fill.json flow/setup.tcl)

$(BUILD_DIR)/6_final.odb: $(STAMPS)/finish.sum
	$(call stage,6_final,flow/finish.tcl,finish)
	mv -f $(BUILD_DIR)/6_final.tmp.odb $@

# GDS
PYTHON_EXE ?= python3

$(STAMPS)/gds.sum: FORCE | $(BUILD_DIR)/6_final.odb
	$(call digest,$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def flow/stream_gds.py $(SRAM_LEF))

$(BUILD_DIR)/6_final.gds: $(STAMPS)/gds.sum
	$(PYTHON_EXE) flow/stream_gds.py --def $(BUILD_DIR)/6_final.def --top $(DESIGN) \
	    --lef $(TECH_LEF) --lef $(SC_LEF) --lef $(SRAM_LEF) --out $(BUILD_DIR)/6_final.tmp.gds \
	    > $(BUILD_DIR)/logs/6_gds.log 2>&1 || { tail -n 30 $(BUILD_DIR)/logs/6_gds.log >&2; exit 1; }
	@grep -h '^stream_gds:' $(BUILD_DIR)/logs/6_gds.log
	mv -f $(BUILD_DIR)/6_final.tmp.gds $@
