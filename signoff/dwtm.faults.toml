# ===========================================================================
# dwtm.faults.toml : planted faults for the project's own checks
# ===========================================================================

# Each fault damages the copy of the routed DEF or of the RTL that the
# sign-off command plants it in, and runs the project's check on it. The
# slow simulations come first, so that they start before the quick checks.

# ---------------------------------------------------------------------------
# Commands shared by several faults
# ---------------------------------------------------------------------------

# The floorplan check with the arguments of make check-route
[vars]
floorplan_check = """python3 scripts/check_floorplan.py --def $flow/9_eco.def --sites $flow/slice_sites.csv \
  --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
        $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
        $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
        $FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef \
        $FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef \
        $FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef \
  --limits signoff/dwtm.limits.toml --utilization 64 --notch 45 50 --core-margin 1.08 --halo 1.08 \
  --chains 16 --max-routing-layer M7 --slvt-max-pct 25"""

# ---------------------------------------------------------------------------
# Scan shift simulation
# ---------------------------------------------------------------------------

# The model is compiled without optimization through MAKEFLAGS: the build
# then takes 4 minutes instead of 16, and the shift itself stays short.
[[fault]]
name    = "scan_chain_open"
needs   = ["$flow/9_eco.def"]
build   = "python3 tests/faults/damage_def.py $flow/9_eco.def open 'u_l1_horz.g_two_lane.u_engine.partial_s2[0]$_DFFE_PP_' SI"
command = "MAKEFLAGS=' -- OPT_FAST=-O0 OPT_GLOBAL=-O0' python3 scripts/scan_shift.py --def $flow/9_eco.def --chains $flow/5_global_chains.txt --out build/faults/scan --threads 2"
says    = "SCAN SHIFT FAIL: 1 of 16 chains do not return their pattern"

# ---------------------------------------------------------------------------
# Clock report
# ---------------------------------------------------------------------------

# Four buffers go in front of the clock buffer that drives one mask SRAM,
# or one input port register and the rest of its leaf. A copy of that
# buffer takes its input, so that every routed net keeps its wires.
[[fault]]
name    = "sram_clock_late"
needs   = ["$flow/9_eco.def"]
build   = "python3 tests/faults/damage_def.py $flow/9_eco.def delay u_mask.u_mask_row2.u_macro clk"
command = "python3 scripts/clock_report.py --def $flow/9_eco.def --out build/faults/clock --threads 1"
says    = "fail: u_mask.u_mask_row2.u_macro leads its registers by"

[[fault]]
name    = "port_registers_late"
needs   = ["$flow/9_eco.def"]
build   = "python3 tests/faults/damage_def.py $flow/9_eco.def delay 'u_ingress.port_data[3]$_DFF_P_' CLK"
command = "python3 scripts/clock_report.py --def $flow/9_eco.def --out build/faults/clock --threads 1"
says    = "fail: Input stream:"

# ---------------------------------------------------------------------------
# Four-state reset simulation
# ---------------------------------------------------------------------------

[[fault]]
name    = "tile_fed_without_reset"
patch   = "tests/faults/ingress_tile_fed_no_reset.patch"
command = "tools/fourstate.sh --out build/faults/fourstate"
says    = "in_tready unknown in"

# ---------------------------------------------------------------------------
# Clock gate check
# ---------------------------------------------------------------------------

# The testbench's runs with the gate checker bound in
[[fault]]
name    = "l1_horz_gate_held_open"
patch   = "tests/faults/l1_horz_busy_held.patch"
command = "python3 scripts/gate_check.py --out build/faults/gate --threads 2"
says    = "gate check: u_l1_horz.u_gate enabled between tiles"

# LL1 rows cut short at the scheduler, which the LL1 source checker bound
# into the same runs must report
[[fault]]
name    = "ll1_rows_split"
patch   = "tests/faults/ll1_rows_split.patch"
command = "python3 scripts/gate_check.py --out build/faults/ll1 --threads 2"
says    = "ll1 check: a row of"

# ---------------------------------------------------------------------------
# Floorplan and scan check
# ---------------------------------------------------------------------------

# A second codeblock macro placed in the south-east, one more than the
# memory requirements allow
[[fault]]
name    = "sixteenth_macro"
needs   = ["$flow/9_eco.def"]
build   = "python3 tests/faults/damage_def.py $flow/9_eco.def copy u_mask.u_mask_cb.u_macro u_spare_macro --x 200 --y 20"
command = "$floorplan_check"
says    = "16 macros: 2 fakeram7_256x32 (want 1)"

[[fault]]
name    = "macro_rotated"
needs   = ["$flow/9_eco.def"]
build   = "python3 tests/faults/damage_def.py $flow/9_eco.def rotate u_l1_vert.u_l1_line0.u_macro --orient E"
command = "$floorplan_check"
says    = "FAIL  macro orientation"

[[fault]]
name    = "pin_on_north_edge"
needs   = ["$flow/9_eco.def"]
build   = "python3 tests/faults/damage_def.py $flow/9_eco.def move-pin in_tvalid --x 100"
command = "$floorplan_check"
says    = "FAIL  pin sides"

[[fault]]
name    = "sliced_register_moved"
needs   = ["$flow/9_eco.def"]
build   = "python3 tests/faults/damage_def.py $flow/9_eco.def shift 'u_l1_horz.g_two_lane.u_engine.partial_s2[0]$_DFFE_PP_' --dx 0.054"
command = "$floorplan_check"
says    = "FAIL  sliced registers"

[[fault]]
name    = "notch_wider"
needs   = ["$flow/9_eco.def"]
build   = "python3 tests/faults/damage_def.py $flow/9_eco.def notch --wider 0.54"
command = "$floorplan_check"
says    = "FAIL  frozen outline"

# ---------------------------------------------------------------------------
# SLVT share
# ---------------------------------------------------------------------------

# Every scan flip-flop swapped to SLVT, as an unbounded timing ECO would
[[fault]]
name    = "slvt_over_share"
needs   = ["$flow/9_eco.def"]
build   = "python3 tests/faults/damage_def.py $flow/9_eco.def slvt 'SDF[A-Za-z0-9]+'"
command = "python3 scripts/vt_share.py --max-pct 24 $flow/9_eco.def"
says    = "is over 24%"

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

[[fault]]
name    = "lef_pin_on_south_edge"
needs   = ["$flow/9_eco.def", "build/handoff/dwtm.lef"]
build   = "python3 tests/faults/damage_views.py build/handoff/dwtm.lef lef-pin in_tvalid"
command = "python3 scripts/check_lef.py --lef build/handoff/dwtm.lef --def $flow/9_eco.def"
says    = "FAIL  pin edges"

# The same pin moved, against the pin edges and order of release 1.0
[[fault]]
name    = "lef_pin_moved_from_release"
needs   = ["build/handoff/dwtm.lef"]
build   = "python3 tests/faults/damage_views.py build/handoff/dwtm.lef lef-pin in_tvalid"
command = "python3 scripts/compare_lef.py --lef build/handoff/dwtm.lef --frame tests/cases/lef_frame/release_1_0.txt"
says    = "FAIL  pins"

# The clock pin moved along the south edge, west of scan pair 0, against
# the pin edges and order of release 1.0
[[fault]]
name    = "lef_pin_order_changed"
needs   = ["build/handoff/dwtm.lef"]
build   = "python3 tests/faults/damage_views.py build/handoff/dwtm.lef lef-pin clk --x 5"
command = "python3 scripts/compare_lef.py --lef build/handoff/dwtm.lef --frame tests/cases/lef_frame/release_1_0.txt"
says    = "FAIL  pin order"

# Every clock-to-output value of one bus 20 ps late in the slow model
[[fault]]
name    = "model_output_late"
needs   = ["build/handoff/dwtm.v", "build/handoff/dwtm_ss.lib", "build/handoff/dwtm_ff.lib",
           "build/handoff/dwtm_ss.spef", "build/handoff/dwtm_ff.spef"]
build   = "python3 tests/faults/damage_views.py build/handoff/dwtm_ss.lib liberty-bus lx_tdata"
command = "make -s compare-views"
says    = "FAIL ss clock to output"
