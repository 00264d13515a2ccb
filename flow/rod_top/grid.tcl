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
# Supplies and grid
# ============================================================================
source flow/rod_top/pdn.tcl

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
