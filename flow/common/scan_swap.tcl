# ============================================================================
# scan_swap.tcl : replace every plain flip-flop by its scan twin
# ============================================================================
# Sourced in the floorplan stage with scan_enable_port set. ORFS can't insert
# scan on ASAP7, so each DFFHQN (rising edge, QN) becomes the SDFH of the same
# size and Vt, and each DFFLQN the SDFL. The scan flops have only QN, like the
# flops they replace, so D and QN keep their nets. SE goes to the scan enable
# and SI stays open until the chains are stitched after global placement.

set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set scan_twins  {DFFHQN SDFH DFFLQN SDFL}
set swapped     0
set refused     {}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQN|DFFLQN)(x[0-9])(_ASAP7_75t_[A-Z]+)$} $master -> kind size flavour]} {
        if {[regexp {^DFF|^ASYNC_DFF|^DFFASR} $master]} {
            lappend refused "[$inst getName] ($master)"
        }
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $kind]$size$flavour]
    if {$twin eq "NULL"} {
        lappend refused "[$inst getName] ($master)"
        continue
    }

    # Keep the name, the place and the nets of the plain flop
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

puts "scan swap: $swapped flip-flops replaced by scan flip-flops"
if {[llength $refused]} {
    error "scan swap: no scan twin for [llength $refused] flip-flops: [lrange $refused 0 9]"
}
