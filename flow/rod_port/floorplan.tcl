# ============================================================================
# floorplan.tcl : port outline, rows, tracks and scan flops
# ============================================================================
source flow/rod_port/settings.tcl
source flow/common/load.tcl

read_libraries
load_design_from $netlist
read_constraints $flow_sdc
set_wire_parasitics

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Ties and scan flops
# ============================================================================
# One tie cell for each load, so that no tie net spans the block
foreach tie $tie_cells {
    repair_tie_fanout [get_lib_pins */$tie]
}

set scan_enable_port scan_en
source flow/common/scan_swap.tcl

# The RTL instantiates the kit's clock gate, which synthesis must keep
set clock_gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        incr clock_gates
    }
}
if {!$clock_gates} {
    error "floorplan: no ICG clock gate survived synthesis"
}
puts "floorplan: $clock_gates clock gates"

# ============================================================================
# Outline
# ============================================================================
# The core holds the cells and the SRAM at the planned utilization. Its width
# is a whole number of sites and its height of rows.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {$cell_area / $utilization}]

foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_master [$lib findSite $site]
    }
}
set site_width  [expr {[$site_master getWidth] / double($dbu)}]
set row_height  [expr {[$site_master getHeight] / double($dbu)}]

# Since the RTL freeze the outline is fixed: the top is laid out on it, and
# a port that follows its cell area (77.166 x 174.690 um after the chain
# hop's change) no longer fits the top's placement and routes
if {[info exists frozen_die]} {
    lassign $frozen_die die_width die_height
    set core_width  [expr {$die_width - 2 * $core_margin}]
    set core_height [expr {$die_height - 2 * $core_margin}]
    puts [format "floorplan: frozen outline, utilization %.1f%%" [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
} else {
    set core_width  [expr {ceil(sqrt($core_area / $aspect_ratio) / $site_width) * $site_width}]
    set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
    set die_width   [expr {$core_width + 2 * $core_margin}]
    set die_height  [expr {$core_height + 2 * $core_margin}]
}

puts [format "floorplan: cells and SRAM %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan \
    -site      $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl

write_db $build_dir/floorplan.odb
