# ===========================================================================
# pdn.tcl : power grid from M1 rails to M9 straps
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# M1 and M2 rails, M5 to M7 straps for the cells, and M8 and M9 straps that
# carry power alone. The M9 straps are the block's supply pins.
set pitch $::env(PDN_STRAP_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch [expr {$pitch / 2}] -offset 2.160
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {$pitch / 2}] -offset 2.160
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $pitch -offset 4.320
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch $pitch -offset 6.480
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch $pitch -offset 6.480

# Vias above M6 get a cut pitch of their own, because the default arrays
# break the rule deck's via spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# SRAM grids
# ---------------------------------------------------------------------------

# The fakeram supply pins are M4 rails across the whole macro. M5 straps over
# each macro join them to the core grid's M6 straps, which run on over the
# macros. A macro grid that also drew M6 cut the core's M7 straps at its
# halo, and the stubs that joined them again broke the V6 cut spacing.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_256x32} \
  -voltage_domains CORE -halo {1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 0.540
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db  $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
