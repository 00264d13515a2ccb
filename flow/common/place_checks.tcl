# ============================================================================
# place_checks.tcl : constraints, macros and supplies of a placed block
# ============================================================================
# Sourced at the end of a placement stage, with build_dir set. Any finding
# stops the stage, so that make fails.

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set grid     [[ord::get_db] getTech]
set findings {}

# ============================================================================
# Constraints
# ============================================================================
# Unconstrained endpoints, unclocked registers, ports without delays, loops
set setup_report $build_dir/check_setup.txt
check_setup -verbose > $setup_report
set file [open $setup_report]
foreach line [split [read $file] "\n"] {
    if {[regexp {^Warning: (.*)} $line -> message]} {
        lappend findings "constraints: $message (see $setup_report)"
    }
}
close $file

# ============================================================================
# Macros
# ============================================================================
set manufacturing_grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend findings "macro $name: not fixed ([$macro getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend findings "macro $name: outside the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $manufacturing_grid || $y % $manufacturing_grid} {
        lappend findings "macro $name: origin off the manufacturing grid"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
            && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            lappend findings "macro $name: overlaps [$other getName]"
        }
    }
}

# ============================================================================
# Supplies
# ============================================================================
set unsupplied 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unsupplied
            if {$unsupplied <= 10} {
                lappend findings "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$unsupplied > 10} {
    lappend findings "supply: [expr {$unsupplied - 10}] more supply pins unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend findings "supply: $net grid: $message"
    }
}

# ============================================================================
# Verdict
# ============================================================================
foreach finding $findings {
    puts "CHECK FAILED: $finding"
}
if {[llength $findings]} {
    error "placement checks: [llength $findings] findings"
}
puts "placement checks: constraints, macros and supplies clean"
