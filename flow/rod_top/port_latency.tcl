# ============================================================================
# port_latency.tcl : core_clk latency inside the routed port
# ============================================================================
# Mean arrival of core_clk at the port's registers, from its pin, at the
# slow corner, on the routed port with its own parasitics. Writes the value
# in ps to LATENCY_FILE for the top's clock tree.

set port_db    $::env(PORT_DB)
set port_spef  $::env(PORT_SPEF)
set output     $::env(LATENCY_FILE)

set flow_home    [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib

read_db $port_db
set ::clock_tree_built 1
read_sdc constraints/rod_port.flow.sdc
source $platform_dir/setRC.tcl
if {![file exists $port_spef]} {
    error "port latency: no parasitics at $port_spef"
}
read_spef $port_spef

# The clock's source latency is the top's, not the port's
set_clock_latency -source 0 [get_clocks core_clk]
set_propagated_clock [all_clocks]

source /opt/signoff/sdc.tcl
set latency [mean_clock_arrival core_clk]
if {$latency <= 0} {
    error "port latency: no clock tree in $port_db"
}
set file [open $output w]
puts $file [format %.1f $latency]
close $file
puts [format "port latency: core_clk %.1f ps from the pin to the mean register at the slow corner" $latency]
