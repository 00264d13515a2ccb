# ============================================================================
# estimate_inputs.tcl : netlist and estimated SPEF of an unrouted level
# ============================================================================
# Stands in for a level's final.v, final.spef and final.odb until the level
# is routed. The parasitics are the placement estimate, so every figure
# taken from them is an estimate. The database is copied beside them, so
# that every measurement of a run reads the same state.
set level      $::env(MEASURE_LEVEL)
set source_db  $::env(MEASURE_DB)
set out_dir    $::env(MEASURE_OUT)

source flow/$level/settings.tcl
source flow/common/load.tcl
if {$level eq "rod_top"} {
    source flow/rod_top/load_port.tcl
}

if {![file exists $source_db]} {
    puts "FAIL estimate_inputs: $source_db is missing"
    exit 1
}

read_libraries
if {$level eq "rod_top"} {
    read_port_libraries
}
read_db $source_db
set_wire_parasitics
# One SPEF is written per corner. ASAP7 has one RC set, so the slow one
# serves every corner.
estimate_parasitics -placement -spef_file $out_dir/$level.spef
file rename -force $out_dir/${level}_slow.spef $out_dir/$level.spef
file delete $out_dir/${level}_fast.spef
write_verilog $out_dir/$level.v
write_db $out_dir/$level.odb

puts "estimate_inputs: $out_dir/$level.v $out_dir/$level.spef $out_dir/$level.odb"
