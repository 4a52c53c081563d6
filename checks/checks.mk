.PHONY: checks checks-rtl checks-reset checks-loop checks-handshake checks-scan checks-hold checks-clock checks-eco-clock \
	checks-skew checks-floorplan checks-faults

# Database on which hold repair's share of the cell area is measured.
HOLD_DB ?= $(BUILD_DIR)/6_final.odb

# Routed database whose clock trees are measured.
CLOCK_DB ?= $(BUILD_DIR)/6_final.odb

# Databases before and after the ECO stage, between which no clock cell may appear.
ECO_BEFORE_DB ?= $(BUILD_DIR)/5_skew.odb
ECO_AFTER_DB ?= $(BUILD_DIR)/5_2_eco.odb

checks: checks-reset checks-loop checks-handshake checks-scan checks-hold checks-clock checks-eco-clock checks-skew \
	checks-floorplan
checks-rtl: checks-reset checks-loop checks-handshake

# RESET WITH UNKNOWN STARTING STATE
checks-reset:
	python3 checks/reset_check.py --record

# ADAPTATION LOOP LATENCY
checks-loop:
	python3 checks/loop_latency.py --record

# RING HANDSHAKE UNDER RESETS
checks-handshake:
	python3 checks/handshake_probe.py --record

# SCAN FLUSH THROUGH EVERY CHAIN
checks-scan:
	python3 checks/scan_flush.py --record

# HOLD CELL SHARE
checks-hold:
	$(OPENROAD) -python checks/hold_share.py $(HOLD_DB) --record

# CLOCK SKEW AND INSERTION DELAY
checks-clock:
	python3 scripts/clock_report.py --odb $(CLOCK_DB) --sdc $(SDC_FUNC) --sram-lib $(SRAM_LIB) --out runs/clock_tree.rst --record

# NO CLOCK CELLS FROM THE ECO STAGE
checks-eco-clock:
	$(OPENROAD) -python checks/eco_clock.py $(ECO_BEFORE_DB) $(ECO_AFTER_DB) --record

# SKEW STAGE AGAINST ITS INPUT, AND THE FLOW'S CLOCK CELLS ON THE CLOCK TREES
# The skew stage's logs and databases in the build folder, and 5_skew.odb and 6_final.odb traced from the
# clock ports.
checks-skew:
	$(OPENROAD) -python checks/skew_stage.py --build $(BUILD_DIR) --record

# FLOORPLAN, PORT REGISTERS AND SCAN CHAINS
# The placed database is checked, then each database that the fault script spoils from it.
checks-floorplan:
	$(MAKE) --no-print-directory check_floorplan FLOORPLAN_RECORD=--record

# SPOILED INPUTS
# Each check must fail on its own spoiled input from tests/cases.
checks-faults:
	python3 checks/faults.py --hold-db $(HOLD_DB) --clock-db $(CLOCK_DB) --eco-before-db $(ECO_BEFORE_DB) \
	    --skew-build $(BUILD_DIR)
