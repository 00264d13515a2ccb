# ============================================================================
# check_floorplan_top.tcl : placed top against its floorplan and scan targets
# ============================================================================
# openroad -exit -no_init scripts/check_floorplan_top.tcl, from the project's
# root. TOP_SETTINGS and TOP_CONFIG may name other settings files, CHECK_DB
# another database and CHECK_CHAINS another chain report.

set findings {}

proc finding {text} {
    lappend ::findings $text
}

proc verdict {} {
    foreach text $::findings {
        puts "FLOORPLAN CHECK FAILED: $text"
    }
    if {[llength $::findings]} {
        puts "check_floorplan_top: [llength $::findings] findings in $::database"
        exit 1
    }
    puts "check_floorplan_top: $::database meets the top's floorplan and scan targets"
}

# A check that can't go on ends here with what it has found
proc stop {text} {
    finding $text
    verdict
}

proc from_env {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# The checks below run again inside a catch, so that an error of the script
# itself also ends in a finding
if {![info exists checking]} {
    set checking 1
    set database "(not read)"
    if {[catch {source [info script]} message]} {
        stop "the check stopped on an error: $message"
    }
    exit 0
}

# ============================================================================
# Settings and database
# ============================================================================
set database      [from_env CHECK_DB "(not read)"]
set settings_file [from_env TOP_SETTINGS flow/rod_top/settings.tcl]
set config_file   [from_env TOP_CONFIG flow/rod_top/config.mk]
foreach file [list $settings_file $config_file] {
    if {![file readable $file]} {
        finding "no settings file $file"
    }
}
if {[llength $findings]} {
    verdict
}
source $settings_file

set config {}
set stream [open $config_file]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set config $name $value
    }
}
close $stream
foreach name {PLATFORM DESIGN_NAME} {
    if {![dict exists $config $name]} {
        finding "$config_file sets no $name"
    }
}

set database [from_env CHECK_DB $build_dir/place.odb]
if {![file readable $database]} {
    stop "no database $database"
}
if {[catch {read_db $database} message]} {
    stop "can't read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$database holds no block"
}
set tech [[ord::get_db] getTech]
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set core [$block getCoreArea]
if {[$block getName] ne $design} {
    finding "the block is [$block getName], not the settings' $design"
}
if {[dict exists $config DESIGN_NAME] && [dict get $config DESIGN_NAME] ne $design} {
    finding "$config_file names [dict get $config DESIGN_NAME], the settings $design"
}

# ============================================================================
# Targets
# ============================================================================
# From the requirements and the specification's floorplan, scan and power
# plan. The SRAM masters come from the settings and their counts from the
# specification.
set band_plan      0.52
set channel_limit  12.0
set port_count     8
set sram_counts    {fakeram_256x128 8 fakeram7_256x32 2 fakeregfile_128x64 4}
set signal_top     M7
set supply_layers  {M8 M9}
set port_chains    {core_clk {0 1 2 3 4 5 6} rx_clk {7}}

# The band may be fuller than the plan by 2 points. Clock tree and hold
# repair may still add up to 10% of the top's cell area (about 430 um2, 1.2
# points of the band) inside the hold-fix budget, and the check also serves
# those later databases.
set band_margin    0.02

# Orientations that keep the SRAM pins on their routing direction
set sram_orientations {R0 MY MX R180}

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc rect_of {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside {inner outer} {
    lassign $inner ix0 iy0 ix1 iy1
    lassign $outer ox0 oy0 ox1 oy1
    return [expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}]
}

proc layer_level {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} {
        finding "no layer $name in the technology"
        return 0
    }
    return [$layer getRoutingLevel]
}

set die_rect [rect_of $die]

# ============================================================================
# Die
# ============================================================================
if {![[$block getDieAreaPolygon] isRect]} {
    finding "the die is not a rectangle"
}
puts "die: [um [$die dx]] x [um [$die dy]] um, core [um [$core dx]] x [um [$core dy]] um"

# ============================================================================
# Ports: number, row, order, orientation
# ============================================================================
# A port's number is the value tied to its port_index pins, and must agree
# with the index in its name.
proc tie_value {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set master [[$driver getInst] getMaster]
        switch [$master getType] {
            CORE_TIEHIGH { return 1 }
            CORE_TIELOW  { return 0 }
        }
    }
    return ""
}

set ports {}
set found_ports 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $port_master} continue
    incr found_ports
    set name [$inst getName]
    set number 0
    set bits 0
    foreach iterm [$inst getITerms] {
        if {![regexp {^port_index\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
        incr bits
        set value [tie_value $iterm]
        if {$value eq ""} {
            finding "$name: port_index\[$bit\] is not tied to a constant"
            set number ""
            break
        }
        set number [expr {$number | ($value << $bit)}]
    }
    if {$bits == 0 || $number eq ""} {
        finding "$name: no port number from its port_index pins"
        continue
    }
    if {![regexp {\[([0-9]+)\\?\][^\[]*$} $name -> index] || $index != $number} {
        finding "$name: port_index is tied to $number, which its name does not give"
    }
    if {[dict exists $ports $number]} {
        finding "$name and [[dict get $ports $number] getName] are both port $number"
    }
    dict set ports $number $inst
}
if {$found_ports != $port_count} {
    finding "$found_ports instances of $port_master, expected $port_count"
}
for {set port 0} {$port < $port_count} {incr port} {
    if {![dict exists $ports $port]} {
        stop "no port $port: the rows and the band can't be measured"
    }
}

set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
for {set port 0} {$port < $port_count} {incr port} {
    set inst [dict get $ports $port]
    set name [$inst getName]
    set box  [rect_of [$inst getBBox]]
    set south [expr {$port < $port_count / 2}]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        finding "port $port ($name) is [$inst getPlacementStatus], not FIRM or fixed"
    }
    set orientation [expr {$south ? "R0" : "R180"}]
    if {[$inst getOrient] ne $orientation} {
        finding "port $port ($name) is [$inst getOrient], not $orientation"
    }
    if {![inside $box $die_rect]} {
        finding "port $port ($name) is not inside the die"
    }
    set centre_y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
    if {$south != ($centre_y < $die_middle_y)} {
        finding "port $port ($name) is in the [expr {$south ? "north" : "south"}] half of the die"
    }
    puts "port $port: $name [$inst getOrient] [$inst getPlacementStatus] at ([um [lindex $box 0]] [um [lindex $box 1]])"
}

# Rows of four, ports 0 to 3 west to east, 4 to 7 east to west
set rows [dict create \
    south [lmap port {0 1 2 3} {dict get $ports $port}] \
    north [lmap port {7 6 5 4} {dict get $ports $port}]]
set channels {}
set columns  {}
dict for {row insts} $rows {
    set base [[[lindex $insts 0] getBBox] yMin]
    set left [$die xMin]
    set previous ""
    foreach inst $insts {
        set box [$inst getBBox]
        if {[$box yMin] != $base} {
            finding "[$inst getName] is [um [expr {[$box yMin] - $base}]] um off the $row row"
        }
        set gap [expr {[$box xMin] - $left}]
        if {$gap < 0} {
            finding "[$inst getName] is not east of [expr {$previous eq "" ? "the die edge" : [$previous getName]}] in the $row row"
        }
        if {$previous eq ""} {
            lappend columns [um $gap]
        } else {
            lappend channels [um $gap]
        }
        if {$gap > round($channel_limit * $dbu)} {
            finding "$row row: [um $gap] um of channel west of [$inst getName], more than $channel_limit um"
        }
        set left [$box xMax]
        set previous $inst
    }
    set gap [expr {[$die xMax] - $left}]
    lappend columns [um $gap]
    if {$gap > round($channel_limit * $dbu)} {
        finding "$row row: [um $gap] um east of [$previous getName], more than $channel_limit um"
    }
}
puts "ports: channels $channels um, end columns $columns um (limit $channel_limit)"

set band_y0 [tcl::mathfunc::max {*}[lmap inst [dict get $rows south] {[$inst getBBox] yMax}]]
set band_y1 [tcl::mathfunc::min {*}[lmap inst [dict get $rows north] {[$inst getBBox] yMin}]]
if {$band_y1 <= $band_y0} {
    stop "the north row does not lie north of the south row"
}
set band_rect [list [$core xMin] $band_y0 [$core xMax] $band_y1]

# ============================================================================
# Band utilization
# ============================================================================
set sram_masters [dict keys $sram_counts]
if {[lsort $macros] ne [lsort $sram_masters]} {
    finding "the settings' SRAMs are {$macros}, the specification's {$sram_masters}"
}

set band_area [expr {double([$core dx]) * ($band_y1 - $band_y0)}]
set filled 0.0
set band_cells 0
set cells 0
set unplaced 0
# Fillers of a finished layout fill every gap and count for nothing
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $port_master || [$master getType] eq "CORE_SPACER"} continue
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    if {![$master isBlock]} {
        incr cells
    }
    lassign [rect_of [$inst getBBox]] x0 y0 x1 y1
    set x0 [expr {max($x0, [$core xMin])}]
    set x1 [expr {min($x1, [$core xMax])}]
    set y0 [expr {max($y0, $band_y0)}]
    set y1 [expr {min($y1, $band_y1)}]
    if {$x1 > $x0 && $y1 > $y0} {
        set filled [expr {$filled + double($x1 - $x0) * ($y1 - $y0)}]
        if {![$master isBlock]} {
            incr band_cells
        }
    }
}
if {$unplaced} {
    finding "$unplaced instances are not placed"
}
set band_utilization [expr {$filled / $band_area}]
puts [format "band: %s x %s um, %d of %d cells and the SRAMs fill %.1f%% (plan %.0f%%, limit %.0f%%)" \
    [um [$core dx]] [um [expr {$band_y1 - $band_y0}]] $band_cells $cells \
    [expr {100 * $band_utilization}] [expr {100 * $band_plan}] [expr {100 * ($band_plan + $band_margin)}]]
if {$band_utilization > $band_plan + $band_margin} {
    finding [format "band utilization %.1f%% is above the plan of %.0f%% plus %.0f points" \
        [expr {100 * $band_utilization}] [expr {100 * $band_plan}] [expr {100 * $band_margin}]]
}

# A band below the plan is allowed only at the height that the tallest SRAM
# and the rows above and below it take: the 84 um banks set it, not the area.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tallest 0
foreach master_name $sram_masters {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        finding "no master $master_name in the database"
        continue
    }
    set tallest [expr {max($tallest, [$master getHeight])}]
}
set band_least [expr {$tallest + 2 * round($band_clearance * $dbu)}]
set band_least [expr {int(ceil(double($band_least) / $row_height)) * $row_height}]
if {$band_utilization < $band_plan && $band_y1 - $band_y0 > $band_least + $row_height} {
    finding "the band is [um [expr {$band_y1 - $band_y0}]] um high at [format %.1f%% [expr {100 * $band_utilization}]], taller than the [um $band_least] um that the SRAMs need"
}
puts "band: least height [um $band_least] um from the tallest SRAM and $band_clearance um of rows above and below"

# ============================================================================
# SRAMs: count, band, grid, pin edge, halo
# ============================================================================
set srams {}
set macros_placed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend macros_placed $inst
    if {[$master getName] eq $port_master} continue
    if {[$master getName] ni $sram_masters} {
        finding "[$inst getName] is a block of master [$master getName], which the plan does not hold"
        continue
    }
    dict lappend srams [$master getName] $inst
}
dict for {master_name count} $sram_counts {
    set found [expr {[dict exists $srams $master_name] ? [llength [dict get $srams $master_name]] : 0}]
    if {$found != $count} {
        finding "$found instances of $master_name, expected $count"
    }
}

set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set least_channel [expr {round(min($bank_channel, $index_channel, $fifo_channel) * $dbu)}]
set halo [expr {round($sram_halo * $dbu)}]

# Tracks of a layer in its preferred direction
set tracks {}
proc layer_tracks {layer} {
    global tracks
    if {![dict exists $tracks $layer]} {
        set grid [$::block findTrackGrid $layer]
        if {$grid eq "NULL"} {
            dict set tracks $layer {}
        } else {
            dict set tracks $layer [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
        }
    }
    return [dict get $tracks $layer]
}

# Per SRAM: keep-out and the strip in front of the pin edge
set areas {}
set facings {}
foreach sram [concat {*}[dict values $srams]] {
    set name [$sram getName]
    set box  [rect_of [$sram getBBox]]
    lassign $box x0 y0 x1 y1
    if {[$sram getPlacementStatus] ni {FIRM LOCKED}} {
        finding "$name is [$sram getPlacementStatus], not FIRM or fixed"
    }
    if {[$sram getOrient] ni $sram_orientations} {
        finding "$name is [$sram getOrient], which turns its pins off their routing direction"
    }
    if {![inside $box $band_rect]} {
        finding "$name ([um $x0] [um $y0] to [um $x1] [um $y1]) is not inside the band"
    }
    lassign [$sram getOrigin] origin_x origin_y
    if {$origin_x % $grid || $origin_y % $grid} {
        finding "$name origin ([um $origin_x] [um $origin_y]) is off the manufacturing grid"
    }
    foreach other $macros_placed {
        if {$other ne $sram && [overlaps $box [rect_of [$other getBBox]]]} {
            finding "$name overlaps [$other getName]"
        }
    }

    # Pin edge: the instance edge that every signal pin touches
    set edges {west 0 east 0 south 0 north 0}
    set pins 0
    set off_track 0
    foreach iterm [$sram getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        incr pins
        lassign [rect_of [$iterm getBBox]] px0 py0 px1 py1
        if {$px0 == $x0} { dict incr edges west }
        if {$px1 == $x1} { dict incr edges east }
        if {$py0 == $y0} { dict incr edges south }
        if {$py1 == $y1} { dict incr edges north }
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        set centre [expr {[$layer getDirection] eq "HORIZONTAL" ? ($py0 + $py1) / 2 : ($px0 + $px1) / 2}]
        if {[lsearch -exact -integer -sorted [layer_tracks $layer] $centre] < 0} {
            incr off_track
        }
    }
    set pin_edge ""
    dict for {edge count} $edges {
        if {$pins > 0 && $count == $pins} {
            set pin_edge $edge
        }
    }
    if {$off_track} {
        finding "$name: $off_track of $pins signal pins are off their layer's tracks"
    }
    if {$pin_edge eq ""} {
        finding "$name: its $pins signal pins do not share one edge"
        continue
    }

    # The gap in front of the pin edge, to the next block or the core edge,
    # must be a logic channel as wide as the narrowest that the plan gives
    switch $pin_edge {
        west  { set front [list [$core xMin] $y0 $x0 $y1] }
        east  { set front [list $x1 $y0 [$core xMax] $y1] }
        south { set front [list $x0 [$core yMin] $x1 $y0] }
        north { set front [list $x0 $y1 $x1 [$core yMax]] }
    }
    set facing "the core edge"
    foreach other $macros_placed {
        if {$other eq $sram} continue
        set near [rect_of [$other getBBox]]
        if {![overlaps $front $near]} continue
        lassign $near nx0 ny0 nx1 ny1
        switch $pin_edge {
            west  { lset front 0 [expr {max([lindex $front 0], $nx1)}] }
            east  { lset front 2 [expr {min([lindex $front 2], $nx0)}] }
            south { lset front 1 [expr {max([lindex $front 1], $ny1)}] }
            north { lset front 3 [expr {min([lindex $front 3], $ny0)}] }
        }
        set facing [$other getName]
    }
    lassign $front fx0 fy0 fx1 fy1
    set gap [expr {$pin_edge in {west east} ? $fx1 - $fx0 : $fy1 - $fy0}]
    if {$gap < $least_channel} {
        finding "$name: its $pin_edge pin edge faces $facing at [um $gap] um, less than a [um $least_channel] um logic channel"
    }
    dict set facings $sram [list $pin_edge $gap]
    dict set areas [list front $sram] $front
    dict set areas [list halo $sram] [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}

# Areas by 10 um column, so that each cell meets only its neighbours
set column [expr {10 * $dbu}]
set by_column {}
dict for {key rect} $areas {
    for {set i [expr {[lindex $rect 0] / $column}]} {$i <= [lindex $rect 2] / $column} {incr i} {
        dict lappend by_column $i $key
    }
}

proc areas_met {box kinds} {
    global areas by_column column
    lassign $box x0 y0 x1 y1
    set keys {}
    for {set i [expr {$x0 / $column}]} {$i <= $x1 / $column} {incr i} {
        if {[dict exists $by_column $i]} {
            lappend keys {*}[dict get $by_column $i]
        }
    }
    set met {}
    foreach key [lsort -unique $keys] {
        if {[lindex $key 0] ni $kinds} continue
        lassign [dict get $areas $key] ax0 ay0 ax1 ay1
        if {$x0 < $ax1 && $ax0 < $x1 && $y0 < $ay1 && $ay0 < $y1} {
            lappend met $key
        }
    }
    return $met
}

# Cells and rows: none in a keep-out, some logic in front of each pin edge
set cells_met {}
set rows_met {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set kinds [expr {[$master getType] eq "CORE_WELLTAP" ? "halo" : "halo front"}]
    foreach key [areas_met [rect_of [$inst getBBox]] $kinds] {
        dict incr cells_met $key
    }
}
foreach row [$block getRows] {
    foreach key [areas_met [rect_of [$row getBBox]] halo] {
        dict incr rows_met $key
    }
}

proc met {table key} {
    return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}

dict for {sram facing} $facings {
    lassign $facing pin_edge gap
    set name [$sram getName]
    set intruders [met $cells_met [list halo $sram]]
    set rows_in   [met $rows_met [list halo $sram]]
    set logic     [met $cells_met [list front $sram]]
    if {$intruders} {
        finding "$name: $intruders cells inside its $sram_halo um halo"
    }
    if {$rows_in} {
        finding "$name: $rows_in placement rows reach into its $sram_halo um halo"
    }
    if {$logic == 0} {
        finding "$name: no logic cell in the [um $gap] um in front of its $pin_edge pin edge"
    }
    set box [$sram getBBox]
    puts [format "sram: %-48s %-4s (%s %s) pins %-5s front %7s um, %4d cells; in the halo %d cells, %d rows" \
        $name [$sram getOrient] [um [$box xMin]] [um [$box yMin]] $pin_edge [um $gap] $logic $intruders $rows_in]
}

# ============================================================================
# Pin sides
# ============================================================================
# Each pin's place: an edge and a span along it, or the southwest corner
# square that port 0 leaves between itself and the two die edges
set port0_box [[dict get $ports 0] getBBox]
proc pin_port {name} {
    if {[regexp {^link_([0-9]+)\[} $name -> link]} {
        return [expr {$link / 4}]
    }
    if {[regexp {^rx_(?:clk|rst_n)_([0-9]+)$} $name -> port]} {
        return $port
    }
    return ""
}

proc pin_target {name} {
    global ports port_count die port0_box
    set port [pin_port $name]
    if {$port ne ""} {
        if {![dict exists $ports $port]} {
            return ""
        }
        set box [[dict get $ports $port] getBBox]
        return [list [expr {$port < $port_count / 2 ? "south" : "north"}] [$box xMin] [$box xMax]]
    }
    if {[regexp {^(ro_|ttc_)} $name]} {
        return [list east [$die yMin] [$die yMax]]
    }
    if {[regexp {^(apb_|scan_|test_mode$)} $name]} {
        return [list west [$die yMin] [$die yMax]]
    }
    if {$name in {core_clk core_rst_n}} {
        return [list corner [$port0_box xMin] [$port0_box yMin]]
    }
    return ""
}

set port_pins 0
foreach mterm [[[ord::get_db] findMaster $port_master] getMTerms] {
    if {[regexp {^(link_|rx_clk$|rx_rst_n$)} [$mterm getName]]} {
        incr port_pins
    }
}

set signal_level [layer_level $signal_top]
set pin_counts {}
set astray {}
set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    set boxes {}
    foreach pin [$bterm getBPins] {
        lappend boxes {*}[$pin getBoxes]
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || ![llength $boxes]} {
        finding "pin $name is not placed"
        continue
    }
    foreach shape $boxes {
        if {[[$shape getTechLayer] getRoutingLevel] > $signal_level} {
            finding "pin $name is on [[$shape getTechLayer] getName], above $signal_top"
        }
    }
    set box [$bterm getBBox]
    set found {}
    if {[$box xMin] == [$die xMin]} { lappend found west }
    if {[$box xMax] == [$die xMax]} { lappend found east }
    if {[$box yMin] == [$die yMin]} { lappend found south }
    if {[$box yMax] == [$die yMax]} { lappend found north }
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set target [pin_target $name]
    if {$target eq ""} {
        finding "pin $name belongs to no pin group of the floorplan"
        continue
    }
    lassign $target edge low high
    dict incr pin_counts $edge
    if {[pin_port $name] ne ""} {
        dict incr pin_counts [pin_port $name]
    }
    if {$edge eq "corner"} {
        # low and high are the corner square's east and north sides
        set at_corner [expr {("west" in $found && $centre_y <= $high) || ("south" in $found && $centre_x <= $low)}]
        if {!$at_corner} {
            incr misplaced
            finding "pin $name at ([um $centre_x] [um $centre_y]) is not at the southwest corner, beside port 0"
        }
        puts "pin $name: [lindex $found 0] edge at ([um $centre_x] [um $centre_y]) um"
        continue
    }
    set along [expr {$edge in {north south} ? $centre_x : $centre_y}]
    if {$edge ni $found} {
        incr misplaced
        finding "pin $name is on the [expr {[llength $found] ? [join $found /] : "no"}] edge, not the $edge edge"
    } elseif {$along < $low || $along > $high} {
        incr misplaced
        dict lappend astray "$edge [um $low] [um $high]" "$name ([um $along])"
    }
}
dict for {span names} $astray {
    lassign $span edge low high
    finding "[llength $names] pins on the $edge edge are not over their port ($low to $high um): [lrange $names 0 4]"
}
for {set port 0} {$port < $port_count} {incr port} {
    set found [expr {[dict exists $pin_counts $port] ? [dict get $pin_counts $port] : 0}]
    if {$found != $port_pins} {
        finding "port $port has $found link and rx pins at the top, its master $port_pins"
    }
}
foreach edge {south north east west corner} {
    if {![dict exists $pin_counts $edge]} {
        finding "no pin belongs on the $edge edge"
    }
}
puts "pins: $signal_pins signal pins, [join [lmap edge {south north east west corner} {string cat $edge " " [expr {[dict exists $pin_counts $edge] ? [dict get $pin_counts $edge] : 0}]}] {, }], $misplaced misplaced"

# ============================================================================
# Routing layers
# ============================================================================
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
    if {![regexp {^M[0-9]+-(M[0-9]+)$} $range -> highest]} {
        finding "the $kind layers \"$range\" in the settings are not a range"
    } elseif {$kind eq "signal" && $highest ne $signal_top} {
        finding "the flow routes signals up to $highest, not $signal_top"
    } elseif {[layer_level $highest] > $signal_level} {
        finding "the flow routes the clock up to $highest, above $signal_top"
    }
}
foreach name {MAX_ROUTING_LAYER MAX_CLK_ROUTING_LAYER} {
    if {[dict exists $config $name] && [layer_level [dict get $config $name]] > $signal_level} {
        finding "$config_file sets $name to [dict get $config $name], above $signal_top"
    }
}

set routed 0
set high_nets 0
set decoder [odb::dbWireDecoder]
set segments [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set wire [$net getWire]
    if {!$supply && $wire ne "NULL"} {
        incr routed
        $decoder begin $wire
        while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$step in $segments && [[$decoder getLayer] getRoutingLevel] > $signal_level} {
                incr high_nets
                break
            }
        }
    }
    if {!$supply && [llength [$net getSWires]]} {
        finding "signal net [$net getName] has special wires"
    }
}
if {$high_nets} {
    finding "$high_nets signal nets are routed above $signal_top"
}

# Straps of each supply on M8 and M9 at the settings' mesh pitch, and
# supply pins on those layers only
set mesh [expr {round($mesh_pitch * $dbu)}]
set strap_counts {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        finding "no supply net $net_name"
        continue
    }
    foreach layer_name $supply_layers {
        set layer [$tech findLayer $layer_name]
        set centres {}
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
                lappend centres [expr {[$layer getDirection] eq "HORIZONTAL" ? ([$wire yMin] + [$wire yMax]) / 2 : ([$wire xMin] + [$wire xMax]) / 2}]
            }
        }
        set centres [lsort -integer -unique $centres]
        lappend strap_counts "$net_name $layer_name [llength $centres]"
        if {[llength $centres] < 2} {
            finding "$net_name has [llength $centres] straps on $layer_name"
            continue
        }
        set steps [lsort -integer -unique [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] {expr {$b - $a}}]]
        if {$steps ne [list $mesh]} {
            finding "$net_name straps on $layer_name are [join [lmap step $steps {um $step}] {, }] um apart, not $mesh_pitch"
        }
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                dict set pin_layers [[$shape getTechLayer] getName] 1
            }
        }
    }
    if {![dict size $pin_layers]} {
        finding "$net_name has no supply pins"
    }
    foreach layer_name [dict keys $pin_layers] {
        if {$layer_name ni $supply_layers} {
            finding "$net_name has supply pins on $layer_name, not on $supply_layers"
        }
    }
}
puts "layers: signals and clock up to $signal_top in the settings ($signal_layers, $clock_layers),\
$routed signal nets routed, straps [join $strap_counts {, }]"

# ============================================================================
# Scan: tracing helpers
# ============================================================================
proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Loads of a net, across buffers: instance pins and the top's output pins
proc sinks {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list pin [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[sinks [$output getNet]]
                }
            }
        } else {
            lappend found [list iterm $iterm]
        }
    }
    return $found
}

# The top clock pin that reaches a clock net through gates and buffers
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set next [[$inst findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

proc describe {sink} {
    lassign $sink kind object
    if {$kind eq "pin"} {
        return "pin $object"
    }
    return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

proc iterm_net {inst pin} {
    set iterm [$inst findITerm $pin]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# Every pin that the scan enable reaches
set scan_enable {}
set scan_en_bterm [$block findBTerm scan_en]
if {$scan_en_bterm eq "NULL" || [$scan_en_bterm getNet] eq "NULL"} {
    finding "no connected scan_en pin"
} else {
    foreach sink [sinks [$scan_en_bterm getNet]] {
        if {[lindex $sink 0] eq "iterm"} {
            dict set scan_enable [lindex $sink 1] 1
        }
    }
}

# ============================================================================
# Scan: chains through the ports
# ============================================================================
# The data chain gives the port order: each port's down_valid must reach the
# next port's up_valid.
set port_of {}
dict for {port inst} $ports {
    dict set port_of $inst $port
}
for {set port 0} {$port < $port_count} {incr port} {
    set inst [dict get $ports $port]
    set next ""
    set net [iterm_net $inst down_valid]
    if {$net ne "NULL"} {
        foreach sink [sinks $net] {
            lassign $sink kind iterm
            if {$kind eq "iterm" && [[$iterm getMTerm] getName] eq "up_valid" && [dict exists $port_of [$iterm getInst]]} {
                set next [dict get $port_of [$iterm getInst]]
            }
        }
    }
    set expected [expr {$port < $port_count - 1 ? $port + 1 : ""}]
    if {$next ne $expected} {
        finding "port $port's down_valid reaches [expr {$next eq "" ? "no port" : "port $next"}], not [expr {$expected eq "" ? "the chain sink" : "port $expected"}]"
    }
}

# The port's own Liberty view shows its exit latch: scan_out[k] is launched
# by the falling edge of the chain's clock
set port_lib [dict get $port_libs slow]
set port_cell ""
if {![file readable $port_lib]} {
    finding "no port view $port_lib: the ports' exit latches can't be checked"
} elseif {[catch {read_liberty $port_lib} message]} {
    finding "can't read $port_lib: $message"
} else {
    set port_cell [get_lib_cells -quiet */$port_master]
    if {$port_cell eq ""} {
        finding "$port_lib holds no cell $port_master"
    }
}

proc port_arcs {to_pin} {
    set arcs {}
    foreach arc_set [$::port_cell timing_arc_sets] {
        if {[[$arc_set to] name] ne $to_pin} continue
        set edges [lsort -unique [lmap arc [$arc_set timing_arcs] {$arc from_edge_name}]]
        lappend arcs [list [[$arc_set from] name] [$arc_set role] $edges]
    }
    return $arcs
}

set port_chain_count 0
dict for {clock chains} $port_chains {
    foreach chain $chains {
        incr port_chain_count
        set in_pin  "scan_in\[$chain\]"
        set out_pin "scan_out\[$chain\]"
        set roots {}

        if {$port_cell ne ""} {
            set arcs [port_arcs $out_pin]
            set launch [lsearch -all -inline -index 0 $arcs $clock]
            if {![llength $arcs] || [llength $launch] != [llength $arcs] || [lsort -unique [lmap arc $launch {lindex $arc 2}]] ne "fall"} {
                finding "chain $chain: the port's $out_pin is not launched by the falling edge of $clock alone (no exit latch): $arcs"
            }
            if {![llength [lsearch -all -inline -index 0 [port_arcs $in_pin] $clock]]} {
                finding "chain $chain: the port's $in_pin is not captured by $clock"
            }
        }

        # scan_in pin, port 0, port 1, ... port 7, scan_out pin
        set bterm [$block findBTerm $in_pin]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            finding "chain $chain: no connected $in_pin pin"
            continue
        }
        set net [$bterm getNet]
        set from "pin $in_pin"
        for {set port 0} {$port <= $port_count} {incr port} {
            if {$port < $port_count} {
                set inst [dict get $ports $port]
                set expected [list iterm [$inst findITerm $in_pin]]
            } else {
                set expected [list pin $out_pin]
            }
            set found [sinks $net]
            if {$found ne [list $expected]} {
                finding "chain $chain: $from reaches [expr {[llength $found] ? [join [lmap sink $found {describe $sink}] {, }] : "nothing"}], not [describe $expected] alone"
                break
            }
            if {$port == $port_count} break
            lappend roots [clock_root [iterm_net $inst $clock]]
            set net [iterm_net $inst $out_pin]
            set from "[$inst getName]/$out_pin"
            if {$net eq "NULL"} {
                finding "chain $chain: $from is unconnected"
                break
            }
        }
        set expected_roots {}
        for {set port 0} {$port < $port_count} {incr port} {
            lappend expected_roots [expr {$clock eq "rx_clk" ? "rx_clk_$port" : $clock}]
        }
        if {$roots ne [lrange $expected_roots 0 [expr {[llength $roots] - 1}]]} {
            finding "chain $chain: the ports' $clock pins come from {$roots}, not {$expected_roots}"
        }
        puts "chain $chain: $clock, through the $port_count ports in chain order, clocks [lsort -unique $roots]"
    }
}

# ============================================================================
# Scan: the top's own chains
# ============================================================================
set chain_report [from_env CHECK_CHAINS $build_dir/scan_chains.txt]
set reported {}
if {![file readable $chain_report]} {
    finding "no chain report $chain_report"
} else {
    set stream [open $chain_report]
    foreach line [split [read $stream] "\n"] {
        if {$line eq ""} continue
        if {![regexp {^([0-9]+) (\S+)$} $line -> chain flop]} {
            finding "$chain_report: unparsed line \"$line\""
            continue
        }
        dict lappend reported $chain $flop
    }
    close $stream
}

proc synchronizer_first_stage {name} {
    return [regexp {(^|\.)stage1(\\?\[|\$|$)} $name]
}

set latch_family [regsub {x[0-9p]+_ASAP7.*$} $lockup_master {}]
set on_chain {}
set lockups {}
set top_chain_count 0
dict for {clock chains} $scan_chains {
    foreach chain $chains {
        incr top_chain_count
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            finding "chain $chain: no connected scan_in\[$chain\] pin"
            continue
        }
        set net [$bterm getNet]
        set order {}
        set last "scan_in\[$chain\]"
        set latch ""
        while {1} {
            set next {}
            foreach sink [sinks $net] {
                lassign $sink kind iterm
                if {$kind ne "iterm"} continue
                set pin [[$iterm getMTerm] getName]
                set master [[[$iterm getInst] getMaster] getName]
                if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match $latch_family* $master])} {
                    lappend next [$iterm getInst]
                }
            }
            if {[llength $next] != 1} {
                finding "chain $chain: [llength $next] scan loads after $last"
                break
            }
            set inst [lindex $next 0]
            set name [$inst getName]
            if {[string match $latch_family* [[$inst getMaster] getName]]} {
                set latch $inst
                break
            }
            if {[dict exists $on_chain $name]} {
                finding "chain $chain: $name is on chain [dict get $on_chain $name] already"
                break
            }
            dict set on_chain $name $chain
            lappend order $name
            set root [clock_root [iterm_net $inst CLK]]
            if {$root ne $clock} {
                finding "chain $chain: $name is clocked by [expr {$root eq "" ? "no top clock" : $root}], not $clock"
            }
            set last $name
            set net [iterm_net $inst QN]
            if {$net eq "NULL"} {
                finding "chain $chain: $name drives nothing from QN"
                break
            }
        }
        if {![llength $order]} {
            finding "chain $chain: no scan flop between scan_in\[$chain\] and its end"
        }
        if {$latch ne ""} {
            dict set lockups [$latch getName] $chain
            set root [clock_root [iterm_net $latch CLK]]
            if {$root ne $clock} {
                finding "chain $chain: lockup latch [$latch getName] is clocked by [expr {$root eq "" ? "no top clock" : $root}], not $clock"
            }
            set net [iterm_net $latch Q]
            set found [expr {$net eq "NULL" ? {} : [sinks $net]}]
            if {$found ne [list [list pin "scan_out\[$chain\]"]]} {
                finding "chain $chain: lockup latch [$latch getName] reaches [join [lmap sink $found {describe $sink}] {, }], not pin scan_out\[$chain\] alone"
            }
        } else {
            finding "chain $chain: no lockup latch before scan_out\[$chain\]"
        }
        if {[llength $order] && [synchronizer_first_stage [lindex $order end]]} {
            finding "chain $chain ends on a synchronizer's first stage, [lindex $order end]"
        }
        if {[dict exists $reported $chain]} {
            if {[dict get $reported $chain] ne $order} {
                finding "chain $chain: the traced order of [llength $order] flops differs from the [llength [dict get $reported $chain]] in $chain_report"
            }
        } else {
            finding "chain $chain is not in $chain_report"
        }
        puts "chain $chain: $clock, [llength $order] scan flops, ends at [lindex $order end] and [expr {$latch eq "" ? "no latch" : [$latch getName]}]"
    }
}

# Every scan pin belongs to a chain that was traced
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(?:in|out)\[([0-9]+)\]$} [$bterm getName] -> chain]} {
        if {$chain ni [concat {*}[dict values $port_chains] {*}[dict values $scan_chains]]} {
            finding "pin [$bterm getName] belongs to no chain of the plan"
        }
    }
}

# ============================================================================
# Scan: every top flop on a chain, every clock gate on scan_en
# ============================================================================
set scan_flops 0
set gates 0
set unchained {}
set unenabled {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match SDF* $master]} {
        incr scan_flops
        if {![dict exists $on_chain $name]} {
            lappend unchained $name
        }
        if {![dict exists $scan_enable [$inst findITerm SE]]} {
            lappend unenabled $name
        }
    } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master]} {
        if {![dict exists $lockups $name]} {
            finding "$name ($master) is a flop or latch outside the scan chains"
        }
    } elseif {[string match ICG* $master]} {
        incr gates
        if {![dict exists $scan_enable [$inst findITerm SE]]} {
            finding "clock gate $name: SE is not on scan_en"
        }
    }
}
if {[llength $unchained]} {
    finding "[llength $unchained] scan flops are on no chain: [lrange $unchained 0 4]"
}
if {[llength $unenabled]} {
    finding "[llength $unenabled] scan flops have SE off scan_en: [lrange $unenabled 0 4]"
}
if {$scan_flops == 0} {
    finding "no scan flop at the top"
}
if {$gates == 0} {
    finding "no clock gate at the top"
}
puts "scan: $port_chain_count chains through the ports, $top_chain_count top chains, $scan_flops scan flops,\
[dict size $on_chain] on chains, [dict size $lockups] lockup latches, $gates clock gates on scan_en"

# ============================================================================
# Verdict
# ============================================================================
verdict
