# ===========================================================================
# common.sdc : port environment, derates and reset of dwtm
# ===========================================================================

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram views are typical only, so their arcs and their setup and hold
# checks carry 10% (early derates apply to hold checks, so both grow).
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells

# ---------------------------------------------------------------------------
# Reset rst_n
# ---------------------------------------------------------------------------

# rst_n is asynchronous, so it has no hold check, and its wires to the
# synchronizer and to the gate of in_tready are bounded to one period
# without clock latency. The timer does not follow the synchronizer's clear
# on to the port registers. The assertion window of the interface covers
# those paths and the gate's path to in_tready, and make reset-window times
# it on the routed layout. Input delays on rst_n would hold it to the port
# budget of every input, which its fall cannot meet.
set_max_delay 680 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
