include flow/config.mk
include tools/tools.mk

export FLOW_BUILD ?= build/flow
export SYNTH_DIR  ?= build/synth
export FLOW_DIR   := flow

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# Synthesis and layout read the functional constraints, or a provisional copy
# until they exist; every file that they source counts for the restart keys.
export SDC_FILE ?= $(firstword $(wildcard constraints/func.sdc) build/flow/provisional.sdc)
SDC_DEPS := $(sort $(SDC_FILE) $(wildcard constraints/*.sdc))
export NETLIST ?= $(SYNTH_DIR)/$(DESIGN_NAME).v
export INSTANCES_FILE ?= $(SYNTH_DIR)/instances.txt

STAGE = flow/stage.sh

.PHONY: reset_x clock_switch extra_benches switch_crossing scan_shift bench_4bank handoff ci signoff synth floorplan macros pins pdn scan_swap global_place scan_stitch detail_place \
        place cts shift_hold global_route detail_route shift_eco eco final gds route flow picture figures model clean

# SYNTHESIS
synth:
	@mkdir -p $(SYNTH_DIR)
	@STAGE_OUTPUT=$(NETLIST) SYNTH_TOP=$(DESIGN_NAME) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC_FILE) \
	 SYNTH_MACROS="$(MACRO_MASTERS)" SYNTH_PARAMETERS="NUM_BANKS=$(NUM_BANKS)" SYNTH_THREADS=$(THREADS) \
	 $(STAGE) synth "" "$(RTL_FILES) $(SDC_DEPS) tools/synth.tcl tools/instances.tcl tools/tools.mk flow/cell_mix.py" \
	   "$(NUM_BANKS) $(MACRO_MASTERS) $(SYNC_MODULES) $(CLOCK_MODULES) $(SLVT_MAX_PCT) $(SYNTH_MARGIN) $(SYNTH_EFFORT)" $(SYNTH_DIR)/synth.log -- \
	   sh -c '$(SYNTH_COMMAND) && $(subst synth.tcl,instances.tcl,$(SYNTH_COMMAND)) && \
	          python3 flow/cell_mix.py $(SYNTH_DIR)/cell_usage.rpt $(SLVT_MAX_PCT) | tee $(SYNTH_DIR)/cell_counts.txt'

# LAYOUT STAGES
# Each stage reads the previous stage's database and writes its own, with a DEF.
define layout_stage
$(1): $(3)
	@STAGE_OUTPUT=$(FLOW_BUILD)/$(2).odb $(if $(4),STAGE_INPUT=$(FLOW_BUILD)/$(4).odb) \
	 $(STAGE) $(1) $(3) "flow/$(1).tcl flow/load.tcl $(5) $(SDC_DEPS) $(if $(4),,$(NETLIST) $(INSTANCES_FILE))" \
	   "$(foreach v,$(6),$(v)=$($(v)))" $(FLOW_BUILD)/logs/$(2).log -- \
	   $(PNR_COMMAND) flow/$(1).tcl
endef

COMMON_SETTINGS = PLATFORM_DIR MACRO_MASTERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER THREADS

$(eval $(call layout_stage,floorplan,1_floorplan,synth,,flow/scan_cells.tcl,\
  $(COMMON_SETTINGS) DIE_WIDTH DIE_HEIGHT KEEPOUT_SIZE KEEPOUT_X KEEPOUT_Y KEEPOUT_LAYERS TAP_DISTANCE CLOCK_MODULES))
$(eval $(call layout_stage,macros,2_macros,floorplan,1_floorplan,flow/srams.tcl,\
  $(COMMON_SETTINGS) KEEPOUT_STRIP CHANNEL_MIN MACRO_HALO MACRO_GAP NORTH_BAND_MIN TAP_DISTANCE NUM_BANKS))
$(eval $(call layout_stage,pins,3_pins,macros,2_macros,,$(COMMON_SETTINGS) PIN_LAYER_NORTH PIN_LAYER_WEST))
$(eval $(call layout_stage,pdn,4_pdn,pins,3_pins,,$(COMMON_SETTINGS) M7_STRAP_WIDTH M7_STRAP_PITCH M8_STRAP_WIDTH M8_STRAP_PITCH M9_STRAP_WIDTH M9_STRAP_PITCH))
$(eval $(call layout_stage,scan_swap,5_scan_swap,pdn,4_pdn,flow/scan_cells.tcl $(INSTANCES_FILE),$(COMMON_SETTINGS) CLOCK_MODULES))
$(eval $(call layout_stage,global_place,6_global_place,scan_swap,5_scan_swap,flow/figures.tcl flow/collars.tcl,$(COMMON_SETTINGS) PLACE_DENSITY PLACE_SEED DONT_USE_CELLS COLLAR_REACH MACRO_HALO NUM_BANKS KEEPOUT_LAYERS))
$(eval $(call layout_stage,scan_stitch,7_scan_stitch,global_place,6_global_place,flow/scan_cells.tcl $(INSTANCES_FILE),\
  $(COMMON_SETTINGS) SCAN_CHAINS SYNC_MODULES CLOCK_MODULES))
$(eval $(call layout_stage,detail_place,8_place,scan_stitch,7_scan_stitch,flow/collars.tcl flow/figures.tcl,$(COMMON_SETTINGS) DONT_USE_CELLS NUM_BANKS COLLAR_REACH MACRO_HALO KEEPOUT_LAYERS))

place: detail_place

# CLOCK TREE, ROUTING AND FINAL
# These stages set their own thread count, ROUTE_THREADS.
# The routed stages and the views extract with sign-off's extractor and settings.
EXTRACT_FILES = flow/extract.tcl flow/routed_parasitics.tcl
ROUTE_SETTINGS = $(COMMON_SETTINGS) ROUTE_THREADS DONT_USE_CELLS ROUTE_SDC COLLAR_REACH MACRO_HALO

$(eval $(call layout_stage,cts,9_cts,detail_place,8_place,flow/collars.tcl flow/corners.tcl flow/clocks.tcl flow/figures.tcl,\
  $(ROUTE_SETTINGS) CTS_ROOT_BUFFER CTS_BUFFERS CTS_TOOL_ARGS SRAM_CLOCK_LEAD SRAM_CLOCK_TRIM SRAM_CLOCK_BUFFER SRAM_GATE_CELL GATE_SPAN SRAM_CLOCK_STEP \
  ROOT_DELAY_BUFFER ROOT_DELAY_COUNT CTS_SETUP_PASSES HOLD_MARGIN KEEPOUT_LAYERS))
$(eval $(call layout_stage,shift_hold,9_shift_hold,cts,9_cts,flow/collars.tcl flow/corners.tcl,\
  $(ROUTE_SETTINGS) SHIFT_SDC HOLD_MARGIN KEEPOUT_LAYERS))
$(eval $(call layout_stage,global_route,10_global_route,shift_hold,9_shift_hold,flow/collars.tcl flow/corners.tcl flow/clocks.tcl flow/figures.tcl,\
  $(ROUTE_SETTINGS) MIN_CLOCK_LAYER ROUTE_ADJUSTMENT GRT_SETUP_PASSES HOLD_MARGIN KEEPOUT_LAYERS))
$(eval $(call layout_stage,detail_route,11_detail_route,global_route,10_global_route,flow/corners.tcl flow/clocks.tcl flow/figures.tcl $(EXTRACT_FILES) $(WIRING_CHECK_TCL) signoff/pending,\
  $(ROUTE_SETTINGS) MIN_CLOCK_LAYER DRT_END_ITERATION KEEPOUT_LAYERS EXTRACT_COMMAND))
$(eval $(call layout_stage,shift_eco,11_shift_eco,detail_route,11_detail_route,flow/eco.tcl flow/corners.tcl flow/clocks.tcl flow/figures.tcl $(EXTRACT_FILES) $(WIRING_CHECK_TCL),\
  $(ROUTE_SETTINGS) SHIFT_SDC MIN_CLOCK_LAYER ROUTE_ADJUSTMENT DRT_END_ITERATION ECO_HOLD_MARGIN KEEPOUT_LAYERS EXTRACT_COMMAND))
$(eval $(call layout_stage,eco,12_eco,shift_eco,11_shift_eco,flow/corners.tcl flow/clocks.tcl flow/figures.tcl $(EXTRACT_FILES) $(WIRING_CHECK_TCL),\
  $(ROUTE_SETTINGS) MIN_CLOCK_LAYER ROUTE_ADJUSTMENT DRT_END_ITERATION ECO_SETUP_MARGIN ECO_HOLD_MARGIN KEEPOUT_LAYERS \
  EXTRACT_COMMAND))
$(eval $(call layout_stage,final,final,eco,12_eco,flow/corners.tcl flow/figures.tcl $(WIRING_CHECK_TCL),\
  $(ROUTE_SETTINGS) FILL_CELLS KEEPOUT_LAYERS))

GDS_COMMAND ?= $(or $(PYTHON_EXE),python3)

gds: final
	@STAGE_OUTPUT=$(FLOW_BUILD)/final.gds $(STAGE) gds final "flow/gds.py $(FLOW_BUILD)/final.def" \
	   "$(MACRO_MASTERS) $(GDS_ALLOW_EMPTY)" $(FLOW_BUILD)/logs/final_gds.log -- \
	   $(GDS_COMMAND) flow/gds.py $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds

route: gds
flow: route

# PICTURES AND FIGURES
PICTURE_STAGE ?= 8_place
picture:
	PICTURE_DEF=$(FLOW_BUILD)/$(PICTURE_STAGE).def PICTURE_FILE=$(abspath $(FLOW_BUILD))/$(PICTURE_STAGE).png \
	  $(PICTURE_COMMAND) flow/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1
	@echo "picture: $(FLOW_BUILD)/$(PICTURE_STAGE).png"

figures:
	STAGE_INPUT=$(FLOW_BUILD)/8_place.odb $(PNR_COMMAND) flow/figures.tcl

model:
	@if [ -f model/murphi/model.mk ]; then $(MAKE) -f model/murphi/model.mk; else echo "model: no Murphi models yet"; fi

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_BUILD)/logs $(FLOW_BUILD)/keys $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.def \
	  $(FLOW_BUILD)/*.gds $(FLOW_BUILD)/final.v

# CHECKS
include tools/equiv.mk

reset_x:
	tools/reset_x_check.sh

clock_switch:
	tools/clock_switch_check.sh

# Every run of the sign-off configuration's extra benches, on the RTL
extra_benches:
	tools/extra_benches.sh

# The wires between the clock switch's sides against their maximum delay, with
# neither side held, on the routed database and its extraction, a corner a session
SWITCH_DB ?= $(FLOW_BUILD)/final.odb
SWITCH_SPEF ?= $(FLOW_BUILD)/12_eco.spef
SWITCH_SDC ?= constraints/switch.sdc
switch_crossing:
	@for corner in SS FF; do \
	  CHECK_CORNER=$$corner CHECK_DB=$(SWITCH_DB) CHECK_SPEF=$(SWITCH_SPEF) CHECK_SDC=$(SWITCH_SDC) \
	    $(PNR_COMMAND) scripts/check_switch_crossing.tcl || exit 1; \
	done

# Shift through every chain of the last layout database, or of SCAN_LAYOUT
SCAN_LAYOUT ?=
scan_shift:
	THREADS=$(THREADS) tools/scan_shift.sh $(SCAN_LAYOUT)

# 4-bank throughput, outside sign-off
bench_4bank:
	tools/bench_4bank.sh

# Power by unit of the routed layout: sign-off's workload, and the own analysis
# of the lightest bench run and of BIST on simulations of the routed netlist.
# power_compare renders two such summaries side by side.
POWER_RUNS ?= latency bist
POWER_BEFORE ?= runs/power_units_1.1.csv
POWER_AFTER ?= build/power/power_units.csv
.PHONY: power_units power_compare
power_units:
	THREADS=$(THREADS) POWER_RUNS="$(POWER_RUNS)" scripts/power_units.sh

power_compare:
	python3 scripts/power_units.py compare $(POWER_BEFORE) $(POWER_AFTER)

# Static IR drop at the BIST run's activity, against the specification's limit on each rail. The routed netlist
# runs the testbench's BIST test, and the March window gives the activity. The feed points, the limit and the
# macro figures are read from the sign-off configuration. The parasitics are the flow's last extraction, of the
# database that the final stage fills. IR_TEST=workload takes the whole workload run, as sign-off does.
IR_TEST ?= bist
IR_DIR ?= build/ir/$(IR_TEST)
IR_DEF ?= $(FLOW_BUILD)/final.def
IR_NETLIST ?= $(FLOW_BUILD)/final.v
IR_SPEF ?= $(FLOW_BUILD)/12_eco.spef
IR_ACTIVITY ?= $(IR_DIR)/sim/$(IR_TEST)_pins.saif
IR_SUPPLY ?= 0.7
IR_CONFIG = signoff/$(DESIGN_NAME).toml
IR_LIMITS = signoff/$(DESIGN_NAME).limits.toml
IR_LIMIT_PCT ?= $(shell python3 -c 'import tomllib; print(tomllib.load(open("$(IR_LIMITS)", "rb"))["limits"]["ir_drop_pct"])')
IR_MACRO_MW ?= $(shell python3 -c 'import tomllib; \
  print(*(f"{k} {v}" for k, v in tomllib.load(open("$(IR_LIMITS)", "rb"))["power"]["macro_mw"].items()))')
.PHONY: ir_bist
$(IR_DIR)/sim/$(IR_TEST)_pins.saif: $(IR_NETLIST) tools/ir_activity.sh scripts/march_window.py scripts/saif_pins.py
	THREADS=$(THREADS) IR_SIM_DIR=$(IR_DIR)/sim IR_TEST=$(IR_TEST) tools/ir_activity.sh $(IR_NETLIST)

ir_bist: $(IR_ACTIVITY)
	@mkdir -p $(IR_DIR)/sources
	python3 scripts/ir_sources.py $(IR_CONFIG) --net VDD --voltage $(IR_SUPPLY) --size $(M9_STRAP_WIDTH) \
	  --out $(IR_DIR)/sources/VDD.vsrc
	python3 scripts/ir_sources.py $(IR_CONFIG) --net VSS --voltage 0 --size $(M9_STRAP_WIDTH) \
	  --out $(IR_DIR)/sources/VSS.vsrc
	IR_DEF=$(IR_DEF) IR_SPEF=$(IR_SPEF) IR_SDC=constraints/common.sdc IR_ACTIVITY=$(IR_ACTIVITY) \
	  IR_SCOPE=auklet_dir_tb/dut IR_SOURCES=$(IR_DIR)/sources IR_OUT=$(IR_DIR) IR_SUPPLY=$(IR_SUPPLY) \
	  IR_MACRO_MW="$(IR_MACRO_MW)" openroad -exit -no_init -no_splash -threads $(THREADS) scripts/ir_drop.tcl \
	  > $(IR_DIR)/ir.log 2>&1 || { tail -5 $(IR_DIR)/ir.log; exit 1; }
	python3 scripts/check_ir.py $(IR_DIR)/ir.log --supply $(IR_SUPPLY) --limit "$(IR_LIMIT_PCT)"

# HAND-OFF NOTES
HANDOFF_DEF ?= $(lastword $(wildcard $(FLOW_BUILD)/8_place.def $(FLOW_BUILD)/final.def))
HANDOFF_FIGURES ?= build/signoff/auklet_dir/report.json
handoff:
	python3 scripts/bist_map.py --def $(HANDOFF_DEF) --figures $(HANDOFF_FIGURES)
	python3 scripts/scan_chains.py
	python3 scripts/pin_map.py --def $(HANDOFF_DEF) --commit "$(LAYOUT_COMMIT)"

ci:
	scripts/ci.sh

# Everything from a clean build to GDS, the sign-off command and the own checks
signoff:
	SIGNOFF_ARGS="$(SIGNOFF_ARGS)" scripts/signoff.sh

# HAND-OFF VIEWS
# Each corner's views come from a session of their own, with that corner's
# libraries only. The abstract and the netlist do not depend on the corner and
# have a session of their own. Each mode's timing model then takes a session of
# its own at each corner.
VIEWS_DIR ?= $(FLOW_BUILD)/views
VIEWS_SETTINGS = DESIGN_NAME PLATFORM_DIR MACRO_MASTERS KEEPOUT_LAYERS THREADS EARLY_VIEWS EXTRACT_COMMAND
MODEL_MODES = func shift
MODEL_SDC_func = constraints/views.sdc
MODEL_SDC_shift = constraints/views_shift.sdc
MODES = func bist shift

# Every arc of a model is set against flat timing at each pair of a clock slew
# and a data slew of MODEL_SLEWS (ps), at one output load (fF), and where a top
# reads it under the delivered SDC's driving cells. MODEL_SLEW is the reference
# slew of the figures that do not depend on it.
MODEL_SLEW ?= 20
MODEL_SLEWS ?= 5 10 20 40 80 160 320
MODEL_LOAD ?= 5
MODEL_SETTINGS = $(VIEWS_SETTINGS) MODEL_SLEW MODEL_SLEWS MODEL_LOAD TIMING_COMMAND
MODEL_SCRIPTS = flow/timing_model.tcl flow/model_measure.tcl flow/model_finish.py flow/model_check.py flow/model_top.tcl flow/model_bounds.tcl \
  flow/view_libraries.tcl flow/view_lefs.tcl

.PHONY: views views_ss views_ff model_check abstract $(MODES:%=views_sdc_%)

abstract: final
	@STAGE_OUTPUT=$(VIEWS_DIR)/$(DESIGN_NAME).lef VIEWS_INPUT=$(FLOW_BUILD)/final.odb VIEWS_DIR=$(VIEWS_DIR) \
	 $(STAGE) abstract "" "flow/abstract.tcl $(FLOW_BUILD)/final.odb" \
	   "$(foreach v,DESIGN_NAME KEEPOUT_LAYERS,$(v)=$($(v)))" $(FLOW_BUILD)/logs/abstract.log -- \
	   $(PNR_COMMAND) flow/abstract.tcl

define views_corner
views_$(1): final
	@STAGE_OUTPUT=$(VIEWS_DIR)/$(DESIGN_NAME)_$(1).spef VIEWS_INPUT=$(FLOW_BUILD)/final.odb VIEWS_DIR=$(VIEWS_DIR) \
	 VIEWS_SDC=constraints/views.sdc VIEW_CORNER=$(1) EARLY_VIEWS=$(EARLY_VIEWS) \
	 $(STAGE) views_$(1) "" "flow/views.tcl $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(EXTRACT_FILES) $(SDC_DEPS)" \
	   "$(foreach v,$(VIEWS_SETTINGS),$(v)=$($(v)))" $(FLOW_BUILD)/logs/views_$(1).log -- \
	   $(PNR_COMMAND) flow/views.tcl
endef

# The model's session also times the ports in the open timer, and a top with
# the abstract and the draft model under the mode's delivered SDC, for the slews
# that the SDC's driving cells give at the block's pins.
define views_model
.PHONY: views_$(1)_$(2)
views_$(1)_$(2): views_$(2) views_sdc_$(1) abstract
	@STAGE_OUTPUT=$(VIEWS_DIR)/$(DESIGN_NAME)_$(1)_$(2).lib VIEWS_INPUT=$(FLOW_BUILD)/final.odb VIEWS_DIR=$(VIEWS_DIR) \
	 VIEWS_SDC=$(MODEL_SDC_$(1)) VIEW_CORNER=$(2) VIEW_MODE=$(1) \
	 MODEL_SLEW=$(MODEL_SLEW) MODEL_SLEWS="$(MODEL_SLEWS)" MODEL_LOAD=$(MODEL_LOAD) \
	 MODEL_DRIVE_SDC=$(VIEWS_DIR)/$(DESIGN_NAME)_$(1).sdc MODEL_TIMING_COMMAND="$(TIMING_COMMAND)" \
	 $(STAGE) views_$(1)_$(2) views_$(2) "$(MODEL_SCRIPTS) $(SDC_DEPS) $(VIEWS_DIR)/$(DESIGN_NAME)_$(1).sdc \
	   $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).v" "$(foreach v,$(MODEL_SETTINGS),$(v)=$($(v)))" $(FLOW_BUILD)/logs/views_$(1)_$(2).log -- \
	   $(PNR_COMMAND) flow/timing_model.tcl
endef

$(eval $(call views_corner,ss))
$(eval $(call views_corner,ff))
$(foreach mode,$(MODEL_MODES),$(foreach corner,ss ff,$(eval $(call views_model,$(mode),$(corner)))))

# Each mode's SDC as the timer holds it on the routed database, with the SPEF of
# both corners, so that it loads without the sign-off helper and finds nothing
# by tracing.
define views_sdc
views_sdc_$(1): views_ss views_ff
	@STAGE_OUTPUT=$(VIEWS_DIR)/$(DESIGN_NAME)_$(1).sdc VIEWS_INPUT=$(FLOW_BUILD)/final.odb VIEWS_DIR=$(VIEWS_DIR) SDC_MODE=$(1) \
	 $(STAGE) views_sdc_$(1) "" "flow/write_sdc.tcl $(FLOW_BUILD)/final.odb $(VIEWS_DIR)/$(DESIGN_NAME)_ss.spef \
	   $(VIEWS_DIR)/$(DESIGN_NAME)_ff.spef $(SDC_DEPS) $(wildcard /opt/signoff/sdc.tcl)" \
	   "$(foreach v,$(VIEWS_SETTINGS),$(v)=$($(v)))" $(FLOW_BUILD)/logs/views_sdc_$(1).log -- \
	   $(PNR_COMMAND) flow/write_sdc.tcl
endef

$(foreach mode,$(MODES),$(eval $(call views_sdc,$(mode))))

views: abstract views_ss views_ff $(foreach mode,$(MODEL_MODES),views_$(mode)_ss views_$(mode)_ff) $(MODES:%=views_sdc_%)
	@ls -l $(VIEWS_DIR)

# Models against flat timing of the delivered netlist and SPEF, by default at
# the same slew and load. MODEL_CHECK_MODELS points the comparison at other models.
MODEL_CHECK_SLEW ?= $(MODEL_SLEW)
MODEL_CHECK_LOAD ?= $(MODEL_LOAD)
MODEL_CHECK_MODELS ?= $(VIEWS_DIR)
MODEL_CHECK_TABLE ?= doc/handoff/timing_models_table.rst

define model_flat
.PHONY: model_flat_$(1)_$(2)
model_flat_$(1)_$(2): views_$(1)_$(2)
	@mkdir -p $(VIEWS_DIR)/check
	@echo "model_flat_$(1)_$(2): flat timing, log in $(FLOW_BUILD)/logs/model_flat_$(1)_$(2).log"
	@VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(MODEL_SDC_$(1)) VIEW_CORNER=$(2) MODEL_CHECK_SLEW=$(MODEL_CHECK_SLEW) \
	 MODEL_CHECK_LOAD=$(MODEL_CHECK_LOAD) MODEL_CHECK_OUTPUT=$(VIEWS_DIR)/check/flat_$(1)_$(2).txt \
	 $(PNR_COMMAND) flow/model_check.tcl > $(FLOW_BUILD)/logs/model_flat_$(1)_$(2).log 2>&1 || \
	 { tail -5 $(FLOW_BUILD)/logs/model_flat_$(1)_$(2).log; exit 1; }
endef

$(foreach mode,$(MODEL_MODES),$(foreach corner,ss ff,$(eval $(call model_flat,$(mode),$(corner)))))

model_check: $(foreach mode,$(MODEL_MODES),model_flat_$(mode)_ss model_flat_$(mode)_ff)
	python3 flow/model_check.py --views $(MODEL_CHECK_MODELS) --measured $(VIEWS_DIR)/check --rst $(MODEL_CHECK_TABLE)

# The abstract as the top sees it, against the routed DEF. The report names the
# commit, and a checkout with changes outside doc/ is marked as modified.
ABSTRACT_REPORT ?= doc/handoff/abstract_check.rst
LAYOUT_COMMIT = $(shell git rev-parse --short HEAD)$(shell git status --porcelain --untracked-files=no -- . ':!doc' | grep -q . && echo ' (modified)')

.PHONY: check_abstract check_outline
check_abstract: abstract
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef ABSTRACT_LEF=$(VIEWS_DIR)/$(DESIGN_NAME).lef \
	  CHECK_DEF=$(FLOW_BUILD)/final.def CHECK_REPORT=$(ABSTRACT_REPORT) LAYOUT_COMMIT="$(LAYOUT_COMMIT)" \
	  openroad -exit -no_init -no_splash -threads $(THREADS) scripts/check_abstract.tcl

# Each delivered SPEF against sign-off's extraction of the same layout, by total
# capacitance
SIGNOFF_REPORT ?= build/signoff/$(DESIGN_NAME)/report.json
.PHONY: spef_check
spef_check: views_ss views_ff
	python3 scripts/check_spef.py $(SIGNOFF_REPORT) --views $(VIEWS_DIR) --design $(DESIGN_NAME)

# Every shape of the routed GDS, cells included, inside the die of the routed DEF
check_outline: gds
	$(GDS_COMMAND) scripts/check_outline.py $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.def \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp

# Each delivered SDC on the delivered netlist and SPEF, one corner a session,
# against the slack of a sign-off run with the slack check
.PHONY: views_check
views_check: views spef_check
	rm -rf $(FLOW_BUILD)/views_check
	python3 scripts/check_views_slack.py $(SIGNOFF_REPORT) --views $(VIEWS_DIR) --design $(DESIGN_NAME) \
	  --modes "$(MODES)" --out $(FLOW_BUILD)/views_check --jobs $(THREADS) -- $(TIMING_COMMAND) flow/check_sdc.tcl

# A top-level timing session with the delivered views: a top that puts the block's pins on its ports, links the
# block to its abstract and timing model, and gives the ports the delivered SDC's budgets with the reference
# registers as virtual clocks, plus what the integration notes ask of a top. Each mode and corner against flat
# timing of the delivered netlist and SPEF under the delivered SDC. TOP_CHECK_ARGS=--no-multicycle leaves the
# AXI4-Lite multicycle paths out of the top's SDC.
TOP_CHECK_TABLE ?= doc/handoff/top_check_table.rst
.PHONY: top_check
top_check: views
	rm -rf $(FLOW_BUILD)/top_check
	python3 scripts/top_check.py --views $(VIEWS_DIR) --design $(DESIGN_NAME) --out $(FLOW_BUILD)/top_check \
	  --jobs $(THREADS) --rst $(TOP_CHECK_TABLE) --commit "$(LAYOUT_COMMIT)" $(TOP_CHECK_ARGS) -- $(TIMING_COMMAND)

# One folder with every file that chip integration receives: the layout, its
# abstract, netlist and parasitics, every timing model and SDC, the BIST map and
# the scan chains.
HANDOFF_VIEWS_DIR ?= build/handoff
.PHONY: handoff_views
handoff_views: gds views
	rm -rf $(HANDOFF_VIEWS_DIR)
	mkdir -p $(HANDOFF_VIEWS_DIR)
	cp $(FLOW_BUILD)/final.gds $(HANDOFF_VIEWS_DIR)/$(DESIGN_NAME).gds
	cp $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME)_ss.spef \
	   $(VIEWS_DIR)/$(DESIGN_NAME)_ff.spef $(VIEWS_DIR)/*.lib $(MODES:%=$(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc) $(HANDOFF_VIEWS_DIR)/
	@cd $(HANDOFF_VIEWS_DIR) && for model in *.lib; do \
	   twin=$$(echo $$model | sed 's/_ss\([._]\)/_FF\1/; s/_ff\([._]\)/_ss\1/; s/_FF\([._]\)/_ff\1/'); \
	   [ "$$twin" != "$$model" ] && [ -f "$$twin" ] || { echo "handoff_views: $$model has no twin of the other corner" >&2; exit 1; }; \
	 done
	cp doc/handoff/bist_map.rst $(SCAN_CHAIN_FILE) $(HANDOFF_VIEWS_DIR)/
	python3 scripts/scan_chains.py $(SCAN_CHAIN_FILE) --output $(HANDOFF_VIEWS_DIR)/scan_chains.rst
	cd $(HANDOFF_VIEWS_DIR) && sha256sum * > SHA256SUMS
	@ls -l $(HANDOFF_VIEWS_DIR)
