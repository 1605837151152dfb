# ===========================================================================
# scan_netlist.tcl : Verilog netlist of a routed DEF
# ===========================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(SCAN_DEF)
write_verilog $::env(SCAN_NETLIST)
