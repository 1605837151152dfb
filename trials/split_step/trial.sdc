# ===========================================================================
# trial.sdc : functional clock and port environment of the trial tops
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock clk
# ---------------------------------------------------------------------------

create_clock -name clk -period 680 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------

# Every input of a trial top stands for a register of the engine and every
# output for one that captures it. The ports keep the block's driver and
# load, the inputs arrive at the clock edge and the outputs may take the
# whole period, so a port path misses only the launching flop's own delay.
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 5 [all_outputs]
set_input_delay  -clock clk -max 0 $data_inputs
set_input_delay  -clock clk -min 0 $data_inputs
set_output_delay -clock clk -max 0 [all_outputs]
set_output_delay -clock clk -min 0 [all_outputs]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
