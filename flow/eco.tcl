# ===========================================================================
# eco.tcl : threshold swaps and sizing against the last setup misses
# ===========================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# ---------------------------------------------------------------------------
# Extracted wires
# ---------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT)_routed.spef
read_spef -corner slow $::env(OUTPUT)_routed.spef
read_spef -corner fast $::env(OUTPUT)_routed.spef

# ---------------------------------------------------------------------------
# Cells and their variants
# ---------------------------------------------------------------------------

# The ECO may also take the SLVT twins of scan flops on a failing path. The
# flow bars them elsewhere so that SLVT serves only late logic.
proc usable {name} {
  foreach pattern $::env(ECO_ALLOW_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc faster_master {master_name} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L)$} $master_name -> stem flavour]} {
    return ""
  }
  set name $stem[dict get {R L L SL} $flavour]
  if {![usable $name]} {
    return ""
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

# Drive strengths of each function and flavour, such as AO21 at x1 and x2
set families [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {^(.+)x(\d+)f?_ASAP7_75t_(R|L|SL)$} $name -> function drive flavour] && [usable $name]} {
      dict lappend families $function/$flavour [list $drive $name]
    }
  }
}

proc larger_masters {master_name} {
  global families
  if {![regexp {^(.+)x(\d+)f?_ASAP7_75t_(R|L|SL)$} $master_name -> function drive flavour]} {
    return {}
  }
  set found {}
  foreach entry [lsort -integer -index 0 [dict get $families $function/$flavour]] {
    if {[lindex $entry 0] > $drive} {
      lappend found [[ord::get_db] findMaster [lindex $entry 1]]
    }
  }
  return $found
}

# Counted as the threshold mix of a netlist is counted: every standard cell
# but taps, fill and decaps.
proc flavour_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

proc slvt_share {counts} {
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  expr {100.0 * [dict get $counts SL] / $total}
}

# ---------------------------------------------------------------------------
# Paths and slack
# ---------------------------------------------------------------------------

# Instances on the data part of a path, from its endpoint back to the
# register or port that launches it. A clock gate at the end of a gating
# check is one of them, and the swaps pass it by, since it is part of the
# clock tree.
proc path_instances {path_end} {
  set start [get_full_name [$path_end startpoint]]
  set found {}
  foreach pin [[$path_end path] pins] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
      set name [get_full_name $cell]
      if {[lsearch -exact $found $name] < 0} {
        lappend found $name
      }
    }
    if {[get_full_name $pin] eq $start} {
      break
    }
  }
  return $found
}

proc output_pins {inst_name} {
  set found {}
  foreach pin [get_pins -of_objects [sta::find_instance $inst_name]] {
    if {[get_property $pin direction] eq "output"} {
      lappend found $pin
    }
  }
  return $found
}

proc least_slack {pins property} {
  set least 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < $least} {
      set least $slack
    }
  }
  return $least
}

# Drivers of a cell's inputs, whose other loads a larger input pin slows down
proc driver_pins {inst_name} {
  set found {}
  foreach pin [get_pins -of_objects [sta::find_instance $inst_name]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net] {
      if {[get_property $driver direction] eq "output"} {
        lappend found $driver
      }
    }
  }
  return $found
}

proc timing_figures {} {
  list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min -scene fast]
}

proc failing_paths {} {
  find_timing_paths -path_delay max -sort_by_slack \
    -group_path_count $::env(ECO_PATHS) -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN)
}

# A changed cell on a path below the hold floor goes back to its original
# master and place for good. Returns the cells put back.
proc restore_hold {changed_var frozen_var floor} {
  upvar $changed_var changed $frozen_var frozen
  set block [ord::get_db_block]
  set restored {}
  foreach path_end [find_timing_paths -path_delay min -sort_by_slack \
                      -group_path_count 10000 -endpoint_path_count 10 -slack_max $floor] {
    foreach name [path_instances $path_end] {
      if {![dict exists $changed $name] || [dict exists $frozen $name]} {
        continue
      }
      lassign [dict get $changed $name] master x y
      set inst [$block findInst $name]
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setLocation $x $y
      dict set frozen $name 1
      lappend restored $name
    }
  }
  return $restored
}

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(HOLD_SLACK_MARGIN)
set slvt_limit   $::env(ECO_SLVT_MAX_PCT)

set before [timing_figures]
set before_counts [flavour_counts]

# Hold may not end below where it began, nor below the repair's margin
set hold_floor [expr {min([lindex $before 2], $hold_margin)}]

set total_cells [expr {[dict get $before_counts R] + [dict get $before_counts L] + [dict get $before_counts SL]}]
set slvt_room   [expr {int(floor($slvt_limit * $total_cells / 100.0)) - [dict get $before_counts SL]}]

# Original master and place of every changed cell, and the cells that broke
# hold, which are never changed again
set changed [dict create]
set frozen  [dict create]

# ---------------------------------------------------------------------------
# SRAM clock leads
# ---------------------------------------------------------------------------

# Routing moves the lead that the tree step gave each SRAM's stub by up to
# 22 ps. The lead is measured as the clock report measures it: the mean
# arrival of the registers that drive or capture the SRAM, minus the SRAM's,
# at the slow corner, midway between early and late.
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "eco: no clock arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}

proc sram_registers {sram_name} {
  set cell [sta::find_instance $sram_name]
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_full_name $pin] ne "$sram_name/clk"} {
      lappend inputs $pin
    }
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set found [dict create]
  foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] \
                      [get_fanout -from $outputs -endpoints_only -flat]] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL"} {
      dict set found "[$inst getName]/CLK" 1
    }
  }
  dict keys $found
}

proc sram_lead {sram_name registers} {
  set total 0.0
  foreach pin $registers {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  expr {$total / [llength $registers] - [clock_arrival $sram_name/clk]}
}

proc buffer_input_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return "NULL"
}

set lead_target $::env(SRAM_CLOCK_LEAD)
set lead_low    [expr {$::env(SRAM_CLOCK_LEAD_MIN) + $::env(SRAM_CLOCK_LEAD_GUARD)}]
set lead_high   [expr {$::env(SRAM_CLOCK_LEAD_MAX) - $::env(SRAM_CLOCK_LEAD_GUARD)}]
set stub_sizes  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
                 BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Each SRAM with its registers and the stub that drives its clock pin
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set sram_name [$inst getName]
  set stub ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sram_clock_stub_* [[$iterm getInst] getName]]} {
      set stub [$iterm getInst]
    }
  }
  set registers [sram_registers $sram_name]
  if {[llength $registers] == 0} {
    error "eco: $sram_name has no registers at its pins"
  }
  lappend srams [list $sram_name $registers $stub]
}

# Moves every stub whose lead is outside the band to the size and feed
# nearest the target. Returns the nets whose pins changed.
proc mend_leads {pass} {
  global srams stub_sizes lead_target lead_low lead_high
  set nets [dict create]
  foreach entry $srams {
    lassign $entry sram_name registers stub
    set lead [sram_lead $sram_name $registers]
    if {$stub eq ""} {
      puts [format "eco: lead pass %d %-28s %6.1f ps, no stub" $pass $sram_name $lead]
      continue
    }
    if {$lead >= $lead_low && $lead <= $lead_high} {
      puts [format "eco: lead pass %d %-28s %6.1f ps, kept" $pass $sram_name $lead]
      continue
    }
    # The present feed, the buffer input above it and the buffer outputs
    # below it
    set input    [$stub findITerm A]
    set old_feed [$input getNet]
    set old_size [[$stub getMaster] getName]
    set feeds    [list $old_feed]
    set upper    [buffer_input_net $old_feed]
    if {$upper ne "NULL"} {
      lappend feeds $upper
    }
    foreach iterm [$old_feed getITerms] {
      set other [$iterm getInst]
      if {$other ne $stub && [$iterm isInputSignal] && [string match BUF* [[$other getMaster] getName]]} {
        set lower [[$other findITerm Y] getNet]
        if {[lsearch -exact $feeds $lower] < 0} {
          lappend feeds $lower
        }
      }
    }
    set best [list $old_feed $old_size $lead]
    foreach feed $feeds {
      $input disconnect
      $input connect $feed
      foreach size $stub_sizes {
        $stub swapMaster [[ord::get_db] findMaster $size]
        set trial [sram_lead $sram_name $registers]
        if {abs($trial - $lead_target) < abs([lindex $best 2] - $lead_target)} {
          set best [list $feed $size $trial]
        }
      }
    }
    lassign $best feed size trial
    $input disconnect
    $input connect $feed
    $stub swapMaster [[ord::get_db] findMaster $size]
    puts [format "eco: lead pass %d %-28s %6.1f ps, stub %s %s from %s, estimated %.1f ps" \
      $pass $sram_name $lead [$stub getName] $size [$feed getName] $trial]
    if {$feed ne $old_feed} {
      dict set nets [$old_feed getName] $old_feed
      dict set nets [$feed getName] $feed
    }
    if {$feed ne $old_feed || $size ne $old_size} {
      dict set nets [[$stub findITerm Y] getNet] [[$stub findITerm Y] getNet]
      dict set nets "stub [$stub getName]" $stub
    }
  }
  return $nets
}

# Legalizes the given cells with every other cell locked, routes the given
# nets again and reads the new wires.
proc reroute {cells nets} {
  global block
  set moving [dict create]
  foreach inst $cells {
    dict set moving $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set rerouted 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(OUTPUT)_drc.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(OUTPUT).spef
  read_spef -corner slow $::env(OUTPUT).spef
  read_spef -corner fast $::env(OUTPUT).spef
  return $rerouted
}

proc start_incremental {} {
  remove_fillers
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.10
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
}

# A feed change moves the stub's estimate by more than the band, since the
# new pin has no wires yet, so each pass is routed and measured again.
set rerouted_for_leads 0
proc leads_outside {} {
  global srams lead_low lead_high
  set count 0
  foreach entry $srams {
    lassign $entry sram_name registers stub
    set lead [sram_lead $sram_name $registers]
    if {$stub ne "" && ($lead < $lead_low || $lead > $lead_high)} {
      incr count
    }
  }
  return $count
}

for {set pass 1} {$pass <= $::env(ECO_LEAD_PASSES)} {incr pass} {
  if {[leads_outside] == 0} {
    break
  }
  start_incremental
  set changed_nets [mend_leads $pass]
  set cells {}
  set nets {}
  dict for {key object} $changed_nets {
    if {[string match "stub *" $key]} {
      lappend cells $object
    } else {
      lappend nets $object
    }
  }
  incr rerouted_for_leads [reroute $cells $nets]
  puts "eco: lead pass $pass routed again"
}
foreach entry $srams {
  lassign $entry sram_name registers stub
  puts [format "eco: lead %-28s %6.1f ps" $sram_name [sram_lead $sram_name $registers]]
}
set after_leads [timing_figures]
set hold_floor [expr {min([lindex $after_leads 2], $hold_margin)}]
puts [format "eco: after the SRAM leads  WNS %7.1f ps  TNS %9.1f ps  hold %5.1f ps" {*}$after_leads]

# ---------------------------------------------------------------------------
# Scan inputs on failing paths
# ---------------------------------------------------------------------------

# A scan input that hangs on a net of a failing setup path loads that path,
# and the short scan hop through it bars the path's cells from a faster
# threshold, since their outputs then have little hold slack. Such a scan
# input gets a buffer of its own beside it, which takes it off the path's
# net and adds its delay to the hop.
set scan_buffers {}
set scan_nets    {}
set incremental_open 0

# Buffers every scan input on the nets that a cell's outputs drive, other
# than the pins of the failing path itself. Returns how many it buffered.
proc buffer_scan_loads {inst_name on_path} {
  global block scan_buffers scan_nets incremental_open
  set count 0
  foreach pin [output_pins $inst_name] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net] {
      set load_name [get_full_name $load]
      if {[get_property $load direction] ne "input" || [dict exists $on_path $load_name]
          || ![string match */SI $load_name]} {
        continue
      }
      set iterm [$block findITerm $load_name]
      if {$iterm eq "NULL"} {
        continue
      }
      if {!$incremental_open} {
        start_incremental
        set incremental_open 1
      }
      set xy [$iterm getAvgXY]
      set index [llength $scan_buffers]
      set db_net [$iterm getNet]
      set dbu [$block getDbUnitsPerMicron]
      set buffer [insert_buffer -buffer_cell $::env(ECO_SCAN_BUFFER) -load_pins [list $load] \
                    -buffer_name eco_scan_buffer_$index -net_name eco_scan_net_$index \
                    -location [list [expr {double([lindex $xy 1]) / $dbu}] [expr {double([lindex $xy 2]) / $dbu}]]]
      if {[string match *dbInst* $buffer]} {
        set inst $buffer
      } else {
        set inst [$block findInst [get_full_name $buffer]]
      }
      lappend scan_buffers $inst
      lappend scan_nets $db_net [[$inst findITerm Y] getNet]
      puts "eco: scan input $load_name buffered off [$db_net getName]"
      incr count
    }
  }
  return $count
}

# Mending a lead moves the clock of an SRAM's registers, and a scan hop into
# one of them from a register on another gated branch can then fall short
# of hold. Each scan input below the hold floor gets a buffer beside it, up
# to ECO_SCAN_HOLD_BUFFERS in a row. Returns how many it buffered.
proc buffer_scan_hold {floor} {
  global block scan_buffers scan_nets incremental_open
  set count 0
  foreach path_end [find_timing_paths -path_delay min -sort_by_slack \
                      -group_path_count 1000 -endpoint_path_count 1 -slack_max $floor] {
    set load [$path_end pin]
    set load_name [get_full_name $load]
    if {![string match */SI $load_name]} {
      continue
    }
    set iterm [$block findITerm $load_name]
    if {$iterm eq "NULL"} {
      continue
    }
    if {!$incremental_open} {
      start_incremental
      set incremental_open 1
    }
    set dbu [$block getDbUnitsPerMicron]
    set xy [$iterm getAvgXY]
    set index [llength $scan_buffers]
    set db_net [$iterm getNet]
    set buffer [insert_buffer -buffer_cell $::env(ECO_SCAN_BUFFER) -load_pins [list $load] \
                  -buffer_name eco_scan_buffer_$index -net_name eco_scan_net_$index \
                  -location [list [expr {double([lindex $xy 1]) / $dbu}] [expr {double([lindex $xy 2]) / $dbu}]]]
    if {[string match *dbInst* $buffer]} {
      set inst $buffer
    } else {
      set inst [$block findInst [get_full_name $buffer]]
    }
    lappend scan_buffers $inst
    lappend scan_nets $db_net [[$inst findITerm Y] getNet]
    puts "eco: scan input $load_name short of hold, buffered off [$db_net getName]"
    incr count
  }
  return $count
}

proc path_pins {path_end} {
  set found [dict create]
  foreach pin [[$path_end path] pins] {
    dict set found [get_full_name $pin] 1
  }
  return $found
}

# ---------------------------------------------------------------------------
# Threshold swaps
# ---------------------------------------------------------------------------

# Scan hops short of hold after the leads
for {set depth 1} {$depth <= $::env(ECO_SCAN_HOLD_BUFFERS)} {incr depth} {
  if {[buffer_scan_hold $hold_margin] == 0} {
    break
  }
  set after_leads [timing_figures]
  set hold_floor [expr {min([lindex $after_leads 2], $hold_margin)}]
  puts [format "eco: after scan hold buffers %d  WNS %7.1f ps  TNS %9.1f ps  hold %5.1f ps" $depth {*}$after_leads]
}

for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set path_ends [failing_paths]
  if {[llength $path_ends] == 0} {
    break
  }

  # Worst paths first, one flavour step a cell in each round
  set touched [dict create]
  set buffered_before [llength $scan_buffers]
  foreach path_end $path_ends {
    foreach name [path_instances $path_end] {
      if {[dict exists $touched $name] || [dict exists $frozen $name]} {
        continue
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set master [faster_master [[$inst getMaster] getName]]
      if {$master eq ""} {
        continue
      }
      set flavour [lindex [regexp -inline {_(L|SL)$} [$master getName]] 1]
      if {$flavour eq "SL" && $slvt_room <= 0} {
        continue
      }
      if {[least_slack [output_pins $name] slack_min] < $hold_margin} {
        # A scan hop off the path's net may be what holds the cell back:
        # buffered, the cell can be taken in the next round.
        buffer_scan_loads $name [path_pins $path_end]
        continue
      }
      if {![dict exists $changed $name]} {
        dict set changed $name [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      }
      $inst swapMaster $master
      dict set touched $name $flavour
      if {$flavour eq "SL"} {
        incr slvt_room -1
      }
    }
  }
  if {[dict size $touched] == 0 && [llength $scan_buffers] == $buffered_before} {
    break
  }

  set restored [restore_hold changed frozen $hold_floor]
  puts [format "eco: swap round %2d  %5d cells  %3d restored  WNS %7.1f ps  TNS %9.1f ps  hold %5.1f ps" \
    $round [dict size $touched] [llength $restored] {*}[timing_figures]]
}
set swapped [timing_figures]

# ---------------------------------------------------------------------------
# Sizing where the swaps fall short
# ---------------------------------------------------------------------------

# A larger cell of the same function and flavour is kept only where its
# growth fits into the free sites beside it in its row, and only if the
# setup slack at its outputs improves without costing the drivers of its
# inputs any. Registers keep their size, since their clock pins load the
# tree and a larger launch register was slower on the worst path.
set sized [dict create]
set sizing_needed [expr {[sta::worst_slack -max] < $setup_margin}]

if {$sizing_needed || $incremental_open} {
  # Reserve and clock layers of the routing stage
  if {!$incremental_open} {
    start_incremental
  }

  # Row segments and the cells in each, by the segment's lower edge
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set row_cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }

  # Free width to the left and right of a cell, within its row segment
  proc free_space {inst} {
    global segments row_cells
    set box  [$inst getBBox]
    set x0   [$box xMin]
    set x1   [$box xMax]
    set left  $x0
    set right $x1
    foreach segment [dict get $segments [$box yMin]] {
      if {[lindex $segment 0] <= $x0 && $x1 <= [lindex $segment 1]} {
        lassign $segment left right
      }
    }
    foreach entry [dict get $row_cells [$box yMin]] {
      lassign $entry other0 other1 other
      if {$other eq $inst} {
        continue
      }
      if {$other1 <= $x0 && $other1 > $left} {
        set left $other1
      }
      if {$other0 >= $x1 && $other0 < $right} {
        set right $other0
      }
    }
    list [expr {$x0 - $left}] [expr {$right - $x1}]
  }

  proc move_in_row {inst x} {
    global row_cells
    set box [$inst getBBox]
    set y   [$box yMin]
    set entries {}
    foreach entry [dict get $row_cells $y] {
      if {[lindex $entry 2] ne $inst} {
        lappend entries $entry
      }
    }
    $inst setLocation $x [lindex [$inst getLocation] 1]
    set box [$inst getBBox]
    lappend entries [list [$box xMin] [$box xMax] $inst]
    dict set row_cells $y $entries
  }

  for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    set path_ends [failing_paths]
    if {[llength $path_ends] == 0} {
      break
    }
    set touched [dict create]
    foreach path_end $path_ends {
      foreach name [path_instances $path_end] {
        if {[dict exists $touched $name] || [dict exists $frozen $name]} {
          continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [$inst findITerm CLK] ne "NULL"} {
          continue
        }
        set old_master [$inst getMaster]
        set candidates [larger_masters [$old_master getName]]
        if {[llength $candidates] == 0 || [least_slack [output_pins $name] slack_min] < $hold_margin} {
          continue
        }
        lassign [free_space $inst] free_left free_right
        lassign [$inst getLocation] x y
        set outputs [output_pins $name]
        set drivers [driver_pins $name]
        set best ""
        set best_slack [expr {[least_slack $outputs slack_max] + 0.5}]
        set driver_slack [least_slack $drivers slack_max]
        foreach master $candidates {
          set growth [expr {[$master getWidth] - [$old_master getWidth]}]
          if {$growth > $free_left + $free_right} {
            break
          }
          if {[$inst isFixed] && $growth > $free_right} {
            break
          }
          $inst swapMaster $master
          set slack [least_slack $outputs slack_max]
          if {$slack > $best_slack && [least_slack $drivers slack_max] >= $driver_slack - 0.1} {
            set best $master
            set best_slack $slack
          }
        }
        $inst swapMaster $old_master
        if {$best eq ""} {
          continue
        }
        if {![dict exists $changed $name]} {
          dict set changed $name [list [$old_master getName] $x $y]
        }
        set growth [expr {[$best getWidth] - [$old_master getWidth]}]
        $inst swapMaster $best
        move_in_row $inst [expr {$x - max(0, $growth - $free_right)}]
        dict set touched $name [$best getName]
        dict set sized $name $inst
      }
    }
    if {[dict size $touched] == 0} {
      break
    }

    set restored [restore_hold changed frozen $hold_floor]
    foreach name $restored {
      set inst [$block findInst $name]
      move_in_row $inst [lindex [$inst getLocation] 0]
      dict unset sized $name
    }
    puts [format "eco: size round %2d  %5d cells  %3d restored  WNS %7.1f ps  TNS %9.1f ps  hold %5.1f ps" \
      $round [dict size $touched] [llength $restored] {*}[timing_figures]]
  }

  # Legalize the resized cells alone: every other placed cell is locked
  set moving [dict create]
  foreach inst [concat [dict values $sized] $scan_buffers] {
    dict set moving $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Reroute the nets of every cell whose size stands
  set rerouted 0
  foreach inst [dict values $sized] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
  }
  foreach net $scan_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(OUTPUT)_drc.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  puts "eco: $rerouted nets rerouted"

  # New wires, read into each corner of its own
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(OUTPUT).spef
  read_spef -corner slow $::env(OUTPUT).spef
  read_spef -corner fast $::env(OUTPUT).spef
} else {
  file copy -force $::env(OUTPUT)_routed.spef $::env(OUTPUT).spef
}

# ---------------------------------------------------------------------------
# Scan hops short of hold on the final wires
# ---------------------------------------------------------------------------

# The passes above judge the scan hops on the wires before the last routing,
# which moves them by a few picoseconds and can leave a hop below the hold
# margin again (trial T19: a hop from the shared engine into a level-1 lane,
# 4.7 ps here and 1.5 ps at sign-off). Each such scan input gets a buffer
# beside it, legalized and routed as the SRAM stubs are, up to
# ECO_SCAN_HOLD_BUFFERS passes.
for {set pass 1} {$pass <= $::env(ECO_SCAN_HOLD_BUFFERS)} {incr pass} {
  set first [llength $scan_buffers]
  set incremental_open 0
  if {[buffer_scan_hold $hold_margin] == 0} {
    break
  }
  reroute [lrange $scan_buffers $first end] [lrange $scan_nets [expr {2 * $first}] end]
  puts [format "eco: final scan hold pass %d  %d buffers  WNS %7.1f ps  TNS %9.1f ps  hold %5.1f ps" \
    $pass [expr {[llength $scan_buffers] - $first}] {*}[timing_figures]]
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

set after [timing_figures]

# SRAM leads on the final wires
foreach entry $srams {
  lassign $entry sram_name registers stub
  puts [format "eco: lead %-28s %6.1f ps on the final wires" $sram_name [sram_lead $sram_name $registers]]
}
set after_counts [flavour_counts]
set share_before [slvt_share $before_counts]
set share_after  [slvt_share $after_counts]

# Changes that stand at the end, by kind
set to_lvt 0
set to_slvt 0
set resized 0
dict for {name entry} $changed {
  set now [[[$block findInst $name] getMaster] getName]
  set was [lindex $entry 0]
  if {$now eq $was} {
    continue
  }
  if {[dict exists $sized $name]} {
    incr resized
  } elseif {[string match *_SL $now]} {
    incr to_slvt
  } else {
    incr to_lvt
  }
}

puts [format "eco: SRAM lead nets rerouted %d, scan inputs buffered %d" $rerouted_for_leads [llength $scan_buffers]]
puts "eco: figure                 routed    swapped      final"
puts [format "eco: setup WNS (ps)     %9.1f  %9.1f  %9.1f" [lindex $before 0] [lindex $swapped 0] [lindex $after 0]]
puts [format "eco: setup TNS (ns)     %9.3f  %9.3f  %9.3f" \
  [expr {[lindex $before 1] / 1000.0}] [expr {[lindex $swapped 1] / 1000.0}] [expr {[lindex $after 1] / 1000.0}]]
puts [format "eco: hold WNS (ps)      %9.1f  %9.1f  %9.1f" [lindex $before 2] [lindex $swapped 2] [lindex $after 2]]
puts [format "eco: SLVT share (%%)     %9.2f             %9.2f" $share_before $share_after]
puts "eco: cells now LVT $to_lvt, now SLVT $to_slvt, resized $resized"
puts "eco: sizing [expr {$sizing_needed ? {was} : {was not}}] needed"
puts "eco: flavours RVT [dict get $after_counts R], LVT [dict get $after_counts L], SLVT [dict get $after_counts SL]"
report_worst_slack -max
report_worst_slack -min
report_tns
# The worst setup and hold paths, for the log
report_checks -path_delay max -scene slow -digits 1
report_checks -path_delay min -scene fast -digits 1

if {$share_after > $slvt_limit} {
  puts "eco: SLVT share [format %.2f $share_after]% is over $slvt_limit%"
  exit 1
}
# The rerouted wires can move hold by a few tenths of a picosecond, so the
# result is held to the check itself, or to a miss that was there before.
set hold_limit [expr {min([lindex $before 2], 0.0)}]
if {[lindex $after 2] < $hold_limit} {
  puts "eco: hold slack [format %.1f [lindex $after 2]] ps is below [format %.1f $hold_limit] ps"
  exit 1
}

write_db  $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
