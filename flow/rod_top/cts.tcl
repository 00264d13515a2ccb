# ============================================================================
# cts.tcl : core_clk trunk and H-tree, clock trees, repair
# ============================================================================
source flow/rod_top/settings.tcl
source flow/common/load.tcl
source flow/rod_top/load_port.tcl
source flow/rod_top/query.tcl

# ============================================================================
# Views at three corners
# ============================================================================
# Sign-off reads clock pin slew at the typical corner, so the leaves are
# built against the typical views too. The slow corner stays first, which
# the tree builder works at as before.
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140
define_corners slow typical fast
foreach {corner tag} {slow SS typical TT fast FF} {
    foreach vt $vt_names {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach lib $macro_libs {
        read_liberty -corner $corner $lib
    }
}
dict set port_libs typical $port_views/${port_master}_typical.lib
read_port_libraries

read_db $build_dir/place.odb
read_constraints $flow_sdc
set_wire_parasitics
set_wire_rc -clock -layer $clock_wire_layer

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFLQ*}
# The hold buffers (HB*xp67) pass the kit's weak-cell bar: they give a hold
# hop its few ps in less area than a buffer
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Latency of core_clk inside a port, from its pin to the mean of its
# registers at the slow corner (ps). The make rule measures it on the
# port's routed database; the placed port's views have ideal clocks.
set port_latency [expr {[info exists ::env(PORT_CLOCK_LATENCY)] ? $::env(PORT_CLOCK_LATENCY) : 0.0}]
puts [format "cts: port clock latency %.1f ps" $port_latency]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The row and site nearest a point, as the origin of a cell there
proc site_near {x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_x [expr {max([$box xMin], min([$box xMax] - 20 * [[$row getSite] getWidth], round($x * $dbu)))}]
        set distance [expr {abs($row_x - $x * $dbu) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y * $dbu)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set site_width [[$row getSite] getWidth]
            set origin_x [expr {[$box xMin] + (($row_x - [$box xMin]) / $site_width) * $site_width}]
            set best [list $distance $origin_x [$box yMin]]
        }
    }
    return [lrange $best 1 2]
}

# A clock buffer near (x, y) in um, driven by the input net, driving a new
# net named after it with a _net suffix. Returns the new net.
proc add_clock_buffer {name master_name x y input_net} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    lassign [site_near [expr {$x - [um [$master getWidth]] / 2}] $y] origin_x origin_y
    $inst setLocation $origin_x $origin_y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    # A net and an instance of one name break Verilator and SPEF reading
    set output_net [odb::dbNet_create $block ${name}_net]
    $output_net setSigType CLOCK
    [$inst findITerm Y] connect $output_net
    return $output_net
}

proc move_to {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# ============================================================================
# Clock gates
# ============================================================================
# Each gate drives the root of a tree of its own; the one-fold ICG took up
# to 155 ps there, which no balancing above it can take back
set gate_master [$db findMaster $clock_gate_cell]
set resized 0
foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr resized
    }
}
puts "cts: $resized clock gates resized to $clock_gate_cell"

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================
# The tree builder would give the SRAMs a macro tree of their own, clocked
# apart from the registers that drive their inputs. Their clock pins are
# hung on the register trees once these are built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || ![string match *clk [[$iterm getMTerm] getName]]} {
            continue
        }
        lappend sram_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off their clock nets"

# ============================================================================
# core_clk geometry
# ============================================================================
# Each port has its core_clk pin at the middle of its inner edge, so the
# eight pins lie on the two edges of the band. The H-tree runs in the rows
# between the banks and the port rows: a node in each row above the root
# and a node between each pair of ports, which drives their pins. Every
# pin is the same length of wire from the root, which stands in the logic
# column between banks 3 and 4, midway between the two rows.
set ports [instances_by_index $port_master 8]
set banks [instances_by_index fakeram_256x128 8]

set south_pins {}
set north_pins {}
foreach inst $ports index {0 1 2 3 4 5 6 7} {
    set iterm [$inst findITerm core_clk]
    if {$index < 4} {
        lappend south_pins $iterm
    } else {
        set north_pins [linsert $north_pins 0 $iterm]
    }
}

set band_y0 [um [[[lindex $ports 0] getBBox] yMax]]
set band_y1 [um [[[lindex $ports 4] getBBox] yMin]]
set bank_y0 [um [[[lindex $banks 0] getBBox] yMin]]
set bank_y1 [um [[[lindex $banks 0] getBBox] yMax]]
set south_y [expr {($band_y0 + $bank_y0 - $sram_halo) / 2}]
set north_y [expr {($band_y1 + $bank_y1 + $sram_halo) / 2}]
set middle_y [expr {($south_y + $north_y) / 2}]
set root_x [expr {([um [[[lindex $banks 3] getBBox] xMax]] + [um [[[lindex $banks 4] getBBox] xMin]]) / 2}]

set pin_x {}
foreach iterm [concat $south_pins $north_pins] {
    lappend pin_x [lindex [iterm_centre $iterm] 0]
}
set centre_x [expr {([lindex $pin_x 1] + [lindex $pin_x 2] + [lindex $pin_x 5] + [lindex $pin_x 6]) / 4}]
puts [format "cts: H-tree rows at y = %.2f and %.2f um, centre x = %.2f um, root at (%.2f, %.2f)" \
    $south_y $north_y $centre_x $root_x $middle_y]

# ============================================================================
# Trunk
# ============================================================================
# From the corner pin up the west end column, over the port row in one
# span where no row can hold a buffer, then east along the south row of the
# band and up the logic column to the root, with one buffer halfway. Each
# stage costs about 30 ps at the slow corner against 6 ps of wire for a
# 90 um span on M7, so the spans are as long as the slew allows.
set clock_net [[$block findBTerm core_clk] getNet]
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_x0 [um [$pin_box xMax]]
set pin_y0 [um [$pin_box yMin]]
set end_column_x [expr {[um [[$block getCoreArea] xMin]] + $end_column / 2}]
set column_y [expr {$band_y0 - $hop_reach + 2.0}]
set halfway [expr {(($south_y - $column_y) + ($root_x - $end_column_x) + ($middle_y - $south_y)) / 2}]

set trunk [add_clock_buffer clk_trunk_0 $trunk_buffer [expr {$pin_x0 + 1.0}] $pin_y0 $clock_net]
set trunk [add_clock_buffer clk_trunk_1 $trunk_buffer $end_column_x $column_y $trunk]
set trunk [add_clock_buffer clk_trunk_2 $trunk_buffer [expr {$end_column_x + $halfway - ($south_y - $column_y)}] $south_y $trunk]
set root  [add_clock_buffer clk_root $trunk_buffer $root_x $middle_y $trunk]

# ============================================================================
# H-tree to the ports
# ============================================================================
# The node between two ports drives both pins: each is 12 fF on the routed
# port's views, which needs no leaf buffer of its own.
foreach row {south north} y [list $south_y $north_y] pins [list $south_pins $north_pins] {
    set row_net [add_clock_buffer clk_h_$row $trunk_buffer $centre_x $y $root]
    foreach half {west east} first {0 2} {
        set x0 [lindex [iterm_centre [lindex $pins $first]] 0]
        set x1 [lindex [iterm_centre [lindex $pins [expr {$first + 1}]]] 0]
        set node [add_clock_buffer clk_h_${row}_$half $trunk_buffer [expr {($x0 + $x1) / 2}] $y $row_net]
        move_to [lrange $pins $first [expr {$first + 1}]] $node
    }
}

# ============================================================================
# Taps for the top's own sinks
# ============================================================================
# Every register and lockup latch left on core_clk goes to one tap beside
# the root, so that one tree balances them over the band. The clock gates
# get a tap of their own: behind a gate, its delay and a tree of its own
# come on top of the gate's arrival.
set sinks {}
set gates {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "clk_trunk_0"} {
        continue
    }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates $iterm
    } else {
        lappend sinks $iterm
    }
}
set tap       [add_clock_buffer clk_tap $tap_buffer $root_x $middle_y $root]
set gates_tap [add_clock_buffer clk_tap_gates $tap_buffer $root_x $middle_y $root]
move_to $sinks $tap
move_to $gates $gates_tap
puts "cts: tap drives [llength $sinks] sinks, the gate tap [llength $gates] clock gates"
if {[llength [$clock_net getITerms]] != 1} {
    error "cts: core_clk still drives [llength [$clock_net getITerms]] pins"
}

# ============================================================================
# Pin buffers of the rx clocks
# ============================================================================
# Each rx_clk pin drives its port's rx_clk pin alone, through a buffer at
# the die edge like every other switching pin.
foreach inst $ports index {0 1 2 3 4 5 6 7} {
    set net [[$block findBTerm rx_clk_$index] getNet]
    set iterm [$inst findITerm rx_clk]
    lassign [iterm_centre $iterm] x y
    set buffered [add_clock_buffer clk_rx_$index $pin_buffer $x $y $net]
    move_to [list $iterm] $buffered
}

# ============================================================================
# Port reset registers beside their ports
# ============================================================================
# The ports' core_rst_n pins take about 545 ps of setup at the slow corner
# in the port's views, which leaves the path from the register that drives
# each about 150 ps once the register is clocked with the others. Each such
# register, and the cells between it and the pin, stand next to the pin on
# the band's side. Placed for wire length, port 0's register stood 88 um
# from its pin and missed setup by 61 ps at global route. Clocking the
# registers early instead took a long wire from an upper tree net, whose
# load and slew made them later than their leaves.
set reset_moves 0
foreach inst $ports {
    set pin_iterm [$inst findITerm core_rst_n]
    lassign [iterm_centre $pin_iterm] pin_x pin_y
    set port_box [$inst getBBox]
    set side [expr {$pin_y * [$block getDbUnitsPerMicron] > ([$port_box yMin] + [$port_box yMax]) / 2 ? 1.0 : -1.0}]
    set registers {}
    foreach cell [get_fanin -to [sta::find_pin [$inst getName]/core_rst_n] -flat -startpoints_only -only_cells] {
        set register [sta::sta_to_db_inst $cell]
        if {$register ne "NULL" && [$register findITerm CLK] ne "NULL"} {
            lappend registers $register
        }
    }
    if {[llength $registers] != 1} {
        error "cts: [llength $registers] registers drive [$inst getName]/core_rst_n, one expected"
    }
    # The register, and each cell back from the pin whose output goes only
    # to the next cell of the path (the test-mode selector before the pin)
    set register [lindex $registers 0]
    set chain [list $register]
    set net [$pin_iterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [$driver getInst] eq $register || [$net getITermCount] != 2} {
            break
        }
        set cell [$driver getInst]
        lappend chain $cell
        set next "NULL"
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] == 2} {
                set next [$iterm getNet]
            }
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getFirstOutput] ne "NULL" \
                    && [[[$iterm getNet] getFirstOutput] getInst] eq $register} {
                set next "NULL"
                break
            }
        }
        set net $next
    }
    foreach cell $chain {
        lassign [site_near $pin_x [expr {$pin_y + $side * 1.0}]] origin_x origin_y
        $cell setLocation $origin_x $origin_y
        $cell setPlacementStatus PLACED
        incr reset_moves
    }
    puts [format "cts: %s and %d cells before the pin beside %s/core_rst_n" [$register getName] [expr {[llength $chain] - 1}] [$inst getName]]
}

# ============================================================================
# Tree synthesis
# ============================================================================
# Trees are built below the tap, behind every clock gate, and from the
# other clocks' pins. The trunk, H-tree and port leaves are left as placed.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend gated_nets [$net getName]
        }
    }
}
set clock_roots [dict create core_clk $root]
foreach clock {ro_clk apb_clk ttc_clk} {
    dict set clock_roots $clock [[$block findBTerm $clock] getNet]
}
set tree_nets [concat [lmap net [list $tap $gates_tap] {$net getName}] \
                      [lmap clock {ro_clk apb_clk ttc_clk} {[dict get $clock_roots $clock] getName}] $gated_nets]
puts "cts: trees on [llength $tree_nets] nets ([llength $gated_nets] behind clock gates)"

clock_tree_synthesis \
    -clk_nets                     [join $tree_nets " "] \
    -buf_list                     $tree_buffers \
    -root_buf                     $tap_buffer \
    -sink_clustering_enable \
    -sink_clustering_size         $sink_cluster_size \
    -sink_clustering_max_diameter $sink_cluster_diameter

# ============================================================================
# Tree walks
# ============================================================================
proc is_buffer {inst} {
    set master [$inst getMaster]
    return [expr {[$master isCore] && [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL" \
                  && [llength [$master getMTerms]] == 4}]
}

# Buffers below the root net, each with the net that drives it
proc tree_buffers_below {root_net} {
    set found {}
    set queue [list $root_net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_buffer $inst] || [dict exists $found $inst]} {
                continue
            }
            dict set found $inst $net
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
    return $found
}

# Nets from a clock pin's net up through buffers to the root net
proc nets_above {net root_net} {
    set nets [list $net]
    while {$net ne $root_net} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        lappend nets $net
    }
    return $nets
}

# ============================================================================
# Tree buffers over their loads
# ============================================================================
# The tree builder moves a buffer that falls on a macro to the macro's edge,
# up to 140 um from its loads, which put 100 to 190 ps on single stages.
# Each buffer of the built trees goes to the centre of its loads, the
# deepest first, so that every level follows the one below it.
proc centre_of {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [iterm_centre $iterm] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set moved 0
foreach net_name $tree_nets {
    set order {}
    set queue [list [$block findNet $net_name]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend order $inst
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    foreach inst [lreverse $order] {
        # A tree's first buffer stays beside the gate or tap that drives it
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [string match clk_* [[$driver getInst] getName]]} {
            continue
        }
        set loads {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {![llength $loads]} {
            continue
        }
        lassign [centre_of $loads] x y
        lassign [site_near [expr {$x - [um [[$inst getMaster] getWidth]] / 2}] $y] origin_x origin_y
        $inst setLocation $origin_x $origin_y
        incr moved
    }
}
puts "cts: $moved tree buffers moved to the centre of their loads"

# Legal places before any arrival is measured: legalizing later moved
# stages enough to widen the spread by half
set_placement_padding -global -left 1 -right 1
detailed_placement

# ============================================================================
# Arrivals on the built trees
# ============================================================================
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl

proc arrival_at {iterm} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict size $times]} {
        error "cts: no clock arrival at [get_full_name $pin]"
    }
    set clock [lindex [dict keys $times] 0]
    return [sta::time_sta_ui [dict get $times $clock slow]]
}

# ============================================================================
# Clock nets to the slew targets
# ============================================================================
# Sink clustering left leaves across half the band (17 sinks over 94 um on
# clknet_leaf_87_clk_tap_net, whose far pins routed to 65 ps at the
# typical corner) and tree nets with long wires to a dozen leaf buffers
# (156 ps at the slow corner on one). A net is halved across its longer
# side: the second half goes to a copy of its driver at that half's
# centre, and the driver moves to the centre of the first half. Only nets
# with register clock pins are halved. Halving the gate tree's nets, whose
# clock gates and buffers lie across the band, stretched the net above
# them to 190 um, which global route then read 90 ps slower. Nets that
# drive no register keep the slow corner's limit.
source flow/rod_top/clock_report.tcl

proc load_iterms {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Half the perimeter of the loads' bounding box, and its longer axis
proc load_span {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [iterm_centre $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [list [expr {$width + $height}] [expr {$width >= $height ? 0 : 1}]]
}

proc split_net {net name} {
    set inst [[$net getFirstOutput] getInst]
    set loads [load_iterms $net]
    set axis [lindex [load_span $loads] 1]
    set ordered [lsort -real -index 1 [lmap iterm $loads {list $iterm [lindex [iterm_centre $iterm] $axis]}]]
    set half [expr {[llength $ordered] / 2}]
    set kept  [lmap entry [lrange $ordered 0 [expr {$half - 1}]] {lindex $entry 0}]
    set moved [lmap entry [lrange $ordered $half end] {lindex $entry 0}]

    lassign [centre_of $moved] x y
    set copy_net [add_clock_buffer $name [[$inst getMaster] getName] $x $y [[$inst findITerm A] getNet]]
    move_to $moved $copy_net
    lassign [centre_of $kept] x y
    lassign [site_near [expr {$x - [um [[$inst getMaster] getWidth]] / 2}] $y] origin_x origin_y
    $inst setLocation $origin_x $origin_y
}

set buffer_sizes {BUFx8 BUFx12f BUFx16f BUFx24}
set copies 0

# Returns the nets halved and the drivers sized up
proc repair_clock_nets {} {
    global leaf_rounds leaf_span net_span_most leaf_slew_target wide_slew_target clock_slew_limit buffer_sizes copies
    set block [ord::get_db_block]
    set db [ord::get_db]
    set halved 0
    set sized 0
    for {set round 0} {$round < $leaf_rounds} {incr round} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set to_split {}
        set to_size {}
        foreach net [$block getNets] {
            set driver [$net getFirstOutput]
            if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![is_buffer [$driver getInst]]} {
                continue
            }
            set loads [load_iterms $net]
            # A buffer whose SRAM pins were taken off its net drives nothing
            if {![llength $loads]} {
                continue
            }
            set sinks 0
            set sink_worst 0.0
            set load_worst 0.0
            foreach iterm $loads {
                set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                if {[is_clock_sink [$iterm getInst]]} {
                    incr sinks
                    set sink_worst [expr {max($sink_worst, [pin_slew $pin typical])}]
                }
                set load_worst [expr {max($load_worst, [pin_slew $pin slow])}]
            }
            lassign [load_span $loads] span
            set target [expr {$span > $leaf_span ? $wide_slew_target : $leaf_slew_target}]
            set inst [$driver getInst]
            set size ""
            regexp {^(BUFx[0-9]+f?)_ASAP7_} [[$inst getMaster] getName] -> size
            set index [lsearch $buffer_sizes $size]
            set larger [expr {$index >= 0 && $index < [llength $buffer_sizes] - 1}]
            set over [expr {$sinks && $sink_worst > $target}]
            if {$sinks && [llength $loads] > 1 && ($span > $net_span_most || ($over && ($span > $leaf_span || !$larger)))} {
                lappend to_split $net
            } elseif {($over || $load_worst > $clock_slew_limit) && $larger} {
                lappend to_size $inst
            }
        }
        foreach inst $to_size {
            regexp {^(BUFx[0-9]+f?)(_ASAP7_.*)$} [[$inst getMaster] getName] -> size flavour
            $inst swapMaster [$db findMaster [lindex $buffer_sizes [expr {[lsearch $buffer_sizes $size] + 1}]]$flavour]
        }
        foreach net $to_split {
            split_net $net clk_leaf_copy_$copies
            incr copies
        }
        incr halved [llength $to_split]
        incr sized [llength $to_size]
        if {![llength $to_split] && ![llength $to_size]} {
            break
        }
    }
    return [list $halved $sized]
}

lassign [repair_clock_nets] halved sized
puts "cts: $halved clock nets halved, $sized clock buffers sized up for slew"
detailed_placement

# ============================================================================
# Clock gates to the registers' latency
# ============================================================================
# The tree builder balances each gated tree on its own, after the gate's
# delay. A gate whose registers are late moves up its tree to the net whose
# arrival takes the difference off; one whose registers are early gets
# delay buffers ahead of its clock pin. Arrivals are the slow corner's.

# The clock gate above a register's clock pin, or "" if none
proc gate_above {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return $inst
        }
        if {![is_buffer $inst]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Mean register arrival of each gate's registers and of the ungated ones
proc gate_means {clock} {
    estimate_parasitics -placement
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set groups {}
    dict for {pin corners} [dict get $latencies $clock] {
        set gate [gate_above [sta::sta_to_db_pin $pin]]
        dict lappend groups $gate [sta::time_sta_ui [dict get $corners slow]]
    }
    return [dict map {gate times} $groups {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}

proc balance_gates {clock root_net tolerance} {
    global delay_buffer
    for {set round 0} {$round < 5} {incr round} {
        set means [gate_means $clock]
        if {![dict exists $means ""]} {
            return
        }
        set target [dict get $means ""]
        set moved 0
        dict for {gate mean} $means {
            if {$gate eq "" || abs($mean - $target) <= $tolerance} {
                continue
            }
            set clock_pin [$gate findITerm CLK]
            set offset [expr {$mean - $target}]
            if {$offset > 0} {
                # Up the tree to the net nearest the arrival wanted
                set wanted [expr {[arrival_at $clock_pin] - $offset}]
                set best ""
                # A gate never hangs on the root net itself, which spans
                # every gate of the clock
                foreach net [nets_above [$clock_pin getNet] $root_net] {
                    set driver [$net getFirstOutput]
                    if {$driver eq "NULL" || $net eq $root_net} {
                        continue
                    }
                    set error [expr {abs([arrival_at $driver] - $wanted)}]
                    if {$best eq "" || $error < [lindex $best 0]} {
                        set best [list $error $net]
                    }
                }
                if {$best ne "" && [lindex $best 1] ne [$clock_pin getNet]} {
                    $clock_pin disconnect
                    $clock_pin connect [lindex $best 1]
                    incr moved
                }
            } else {
                # One delay buffer a round, beside the gate
                lassign [iterm_centre $clock_pin] x y
                set name [$gate getName]_delay_$round
                regsub -all {[^A-Za-z0-9_]} $name _ name
                set delayed [add_clock_buffer $name $delay_buffer $x $y [$clock_pin getNet]]
                move_to [list $clock_pin] $delayed
                incr moved
            }
            puts [format "cts: %s %s registers %+.1f ps from the ungated mean" $clock [$gate getName] $offset]
        }
        if {!$moved} {
            return
        }
    }
}

proc gated_offset {clock} {
    set gated {}
    dict for {gate mean} [gate_means $clock] {
        if {$gate eq ""} {
            set ungated $mean
        } else {
            lappend gated $mean
        }
    }
    return [expr {[tcl::mathop::+ {*}$gated] / [llength $gated] - $ungated}]
}

# The register tap is delayed first, until the gated registers are on
# average as early as the ungated ones; only the gates that then remain
# apart are moved or delayed. Moving every late gate up first hung 19 gates
# straight on the gate tap's own net, across the band, with no buffer.
set register_input [[[$tap getFirstOutput] getInst] findITerm A]
for {set stage 0} {$stage < 8} {incr stage} {
    set offset [gated_offset core_clk]
    puts [format "cts: gated registers %+.1f ps from the ungated ones" $offset]
    if {$offset < $gate_tolerance} {
        break
    }
    lassign [iterm_centre $register_input] x y
    set delayed [add_clock_buffer clk_tap_register_delay_$stage $delay_buffer $x $y [$register_input getNet]]
    move_to [list $register_input] $delayed
    set register_input [[[$delayed getFirstOutput] getInst] findITerm A]
}

dict for {clock root_net} [dict replace $clock_roots core_clk $gates_tap] {
    balance_gates $clock $root_net $gate_tolerance
}

# ============================================================================
# SRAM clock pins back on the trees
# ============================================================================
# Each SRAM clock pin gets a buffer of its own, driven from the tree net
# near it whose arrival puts the SRAM the lead ahead of the mean register
# of its clock. The SRAMs' 50 ps input hold is then met by the tree. The
# buffer keeps the pin's 25 fF off the tree's nets.
estimate_parasitics -placement
set register_means {}
dict for {clock corners} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times [lmap {pin corner_times} $corners {sta::time_sta_ui [dict get $corner_times slow]}]
    dict set register_means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set sram_index 0
foreach entry $sram_clocks {
    lassign $entry iterm net_name
    set root_net [expr {$net_name eq "core_clk" ? $tap : [dict get $clock_roots $net_name]}]
    set wanted [expr {[dict get $register_means $net_name] - $sram_clock_lead - $sram_buffer_delay}]
    lassign [iterm_centre $iterm] x y
    set best ""
    dict for {inst input_net} [tree_buffers_below $root_net] {
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL" || [string match clk_sram_* [$inst getName]]} {
            continue
        }
        lassign [iterm_centre $output] buffer_x buffer_y
        if {abs($buffer_x - $x) + abs($buffer_y - $y) > $sram_reach} {
            continue
        }
        set error [expr {abs([arrival_at $output] - $wanted)}]
        if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error [$output getNet]]
        }
    }
    if {$best eq ""} {
        error "cts: no tree net within $sram_reach um of [[$iterm getInst] getName]"
    }
    set buffered [add_clock_buffer clk_sram_$sram_index $sram_buffer $x $y [lindex $best 1]]
    $iterm connect $buffered
    puts [format "cts: %s/%s from %s, %.1f ps off the wanted arrival" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[lindex $best 1] getName] [lindex $best 0]]
    incr sram_index
}

# ============================================================================
# Clock nets again
# ============================================================================
# Clock gates moved up their trees and SRAM buffers now load tree nets, so
# the nets are repaired again before the top registers are set to the
# ports' latency.
lassign [repair_clock_nets] halved sized
puts "cts: $halved clock nets halved, $sized clock buffers sized up for slew after the gates and SRAMs"
detailed_placement

# ============================================================================
# Top registers to the ports' latency
# ============================================================================
# The ports' registers see core_clk the port's own latency after their pin.
# The top's registers must see it then too, so that the hops between the
# top and the ports meet the same clock. Delay stages go ahead of the tap
# until the mean register arrival is within half a stage of the target.
proc port_pin_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [arrival_at $iterm]}]
    }
    return [expr {$total / [llength $iterms]}]
}

set port_pins [concat $south_pins $north_pins]
set tap_inputs [lmap net [list $tap $gates_tap] {[[$net getFirstOutput] getInst] findITerm A}]
set stages 0
set stage_delay 0.0
for {set round 0} {$round < 16} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set pins_mean [port_pin_arrival $port_pins]
    set top_mean  [mean_clock_arrival core_clk slow]
    set shortfall [expr {$pins_mean + $port_latency - $top_mean}]
    puts [format "cts: port pins %.1f ps, top registers %.1f ps, short by %.1f ps" $pins_mean $top_mean $shortfall]
    if {$round > 0} {
        set stage_delay [expr {$last_shortfall - $shortfall}]
    }
    if {$shortfall < max(5.0, $stage_delay / 2)} {
        break
    }
    set next_inputs {}
    foreach tap_input $tap_inputs tap_name {clk_tap clk_tap_gates} {
        lassign [iterm_centre $tap_input] x y
        set delayed [add_clock_buffer ${tap_name}_delay_$stages $delay_buffer $x $y [$tap_input getNet]]
        move_to [list $tap_input] $delayed
        lappend next_inputs [[[$delayed getFirstOutput] getInst] findITerm A]
    }
    set tap_inputs $next_inputs
    incr stages
    set last_shortfall $shortfall
}
puts "cts: $stages delay stages ahead of each tap"

# ============================================================================
# Scan chains by clock leaf
# ============================================================================
# Chains stitched by location cross from one leaf net to the next at almost
# every link, and 2,155 of the 3,049 hold cells of run rod_top_cts_1 drove
# a scan input. Chains 0 to 7 pass through the ports, which are fixed, and
# keep their order.
set chain_report $build_dir/scan_chains_cts.txt
source flow/common/scan_reorder.tcl

# ============================================================================
# Legal and held trees
# ============================================================================
# The trees are legalized and then held in place, so that repair buffers
# move around them and the balance above stays as measured.
set_placement_padding -global -left 1 -right 1
detailed_placement
set held 0
foreach root_net [concat [list $clock_net] [dict values $clock_roots] [lmap name $gated_nets {$block findNet $name}]] {
    dict for {inst input_net} [tree_buffers_below $root_net] {
        if {[$inst getPlacementStatus] ne "FIRM"} {
            $inst setPlacementStatus FIRM
            incr held
        }
    }
}
puts "cts: $held clock buffers held in place"

estimate_parasitics -placement
clock_report cts_tree $port_latency $port_pins

# ============================================================================
# Clock pin slew at the typical corner
# ============================================================================
set over {}
dict for {name slews} [clock_pin_slews cts_tree] {
    if {[dict get $slews typical] > $clock_pin_slew_margin} {
        lappend over [list [dict get $slews typical] $name]
    }
}
if {[llength $over]} {
    lassign [lindex [lsort -real -decreasing -index 0 $over] 0] worst name
    error [format "cts: %d clock pins over %.1f ps at the typical corner, worst %s at %.1f ps" \
        [llength $over] $clock_pin_slew_margin $name $worst]
}
write_db $build_dir/cts_tree.odb
