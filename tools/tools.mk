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
