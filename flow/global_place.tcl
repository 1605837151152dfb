# ===========================================================================
# global_place.tcl : global placement with scan chains stitched by place
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set density $::env(PLACE_DENSITY)

# First pass by wire length alone, to give the chains their order
global_placement -density $density
source [file join [file dirname [info script]] scan_stitch.tcl]

# Every port that switches gets a buffer of its own, the scan outputs too,
# since the chains reach them only now. The buffers are dont_touch, because
# repair otherwise removes some of them or joins logic to the port's net.
buffer_ports -inputs -outputs
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr port_buffers
  }
}
puts "ports: $port_buffers port buffers kept from repair"

# Timing-driven pass from those places
global_placement -timing_driven -incremental -density $density

estimate_parasitics -placement
repair_design

report_worst_slack -max
report_tns
report_design_area

write_db  $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
