# ============================================================================
# extract.tcl : parasitics of the routed top
# ============================================================================
# A session of its own: extraction drops the router's patches from the
# database that it reads.
source flow/rod_top/settings.tcl
source flow/common/load.tcl
source flow/rod_top/load_port.tcl

set stage_db   [expr {[info exists ::env(EXTRACT_DB)] ? $::env(EXTRACT_DB) : "route.odb"}]
set stage_spef [expr {[info exists ::env(EXTRACT_SPEF)] ? $::env(EXTRACT_SPEF) : "eco_input.spef"}]

read_db $build_dir/$stage_db
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage_spef
