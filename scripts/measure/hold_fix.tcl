# ============================================================================
# hold_fix.tcl : hold-fix cells of one level by clock pair
# ============================================================================
# Run by openroad on a level's database. Hold-fix cells are those that the
# resizer added for hold, known by name (hold12, cts_hold7, route_hold3,
# eco_post_shift_hold5: the stage's prefix may hold underscores), and any
# delay cell (HB*), which the flow takes for hold only. The ECOs' own
# insert_buffer cells (clock pin, clock slew and input buffers) are not
# hold fixes.
# A cell on a scan chain's connection counts for that chain and hop, any
# other for the clock pair of the worst hold path through it in the level's
# flow SDC, which is the one that its repair used.
source scripts/measure/flat_load.tcl
set script hold_fix

set level [measure_setting MEASURE_LEVEL rod_port]
set db    [measure_setting MEASURE_DB build/$level/final.odb]
set sdc   constraints/$level.flow.sdc

if {$level ni {rod_port rod_top}} {
    measure_fail $script "level $level is not rod_port or rod_top"
}
set budget [dict get {rod_port 8.0 rod_top 10.0} $level]
set inputs [list $db $sdc]
if {$level eq "rod_top"} {
    set port_lib $port_views/rod_port_fast.lib
    lappend inputs $port_lib
}
foreach path $inputs {
    if {![file readable $path]} {
        measure_fail $script "$path is missing"
    }
}

# Hold paths at the fast corner; no parasitics, since only their clocks count
read_corner_libraries FF
if {$level eq "rod_top"} {
    read_liberty $port_lib
}
read_db $db
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    measure_fail $script "$db holds no $level"
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Standard cells and hold-fix cells
# ============================================================================
# Standard-cell area leaves out fillers, decaps and taps
set units [$block getDbUnitsPerMicron]
proc cell_area {inst} {
    global units
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
}

set cell_area_total 0.0
set hold_cells {}
set unnamed_delay_cells 0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set cell_area_total [expr {$cell_area_total + [cell_area $inst]}]
    if {[regexp {(?:^|/)(?:[a-z0-9_]+_)?hold[0-9]+$} [$inst getName]]} {
        lappend hold_cells $inst
    } elseif {[string match HB* [[$inst getMaster] getName]]} {
        lappend hold_cells $inst
        incr unnamed_delay_cells
    }
}
if {$cell_area_total == 0.0} {
    measure_fail $script "$db has no standard cell"
}

# ============================================================================
# Scan segments
# ============================================================================
# Each chain is walked back from its scan_out pin through buffers, lockup
# latches (by D) and flops (by SI) to its scan_in pin. At the top a chain also runs
# through the ports, from scan_in to scan_out of each.
proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

# A hop runs between neighbouring scan elements: pins, ports, lockup
# latches and flops, a flop held as flop:UNIT
proc flop_element {name} {
    regexp {^([^/.]+)} [string map {\\ ""} $name] -> unit
    return flop:$unit
}

set chain_of {}
set hop_of {}
set chain_flops {}
set chains_walked {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
        continue
    }
    dict set chains_walked $chain 0
    set end "scan_out"
    set walked {}
    set net [$bterm getNet]
    set visited {}
    while 1 {
        if {$net eq "NULL"} {
            measure_fail $script "chain $chain is open"
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            measure_fail $script "chain $chain: net [$net getName] has no driver"
        }
        set start ""
        if {[string match *dbBTerm* $driver]} {
            if {[$driver getName] ne "scan_in\[$chain\]"} {
                measure_fail $script "chain $chain starts at [$driver getName]"
            }
            set start "scan_in"
        } else {
            set inst [$driver getInst]
            if {[dict exists $visited [$inst getName]]} {
                measure_fail $script "chain $chain loops at [$inst getName]"
            }
            dict set visited [$inst getName] 1
            set master [$inst getMaster]
            if {[$master isBlock]} {
                # The database keeps the brackets of the instance name escaped
                if {![regexp {^g_port\\?\[(\d)\\?\]\.u_port$} [$inst getName] -> port]} {
                    measure_fail $script "chain $chain runs through [$inst getName]"
                }
                set start "port $port"
                set next [$inst findITerm "scan_in\[$chain\]"]
            } elseif {[string match SDF* [$master getName]]} {
                dict lappend chain_flops $chain [$inst getName]
                dict incr chains_walked $chain
                set start [flop_element [$inst getName]]
                set next [$inst findITerm SI]
            } elseif {[regexp {^(DLL|DHL)} [$master getName]]} {
                set start "lockup latch"
                set next [$inst findITerm D]
            } elseif {[llength [signal_inputs $inst]] == 1} {
                lappend walked $inst
                set next [lindex [signal_inputs $inst] 0]
            } else {
                measure_fail $script "chain $chain: no scan connection through [$inst getName] ([$master getName])"
            }
        }
        if {$start ne ""} {
            foreach cell $walked {
                dict set chain_of [$cell getName] $chain
                dict set hop_of [$cell getName] "$start to $end"
            }
            set walked {}
            set end $start
            if {$start eq "scan_in"} {
                break
            }
        }
        set net [$next getNet]
    }
}
if {![dict size $chain_flops]} {
    measure_fail $script "no scan flop on any chain of $db"
}

# Each port chain is named by the clock of its flops
set chain_clocks {}
dict for {chain flops} $chain_flops {
    set clocks [get_property [get_pins [lindex $flops 0]/CLK] clocks]
    dict set chain_clocks $chain [join [lmap clock $clocks {get_name $clock}] ,]
}

# ============================================================================
# Clock pairs
# ============================================================================
# The endpoints that a cell reaches forward through buffers and logic, up
# to the first register, latch, clock gate, SRAM, block or output pin
proc endpoints_of {inst} {
    set found {}
    set queue [list $inst]
    set seen [dict create [$inst getName] 1]
    while {[llength $queue] && [llength $found] < 64} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend found [get_ports [$bterm getName]]
                }
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set next [$load getInst]
                set name [$next getName]
                set master [$next getMaster]
                if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG|fake)} [$master getName]]} {
                    lappend found [get_pins $name/[[$load getMTerm] getName]]
                } elseif {![dict exists $seen $name]} {
                    dict set seen $name 1
                    lappend queue $next
                }
            }
        }
    }
    return $found
}

# A path object lives only until the next search, so its figures are
# copied out at once
proc pair_of {inst} {
    set worst {}
    foreach endpoint [endpoints_of $inst] {
        foreach path [find_timing_paths -to $endpoint -path_delay min -group_path_count 1] {
            set slack [get_property $path slack]
            if {![llength $worst] || $slack < [lindex $worst 0]} {
                set worst [list $slack \
                    [clock_name [get_property $path startpoint_clock]] \
                    [clock_name [get_property $path endpoint_clock]] \
                    [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]]]
            }
        }
    }
    if {![llength $worst]} {
        return "no timed hold path in the flow SDC"
    }
    lassign $worst slack launch capture start end
    set pair "$launch to $capture"
    set from [port_end $start]
    set to   [port_end $end]
    if {$from ne "top" || $to ne "top"} {
        append pair ", $from to $to"
    } elseif {[get_ports -quiet $start] ne ""} {
        append pair ", from inputs"
    } elseif {[get_ports -quiet $end] ne ""} {
        append pair ", to outputs"
    }
    return $pair
}

proc clock_name {clock} {
    return [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
}

# At the top, a path that starts or ends on a port instance
proc port_end {name} {
    if {[regexp {^g_port\[(\d)\]\.u_port/} $name -> port]} {
        return "port $port"
    }
    return top
}

# ============================================================================
# Tally
# ============================================================================
set groups {}
set flop_hops {}
set untimed {}
set stages {}
set hold_area 0.0
foreach inst $hold_cells {
    set name [$inst getName]
    set area [cell_area $inst]
    set hold_area [expr {$hold_area + $area}]
    if {[dict exists $chain_of $name]} {
        set chain [dict get $chain_of $name]
        set group "scan chain $chain"
        if {[dict exists $chain_clocks $chain]} {
            append group " ([dict get $chain_clocks $chain])"
        }
        set hop [dict get $hop_of $name]
        append group ", [regsub -all {flop:\S+} $hop flop]"
        if {[regexp {^flop:(\S+) to flop:(\S+)$} $hop -> from to]} {
            dict update flop_hops "$from to $to" figures {
                lassign [expr {[info exists figures] ? $figures : {0 0.0}}] count sum
                set figures [list [incr count] [expr {$sum + $area}]]
            }
        }
    } else {
        set group [pair_of $inst]
        if {[string match "no timed*" $group]} {
            lappend untimed $name
        }
    }
    dict update groups $group figures {
        lassign [expr {[info exists figures] ? $figures : {0 0.0}}] count sum
        set figures [list [incr count] [expr {$sum + $area}]]
    }
    set stage ""
    regexp {(?:^|/)(?:([a-z0-9_]+?)_)?hold[0-9]+$} $name -> stage
    set stage [expr {$stage eq "" ? "unnamed" : $stage}]
    dict incr stages $stage
}

set share [expr {100.0 * $hold_area / $cell_area_total}]
file mkdir $out_dir
set report_file $out_dir/hold_fix_$level.txt
set report [open $report_file w]
puts $report "Hold-fix cells of $level, $db"
puts $report "Generated by scripts/measure/hold_fix.tcl (make measure); not edited by hand."
puts $report [format "Standard-cell area %.1f um2 (fillers, decaps and taps left out)" $cell_area_total]
puts $report [format "Hold-fix cells %d, area %.1f um2, %.2f%% of the standard-cell area, budget %.1f%%" \
    [llength $hold_cells] $hold_area $share $budget]
puts $report "Delay cells (HB*) without a hold name, counted too: $unnamed_delay_cells"
puts $report "Clock pairs are launch to capture clock of the worst hold path through the cell in $sdc."
puts $report "Scan hops run from one scan element to the next: scan_in, flop, lockup latch, port, scan_out."
set walked_chains [lmap chain [lsort -integer [dict keys $chains_walked]] {string cat "$chain: [dict get $chains_walked $chain]"}]
puts $report "Scan flops on each chain walked from its scan_out pin, chain: flops: [join $walked_chains {, }]\n"
set width [tcl::mathfunc::max 26 {*}[lmap group [dict keys $groups] {string length $group}]]
puts $report [format "%-*s %7s %10s %8s" $width "clock pair or scan hop" cells "area um2" share]
foreach group [lsort -dictionary [dict keys $groups]] {
    lassign [dict get $groups $group] count area
    puts $report [format "%-*s %7d %10.1f %7.2f%%" $width $group $count $area [expr {100.0 * $area / $cell_area_total}]]
}
puts $report [format "%-*s %7d %10.1f %7.2f%%" $width total [llength $hold_cells] $hold_area $share]
if {[llength $untimed]} {
    puts $report "\nWith no timed hold path: [join [lrange $untimed 0 9] {, }][expr {[llength $untimed] > 10 ? ", ..." : ""}]"
}

if {[dict size $flop_hops]} {
    puts $report "\nHops between flops, every chain, by the units of the launching and capturing flop:\n"
    set width [tcl::mathfunc::max 26 {*}[lmap hop [dict keys $flop_hops] {string length $hop}]]
    puts $report [format "%-*s %7s %10s %8s" $width "launch unit to capture unit" cells "area um2" share]
    foreach hop [lsort -dictionary [dict keys $flop_hops]] {
        lassign [dict get $flop_hops $hop] count area
        puts $report [format "%-*s %7d %10.1f %7.2f%%" $width $hop $count $area [expr {100.0 * $area / $cell_area_total}]]
    }
}
if {[dict size $stages]} {
    puts $report "\nBy the stage that added them: [join [lmap {stage count} $stages {string cat "$stage $count"}] {, }]"
}
set verdict [measure_judge $script "$level hold-fix area share" $share $budget max %]
puts $report [format "\n%s hold-fix area %.2f%% of standard-cell area, budget %.1f%%" $verdict $share $budget]
close $report
puts "$script: $report_file"
measure_exit "$script $level"
