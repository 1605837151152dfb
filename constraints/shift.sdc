# ===========================================================================
# shift.sdc : scan shift mode constraints of dwtm
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock clk
# ---------------------------------------------------------------------------

create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Scan shift is on in this mode, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# ---------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains (south edge)
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 1000 $scan_inputs
set_input_delay  {*}$outside -min 0    $scan_inputs
set_output_delay {*}$outside -max 1000 $scan_outputs
set_output_delay {*}$outside -min 0    $scan_outputs

# Stream ports keep the shift budget of the whole block
set stream_inputs  [get_ports {in_tdata[*] in_tuser in_tlast in_tvalid l1_tready lx_tready cbs_tready}]
set stream_outputs [get_ports {in_tready l1_tdata[*] l1_tuser[*] l1_tlast l1_tvalid
                                lx_tdata[*] lx_tuser[*] lx_tlast lx_tvalid
                                cbs_tdata[*] cbs_tlast cbs_tvalid}]
set_input_delay  {*}$outside -max 1000 $stream_inputs
set_input_delay  {*}$outside -min 0    $stream_inputs
set_output_delay {*}$outside -max 1000 $stream_outputs
set_output_delay {*}$outside -min 0    $stream_outputs

# ---------------------------------------------------------------------------
# Reset rst_n
# ---------------------------------------------------------------------------

# common.sdc bounds rst_n to the functional period. In this mode in_tready
# has the 1 ns output budget of the 5 ns period, so the gate's path from
# rst_n to in_tready is bounded to one shift period instead.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports in_tready]
