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

# Each pitch holds one VDD and one VSS strap, and every layer hands its
# current to the layer above within half that layer's pitch. M5 and M6 run
# at half the pitch, because the rails, the via stacks from M2 and the
# two-cut vias from M5 to M6 carry all the current between two M5 straps.
# M8 and M9 carry power alone, and every M9 strap is a supply pin along its
# whole length.
set pitch $::env(PDN_STRAP_PITCH)
set half  [expr {$pitch / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $half  -offset 2.160
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $half  -offset 1.080
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $pitch -offset 4.320
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch $pitch -offset 3.240
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch $pitch -offset 6.480

# The default via arrays above M6 break the rule deck's cut spacing, so
# those connections get a cut pitch of their own.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# SRAM grids
# ---------------------------------------------------------------------------

# The fakeram supply pins are M4 rails across the whole macro. M5 straps
# over each macro join them to the core grid's M6 straps, which run on over
# the macros. A macro grid that also drew M6 cut the core's M7 straps at its
# halo, and the stubs that joined them again broke the V6 cut spacing.
set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $sram_masters} {
    lappend sram_masters [$master getName]
  }
}
# Half the halo above and below each macro, so that the core's M5 straps
# reach the first rail row past the keep-out (VSS 2.35% without it).
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -halo [list $::env(MACRO_HALO) [expr {$::env(MACRO_HALO) / 2}]]
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 0.540
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db  $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
