# ===========================================================================
# equiv_stages.tcl : flow synthesis with the inner stages for eqcheck
# ===========================================================================

# The flow's own script runs unchanged, with -stages added to synthesize.
# The stages guide the proof and leave the netlist as it was, which
# equiv.sh confirms against the flow's netlist.
rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow {*}$args -stages $::env(EQUIV_STAGES)
}

source $::env(SYNTH_SCRIPT)
