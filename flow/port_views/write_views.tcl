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
set work_dir   $::env(VIEW_WORK)
file mkdir $work_dir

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

source flow/port_views/early_view.tcl

# The early view's session reads copies at the lower bound of each range
if {$arcs eq "early"} {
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
# Constraints without a driving cell
# ============================================================================
# write_timing_model counts an input's driving cell into every arc of the
# model (about 25 ps on a clock pin), so the top, which times its own
# driver, would count it twice. The inputs get explicit slews instead.
rename ::set_driving_cell ::set_driving_cell_on_ports
proc ::set_driving_cell {args} {}
read_sdc $port_sdc
rename ::set_driving_cell ""
rename ::set_driving_cell_on_ports ::set_driving_cell

# The model's constraint arcs are scalar, timed at one slew at the pin. An
# input pin register's setup grows by 13 ps at SS from 20 to 100 ps of slew
# and its hold shrinks by 5 ps. Setup arcs are therefore written at the
# slew that the view allows at its inputs (max_transition below), and
# hold arcs at a lower bound, so that neither reads better than flat
# timing at the top.
set setup_input_slew 80.0
set hold_input_slew  5.0
set_input_transition $hold_input_slew [all_inputs -no_clocks]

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
    set hold_lib $work_dir/${design}_${corner}_hold_slew.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $hold_lib
    set_input_transition $setup_input_slew [all_inputs -no_clocks]
    set setup_lib $work_dir/${design}_${corner}_setup_slew.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $setup_lib
    set_input_transition $hold_input_slew [all_inputs -no_clocks]
    merge_view $hold_lib $setup_lib $late_lib ${design}_$corner {setup_rising setup_falling} \
        "setup groups at $setup_input_slew ps"

    # Without a limit at the view's inputs the top neither repaired nor
    # checked their slew: in run rod_top_eco_4 a BUFx4 drove the
    # cfg_wdata[6] pins of four ports along 280 um of wire, and port 3's pin
    # read 961 ps at SS.
    set channel [open $late_lib r]
    set text [read $channel]
    close $channel
    set limited [regsub -all {(\n(\s*)direction : input;\n)} $text "\\1\\2max_transition : $setup_input_slew;\n" text]
    if {$limited == 0} {
        error "port views: no input pin found in $late_lib"
    }
    set channel [open $late_lib w]
    puts -nonewline $channel $text
    close $channel
    puts "port views: $late_lib, max_transition $setup_input_slew ps on $limited input pins"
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
