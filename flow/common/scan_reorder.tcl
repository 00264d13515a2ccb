# ============================================================================
# scan_reorder.tcl : chain order by clock leaf after the tree
# ============================================================================
# Sourced after clock_tree_synthesis, ahead of timing repair, with
# scan_chains and chain_report set as for scan_stitch.tcl. Chains stitched by
# location before the tree cross from one leaf net to the next at almost
# every link, and flops behind different clock gates can differ by 30 ps at
# FF, so that most shift links needed hold buffers. Each chain keeps its flops
# and its snake, but the flops of one leaf net now follow one another, in the
# order in which the snake first meets that net. Only the links between leaf
# nets are left for hold repair.

set block [ord::get_db_block]

# The next stage of a chain from a link net: an SI pin or the lockup latch,
# possibly behind buffers that repair added
proc chain_next {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[regexp {^SDF[HL]x} $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan reorder: a link has [llength $found] chain loads: $found"
    }
    return [lindex $found 0]
}

# Buffers left driving nothing once their SI load has moved
proc remove_dangling {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} return
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        if {$input ne "NULL"} {
            remove_dangling $input
        }
        return
    }
}

# A flop's own QN net, created if the flop had none
proc flop_output {flop} {
    set qn  [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] scan_qn_[$flop getId]]
        $qn connect $net
    }
    return $net
}

set report [open $chain_report w]
set moved_links 0
dict for {port chains} $scan_chains {
    foreach chain $chains {
        # ---- chain as stitched ----
        set scan_in [[$block findBTerm scan_in\[$chain\]] getNet]
        set order {}
        set net $scan_in
        while 1 {
            lassign [chain_next $net] kind inst
            if {$kind eq "latch"} {
                set latch $inst
                break
            }
            lappend order $inst
            set net [flop_output $inst]
        }

        # ---- leaf nets in the order the snake meets them ----
        set first_seen {}
        set members {}
        foreach flop $order {
            set leaf [[[$flop findITerm CLK] getNet] getName]
            if {![dict exists $first_seen $leaf]} {
                dict set first_seen $leaf [dict size $first_seen]
            }
            dict lappend members $leaf $flop
        }
        set reordered {}
        foreach leaf [dict keys $first_seen] {
            lappend reordered {*}[dict get $members $leaf]
        }

        # A synchronizer's first stage must not end the chain
        set end [expr {[llength $reordered] - 1}]
        while {$end > 0 && [string match *stage1* [[lindex $reordered $end] getName]]} {
            incr end -1
        }
        set reordered [concat [lrange $reordered 0 [expr {$end - 1}]] [lrange $reordered [expr {$end + 1}] end] [list [lindex $reordered $end]]]

        # ---- restitch ----
        set from $scan_in
        set previous ""
        foreach flop $reordered index [lsearch -all $reordered *] {
            if {[lindex $order $index] ne $flop} {
                incr moved_links
            }
            set si  [$flop findITerm SI]
            set old [$si getNet]
            if {$old ne $from} {
                $si disconnect
                $si connect $from
                remove_dangling $old
            }
            set from [flop_output $flop]
            puts $report "$chain [$flop getName]"
        }
        set d   [$latch findITerm D]
        set old [$d getNet]
        if {$old ne $from} {
            $d disconnect
            $d connect $from
            remove_dangling $old
        }
        puts "scan reorder: chain $chain on $port, [llength $reordered] flops in [dict size $first_seen] leaf nets"
    }
}
close $report
puts "scan reorder: $moved_links flops took a new place"
