# ============================================================================
# place.tcl : global placement, scan chains, repair, detailed placement
# ============================================================================
source flow/rod_port/settings.tcl
source flow/common/load.tcl

read_libraries
load_design_from $build_dir/grid.odb
read_constraints $flow_sdc
set_wire_parasitics

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# Plain flops must not come back, nor the kit's weakest cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFLQ*}

# ============================================================================
# Global placement
# ============================================================================
# Timing-driven, so that the 1 GHz paths are pulled together, and
# routability-driven, because the chain and SRAM buses converge on the inner
# end and the SRAM's pin edge.
global_placement \
    -timing_driven \
    -routability_driven \
    -density  $place_density \
    -pad_left 1 -pad_right 1

# ============================================================================
# Scan chains
# ============================================================================
set chain_report  $build_dir/scan_chains.txt
source flow/common/scan_stitch.tcl

# ============================================================================
# Repair and detailed placement
# ============================================================================
# Slew, load and fanout first, then setup. Hold waits for the clock tree.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp -max_utilization 70
name_stage_cells place

detailed_placement
optimize_mirroring
check_placement -verbose

# New buffers and latches join the supplies
global_connect

# ============================================================================
# Checks
# ============================================================================
source flow/common/place_checks.tcl

write_db $build_dir/placed.odb
