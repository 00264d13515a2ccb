# ============================================================================
# finish.tcl : filler, final database, netlist and parasitics
# ============================================================================
source flow/rod_top/settings.tcl
source flow/common/load.tcl
source flow/rod_top/load_port.tcl
source flow/rod_top/query.tcl

read_libraries
read_port_libraries
read_db $build_dir/eco_clock.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ============================================================================
# Filler
# ============================================================================
set filler_masters {}
foreach vt {R L SL} {
    lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_masters
check_placement -verbose
global_connect

# ============================================================================
# Database, layout and netlist
# ============================================================================
# Written before extraction, which drops the router's patches
write_db  $build_dir/final.odb
write_def $build_dir/final.def

set physical_only {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} && [$master getName] ni $physical_only} {
        lappend physical_only [$master getName]
    }
}
write_verilog -remove_cells $physical_only $build_dir/final.v

# ============================================================================
# Parasitics
# ============================================================================
# One extraction with the platform's rules; the process corners differ in
# their cells only
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# ============================================================================
# Reports
# ============================================================================
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}
set ports [instances_by_index $port_master 8]
set port_latency [expr {[info exists ::env(PORT_CLOCK_LATENCY)] ? $::env(PORT_CLOCK_LATENCY) : 0.0}]
source flow/rod_top/clock_report.tcl
clock_report final $port_latency [lmap inst $ports {$inst findITerm core_clk}]
