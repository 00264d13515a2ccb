# ============================================================================
# extract.tcl : parasitics of the routed top
# ============================================================================
# A session of its own: extraction drops the router's patches from the
# database that it reads.
source flow/rod_top/settings.tcl
source flow/common/load.tcl
source flow/rod_top/load_port.tcl

read_db $build_dir/route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_input.spef
