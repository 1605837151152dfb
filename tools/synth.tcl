# ===========================================================================
# synth.tcl : gatesyn synthesis of dwtm at the slow corner
# ===========================================================================

set top      $::env(DESIGN_TOP)
set out_dir  $::env(SYNTH_DIR)
set lib_dir  $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir  $::env(PLATFORM_DIR)/lef

set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# LVT comes first: it sets the units and gives the flops and clock buffers. The fakeram views go last.
foreach vt {LVT RVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [list \
  $lib_dir/fakeram_256x128.lib \
  $lib_dir/fakeram_256x64.lib \
  $lib_dir/fakeram7_256x32.lib]

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/fakeram_256x128.lef \
  $lef_dir/fakeram_256x64.lef \
  $lef_dir/fakeram7_256x32.lef]

# ---------------------------------------------------------------------------
# Cell choice
# ---------------------------------------------------------------------------

# The layout's barred cells, and scan flops, which come in layout. Thin
# cells crowd the pins and DFFHQx4 has no scan twin. SLVT flops, inverters
# and buffers are barred, so that SLVT serves only the logic of late paths,
# and its leakage is priced so that it is taken only where LVT misses.
set_dont_use [concat $::env(DONT_USE_CELLS) SDF*]
set_layout_estimate -figures [list leak_price $::env(SLVT_LEAK_PRICE)]

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# Registers keep their names and polarity, so that the slice script, scan
# and the equivalence proof find every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Unit trials may set parameters of their top, such as LANES=2
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
  }
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT)

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_netlist $out_dir/$top.v
report_results
report_cell_usage -flat
report_wns
report_tns
report_checks -path_count 5
