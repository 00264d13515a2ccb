# ============================================================================
# extract.tcl : parasitics of a routed port database
# ============================================================================
source flow/rod_port/settings.tcl
source flow/common/load.tcl

load_design_from $::env(EXTRACT_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
