# ===========================================================================
# reset_window.tcl : rst_n paths to the port clear registers
# ===========================================================================

set_thread_count $::env(NUM_CORES)

# ---------------------------------------------------------------------------
# One corner, its extracted wires and the mode's constraints
# ---------------------------------------------------------------------------

foreach lib $::env(RESET_WINDOW_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESET_WINDOW_DEF)
read_spef $::env(RESET_WINDOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(RESET_WINDOW_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# rst_n as a data input of clk
# ---------------------------------------------------------------------------

# The constraints bound rst_n by a max delay and drop its hold check, so
# both exceptions are removed and rst_n gets an input delay of 0 on clk. A
# fall at time t after the edge then adds t to every arrival below, and the
# driving cell of the constraints counts on clk and rst_n alike.
unset_path_exceptions -from [get_ports rst_n]
set_input_delay 0 -clock clk [get_ports rst_n]

# The registers take the synchronizer's output as data, so each path runs
# through the clear arc of its second stage (RESETN to QN). The timer stops
# at clear pins unless these arcs are enabled.
set sta_preset_clear_arcs_enabled 1

# ---------------------------------------------------------------------------
# Clock arrival, path delay, setup and hold at each register
# ---------------------------------------------------------------------------

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# Capture edge, clock latency, setup or hold, uncertainty and arrival of
# the worst path. The API gives no edge or uncertainty, so both come from
# the report, and the required time must add up from them.
proc timed {pin side} {
  set end [lindex [find_timing_paths -fall_from [get_ports rst_n] -to $pin -path_delay $side] 0]
  if {$end eq ""} {
    return {}
  }
  if {![$end is_check]} {
    error "reset window: [get_full_name $pin] is not timed against clk"
  }
  set latency  [ps [$end target_clk_delay]]
  set margin   [ps [$end margin]]
  set required [ps [$end data_required_time]]
  set arrival  [ps [$end data_arrival_time]]

  sta::redirect_string_begin
  report_checks -fall_from [get_ports rst_n] -to $pin -path_delay $side -format full -digits 4
  set text [sta::redirect_string_end]
  set edges [regexp -all -inline -line {^\s*[-\d.]+\s+([-\d.]+)\s+clock clk \(rise edge\)} $text]
  if {[llength $edges] != 4 || ![regexp -line {^\s*([-\d.]+)\s+[-\d.]+\s+clock uncertainty} $text -> uncertainty]} {
    error "reset window: no capture edge or uncertainty read for [get_full_name $pin]"
  }
  set edge [lindex $edges 3]
  set uncertainty [expr {abs($uncertainty)}]

  set sign [expr {$side eq "max" ? -1 : 1}]
  if {abs($edge + $latency + $sign * ($uncertainty + $margin) - $required) > 0.05} {
    error "reset window: the required time at [get_full_name $pin] has other terms"
  }
  lmap value [list $edge $latency $margin $uncertainty $arrival] {
    format %.2f $value
  }
}

set period [format %.2f [get_property [get_clocks clk] period]]
set report [open $::env(RESET_WINDOW_OUT) w]
puts $report [join {register instance pin period_ps clock_early_ps clock_late_ps delay_min_ps delay_max_ps \
  setup_ps hold_ps uncertainty_setup_ps uncertainty_hold_ps low_ps high_ps} \t]

foreach register $::env(RESET_WINDOW_REGISTERS) {
  set cells {}
  foreach cell [get_cells -quiet [list $register "$register\$_*"]] {
    set suffix [string range [get_full_name $cell] [string length $register] end]
    if {[regexp {^(\$_\w+)?$} $suffix]} {
      lappend cells $cell
    }
  }
  if {[llength $cells] != 1} {
    puts "reset window: $register matches [llength $cells] instances"
    puts $report [join [list $register - - $period - - - - - - - - - -] \t]
    continue
  }
  set cell [lindex $cells 0]

  # Scan inputs are held off by scan_en in this mode
  set found 0
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {SI SE}} {
      continue
    }
    set late  [timed $pin max]
    set early [timed $pin min]
    if {$late eq "" || $early eq ""} {
      continue
    }
    lassign $late setup_edge clock_early setup uncertainty_setup delay_max
    lassign $early hold_edge clock_late hold uncertainty_hold delay_min
    if {$setup_edge != $period || $hold_edge != 0} {
      error "reset window: [get_full_name $pin] is checked at $setup_edge and $hold_edge ps"
    }
    puts $report [join [list $register [get_full_name $cell] [get_property $pin lib_pin_name] $period \
      $clock_early $clock_late $delay_min $delay_max \
      $setup $hold $uncertainty_setup $uncertainty_hold - -] \t]
    incr found

    report_checks -fall_from [get_ports rst_n] -to $pin -path_delay min_max \
      -format full_clock_expanded -fields {input_pins slew} -digits 2
  }
  if {!$found} {
    puts "reset window: no path from rst_n to $register"
    puts $report [join [list $register [get_full_name $cell] - $period - - - - - - - - - -] \t]
  }
}

# ---------------------------------------------------------------------------
# Ports that rst_n reaches through gates
# ---------------------------------------------------------------------------

# With the fall at 0 ps, a fall later by the setup slack or earlier by the
# hold slack still meets the port's output budget, so the slacks are the
# bounds themselves.
# A path end lasts only until the next search, so its figures are read at once.
foreach port $::env(RESET_WINDOW_PORTS) {
  set figures {}
  foreach side {min max} {
    set end [lindex [find_timing_paths -fall_from [get_ports rst_n] -to [get_ports $port] -path_delay $side] 0]
    if {$end ne ""} {
      lappend figures [ps [$end data_arrival_time]] [ps [$end slack]]
    }
  }
  if {[llength $figures] != 4} {
    puts "reset window: no path from rst_n to $port"
    puts $report [join [list $port $port - $period - - - - - - - - - -] \t]
    continue
  }
  lassign $figures delay_min hold_slack delay_max setup_slack
  puts $report [join [list $port $port port $period - - $delay_min $delay_max \
    - - - - [format %.2f [expr {-$hold_slack}]] $setup_slack] \t]
  report_checks -fall_from [get_ports rst_n] -to [get_ports $port] -path_delay min_max \
    -format full_clock_expanded -fields {input_pins slew} -digits 2
}

# ---------------------------------------------------------------------------
# Resolution time of the handshake outputs
# ---------------------------------------------------------------------------

# A handshake register that goes metastable at an edge has the setup slack
# of its port's register path to settle before the neighbour samples it.
foreach port $::env(RESET_WINDOW_HANDSHAKES) {
  set path [lindex [find_timing_paths -from [all_registers -clock_pins] -to [get_ports $port] -path_delay max] 0]
  if {$path eq ""} {
    puts "reset window: no register path to $port"
    continue
  }
  puts "reset window: resolution $port [ps [$path slack]] ps"
}

close $report
puts "reset window: [llength $::env(RESET_WINDOW_REGISTERS)] registers and [llength $::env(RESET_WINDOW_PORTS)] ports in $::env(RESET_WINDOW_OUT)"
