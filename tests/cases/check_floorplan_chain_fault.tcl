# ============================================================================
# check_floorplan_chain_fault.tcl : a port whose chain 7 no longer reaches
# scan_out[7], for the floorplan check's self-test
# ============================================================================
# Reads FAULT_DB_IN, moves the driver of scan_out[7]'s net onto a new net of
# its own, so that the port pin is left undriven, and writes FAULT_DB_OUT.
# check_floorplan.tcl must then report that chain 7's lockup latch does not
# drive scan_out[7].
read_db $::env(FAULT_DB_IN)
set block [ord::get_db_block]
set net [[$block findBTerm {scan_out[7]}] getNet]
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver $iterm
    }
}
$driver disconnect
$driver connect [odb::dbNet_create $block chain_fault_net]
write_db $::env(FAULT_DB_OUT)
