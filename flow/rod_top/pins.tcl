# ============================================================================
# pins.tcl : top pins by edge, facing the ports they serve
# ============================================================================
source flow/rod_top/settings.tcl
source flow/common/load.tcl
source flow/rod_top/query.tcl

read_db $build_dir/macros.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

set tech [[ord::get_db] getTech]
set horizontal_layer [$tech findLayer $pin_layer_horizontal]
set vertical_layer   [$tech findLayer $pin_layer_vertical]
set track_grid_y   [[$block findTrackGrid $horizontal_layer] getGridY]
set track_offset_y [expr {[lindex $track_grid_y 0] / double($dbu)}]
set track_pitch_y  [expr {([lindex $track_grid_y 1] - [lindex $track_grid_y 0]) / double($dbu)}]
set pin_length 0.192

set placed_pins {}

proc pin_on_edge {name edge position} {
    global pin_layer_horizontal pin_layer_vertical pin_length die_x1 die_y1 placed_pins
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
        error "pins: no top pin $name"
    }
    switch $edge {
        south {place_pin -pin_name $name -layer $pin_layer_vertical -location [list $position 0] -pin_size [list 0.024 $pin_length] -force_to_die_boundary}
        north {place_pin -pin_name $name -layer $pin_layer_vertical -location [list $position $die_y1] -pin_size [list 0.024 $pin_length] -force_to_die_boundary}
        west  {place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $position] -pin_size [list $pin_length 0.024] -force_to_die_boundary}
        east  {place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $die_x1 $position] -pin_size [list $pin_length 0.024] -force_to_die_boundary}
    }
    lappend placed_pins $name
}

# Centre of a port pin in um
proc port_pin_xy {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "pins: [$inst getName] has no pin $pin"
    }
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Pins spread evenly over a stretch of a west or east edge, on M4 tracks
proc pins_along {edge names low high} {
    global track_offset_y track_pitch_y
    set count [llength $names]
    set step [expr {($high - $low) / $count}]
    set step [expr {max(1, floor($step / $track_pitch_y)) * $track_pitch_y}]
    set start [expr {($low + $high) / 2 - $step * ($count - 1) / 2.0}]
    set track [expr {round(($start - $track_offset_y) / $track_pitch_y)}]
    set tracks_per_step [expr {round($step / $track_pitch_y)}]
    foreach name $names {
        pin_on_edge $name $edge [expr {$track_offset_y + $track * $track_pitch_y}]
        incr track $tracks_per_step
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set ports [instances_by_index $port_master 8]

set band_y0 [expr {[[[lindex $ports 0] getBBox] yMax] / double($dbu)}]
set band_y1 [expr {[[[lindex $ports 4] getBBox] yMin] / double($dbu)}]

# ============================================================================
# Links, rx clocks and rx resets: outer edge, facing the port's own pins
# ============================================================================
foreach inst $ports port {0 1 2 3 4 5 6 7} {
    set edge [expr {$port < 4 ? "south" : "north"}]
    foreach link {0 1 2 3} {
        foreach bit [bus link_$link 33] top_bit [bus link_[expr {4 * $port + $link}] 33] {
            pin_on_edge $top_bit $edge [lindex [port_pin_xy $inst $bit] 0]
        }
    }
    pin_on_edge rx_clk_$port   $edge [lindex [port_pin_xy $inst rx_clk] 0]
    pin_on_edge rx_rst_n_$port $edge [lindex [port_pin_xy $inst rx_rst_n] 0]
}

# ============================================================================
# Scan chains through the ports: west edge, level with port 0 and port 7
# ============================================================================
# Chains 0 to 7 enter at port 0's upstream edge and leave at port 7's
# downstream edge, which both face west.
for {set chain 0} {$chain < 8} {incr chain} {
    pin_on_edge "scan_in\[$chain\]"  west [lindex [port_pin_xy [lindex $ports 0] "scan_in\[$chain\]"] 1]
    pin_on_edge "scan_out\[$chain\]" west [lindex [port_pin_xy [lindex $ports 7] "scan_out\[$chain\]"] 1]
}

# ============================================================================
# Core clock and reset: southwest corner, beside the PLL
# ============================================================================
pin_on_edge core_clk   west [expr {$track_offset_y + 40 * $track_pitch_y}]
pin_on_edge core_rst_n west [expr {$track_offset_y + 48 * $track_pitch_y}]

# ============================================================================
# APB and test: west edge of the band
# ============================================================================
set west_pins [concat \
    apb_clk apb_rst_n apb_psel apb_penable apb_pwrite \
    [bus apb_paddr 12] [bus apb_pwdata 32] [bus apb_prdata 32] apb_pready apb_pslverr \
    scan_en test_mode [bus scan_in 12] [bus scan_out 12]]
set west_pins [lmap name $west_pins {if {$name in $placed_pins} continue; set name}]
pins_along west $west_pins $band_y0 $band_y1

# ============================================================================
# Readout and timing: east edge of the band
# ============================================================================
set east_pins [concat \
    [lreverse [bus ro_data 256]] ro_eop ro_sop ro_valid ro_ready ro_rst_n ro_clk \
    ttc_clk ttc_rst_n ttc_bunch_marker ttc_orbit_reset ttc_spy_command]
pins_along east $east_pins $band_y0 $band_y1

# ============================================================================
# Every pin placed
# ============================================================================
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getName] ni $placed_pins} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "pins: [llength $missing] pins have no place: [lrange $missing 0 9]"
}
puts "pins: [llength $placed_pins] pins placed"

write_db $build_dir/pins.odb
