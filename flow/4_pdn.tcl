set results $::env(RESULTS_DIR)
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] settings.tcl]
read_db $results/3_scan_swap.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 mesh, M7 straps in the free two thirds of each spine period; the chip lands M8 on M7
set core_lx [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set m7_offset [expr {fmod(0.8 * $spine_band_pitch - $core_lx, $spine_band_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 straps at 2.16 um, since the drop along the rails between them grows with the square of the pitch
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
# M6 straps at 2.7 um, since the M6 to M7 vias over the input buffer SRAM set its drop
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch $spine_band_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch stand 34 nm apart where the rules want 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM supply pins run on M4 under the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/4_pdn.odb
