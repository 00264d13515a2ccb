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
    return $state
}

# Signal nets on a new, resized or moved cell: name -> net
proc changed_nets {before} {
    set changed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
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

# Detailed route of the nets without wires, keeping every other wire. In an
# in-place route the router can stop in its third pass on a pin of an
# untouched register that has no access point (DRT-1231): three times in
# run rod_port_eco_4, once in rod_top_eco_4. The nets on and around the cell
# that it names then lose their wires too and the route starts again, up to
# max_tries routes in all (none: straight to the next step); after that the
# whole design is routed again. ECO_ROUTE_CLEAR names cells at which an
# earlier run stopped: the wires around them are removed ahead of the first
# route (rod_top_eco_4 then routed to no markers). ECO_ROUTE_CLEAR_HALO, in
# microns, removes ahead of it the signal wires around every cell of the
# nets to be routed (clear_wires_near_unrouted). Returns lines for the
# stage's report.
proc route_changed_nets {drc_report end_iteration {max_tries 3}} {
    set lines {}
    set block [ord::get_db_block]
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
    set log [file rootname $drc_report].log
    for {set try 1} {$try <= $max_tries} {incr try} {
        # The nets that this route is to route: a route that stops leaves
        # them half routed, with the markers of its last pass in their wires
        # (772 in round 3, which the next route kept as fixed wires)
        set unrouted {}
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] eq "NULL"} {
                lappend unrouted $net
            }
        }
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
            lappend lines "eco: detailed route $try: [detailed_route_num_drvs] violations"
            return $lines
        }
        # The instances of the pins that the log names; the log escapes
        # brackets, the database may not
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
        if {![llength $names]} {
            error "eco: detailed route stopped ($message) and named no instance of the design"
        }
        set reset 0
        foreach net $unrouted {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr reset
            }
        }
        # Clock nets keep their wires: routed again in place beside the
        # rails, the gated branches' root nets, under their non-default
        # rule, kept spacing markers to VSS and VDD on M1 and M2 through 60
        # passes (round 3)
        set cleared [clear_wires_near [lsort -unique $names] 2.0 1]
        lappend lines "eco: detailed route $try stopped at [join [lsort -unique $names] {, }]: its $reset half-routed nets and $cleared signal nets around them cleared"
        puts [lindex $lines end]
    }
    # In run rod_port_eco_4 each of three stops came in the router's third
    # pass, half an hour to 45 minutes in, on another untouched pin. The
    # design is then routed again whole, from a global route of its own,
    # as the port's ECO did before (to 0 markers in run rod_port_eco_3).
    set cleared 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    if {$max_tries > 0} {
        lappend lines "eco: in-place route given up after $max_tries stops: wires of all $cleared routed nets removed"
    } else {
        lappend lines "eco: wires of all $cleared routed nets removed for a whole route"
    }
    puts [lindex $lines end]
    global_route -congestion_iterations 50
    detailed_route \
        -output_drc           $drc_report \
        -drc_report_iter_step 1 \
        -droute_end_iter      $end_iteration \
        -verbose 1
    lappend lines "eco: whole route: [detailed_route_num_drvs] violations"
    return $lines
}
