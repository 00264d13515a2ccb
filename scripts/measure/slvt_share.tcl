# ============================================================================
# slvt_share.tcl : share of SLVT cells in one level's database
# ============================================================================
# Run by openroad. Cells are the standard cells with a signal pin: fillers,
# decaps and taps are left out, and so are SRAMs and port instances.
source scripts/measure/common.tcl
set script slvt_share

set level [measure_setting MEASURE_LEVEL rod_port]
set db    [measure_setting MEASURE_DB build/$level/final.odb]
set slvt_limit 32.0

if {$level ni {rod_port rod_top}} {
    measure_fail $script "level $level is not rod_port or rod_top"
}
if {![file readable $db]} {
    measure_fail $script "$db is missing"
}
read_db $db
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    measure_fail $script "$db holds no $level"
}

# ============================================================================
# Count by threshold voltage
# ============================================================================
# The kit's cell names end in the flavour: _SL, _L, _R (and _SRAM)
set counts {SLVT 0 LVT 0 RVT 0 SRAM 0}
set areas  {SLVT 0.0 LVT 0.0 RVT 0.0 SRAM 0.0}
set flavours {SL SLVT L LVT R RVT SRAM SRAM}
set left_out 0
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
        incr left_out
        continue
    }
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> suffix]} {
        measure_fail $script "cell [$inst getName] of $name has no known threshold voltage"
    }
    set flavour [dict get $flavours $suffix]
    dict incr counts $flavour
    dict set areas $flavour [expr {[dict get $areas $flavour] + double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    measure_fail $script "$db has no standard cell"
}
set total_area [tcl::mathop::+ {*}[dict values $areas]]

file mkdir $out_dir
set report_file $out_dir/slvt_share_$level.txt
set report [open $report_file w]
puts $report "Threshold voltage of the standard cells of $level, $db"
puts $report "$left_out fillers, decaps, taps, SRAMs and blocks left out\n"
puts $report [format "%-6s %8s %8s %11s %8s" flavour cells share "area um2" share]
dict for {flavour count} $counts {
    set area [dict get $areas $flavour]
    puts $report [format "%-6s %8d %7.2f%% %11.1f %7.2f%%" $flavour $count \
        [expr {100.0 * $count / $total}] $area [expr {100.0 * $area / $total_area}]]
}
puts $report [format "%-6s %8d %8s %11.1f" total $total "" $total_area]

set share [expr {100.0 * [dict get $counts SLVT] / $total}]
set verdict [measure_judge $script "$level SLVT share of cells" $share $slvt_limit max %]
puts $report [format "\n%s SLVT share %.2f%% of %d cells, limit %.1f%%" $verdict $share $total $slvt_limit]
close $report
puts "$script: $report_file"
measure_exit "$script $level"
