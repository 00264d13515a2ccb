# ============================================================================
# place.tcl : global placement, scan chains, repair, detailed placement
# ============================================================================
source flow/rod_top/settings.tcl
source flow/common/load.tcl
source flow/rod_top/load_port.tcl
source flow/rod_top/query.tcl

read_libraries
read_port_libraries
read_db $build_dir/grid.odb
read_constraints $flow_sdc
set_wire_parasitics

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# Plain flops must not come back, nor the kit's weakest cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFLQ*}

set block [ord::get_db_block]

# ============================================================================
# Global placement
# ============================================================================
# The timing-driven placer's rebuffering stops on the scan enable's 6,000
# loads (RSZ-2008, wire step options empty). Such nets are left alone until
# repair_design builds their trees.
set wide_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] > $wide_net_loads} {
        lappend wide_nets [get_nets [$net getName]]
    }
}
set_dont_touch $wide_nets

global_placement \
    -density $place_density \
    -timing_driven \
    -routability_driven \
    -pad_left 1 \
    -pad_right 1

unset_dont_touch $wide_nets

# ============================================================================
# Scan chains
# ============================================================================
# Chains 0 to 7 run through the ports in chain order in the RTL. Port 7's
# scan outputs, which leave through the port's own lockup latches, take the
# place of the ties that held the top's scan_out pins low.
set last_port [lindex [instances_by_index $port_master 8] 7]
for {set chain 0} {$chain < 8} {incr chain} {
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    set port_out [$last_port findITerm "scan_out\[$chain\]"]
    set old_net [$port_out getNet]
    $port_out disconnect
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
    }
    $port_out connect $out_net
}

# The top's own flops form one chain a domain
set chain_report $build_dir/scan_chains.txt
source flow/common/scan_stitch.tcl

# ============================================================================
# Port buffers
# ============================================================================
# Every switching top pin meets a buffer of its own. They come after the
# chains, which take over the scan_out nets.
buffer_ports -inputs -outputs

# ============================================================================
# Repair and detailed placement
# ============================================================================
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
# Stops the stage on any violation
check_placement -verbose

# New buffers and latches join the supplies
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

# Constraints, macros and supplies: any finding stops the stage
source flow/common/place_checks.tcl

write_db $build_dir/place.odb
