# ===========================================================================
# reset_views.tcl : rst_n fall window as a timing model checks it
# ===========================================================================

# ---------------------------------------------------------------------------
# Block model in a wrapper
# ---------------------------------------------------------------------------

read_liberty $::env(MODEL)

set wrapper [file join $::env(WORK) reset_views_wrapper.v]
set stream [open $wrapper w]
puts $stream "module reset_views_top (clk, rst_n);"
puts $stream "  input clk;"
puts $stream "  input rst_n;"
puts $stream "  $::env(DESIGN_NAME) u_block (.clk(clk), .rst_n(rst_n));"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design reset_views_top

# The window counts from the edge at the block's clk pin, which a propagated
# clock gives. An ideal clock would place the pin earlier by the model's
# clock tree path.
create_clock -name clk -period $::env(PERIOD_PS) [get_ports clk]
set_propagated_clock [get_clocks clk]

# ---------------------------------------------------------------------------
# One fall time a case
# ---------------------------------------------------------------------------

# Each case is a fall time in ps after the rising edge of clk and the
# outcome the window gives it (pass or fail).
set model [file tail $::env(MODEL)]
set wrong 0
foreach {fall expected} $::env(RESET_CASES) {
  set_input_delay $fall -clock clk [get_ports rst_n]
  set slacks {}
  foreach check {max min} {
    set paths [find_timing_paths -fall_from [get_ports rst_n] -path_delay $check]
    if {[llength $paths] == 0} {
      puts "reset views: $model has no $check check on the fall of rst_n"
      exit 1
    }
    lappend slacks [get_property [lindex $paths 0] slack]
  }
  lassign $slacks setup hold
  set outcome [expr {$setup >= 0 && $hold >= 0 ? "pass" : "fail"}]
  set verdict [expr {$outcome eq $expected ? "as expected" : "WRONG, expected $expected"}]
  puts [format "reset views: %s fall at %g ps: setup %+.1f ps, hold %+.1f ps, %s (%s)" \
    $model $fall $setup $hold $outcome $verdict]
  if {$outcome ne $expected} {
    incr wrong
  }
}

if {$wrong > 0} {
  puts "reset views: FAIL, $wrong cases of $model against the window"
  exit 1
}
puts "reset views: PASS, $model"
