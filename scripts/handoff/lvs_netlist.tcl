# ============================================================================
# lvs_netlist.tcl : netlist of a routed level for LVS
# ============================================================================
set level    $::env(HANDOFF_LEVEL)
set level_db $::env(HANDOFF_DB)
set netlist  $::env(HANDOFF_NETLIST)

read_db $level_db
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    error "lvs netlist: $level_db holds no $level"
}

# Every instance, taps and fillers included, with its supply pins
file mkdir [file dirname $netlist]
write_verilog -include_pwr_gnd $netlist

set physical 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        incr physical
    }
}
puts "lvs netlist: $netlist, [llength [$block getInsts]] instances, $physical taps and fillers"
