# ============================================================================
# load_port.tcl : port partition abstract and timing views
# ============================================================================
# Sourced after flow/common/load.tcl, which reads the kit's macros only

lappend macro_lefs $port_lef

proc read_port_libraries {} {
    global port_libs
    dict for {corner lib} $port_libs {
        if {![file exists $lib]} {
            error "port view $lib is missing: run make views-port"
        }
        read_liberty -corner $corner $lib
    }
}

# The port's views hold the late clock-to-output path of each arc, which the
# timer reads for hold too. Without derates the port's early path is about
# 5% shorter (down_data[112]: 347.6 against 366.3 ps at SS, 218.5 against
# 228.1 ps at FF), and flat timing read the top's hold at the port outputs
# 15.6 ps worse at SS than the views did (design review, case R16). The
# repair sessions give the port's arcs that ratio times the SDC's early
# derate, so that hold is repaired as the flat design has it.
set port_arc_early_derate 0.90

proc derate_port_arcs {} {
    global port_master port_arc_early_derate
    set cells [get_lib_cells -quiet */$port_master]
    if {![llength $cells]} {
        error "no Liberty cell $port_master to derate"
    }
    set_timing_derate -early $port_arc_early_derate -cell_delay $cells
}
