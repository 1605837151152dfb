# ===========================================================================
# slice_dump.tcl : rows, line SRAM pins and registers for slicing
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
set dump [open $::env(OUTPUT).txt w]

proc um {value} {
  global dbu
  format %.4f [expr {double($value) / $dbu}]
}

# Buffers and inverters between a register and an SRAM pin are followed,
# since QN-only flops reach a write pin through an inverter.
proc is_repeater {inst} {
  regexp {^((CK)?(INV|BUF)|HB)} [[$inst getMaster] getName]
}

proc driver_register {net depth} {
  if {$net eq "NULL" || $depth > 3} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      return [$inst getName]
    }
    if {[is_repeater $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          return [driver_register [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return ""
}

# A read register with an enable sits behind one gate (its hold multiplexer),
# which is followed once. At two lanes the lane's read multiplexer, which
# picks one of its two SRAMs, stands in front of it as a second gate.
set read_gates [expr {$::env(LANES) == 2 ? 2 : 1}]
proc load_registers {net depth {gates 1}} {
  set found {}
  if {$net eq "NULL" || $depth > 3} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found [$inst getName]
      continue
    }
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    set repeater [is_repeater $inst]
    if {!$repeater && $gates == 0} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend found {*}[load_registers [$output getNet] [expr {$depth + 1}] [expr {$repeater ? $gates : $gates - 1}]]
      }
    }
  }
  return $found
}

# Rows and fixed cells
foreach row [$block getRows] {
  set origin [$row getOrigin]
  puts $dump "ROW [um [lindex $origin 0]] [um [lindex $origin 1]] [$row getOrient] [$row getSiteCount] \
    [um [$row getSpacing]] [um [[$row getSite] getHeight]]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isFixed] && ![$master isBlock]} {
    set box [$inst getBBox]
    puts $dump "FIXED [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
}

# Level-1 line SRAMs, their data pins and the registers at those pins
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {u_l1_line(\d+)} [$inst getName] -> lane]} {
    continue
  }
  set box [$inst getBBox]
  puts $dump "SRAM $lane [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(wd_in|rd_out)\[(\d+)\]$} $pin -> kind bit]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    if {$kind eq "wd_in"} {
      set registers [lsearch -all -inline -not -exact [list [driver_register [$iterm getNet] 0]] ""]
    } else {
      set registers [load_registers [$iterm getNet] 0 $read_gates]
    }
    foreach name $registers {
      puts $dump "PIN $lane $kind $bit $y $name"
    }
  }
}

# Every register with its size
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    puts $dump "REG [um [$master getWidth]] [um [$master getHeight]] [$inst getName]"
  }
}
close $dump
