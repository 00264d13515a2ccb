# ============================================================================
# scan_stitch.tcl : scan chains by clock domain and location
# ============================================================================
# Sourced after global placement with scan_chains ({clock port} {chain
# indices}), lockup_master and chain_report set. Each domain's scan flops are
# cut into as many chains as it has, by x, into strips of equal count. A
# chain runs down the west half of its strip and back up the east half, so
# that it starts and ends at the inner end, where the scan pins are. Every
# chain leaves through a lockup latch that opens while its clock is low.

set block [ord::get_db_block]
set db    [ord::get_db]

# The clock port that reaches a clock pin through gates and buffers
proc clock_port_of {net} {
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Flops in a chain order that snakes through strips of two rows
proc snake {flops downward} {
    set strip_height [expr {2 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend keyed [list [expr {$y / $strip_height}] $x $flop]
    }
    set order [expr {$downward ? "-decreasing" : "-increasing"}]
    set result {}
    set leftward 0
    set strip ""
    set row {}
    foreach item [lsort -integer $order -index 0 $keyed] {
        if {[lindex $item 0] ne $strip && [llength $row]} {
            lappend result {*}[lmap entry [lsort -integer [expr {$leftward ? "-decreasing" : "-increasing"}] -index 1 $row] {lindex $entry 2}]
            set leftward [expr {!$leftward}]
            set row {}
        }
        set strip [lindex $item 0]
        lappend row $item
    }
    lappend result {*}[lmap entry [lsort -integer [expr {$leftward ? "-decreasing" : "-increasing"}] -index 1 $row] {lindex $entry 2}]
    return $result
}

# Removes a tie cell, and any buffers between it and the net, that drive net
proc remove_constant_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            odb::dbInst_destroy $inst
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            set loads [lsearch -all -inline -not [lmap load [$input getITerms] {$load isInputSignal}] 0]
            if {![llength $loads] && ![llength [$input getBTerms]]} {
                remove_constant_driver $input
                odb::dbNet_destroy $input
            }
        } else {
            error "scan stitch: [$net getName] is driven by [$inst getName] ($master), not a tie"
        }
    }
}

# ============================================================================
# Scan flops by clock domain
# ============================================================================
set domains {}
set stray {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    set port [clock_port_of [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_chains $port]} {
        lappend stray [$inst getName]
        continue
    }
    dict lappend domains $port $inst
}
if {[llength $stray]} {
    error "scan stitch: [llength $stray] scan flops on no chain's clock: [lrange $stray 0 9]"
}

# ============================================================================
# Chains
# ============================================================================
set report [open $chain_report w]
dict for {port chains} $scan_chains {
    set flops [lsort -integer -index 0 [lmap flop [dict get $domains $port] {list [lindex [$flop getLocation] 0] $flop}]]
    set flops [lmap entry $flops {lindex $entry 1}]
    set count [llength $flops]
    set clock_net [[$block findBTerm $port] getNet]

    set first 0
    foreach chain $chains {
        set last [expr {$first + int(ceil(double($count - $first) / ([llength $chains] - [lsearch $chains $chain])))}]
        set strip [lrange $flops $first [expr {$last - 1}]]
        set first $last
        set half [expr {[llength $strip] / 2}]
        set order [concat [snake [lrange $strip 0 [expr {$half - 1}]] 1] [snake [lrange $strip $half end] 0]]

        # A synchronizer's first stage must not end a chain: its output
        # would then feed the lockup latch as well as the second stage
        set end [expr {[llength $order] - 1}]
        while {$end > 0 && [string match *stage1* [[lindex $order $end] getName]]} {
            incr end -1
        }
        set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]

        # scan_in to the first SI, each QN to the next SI
        set scan_in [$block findBTerm scan_in\[$chain\]]
        set from [$scan_in getNet]
        if {$from eq "NULL"} {
            set from [odb::dbNet_create $block scan_in\[$chain\]]
            $scan_in connect $from
        }
        foreach flop $order {
            [$flop findITerm SI] connect $from
            set from [[$flop findITerm QN] getNet]
            if {$from eq "NULL"} {
                set from [odb::dbNet_create $block scan_qn_[$flop getId]]
                [$flop findITerm QN] connect $from
            }
            puts $report "$chain [$flop getName]"
        }

        # Lockup latch to scan_out, in place of the tie (and the buffer that
        # synthesis may have put after it) that held the pin low
        set scan_out [$block findBTerm scan_out\[$chain\]]
        set out_net [$scan_out getNet]
        remove_constant_driver $out_net
        set latch [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup_$chain]
        lassign [[lindex $order end] getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $from
        [$latch findITerm CLK] connect $clock_net
        [$latch findITerm Q] connect $out_net

        puts "scan stitch: chain $chain on $port, [llength $order] flops, ends at [[lindex $order end] getName]"
    }
}
close $report
