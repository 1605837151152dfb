# ===========================================================================
# func.sdc : functional mode constraints of dwtm
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock clk
# ---------------------------------------------------------------------------

create_clock -name clk -period 680 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Scan shift is off in this mode. The layout flow sets ::scan_free to leave
# scan_en free, so that one run also repairs hold on the shift paths.
if {![info exists ::scan_free] || !$::scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] common.sdc]

# ---------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Input stream (west edge)
set in_inputs  [get_ports {in_tdata[*] in_tuser in_tlast in_tvalid}]
set in_outputs [get_ports in_tready]
set_input_delay  {*}$outside -max 340 $in_inputs
set_input_delay  {*}$outside -min 0   $in_inputs
set_output_delay {*}$outside -max 340 $in_outputs
set_output_delay {*}$outside -min 0   $in_outputs

# Level-1 stream (notch floor)
set l1_inputs  [get_ports l1_tready]
set l1_outputs [get_ports {l1_tdata[*] l1_tuser[*] l1_tlast l1_tvalid}]
set_input_delay  {*}$outside -max 240 $l1_inputs
set_input_delay  {*}$outside -min 0   $l1_inputs
set_output_delay {*}$outside -max 240 $l1_outputs
set_output_delay {*}$outside -min 0   $l1_outputs

# Levels 2 to 5 stream (notch wall)
set lx_inputs  [get_ports lx_tready]
set lx_outputs [get_ports {lx_tdata[*] lx_tuser[*] lx_tlast lx_tvalid}]
set_input_delay  {*}$outside -max 240 $lx_inputs
set_input_delay  {*}$outside -min 0   $lx_inputs
set_output_delay {*}$outside -max 240 $lx_outputs
set_output_delay {*}$outside -min 0   $lx_outputs

# Scale stream (south edge)
set cbs_inputs  [get_ports cbs_tready]
set cbs_outputs [get_ports {cbs_tdata[*] cbs_tlast cbs_tvalid}]
set_input_delay  {*}$outside -max 305 $cbs_inputs
set_input_delay  {*}$outside -min 0   $cbs_inputs
set_output_delay {*}$outside -max 305 $cbs_outputs
set_output_delay {*}$outside -min 0   $cbs_outputs

# Scan ports (south edge)
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 240 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 240 $scan_outputs
set_output_delay {*}$outside -min 0   $scan_outputs

# ---------------------------------------------------------------------------
# Scan enable in the layout flow
# ---------------------------------------------------------------------------

# With scan_en free, the flow would time its paths to the scan muxes and
# clock gates at the functional period. scan_en switches only in shift mode,
# whose constraints time it at 5 ns, so the flow takes no setup from it.
if {[info exists ::scan_free] && $::scan_free} {
  set_false_path -setup -from [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Reset rst_n in the layout flow
# ---------------------------------------------------------------------------

# The layout flow sets ::reset_window_timed, so that repair keeps the gate's
# path from rst_n to in_tready inside the output budget of in_tready for
# every fall in the assertion window of the interface (120 to 290 ps after
# the edge at the clk pin). The fall then gets the window as input delays,
# and the bounds of common.sdc stay on the release alone.
if {[info exists ::reset_window_timed] && $::reset_window_timed} {
  unset_path_exceptions -setup -from [get_ports rst_n]
  unset_path_exceptions -hold -from [get_ports rst_n]
  set_input_delay 0 -clock clk -rise [get_ports rst_n]
  set_max_delay 680 -ignore_clock_latency -rise_from [get_ports rst_n]
  set_false_path -hold -rise_from [get_ports rst_n]
  set_input_delay 120 -clock clk -fall -min -add_delay [get_ports rst_n]
  set_input_delay 290 -clock clk -fall -max -add_delay [get_ports rst_n]
}
