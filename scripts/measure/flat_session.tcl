# ============================================================================
# flat_session.tcl : flat measurements sharing one loaded design
# ============================================================================
# Reading the hierarchy and its SDC takes most of a run, so the clock tree,
# clock slew and timing measurements of one corner and mode share a session.
source scripts/measure/flat_load.tcl
set flat_session 1
set checks [measure_setting MEASURE_CHECKS "clock_tree clock_slew flat_timing"]

load_flat_design flat_session
foreach check $checks {
    if {![file readable scripts/measure/$check.tcl]} {
        measure_fail flat_session "no measurement $check"
    }
    source scripts/measure/$check.tcl
}
measure_exit "flat_session $view $mode $corner"
