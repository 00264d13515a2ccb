# ============================================================================
# power_grid.tcl : port supply grid, M1 rails to M6 pins
# ============================================================================
# The port is a hardened block: the top's M8 and M9 mesh reaches its M6
# straps, which are the supply pins, through via stacks. The SRAM's supply
# pins are M4 stripes across the whole macro, met by the M5 straps above it.
source flow/rod_port/settings.tcl
source flow/common/load.tcl

load_design_from $build_dir/pins.odb

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid
# ============================================================================
# Rails follow the rows on M1 and M2, as the kit's cells expect. A VDD and
# VSS pair of straps repeats every 2.16 um on M5 and 4.32 um on M6: at the
# stock 5.4 um the rails between the via stacks dropped 2.4% in the busy
# middle of the port, against its 1.0% share of the limit.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# SRAM
# ============================================================================
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
    -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $build_dir/grid.odb
