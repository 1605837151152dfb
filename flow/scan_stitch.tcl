# ===========================================================================
# scan_stitch.tcl : stitch the scan flops into chains by place
# ===========================================================================

set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# Chain k takes the k-th sixteenth of the flops from the west. It climbs the
# west half of its stripe and comes down the east half, so that it starts
# and ends near its pins on the south edge.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set freed {}
set report [open $::env(OUTPUT)_chains.txt w]
for {set k 0} {$k < $chains} {incr k} {
  set first  [expr {$k * $total / $chains}]
  set last   [expr {($k + 1) * $total / $chains - 1}]
  set stripe [lrange $flops $first $last]
  set middle [lindex $stripe [expr {[llength $stripe] / 2}] 1]
  set up     {}
  set down   {}
  foreach flop $stripe {
    if {[lindex $flop 1] < $middle} {
      lappend up $flop
    } else {
      lappend down $flop
    }
  }
  set order [concat [lsort -integer -index 2 $up] [lsort -integer -decreasing -index 2 $down]]

  set previous [port_net "scan_in\[$k\]"]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # scan_out was tied low in the RTL: the port now leaves the tie net.
  set port [$block findBTerm "scan_out\[$k\]"]
  set old  [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old ne "NULL"} {
    lappend freed [$old getName]
  }
  puts $report "chain $k length [llength $order] first [[lindex $order 0 0] getName] last [[lindex $order end 0] getName]"
}
close $report

# Tie cells and buffers that drove only the scan outputs go.
set removed 0
while {[llength $freed]} {
  set net   [$block findNet [lindex $freed 0]]
  set freed [lrange $freed 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads} {
    continue
  }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        $iterm disconnect
        lappend freed [$input getName]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "scan: $total flops in $chains chains, $removed tie and buffer cells removed"
