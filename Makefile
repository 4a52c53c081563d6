DESIGN := jeddah_eq
THREADS ?= 8
BUILD_DIR := build/$(DESIGN)
PLATFORM_DIR := build/platform
STAMPS := $(BUILD_DIR)/stamps
export DESIGN THREADS BUILD_DIR

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

# KIT
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__
export TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
export SC_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
export SRAM_LEF := $(PLATFORM_DIR)/$(SRAM).lef
export SRAM_LIB := $(PLATFORM_DIR)/$(SRAM)_TT_1p8V_25C.lib
export LIB_SLOW := $(CELL_LIBS)ss_100C_1v60.lib $(SRAM_LIB)
export LIB_TYP := $(CELL_LIBS)tt_025C_1v80.lib $(SRAM_LIB)
export LIB_FAST := $(CELL_LIBS)ff_n40C_1v95.lib $(SRAM_LIB)

# CONSTRAINTS
export SDC_FUNC := constraints/$(DESIGN)_func.sdc
export SDC_SHIFT := constraints/$(DESIGN)_shift.sdc

# RTL
ifeq ($(origin RTL_FILES),undefined)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
endif
SYNTH_PARAMS ?=
export RTL_FILES SYNTH_PARAMS

# CONTENT STAMPS
# A stamp holds the hash of its files and words and is rewritten only when that
# hash changes. Stages depend on stamps, so a stage reruns when the content of
# an input changes, whatever the file dates say.
define digest
@mkdir -p $(@D)
@{ printf '%s\n' '$(2)'; sha256sum $(1); } | sha256sum > $@.$$$$ && \
    if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv -f $@.$$$$ $@; fi
endef

.PHONY: all platform synth ci early signoff timing clean FORCE
FORCE:

all: place

# PLATFORM
platform: $(SRAM_LEF) $(SRAM_LIB)

$(PLATFORM_DIR)/platform.sum: FORCE
	$(call digest,flow/platform.py $(SRAM_KIT)/lef/$(SRAM).lef $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib)

$(SRAM_LEF) $(SRAM_LIB) &: $(PLATFORM_DIR)/platform.sum
	python3 flow/platform.py \
	    --lef $(SRAM_KIT)/lef/$(SRAM).lef $(SRAM_LEF) \
	    --lib $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib $(SRAM_LIB)

# SYNTHESIS
synth: $(BUILD_DIR)/1_synth.v

$(STAMPS)/synth.sum: FORCE | $(SRAM_LIB)
	@test -n "$(strip $(RTL_FILES))" || { echo "synth: design.json lists no RTL files" >&2; exit 1; }
	$(call digest,$(RTL_FILES) flow/synth.tcl $(SRAM_LIB),$(SYNTH_PARAMS) $(shell yosys -V))

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(BUILD_DIR)/logs
	yosys -c flow/synth.tcl > $(BUILD_DIR)/logs/1_synth.log 2>&1 || { tail -n 30 $(BUILD_DIR)/logs/1_synth.log >&2; exit 1; }
	mv -f $(BUILD_DIR)/1_synth.tmp.v $@
	python3 flow/cell_count.py $(BUILD_DIR)/1_synth.stat.txt $(DESIGN) > $(BUILD_DIR)/1_synth.cells.txt
	cat $(BUILD_DIR)/1_synth.cells.txt

# FLOORPLAN, POWER GRID, PLACEMENT
include flow/place.mk

# CLOCK TREE, ROUTING, FINISH
include flow/route.mk

# HAND-OFF VIEWS
include flow/views.mk

# OWN CHECKS
include checks/checks.mk

# REPORTS ON THE ROUTED DESIGN
include scripts/reports.mk

# REVISION B
include eco/eco.mk

# CI
# The flow through global placement and the scan stitch, the constraint checks of sign-off on that
# database, and, alongside the flow, the checks of the sources (bench, mutants, coverage, own checks).
# Run with make -j3 so that the two halves overlap.
CI_CHECKS ?= lock,design,bench,mutants,coverage
CI_DB := $(BUILD_DIR)/3_1_gpl.odb

.PHONY: ci-flow ci-sources ci-floorplan ci-constraints ci-early
ci: ci-flow ci-sources

# The three checks of the placed database only read it, so they run side by side once the sources half
# has ended.
ci-flow: ci-floorplan ci-constraints ci-early

ci-floorplan: $(CI_DB)
	$(MAKE) --no-print-directory check_floorplan FLOORPLAN_DB=$(CI_DB) FLOORPLAN_FLAGS=--global-placement

ci-constraints: $(CI_DB)
	@mkdir -p $(BUILD_DIR)/logs
	@CI_DB=$< CI_SDC=$(SDC_FUNC) CI_STAGE=gpl $(OPENROAD) -log $(BUILD_DIR)/logs/ci_func.log flow/ci_checks.tcl > /dev/null; \
	    status=$$?; grep '^ci:' $(BUILD_DIR)/logs/ci_func.log; exit $$status
	@CI_DB=$< CI_SDC=$(SDC_SHIFT) CI_STAGE=gpl $(OPENROAD) -log $(BUILD_DIR)/logs/ci_shift.log flow/ci_checks.tcl > /dev/null; \
	    status=$$?; grep '^ci:' $(BUILD_DIR)/logs/ci_shift.log; exit $$status

ci-early: $(CI_DB)
	signoff run signoff/$(DESIGN).toml --early $<

# The sources half runs at low priority, because synthesis shares the cores with it and is on the
# longer path.
ci-sources:
	nice -n 10 $(MAKE) --no-print-directory checks-rtl
	nice -n 10 signoff run signoff/$(DESIGN).toml --only $(CI_CHECKS) --out build/signoff/$(DESIGN).ci

early: $(BUILD_DIR)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $<

# SIGN-OFF
# Both revisions to GDS and views, every own check with its spoiled inputs, and every check of sign-off
# for each revision, with the figures recorded. The parts run on after a failure, so that one miss hides
# no other, and make fails at the end if any part failed.
SIGNOFF_CORES ?= 4

.PHONY: signoff-a signoff-b own-checks own-checks-a own-checks-b
signoff:
	$(MAKE) --no-print-directory --keep-going signoff-a signoff-b own-checks

# Revision A's views are made once its GDS stands.
ifeq ($(BUILD_DIR),build/$(DESIGN))
$(STAMPS)/views.sum: | $(BUILD_DIR)/6_final.gds
endif

signoff-a: views
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) --record

signoff-b: revb
	$(MAKE) --no-print-directory revb-views
	signoff run signoff/$(DESIGN)_b.toml -j $(SIGNOFF_CORES) --record

own-checks: own-checks-a own-checks-b

own-checks-a: views
	$(MAKE) --no-print-directory --keep-going checks checks-faults reports reports-faults

own-checks-b: revb
	$(MAKE) --no-print-directory --keep-going revb-size revb-timing revb-checks revb-faults

# TIMING AT PLACEMENT
timing: $(BUILD_DIR)/reports/3_place.timing.txt

$(BUILD_DIR)/reports/3_place.timing.txt: $(BUILD_DIR)/3_place.odb flow/report_timing.tcl $(SDC_FUNC)
	@mkdir -p $(BUILD_DIR)/reports
	TIMING_DB=$< TIMING_REPORT=$@.tmp $(OPENROAD) -log $(BUILD_DIR)/logs/3_place.timing.log flow/report_timing.tcl > /dev/null
	mv -f $@.tmp $@
	@sed -n '1,/^=== /p' $@ | head -n -1

clean:
	rm -rf $(BUILD_DIR) $(PLATFORM_DIR)
