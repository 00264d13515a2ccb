# ============================================================================
# early_view.tcl : kit Liberty at its lower bounds, early view merge
# ============================================================================

# ============================================================================
# Kit Liberty with each pin capacitance range at its lower bound
# ============================================================================
# write_timing_model takes every clock-to-output arc from the late path,
# which reads the upper end of each pin's capacitance range. With the range
# collapsed to its lower end, the late path is timed at the loads that the
# early path sees. The copy is written to the build folder, never to the kit.
proc lower_bound_copy {lib work_dir} {
    file mkdir $work_dir
    set name [file tail $lib]
    if {[file extension $name] eq ".gz"} {
        set channel [open $lib rb]
        set text [encoding convertfrom utf-8 [zlib gunzip [read $channel]]]
        close $channel
        set name [file rootname $name]
    } else {
        set channel [open $lib r]
        set text [read $channel]
        close $channel
    }
    set ranges [regsub -all {(_capacitance_range\s*\(\s*)([-0-9.eE+]+)(\s*,\s*)[-0-9.eE+]+(\s*\))} \
                    $text {\1\2\3\2\4} text]
    set copy $work_dir/$name
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    puts "port views: $copy, $ranges capacitance ranges at their lower bound"
    return $copy
}

# ============================================================================
# Timing groups of a model, by pin, related pin and type
# ============================================================================
# write_timing_model writes each pin as a group at four spaces and each
# timing group at six, which the merge relies on.
proc timing_groups {text} {
    set groups [dict create]
    set pin ""
    set group {}
    foreach line [split $text "\n"] {
        if {[regexp {^    pin\("(.*)"\) \{$} $line -> name]} {
            set pin $name
        }
        if {$line eq "      timing() \{"} {
            set group [list $line]
            continue
        }
        if {[llength $group]} {
            lappend group $line
            if {$line eq "      \}"} {
                dict set groups [group_key $pin $group] [join $group "\n"]
                set group {}
            }
        }
    }
    return $groups
}

proc group_key {pin group} {
    set related ""
    set type combinational
    foreach line $group {
        regexp {^\s*related_pin : "(.*)";} $line -> related
        regexp {^\s*timing_type : (\w+);} $line -> type
    }
    return [list $pin $related $type]
}

# ============================================================================
# Merge: a model with some timing groups taken from another
# ============================================================================
proc merge_view {base_lib other_lib merged_lib library_name types label} {
    foreach path [list $base_lib $other_lib] {
        if {![file readable $path]} {
            error "port views: $path is missing"
        }
    }
    set channel [open $other_lib r]
    set other [timing_groups [read $channel]]
    close $channel
    set channel [open $base_lib r]
    set base_text [read $channel]
    close $channel

    set lines {}
    set group {}
    set pin ""
    set taken {}
    set library 0
    foreach line [split $base_text "\n"] {
        if {[regsub {^library \((.*)\) \{$} $line "library ($library_name) \{" line]} {
            incr library
        }
        if {[regexp {^    pin\("(.*)"\) \{$} $line -> name]} {
            set pin $name
        }
        if {$line eq "      timing() \{"} {
            set group [list $line]
            continue
        }
        if {![llength $group]} {
            lappend lines $line
            continue
        }
        lappend group $line
        if {$line ne "      \}"} {
            continue
        }
        set key [group_key $pin $group]
        if {[lindex $key 2] in $types} {
            if {![dict exists $other $key]} {
                error "port views: no group for $key in $other_lib"
            }
            lappend lines [dict get $other $key]
            lappend taken $key
        } else {
            lappend lines {*}$group
        }
        set group {}
    }
    if {$library != 1} {
        error "port views: no library line in $base_lib"
    }
    set extra {}
    dict for {key text} $other {
        if {[lindex $key 2] in $types && $key ni $taken} {
            lappend extra $key
        }
    }
    if {[llength $extra]} {
        error "port views: [llength $extra] groups of $other_lib without one in $base_lib, first [lindex $extra 0]"
    }
    if {![llength $taken]} {
        error "port views: no group of types $types in $base_lib"
    }

    set channel [open $merged_lib w]
    puts -nonewline $channel [join $lines "\n"]
    close $channel
    puts "port views: $merged_lib, [llength $taken] groups ($label) from $other_lib"
}

# ============================================================================
# Early view: the late view with the early clock-to-output groups
# ============================================================================
# Constraint and clock tree groups stay as the late view has them: they are
# written from the early and late paths together, and the session at the
# lower bounds would time both on the early loads. Pin capacitances stay
# too. Taken from the lower bounds, they put the top's early arrivals at the
# port outputs 0.5 ps further from flat timing at SS.
proc write_early_view {late_lib lower_lib early_lib library_name} {
    merge_view $late_lib $lower_lib $early_lib $library_name {rising_edge falling_edge} "clock-to-output"
}
