# ============================================================================
# macro_place.tcl : capture SRAM placement, halo, taps
# ============================================================================
source flow/rod_port/settings.tcl
source flow/common/load.tcl

load_design_from $build_dir/floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ============================================================================
# Capture SRAM
# ============================================================================
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}
if {[llength $srams] != 1} {
    error "macro placement: expected one $sram_master, found [llength $srams]"
}
set sram [lindex $srams 0]
set sram_width  [[$sram getMaster] getWidth]
set sram_height [[$sram getMaster] getHeight]

# Flush with the east edge of the core, so that no short rows lie beside it,
# and centred in height on a row boundary. In R0 its pins, all on its west
# edge, face the logic.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set sram_x [expr {[$core xMax] - $sram_width}]
set sram_y [expr {[$core yMin] + round(([$core dy] - $sram_height) / 2.0 / $row_height) * $row_height}]

place_macro \
    -macro_name  [$sram getName] \
    -location    [list [expr {$sram_x / double($dbu)}] [expr {$sram_y / double($dbu)}]] \
    -orientation R0
$sram setPlacementStatus FIRM

set box [$sram getBBox]
puts [format "macro placement: %s at (%.3f %.3f) to (%.3f %.3f) um, R0" [$sram getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]

# Keep-out for cells around the SRAM
set halo [expr {round($sram_halo * $dbu)}]
odb::dbBox_create $sram $halo $halo $halo $halo

# Soft blockage beyond the halo at the pin edge: global placement leaves it
# free, and the hold buffers of the SRAM inputs are legalized into it later.
set room [expr {round($sram_pin_room * $dbu)}]
set pin_room [odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo - $room}] [$box yMin] \
    [expr {[$box xMin] - $halo}] [$box yMax]]
$pin_room setSoft

# ============================================================================
# Rows and taps
# ============================================================================
tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $sram_halo \
    -halo_width_y   $sram_halo

write_db $build_dir/macros.odb
