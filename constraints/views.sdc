# ===========================================================================
# views.sdc : mode constraints for the block's timing views
# ===========================================================================

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

if {![info exists ::views_mode]} {
  set ::views_mode func
}

# ---------------------------------------------------------------------------
# Port environment without a driver on the clock
# ---------------------------------------------------------------------------

# The mode's constraints are read unchanged, except that all_inputs leaves
# out clock ports while they are read. OpenROAD's model writer counts a
# driving cell on clk into every arc (10 ps at SS on this block), and no
# later command takes a driving cell off a port again.
rename all_inputs views_all_inputs
proc all_inputs {args} {
  views_all_inputs -no_clocks {*}$args
}
try {
  source [file join [file dirname [info script]] $::views_mode.sdc]
} finally {
  rename all_inputs {}
  rename views_all_inputs all_inputs
}
