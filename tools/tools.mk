# ===========================================================================
# tools.mk : synthesis and layout tools of the dwtm flow
# ===========================================================================

# ---------------------------------------------------------------------------
# Threads
# ---------------------------------------------------------------------------

# Runs are pinned to their own cores, since the machine is shared.
export NUM_CORES   ?= 8
PNR_CPUS           ?= 0-7
PIN                 = taskset -c $(PNR_CPUS)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

export SYNTH_THREADS   = $(NUM_CORES)
export SYNTH_EFFORT   ?= medium
export SLVT_LEAK_PRICE ?= 0.08

SYNTH_SCRIPT       = tools/synth.tcl
SYNTH_RUN          = $(PIN) gatesyn $(SYNTH_SCRIPT)

# ---------------------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------------------

PNR_RUN            = $(PIN) laypnr -exit

# The hand-off parasitics are extracted by openroad from the final DEF, as
# sign-off extracts them. laypnr's own extraction of the same layout gave
# 9.4% more wire capacitance and 4.3 ps less setup slack than sign-off's.
EXTRACT_RUN        = $(PIN) openroad -no_init -no_splash -exit

# The worst-endpoint report times the final DEF with openroad, the timer of
# sign-off: on the release layout laypnr's timer read two level-1 endpoints
# 14.9 ps worse than sign-off with the same Liberty and parasitics, because
# it times gate inputs that carry one signal as switching together
# (set_joint_inputs, on by default; see README.rst).
STA_RUN            = $(PIN) openroad -no_init -no_splash -exit
export PNR_HOOK     = tools/hooks/pnr.tcl

# The tree builder's own options: without a bound it spends skew on timing,
# which moves the port registers away from the mean arrival. At 15 ps the
# tree comes out at 8.5 ps of skew, against 20 ps at a bound of 30, for one
# more level of buffers.
export CTS_ARGS    ?= -max_skew 15

# ---------------------------------------------------------------------------
# Trial synthesis
# ---------------------------------------------------------------------------

# Trial tops of the split-step plan, each synthesized alone by synth.tcl
# with the block's libraries, barred cells, register policy and effort, and
# with the trial's own clock and port constraints. trial_synth.tcl adds a
# report of the register paths alone.
TRIAL_DIR               ?= build/trial
TRIAL_SRC               ?= trials/split_step
TRIAL_SDC                = $(TRIAL_SRC)/trial.sdc
TRIAL_TOPS              ?= half_step_reg lane2_split lx_hpipe2 lx_hpipe_one

TRIAL_COMMON             = rtl/dwt_constants_pkg.sv $(TRIAL_SRC)/split_trial_pkg.sv rtl/lift_scale.sv
TRIAL_RTL_half_step_reg  = $(TRIAL_COMMON) $(TRIAL_SRC)/half_step_reg.sv
TRIAL_RTL_lane2_split    = $(TRIAL_COMMON) $(TRIAL_SRC)/lane2_split.sv
TRIAL_RTL_lx_hpipe2      = $(TRIAL_COMMON) $(TRIAL_SRC)/lx_hstep2.sv $(TRIAL_SRC)/lx_hpipe2.sv
TRIAL_RTL_lx_hpipe_one   = rtl/dwt_constants_pkg.sv rtl/lift_scale.sv $(TRIAL_SRC)/lx_hstep_one.sv $(TRIAL_SRC)/lx_hpipe_one.sv

trial_synth_run = mkdir -p $(TRIAL_DIR)/$(1) && echo "[trial-synth] $(1)" && \
  DESIGN_TOP=$(1) SYNTH_DIR=$(TRIAL_DIR)/$(1) SYNTH_SDC=$(TRIAL_SDC) RTL_FILES='$(TRIAL_RTL_$(1))' \
  SYNTH_PARAMETERS='$(TRIAL_PARAMETERS_$(1))' \
  $(PIN) gatesyn tools/trial_synth.tcl > $(TRIAL_DIR)/$(1)/synth.log 2>&1 || { tail -40 $(TRIAL_DIR)/$(1)/synth.log; exit 1; };

.PHONY: trial-synth
trial-synth:
	@$(foreach top,$(TRIAL_TOPS),$(call trial_synth_run,$(top)))
	@tools/trial_figures.sh $(TRIAL_DIR) $(TRIAL_TOPS) | tee $(TRIAL_DIR)/figures.txt

# The levels 2 to 5 engine's units, each alone with the block's RTL and the
# same settings and port environment, for their cells against the block's.
ENGINE_TOPS             ?= lx_vert lx_horz lx_sched
ENGINE_RTL               = $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
TRIAL_RTL_lx_vert        = $(ENGINE_RTL)
TRIAL_RTL_lx_horz        = $(ENGINE_RTL)
TRIAL_RTL_lx_sched       = $(ENGINE_RTL)

.PHONY: engine-synth
engine-synth: TRIAL_DIR = build/engine
engine-synth:
	@$(foreach top,$(ENGINE_TOPS),$(call trial_synth_run,$(top)))
	@tools/trial_figures.sh $(TRIAL_DIR) $(ENGINE_TOPS) | tee $(TRIAL_DIR)/figures.txt

# Every unit of the block alone, at the lane count UNIT_LANES, for the cells
# of each unit at both lane counts. Units without a LANES parameter are the
# same at both.
UNIT_LANES              ?= 2
UNIT_TOPS                = ingress config_regs l1_vert l1_horz egress_l1 mask lx_vert lx_horz lx_sched egress_lx egress_cbs
UNIT_LANE_TOPS           = ingress l1_vert l1_horz mask lx_vert lx_horz lx_sched

.PHONY: unit-synth
unit-synth: TRIAL_DIR = build/unit$(UNIT_LANES)
unit-synth:
	@$(foreach top,$(UNIT_TOPS),$(call trial_synth_run,$(top)))
	@tools/trial_figures.sh $(TRIAL_DIR) $(UNIT_TOPS) | tee $(TRIAL_DIR)/figures.txt

$(foreach top,$(UNIT_TOPS),$(eval TRIAL_RTL_$(top) = $$(ENGINE_RTL)))
$(foreach top,$(UNIT_LANE_TOPS),$(eval unit-synth: TRIAL_PARAMETERS_$(top) = LANES=$$(UNIT_LANES)))
