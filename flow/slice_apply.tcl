# ===========================================================================
# slice_apply.tcl : place and fix the bit-sliced registers
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

source [file rootname $::env(OUTPUT)]_place.tcl

# Low-threshold flavour for the sliced registers. They are fixed, so the
# repair steps never resize or re-threshold them, and the regular flavour's
# clock-to-output costs up to 50 ps on the lane stages.
set swapped 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(S?DF\w*)_ASAP7_75t_R$} $master_name -> base]} {
    continue
  }
  set low_master [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
  if {$low_master eq "NULL"} {
    continue
  }
  $inst swapMaster $low_master
  incr swapped
}
puts "slice: $swapped sliced registers take the low-threshold flavour"

write_db  $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
