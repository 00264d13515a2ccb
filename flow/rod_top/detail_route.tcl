# ============================================================================
# detail_route.tcl : detailed route of the globally routed top
# ============================================================================
source flow/rod_top/settings.tcl
source flow/common/load.tcl

read_db $build_dir/groute.odb
read_guides $build_dir/route.guide

set_routing_layers -signal $signal_layers -clock $route_clock_layers

# The marker report is written after every pass
file mkdir $build_dir/reports
detailed_route \
    -output_drc           $build_dir/reports/route_drc.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter      $detail_route_iterations \
    -save_guide_updates \
    -verbose 1

puts "route: [detailed_route_num_drvs] violations after detailed route"

write_db $build_dir/route.odb
