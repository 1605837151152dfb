# ===========================================================================
# detail_place.tcl : legal placement and placed timing
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

detailed_placement

# Setup repair on legal places, then legal places for what it added
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_design_area

write_db  $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
