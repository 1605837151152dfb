# ===========================================================================
# cts.tcl : clock tree with early SRAM clocks, then repair
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

# Clock wires are estimated on M5, where the tree is routed, and not by the
# platform's mean, which is nearly three times as resistive.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

# The gates named in SRAM_CLOCK_GATES go to the centre of the SRAM clock
# pins that they drive, and are held there while the tree is built, so that
# the SRAMs' stubs can be fed close to the gate.
set held_gates {}
foreach gate_name $::env(SRAM_CLOCK_GATES) {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "cts: no clock gate $gate_name"
  }
  set pins {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins [$iterm getAvgXY]
    }
  }
  if {[llength $pins] == 0} {
    error "cts: clock gate $gate_name drives no SRAM"
  }
  set sum_x 0
  set sum_y 0
  foreach xy $pins {
    incr sum_x [lindex $xy 1]
    incr sum_y [lindex $xy 2]
  }
  $gate setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  lappend held_gates $gate
}
detailed_placement
foreach gate $held_gates {
  $gate setPlacementStatus FIRM
  set_dont_touch [sta::find_instance [$gate getName]]
  set box [$gate getBBox]
  puts [format "cts: %s held at (%.3f, %.3f) um" [$gate getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

# The tree builder would give the SRAMs a tree of their own, far from the
# registers' timing. Their clock pins leave the net for the build and join
# the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  {*}$::env(CTS_ARGS)
foreach gate $held_gates {
  $gate setPlacementStatus PLACED
  unset_dont_touch [sta::find_instance [$gate getName]]
}

# Each SRAM clock pin gets a stub buffer of its own beside it, fed from its
# engine's tree at the leaf buffer nearest to the SRAM. The stub is fed and
# sized below so that the SRAM is clocked about 25 ps ahead of that leaf's
# registers, which gives back the hold that the SRAM inputs lack at the fast
# corner.
proc leaf_buffers {net_name} {
  global block
  set found {}
  set queue [list [$block findNet $net_name]]
  while {[llength $queue]} {
    set net  [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set drives_flops 0
      foreach load [$output getITerms] {
        if {[[$load getMTerm] getName] eq "CLK"} {
          set drives_flops 1
        }
      }
      if {$drives_flops} {
        lappend found $inst
      } else {
        lappend queue $output
      }
    }
  }
  return $found
}

set stub_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set stubs {}
foreach entry $sram_clocks {
  lassign $entry sram_name net_name
  set sram   [$block findInst $sram_name]
  set pin    [$sram findITerm clk]
  set pin_xy [$pin getAvgXY]
  set best   ""
  set best_distance 1e18
  foreach buffer [leaf_buffers $net_name] {
    set box [$buffer getBBox]
    set distance [expr {abs([$box xMin] - [lindex $pin_xy 1]) + abs([$box yMin] - [lindex $pin_xy 2])}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    # A small engine tree has no buffer of its own: the pin goes back on its net.
    $pin connect [$block findNet $net_name]
    puts "cts: $sram_name back on $net_name"
    continue
  }
  set index [llength $stubs]
  set stub  [odb::dbInst_create $block $stub_master sram_clock_stub_$index]
  set net   [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$stub findITerm A] connect [[$best findITerm A] getNet]
  [$stub findITerm Y] connect $net
  $pin connect $net
  $stub setLocation [lindex $pin_xy 1] [lindex $pin_xy 2]
  $stub setPlacementStatus PLACED
  lappend stubs [list $sram_name [$best getName] [$stub getName]]
}
global_connect
detailed_placement

# ---------------------------------------------------------------------------
# Timing repair behind the tree
# ---------------------------------------------------------------------------

# Port budgets now count from the tree's mean arrival, so the constraints
# are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

estimate_parasitics -placement
report_clock_skew

# Each stub is fed from the leaf buffer's input or one level higher, and
# takes the size whose lead on the registers of that leaf comes nearest the
# target: the SRAM clock pin is a heavy load, so a stub beside a leaf buffer
# alone is no earlier than the registers.
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow $pin]
  regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late
  expr {($early + $late) / 2}
}

proc driver_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return ""
}

set target $::env(SRAM_CLOCK_LEAD)
foreach entry $stubs {
  lassign $entry sram_name buffer_name stub_name
  set leaf [$block findInst $buffer_name]
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set flop_pin [$iterm getName]
      break
    }
  }
  set stub   [$block findInst $stub_name]
  set input  [$stub findITerm A]
  set feeds  [list [[$leaf findITerm A] getNet]]
  set parent [driver_input [lindex $feeds 0]]
  if {$parent ne ""} {
    lappend feeds $parent
  }
  set best ""
  foreach feed $feeds {
    $input disconnect
    $input connect $feed
    foreach size {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
                  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
      $stub swapMaster [[ord::get_db] findMaster $size]
      set lead [expr {[clock_arrival $flop_pin] - [clock_arrival $sram_name/clk]}]
      if {$best eq "" || abs($lead - $target) < abs([lindex $best 2] - $target)} {
        set best [list $feed $size $lead]
      }
    }
  }
  lassign $best feed size lead
  $input disconnect
  $input connect $feed
  $stub swapMaster [[ord::get_db] findMaster $size]
  puts [format "cts: %-34s %-20s from %-28s clocked %5.1f ps ahead of its registers" \
    $sram_name $size [$feed getName] $lead]
}
detailed_placement

repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db  $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
