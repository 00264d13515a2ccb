# ============================================================================
# write_views.tcl : port abstract LEF and Liberty, one corner
# ============================================================================
# Run once per corner, each in a session of its own: with several corners
# loaded, every view gets the slow corner's clock-to-output and hides hold at
# the top.

set corner     $::env(VIEW_CORNER)
set port_db    $::env(PORT_DB)
set view_dir   $::env(VIEW_DIR)
set write_lef  [expr {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF)}]
set tree_built [expr {[info exists ::env(PORT_CLOCK_TREE)] && $::env(PORT_CLOCK_TREE)}]
set port_spef  [expr {[info exists ::env(PORT_SPEF)] ? $::env(PORT_SPEF) : ""}]

set design     rod_port
set port_sdc   constraints/rod_port.flow.sdc
set sram       fakeram7_64x256

set flow_home    [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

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
# The SRAM has one typical view, which serves every corner
read_liberty $lib_dir/$sram.lib

read_db $port_db

# With the tree built, the port budgets count from the mean register arrival
if {$tree_built} {
    set ::clock_tree_built 1
}

# ============================================================================
# Constraints without a driving cell on the clocks
# ============================================================================
# write_timing_model counts a clock pin's driving cell into every arc of the
# model (about 25 ps), so the top would read hold better than the flat
# design has it. Inputs that are clock sources are left out of the port
# SDC's set_driving_cell.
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
read_sdc $port_sdc
rename ::set_driving_cell ""
rename ::set_driving_cell_on_ports ::set_driving_cell

# test_mode is 0 in func and 1 only in shift, where the reset bypass that it
# opens is timed by the port's own shift sign-off against its 2.5 ns input
# budget. Left open here, the bypass gave core_rst_n a setup arc of 545 ps
# at SS, which the top then timed in func, where the bypass is closed.
set_case_analysis 0 [get_ports test_mode]

# Extracted parasitics of the routed port, or placement estimates before it
if {$port_spef ne ""} {
    read_spef $port_spef
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}

if {$tree_built} {
    set_propagated_clock [all_clocks]
}
# The model would otherwise carry the source latency in every arc
set_clock_latency -source 0 [all_clocks]

# ============================================================================
# Views
# ============================================================================
file mkdir $view_dir
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
puts "port views: $view_dir/${design}_$corner.lib"

# The model's input pins carry the slew limit of the cells behind them.
# Every input drives a port buffer or a clock buffer, whose pin the kit
# limits to 320 ps at every corner (default_max_transition), and the model's
# arcs are scalar, blind to the slew that arrives. Without the limit the
# top neither repaired nor checked it: in run rod_top_eco_4 a BUFx4 drove
# the cfg_wdata[6] pins of four ports along 280 um of wire, and port 3's pin
# read 961 ps at SS.
set kit_max_transition 320.0
set channel [open $view_dir/${design}_$corner.lib r]
set text [read $channel]
close $channel
set limited [regsub -all {(\n(\s*)direction : input;\n)} $text "\\1\\2max_transition : $kit_max_transition;\n" text]
if {$limited == 0} {
    error "port views: no input pin found in $view_dir/${design}_$corner.lib"
}
set channel [open $view_dir/${design}_$corner.lib w]
puts -nonewline $channel $text
close $channel
puts "port views: max_transition $kit_max_transition ps on $limited input pins"

if {$write_lef} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    puts "port views: $view_dir/$design.lef"
}
