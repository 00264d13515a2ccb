# ============================================================================
# hold_fix_twice.tcl : a level whose hold repair ran twice
# ============================================================================
# Reads FAULT_DB_IN, gives every hold-fix cell an unconnected twin of the
# same master named fault_holdN, and writes FAULT_DB_OUT. On the port
# (6.04% in run rod_port_eco_6) this doubles the share past the 8% budget,
# and hold_fix.tcl must fail on it.
read_db $::env(FAULT_DB_IN)
set block [ord::get_db_block]

set twins 0
foreach inst [$block getInsts] {
    if {[regexp {(?:^|/)(?:[a-z0-9_]+_)?hold[0-9]+$} [$inst getName]]} {
        lappend originals $inst
    }
}
foreach inst $originals {
    odb::dbInst_create $block [$inst getMaster] fault_hold$twins
    incr twins
}
puts "hold_fix_twice: $twins hold-fix cells added"
write_db $::env(FAULT_DB_OUT)
