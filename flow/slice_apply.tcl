# ===========================================================================
# slice_apply.tcl : place and fix the bit-sliced registers
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

source [file rootname $::env(OUTPUT)]_place.tcl

write_db  $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
