# ============================================================================
# write_views.tcl : port abstract LEF and Liberty, one corner
# ============================================================================
# Run once per corner, each in a session of its own: with several corners
# loaded, every view gets the slow corner's clock-to-output and hides hold at
# the top. A second session of the corner (VIEW_ARCS=early) writes the early
# view from the late one and kit Liberty copies in VIEW_WORK.

set corner     $::env(VIEW_CORNER)
set port_db    $::env(PORT_DB)
set view_dir   $::env(VIEW_DIR)
set write_lef  [expr {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF)}]
set tree_built [expr {[info exists ::env(PORT_CLOCK_TREE)] && $::env(PORT_CLOCK_TREE)}]
set port_spef  [expr {[info exists ::env(PORT_SPEF)] ? $::env(PORT_SPEF) : ""}]
set arcs       [expr {[info exists ::env(VIEW_ARCS)] ? $::env(VIEW_ARCS) : "late"}]
if {$arcs ni {late early}} {
    error "port views: VIEW_ARCS is $arcs, not late or early"
}
if {$arcs eq "early"} {
    set work_dir $::env(VIEW_WORK)
}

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

set cell_libs {}
foreach vt {LVT RVT SLVT} {
    lappend cell_libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner_tag}_nldm_211120.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_OA_${vt}_${corner_tag}_nldm_211120.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}

# The early view's session reads copies at the lower bound of each range
if {$arcs eq "early"} {
    source flow/port_views/early_view.tcl
    set cell_libs [lmap lib $cell_libs {lower_bound_copy $lib $work_dir/liberty_$corner}]
}

source $platform_dir/liberty_suppressions.tcl
foreach lib $cell_libs {
    read_liberty $lib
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
set late_lib $view_dir/${design}_$corner.lib

if {$arcs eq "late"} {
    write_timing_model -library_name ${design}_$corner -cell_name $design $late_lib
    puts "port views: $late_lib"

    # The model's input pins carry the slew limit of the cells behind them.
    # Every input drives a port buffer or a clock buffer, whose pin the kit
    # limits to 320 ps at every corner (default_max_transition), and the
    # model's arcs are scalar, blind to the slew that arrives. Without the
    # limit the top neither repaired nor checked it: in run rod_top_eco_4 a
    # BUFx4 drove the cfg_wdata[6] pins of four ports along 280 um of wire,
    # and port 3's pin read 961 ps at SS.
    set kit_max_transition 320.0
    set channel [open $late_lib r]
    set text [read $channel]
    close $channel
    set limited [regsub -all {(\n(\s*)direction : input;\n)} $text "\\1\\2max_transition : $kit_max_transition;\n" text]
    if {$limited == 0} {
        error "port views: no input pin found in $late_lib"
    }
    set channel [open $late_lib w]
    puts -nonewline $channel $text
    close $channel
    puts "port views: max_transition $kit_max_transition ps on $limited input pins"
}

# The early view is the late one, max_transition included, with the
# clock-to-output groups of a model written at the lower bounds
if {$arcs eq "early"} {
    set lower_lib $work_dir/${design}_${corner}_lower_bound.lib
    write_timing_model -library_name ${design}_${corner}_lower_bound -cell_name $design $lower_lib
    write_early_view $late_lib $lower_lib $view_dir/${design}_${corner}_early.lib ${design}_${corner}_early
}

if {$write_lef} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    puts "port views: $view_dir/$design.lef"
}
