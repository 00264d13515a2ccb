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
