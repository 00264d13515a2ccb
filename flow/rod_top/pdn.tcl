# ============================================================================
# pdn.tcl : supplies and the top power grid, sourced by grid.tcl
# ============================================================================
# Expects settings.tcl and query.tcl to be sourced and the block to be
# loaded with its rows, ports and SRAMs placed.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset $mesh_offset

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

# M6 is the only horizontal layer left over an SRAM for the buses that cross
# the band, so over the SRAMs only every other M6 strap pair is kept, at
# 10.8 um. Fed from the SRAM's M4 pins through the M5 straps alone, the
# current ran up to half the SRAM's height (42 um on the 256x128) along
# 0.12 um of M5, and the SRAMs dropped 6.8% of the supply; with the M6 pairs
# it runs at most 5.4 um to M6 and M7. Blockages keep the other pairs out
# while the grid is built and are removed afterwards. They leave a window
# around each kept pair, from the core grid's M6 offset and pitch.
set m6 [[[ord::get_db] getTech] findLayer M6]
set m6_pair   [expr {round((0.288 + 0.096 + 0.288) * $dbu)}]
set m6_pitch  [expr {round(5.4 * $dbu)}]
set m6_first  [expr {[[$block getCoreArea] yMin] + round(0.513 * $dbu)}]
set m6_margin [expr {round(0.3 * $dbu)}]
set blockages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} {
        continue
    }
    set box [$inst getBBox]
    set bottom [$box yMin]
    set k [expr {int(ceil(double($bottom - $m6_first) / $m6_pitch))}]
    while {1} {
        set pair [expr {$m6_first + $k * $m6_pitch}]
        if {$pair + $m6_pair > [$box yMax]} {
            break
        }
        if {$k % $sram_m6_step == 0} {
            set top [expr {$pair - $m6_margin}]
            if {$top > $bottom} {
                lappend blockages [odb::dbObstruction_create $block $m6 [$box xMin] $bottom [$box xMax] $top]
            }
            set bottom [expr {$pair + $m6_pair + $m6_margin}]
        }
        incr k
    }
    if {$bottom < [$box yMax]} {
        lappend blockages [odb::dbObstruction_create $block $m6 [$box xMin] $bottom [$box xMax] [$box yMax]]
    }
}
puts "pdn: [llength $blockages] M6 blockages over the SRAMs"

pdngen

foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}

