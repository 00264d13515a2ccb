# ============================================================================
# place.tcl : global and detailed placement of the top logic
# ============================================================================
source flow/rod_top/settings.tcl
source flow/common/load.tcl
source flow/rod_top/load_port.tcl

read_libraries
read_port_libraries
read_db $build_dir/grid.odb
read_constraints $flow_sdc
set_wire_parasitics

# The platform's list, the flop without a scan twin and the hold buffers
# that the kit bars
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Port buffers
# ============================================================================
# Every switching top pin meets a buffer of its own, placed beside it
buffer_ports -inputs -outputs

# ============================================================================
# Global placement
# ============================================================================
global_placement \
    -density $place_density \
    -timing_driven \
    -routability_driven \
    -pad_left 1 \
    -pad_right 1

estimate_parasitics -placement

# ============================================================================
# Electrical repair and legal placement
# ============================================================================
repair_design -slew_margin 10 -cap_margin 10

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
set violations [check_placement -verbose]
if {$violations} {
    error "place: $violations placement violations"
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $build_dir/place.odb
write_verilog $build_dir/place.v
