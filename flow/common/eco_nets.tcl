# ============================================================================
# eco_nets.tcl : wires of the nets that an ECO round changed
# ============================================================================
# Each round records the cells before it repairs and, once the repair is
# legal, removes the wires of every signal net on a new, resized or moved
# cell. The detailed router routes those nets and keeps every other wire, so
# the clock wires routed with the trees stay as they are.
#
# A swap between the kit's threshold flavours (_L, _R, _SL) keeps the cell's
# layout, all but its implant, and its wires: such a cell counts as unchanged.
proc cell_footprint {inst} {
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
    return $footprint
}

proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [cell_footprint $inst] [$inst getLocation]]
    }
    # The pins of every net, under a key that no instance name can take
    dict set state " nets" [net_pins]
    return $state
}

# Signal net name -> its pins, sorted
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Signal nets on a new, resized or moved cell, and nets whose pins changed:
# name -> net. A cell that a repair removes hands its loads to a net whose
# cells all stay as they were, and whose old wire misses the new loads; the
# router stopped on such a clock net in place (DRT-0206, 1 pin not visited).
proc changed_nets {before} {
    set changed [dict create]
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]
            && [dict get $before $name] eq [list [cell_footprint $inst] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] $net
            }
        }
    }
    if {[dict exists $before " nets"]} {
        set old [dict get $before " nets"]
        dict for {name pins} [net_pins] {
            if {[dict exists $changed $name]} continue
            if {![dict exists $old $name] || [dict get $old $name] ne $pins} {
                dict set changed $name [$block findNet $name]
            }
        }
    }
    return $changed
}

# Removes the changed nets' wires and, given a file, lists their names in
# it for the next round's parasitics (read_spef_except)
proc clear_changed_wires {before {list_file ""}} {
    set changed [changed_nets $before]
    if {$list_file ne ""} {
        set channel [open $list_file w]
        puts $channel [join [dict keys $changed] \n]
        close $channel
    }
    set cleared 0
    dict for {name net} $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    return $cleared
}

# Parasitics for an ECO round: the extracted ones, but for the nets that an
# earlier round changed (listed in nets_file, or none). The extracted
# parasitics of a changed net describe its old wiring: a net that a buffer
# had split kept the whole old wire on its driver's side, which read a top
# hold path 33 ps slower than it was once routed (run rod_top_eco_3). The
# changed nets, like those that this round changes, go without wire
# parasitics: hold reads them faster than routed, which is the safe side,
# and setup and slew read them short of their wire. (Placement estimates
# under the extracted values stopped repair_timing with EST-0104.)
proc read_spef_except {spef nets_file corners scratch} {
    set source $spef
    set line "parasitics: $spef for every net"
    if {$nets_file ne ""} {
        set source $scratch
        set line [exec python3 scripts/spef_drop_nets.py $spef $nets_file $scratch]
    }
    foreach corner $corners {
        read_spef -corner $corner $source
    }
    set ::eco_parasitics [list $source $corners]
    return $line
}

# global_route, which a repair session runs first so that resized and
# inserted cells can notify it, can leave estimates from its guides in
# place of the extracted parasitics: the top's functional session read
# setup 258.4 ps in place of 14.5 ps after it (run rod_top_eco_4). The
# session's parasitics, as read_spef_except read them, are read again; the
# nets left out of them keep the router's estimates.
proc read_spef_again {} {
    lassign $::eco_parasitics source corners
    foreach corner $corners {
        read_spef -corner $corner $source
    }
}

# The wires of the nets on the given instances and on every instance whose
# box comes within halo microns of theirs; returns how many were removed
proc clear_wires_near {names halo {keep_clocks 0}} {
    set block [ord::get_db_block]
    set reach [expr {round($halo * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set cleared 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set near 0
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                set near 1
                break
            }
        }
        if {!$near} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"
                && !($keep_clocks && [$net getSigType] eq "CLOCK")} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
    }
    return $cleared
}

# The wires of the signal nets around every pin of a net that has none (a
# net that a repair changed), within halo microns: such a pin, on a cell
# that was not touched, can find its access blocked by the wires that were
# routed beside it while its old connection stood (DRT-1231 on the SE pin
# of an untouched register of u_link_cdc_fifo, port round 3). Clock nets
# keep their wires. Returns how many were removed.
proc clear_wires_near_unrouted {halo} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] < 2} continue
        foreach iterm [$net getITerms] {
            dict set names [[$iterm getInst] getName] 1
        }
    }
    return [clear_wires_near [dict keys $names] $halo 1]
}

# One detailed route of the nets without wires, keeping every other wire,
# its messages teed to log. Returns nothing when the route ran to its end,
# or the instances whose pins it named as without an access point when it
# stopped (DRT-1231); stops the stage on a route that stopped and named none.
proc detailed_route_once {drc_report end_iteration log} {
    set block [ord::get_db_block]
    utl::teeFileBegin $log
    set failed [catch {
        detailed_route \
            -output_drc           $drc_report \
            -drc_report_iter_step 1 \
            -droute_end_iter      $end_iteration \
            -verbose 1
    } message]
    utl::teeFileEnd
    if {!$failed} {
        return {}
    }
    # The log escapes brackets, the database may not
    set channel [open $log r]
    set text [read $channel]
    close $channel
    set names {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        set name [join [lrange [split $pin /] 0 end-1] /]
        regsub -all {\\} $name {} plain
        foreach candidate [list $name $plain] {
            if {[$block findInst $candidate] ne "NULL"} {
                lappend names $candidate
                break
            }
        }
    }
    # A net whose wire misses a pin stops the route in its last step
    # (DRT-0206): it loses its wire, clocks too, and its cells count as named
    foreach {match name} [regexp -all -inline {checkConnectivity break, net (\S+)} $text] {
        regsub -all {\\} $name {} plain
        foreach candidate [list $name $plain] {
            set net [$block findNet $candidate]
            if {$net eq "NULL"} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            foreach iterm [$net getITerms] {
                lappend names [[$iterm getInst] getName]
            }
            break
        }
    }
    if {![llength $names]} {
        error "eco: detailed route stopped ($message) and named no instance of the design"
    }
    return [lsort -unique $names]
}

# The signal nets without wires
proc nets_without_wires {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

# Removes the wires of the given nets; returns how many had one
proc remove_wires {nets} {
    set removed 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    return $removed
}

# Whether a marker of the router's report names a clock net
proc markers_name_clock {drc_report} {
    if {![file exists $drc_report]} {
        return 0
    }
    set block [ord::get_db_block]
    set channel [open $drc_report r]
    set text [read $channel]
    close $channel
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        regsub -all {\\} $name {} plain
        foreach candidate [list $name $plain] {
            set net [$block findNet $candidate]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                return 1
            }
        }
    }
    return 0
}

# The routed nets of a whole route: every net but the power nets, or with
# scope "signal" every net but the power and clock nets
proc routed_nets {scope} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        if {$scope eq "signal" && [$net getSigType] eq "CLOCK"} continue
        lappend nets $net
    }
    return $nets
}

# Detailed route of the nets without wires, keeping every other wire, and
# what follows when it cannot finish clean. The in-place route is tried up
# to max_tries times. It can stop on a pin of an untouched register that
# has no access point (DRT-1231, three times in run rod_port_eco_4, in the
# router's third pass, 30 to 45 minutes in): the nets that it left half
# routed and the signal nets on and around the cell that it names then
# lose their wires, and the route starts again. It can also run to its end
# with markers left, in places that no later pass repairs: 49 on the top's
# first clock balance round at 6 threads, where a trial that removed the
# wires of 1,727 and then 3,119 nets around them, routed again in place,
# ended with the same markers each time. Either way the route goes on to
# whole routes, each from a global route of its own:
# - every signal net, the clock nets keeping their wires, so that the
#   trees stay as routed with them (routed again whole in run
#   rod_top_eco_1, the top's clock wires came out slower and the port
#   clock pins 25 to 35 ps later and apart), unless a marker of the
#   in-place route names a clock net;
# - then every net, clocks too, as the port's ECO rounds route, with the
#   clock nets on the signal layers when a marker names a clock net.
# Each whole route is tried twice; a stop clears the wires around the
# cells that it names, clocks too, before the second. The route ends at the
# first try with no marker; with markers left after the last, the caller
# stops the stage. max_tries 0 starts with the route of every net.
#
# ECO_ROUTE_CLEAR names cells around which the signal wires are removed
# ahead of the first in-place route, and ECO_ROUTE_CLEAR_HALO, in microns,
# the signal wires around every cell of the nets to be routed
# (clear_wires_near_unrouted). Returns lines for the stage's report.
proc route_changed_nets {drc_report end_iteration {max_tries 3}} {
    set lines {}
    set log [file rootname $drc_report].log
    if {$max_tries > 0 && [info exists ::env(ECO_ROUTE_CLEAR_HALO)] && $::env(ECO_ROUTE_CLEAR_HALO) ne ""} {
        set cleared [clear_wires_near_unrouted $::env(ECO_ROUTE_CLEAR_HALO)]
        lappend lines "eco: wires of $cleared signal nets within $::env(ECO_ROUTE_CLEAR_HALO) um of the unrouted nets' cells removed ahead of the route"
        puts [lindex $lines end]
    }
    if {$max_tries > 0 && [info exists ::env(ECO_ROUTE_CLEAR)] && $::env(ECO_ROUTE_CLEAR) ne ""} {
        set cleared [clear_wires_near $::env(ECO_ROUTE_CLEAR) 2.0 1]
        lappend lines "eco: wires of $cleared signal nets around $::env(ECO_ROUTE_CLEAR) removed ahead of the route"
        puts [lindex $lines end]
    }
    if {$max_tries > 0} {
        # Guides for the nets without wires; the detailed router keeps the others
        global_route -congestion_iterations 50
    }
    set scopes [expr {$max_tries > 0 ? {signal all} : {all}}]
    for {set try 1} {$try <= $max_tries} {incr try} {
        # The nets that this route is to route: a route that stops leaves
        # them half routed, with the markers of its last pass in their wires
        # (772 in round 3, which the next route kept as fixed wires)
        set unrouted [nets_without_wires]
        set names [detailed_route_once $drc_report $end_iteration $log]
        if {![llength $names]} {
            set violations [detailed_route_num_drvs]
            lappend lines "eco: detailed route $try: $violations violations"
            puts [lindex $lines end]
            if {$violations == 0} {
                return $lines
            }
            # Markers on clock wires stay through a route that keeps them:
            # the 284 of the top's first balance round did
            if {[markers_name_clock $drc_report]} {
                set scopes {all}
                lappend lines "eco: markers on clock nets left in place"
                puts [lindex $lines end]
            }
            break
        }
        set reset [remove_wires $unrouted]
        # Clock nets keep their wires: routed again in place beside the
        # rails, the gated branches' root nets, under their non-default
        # rule, kept spacing markers to VSS and VDD on M1 and M2 through 60
        # passes (round 3)
        set cleared [clear_wires_near $names 2.0 1]
        lappend lines "eco: detailed route $try stopped at [join $names {, }]: its $reset half-routed nets and $cleared signal nets around them cleared"
        puts [lindex $lines end]
    }
    set previous "in-place route"
    foreach scope $scopes {
        # Held to the upper clock layers, the clock nets kept those 284
        # markers through a whole route of every net too; on the signal
        # layers the same route ended clean
        if {$scope eq "all" && $max_tries > 0 && [markers_name_clock $drc_report]
            && [info exists ::signal_layers]} {
            set_routing_layers -signal $::signal_layers -clock $::signal_layers
            lappend lines "eco: clock nets routed on the signal layers, $::signal_layers"
            puts [lindex $lines end]
        }
        set what [dict get {signal "signal nets, clock wires kept," all "routed nets"} $scope]
        set names {}
        set unrouted {}
        for {set try 1} {$try <= 2} {incr try} {
            set cleared [remove_wires [concat [routed_nets $scope] $unrouted]]
            if {[llength $names]} {
                set near [clear_wires_near $names 2.0 0]
                lappend lines "eco: whole route stopped at [join $names {, }]: wires of all $cleared $what and $near nets around them removed"
            } elseif {$max_tries > 0} {
                lappend lines "eco: $previous not clean: wires of all $cleared $what removed for a whole route"
            } else {
                lappend lines "eco: wires of all $cleared $what removed for a whole route"
            }
            puts [lindex $lines end]
            global_route -congestion_iterations 50
            set unrouted [nets_without_wires]
            set names [detailed_route_once $drc_report $end_iteration $log]
            if {![llength $names]} {
                set violations [detailed_route_num_drvs]
                lappend lines "eco: whole route: $violations violations"
                puts [lindex $lines end]
                if {$violations == 0} {
                    return $lines
                }
                break
            }
        }
        set previous "whole route of the signal nets"
    }
    return $lines
}
