# ============================================================================
# floorplan.tcl : top outline from the port rows and the band
# ============================================================================
source flow/rod_top/settings.tcl
source flow/common/load.tcl
source flow/rod_top/load_port.tcl

read_libraries
read_port_libraries
load_design_from $netlist
read_constraints $flow_sdc
set_wire_parasitics

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Ties and scan flops
# ============================================================================
# One tie cell for each load, so that no tie net spans the band
foreach tie $tie_cells {
    repair_tie_fanout [get_lib_pins */$tie]
}

set scan_enable_port scan_en
source flow/common/scan_swap.tcl

# ============================================================================
# Band contents
# ============================================================================
# The band holds every top cell and the 14 SRAMs. Link buffers and hop hold
# buffers later go to the edge strips and channels, so this errs large.
set cell_area 0.0
set sram_area 0.0
set port_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getName] eq $port_master} {
        set port_width  [expr {[$master getWidth] / double($dbu)}]
        set port_height [expr {[$master getHeight] / double($dbu)}]
        incr port_count
    } elseif {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$port_count != 8} {
    error "floorplan: $port_count instances of $port_master, expected 8"
}

foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_master [$lib findSite $site]
    }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]

# ============================================================================
# Outline
# ============================================================================
# Four ports a row with plain channels between them and a column at each end
set core_width [expr {2 * $end_column + 4 * $port_width + 3 * $port_channel}]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]

# The band is sized for the utilization, but never lower than the banks with
# room above and below for the wires to the ports' inner edges
set bank_height [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] / double($dbu)}]
set band_by_area [expr {($cell_area + $sram_area) / $utilization / $core_width}]
set band_least   [expr {$bank_height + 2 * $band_clearance}]
set band_height  [expr {ceil(max($band_by_area, $band_least) / $row_height - 1e-6) * $row_height}]

set core_height [expr {2 * $edge_strip + 2 * $port_height + $band_height}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

set band_utilization [expr {($cell_area + $sram_area) / ($band_height * $core_width)}]
puts [format "floorplan: port %.3f x %.3f um, cells %.1f um2, SRAMs %.1f um2" \
    $port_width $port_height $cell_area $sram_area]
puts [format "floorplan: band %.3f x %.3f um (%.1f%%), die %.3f x %.3f um" \
    $core_width $band_height [expr {100 * $band_utilization}] $die_width $die_height]

initialize_floorplan \
    -site      $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl

write_db $build_dir/floorplan.odb
