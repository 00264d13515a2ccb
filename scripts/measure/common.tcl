# ============================================================================
# common.tcl : settings, verdicts and exit of every measurement
# ============================================================================
proc measure_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# A measurement that cannot run fails like one that misses its limit
proc measure_fail {script message} {
    puts "FAIL $script: $message"
    exit 1
}

# Limits are judged as the figures come, and the session fails at the end
set measure_failures 0

proc measure_judge {script what value limit {sense max} {unit ps}} {
    global measure_failures
    if {$value eq ""} {
        puts "FAIL $script: $what has no figure"
        incr measure_failures
        return FAIL
    }
    set met [expr {$sense eq "max" ? $value <= $limit : $value >= $limit}]
    set relation [expr {$sense eq "max" ? "at most" : "at least"}]
    set verdict [expr {$met ? "PASS" : "FAIL"}]
    puts [format "%s %s: %s %.1f %s, %s %.1f %s" $verdict $script $what $value $unit $relation $limit $unit]
    if {!$met} {
        incr measure_failures
    }
    return $verdict
}

# A script run on its own loads the design and exits with its verdict; in a
# session of several (flat_session.tcl) the session does both
proc measure_standalone {} {
    return [expr {![info exists ::flat_session]}]
}

proc measure_exit {script} {
    global measure_failures
    if {$measure_failures > 0} {
        puts "FAIL $script: $measure_failures limits missed or figures missing"
        exit 1
    }
    puts "PASS $script"
    exit 0
}

set out_dir [measure_setting MEASURE_OUT build/measure]
