# ===========================================================================
# handoff_sdc.tcl : one mode's constraints as the routed block resolves them
# ===========================================================================

set_thread_count $::env(NUM_CORES)

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
read_spef $::env(SPEF)

# The port budgets count from the registers' mean clock arrival, which the
# routed tree gives. They are written out with the register pin that holds
# that arrival, so that the file stands without the project's procedures.
set ::clock_tree_built 1
read_sdc constraints/$::env(VIEWS_MODE).sdc

# The assertion window of rst_n goes to the chip as input delays of its
# fall. The block's own constraints leave the fall untimed, because the
# timer does not follow the synchronizer's clear on to the port registers.
if {$::env(VIEWS_MODE) eq "func"} {
  lassign $::env(RESET_WINDOW_PS) fall_early fall_late
  set_input_delay $fall_early -clock clk -fall -min [get_ports rst_n]
  set_input_delay $fall_late -clock clk -fall -max -add_delay [get_ports rst_n]
}
write_sdc -no_timestamp $::env(OUTPUT).tmp

set name [file tail $::env(OUTPUT).sdc]
set rule "# [string repeat = 75]"
set input [open $::env(OUTPUT).tmp]
set body [read $input]
close $input
set output [open $::env(OUTPUT).sdc w]
puts $output $rule
puts $output "# $name : $::env(VIEWS_MODE) mode constraints of $::env(DESIGN_NAME), resolved"
puts $output $rule
if {$::env(VIEWS_MODE) eq "func"} {
  puts $output ""
  puts $output "# The input delays of the fall of rst_n are its assertion window: it must"
  puts $output "# fall $fall_early to $fall_late ps after the rising edge of clk at the pin."
}
puts $output ""
puts -nonewline $output $body
close $output
file delete $::env(OUTPUT).tmp
puts "handoff: wrote $name"
