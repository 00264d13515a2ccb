# ============================================================================
# trace_chains.tcl : scan chains traced through a level's netlist
# ============================================================================
# Run by run.sh, which names the netlists, the module to link, the output
# folder and the flow's chain reports in SCAN_* variables. Any finding ends
# the script with an error.

set flow_home    [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set top          $::env(SCAN_TOP)
set out_dir      $::env(SCAN_OUT)
set findings     {}

proc finding {text} {
    global findings
    lappend findings $text
    puts "finding: [plain $text]"
}

# ============================================================================
# Netlist
# ============================================================================
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}
foreach netlist $::env(SCAN_NETLISTS) {
    read_verilog $netlist
}
link_design $top

set block [ord::get_db_block]

# ============================================================================
# Cell roles
# ============================================================================
# Scan flops pass SI to QN inverted, lockup latches pass D to Q, buffers and
# inverters pass A to Y. Every other load of a chain net is functional.
proc cell_role {master} {
    set name [$master getName]
    if {[regexp {^SDF[HL]x} $name]} {
        return flop
    } elseif {[regexp {^DLLx|^DHLx} $name]} {
        return latch
    } elseif {[regexp {^(BUF|HB)} $name]} {
        return buffer
    } elseif {[regexp {^(INV|CKINV)} $name]} {
        return inverter
    }
    return other
}

# The chain stages that a net reaches through buffers and inverters, each as
# {kind object inverted buffers inverters}
proc chain_loads {net} {
    set loads {}
    set pending [list [list $net 0 0 0]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net inverted buffers inverters
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        # A flop may also drive a functional output pin
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} {
                lappend loads [list port $bterm $inverted $buffers $inverters]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            switch [cell_role [$inst getMaster]] {
                flop {
                    if {$pin eq "SI"} {
                        lappend loads [list flop $inst $inverted $buffers $inverters]
                    }
                }
                latch {
                    if {$pin eq "D"} {
                        lappend loads [list latch $inst $inverted $buffers $inverters]
                    }
                }
                buffer {
                    set next [[$inst findITerm Y] getNet]
                    if {$next ne "NULL"} {
                        lappend pending [list $next $inverted [expr {$buffers + 1}] $inverters]
                    }
                }
                inverter {
                    set next [[$inst findITerm Y] getNet]
                    if {$next ne "NULL"} {
                        lappend pending [list $next [expr {!$inverted}] $buffers [expr {$inverters + 1}]]
                    }
                }
            }
        }
    }
    return $loads
}

# The clock port that drives a clock pin through the tree and its gates
array set clock_of_net {}
proc clock_source {net} {
    global clock_of_net
    if {$net eq "NULL"} {
        return "none"
    }
    set id [$net getId]
    if {[info exists clock_of_net($id)]} {
        return $clock_of_net($id)
    }
    set source "none"
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
        set source [[lindex $bterms 0] getName]
    } else {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set source [clock_source [[$inst findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set source [clock_source [[$inst findITerm A] getNet]]
            } else {
                set source "logic:[$inst getName]"
            }
        }
    }
    set clock_of_net($id) $source
    return $source
}

proc clock_of {inst} {
    return [clock_source [[$inst findITerm CLK] getNet]]
}

# Names as the flow's report writes them, without escapes
proc plain {name} {
    return [string map {\\ ""} $name]
}

# ============================================================================
# Chains
# ============================================================================
set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
        lappend chains $chain
    }
}
set chains [lsort -integer $chains]
if {![llength $chains]} {
    error "trace: $top has no scan_in pins"
}

set table [open $out_dir/chains.txt w]
puts $table [format "# %-5s %7s %8s %7s %7s %9s  %s" chain flops inverted latches buffers inverters clocks]
set chained {}
set traced {}
set traced_inversion {}

foreach chain $chains {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_out eq "NULL"} {
        finding "chain $chain: no scan_out\[$chain\] pin"
        continue
    }

    set net       [$scan_in getNet]
    set inverted  0
    set buffers   0
    set inverters 0
    set flops     {}
    set latches   {}
    set order     {}
    set clocks    {}
    set previous  ""
    set broken    0

    while {1} {
        if {$net eq "NULL"} {
            finding "chain $chain: open after [llength $flops] flops"
            set broken 1
            break
        }
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            set names [lmap load $loads {
                lassign $load kind object
                expr {$kind eq "port" ? [$object getName] : "[$object getName]/[expr {$kind eq {flop} ? {SI} : {D}}]"}
            }]
            if {![llength $loads]} {
                finding "chain $chain: net [$net getName] after [llength $flops] flops reaches no SI pin, latch or scan_out"
            } else {
                finding "chain $chain: net [$net getName] after [llength $flops] flops forks to [llength $loads] stages: [lrange $names 0 5]"
            }
            set broken 1
            break
        }
        lassign [lindex $loads 0] kind object path_inverted path_buffers path_inverters
        set inverted  [expr {$inverted ^ $path_inverted}]
        incr buffers   $path_buffers
        incr inverters $path_inverters

        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$chain\]"} {
                finding "chain $chain: ends at [$object getName]"
                set broken 1
            }
            break
        }

        if {[dict exists $chained [$object getId]]} {
            finding "chain $chain: [$object getName] is reached a second time (after chain [dict get $chained [$object getId]])"
            set broken 1
            break
        }
        dict set chained [$object getId] $chain

        # A change of clock source must pass a lockup latch
        set clock [clock_of $object]
        if {$clock ne [lindex $clocks end]} {
            lappend clocks $clock
        }
        if {$kind eq "flop"} {
            if {$previous ne "" && $previous ne "latch" && $previous ne $clock} {
                finding "chain $chain: clock changes from $previous to $clock at [$object getName] with no lockup latch"
            }
            lappend flops $object
            lappend order [plain [$object getName]]
            set inverted [expr {!$inverted}]
            set net [[$object findITerm QN] getNet]
            set previous $clock
        } else {
            # A synchronizer's first stage must not end a chain or a segment
            if {[string match *stage1* [lindex $order end]]} {
                finding "chain $chain: [lindex $order end], a synchronizer's first stage, feeds lockup latch [$object getName]"
            }
            lappend latches [list [llength $flops] [$object getName]]
            set net [[$object findITerm Q] getNet]
            set previous latch
        }
    }
    if {$broken} continue

    # Every chain leaves through a lockup latch
    if {$previous ne "latch"} {
        finding "chain $chain: the last stage before scan_out\[$chain\] is not a lockup latch"
    }

    dict set traced $chain $order
    dict set traced_inversion $chain [list $inverted $inverters]

    set file [open $out_dir/chain_$chain.txt w]
    foreach name $order {
        puts $file "$chain $name"
    }
    close $file
    puts $table [format "  %-5s %7d %8d %7d %7d %9d  %s" $chain [llength $flops] $inverted [llength $latches] $buffers $inverters [join $clocks ,]]
    puts "trace: chain $chain: [llength $flops] flops, inverted $inverted, [llength $latches] lockup latches, $buffers buffers, $inverters inverters, clocks [join $clocks ,]"
}
close $table

# ============================================================================
# Chains against the flow's reports
# ============================================================================
# A report line is "CHAIN NAME" in chain order. The chains that run through
# the ports are the port's chain once for each port, in chain order, under
# each port instance's name. Every SDFH inverts, so a reported chain is
# inverted when its length and the inverters found between stages are odd.
proc read_report {path} {
    set chains {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[string trim $line] eq ""} continue
        if {![regexp {^([0-9]+) (\S+)$} $line -> chain name]} {
            close $file
            error "trace: $path: unparsed line '$line'"
        }
        dict lappend chains $chain [plain $name]
    }
    close $file
    return $chains
}

proc compare_order {chain traced expected} {
    set length [expr {min([llength $traced], [llength $expected])}]
    for {set index 0} {$index < $length} {incr index} {
        if {[lindex $traced $index] ne [lindex $expected $index]} {
            finding "chain $chain: stage $index is [lindex $traced $index] in the netlist, [lindex $expected $index] in the report"
            return
        }
    }
}

set own_report [read_report $::env(SCAN_REPORT)]
set port_report {}
set port_count 0
if {[info exists ::env(SCAN_PORT_REPORT)] && $::env(SCAN_PORT_REPORT) ne ""} {
    set port_report [read_report $::env(SCAN_PORT_REPORT)]
    set port_count  $::env(SCAN_PORT_COUNT)
}

set compare [open $out_dir/report_compare.txt w]
puts $compare [format "# %-5s %8s %8s %9s %9s  %s" chain netlist report inverted expected source]
foreach chain $chains {
    if {![dict exists $traced $chain]} continue
    set names [dict get $traced $chain]
    lassign [dict get $traced_inversion $chain] inverted inverters

    if {[dict exists $own_report $chain]} {
        set expected [dict get $own_report $chain]
        set source   "level report"
        compare_order $chain $names $expected
    } elseif {[dict exists $port_report $chain]} {
        set segment  [dict get $port_report $chain]
        set expected [lrepeat $port_count {*}$segment]
        set source   "port report x $port_count"
        set prefixes {}
        set inner    {}
        foreach name $names {
            set slash [string first / $name]
            set prefix [string range $name 0 [expr {$slash - 1}]]
            if {$prefix ne [lindex $prefixes end]} {
                lappend prefixes $prefix
            }
            lappend inner [string range $name [expr {$slash + 1}] end]
        }
        compare_order $chain $inner $expected
        if {[llength $prefixes] != $port_count || [llength [lsort -unique $prefixes]] != $port_count} {
            finding "chain $chain: runs through [llength $prefixes] port segments ([join $prefixes ,]), expected $port_count distinct ports"
        } else {
            puts "trace: chain $chain: through [join $prefixes {, }]"
        }
    } else {
        finding "chain $chain: in no chain report"
        continue
    }

    set reported_inversion [expr {([llength $expected] + $inverters) % 2}]
    puts $compare [format "  %-5s %8d %8d %9d %9d  %s" $chain [llength $names] [llength $expected] $inverted $reported_inversion $source]
    if {[llength $names] != [llength $expected]} {
        finding "chain $chain: [llength $names] flops in the netlist, [llength $expected] in the $source"
    }
    if {$inverted != $reported_inversion} {
        finding "chain $chain: inversion $inverted in the netlist, $reported_inversion from the $source"
    }
}
close $compare

# Report chains that the netlist lacks
foreach chain [lsort -integer [dict keys $own_report]] {
    if {$chain ni $chains} {
        finding "chain $chain: in the report but no scan_in\[$chain\] pin"
    }
}

# ============================================================================
# Flops outside every chain
# ============================================================================
set unchained {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[cell_role [$inst getMaster]] eq "flop"} {
        if {![dict exists $chained [$inst getId]]} {
            lappend unchained [$inst getName]
        }
    } elseif {[regexp {^(DFF|ASYNC_DFF)} $master]} {
        lappend plain_flops [$inst getName]
    }
}
if {[llength $unchained]} {
    finding "[llength $unchained] scan flops on no chain: [lrange $unchained 0 4]"
}
if {[llength $plain_flops]} {
    finding "[llength $plain_flops] flops without scan: [lrange $plain_flops 0 4]"
}

# ============================================================================
# Cell masters, for the simulation's models
# ============================================================================
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $masters [$master getName]]} continue
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    dict set masters [$master getName] $signal_pins
}
set file [open $out_dir/masters.txt w]
dict for {name signal_pins} $masters {
    puts $file "$name $signal_pins"
}
close $file

if {[llength $findings]} {
    error "trace: [llength $findings] findings in $top"
}
puts "trace: $top, [llength $chains] chains, [dict size $chained] stages, every scan flop chained"
