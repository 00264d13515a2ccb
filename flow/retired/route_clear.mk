# ============================================================================
# route_clear.mk : registers cleared around ahead of in-place routes (retired)
# ============================================================================
# Neither the Makefile nor CI reads this file. Up to revision e90acf8 three
# in-place routes removed, ahead of their first route, the signal wires
# within 2 um of a register named for the layouts then on record (runs
# rod_port_eco_8 and rod_top_eco_9), at which an earlier run of the stage
# had stopped on a pin without an access point (DRT-1231). At e90acf8 the
# rules in mk/top_layout.mk and mk/port_layout.mk export them as
# ECO_ROUTE_CLEAR. The build no longer sets them: in route_changed_nets
# (flow/common/eco_nets.tcl) a stop at a register clears the wires around
# it, and a route that is not clean goes on to whole routes. A stage still
# reads ECO_ROUTE_CLEAR from its environment, for instance:
#
#   ECO_ROUTE_CLEAR='$(ROUTE_CLEAR_BALANCE_1)' make build/rod_top/balance_1.odb

# Top, clock balance round 1 (build/rod_top/balance_1.odb)
ROUTE_CLEAR_BALANCE_1 := {u_event_builder.u_packer.tag_orbit_2\[24\]$_DFF_P_}

# Top, shift-mode hold repair (build/rod_top/eco.odb); stop seen in run
# rod_top_eco_4
ROUTE_CLEAR_ECO_SHIFT := {u_trigger_control.u_queue.g_entry\[7\].entry_data\[31\]$_DFF_P_}

# Port, third post-route round (build/rod_port/eco_post3.odb), which the
# build leaves out (PORT_POST_ROUNDS 1)
ROUTE_CLEAR_ECO_POST3 := {u_link_cdc_fifo/g_entry\[2\].stored\[83\]$_DFF_P_}
