# ===========================================================================
# extract.tcl : parasitics of the routed block at each corner
# ===========================================================================

set_thread_count $::env(NUM_CORES)

# The slow corner's cells give the session its units, which the via
# resistances below are read in.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

# Cut resistances come from the platform's wire values, since the
# technology LEF gives none.
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's rules hold one model, so the slow corner (maximum RC) and
# the fast one (minimum RC) get the same wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {ss ff} {
  write_spef $::env(OUTPUT)_$corner.spef
}
