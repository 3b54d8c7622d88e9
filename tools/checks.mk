CHECK_DIR ?= $(BUILD)/checks
CHECK_LAYOUT ?= $(BUILD)
SCAN_DIR := $(CHECK_DIR)/scan

# SCAN SHIFT
.PHONY: check_scan
check_scan:
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_shift.py bench --netlist $(CHECK_LAYOUT)/6_final.v --chains $(CHECK_LAYOUT)/scan_chains.txt \
	  --platform $(PLATFORM_DIR) $(addprefix --model ,$(MODEL_FILES)) --out $(SCAN_DIR)
	timeout 1800 $(SIM) sim -f $(SCAN_DIR)/files.f --top scan_tb -nospecify --seed 1 --threads 4 \
	  > $(SCAN_DIR)/sim.log 2>&1 || echo "simulator exit $$?" >> $(SCAN_DIR)/sim.log
	python3 scripts/scan_shift.py check --chains $(CHECK_LAYOUT)/scan_chains.txt --log $(SCAN_DIR)/sim.log
