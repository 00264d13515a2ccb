# ============================================================================
# check_floorplan.tcl : placed block against its floorplan and scan targets
# ============================================================================
# openroad -exit scripts/check_floorplan.tcl, from the project's root, with
# LEVEL_SETTINGS naming the level's settings.tcl (default the port) and
# CHECK_DB the database (default the level's placed.odb). Any finding, or a
# check that can't run, ends the session with an error.

set settings [expr {[info exists ::env(LEVEL_SETTINGS)] ? $::env(LEVEL_SETTINGS) : "flow/rod_port/settings.tcl"}]
source $settings
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/placed.odb"}]
if {![file exists $database]} {
    error "check_floorplan: no database $database"
}
read_db $database

set block    [ord::get_db_block]
set tech     [[ord::get_db] getTech]
set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set die      [$block getDieArea]
set findings {}

proc um {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

# ============================================================================
# Utilization: cells, taps and macros over the core
# ============================================================================
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set placed_utilization [expr {$cell_area / $core_area}]

# On a routed database the figure is the routed density, reported beside the
# placed check and not held to the target
set utilization_held [expr {![info exists ::env(CHECK_ROUTED)] || !$::env(CHECK_ROUTED)}]
if {!$utilization_held} {
    puts [format "routed density: %.1f%% (not held; target %.1f%% on the placed design)" \
        [expr {100 * $placed_utilization}] [expr {100 * $utilization}]]
} else {
    puts [format "utilization: %.1f%% (target %.1f%%)" [expr {100 * $placed_utilization}] [expr {100 * $utilization}]]
}
if {$utilization_held && abs($placed_utilization - $utilization) > $utilization_slack} {
    lappend findings [format "utilization %.1f%% is more than %.0f points from %.0f%%" \
        [expr {100 * $placed_utilization}] [expr {100 * $utilization_slack}] [expr {100 * $utilization}]]
}

# ============================================================================
# SRAM: orientation, wall, grid, halo and pin room
# ============================================================================
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}
if {[llength $srams] != 1} {
    lappend findings "expected one $sram_master, found [llength $srams]"
}
foreach sram $srams {
    set name [$sram getName]
    set box  [$sram getBBox]
    if {[$sram getOrient] ne $sram_orientation} {
        lappend findings "$name is [$sram getOrient], not $sram_orientation (pins away from the logic)"
    }
    set against [dict get {east xMax west xMin} $sram_wall]
    if {[$box $against] != [$core $against]} {
        lappend findings "$name is not against the $sram_wall wall of the core ([um [$box $against]] um, wall at [um [$core $against]] um)"
    }
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    lassign [$sram getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend findings "$name origin ([um $x] [um $y]) is off the manufacturing grid"
    }
    puts "sram: $name [$sram getOrient] at ([um [$box xMin]] [um [$box yMin]]) to ([um [$box xMax]] [um [$box yMax]]) um"

    # Halo, and no cell inside it
    set halo [$sram getHalo]
    if {$halo eq "NULL"} {
        lappend findings "$name has no halo"
        continue
    }
    set keep_out [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                       [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    if {[$halo xMin] < round($sram_halo * $dbu)} {
        lappend findings "$name halo [um [$halo xMin]] um is under $sram_halo um"
    }
    lassign $keep_out left bottom right top
    set intruders 0
    foreach inst [$block getInsts] {
        if {$inst eq $sram} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < $right && $left < [$cell xMax] && [$cell yMin] < $top && $bottom < [$cell yMax]} {
            incr intruders
        }
    }
    if {$intruders} {
        lappend findings "$intruders cells inside the halo of $name"
    }

    # Room for hold buffers at the pin edge, kept by a soft blockage
    set room 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$blockage isSoft] && [$area xMax] == [$box xMin] - [$halo xMin]
            && [$area getDX] >= round($sram_pin_room * $dbu)} {
            set room 1
        }
    }
    if {!$room} {
        lappend findings "$name has no $sram_pin_room um of room for hold buffers at its pin edge"
    }
}

# ============================================================================
# Pin sides
# ============================================================================
proc edge_of {bterm} {
    global die
    set box [$bterm getBBox]
    set distances [list \
        west  [expr {[$box xMin] - [$die xMin]}] \
        east  [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}]]
    set nearest ""
    dict for {edge distance} $distances {
        if {$nearest eq "" || $distance < [dict get $distances $nearest]} {
            set nearest $edge
        }
    }
    return $nearest
}

set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend findings "pin $name is not placed"
        continue
    }
    foreach {pattern edge} $pin_edges {
        if {[string match $pattern $name]} break
    }
    set found [edge_of $bterm]
    if {$found ne $edge} {
        incr misplaced
        lappend findings "pin $name is on the $found edge, not the $edge edge"
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {[[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
                lappend findings "pin $name is on $layer, above $top_signal_layer"
            }
        }
    }
}
foreach {name edge} $centred_pins {
    set box [[$block findBTerm $name] getBBox]
    set middle [expr {($edge in {north south}) ? ([$die xMin] + [$die xMax]) / 2 : ([$die yMin] + [$die yMax]) / 2}]
    set at [expr {($edge in {north south}) ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    if {abs($at - $middle) > $dbu} {
        lappend findings "pin $name is [um [expr {$at - $middle}]] um from the middle of the $edge edge"
    }
}
puts "pins: $signal_pins signal pins, $misplaced on a wrong edge"

# ============================================================================
# Routing layers
# ============================================================================
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high_wires 0
set decoder [odb::dbWireDecoder]
set segments [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step in $segments && [[$decoder getLayer] getRoutingLevel] > $top_level} {
            incr high_wires
            break
        }
    }
}
if {$high_wires} {
    lappend findings "$high_wires signal nets are routed above $top_signal_layer"
}
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            dict set supply_layers [[$shape getTechLayer] getName] 1
        }
    }
}
if {[dict keys $supply_layers] ne [list $supply_pin_layer]} {
    lappend findings "supply pins are on [dict keys $supply_layers], not $supply_pin_layer alone"
}
puts "layers: signal pins and wires up to $top_signal_layer, supply pins on [dict keys $supply_layers]"

# ============================================================================
# Scan chains
# ============================================================================
# Each chain is traced from its scan_in pin through SI and QN, across any
# buffers, to the lockup latch that drives its scan_out pin.
proc loads_through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[loads_through_buffers [$output getNet]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc clock_root {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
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

set on_chain {}
dict for {port chains} $scan_chains {
    foreach chain $chains {
        set scan_in [$block findBTerm scan_in\[$chain\]]
        if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
            lappend findings "chain $chain: scan_in\[$chain\] is missing or unconnected"
            continue
        }
        set net [$scan_in getNet]
        set length 0
        set last ""
        set ended 0
        while {!$ended} {
            set next {}
            foreach iterm [loads_through_buffers $net] {
                set pin [[$iterm getMTerm] getName]
                set master [[[$iterm getInst] getMaster] getName]
                if {($pin eq "SI" && [regexp {^SDF} $master]) || ($pin eq "D" && [string match DLL* $master])} {
                    lappend next $iterm
                }
            }
            if {[llength $next] != 1} {
                lappend findings "chain $chain: [llength $next] scan loads after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
                break
            }
            set inst [[lindex $next 0] getInst]
            if {[string match DLL* [[$inst getMaster] getName]]} {
                set ended 1
                if {[clock_root [[$inst findITerm CLK] getNet]] ne $port} {
                    lappend findings "chain $chain: lockup latch [$inst getName] is not on $port"
                }
                set driven [expr {[llength [[[$inst findITerm Q] getNet] getBTerms]] ? [[lindex [[[$inst findITerm Q] getNet] getBTerms] 0] getName] : ""}]
                if {$driven ne "scan_out\[$chain\]"} {
                    # The latch may reach the pin through a string of
                    # buffers (the port buffer and the ECO's repeaters)
                    set driven ""
                    set nets [list [[$inst findITerm Q] getNet]]
                    for {set depth 0} {$depth < 8 && $driven eq "" && [llength $nets]} {incr depth} {
                        set further {}
                        foreach net $nets {
                            foreach iterm [$net getITerms] {
                                if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} continue
                                foreach output [[$iterm getInst] getITerms] {
                                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                                    if {[llength [[$output getNet] getBTerms]]} {
                                        set driven [[lindex [[$output getNet] getBTerms] 0] getName]
                                    } else {
                                        lappend further [$output getNet]
                                    }
                                }
                            }
                        }
                        set nets $further
                    }
                }
                if {$driven ne "scan_out\[$chain\]"} {
                    lappend findings "chain $chain: lockup latch [$inst getName] does not drive scan_out\[$chain\]"
                }
                set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
                set drivers [llength [lsearch -all [lmap iterm [$out_net getITerms] {$iterm isOutputSignal}] 1]]
                if {$drivers != 1} {
                    lappend findings "chain $chain: scan_out\[$chain\] has $drivers drivers"
                }
                break
            }
            if {[dict exists $on_chain [$inst getName]]} {
                lappend findings "chain $chain: [$inst getName] is on a chain twice"
                break
            }
            dict set on_chain [$inst getName] $chain
            if {[clock_root [[$inst findITerm CLK] getNet]] ne $port} {
                lappend findings "chain $chain: [$inst getName] is not clocked by $port"
            }
            incr length
            set last $inst
            set net [[$inst findITerm QN] getNet]
        }
        if {$last ne "" && [string match *stage1* [$last getName]]} {
            lappend findings "chain $chain ends on a synchronizer's first stage, [$last getName]"
        }
        puts "chain $chain: $port, $length scan flops"
    }
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
        lappend findings "scan flop [$inst getName] is on no chain"
    }
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        lappend findings "[$inst getName] is not a scan flop"
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
        lappend findings "[$inst getName] ([[$inst getMaster] getName]) is not a scan flop"
    }
}
puts "scan: $scan_flops scan flops, [dict size $on_chain] on chains"

# ============================================================================
# Verdict
# ============================================================================
foreach finding [lrange $findings 0 49] {
    puts "FLOORPLAN CHECK FAILED: $finding"
}
if {[llength $findings]} {
    error "check_floorplan: [llength $findings] findings in $database"
}
puts "check_floorplan: $database meets its floorplan and scan targets"
