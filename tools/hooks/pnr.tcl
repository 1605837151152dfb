# ===========================================================================
# pnr.tcl : laypnr settings sourced by every layout stage
# ===========================================================================

# Repair prices 1% of the period at 10% of area. At the default price it
# took the placed design's 8% miss to be out of reach and stopped early;
# at this one the first full-size netlist went from -58 to -18 ps placed,
# for 2.6% more cell area.
set_opt_config -area_per_period 10

# Inputs that carry one signal are timed as separate arcs, each with the
# other inputs held, as sign-off's timer times them. The default (1) times
# them as switching together and read a full adder fed by copies of one sign
# bit 14.9 ps slower than sign-off on the release layout.
set_joint_inputs 0
