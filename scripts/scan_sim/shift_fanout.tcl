# ============================================================================
# shift_fanout.tcl : endpoints that shift-released inputs reach
# ============================================================================
# Run by run.sh in OpenSTA. Every endpoint that an input named in
# SCAN_RELEASED reaches must be unable to change state while scan_en is 1:
# the D pin of a scan flop, or the enable of a clock gate, whose SE pin
# follows scan_en through buffers alone. Any other endpoint is a finding,
# and a finding ends the script with an error.

set flow_home $::env(SCAN_FLOW_HOME)
set lib_dir   $flow_home/platforms/asap7/lib/NLDM
set top       $::env(SCAN_TOP)
set out_dir   $::env(SCAN_OUT)
set findings  {}

proc finding {text} {
    global findings
    lappend findings $text
    puts "finding: $text"
}

# ============================================================================
# Netlist
# ============================================================================
# Only the arcs matter here, so one corner serves
foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                        OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                        SEQ_${vt}_TT_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$group
    }
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}
foreach netlist $::env(SCAN_NETLISTS) {
    read_verilog $netlist
}
link_design $top

# Shift, as the tester holds it
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Scan enable of a cell
# ============================================================================
# The SE pin must be 1 in shift and reach back to scan_en alone, through
# buffers only. The answer is kept per SE net.
array set enable_verdict {}

proc scan_enable_verdict {inst} {
    global enable_verdict
    set pin [get_pins -quiet [get_full_name $inst]/SE]
    if {$pin eq ""} {
        return "no SE pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    set key [expr {$net eq "" ? [get_full_name $pin] : [get_full_name $net]}]
    if {[info exists enable_verdict($key)]} {
        return $enable_verdict($key)
    }

    set verdict ok
    set value [sta::pin_sim_logic_value $pin]
    set sources [lsort -unique [lmap source [get_fanin -to $pin -flat -startpoints_only -trace_arcs all] {get_full_name $source}]]
    if {$value ne "1"} {
        set verdict "SE is $value in shift"
    } elseif {$sources ne {scan_en}} {
        set verdict "SE comes from [join $sources {, }]"
    } else {
        # The level's own instance owns the scan_en port
        foreach cell [get_fanin -to $pin -flat -only_cells -trace_arcs all] {
            if {$cell eq $inst || [get_full_name $cell] eq ""} continue
            set master [get_lib_cells -of_objects $cell]
            if {![get_property $master is_buffer]} {
                set verdict "SE passes [get_full_name $cell] ([get_name $master])"
                break
            }
        }
    }
    set enable_verdict($key) $verdict
    return $verdict
}

# Cells that hold state, by master name; every other cell passes its inputs on
proc holds_state {master} {
    return [regexp {^(SDF[HL]|DFF|ASYNC_DFF|DHL|DLL|ICG|fakeram|fakeregfile)} $master]
}

# ============================================================================
# Endpoints of each released input
# ============================================================================
set table [open $out_dir/shift_fanout.txt w]
puts $table [format "# %-10s %-6s %-10s  %s" input pin master endpoint]
set totals {}

foreach pattern $::env(SCAN_RELEASED) {
    set inputs [get_ports -quiet $pattern]
    if {$inputs eq ""} {
        finding "$pattern matches no input of $top"
        continue
    }
    foreach input $inputs {
        set name [get_full_name $input]
        set group [regsub {\[[0-9]+\]$} $name ""]

        set endpoints [get_fanout -from $input -flat -endpoints_only -trace_arcs all]

        # Every cell on the way must pass its inputs on, never hold them
        set ends {}
        foreach endpoint $endpoints {
            dict set ends [get_full_name $endpoint] 1
        }
        foreach pin [get_fanout -from $input -flat -trace_arcs all] {
            if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
            set master [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
            if {[holds_state $master] && ![dict exists $ends [get_full_name $pin]]} {
                finding "$name reaches [get_full_name $pin] ($master), which is no data endpoint"
            }
        }

        foreach endpoint $endpoints {
            if {[$endpoint is_top_level_port]} {
                finding "$name reaches output [get_full_name $endpoint]"
                continue
            }
            set inst   [get_cells -of_objects $endpoint]
            set master [get_name [get_lib_cells -of_objects $inst]]
            set pin    [get_property $endpoint lib_pin_name]
            puts $table [format "  %-10s %-6s %-10s  %s" $name $pin $master [get_full_name $endpoint]]
            dict incr totals $group,$master/$pin

            if {[regexp {^SDF[HL]} $master] && $pin eq "D"} {
                set verdict [scan_enable_verdict $inst]
            } elseif {[regexp {^ICG} $master] && $pin eq "ENA"} {
                set verdict [scan_enable_verdict $inst]
            } else {
                set verdict "not a scan flop's D or a clock gate's enable"
            }
            if {$verdict ne "ok"} {
                finding "$name reaches [get_full_name $endpoint] ($master): $verdict"
            }
        }
    }
}
close $table

# ============================================================================
# Summary
# ============================================================================
dict for {key count} $totals {
    lassign [split $key ,] group kind
    puts "fanout: $group reaches $count $kind"
}
if {[llength $findings]} {
    error "fanout: [llength $findings] findings in $top"
}
puts "fanout: $top, every endpoint of [join $::env(SCAN_RELEASED) {, }] is a scan flop's D or a clock gate's enable whose SE follows scan_en"
