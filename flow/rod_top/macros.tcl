# ============================================================================
# macros.tcl : port rows and the band's SRAMs
# ============================================================================
source flow/rod_top/settings.tcl
source flow/common/load.tcl
source flow/rod_top/query.tcl

read_db $build_dir/floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# The centre of the first pin on each routing direction is moved onto the
# nearest track of its layer, mirrored copies too. (place_macro alone puts a
# pin's lower edge on the track, half a wire off for these pins.)
proc track_offset {grid centre} {
    set first [lindex $grid 0]
    set pitch [expr {[lindex $grid 1] - $first}]
    set track [expr {$first + round(($centre - $first) / double($pitch)) * $pitch}]
    return [expr {$track - $centre}]
}

proc place_at {inst x y orientation} {
    global pin_layer_horizontal pin_layer_vertical
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact

    set shift_x 0
    set shift_y 0
    set seen {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        set layer_name [$layer getName]
        if {$layer_name in $seen} {
            continue
        }
        lappend seen $layer_name
        set box [$iterm getBBox]
        if {$layer_name eq $pin_layer_vertical} {
            set grid [[$block findTrackGrid $layer] getGridX]
            set shift_x [track_offset $grid [expr {([$box xMin] + [$box xMax]) / 2}]]
        } elseif {$layer_name eq $pin_layer_horizontal} {
            set grid [[$block findTrackGrid $layer] getGridY]
            set shift_y [track_offset $grid [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] + $shift_x}] [expr {[$box yMin] + $shift_y}]
    $inst setPlacementStatus FIRM
}

# ============================================================================
# Port rows
# ============================================================================
# South row, ports 0 to 3 west to east in R0. North row, ports 4 to 7 east to
# west in R180. Links face the outer edges and the chain runs east along the
# south row and back west along the north row.
lassign [master_size $port_master] port_width port_height
set ports [instances_by_index $port_master 8]

set south_y [expr {$core_y0 + $edge_strip}]
set north_y [expr {$core_y1 - $edge_strip - $port_height}]
foreach inst $ports index {0 1 2 3 4 5 6 7} {
    if {$index < 4} {
        set slot $index
        set y $south_y
        set orientation R0
    } else {
        set slot [expr {7 - $index}]
        set y $north_y
        set orientation R180
    }
    set x [expr {$core_x0 + $end_column + $slot * ($port_width + $port_channel)}]
    place_at $inst $x $y $orientation
}

# The band is what lies between the rows
set band_y0 [expr {[[[lindex $ports 0] getBBox] yMax] / double($dbu)}]
set band_y1 [expr {[[[lindex $ports 4] getBBox] yMin] / double($dbu)}]
set band_middle [expr {($band_y0 + $band_y1) / 2}]
puts [format "macros: band from y = %.3f to %.3f um" $band_y0 $band_y1]

# ============================================================================
# SRAMs
# ============================================================================
# Every SRAM has its pins on its west edge. In a facing pair the west copy is
# mirrored (MY), so both pin edges face the logic channel between them.
# Pairs go west to east: banks 0-1 and 2-3, a logic column, banks 4-5 and 6-7,
# the index RAMs, then the readout FIFO, with the record writer to the west and
# the reader to the east. The read select of the eight banks gathers in the
# logic column, halfway between the banks.
proc place_pair {west east x y channel} {
    set width [expr {[[$west getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    place_at $west $x $y MY
    place_at $east [expr {$x + $width + $channel}] $y R0
    return [expr {$x + 2 * $width + $channel}]
}

set banks   [instances_by_index fakeram_256x128 8]
set indexes [instances_by_index fakeram7_256x32 2]
set fifos   [instances_by_index fakeregfile_128x64 4]

lassign [master_size fakeram_256x128] bank_width bank_height
lassign [master_size fakeram7_256x32] index_width index_height
lassign [master_size fakeregfile_128x64] fifo_width fifo_height

set bank_y  [expr {$band_middle - $bank_height / 2}]
set index_y [expr {$band_middle - $index_height / 2}]

# The row is centred in the band
set row_width [expr {4 * (2 * $bank_width + $bank_channel) + $middle_column + 2 * $index_width + $index_channel \
                     + 2 * $fifo_width + $fifo_channel + 4 * $pair_gap}]
set west_logic [expr {max($west_logic_least, ($core_x1 - $core_x0 - $row_width) / 2)}]

set x [expr {$core_x0 + $west_logic}]
set x [place_pair [lindex $banks 0] [lindex $banks 1] $x $bank_y $bank_channel]
set x [expr {$x + $pair_gap}]
set x [place_pair [lindex $banks 2] [lindex $banks 3] $x $bank_y $bank_channel]
set middle_x0 $x
set x [expr {$x + $middle_column}]
puts [format "macros: logic column from x = %.3f to %.3f um" $middle_x0 $x]
set x [place_pair [lindex $banks 4] [lindex $banks 5] $x $bank_y $bank_channel]
set x [expr {$x + $pair_gap}]
set x [place_pair [lindex $banks 6] [lindex $banks 7] $x $bank_y $bank_channel]
set x [expr {$x + $pair_gap}]
set x [place_pair [lindex $indexes 0] [lindex $indexes 1] $x $index_y $index_channel]
set x [expr {$x + $pair_gap}]

# The readout FIFO stacks two pairs, parts 0 and 2 below, 1 and 3 above
set fifo_low  [expr {$band_middle - $fifo_height - $pair_gap / 2}]
set fifo_high [expr {$band_middle + $pair_gap / 2}]
place_pair [lindex $fifos 0] [lindex $fifos 2] $x $fifo_low $fifo_channel
set x [place_pair [lindex $fifos 1] [lindex $fifos 3] $x $fifo_high $fifo_channel]

set east_logic [expr {$core_x1 - $x}]
puts [format "macros: west logic %.2f um, SRAM row %.2f um, east logic %.2f um" $west_logic $row_width $east_logic]
if {$east_logic < $east_logic_least} {
    error [format "macros: %.2f um left east of the readout FIFO, %.2f needed" $east_logic $east_logic_least]
}

write_db $build_dir/macros.odb
