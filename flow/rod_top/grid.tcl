# ============================================================================
# grid.tcl : taps and the top power grid up to M9
# ============================================================================
source flow/rod_top/settings.tcl
source flow/common/load.tcl
source flow/rod_top/query.tcl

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

# The channels between ports and the columns at the row ends keep their rows
# only near the band, where the chain and scan hops need hold buffers.
# Farther out the ports block every horizontal layer, and cells placed there
# would only draw nets across the ports.
set ports [instances_by_index $port_master 8]
set far_south [list [[[lindex $ports 0] getBBox] yMin] [expr {[[[lindex $ports 0] getBBox] yMax] - round($hop_reach * $dbu)}]]
set far_north [list [expr {[[[lindex $ports 4] getBBox] yMin] + round($hop_reach * $dbu)}] [[[lindex $ports 4] getBBox] yMax]]

proc inside_span {box span} {
    return [expr {[$box yMin] >= [lindex $span 0] && [$box yMax] <= [lindex $span 1]}]
}

set removed_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[inside_span $box $far_south] || [inside_span $box $far_north]} {
        odb::dbRow_destroy $row
        incr removed_rows
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell && [$inst isPlaced]} {
        set box [$inst getBBox]
        if {[inside_span $box $far_south] || [inside_span $box $far_north]} {
            odb::dbInst_destroy $inst
        }
    }
}
puts "grid: $removed_rows row pieces removed beside the ports"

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

# M6 is the only horizontal layer left over an SRAM for the buses that cross
# the band, so the M6 straps stop at the SRAMs' edges. A blockage keeps them
# out while the grid is built and is removed afterwards. The M5 straps that
# reach the SRAMs' M4 pins meet M6 above and below each SRAM.
set m6 [[[ord::get_db] getTech] findLayer M6]
set blockages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macros} {
        set box [$inst getBBox]
        lappend blockages [odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

pdngen

foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}

# ============================================================================
# Feed points
# ============================================================================
# Each net is fed on its own M9 straps at every other crossing with its own
# M8 straps, a 50 um grid. The points go to the sign-off configuration's
# power.sources.
proc strap_centres {net_name layer_name vertical} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set centres {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
                continue
            }
            set centre [expr {$vertical ? ([$wire xMin] + [$wire xMax]) : ([$wire yMin] + [$wire yMax])}]
            lappend centres [format %.3f [expr {$centre / 2.0 / $dbu}]]
        }
    }
    return [lsort -real -unique $centres]
}

set feed_file [open $build_dir/feed_points.toml w]
foreach net {VDD VSS} {
    set step [expr {round($feed_pitch / $mesh_pitch)}]
    set columns [strap_centres $net M9 1]
    set rows    [strap_centres $net M8 0]
    set points {}
    for {set i 0} {$i < [llength $columns]} {incr i $step} {
        for {set j 0} {$j < [llength $rows]} {incr j $step} {
            lappend points "\[\"M9\", [lindex $columns $i], [lindex $rows $j]\]"
        }
    }
    puts $feed_file "sources.$net = \[[join $points {, }]\]"
    puts "grid: [llength $points] feed points on $net"
}
close $feed_file

write_db $build_dir/grid.odb
