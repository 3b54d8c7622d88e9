SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_SCRIPT := tools/synth.tcl
PNR_HOOKS := tools/pnr_hooks.tcl
TOOL_FILES := tools/flow.mk $(SYNTH_SCRIPT) $(PNR_HOOKS)

TIME := /usr/bin/time -v

# $(call run_synth,LOG)
define run_synth
	@mkdir -p $(dir $(1))
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" DONT_USE="$(SYNTH_DONT_USE)" SYNTH_PARAMS="$(SYNTH_PARAMS)" \
	TOP=$(DESIGN) RTL_INCLUDE=rtl SYNTH_FILES="$(SYNTH_FILES)" SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	SYNTH_SDC=$(SDC_FUNC) LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(TIME) $(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1 || { grep -E "ERROR|^Error" $(1) | tail -5; exit 1; }
endef

# $(call run_pnr,SCRIPT,INPUT,LOG[,EXTRA ENVIRONMENT])
define run_pnr
	@mkdir -p $(dir $(3))
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(BUILD) REPORTS_DIR=$(REPORTS) THREADS=$(THREADS) \
	STAGE_IN=$(2) SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE=$(SDC_SHIFT) PNR_HOOKS=$(PNR_HOOKS) $(4) \
	$(TIME) $(PNR) -exit $(1) > $(3) 2>&1 || { grep -E 'ERROR|^Error' $(3) | tail -5; exit 1; }
endef
