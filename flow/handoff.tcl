# ===========================================================================
# handoff.tcl : netlists of the routed block
# ===========================================================================

set_thread_count $::env(NUM_CORES)

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

# Physical-only cells have supply pins alone: taps, fill and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(OUTPUT).v
write_verilog -include_pwr_gnd $::env(OUTPUT)_lvs.v
