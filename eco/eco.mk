.PHONY: revb revb-size revb-timing revb-checks revb-faults revb-views

B_BUILD_DIR := build/$(DESIGN)_b
B_STAMPS := $(B_BUILD_DIR)/stamps
B_SDC_FUNC := constraints/$(DESIGN)_b_func.sdc
B_SDC_SHIFT := constraints/$(DESIGN)_b_shift.sdc
B_ENV := BUILD_DIR=$(B_BUILD_DIR) SDC_FUNC=$(B_SDC_FUNC) SDC_SHIFT=$(B_SDC_SHIFT)
ECO_FAULTS := tests/cases/eco_faults
CHECK_ECO = $(OPENROAD) -python eco/check_eco.py --start $(B_BUILD_DIR)/0_start.odb

revb: $(B_BUILD_DIR)/6_final.gds

# Runs a stage of revision B and keeps its log; on failure the log's end is shown.
define b_stage
@mkdir -p $(B_BUILD_DIR)/logs $(B_BUILD_DIR)/reports
@echo "$(1): started $$(date +%H:%M:%S)"
$(B_ENV) $(OPENROAD) -log $(B_BUILD_DIR)/logs/$(1).log $(2) > /dev/null 2>&1 || { tail -n 30 $(B_BUILD_DIR)/logs/$(1).log >&2; exit 1; }
@grep -h '^$(3):' $(B_BUILD_DIR)/logs/$(1).log || true
@echo "$(1): finished $$(date +%H:%M:%S)"
endef

# Parasitics of one database at the slow and fast corners, with sign-off's rules.
define b_extract
@mkdir -p $(B_BUILD_DIR)/logs
for rc in max min; do \
    ECO_DB=$(1) ECO_RC=$$rc $(OPENROAD) -log $(B_BUILD_DIR)/logs/$(2)_extract_$$rc.log eco/extract.tcl > /dev/null 2>&1 || \
        { tail -n 30 $(B_BUILD_DIR)/logs/$(2)_extract_$$rc.log >&2; exit 1; }; \
    mv -f $(basename $(1)).$$rc.tmp.spef $(basename $(1)).$$rc.spef; \
done
endef

# Times one database in both modes at both corners against revision B's limits.
define b_timing
@mkdir -p $(B_BUILD_DIR)/reports
for view in func:slow func:fast shift:slow shift:fast; do \
    mode=$${view%:*}; corner=$${view#*:}; \
    $(B_ENV) ECO_DB=$(1) ECO_MODE=$$mode ECO_CORNER=$$corner ECO_REPORT=$(B_BUILD_DIR)/reports/$(2)_$${mode}_$$corner.txt \
        $(OPENROAD) -log $(B_BUILD_DIR)/logs/$(2)_$${mode}_$$corner.log eco/timing.tcl > /dev/null 2>&1 || \
        { tail -n 30 $(B_BUILD_DIR)/logs/$(2)_$${mode}_$$corner.log >&2; exit 1; }; \
done
grep -h '^timing:' $(B_BUILD_DIR)/reports/$(2)_*_*.txt > $(B_BUILD_DIR)/reports/$(2).txt
cat $(B_BUILD_DIR)/reports/$(2).txt
endef

# START
# Revision B begins from a copy of revision A's routed database, which stays as it is.
$(B_STAMPS)/start.sum: FORCE | $(BUILD_DIR)/6_final.odb
	$(call digest,$(BUILD_DIR)/6_final.odb)

$(B_BUILD_DIR)/0_start.odb: $(B_STAMPS)/start.sum
	@mkdir -p $(B_BUILD_DIR)
	cp $(BUILD_DIR)/6_final.odb $@.tmp
	mv -f $@.tmp $@

# PARASITICS
$(B_STAMPS)/extract.sum: FORCE | $(B_BUILD_DIR)/0_start.odb
	$(call digest,$(B_BUILD_DIR)/0_start.odb eco/extract.tcl)

$(B_BUILD_DIR)/0_start.max.spef $(B_BUILD_DIR)/0_start.min.spef &: $(B_STAMPS)/extract.sum
	$(call b_extract,$(B_BUILD_DIR)/0_start.odb,0)

# REPAIR AND ROUTING
# A route that stops on a pin without an access point (DRT-1231) is run again with that pin listed, at
# most three times in all. Arguments: round, starting database, database written.
define b_route
@mkdir -p $(B_BUILD_DIR)/logs $(B_BUILD_DIR)/reports
@rm -f $(B_BUILD_DIR)/reports/access_pins_$(1).txt
@for attempt in 1 2 3; do \
    echo "5_eco_$(1): attempt $$attempt started $$(date +%H:%M:%S)"; \
    if $(B_ENV) ECO_ROUND=$(1) ECO_START=$(2) ECO_OUT=$(3).tmp \
        $(OPENROAD) -log $(B_BUILD_DIR)/logs/5_eco_$(1)_$$attempt.log eco/eco.tcl > /dev/null 2>&1; then \
        grep -h '^eco:' $(B_BUILD_DIR)/logs/5_eco_$(1)_$$attempt.log; exit 0; fi; \
    pins=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(B_BUILD_DIR)/logs/5_eco_$(1)_$$attempt.log); \
    if [ -z "$$pins" ] || [ $$attempt -eq 3 ]; then tail -n 30 $(B_BUILD_DIR)/logs/5_eco_$(1)_$$attempt.log >&2; exit 1; fi; \
    echo "$$pins" >> $(B_BUILD_DIR)/reports/access_pins_$(1).txt; \
done
mv -f $(3).tmp $(3)
endef

# The first round repairs on revision A's extracted parasitics.
$(B_STAMPS)/eco.sum: FORCE | $(B_BUILD_DIR)/0_start.max.spef
	$(call digest,$(B_BUILD_DIR)/0_start.odb $(B_BUILD_DIR)/0_start.max.spef $(B_BUILD_DIR)/0_start.min.spef \
	    eco/eco.tcl flow/setup.tcl $(SDC_FUNC) $(B_SDC_FUNC))

$(B_BUILD_DIR)/5_route.odb: $(B_STAMPS)/eco.sum
	$(call b_route,1,$(B_BUILD_DIR)/0_start.odb,$@)

# The second round repairs what routing left, on the first round's extracted parasitics.
$(B_STAMPS)/extract_route.sum: FORCE | $(B_BUILD_DIR)/5_route.odb
	$(call digest,$(B_BUILD_DIR)/5_route.odb eco/extract.tcl)

$(B_BUILD_DIR)/5_route.max.spef $(B_BUILD_DIR)/5_route.min.spef &: $(B_STAMPS)/extract_route.sum
	$(call b_extract,$(B_BUILD_DIR)/5_route.odb,5)

$(B_STAMPS)/eco_routed.sum: FORCE | $(B_BUILD_DIR)/5_route.max.spef
	$(call digest,$(B_BUILD_DIR)/5_route.odb $(B_BUILD_DIR)/5_route.max.spef $(B_BUILD_DIR)/5_route.min.spef \
	    eco/eco.tcl flow/setup.tcl $(SDC_FUNC) $(B_SDC_FUNC))

$(B_BUILD_DIR)/5_3_repair.odb: $(B_STAMPS)/eco_routed.sum
	$(call b_route,2,$(B_BUILD_DIR)/5_route.odb,$@)

# FILL AND FINAL VIEWS
# Revision A's own finish script, on revision B's folder. It reads the database that A's ECO stage
# writes, so B's routed database stands in under that name.
$(B_STAMPS)/finish.sum: FORCE | $(B_BUILD_DIR)/5_3_repair.odb
	$(call digest,$(B_BUILD_DIR)/5_3_repair.odb flow/finish.tcl flow/fill.json flow/setup.tcl)

$(B_BUILD_DIR)/6_final.odb: $(B_STAMPS)/finish.sum
	cp $(B_BUILD_DIR)/5_3_repair.odb $(B_BUILD_DIR)/5_2_eco.odb
	$(call b_stage,6_final,flow/finish.tcl,finish)
	mv -f $(B_BUILD_DIR)/6_final.tmp.odb $@

# GDS
$(B_STAMPS)/gds.sum: FORCE | $(B_BUILD_DIR)/6_final.odb
	$(call digest,$(B_BUILD_DIR)/6_final.odb $(B_BUILD_DIR)/6_final.def flow/stream_gds.py $(SRAM_LEF))

$(B_BUILD_DIR)/6_final.gds: $(B_STAMPS)/gds.sum
	$(PYTHON_EXE) flow/stream_gds.py --def $(B_BUILD_DIR)/6_final.def --top $(DESIGN) \
	    --lef $(TECH_LEF) --lef $(SC_LEF) --lef $(SRAM_LEF) --out $(B_BUILD_DIR)/6_final.tmp.gds \
	    > $(B_BUILD_DIR)/logs/6_gds.log 2>&1 || { tail -n 30 $(B_BUILD_DIR)/logs/6_gds.log >&2; exit 1; }
	@grep -h '^stream_gds:' $(B_BUILD_DIR)/logs/6_gds.log
	mv -f $(B_BUILD_DIR)/6_final.tmp.gds $@

# SIZE OF THE JOB AND RESULT
# Slew over 1.0 ns by class and failing hold endpoints, on revision A's database and on revision B's.
revb-size: $(B_BUILD_DIR)/0_start.max.spef
	$(call b_timing,$(B_BUILD_DIR)/0_start.odb,0_size)

$(B_BUILD_DIR)/6_final.max.spef $(B_BUILD_DIR)/6_final.min.spef &: $(B_BUILD_DIR)/6_final.odb eco/extract.tcl
	$(call b_extract,$(B_BUILD_DIR)/6_final.odb,6)

revb-timing: $(B_BUILD_DIR)/6_final.max.spef
	$(call b_timing,$(B_BUILD_DIR)/6_final.odb,6_timing)

# ECO CHECKS
# Change budget, hold cell share, moved cells, power grid and clock tree against revision A.
revb-checks: $(B_BUILD_DIR)/6_final.odb
	@$(CHECK_ECO) --final $< --report $(B_BUILD_DIR)/reports/check_eco.txt > $(B_BUILD_DIR)/logs/check_eco.log 2>&1; \
	    status=$$?; grep -v '^swig' $(B_BUILD_DIR)/logs/check_eco.log; exit $$status

# SPOILED DATABASES
# The ECO check must reject each database that the fault script spoils, with the failure that it names.
revb-faults: $(B_BUILD_DIR)/6_final.odb
	@mkdir -p $(B_BUILD_DIR)/faults
	$(OPENROAD) -python $(ECO_FAULTS)/make_faults.py $(B_BUILD_DIR)/0_start.odb $< $(B_BUILD_DIR)/faults \
	    > $(B_BUILD_DIR)/faults/make_faults.log 2>&1 || { tail -n 20 $(B_BUILD_DIR)/faults/make_faults.log >&2; exit 1; }
	@while read fault expected; do \
	    if $(CHECK_ECO) --final $(B_BUILD_DIR)/faults/$$fault.odb > $(B_BUILD_DIR)/faults/$$fault.txt 2>&1; then \
	        echo "revb-faults: the check accepted the spoiled database $$fault" >&2; exit 1; fi; \
	    grep -q "^FAIL $$expected" $(B_BUILD_DIR)/faults/$$fault.txt || { echo "revb-faults: $$fault failed without '$$expected'" >&2; exit 1; }; \
	    echo "revb-faults: $$fault rejected ($$expected)"; \
	done < $(ECO_FAULTS)/expected.txt

# HAND-OFF VIEWS
# The views rules run on revision B's folder. Its database and GDS are taken as they are, so that the
# sub-make does not look for revision A's stages there.
revb-views: $(B_BUILD_DIR)/6_final.gds
	$(MAKE) views BUILD_DIR=$(B_BUILD_DIR) SDC_FUNC=$(B_SDC_FUNC) SDC_SHIFT=$(B_SDC_SHIFT) \
	    -o $(B_BUILD_DIR)/6_final.odb -o $(B_BUILD_DIR)/6_final.gds
