# PLACEMENT SETTINGS
PLACE_DENSITY ?= 0.50
export PLACE_DENSITY

FAULT_CASES := tests/cases/floorplan_faults
CHECK_FLOORPLAN = $(OPENROAD) -python scripts/check_floorplan.py --floorplan $(BUILD_DIR)/2_1_floorplan.odb

.PHONY: floorplan pdn gpl place check_floorplan place_picture place_congestion

floorplan: $(BUILD_DIR)/2_1_floorplan.odb
pdn: $(BUILD_DIR)/2_2_pdn.odb
gpl: $(BUILD_DIR)/3_1_gpl.odb
place: $(BUILD_DIR)/3_place.odb

# FLOORPLAN
$(STAMPS)/floorplan.sum: FORCE | $(BUILD_DIR)/1_synth.v $(SRAM_LEF) $(SRAM_LIB)
	$(call digest,$(BUILD_DIR)/1_synth.v flow/floorplan.py flow/pin_order.cfg flow/setup.tcl $(SRAM_LEF))

$(BUILD_DIR)/2_1_floorplan.odb: $(STAMPS)/floorplan.sum
	@mkdir -p $(BUILD_DIR)/logs
	$(OPENROAD) -python flow/floorplan.py > $(BUILD_DIR)/logs/2_1_floorplan.log 2>&1 || { tail -n 30 $(BUILD_DIR)/logs/2_1_floorplan.log >&2; exit 1; }
	@grep '^floorplan:' $(BUILD_DIR)/logs/2_1_floorplan.log
	mv -f $(BUILD_DIR)/2_1_floorplan.tmp.odb $@

# POWER GRID
$(STAMPS)/pdn.sum: FORCE | $(BUILD_DIR)/2_1_floorplan.odb
	$(call digest,$(BUILD_DIR)/2_1_floorplan.odb flow/pdn.tcl flow/setup.tcl)

$(BUILD_DIR)/2_2_pdn.odb: $(STAMPS)/pdn.sum
	@mkdir -p $(BUILD_DIR)/logs
	$(OPENROAD) flow/pdn.tcl > $(BUILD_DIR)/logs/2_2_pdn.log 2>&1 || { tail -n 30 $(BUILD_DIR)/logs/2_2_pdn.log >&2; exit 1; }
	mv -f $(BUILD_DIR)/2_2_pdn.tmp.odb $@

# TAPS, SCAN REPLACE, GLOBAL PLACEMENT AND SCAN STITCH
$(STAMPS)/gpl.sum: FORCE | $(BUILD_DIR)/2_2_pdn.odb
	$(call digest,$(BUILD_DIR)/2_2_pdn.odb flow/gpl.tcl flow/port_registers.tcl flow/scan_stitch.tcl flow/setup.tcl $(SDC_FUNC) $(SRAM_LIB),$(PLACE_DENSITY))

$(BUILD_DIR)/3_1_gpl.odb: $(STAMPS)/gpl.sum
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(OPENROAD) flow/gpl.tcl > $(BUILD_DIR)/logs/3_1_gpl.log 2>&1 || { tail -n 30 $(BUILD_DIR)/logs/3_1_gpl.log >&2; exit 1; }
	@grep '^place:' $(BUILD_DIR)/logs/3_1_gpl.log
	mv -f $(BUILD_DIR)/3_1_gpl.tmp.odb $@

# PORT BUFFERS, REPAIR AND DETAILED PLACEMENT
$(STAMPS)/place.sum: FORCE | $(BUILD_DIR)/3_1_gpl.odb
	$(call digest,$(BUILD_DIR)/3_1_gpl.odb flow/place.tcl flow/setup.tcl $(SDC_FUNC) $(SRAM_LIB))

$(BUILD_DIR)/3_place.odb: $(STAMPS)/place.sum
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(OPENROAD) flow/place.tcl > $(BUILD_DIR)/logs/3_place.log 2>&1 || { tail -n 30 $(BUILD_DIR)/logs/3_place.log >&2; exit 1; }
	@grep '^place:' $(BUILD_DIR)/logs/3_place.log || true
	mv -f $(BUILD_DIR)/3_place.tmp.odb $@

# FLOORPLAN AND SCAN CHECK
# The check must pass on the placed design and reject each database that the fault script spoils.
FLOORPLAN_DB ?= $(BUILD_DIR)/3_place.odb
FLOORPLAN_FLAGS ?=
FLOORPLAN_RECORD ?=

check_floorplan: $(FLOORPLAN_DB)
	@$(CHECK_FLOORPLAN) --placed $< $(FLOORPLAN_FLAGS) $(FLOORPLAN_RECORD) > $(BUILD_DIR)/reports/check_floorplan.txt 2>&1; \
	    status=$$?; grep -v '^swig' $(BUILD_DIR)/reports/check_floorplan.txt; exit $$status
	@mkdir -p $(BUILD_DIR)/faults
	$(OPENROAD) -python $(FAULT_CASES)/make_faults.py $< $(BUILD_DIR)/faults > $(BUILD_DIR)/faults/make_faults.log 2>&1 || { tail -n 20 $(BUILD_DIR)/faults/make_faults.log >&2; exit 1; }
	@while read fault expected; do \
	    if $(CHECK_FLOORPLAN) --placed $(BUILD_DIR)/faults/$$fault.odb $(FLOORPLAN_FLAGS) > $(BUILD_DIR)/faults/$$fault.txt 2>&1; then \
	        echo "check_floorplan: accepted the spoiled database $$fault" >&2; exit 1; fi; \
	    grep -q "^FAIL $$expected" $(BUILD_DIR)/faults/$$fault.txt || { echo "check_floorplan: $$fault failed without '$$expected'" >&2; exit 1; }; \
	    echo "check_floorplan: $$fault rejected ($$expected)"; \
	done < $(FAULT_CASES)/expected.txt

# PICTURE
place_picture: $(BUILD_DIR)/3_place.odb
	$(OPENROAD) -python scripts/layout_picture.py $< $(BUILD_DIR)/reports/3_place.png

# CONGESTION
place_congestion: $(BUILD_DIR)/3_place.odb
	$(OPENROAD) flow/place_congestion.tcl > $(BUILD_DIR)/logs/3_place_congestion.log 2>&1 || { tail -n 30 $(BUILD_DIR)/logs/3_place_congestion.log >&2; exit 1; }
	@sed -n '/Final congestion report/,/^Total/p' $(BUILD_DIR)/logs/3_place_congestion.log
