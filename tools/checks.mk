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

# LATENCY COUNT
# The testbench on the RTL with the core-cycle latency probes and the
# broadcast queue probe bound in, once for each run that design.json lists.
# The sign-off's bench and its netlist runs leave the probes out, as these
# reach inside the design.
# LATENCY_ARGS adds plusargs, such as +ingress_latency_limit=N.
LATENCY_DIR := $(CHECK_DIR)/latency
PROBE_FILES := tb/latency_probes.sv tb/release_probe.sv
LATENCY_ARGS ?=
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
CORE_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: check_latency
check_latency:
	@mkdir -p $(LATENCY_DIR)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(LATENCY_DIR)/$$run.log; \
	  timeout 600 $(SIM) sim $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) $(PROBE_FILES) --top amadora_rob_tb \
	    --seed 1 $$(echo $$run | tr ',' ' ') +period_ns=$(CORE_PERIOD) $(LATENCY_ARGS) > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log; then echo "pass $$run"; \
	  else echo "FAIL $$run (simulator exit $$code, log $$log)"; status=1; fi; \
	  grep -E '^(ingress|egress) latency: worst [0-9]+ core' $$log | sed 's/^/  /'; \
	done; \
	exit $$status

# RELEASE BURST
# The window_full run with the count 1 frames of twelve new exchanges sent
# back to back, with the broadcast queue probe bound in.
RELEASE_BURST_LOG := $(CHECK_DIR)/release_burst/window_full.log

.PHONY: check_release_burst
check_release_burst:
	@mkdir -p $(dir $(RELEASE_BURST_LOG))
	@timeout 900 $(SIM) sim $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) tb/release_probe.sv --top amadora_rob_tb \
	  --seed 1 +test=window_full +release_burst +period_ns=$(CORE_PERIOD) > $(RELEASE_BURST_LOG) 2>&1; \
	  code=$$?; \
	  grep -E '^BENCH (PASS|FAIL)' $(RELEASE_BURST_LOG) | head -3; \
	  if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $(RELEASE_BURST_LOG); then echo "pass window_full +release_burst"; \
	  else echo "FAIL window_full +release_burst (simulator exit $$code, log $(RELEASE_BURST_LOG))"; exit 1; fi
