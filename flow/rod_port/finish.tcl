# ============================================================================
# finish.tcl : filler, final database, netlist and parasitics
# ============================================================================
source flow/rod_port/settings.tcl
source flow/common/load.tcl

read_libraries
load_design_from $build_dir/eco_slew.odb

# ============================================================================
# Filler
# ============================================================================
# Every gap in the rows is filled, as the kit's checks expect
filler_placement $filler_cells

# A net that shares its name with a cell breaks the written netlist for
# Yosys and the SPEF's node names. The clock tree stage of 1fbe772 named its
# branch and feed nets after their buffers; such nets take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "finish: $renamed nets renamed apart from their cells"
global_connect
check_placement -verbose

# ============================================================================
# Database, DEF and netlist
# ============================================================================
# Written before extraction, which drops the router's patches
write_db  $build_dir/final.odb
write_def $build_dir/final.def

# Filler and tap cells hold no logic
write_verilog -remove_cells [list {*}$filler_cells $tap_cell] $build_dir/final.v

# ============================================================================
# Parasitics
# ============================================================================
# The kit has one set of extraction rules, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# ============================================================================
# Timing on the extracted parasitics
# ============================================================================
# Each corner reads the SPEF for itself: read once, the fast corner's hold
# came out a few ps away from the sign-off figure
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}

file mkdir $build_dir/reports
set report $build_dir/reports/final.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns -max >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_clock_latency -clocks [all_clocks] >> $report
