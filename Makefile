# ===========================================================================
# Makefile : dwtm build, layout flow and checks
# ===========================================================================

include flow/config.mk
include tools/tools.mk

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c
.DELETE_ON_ERROR:

SYNTH_DIR      ?= build/synth
FLOW_DIR       ?= build/flow
SIGNOFF_CONFIG ?= signoff/dwtm.toml

RTL_PACKAGES   := $(wildcard rtl/*_pkg.sv)
export RTL_FILES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
export NETLIST  = $(SYNTH_DIR)/$(DESIGN_NAME).v

.PHONY: help synth outline floorplan pdn scan slice place cts route eco gds check check-route early picture picture-placed route-density flow clean-flow FORCE
help:
	@echo "layout: make synth | outline | floorplan | pdn | scan | slice | place | cts | route | eco | gds"
	@echo "checks: make check | check-route | early | picture | flow (all of these)"

# ===========================================================================
# Layout flow
# ===========================================================================

# A stage reruns when the content of its inputs changes, not their time:
# its signature file is rewritten only when the hashes of its files and the
# values of its settings differ from the last run.
sign = @mkdir -p $(dir $@); \
       { sha256sum $(1); echo '$(foreach v,$(2),$(v)=$($(v)))'; } > $@.new; \
       if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# Stage run: script, input database, output name
pnr  = @mkdir -p $(FLOW_DIR); echo "[$(3)] $(1)"; \
       INPUT_DB=$(2) OUTPUT=$(FLOW_DIR)/$(3) $(PNR_RUN) flow/$(1).tcl > $(FLOW_DIR)/$(3).log 2>&1 \
       || { tail -40 $(FLOW_DIR)/$(3).log; exit 1; }

SETUP_FILES     = flow/setup.tcl $(SDC_FILE) constraints/common.sdc $(PNR_HOOK)
SETUP_VARS      = SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS NUM_CORES PNR_HOOK

# Synthesis
SYNTH_VARS      = DONT_USE_CELLS SYNTH_EFFORT SLVT_LEAK_PRICE RTL_FILES
$(SYNTH_DIR)/synth.sig: FORCE
	$(call sign,$(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILE) constraints/common.sdc,$(SYNTH_VARS))
$(NETLIST): $(SYNTH_DIR)/synth.sig
	@echo "[synth] $(RTL_FILES)"
	DESIGN_TOP=$(DESIGN_NAME) SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SDC_FILE) \
	  $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 scripts/vt_share.py --max-pct $(SLVT_MAX_PCT) $@ | tee $(SYNTH_DIR)/vt_share.txt
synth: $(NETLIST)

# Floorplan, pins and taps
FLOORPLAN_VARS  = LANES DIE_WIDTH DIE_HEIGHT NOTCH_WIDTH NOTCH_HEIGHT CORE_MARGIN PLACE_SITE MACRO_HALO \
                  INGRESS_WIDTH L1_LANE_WIDTH L1_HORZ_WIDTH LX_CHANNEL_WIDTH LX_LANE_WIDTH MASK_CHANNEL_WIDTH \
                  CLOCK_PIN_X PIN_PITCH TAP_CELL_NAME TAP_DISTANCE
$(FLOW_DIR)/floorplan.sig: $(NETLIST) FORCE
	$(call sign,$(NETLIST) $(SETUP_FILES) flow/floorplan.tcl $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),$(SETUP_VARS) $(FLOORPLAN_VARS))
$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/floorplan.sig
	$(call pnr,floorplan,,1_floorplan)
floorplan: $(FLOW_DIR)/1_floorplan.odb

# Outline at the target utilization from the netlist, for the frozen
# settings of a new lane count
OUTLINE_ARGS    = --lanes $(LANES) --utilization $(CORE_UTILIZATION) --notch $(NOTCH_WIDTH_PCT) $(NOTCH_HEIGHT_PCT) \
                  --margin $(CORE_MARGIN) --ingress-width $(INGRESS_WIDTH) --lane-width $(L1_LANE_WIDTH) \
                  --horz-width $(L1_HORZ_WIDTH) --lx-gap $(LX_CHANNEL_WIDTH) --lx-lane-width $(LX_LANE_WIDTH) \
                  --mask-gap $(MASK_CHANNEL_WIDTH)
outline: $(NETLIST)
	@mkdir -p $(FLOW_DIR)
	python3 scripts/derive_outline.py --netlist $(NETLIST) --lef $(SC_LEF) $(ADDITIONAL_LEFS) $(OUTLINE_ARGS) \
	  --flips --make $(FLOW_DIR)/outline.mk | tee $(FLOW_DIR)/outline.txt

# Power grid
PDN_VARS        = PDN_STRAP_PITCH
$(FLOW_DIR)/pdn.sig: $(FLOW_DIR)/1_floorplan.odb FORCE
	$(call sign,$(FLOW_DIR)/1_floorplan.odb $(SETUP_FILES) flow/pdn.tcl,$(SETUP_VARS) $(PDN_VARS))
$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/pdn.sig
	$(call pnr,pdn,$(FLOW_DIR)/1_floorplan.odb,2_pdn)
pdn: $(FLOW_DIR)/2_pdn.odb

# Scan flops
SCAN_VARS       = SCAN_CHAINS
$(FLOW_DIR)/scan.sig: $(FLOW_DIR)/2_pdn.odb FORCE
	$(call sign,$(FLOW_DIR)/2_pdn.odb $(SETUP_FILES) flow/scan_insert.tcl,$(SETUP_VARS) $(SCAN_VARS))
$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/scan.sig
	$(call pnr,scan_insert,$(FLOW_DIR)/2_pdn.odb,3_scan)
scan: $(FLOW_DIR)/3_scan.odb

# Bit slices of the level-1 engines
SLICE_VARS      = LANES SLICE_HOLD_STRIP SLICE_FILL L1_LANE_WIDTH
$(FLOW_DIR)/slice.sig: $(FLOW_DIR)/3_scan.odb FORCE
	$(call sign,$(FLOW_DIR)/3_scan.odb $(SETUP_FILES) flow/slice_dump.tcl flow/slice_apply.tcl scripts/slice_place.py,$(SETUP_VARS) $(SLICE_VARS))
$(FLOW_DIR)/4_slice.odb: $(FLOW_DIR)/slice.sig
	$(call pnr,slice_dump,$(FLOW_DIR)/3_scan.odb,4_slice_dump)
	python3 scripts/slice_place.py --dump $(FLOW_DIR)/4_slice_dump.txt --lanes $(LANES) --hold-strip $(SLICE_HOLD_STRIP) \
	  --fill $(SLICE_FILL) --lane-width $(L1_LANE_WIDTH) --tcl $(FLOW_DIR)/4_slice_place.tcl --sites $(FLOW_DIR)/slice_sites.csv \
	  | tee $(FLOW_DIR)/4_slice_place.log
	$(call pnr,slice_apply,$(FLOW_DIR)/3_scan.odb,4_slice)
slice: $(FLOW_DIR)/4_slice.odb

# Global placement, scan stitching and detailed placement
PLACE_VARS      = PLACE_DENSITY SCAN_CHAINS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
$(FLOW_DIR)/global.sig: $(FLOW_DIR)/4_slice.odb FORCE
	$(call sign,$(FLOW_DIR)/4_slice.odb $(SETUP_FILES) flow/global_place.tcl flow/scan_stitch.tcl,$(SETUP_VARS) $(PLACE_VARS))
$(FLOW_DIR)/5_global.odb: $(FLOW_DIR)/global.sig
	$(call pnr,global_place,$(FLOW_DIR)/4_slice.odb,5_global)
$(FLOW_DIR)/detail.sig: $(FLOW_DIR)/5_global.odb FORCE
	$(call sign,$(FLOW_DIR)/5_global.odb $(SETUP_FILES) flow/detail_place.tcl,$(SETUP_VARS))
$(FLOW_DIR)/6_detail.odb: $(FLOW_DIR)/detail.sig
	$(call pnr,detail_place,$(FLOW_DIR)/5_global.odb,6_detail)
place: $(FLOW_DIR)/6_detail.odb

# Clock tree and repair
CTS_VARS        = CTS_ARGS HOLD_SLACK_MARGIN SRAM_CLOCK_LEAD SRAM_CLOCK_GATES
$(FLOW_DIR)/cts.sig: $(FLOW_DIR)/6_detail.odb FORCE
	$(call sign,$(FLOW_DIR)/6_detail.odb $(SETUP_FILES) flow/cts.tcl,$(SETUP_VARS) $(CTS_VARS))
$(FLOW_DIR)/7_cts.odb: $(FLOW_DIR)/cts.sig
	$(call pnr,cts,$(FLOW_DIR)/6_detail.odb,7_cts)
cts: $(FLOW_DIR)/7_cts.odb

# Routing
ROUTE_VARS      = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER FILL_CELLS HOLD_SLACK_MARGIN
$(FLOW_DIR)/route.sig: $(FLOW_DIR)/7_cts.odb FORCE
	$(call sign,$(FLOW_DIR)/7_cts.odb $(SETUP_FILES) flow/route.tcl,$(SETUP_VARS) $(ROUTE_VARS))
$(FLOW_DIR)/8_route.odb: $(FLOW_DIR)/route.sig
	$(call pnr,route,$(FLOW_DIR)/7_cts.odb,8_route)
route: $(FLOW_DIR)/8_route.odb

# Threshold swaps against the last setup misses, on extracted wires
ECO_VARS        = ECO_SETUP_MARGIN ECO_SLVT_MAX_PCT ECO_PATHS ECO_ROUNDS ECO_ALLOW_CELLS HOLD_SLACK_MARGIN SRAM_CLOCK_LEAD SRAM_CLOCK_LEAD_MIN SRAM_CLOCK_LEAD_MAX SRAM_CLOCK_LEAD_GUARD ECO_LEAD_PASSES ECO_SCAN_BUFFER ECO_SCAN_HOLD_BUFFERS
$(FLOW_DIR)/eco.sig: $(FLOW_DIR)/8_route.odb FORCE
	$(call sign,$(FLOW_DIR)/8_route.odb $(SETUP_FILES) flow/eco.tcl,$(SETUP_VARS) $(ECO_VARS))
$(FLOW_DIR)/9_eco.odb: $(FLOW_DIR)/eco.sig
	$(call pnr,eco,$(FLOW_DIR)/8_route.odb,9_eco)
	@grep '^eco: ' $(FLOW_DIR)/9_eco.log
	python3 scripts/vt_share.py --max-pct $(ECO_SLVT_MAX_PCT) $(FLOW_DIR)/9_eco.def | tee $(FLOW_DIR)/9_eco_vt_share.txt
eco: $(FLOW_DIR)/9_eco.odb

# Layout stream: the final DEF with the cells' own layouts
$(FLOW_DIR)/10_final.gds: $(FLOW_DIR)/9_eco.odb scripts/gds_merge.py
	python3 scripts/gds_merge.py --def $(FLOW_DIR)/9_eco.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(GDS_FILES) --out $@
gds: $(FLOW_DIR)/10_final.gds

# ===========================================================================
# Layout checks and pictures
# ===========================================================================

CHECK_ARGS      = --lef $(SC_LEF) $(ADDITIONAL_LEFS) --limits signoff/$(DESIGN_NAME).limits.toml \
                  --utilization $(CORE_UTILIZATION) --notch $(NOTCH_WIDTH_PCT) $(NOTCH_HEIGHT_PCT) \
                  --outline $(DIE_WIDTH) $(DIE_HEIGHT) $(NOTCH_WIDTH) $(NOTCH_HEIGHT) \
                  --core-margin $(CORE_MARGIN) --halo $(MACRO_HALO) --chains $(SCAN_CHAINS) \
                  --max-routing-layer $(MAX_ROUTING_LAYER) --slvt-max-pct $(SLVT_MAX_PCT)
check: $(FLOW_DIR)/6_detail.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/6_detail.def --sites $(FLOW_DIR)/slice_sites.csv \
	  $(CHECK_ARGS) --pending signoff/pending --stage placed | tee $(FLOW_DIR)/check_floorplan.txt

check-route: $(FLOW_DIR)/9_eco.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/9_eco.def --sites $(FLOW_DIR)/slice_sites.csv \
	  $(CHECK_ARGS) --pending signoff/pending --stage routed | tee $(FLOW_DIR)/check_route.txt

early: $(FLOW_DIR)/6_detail.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/6_detail.def

# The routed layout as a small map, and the placed one as the viewer draws it
picture: $(FLOW_DIR)/9_eco.odb
	python3 scripts/layout_map.py --def $(FLOW_DIR)/9_eco.def --lef $(ADDITIONAL_LEFS) --png $(FLOW_DIR)/layout.png

# Routed track usage by 10 um tile and layer, as a heat map and the hottest
# tiles, for the run records
route-density: $(FLOW_DIR)/9_eco.odb
	python3 scripts/route_density.py --def $(FLOW_DIR)/9_eco.def --tech-lef $(TECH_LEF) --lef $(ADDITIONAL_LEFS) \
	  --png $(FLOW_DIR)/route_density.png | tee $(FLOW_DIR)/route_density.txt

picture-placed: $(FLOW_DIR)/6_detail.odb
	python3 scripts/picture.py --def $(FLOW_DIR)/6_detail.def --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --png $(FLOW_DIR)/placed_layout.png

flow: route eco gds check check-route early picture

clean-flow:
	rm -rf $(FLOW_DIR)

# ===========================================================================
# Hand-off views
# ===========================================================================

HANDOFF_DIR    ?= build/handoff
VIEW_CORNERS    = ss ff
VIEW_MODES      = func shift
MODEL_MODE      = func
LIB_FILES_ss    = $(SLOW_LIB_FILES)
LIB_FILES_ff    = $(FAST_LIB_FILES)

# Largest difference, in ps, between a model and the flat block at a port.
# A Liberty pin can't hold the resistance of the port's net inside the
# block, which made up to 3.4 ps at scan_in[2] (14 fF of wire) in run R24.
# A driving cell on clk moves the arcs by about 10 ps at SS, and a view of
# the other corner by some 200 ps.
VIEW_TOLERANCE  = 4

# Assertion window of rst_n, in ps after the rising edge of clk (dwtm
# Interface, section 9.1). The models and the hand-off SDC carry it, and
# reset-window checks it against the routed block.
RESET_WINDOW_PS ?= 120 290
CLOCK_PERIOD_PS  = 680

NETLISTS        = $(addprefix $(HANDOFF_DIR)/$(DESIGN_NAME),.v _lvs.v)
PARASITICS      = $(foreach c,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(c).spef)
HANDOFF_FILES   = $(NETLISTS) $(PARASITICS)
MODELS          = $(foreach c,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(c).lib)
SDC_VIEWS       = $(foreach m,$(VIEW_MODES),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(m).sdc)
HANDOFF_LEF     = $(if $(wildcard scripts/write_lef.py),$(HANDOFF_DIR)/$(DESIGN_NAME).lef)

.PHONY: handoff check-views compare-views update-views check-reset-views

# Signatures made by pattern rules stay, or each run would start afresh
.PRECIOUS: $(HANDOFF_DIR)/model_%.sig $(HANDOFF_DIR)/sdc_%.sig

# View run: script, input database, output name, settings
view = @mkdir -p $(HANDOFF_DIR); echo "[$(3)] $(1)"; \
       $(4) INPUT_DB=$(2) OUTPUT=$(HANDOFF_DIR)/$(3) $(PNR_RUN) flow/$(1).tcl > $(HANDOFF_DIR)/$(3).log 2>&1 \
       || { tail -40 $(HANDOFF_DIR)/$(3).log; exit 1; }

# Netlists of the signed-off database
$(HANDOFF_DIR)/handoff.sig: $(FLOW_DIR)/9_eco.odb FORCE
	$(call sign,$(FLOW_DIR)/9_eco.odb flow/handoff.tcl,SLOW_LIB_FILES)
$(NETLISTS) &: $(HANDOFF_DIR)/handoff.sig
	$(call view,handoff,$(FLOW_DIR)/9_eco.odb,$(DESIGN_NAME))

# Parasitics, extracted from the final DEF as sign-off extracts them
$(HANDOFF_DIR)/extract.sig: $(FLOW_DIR)/9_eco.odb FORCE
	$(call sign,$(FLOW_DIR)/9_eco.def flow/extract.tcl $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules,SLOW_LIB_FILES)
$(PARASITICS) &: $(HANDOFF_DIR)/extract.sig
	@mkdir -p $(HANDOFF_DIR); echo "[$(DESIGN_NAME)_spef] extract"
	INPUT_DEF=$(FLOW_DIR)/9_eco.def OUTPUT=$(HANDOFF_DIR)/$(DESIGN_NAME) $(EXTRACT_RUN) flow/extract.tcl \
	  > $(HANDOFF_DIR)/extract.log 2>&1 || { tail -40 $(HANDOFF_DIR)/extract.log; exit 1; }

# Timing models, one corner a session
MODEL_INPUTS    = $(FLOW_DIR)/9_eco.odb flow/timing_model.tcl constraints/views.sdc constraints/$(MODEL_MODE).sdc \
                  constraints/common.sdc /opt/signoff/sdc.tcl
$(HANDOFF_DIR)/model_%.sig: $(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef FORCE
	$(call sign,$(HANDOFF_DIR)/$(DESIGN_NAME)_$*.spef $(MODEL_INPUTS),LIB_FILES_$* MODEL_MODE RESET_WINDOW_PS)
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib: $(HANDOFF_DIR)/model_%.sig
	$(call view,timing_model,$(FLOW_DIR)/9_eco.odb,$(DESIGN_NAME)_$*, \
	  CORNER_LIB_FILES='$(LIB_FILES_$*)' SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_$*.spef \
	  VIEWS_SDC=constraints/views.sdc VIEWS_MODE=$(MODEL_MODE) RESET_WINDOW_PS='$(RESET_WINDOW_PS)')
	@grep '^views: ' $(HANDOFF_DIR)/$(DESIGN_NAME)_$*.log

# Constraints of each mode, resolved on the routed block
$(HANDOFF_DIR)/sdc_%.sig: $(HANDOFF_DIR)/$(DESIGN_NAME)_ss.spef FORCE
	$(call sign,$(FLOW_DIR)/9_eco.odb $(HANDOFF_DIR)/$(DESIGN_NAME)_ss.spef constraints/$*.sdc constraints/common.sdc \
	  /opt/signoff/sdc.tcl flow/handoff_sdc.tcl,SLOW_LIB_FILES RESET_WINDOW_PS)
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.sdc: $(HANDOFF_DIR)/sdc_%.sig
	$(call view,handoff_sdc,$(FLOW_DIR)/9_eco.odb,$(DESIGN_NAME)_$*,VIEWS_MODE=$* SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_ss.spef \
	  RESET_WINDOW_PS='$(RESET_WINDOW_PS)')

# Abstract of the routed block
$(HANDOFF_DIR)/lef.sig: $(FLOW_DIR)/9_eco.odb FORCE
	$(call sign,$(FLOW_DIR)/9_eco.def scripts/write_lef.py scripts/check_floorplan.py $(TECH_LEF),)
$(HANDOFF_DIR)/$(DESIGN_NAME).lef: $(HANDOFF_DIR)/lef.sig
	python3 scripts/write_lef.py --def $(FLOW_DIR)/9_eco.def --tech-lef $(TECH_LEF) --out $@

# The stream that sign-off checks
$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(FLOW_DIR)/10_final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

handoff: $(HANDOFF_FILES) $(MODELS) $(SDC_VIEWS) $(HANDOFF_DIR)/$(DESIGN_NAME).gds $(HANDOFF_LEF)
	@$(if $(HANDOFF_LEF),,echo "handoff: scripts/write_lef.py is missing, so $(DESIGN_NAME).lef is not built")

# Each model against the flat block, at its corner. compare-views runs the
# comparison on the views as they are, without making them.
check-views: $(HANDOFF_FILES) $(MODELS)
	@$(MAKE) --no-print-directory compare-views

compare-views:
	@( status=0; \
	$(foreach c,$(VIEW_CORNERS),python3 scripts/compare_liberty.py --tool "$(PNR_RUN)" \
	  --script flow/timing_model_check.tcl --corner $(c) --model $(HANDOFF_DIR)/$(DESIGN_NAME)_$(c).lib \
	  --netlist $(HANDOFF_DIR)/$(DESIGN_NAME).v --spef $(HANDOFF_DIR)/$(DESIGN_NAME)_$(c).spef \
	  --libs $(LIB_FILES_$(c)) --sdc constraints/views.sdc --mode $(MODEL_MODE) --design $(DESIGN_NAME) \
	  --work $(HANDOFF_DIR)/check_views --tolerance $(VIEW_TOLERANCE) || status=1;) \
	exit $$status ) | tee $(HANDOFF_DIR)/check_views.txt

# The window of rst_n as each model gives it to the chip: a fall inside it
# passes, and a fall 20 ps before or 10 ps after it fails. RESET_MODELS
# names the built models in the sign-off and the committed ones in the tests.
RESET_MODELS  ?= $(MODELS)
RESET_CASES    = $(word 1,$(RESET_WINDOW_PS)) pass $(word 2,$(RESET_WINDOW_PS)) pass \
                 $(shell echo $$(( $(word 1,$(RESET_WINDOW_PS)) - 20 ))) fail \
                 $(shell echo $$(( $(word 2,$(RESET_WINDOW_PS)) + 10 ))) fail
check-reset-views:
	@mkdir -p $(HANDOFF_DIR)/reset_views
	@status=0; \
	for model in $(RESET_MODELS); do \
	  MODEL=$$model WORK=$(HANDOFF_DIR)/reset_views DESIGN_NAME=$(DESIGN_NAME) PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  RESET_CASES='$(RESET_CASES) 200 pass' $(PNR_RUN) scripts/reset_views.tcl > $(HANDOFF_DIR)/reset_views/$$(basename $$model).log 2>&1; \
	  grep '^reset views' $(HANDOFF_DIR)/reset_views/$$(basename $$model).log || tail -5 $(HANDOFF_DIR)/reset_views/$$(basename $$model).log; \
	  grep -q '^reset views: PASS' $(HANDOFF_DIR)/reset_views/$$(basename $$model).log || status=1; \
	done; \
	exit $$status

# Committed copies of the views, renewed by hand from the last hand-off
update-views: $(MODELS) $(HANDOFF_LEF)
	@mkdir -p views
	cp $(MODELS) $(HANDOFF_LEF) views/

# ===========================================================================
# Tests
# ===========================================================================

include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))

CI_DIR         ?= build/ci


.PHONY: test test-model test-schedule test-function test-other-lanes test-reset-views gate-check signoff-layout flow-layout \
        ci signoff release endpoints reset-window

# Quick checks: the model, the cycle models, the RTL's own sign-off and the
# clock gate and LL1 checks
test: test-model test-schedule test-function gate-check test-other-lanes test-reset-views \
      test-tall test-reset-fall

test-model:
	python3 model/test_model.py
	python3 model/intervals.py

test-schedule:
	python3 model/l1_schedule.py
	python3 model/lx_two_column.py --quick
	python3 model/lx_two_column.py --quick --lanes 2
	python3 model/two_lane.py --quick
	python3 model/beat_order.py
	@# A swapped pair of beats in one subband must fail the order check
	{ python3 model/beat_order.py --plant lx heights || true; } | grep "FAIL heights tile 0 lx/2/HL"
	python3 model/lx_schedule.py
	python3 model/lx_split_schedule.py
	python3 model/lx_split_schedule.py --widths 1700 --heights 128 --budget
	@# Plan E misses the shared slot's time budget from 1924 wide (finding MP-7)
	{ python3 model/lx_split_schedule.py --widths 2048 --heights 128 --budget || true; } | grep "shared slot budget missed"
	python3 model/mask_schedule.py
	python3 model/lx_memory_bound.py

test-function:
	@mkdir -p $(CI_DIR)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(CI_DIR)/function

# The top-level testbench at the lane count that the sign-off command does
# not elaborate, so that both values of LANES stay tested
OTHER_LANES ?= 4
test-other-lanes:
	BUILD=$(CI_DIR)/top_lanes$(OTHER_LANES) tb/run_top.sh $(OTHER_LANES)

# The committed models against the window of rst_n
test-reset-views:
	$(MAKE) --no-print-directory check-reset-views RESET_MODELS="$(wildcard views/$(DESIGN_NAME)_*.lib)" \
	  HANDOFF_DIR=$(CI_DIR)/views

# ---------------------------------------------------------------------------
# Tall tiles and the fall of rst_n
# ---------------------------------------------------------------------------

.PHONY: test-tall test-reset-fall

# The top-level testbench on the case of 4320 lines, at both lane counts
TALL_BUILD ?= $(CI_DIR)/tall
test-tall:
	@status=0; \
	for lanes in 2 4; do \
	  BUILD=$(TALL_BUILD)/lanes$$lanes RUNS='+test=tall' tb/run_top.sh $$lanes || status=1; \
	done; \
	exit $$status

# No input transfer at an edge at which rst_n is low, for falls across the
# assertion window, at both lane counts
RESET_FALL_BUILD ?= $(CI_DIR)/reset_fall
test-reset-fall:
	BUILD=$(RESET_FALL_BUILD) tb/run_reset_fall.sh 2 4

# Clock gates of idle engines (the specification, section 4) and the LL1
# source timing that the levels 2 to 5 engine relies on: the testbench's
# runs with checkers bound into the six gated engines and the scheduler.
# The sign-off command keeps its benches outside the design, so the check
# is a simulation of its own.
gate-check:
	python3 scripts/gate_check.py --out build/gate --threads 4

# The routed layout, judged against signoff/pending: a listed miss is OPEN,
# an unlisted one fails. The constraint and the physical checks share one
# sign-off run, so that the layout is exported, extracted and timed once.
# Its eight processes let the two single-threaded constraint audits (about
# ten minutes each) run side by side with the other checks.
signoff-layout:
	@mkdir -p $(CI_DIR)
	signoff run $(SIGNOFF_CONFIG) --only constrained,sdc,exceptions,macros,grid,routing,slack -j 8 \
	  --out $(CI_DIR)/layout

# The flow without its early sign-off run, which CI starts beside the
# layout checks
flow-layout: route eco gds check check-route picture

# Continuous integration. The tests and the flow start together, and the
# layout checks and the equivalence proof start as soon as the flow has
# passed, beside the tests that are still running. Each part logs to its
# own file, printed with its time and exit status at the end.
CI_FIRST        = test flow-layout
CI_AFTER_FLOW   = early signoff-layout equiv
ci:
	@mkdir -p $(CI_DIR)
	@: > $(CI_DIR)/times.txt
	@begin=$$(date +%s); \
	run_part() { \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$1 > $(CI_DIR)/$$1.log 2>&1; status=$$?; \
	  echo "$$(( $$(date +%s) - start )) $$status $$(( $$(date +%s) - begin ))" > $(CI_DIR)/$$1.status; \
	  return $$status; \
	}; \
	for part in $(CI_FIRST); do rm -f $(CI_DIR)/$$part.status; done; \
	for part in $(CI_AFTER_FLOW); do rm -f $(CI_DIR)/$$part.status; done; \
	for part in $(CI_FIRST); do \
	  if [ $$part = flow-layout ]; then run_part $$part & flow_pid=$$!; else run_part $$part & fi; \
	done; \
	if wait $$flow_pid; then \
	  for part in $(CI_AFTER_FLOW); do run_part $$part & done; \
	fi; \
	wait; \
	passed=0; failed=0; \
	for part in $(CI_FIRST) $(CI_AFTER_FLOW); do \
	  echo "=== $$part"; \
	  if [ ! -f $(CI_DIR)/$$part.status ]; then \
	    echo "[ci] $$part: not run, the flow failed" | tee -a $(CI_DIR)/times.txt; failed=$$((failed + 1)); continue; \
	  fi; \
	  cat $(CI_DIR)/$$part.log; \
	  read seconds status finished < $(CI_DIR)/$$part.status; \
	  echo "[ci] $$part: $$seconds s, exit $$status, done $$finished s from the start" | tee -a $(CI_DIR)/times.txt; \
	  if [ "$$status" -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "[ci] all parts: $$(( $$(date +%s) - begin )) s" | tee -a $(CI_DIR)/times.txt; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Whole sign-off: the flow to GDS with its ECO, the hand-off views, the
# sign-off command, and the project's own checks (the floorplan checks run
# inside the flow, the reset, scan, clock, abstract, model and reset window
# checks here).
# Every part runs, and the target fails if any of them failed.
SIGNOFF_FLAGS  ?=
LEF_FRAME       = tests/cases/lef_frame/release_1_0.txt
SIGNOFF_DIR     = build/signoff/$(DESIGN_NAME)
signoff: flow handoff
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j 4 --out $(SIGNOFF_DIR) || status=1; \
	tools/fourstate.sh --out $(FOURSTATE_DIR) || status=1; \
	python3 scripts/gate_check.py --out build/verif/gate --threads 4 || status=1; \
	python3 scripts/scan_shift.py --out build/verif/scan || status=1; \
	python3 scripts/clock_report.py --def $(FLOW_DIR)/9_eco.def || status=1; \
	python3 scripts/check_lef.py --lef $(HANDOFF_DIR)/$(DESIGN_NAME).lef --def $(FLOW_DIR)/9_eco.def \
	  --outline $(DIE_WIDTH) $(DIE_HEIGHT) $(NOTCH_WIDTH) $(NOTCH_HEIGHT) || status=1; \
	python3 scripts/compare_lef.py --lef $(HANDOFF_DIR)/$(DESIGN_NAME).lef --frame $(LEF_FRAME) || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory check-reset-views || status=1; \
	$(MAKE) --no-print-directory endpoints || status=1; \
	$(MAKE) --no-print-directory reset-window || status=1; \
	$(MAKE) --no-print-directory route-density || status=1; \
	exit $$status

# Release: the whole sign-off with the release bars, where nothing may be open
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# The worst setup endpoints at SS and hold endpoints at FF on sign-off's
# parasitics and with sign-off's timer, for the run records
ENDPOINT_COUNT ?= 20
endpoints:
	@for check in max:SS:SLOW min:FF:FAST; do \
	  IFS=: read -r path corner libs <<< "$$check"; \
	  lib_var=$${libs}_LIB_FILES; \
	  ENDPOINT_LIBS="$$(printenv $$lib_var)" ENDPOINT_DEF=$(FLOW_DIR)/9_eco.def \
	  ENDPOINT_SPEF=$(SIGNOFF_DIR)/parasitics/$$corner.spef ENDPOINT_SDC=$(SDC_FILE) ENDPOINT_CHECK=$$path \
	  ENDPOINT_COUNT=$(ENDPOINT_COUNT) ENDPOINT_OUT=$(SIGNOFF_DIR)/endpoints_$$corner.tsv \
	  $(STA_RUN) scripts/endpoint_report.tcl > $(SIGNOFF_DIR)/endpoints_$$corner.log 2>&1 \
	  || { tail -20 $(SIGNOFF_DIR)/endpoints_$$corner.log; exit 1; }; \
	  tail -1 $(SIGNOFF_DIR)/endpoints_$$corner.log; \
	done

# The assertion window of rst_n (dwtm Interface, section 9.1) on sign-off's
# parasitics at every corner, against the stated one
RESET_WINDOW_DIR ?= $(SIGNOFF_DIR)/reset_window
TYPICAL_LIB_FILES = $(call corner_libs,TT) $(MACRO_LIBS)
reset-window:
	@mkdir -p $(RESET_WINDOW_DIR)
	@python3 scripts/reset_window.py --sta "$(STA_RUN)" --def $(FLOW_DIR)/9_eco.def \
	  --parasitics $(SIGNOFF_DIR)/parasitics --sdc $(SDC_FILE) --threads $(NUM_CORES) \
	  --corner SS "$(SLOW_LIB_FILES)" --corner FF "$(FAST_LIB_FILES)" --corner TT "$(TYPICAL_LIB_FILES)" \
	  --window-ps $(RESET_WINDOW_PS) --out $(RESET_WINDOW_DIR) \
	  | tee $(RESET_WINDOW_DIR)/reset_window.txt
