# Equivalence of the flow's last netlist with the RTL. The checker refuses a
# path through a link and inputs in its own folder, so it runs in the real
# build folder with the inputs one level below. An x of the RTL (a read past
# the end of the 48-entry release queue, which its pointer never reaches) may
# take any value, and registers without a reset may start in any state that
# the reset then clears.

comma := ,
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_NETLIST ?= $(BUILD)/6_final.v
EQUIV_LIBS := $(foreach vt,LVT SLVT RVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
    AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
    SIMPLE_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib)) \
  $(addprefix $(LIB_DIR)/,fakeram_256x64.lib fakeram7_256x34.lib fakeram7_256x32.lib fakeregfile_64x64.lib)
EQUIV_CLOCKS := clk_core clk_port clk_trunk clk_ring scan_clk

equiv: $(EQUIV_NETLIST)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net $(LOGS)
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  -G WINDOW_DEPTH=$(WINDOW_DEPTH) -o $(EQUIV_DIR)/ref/ref.v $(RTL_FILES) > $(LOGS)/equiv_ref.log 2>&1 \
	  || { tail -5 $(LOGS)/equiv_ref.log; exit 1; }
	python3 scripts/strip_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/net/net.v scan_out
	cp -r $(realpath $(SYNTH_DIR))/stages $(EQUIV_DIR)/st
	cp -r $(realpath $(SYNTH_DIR))/hints $(EQUIV_DIR)/hi
	{ echo "input_paths:"; \
	  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	  echo "  - ['net/net.v', 'ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(EQUIV_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(EQUIV_CLOCKS))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "reset: {rst_core_n: 0, rst_port_n: 0, rst_trunk_n: 0, rst_ring_n: 0}"; \
	  echo "reset_cycles: 8"; \
	  echo "unset_registers: chosen_after_reset"; \
	  echo "clock_gates: as_enables"; \
	  echo "hints: ['st', 'hi']"; \
	  echo "budget_wall_s: 1200"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'equiv.json'"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > $(realpath $(LOGS))/equiv.log 2>&1; status=$$?; \
	  tail -3 $(realpath $(LOGS))/equiv.log; exit $$status
