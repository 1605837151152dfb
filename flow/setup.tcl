# ===========================================================================
# setup.tcl : libraries, design and constraints of every stage
# ===========================================================================

set_thread_count $::env(NUM_CORES)

# ---------------------------------------------------------------------------
# Libraries at both corners
# ---------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

if {$::env(INPUT_DB) ne ""} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Constraints and wires
# ---------------------------------------------------------------------------

# scan_en stays free in the layout, so that repair also sees the shift paths,
# and the fall of rst_n is timed in its assertion window.
set ::scan_free 1
set ::reset_window_timed 1
read_sdc $::env(SDC_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
if {$::env(INPUT_DB) ne ""} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Settings of the tool itself, which the make include names
if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
  source $::env(PNR_HOOK)
}
