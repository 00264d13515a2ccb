# ============================================================================
# query.tcl : top level instances found by master and index
# ============================================================================

# Instances of a master in the order of the index in their name (the last
# number in brackets, as in g_port[3].u_port)
proc instances_by_index {master_name count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        if {![regexp {.*\[([0-9]+)\\?\]} [$inst getName] -> index]} {
            error "no index in the name of [$inst getName]"
        }
        lappend found [list $index $inst]
    }
    if {[llength $found] != $count} {
        error "[llength $found] instances of $master_name, expected $count"
    }
    return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}
