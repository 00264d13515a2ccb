# ============================================================================
# load_port.tcl : port partition abstract and timing views
# ============================================================================
# Sourced after flow/common/load.tcl, which reads the kit's macros only

lappend macro_lefs $port_lef

# Each corner has two views. The late one holds the late clock-to-output
# path of each arc; the early one the same arcs with the early path, which
# reads the lower end of each kit pin's capacitance range (down_data[112]:
# 347.6 against 366.3 ps at SS, 218.5 against 228.1 ps at FF). Read for all
# analyses, the late view put the port's launch too late at the top's hold
# checks (design review, case R16).
proc read_port_libraries {} {
    global port_libs
    dict for {corner lib} $port_libs {
        set early_lib [file rootname $lib]_early.lib
        foreach view [list $early_lib $lib] {
            if {![file exists $view]} {
                error "port view $view is missing: run make views-port"
            }
        }
        read_liberty -corner $corner -min $early_lib
        read_liberty -corner $corner -max $lib
    }
}
