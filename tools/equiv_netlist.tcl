# ===========================================================================
# equiv_netlist.tcl : routed netlist of dwtm for the equivalence proof
# ===========================================================================

read_db $::env(INPUT_DB)

# Fill, decap and tap cells carry no logic and have no Liberty view.
set physical [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)]
write_verilog -remove_cells $physical $::env(OUTPUT).v

# The RTL ties scan_out low, so the proof copy goes without the port. It is
# dropped from this session's database only, never from the flow's.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical $::env(OUTPUT)_proof.v
