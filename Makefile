DESIGN := amadora_rob
BUILD_ROOT := $(or $(realpath build),build)
BUILD := $(BUILD_ROOT)/$(DESIGN)
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
THREADS ?= 8
WINDOW_DEPTH ?= 48
# Steps of the ECO stage that can be turned off: scan pins moved over their
# chain ends, macro clock buffers fed from further up their trees (run
# records "R18 trials in the ECO stage" and "R19 and R20"), macro clock
# buffers moved beside their pins (off by default, trial R24 in run record
# "R23"), and macro clock buffers given feeds of their own (run record
# "R25"). The ECO stage's stamp holds the values, so a build with any other
# value belongs in a build folder of its own, and every make command there
# must name the same values.
ECO_SCAN_PINS ?= 1
ECO_MACRO_TAPS ?= 1
ECO_HANG_AT_PINS ?= 0
ECO_MACRO_FEEDS ?= 1
ECO_STEPS := ECO_SCAN_PINS=$(ECO_SCAN_PINS) ECO_MACRO_TAPS=$(ECO_MACRO_TAPS) ECO_HANG_AT_PINS=$(ECO_HANG_AT_PINS) \
  ECO_MACRO_FEEDS=$(ECO_MACRO_FEEDS)

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SDC_HELPER_DIR := /opt/signoff

.PHONY: all flow synth floorplan place cts route eco final gds picture views clean_flow FORCE
all: flow

include tools/flow.mk

# SOURCES
RTL_FILES := rtl/amadora_pkg.sv $(sort $(wildcard rtl/lib/*.sv rtl/mem/*.sv rtl/ingress/*.sv rtl/trunk/*.sv \
  rtl/egress/*.sv rtl/ring/*.sv)) rtl/amadora_rob.sv
MODEL_FILES := $(sort $(wildcard rtl/models/*.sv))

# The clock gate wrapper is synthesized onto the kit's integrated clock gate.
SYNTH_FILES := $(filter-out rtl/lib/clock_mux.sv,$(RTL_FILES)) flow/clock_mux.v
SYNTH_DIR := $(BUILD)/synth
SYNTH_PARAMS := WINDOW_DEPTH $(WINDOW_DEPTH)
SYNTH_EFFORT := medium
SYNTH_LEAK_PRICE := 0.04
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICGx*DC_* *_ASAP7_75t_R
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIBS := $(foreach vt,LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
    AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
    SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(addprefix $(LIB_DIR)/,fakeram_256x64.lib fakeram7_256x34.lib fakeram7_256x32.lib fakeregfile_64x64.lib)

# CONTENT STAMPS
# A stage runs again when the content of its inputs changes, not their dates:
# each stamp holds a hash of the inputs and of the stamp before it, and is
# rewritten only when that hash changes. Only contents are hashed, so a build
# folder keeps its stamps when it is moved.
# $(call stamp,FILES,SETTINGS)
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | cut -d ' ' -f 1; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(notdir $@)"; fi
endef

FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(SDC_FUNC) $(SDC_SHIFT) $(TOOL_FILES)

$(STAMPS)/1_synth: FORCE
	$(call stamp,$(SYNTH_FILES) $(SDC_FUNC) $(TOOL_FILES),$(SYNTH_PARAMS) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(SYNTH_DONT_USE) $(SYNTH_LIBS))
$(STAMPS)/2_floorplan: $(STAMPS)/1_synth FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/floorplan.tcl flow/clock_muxes.tcl flow/macros.tcl flow/pins.tcl flow/scan.tcl flow/pdn.tcl)
$(STAMPS)/3_place: $(STAMPS)/2_floorplan FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/place.tcl flow/scan.tcl)
$(STAMPS)/4_cts: $(STAMPS)/3_place FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/cts.tcl flow/scan.tcl flow/clock_queries.tcl)
$(STAMPS)/5_route: $(STAMPS)/4_cts FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/route.tcl)
$(STAMPS)/6_eco: $(STAMPS)/5_route FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/eco.tcl flow/scan.tcl flow/clock_queries.tcl,$(ECO_STEPS))
$(STAMPS)/6_final: $(STAMPS)/6_eco FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/finish.tcl)

# STAGES
$(BUILD)/1_synth.v: $(STAMPS)/1_synth
	$(call run_synth,$(LOGS)/1_synth.log)
	cp $(SYNTH_DIR)/synth.v $@

$(BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan $(BUILD)/1_synth.v
	$(call run_pnr,flow/floorplan.tcl,$(BUILD)/1_synth.v,$(LOGS)/2_floorplan.log)

$(BUILD)/3_place.odb: $(STAMPS)/3_place $(BUILD)/2_floorplan.odb
	$(call run_pnr,flow/place.tcl,$(BUILD)/2_floorplan.odb,$(LOGS)/3_place.log)

$(BUILD)/4_cts.odb: $(STAMPS)/4_cts $(BUILD)/3_place.odb
	$(call run_pnr,flow/cts.tcl,$(BUILD)/3_place.odb,$(LOGS)/4_cts.log)

$(BUILD)/5_route.odb: $(STAMPS)/5_route $(BUILD)/4_cts.odb
	$(call run_pnr,flow/route.tcl,$(BUILD)/4_cts.odb,$(LOGS)/5_route.log)

$(BUILD)/6_eco.odb: $(STAMPS)/6_eco $(BUILD)/5_route.odb
	$(call run_pnr,flow/eco.tcl,$(BUILD)/5_route.odb,$(LOGS)/6_eco.log,$(ECO_STEPS))

$(BUILD)/6_final.def: $(STAMPS)/6_final $(BUILD)/6_eco.odb
	$(call run_pnr,flow/finish.tcl,$(BUILD)/6_eco.odb,$(LOGS)/6_final.log)

# GDS
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
    fakeram_256x64.lef fakeram7_256x34.lef fakeram7_256x32.lef fakeregfile_64x64.lef)
GDS_CELLS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

$(BUILD)/6_final.gds: $(BUILD)/6_final.def flow/gds.py
	python3 flow/gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --empty 'fake*' \
	  --output $@ > $(LOGS)/6_gds.log 2>&1 || { tail -5 $(LOGS)/6_gds.log; exit 1; }

# VIEWS
# Each corner's timing view comes from a session that has only that corner
# loaded; with several, the fast view takes the slow clock-to-output. The
# constraints lose their port driver, which the view would count into every arc.
VIEW_CORNERS := ss tt ff
%/func_no_driver.sdc: $(SDC_FUNC)
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

$(BUILD)/views/$(DESIGN)_%.lib: $(BUILD)/6_final.def flow/views.tcl $(BUILD)/views/func_no_driver.sdc
	$(call run_pnr,flow/views.tcl,$(BUILD)/6_final.odb,$(LOGS)/7_view_$*.log,CORNERS=$* SDC_FILE=$(BUILD)/views/func_no_driver.sdc \
	  SHIFT_SDC_FILE= SPEF_FILE=$(BUILD)/6_final.spef VIEW_DIR=$(BUILD)/views)

$(BUILD)/3_place.def: $(BUILD)/3_place.odb ;

# PICTURES
PICTURE_RESOLUTION := 0.18
$(BUILD)/pictures/%.png: $(BUILD)/%.def flow/picture.tcl
	@mkdir -p $(dir $@) $(LOGS)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(LOGS)/picture_$*.log 2>&1

# TARGETS
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/6_eco.odb
final: $(BUILD)/6_final.def
gds: $(BUILD)/6_final.gds
views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(DESIGN)_$(corner).lib)
picture: $(BUILD)/pictures/3_place.png $(BUILD)/pictures/6_final.png
flow: gds views picture

clean_flow:
	rm -rf $(BUILD)

# VERIFICATION AND SIGN-OFF
include tools/xcheck.mk
include tools/equiv.mk
include tools/checks.mk

SIGNOFF_CONFIG := signoff/amadora_rob.toml
SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS ?= 4

.PHONY: model xcheck equiv bench mutants early check_floorplan check_scan_pins layout_checks ci signoff check_clock_tree check_cell_shares own_checks
model:
	$(MAKE) -C model

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/mutants

early: $(BUILD)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early

check_floorplan: $(BUILD)/3_place.def
	python3 scripts/check_floorplan.py --def $(BUILD)/3_place.def --routed-def $(BUILD)/6_final.def

check_scan_pins: $(BUILD)/6_final.def
	python3 scripts/check_floorplan.py --def $(BUILD)/6_final.def --scan-pins

# Slack, slew, routing and placement of the flow's final layout, judged by the
# sign-off with its pending list.
layout_checks: $(BUILD)/6_final.def
	signoff run $(SIGNOFF_CONFIG) --only placement,routing,slack,electrical -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/layout

signoff/power_sources.toml: $(BUILD)/bumps.csv scripts/power_sources.py
	python3 scripts/power_sources.py $< > $@

# OWN CHECKS
check_clock_tree:
	python3 scripts/clock_tree.py --netlist $(CHECK_LAYOUT)/6_final.v --spef $(CHECK_LAYOUT)/6_final.spef \
	  --platform $(PLATFORM_DIR) --work $(CHECK_DIR)/clock_tree

check_cell_shares:
	python3 scripts/cell_shares.py --def $(CHECK_LAYOUT)/6_final.def --platform $(PLATFORM_DIR)

own_checks: xcheck check_latency check_release_burst check_scan check_scan_pins check_clock_tree check_cell_shares

# HOLD REPORT
# The hand-off's hold tables, written into doc/ from a layout and its sign-off.
HOLD_LAYOUT ?= build/$(DESIGN)
HOLD_SIGNOFF ?= $(SIGNOFF_OUT)/$(DESIGN)
HOLD_WORK ?= $(CHECK_DIR)/hold_report

.PHONY: hold_report
hold_report:
	python3 scripts/hold_report.py --layout $(HOLD_LAYOUT) --signoff $(HOLD_SIGNOFF) --platform $(PLATFORM_DIR) \
	  --work $(HOLD_WORK) --output doc/hold_report.rst

# The whole sign-off, then the project's own checks. Both run to the end, and
# the target fails if either failed.
signoff: flow
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS); status=$$?; \
	  $(MAKE) -k own_checks || status=1; exit $$status

# Every landing: sources, bench, mutants and coverage; the flow at full size to
# the routed and final database; early constraints on the placed layout; the
# floorplan and scan targets; equivalence of the last netlist with the RTL; the
# four-state reset run and the latency count on the RTL.
ci:
	bash scripts/ci.sh

# HAND-OFF
# The views for chip integration, from the final layout as it stands: nothing
# here depends on the stage stamps, so no stage runs again. HANDOFF_LAYOUT
# may name another build folder, and HANDOFF_DIR another place to write.
# Timing views, SPEF and SDC come from the sign-off's extraction, the one the
# block was signed off on; the flow's own differs from it by up to 12 ps at the
# ports.
HANDOFF_LAYOUT ?= $(BUILD)
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_PARASITICS ?= $(SIGNOFF_OUT)/$(DESIGN)/parasitics
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := ss tt ff
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.def .gds .lef .v) \
  $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_DIR)/$(DESIGN)_,$(corner).lib $(corner).spef \
    func_$(corner).sdc shift_$(corner).sdc))
handoff_spef = $(HANDOFF_PARASITICS)/$(shell echo $(1) | tr a-z A-Z).spef
handoff_pnr = $(call run_pnr,$(1),$(HANDOFF_LAYOUT)/6_final.odb,$(HANDOFF_WORK)/$(2).log,$(3))

.PHONY: handoff view_check
handoff: $(HANDOFF_FILES)

# The sign-off's report names the layout that it ran on by the hash of its
# DEF, and its parasitics serve that layout alone. The check runs every time;
# the file changes, and the views with it, only when layout or report do.
$(HANDOFF_WORK)/parasitics.ok: FORCE
	@mkdir -p $(dir $@)
	@report=$(HANDOFF_PARASITICS)/../report.json; hash=$$(sha256sum < $(HANDOFF_LAYOUT)/6_final.def | cut -d ' ' -f 1); \
	  grep -q "6_final.def\": *\"$$hash\"" $$report || { echo "$(HANDOFF_PARASITICS) is not from $(HANDOFF_LAYOUT)"; exit 1; }; \
	  { echo $$hash; sha256sum < $$report; } > $@.new; \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The DEF and GDS follow the database, so that their own rules, which lead
# back to the stage stamps, stay out of the hand-off.
$(HANDOFF_DIR)/$(DESIGN).def: $(HANDOFF_LAYOUT)/6_final.odb
	@mkdir -p $(dir $@)
	cp $(HANDOFF_LAYOUT)/6_final.def $@

$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_LAYOUT)/6_final.odb
	@mkdir -p $(dir $@)
	cp $(HANDOFF_LAYOUT)/6_final.gds $@

$(HANDOFF_DIR)/$(DESIGN).v: $(HANDOFF_LAYOUT)/6_final.v
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(HANDOFF_WORK)/parasitics.ok
	cp $(call handoff_spef,$*) $@

$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_LAYOUT)/6_final.odb flow/abstract.tcl
	$(call handoff_pnr,flow/abstract.tcl,abstract,CORNERS=ss SHIFT_SDC_FILE= LEF_FILE=$@)

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_WORK)/parasitics.ok flow/views.tcl $(HANDOFF_WORK)/func_no_driver.sdc
	$(call handoff_pnr,flow/views.tcl,view_$*,CORNERS=$* SDC_FILE=$(HANDOFF_WORK)/func_no_driver.sdc SHIFT_SDC_FILE= \
	  SPEF_FILE=$(call handoff_spef,$*) VIEW_DIR=$(HANDOFF_DIR))

$(HANDOFF_DIR)/$(DESIGN)_func_%.sdc: $(HANDOFF_WORK)/parasitics.ok flow/handoff_sdc.tcl $(SDC_FUNC)
	$(call handoff_pnr,flow/handoff_sdc.tcl,sdc_func_$*,CORNERS=$* SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE= \
	  SPEF_FILE=$(call handoff_spef,$*) HANDOFF_SDC=$@)

$(HANDOFF_DIR)/$(DESIGN)_shift_%.sdc: $(HANDOFF_WORK)/parasitics.ok flow/handoff_sdc.tcl $(SDC_SHIFT)
	$(call handoff_pnr,flow/handoff_sdc.tcl,sdc_shift_$*,CORNERS=$* SDC_FILE=$(SDC_SHIFT) SHIFT_SDC_FILE= \
	  SPEF_FILE=$(call handoff_spef,$*) HANDOFF_SDC=$@)

# The views as the chip reads them, against the block's own timing on the
# sign-off's parasitics.
view_check: $(HANDOFF_WORK)/parasitics.ok
	python3 scripts/view_check.py --views $(HANDOFF_DIR) --netlist $(HANDOFF_LAYOUT)/6_final.v \
	  --parasitics $(HANDOFF_PARASITICS) --platform $(PLATFORM_DIR) --work $(CHECK_DIR)/view_check
