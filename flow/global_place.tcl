# ===========================================================================
# global_place.tcl : global placement with scan chains stitched by place
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set density $::env(PLACE_DENSITY)

# First pass by wire length alone, to give the chains their order
global_placement -density $density
source [file join [file dirname [info script]] scan_stitch.tcl]

# Timing-driven pass from those places
global_placement -timing_driven -incremental -density $density

estimate_parasitics -placement
repair_design

report_worst_slack -max
report_tns
report_design_area

write_db  $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
