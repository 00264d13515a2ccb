# ============================================================================
# grid.tcl : taps and the top power grid up to M9
# ============================================================================
source flow/rod_top/settings.tcl
source flow/common/load.tcl

read_db $build_dir/pins.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Rows and taps
# ============================================================================
# Rows are cut around the ports and SRAMs. What is left of the edge strips,
# channels and end columns keeps its taps like the band.
tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $sram_halo \
    -halo_width_y   $sram_halo

# ============================================================================
# Supplies
# ============================================================================
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
# Rails and the M5/M6 straps follow the port's own grid. M7 straps cross the
# ports' M6 supply pins, and the M8/M9 mesh carries the supply over the whole
# die from the feed points on M9.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing [expr {$mesh_pitch / 2 - 1.6}] -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing [expr {$mesh_pitch / 2 - 1.6}] -pitch $mesh_pitch -offset $mesh_offset

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Vias from pdngen's default arrays break the deck's cut spacing above M6
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Ports and SRAMs
# ============================================================================
# The ports' M6 pins meet the M7 straps that pass over them, and the SRAMs'
# M4 pins the M5 straps.
define_pdn_grid -name ports -voltage_domains CORE -macro -cells $port_master -halo {0 0 0 0}
add_pdn_connect -grid ports -layers [list $port_supply_layer M7] -cut_pitch 0.078

define_pdn_grid -name srams -voltage_domains CORE -macro -cells $macros -halo [lrepeat 4 $sram_halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

write_db $build_dir/grid.odb
