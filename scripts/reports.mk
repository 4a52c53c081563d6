.PHONY: reports report-diodes report-sram-pins report-control-slew report-clock-sinks reports-faults

REPORTS := $(BUILD_DIR)/reports

# The slow-corner SPEF of the views stage.
REPORT_SPEF := $(BUILD_DIR)/views/$(DESIGN)_ss.spef

reports: report-diodes report-sram-pins report-control-slew

# ANTENNA DIODES
report-diodes: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(REPORTS)
	$(OPENROAD) -python scripts/diode_report.py $(BUILD_DIR)/6_final.odb --out $(REPORTS)/diodes.txt

# SRAM PINS AND PORT REGISTERS
report-sram-pins: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/views/$(DESIGN).lef
	@mkdir -p $(REPORTS)
	python3 scripts/sram_pin_report.py $(BUILD_DIR)/6_final.odb --sdc $(SDC_FUNC) --sram-lib $(SRAM_LIB) \
	    --spef $(REPORT_SPEF) --out $(REPORTS)/sram_pins.txt

# CONTROL NETS IN BOTH MODES
report-control-slew: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/views/$(DESIGN).lef
	@mkdir -p $(REPORTS)
	python3 scripts/control_slew_report.py $(BUILD_DIR)/6_final.odb --func-sdc $(SDC_FUNC) --shift-sdc $(SDC_SHIFT) \
	    --sram-lib $(SRAM_LIB) --spef $(REPORT_SPEF) --out $(REPORTS)/control_slew.txt

# CLOCK SINKS LEAF BY LEAF
report-clock-sinks: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/views/$(DESIGN).lef
	@mkdir -p $(REPORTS)
	python3 scripts/clock_sinks.py --odb $(BUILD_DIR)/6_final.odb --spef $(REPORT_SPEF) --sdc $(SDC_FUNC) \
	    --sram-lib $(SRAM_LIB) --out $(REPORTS)/clock_sinks.txt

# SPOILED INPUTS
# Every report must fail on its spoiled copy of the database and on a missing one.
reports-faults: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/views/$(DESIGN).lef
	python3 scripts/report_faults.py --odb $(BUILD_DIR)/6_final.odb --sram-lib $(SRAM_LIB) --spef $(REPORT_SPEF) \
	    --work $(BUILD_DIR)/report_faults
