# ===========================================================================
# route.tcl : global and detailed routing, fill and final timing
# ===========================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# At 0.25 on every layer about 100 gcell edges in the slice blocks and at
# the macro corners overflowed by a track that was in fact free. The router
# needs the reserve for pin access on M2 and M3 only.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ---------------------------------------------------------------------------
# Global route and repair on its wires
# ---------------------------------------------------------------------------

global_route -congestion_report_file $::env(OUTPUT)_congestion.rpt
estimate_parasitics -global_routing

# Nets that repair or legalization changes get new guides at the end
global_route -start_incremental
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental

# ---------------------------------------------------------------------------
# Detailed route and fill
# ---------------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(OUTPUT)_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_db  $::env(OUTPUT).odb
write_def $::env(OUTPUT).def

# Extracted wires, read into each corner of its own
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT).spef
read_spef -corner slow $::env(OUTPUT).spef
read_spef -corner fast $::env(OUTPUT).spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
