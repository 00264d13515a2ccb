# ============================================================================
# write_views.tcl : top Liberty of one mode and corner, abstract LEF
# ============================================================================
# Run once per mode and corner, each in a session of its own: with several
# corners loaded, the fast view gets the slow corner's clock-to-output.

set mode      $::env(VIEW_MODE)
set corner    $::env(VIEW_CORNER)
set top_db    $::env(TOP_DB)
set top_spef  $::env(TOP_SPEF)
set port_lib  $::env(PORT_LIB)
set view_dir  $::env(VIEW_DIR)
set write_lef [expr {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF)}]

set design  rod_top
set top_sdc constraints/$design.$mode.sdc
set macros  {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64}

set flow_home    [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

foreach path [list $top_db $top_spef $port_lib $top_sdc] {
    if {![file readable $path]} {
        error "top views: $path is missing"
    }
}

# ============================================================================
# Liberty of the corner
# ============================================================================
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner_tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner_tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}
# The SRAMs have one typical view, which serves every corner
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}
read_liberty $port_lib

read_db $top_db
set ::clock_tree_built 1

# ============================================================================
# Constraints without a driving cell on the clocks
# ============================================================================
# write_timing_model counts a clock pin's driving cell into every arc of the
# model, so the clock inputs are left out of the mode SDC's set_driving_cell
rename ::set_driving_cell ::set_driving_cell_on_ports
proc ::set_driving_cell {args} {
    set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
    set driven {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] in $data_inputs} {
            lappend driven $port
        }
    }
    set_driving_cell_on_ports {*}[lrange $args 0 end-1] $driven
}
read_sdc $top_sdc
rename ::set_driving_cell ""
rename ::set_driving_cell_on_ports ::set_driving_cell

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# would leave every gated register unclocked in shift. The scan enable is
# held at the flops' SE pins instead, as the top's timing stages do.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    foreach pin [get_pins -hierarchical */SE] {
        if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set_case_analysis 1 $pin
        }
    }
}

read_spef $top_spef
set_propagated_clock [all_clocks]
# The model would otherwise carry the source latency in every arc
set_clock_latency -source 0 [all_clocks]

# ============================================================================
# Views
# ============================================================================
file mkdir $view_dir
set lib_file $view_dir/${design}_${mode}_$corner.lib
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $lib_file
puts "top views: $lib_file"

# The model's arcs are scalar, blind to the slew that arrives, so each input
# pin carries the kit's limit (default_max_transition) of the buffer behind it
set kit_max_transition 320.0
set channel [open $lib_file r]
set text [read $channel]
close $channel
set limited [regsub -all {(\n(\s*)direction : input;\n)} $text "\\1\\2max_transition : $kit_max_transition;\n" text]
if {$limited == 0} {
    error "top views: no input pin found in $lib_file"
}
set channel [open $lib_file w]
puts -nonewline $channel $text
close $channel
puts "top views: max_transition $kit_max_transition ps on $limited input pins"

# Supply pins stay on M9, where the mesh has them
if {$write_lef} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    puts "top views: $view_dir/$design.lef"
}
