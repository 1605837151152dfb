# ===========================================================================
# scan_insert.tcl : swap flops for their scan twins
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set db        [ord::get_db]
set scan_en   [[$block findBTerm scan_en] getNet]
set swapped   0
set kept      {}

# Each DFFHQNx1 to x3 becomes SDFHx1 to x3 of its own threshold, with the
# same name and nets. SE joins scan_en now; SI stays open until the chains
# are stitched by place. Flops with an asynchronous clear (the reset
# synchronizer) have no twin and stay out of the chains.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend kept "[$inst getName] ([$master getName])"
    }
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}

puts "scan: $swapped flops swapped for scan flops"
foreach name $kept {
  puts "scan: left out $name"
}

write_db  $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
