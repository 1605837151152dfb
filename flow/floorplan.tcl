# ===========================================================================
# floorplan.tcl : L-shaped outline, macros, pins and taps
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_w  [expr {double([$site getWidth]) / $dbu}]
set row_h   [expr {double([$site getHeight]) / $dbu}]
set margin  $::env(CORE_MARGIN)
set halo    $::env(MACRO_HALO)

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# ---------------------------------------------------------------------------
# Areas
# ---------------------------------------------------------------------------

# Flops are counted as their scan twins, which replace them after this step.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ---------------------------------------------------------------------------
# Outline and macros
# ---------------------------------------------------------------------------

# From RTL freeze the outline is fixed: the box, the block coder's notch
# in its north-east corner and the core margin are settings. Their
# derivation from the target utilization is kept in the floorplan section
# of the specification.
set width    $::env(DIE_WIDTH)
set height   $::env(DIE_HEIGHT)
set notch_w  $::env(NOTCH_WIDTH)
set notch_h  $::env(NOTCH_HEIGHT)
set notch_x  [expr {$width - $notch_w}]
set notch_y  [expr {$height - $notch_h}]
set l_area   [expr {($width - 2 * $margin) * ($notch_y - 2 * $margin) + ($notch_x - 2 * $margin) * $notch_h}]

set die  [list 0 0  $width 0  $width $notch_y  $notch_x $notch_y  $notch_x $height  0 $height]
set core [list $margin $margin \
               [expr {$width - $margin}] $margin \
               [expr {$width - $margin}] [expr {$notch_y - $margin}] \
               [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
               [expr {$notch_x - $margin}] [expr {$height - $margin}] \
               $margin [expr {$height - $margin}]]
initialize_floorplan -die_area $die -core_area $core -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Every macro stands upright, since a FinFET SRAM cannot be turned: its pins
# face west in R0 and MX and east in MY and R180. A macro is 309.6 sites
# wide, so its corner goes to the next site east. Its row is the next one
# (up, or down for a macro that hangs from the north edge) that puts its M4
# pins on M4 tracks, without which the router finds no access to them. That
# is every eighth row, and the mirrored pair of orientations takes the rows
# halfway between, so the one that needs the smaller step is taken.
proc put_macro {pattern x y side {rounding ceil}} {
  global margin site_w row_h dbu block
  set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  set m4_origin [expr {double([lindex $m4_tracks 0]) / $dbu}]
  set m4_step   [expr {double([lindex $m4_tracks 1] - [lindex $m4_tracks 0]) / $dbu}]
  set inst   [find_macro $pattern]
  set master [$inst getMaster]
  set height [expr {double([$master getHeight]) / $dbu}]
  set pin    [[$master findMTerm clk] getBBox]
  set pin_y  [expr {double([$pin yMin] + [$pin yMax]) / 2 / $dbu}]
  set x [expr {$margin + ceil(($x - $margin) / $site_w - 1e-6) * $site_w}]
  set best ""
  foreach orient [expr {$side eq "west" ? {R0 MX} : {MY R180}}] {
    set offset [expr {$orient in {R0 MY} ? $pin_y : $height - $pin_y}]
    set row [expr {($y - $margin) / $row_h}]
    set row [expr {$rounding eq "ceil" ? ceil($row - 1e-6) : floor($row + 1e-6)}]
    while 1 {
      set placed_y [expr {$margin + $row * $row_h}]
      set off [expr {fmod($placed_y + $offset - $m4_origin, $m4_step)}]
      if {$off < 1e-4 || $m4_step - $off < 1e-4} {
        break
      }
      set row [expr {$rounding eq "ceil" ? $row + 1 : $row - 1}]
    }
    if {$best eq "" || abs($placed_y - $y) < abs([lindex $best 1] - $y)} {
      set best [list $orient $placed_y]
    }
  }
  lassign $best orient y
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($edge) / $dbu}}
}

proc macro_size {pattern} {
  global dbu
  set master [[find_macro $pattern] getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Macros fit where each lies in the L's core and none overlaps another
proc macros_fit {} {
  global block dbu margin width height notch_x notch_y
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    if {$x0 < $margin - 1e-3 || $y0 < $margin - 1e-3 || $x1 > $width - $margin + 1e-3 || $y1 > $height - $margin + 1e-3} {
      return 0
    }
    if {$x1 > $notch_x - $margin + 1e-3 && $y1 > $notch_y - $margin + 1e-3} {
      return 0
    }
    foreach other $boxes {
      lassign $other a0 b0 a1 b1
      if {$x0 < $a1 - 1e-3 && $a0 < $x1 - 1e-3 && $y0 < $b1 - 1e-3 && $b0 < $y1 - 1e-3} {
        return 0
      }
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  return 1
}

# The side that each macro's pins face, for the clearance check
proc put_facing {pattern x y side {rounding ceil}} {
  global facing
  set facing($pattern) $side
  put_macro $pattern $x $y $side $rounding
}

# Each lane reads alternate words from two line SRAMs, so it lies between
# them, with both pin edges facing it. The horizontal engine lies between
# the two lanes, where the backs of lines 1 and 2 face each other.
proc place_level1 {} {
  global margin
  set lane_w $::env(L1_LANE_WIDTH)
  set box [put_facing *u_l1_line0* [expr {$margin + $::env(INGRESS_WIDTH)}] $margin east]
  set box [put_facing *u_l1_line1* [expr {[lindex $box 2] + $lane_w}] $margin west]
  set box [put_facing *u_l1_line2* [expr {[lindex $box 2] + $::env(L1_HORZ_WIDTH)}] $margin east]
  put_facing *u_l1_line3* [expr {[lindex $box 2] + $lane_w}] $margin west
}

# Shared engine on the north edge, from the notch wall inwards
proc place_shared_north {} {
  global margin height notch_x
  lassign [macro_size *u_lx_line0*] line_w line_h
  set gap $::env(LX_CHANNEL_WIDTH)
  set top [expr {$height - $margin - $line_h}]
  set x   [expr {$notch_x - $margin - $::env(LX_LANE_WIDTH) - 4 * $line_w - 2 * $gap}]
  set box [put_facing *u_lx_line0* $x $top west floor]
  set box [put_facing *u_lx_line1* [expr {[lindex $box 2] + 0.03}] $top east floor]
  set box [put_facing *u_lx_line2* [expr {[lindex $box 2] + $gap}] $top west floor]
  put_facing *u_lx_line3* [expr {[lindex $box 2] + 0.03}] $top east floor
}

# Shared engine on the south edge, east of the level-1 SRAMs
proc place_shared_south {level1} {
  global margin
  set gap $::env(LX_CHANNEL_WIDTH)
  set box [put_facing *u_lx_line0* [expr {[lindex $level1 2] + $gap}] $margin west]
  set box [put_facing *u_lx_line1* [expr {[lindex $box 2] + 0.03}] $margin east]
  set box [put_facing *u_lx_line2* [expr {[lindex $box 2] + $gap}] $margin west]
  put_facing *u_lx_line3* [expr {[lindex $box 2] + 0.03}] $margin east
}

# Mask SRAMs along the arm's south edge, contrast rows 0 and 1 stacked on
# the east edge
proc place_mask_stacked {} {
  global margin site_w width
  lassign [macro_size *u_mask_row0*] row_w row_h
  lassign [macro_size *u_mask_cb*] cb_w cb_h
  set gap $::env(MASK_CHANNEL_WIDTH)
  set east [put_facing *u_mask_row0* [expr {$width - $margin - $row_w - $site_w}] $margin west]
  put_facing *u_mask_row1* [lindex $east 0] [lindex $east 3] west
  set x   [expr {[lindex $east 0] - $gap - 2 * $row_w - 0.03 - 2 * $site_w}]
  set box [put_facing *u_mask_row4* $x $margin west]
  put_facing *u_mask_row5* [expr {[lindex $box 2] + 0.03}] $margin east
  set x   [expr {[lindex $box 0] - $gap - 2 * $row_w - 0.03 - 2 * $site_w}]
  set box [put_facing *u_mask_row2* $x $margin west]
  put_facing *u_mask_row3* [expr {[lindex $box 2] + 0.03}] $margin east
  put_facing *u_mask_cb* [expr {[lindex $box 0] - $gap - $cb_w - $site_w}] $margin east
}

# Mask SRAMs in one row on the south edge, where the arm is too low for
# rows 0 and 1 stacked: three back-to-back pairs from the east edge, each
# with a channel on both pin edges, and the codeblock SRAM at the west end
proc place_mask_row {} {
  global margin site_w width
  lassign [macro_size *u_mask_row0*] row_w row_h
  lassign [macro_size *u_mask_cb*] cb_w cb_h
  set gap $::env(MASK_CHANNEL_WIDTH)
  set x [expr {$width - $margin - $gap - 2 * $row_w - 0.03 - 2 * $site_w}]
  foreach {first second} {*u_mask_row0* *u_mask_row1* *u_mask_row4* *u_mask_row5* *u_mask_row2* *u_mask_row3*} {
    set box [put_facing $first $x $margin west]
    put_facing $second [expr {[lindex $box 2] + 0.03}] $margin east
    set x [expr {[lindex $box 0] - $gap - 2 * $row_w - 0.03 - 2 * $site_w}]
  }
  put_facing *u_mask_cb* [expr {[lindex $box 0] - $gap - $cb_w - $site_w}] $margin east
}

# Every pin edge has 2 um of the L free before it
proc pins_face_room {} {
  global facing dbu width notch_x notch_y
  foreach pattern [array names facing] {
    set box [[find_macro $pattern] getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    if {$facing($pattern) eq "east"} {
      set front [list $x1 $y0 [expr {$x1 + 2.0}] $y1]
    } else {
      set front [list [expr {$x0 - 2.0}] $y0 $x0 $y1]
    }
    lassign $front a0 b0 a1 b1
    if {$a0 < -1e-3 || $a1 > $width + 1e-3 || ($a1 > $notch_x + 1e-3 && $b1 > $notch_y + 1e-3)} {
      return 0
    }
    foreach other [array names facing] {
      if {$other eq $pattern} {
        continue
      }
      set obox [[find_macro $other] getBBox]
      if {$a0 < double([$obox xMax]) / $dbu - 1e-3 && double([$obox xMin]) / $dbu < $a1 - 1e-3 &&
          $b0 < double([$obox yMax]) / $dbu - 1e-3 && double([$obox yMin]) / $dbu < $b1 - 1e-3} {
        return 0
      }
    }
  }
  return 1
}

# The arrangements in the order of scripts/derive_outline.py, which sizes
# the outline: the first one that fits the outline is kept.
proc place_macros {} {
  foreach {name shared mask} {
    stacked     north stacked
    stacked-row north row
    row         south row
  } {
    set level1 [place_level1]
    if {$shared eq "north"} {
      place_shared_north
    } else {
      place_shared_south $level1
    }
    place_mask_$mask
    if {[macros_fit] && [pins_face_room]} {
      puts "macros: arrangement $name"
      return $name
    }
    puts "macros: arrangement $name does not fit"
  }
  error "no macro arrangement fits the outline"
}

place_macros
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

puts [format "outline %.3f x %.3f um, notch %.3f x %.3f um at (%.3f, %.3f)" \
  $width $height $notch_w $notch_h $notch_x $notch_y]
puts [format "cells %.1f um2, macros %.1f um2, L core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $l_area [expr {100 * ($cell_area + $macro_area) / $l_area}]]

# ---------------------------------------------------------------------------
# Notch
# ---------------------------------------------------------------------------

# The notch belongs to the block coder: no rows, no cells and no wires.
create_blockage -region [list $notch_x $notch_y $width $height]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer \
      [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
      [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      error "macro [$inst getName] has no place in the floorplan"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
      error "macro [$inst getName] is turned ([$inst getOrient])"
    }
    lappend macros $inst
  }
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Pins sit on the tracks of M4 (west edge, notch wall) and M5 (south edge,
# notch floor), grouped by interface and in bit order. The router counts the
# notch as an obstruction, so pins on its floor and wall stand 0.1 um back
# from it to keep their end-of-line spacing.
set pin_long  0.48
set pin_thin  0.024
set track     0.048
set track_off 0.012
set notch_gap 0.1

proc on_track {value} {
  global track track_off
  expr {$track_off + round(($value - $track_off) / $track) * $track}
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

# Even spread over a stretch of an edge
proc spread_pins {names edge from to} {
  global pin_long pin_thin notch_x notch_y notch_gap
  set count [llength $names]
  set step  [expr {($to - $from) / max(1, $count)}]
  set i 0
  foreach name $names {
    set along [on_track [expr {$from + ($i + 0.5) * $step}]]
    switch $edge {
      west  { place_pin -pin_name $name -layer M4 -location [list [expr {$pin_long / 2}] $along] -pin_size [list $pin_long $pin_thin] }
      wall  { place_pin -pin_name $name -layer M4 -location [list [expr {$notch_x - $notch_gap - $pin_long / 2}] $along] -pin_size [list $pin_long $pin_thin] }
      floor { place_pin -pin_name $name -layer M5 -location [list $along [expr {$notch_y - $notch_gap - $pin_long / 2}]] -pin_size [list $pin_thin $pin_long] }
    }
    incr i
  }
}

spread_pins [port_names {in_tdata[*] in_tuser in_tlast in_tvalid in_tready}] west \
  [expr {$margin + 2}] [expr {$height - $margin - 2}]
spread_pins [port_names {l1_tdata[*] l1_tuser[*] l1_tlast l1_tvalid l1_tready}] floor \
  [expr {$notch_x + 2}] [expr {$width - $margin - 2}]
spread_pins [port_names {lx_tdata[*] lx_tuser[*] lx_tlast lx_tvalid lx_tready}] wall \
  [expr {$notch_y + 2}] [expr {$height - $margin - 2}]

# South edge: free slots at the pin pitch, clear of every macro that stands
# on the edge, and each group takes the slots nearest its centre.
set south_slots {}
for {set x [expr {$margin + 2}]} {$x < $width - $margin - 2} {set x [expr {$x + $::env(PIN_PITCH)}]} {
  set free 1
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] <= round(($margin + 0.1) * $dbu) &&
        $x > double([$box xMin]) / $dbu - $halo - 1 && $x < double([$box xMax]) / $dbu + $halo + 1} {
      set free 0
    }
  }
  if {$free} {
    lappend south_slots [on_track $x]
  }
}

proc take_south_pins {names centre {low -1} {high 1e9} {reserve 0}} {
  global south_slots pin_long pin_thin
  set allowed {}
  foreach x $south_slots {
    if {$x > $low && $x < $high} {
      lappend allowed $x
    }
  }
  set allowed [lrange [lsort -real $allowed] 0 end-$reserve]
  set ranked [lsort -real -command [list apply {{c a b} {
    expr {abs($a - $c) < abs($b - $c) ? -1 : (abs($a - $c) > abs($b - $c) ? 1 : 0)}
  }} $centre] $allowed]
  set chosen [lsort -real [lrange $ranked 0 [expr {[llength $names] - 1}]]]
  if {[llength $chosen] < [llength $names]} {
    error "south edge has no room for [llength $names] pins"
  }
  foreach name $names x $chosen {
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$pin_long / 2}]] -pin_size [list $pin_thin $pin_long]
    set south_slots [lsearch -all -inline -not -exact $south_slots $x]
  }
  return $chosen
}

# The clock pin is the tree's root, near the middle of the L's registers.
set clock_pins [concat [take_south_pins {clk} $::env(CLOCK_PIN_X)] [take_south_pins {rst_n scan_en} $::env(CLOCK_PIN_X)]]

set cb_box [[find_macro *u_mask_cb*] getBBox]
set scale_pins [take_south_pins [port_names {cbs_tdata[*] cbs_tlast cbs_tvalid cbs_tready}] \
  [expr {double([$cb_box xMin]) / $dbu - 20}]]

# Chain k serves the k-th sixteenth of the flops from the west, so its pins
# sit under that stripe. The south edge keeps the order of release 1.0:
# chains 0 to 4, the clock and reset pins, chains 5 to 9, the scale stream
# and chains 10 to 15. A pair that its stripe would put across one of these
# groups stays on its own side of it, and leaves the slots nearest the
# group to the pairs still to come on that side.
set chains $::env(SCAN_CHAINS)
set low -1
for {set k 0} {$k < $chains} {incr k} {
  set high 1e9
  if {$k < $chains * 5 / 16} {
    set high [tcl::mathfunc::min {*}$clock_pins]
    set last [expr {$chains * 5 / 16 - 1}]
  } elseif {$k < $chains * 10 / 16} {
    set low  [tcl::mathfunc::max $low {*}$clock_pins]
    set high [tcl::mathfunc::min {*}$scale_pins]
    set last [expr {$chains * 10 / 16 - 1}]
  } else {
    set low  [tcl::mathfunc::max $low {*}$scale_pins]
    set last [expr {$chains - 1}]
  }
  set pair [take_south_pins [list "scan_in\[$k\]" "scan_out\[$k\]"] [expr {($k + 0.5) * $width / $chains}] \
    $low $high [expr {2 * ($last - $k)}]]
  set low  [tcl::mathfunc::max {*}$pair]
}

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_db  $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
