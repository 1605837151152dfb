# ===========================================================================
# endpoint_report.tcl : worst setup and hold endpoints of a layout
# ===========================================================================

set_thread_count $::env(NUM_CORES)

# ---------------------------------------------------------------------------
# One corner, its extracted wires and the mode's constraints
# ---------------------------------------------------------------------------

foreach lib $::env(ENDPOINT_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ENDPOINT_DEF)
read_spef $::env(ENDPOINT_SPEF)
# Port budgets count from the built tree, as at sign-off
set ::clock_tree_built 1
read_sdc $::env(ENDPOINT_SDC)
set_propagated_clock [all_clocks]

set check  $::env(ENDPOINT_CHECK)
set count  $::env(ENDPOINT_COUNT)
set report [open $::env(ENDPOINT_OUT) w]
puts $report [join {slack_ps unit startpoint endpoint start_kind cells data_ps wire_ps launch_ps capture_ps crpr_ps} \t]

# ---------------------------------------------------------------------------
# Worst path to each of the worst endpoints
# ---------------------------------------------------------------------------

# The endpoints come from the report's end format, and each path from the
# full report, since the clock arrivals and the wire delays at input pins
# are only printed there.
sta::redirect_string_begin
report_checks -path_delay $check -group_path_count $count -endpoint_path_count 1 -format end -digits 4
set listing [sta::redirect_string_end]

# Instance names carry escaped brackets, and a macro's bus pins do not
proc pin_object {name} {
  set cut [string last / $name]
  set instance [string map {[ \\[ ] \\]} [string range $name 0 [expr {$cut - 1}]]]
  return [get_pins "$instance/[string range $name [expr {$cut + 1}] end]"]
}

set rows {}
set ends {}
foreach line [split $listing \n] {
  if {[regexp {^(\S+)(?:\s+\(\S+\))?\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+)\s+\((MET|VIOLATED)\)} $line -> pin slack]} {
    lappend ends [list $pin $slack]
  }
}
if {$ends eq ""} {
  error "endpoint report: no $check endpoint read from the report"
}
foreach end $ends {
  lassign $end stop slack

  sta::redirect_string_begin
  set object [expr {[string first / $stop] >= 0 ? [pin_object $stop] : [get_ports [string map {[ \\[ ] \\]} $stop]]}]
  report_checks -path_delay $check -to $object \
    -format full -fields {input_pins} -digits 4
  set text [sta::redirect_string_end]
  if {![regexp -line {^Startpoint: (\S+)} $text -> start]} {
    error "endpoint report: no path to $stop"
  }

  set latencies {}
  set cells 0
  set wire 0.0
  set data_start ""
  set data_end ""
  set kind flop
  set state clock
  set crpr 0.0
  foreach line [split $text \n] {
    if {[regexp {clock network delay \(propagated\)\s*$} $line]} {
      lappend latencies [lindex $line 0]
      if {$state eq "clock"} {
        set state data
      }
    } elseif {[regexp {^\s*([-\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism} $line -> credit]} {
      set crpr $credit
    } elseif {[regexp {data arrival time} $line]} {
      set state done
    } elseif {$state ne "done" && [regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+input external delay} $line -> delay time]} {
      set state data
      set kind port
      set data_start $time
    } elseif {$state eq "data" && [regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin master]} {
      set data_end $time
      if {$master in {in out}} {
        set wire [expr {$wire + $delay}]
        continue
      }
      if {$data_start eq ""} {
        set data_start [expr {$time - $delay}]
        if {[string match fakeram* $master]} {
          set kind sram
        }
      }
      if {[get_property [pin_object $pin] direction] eq "input"} {
        set wire [expr {$wire + $delay}]
      } else {
        incr cells
      }
    }
  }
  while {[llength $latencies] < 2} {
    set latencies [linsert $latencies 0 0.0]
  }
  set unit [lindex [split $stop .] 0]
  if {[string first . $stop] < 0} {
    set unit [lindex [split $start .] 0]
  }
  set data [expr {$data_end eq "" ? 0.0 : $data_end - $data_start}]
  lappend rows [list [format %.1f $slack] $unit $start $stop $kind $cells [format %.1f $data] \
    [format %.1f $wire] [format %.1f [lindex $latencies 0]] \
    [format %.1f [lindex $latencies 1]] [format %.1f $crpr]]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
  puts $report [join $row \t]
}
close $report
puts "endpoint report: [llength [lrange $rows 0 [expr {$count - 1}]]] $check endpoints in $::env(ENDPOINT_OUT)"
