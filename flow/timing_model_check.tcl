# ===========================================================================
# timing_model_check.tcl : port slacks of the flat block or its model
# ===========================================================================

set_thread_count $::env(NUM_CORES)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
if {$::env(CHECK_SIDE) eq "model"} {
  read_liberty $::env(MODEL)
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
if {$::env(CHECK_SIDE) eq "flat"} {
  read_spef $::env(SPEF)
}

# ---------------------------------------------------------------------------
# Constraints at the ports
# ---------------------------------------------------------------------------

# Port delays count from the clock edge at clk on both sides, since the
# wrapper has no registers to take a mean arrival from. The clock still
# propagates through the block's tree. The wrapper keeps the derates too:
# the model's setup and hold arcs hold them already, but its delay arcs are
# written without them and take them from the constraints, as at the top.
set ::clock_tree_built 0
set ::views_mode $::env(VIEWS_MODE)
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# An input without an input delay (the reset) is bounded by a maximum delay
# that ignores clock latency, which no arc of a model can hold. It gets an
# input delay of zero on the clock instead, so that its setup arc is
# compared as the model gives it. Only its rise is given a delay: the
# model's checks of the fall are the stated assertion window, which the
# flat block does not time and check-reset-views tests on its own.
set clock [lindex [all_clocks] 0]
foreach port [all_inputs -no_clocks] {
  set ends [find_timing_paths -from $port -path_delay max]
  if {[llength $ends] == 0 || [get_property [lindex $ends 0] startpoint_clock] ne ""} {
    continue
  }
  puts "check: [get_full_name $port] has no input delay, so it gets 0 on [get_full_name $clock]"
  unset_path_exceptions -setup -from $port
  set_input_delay 0 -clock $clock -rise $port
}

# ---------------------------------------------------------------------------
# Port slacks
# ---------------------------------------------------------------------------

report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

set rows {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  lappend rows [list [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
set stream [open $::env(OUTPUT) w]
puts $stream "port\tdirection\tslack_max\tslack_min"
foreach row [lsort -dictionary -index 0 $rows] {
  puts $stream [join $row \t]
}
close $stream
