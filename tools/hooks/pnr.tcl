# ===========================================================================
# pnr.tcl : laypnr settings sourced by every layout stage
# ===========================================================================

# Repair prices 1% of the period at 10% of area. At the default price it
# took the placed design's 8% miss to be out of reach and stopped early;
# at this one the first full-size netlist went from -58 to -18 ps placed,
# for 2.6% more cell area.
set_opt_config -area_per_period 10
