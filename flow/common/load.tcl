# ============================================================================
# load.tcl : kit views, design and constraints for a stage
# ============================================================================
# Sourced by every stage from the project's root, after the level's
# settings.tcl, which names the design and the kit's macros that it uses.

set flow_home    [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set threads      [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 6}]
set macro_lefs   [lmap name $macros {string cat $platform_dir/lef/$name.lef}]
set macro_libs   [lmap name $macros {string cat $lib_dir/$name.lib}]

set_thread_count $threads

# ============================================================================
# Liberty: slow and fast corners, every Vt that synthesis used
# ============================================================================
set corner_tags {slow SS fast FF}
set vt_names    {LVT RVT SLVT}

# Only the timing stages need them
proc read_libraries {} {
    global platform_dir lib_dir vt_names corner_tags macro_libs
    source $platform_dir/liberty_suppressions.tcl
    # The fast SIMPLE RVT view is a later release whose arcs differ slightly
    # from the slow one's, and the SRAM's one view serves both corners
    suppress_message STA 1111
    suppress_message STA 1140

    define_corners slow fast
    dict for {corner tag} $corner_tags {
        foreach vt $vt_names {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        }
        foreach lib $macro_libs {
            read_liberty -corner $corner $lib
        }
    }
}

# ============================================================================
# Design
# ============================================================================
# A stage starts from the synthesized netlist or from the previous database
proc load_design_from {source} {
    global platform_dir macro_lefs design
    if {[file extension $source] eq ".v"} {
        read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
        foreach vt {L R SL} {
            read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        }
        foreach lef $macro_lefs {
            read_lef $lef
        }
        read_verilog $source
        link_design $design
    } else {
        read_db $source
    }
}

# A name in the SDC that matches nothing stops the stage
proc read_constraints {sdc} {
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id message} {
        if {[string match "*not found*" $message]} {
            error "SDC: $message"
        }
        ::sta::sta_warn_plain $id $message
    }
    set failed [catch {read_sdc $sdc} message]
    rename ::sta::sta_warn ""
    rename ::sta::sta_warn_plain ::sta::sta_warn
    if {$failed} {
        error $message
    }
}

# Wire parasitics per layer, as the platform estimates them
proc set_wire_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
}

# ============================================================================
# Cells added by repair
# ============================================================================
# The resizer names its cells hold123, place45 and so on. Each stage that
# repairs gives the new ones its own prefix (place_hold123, cts_hold7), so
# that the hold-fix tally can count them by the stage that added them.
proc name_stage_cells {stage} {
    set renamed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        # Cells that repair puts inside a module keep the module's path
        if {[regexp {^(.*/)?((hold|load_slew|place|wire|clone|rebuffer|split|max_cap|max_length|fanout)[0-9]+)$} $name -> path leaf]} {
            $inst rename ${path}${stage}_$leaf
            incr renamed
        }
    }
    puts "$stage: $renamed repair cells named ${stage}_*"
}
