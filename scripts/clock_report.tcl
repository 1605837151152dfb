# ===========================================================================
# clock_report.tcl : clock arrivals and neighbours of a routed layout
# ===========================================================================

set_thread_count $::env(NUM_CORES)

# ---------------------------------------------------------------------------
# Libraries and layout
# ---------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Extracted wires and constraints
# ---------------------------------------------------------------------------

set spef $::env(CLOCK_SPEF)
if {$spef eq ""} {
  set spef $::env(CLOCK_OUT)/extracted.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}
read_spef -corner slow $spef
read_spef -corner fast $spef

# The wires are read first, so that the port budgets count from the mean
# arrival of the extracted tree.
set ::scan_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set out [open $::env(CLOCK_DATA) w]

# ---------------------------------------------------------------------------
# Clock nets without wires
# ---------------------------------------------------------------------------

with_output_to_variable text {report_parasitic_annotation -report_unannotated}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    set net [[$block findBTerm $name] getNet]
  } else {
    set net [$iterm getNet]
  }
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    puts $out "unannotated $name"
  }
}

# ---------------------------------------------------------------------------
# Arrivals at every register and SRAM clock pin
# ---------------------------------------------------------------------------

# Rising edge, early and late, or "- -" where the clock does not arrive
proc arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return "$early $late"
  }
  return "- -"
}

set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

set clock_pin [dict create]
set macros [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[get_property $cell ref_name] in $macro_masters} {
    dict set macros $name $cell
    puts $out "macro [get_full_name $pin] [arrival $pin slow] [arrival $pin fast]"
  } else {
    dict set clock_pin $name [get_full_name $pin]
    puts $out "register [get_full_name $pin] [arrival $pin slow] [arrival $pin fast]"
  }
}

# A macro whose clock pin is cut off is no register to the timer
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![dict exists $macros [$inst getName]]} {
    puts $out "macro [$inst getName]/clk - - - -"
  }
}

# ---------------------------------------------------------------------------
# Registers that drive or capture each SRAM
# ---------------------------------------------------------------------------

proc register_of {pin} {
  global clock_pin
  set name [get_full_name [get_cells -quiet -of_objects $pin]]
  if {[dict exists $clock_pin $name]} {
    return [dict get $clock_pin $name]
  }
  return ""
}

dict for {macro cell} $macros {
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_full_name $pin] ne "$macro/clk"} {
      lappend inputs $pin
    }
  }
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set register [register_of $start]
    if {$register ne ""} {
      puts $out "driver $macro $register"
    }
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  foreach end [get_fanout -from $outputs -endpoints_only -flat] {
    set register [register_of $end]
    if {$register ne ""} {
      puts $out "capture $macro $register"
    }
  }
}

# ---------------------------------------------------------------------------
# Registers one stage from each port
# ---------------------------------------------------------------------------

# clk is the tree's root, rst_n has its own exception without clock latency,
# and scan_en reaches every flop, so none of them has port registers. The
# supply pins are passed by too, since the timer crashes on their fanout.
set port_count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in {clk rst_n scan_en} || $direction ni {input output}} {
    continue
  }
  incr port_count
  if {$direction eq "input"} {
    set found [get_fanout -from $port -endpoints_only -flat]
  } else {
    set found [get_fanin -to $port -startpoints_only -flat]
  }
  set registers {}
  foreach pin $found {
    set register [register_of $pin]
    if {$register ne "" && $register ni $registers} {
      lappend registers $register
    }
  }
  if {![llength $registers]} {
    puts $out "port $name -"
  }
  foreach register $registers {
    puts $out "port $name $register"
  }
}

puts $out "end [dict size $clock_pin] [dict size $macros] $port_count"
close $out
