# ============================================================================
# top_layout.mk : top clock tree, routing and GDS
# ============================================================================
# Included by the Makefile after the top's placement rules, whose TOP_*
# variables it uses.

TOP_LAYOUT_SCRIPTS := flow/rod_top/settings.tcl flow/rod_top/clock_report.tcl $(TOP_SCRIPTS)

# The port's routed database and parasitics, and its merged layout
PORT_FINAL_DB   := $(PORT_BUILD)/final.odb
PORT_FINAL_SPEF := $(PORT_BUILD)/final.spef
PORT_FINAL_GDS  := $(PORT_BUILD)/final.gds

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: cts-top route-top final-top eco-top

cts-top:   $(TOP_BUILD)/cts.odb
route-top: $(TOP_BUILD)/route.odb
final-top: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds
eco-top:   $(TOP_BUILD)/eco.odb

# ============================================================================
# Port clock latency
# ============================================================================
# The top's registers are clocked at the latency of the ports' registers,
# measured on the routed port. The views of a port that is only placed have
# ideal clocks, and so a latency of 0.
$(TOP_BUILD)/port_clock_latency.txt: flow/rod_top/port_latency.tcl $(wildcard $(PORT_FINAL_DB))
	mkdir -p $(TOP_BUILD)/logs
	if [ -f $(PORT_FINAL_DB) ]; then \
	    PORT_DB=$(PORT_FINAL_DB) PORT_SPEF=$(PORT_FINAL_SPEF) LATENCY_FILE=$@ \
	        $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/rod_top/port_latency.tcl \
	        2>&1 | tee $(TOP_BUILD)/logs/port_latency.log; \
	else \
	    echo "port latency: $(PORT_FINAL_DB) not built, the port's views have ideal clocks" | tee $(TOP_BUILD)/logs/port_latency.log; \
	    echo 0.0 > $@; \
	fi

# ============================================================================
# Clock trees, routing, finish
# ============================================================================
TOP_LATENCY = export PORT_CLOCK_LATENCY=$$(cat $(TOP_BUILD)/port_clock_latency.txt) &&

# The trees and the chain order stand in cts_tree.odb, so that new port
# timing views need only the repair again (make -o $(TOP_BUILD)/cts_tree.odb)
$(TOP_BUILD)/cts_tree.odb: $(TOP_BUILD)/place.odb $(TOP_BUILD)/port_clock_latency.txt flow/rod_top/cts.tcl $(TOP_LAYOUT_SCRIPTS)
	$(TOP_LATENCY) $(TOP_STAGE) flow/rod_top/cts.tcl 2>&1 | tee $(TOP_BUILD)/logs/cts_tree.log

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts_tree.odb flow/rod_top/cts_repair.tcl
	$(TOP_LATENCY) $(TOP_STAGE) flow/rod_top/cts_repair.tcl 2>&1 | tee $(TOP_BUILD)/logs/cts.log

$(TOP_BUILD)/groute.odb: $(TOP_BUILD)/cts.odb flow/rod_top/route.tcl flow/rod_top/settings.tcl
	$(TOP_LATENCY) $(TOP_STAGE) flow/rod_top/route.tcl 2>&1 | tee $(TOP_BUILD)/logs/groute.log

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/groute.odb flow/rod_top/detail_route.tcl
	$(TOP_STAGE) flow/rod_top/detail_route.tcl 2>&1 | tee $(TOP_BUILD)/logs/route.log

# Clock sinks balanced on the extracted layout, in two rounds: each edits
# the trees and routes the changed nets in place, and the second starts
# from the first one's layout, extracted again
BALANCE_INPUTS = flow/rod_top/clock_balance.tcl flow/rod_top/clock_report.tcl \
                 flow/rod_top/load_port.tcl flow/common/eco_nets.tcl constraints/rod_top.func.sdc

$(TOP_BUILD)/route.spef: $(TOP_BUILD)/route.odb flow/rod_top/extract.tcl
	export EXTRACT_DB=route.odb EXTRACT_SPEF=route.spef && $(TOP_STAGE) flow/rod_top/extract.tcl 2>&1 | tee $(TOP_BUILD)/logs/extract_route.log

$(TOP_BUILD)/balance_1.odb: $(TOP_BUILD)/route.odb $(TOP_BUILD)/route.spef $(BALANCE_INPUTS)
	export BALANCE_ROUND=1 && $(TOP_LATENCY) $(TOP_STAGE) flow/rod_top/clock_balance.tcl 2>&1 | tee $(TOP_BUILD)/logs/balance_1.log

$(TOP_BUILD)/balance_1.spef: $(TOP_BUILD)/balance_1.odb flow/rod_top/extract.tcl
	export EXTRACT_DB=balance_1.odb EXTRACT_SPEF=balance_1.spef && $(TOP_STAGE) flow/rod_top/extract.tcl 2>&1 | tee $(TOP_BUILD)/logs/extract_balance_1.log

$(TOP_BUILD)/balance.odb: $(TOP_BUILD)/balance_1.odb $(TOP_BUILD)/balance_1.spef $(BALANCE_INPUTS)
	export BALANCE_ROUND=2 && $(TOP_LATENCY) $(TOP_STAGE) flow/rod_top/clock_balance.tcl 2>&1 | tee $(TOP_BUILD)/logs/balance_2.log

# Hold and slew repair on the extracted layout: functional mode, functional
# hold again in a session of its own, then shift mode, and the changed nets
# of all three routed in place
$(TOP_BUILD)/eco_input.spef: $(TOP_BUILD)/balance.odb flow/rod_top/extract.tcl
	export EXTRACT_DB=balance.odb EXTRACT_SPEF=eco_input.spef && $(TOP_STAGE) flow/rod_top/extract.tcl 2>&1 | tee $(TOP_BUILD)/logs/extract.log

$(TOP_BUILD)/eco_func.odb: $(TOP_BUILD)/balance.odb $(TOP_BUILD)/eco_input.spef flow/rod_top/eco.tcl flow/rod_top/load_port.tcl flow/common/eco_nets.tcl scripts/spef_drop_nets.py constraints/rod_top.flow.sdc
	$(TOP_LATENCY) $(TOP_STAGE) flow/rod_top/eco.tcl 2>&1 | tee $(TOP_BUILD)/logs/eco.log

$(TOP_BUILD)/eco_hold.odb: $(TOP_BUILD)/eco_func.odb flow/rod_top/eco_hold.tcl flow/rod_top/load_port.tcl flow/common/eco_nets.tcl scripts/spef_drop_nets.py constraints/rod_top.flow.sdc
	$(TOP_LATENCY) $(TOP_STAGE) flow/rod_top/eco_hold.tcl 2>&1 | tee $(TOP_BUILD)/logs/eco_hold.log

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco_hold.odb flow/rod_top/eco_shift.tcl flow/rod_top/load_port.tcl flow/common/eco_nets.tcl scripts/spef_drop_nets.py constraints/rod_top.shift.sdc
	$(TOP_LATENCY) $(TOP_STAGE) flow/rod_top/eco_shift.tcl 2>&1 | tee $(TOP_BUILD)/logs/eco_shift.log

# Slew by threshold swaps on the routed ECO, with its own extraction; no
# wire changes
$(TOP_BUILD)/eco_vt_input.spef: $(TOP_BUILD)/eco.odb flow/rod_top/extract.tcl
	export EXTRACT_DB=eco.odb EXTRACT_SPEF=eco_vt_input.spef && $(TOP_STAGE) flow/rod_top/extract.tcl 2>&1 | tee $(TOP_BUILD)/logs/extract_vt.log

$(TOP_BUILD)/eco_vt.odb: $(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco_vt_input.spef flow/rod_top/eco_vt.tcl flow/rod_top/load_port.tcl flow/common/vt_swap.tcl flow/common/eco_nets.tcl constraints/rod_top.flow.sdc
	$(TOP_STAGE) flow/rod_top/eco_vt.tcl 2>&1 | tee $(TOP_BUILD)/logs/eco_vt.log

# Post-route ECO on the routed top after the swaps, with the sign-off's
# mode constraints: functional round (setup, slew, hold; hold cells on
# paths that miss setup removed), then the shift round's hold and clock pin
# slew, and the changed nets of both routed in place
$(TOP_BUILD)/eco_post_func.odb: $(TOP_BUILD)/eco_vt.odb $(TOP_BUILD)/eco_vt_input.spef flow/rod_top/eco_post.tcl flow/rod_top/load_port.tcl flow/common/eco_nets.tcl scripts/spef_drop_nets.py constraints/rod_top.func.sdc
	$(TOP_STAGE) flow/rod_top/eco_post.tcl 2>&1 | tee $(TOP_BUILD)/logs/eco_post.log

$(TOP_BUILD)/eco_post.odb: $(TOP_BUILD)/eco_post_func.odb flow/rod_top/eco_post_shift.tcl flow/rod_top/clock_report.tcl flow/common/eco_nets.tcl constraints/rod_top.shift.sdc
	$(TOP_LATENCY) $(TOP_STAGE) flow/rod_top/eco_post_shift.tcl 2>&1 | tee $(TOP_BUILD)/logs/eco_post_shift.log

# Register clock pins still over the target on the routed ECO, from its
# own extraction
$(TOP_BUILD)/eco_clock_input.spef: $(TOP_BUILD)/eco_post.odb flow/rod_top/extract.tcl
	export EXTRACT_DB=eco_post.odb EXTRACT_SPEF=eco_clock_input.spef && $(TOP_STAGE) flow/rod_top/extract.tcl 2>&1 | tee $(TOP_BUILD)/logs/extract_clock.log

$(TOP_BUILD)/eco_clock.odb: $(TOP_BUILD)/eco_post.odb $(TOP_BUILD)/eco_clock_input.spef flow/rod_top/eco_clock.tcl flow/rod_top/load_port.tcl flow/common/eco_nets.tcl scripts/spef_drop_nets.py constraints/rod_top.func.sdc
	$(TOP_STAGE) flow/rod_top/eco_clock.tcl 2>&1 | tee $(TOP_BUILD)/logs/eco_clock.log

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/eco_clock.odb flow/rod_top/finish.tcl
	$(TOP_LATENCY) $(TOP_STAGE) flow/rod_top/finish.tcl 2>&1 | tee $(TOP_BUILD)/logs/finish.log

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.odb
	test -f $@

# ============================================================================
# GDS
# ============================================================================
# The technology's LEF paths count from the DEF's folder, or the GDS loses
# its vias. The fakerams and register files ship no layout.
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(foreach sram,fakeram_256x128 fakeram7_256x32 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(sram).lef) \
           $(PORT_VIEWS)/rod_port.lef
TOP_GDS_INPUTS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(PORT_FINAL_GDS)

$(TOP_BUILD)/klayout.lyt: $(TOP_BUILD)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $@ \
	    --lef-files $(TOP_LEFS) \
	    --reference-dir $(TOP_BUILD)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TOP_BUILD)/klayout.lyt $(PORT_FINAL_GDS)
	GDS_ALLOW_EMPTY='fake.*' $(STAGE_TIME) klayout -zz \
	    -rd design_name=rod_top \
	    -rd in_def=$(TOP_BUILD)/final.def \
	    -rd in_files="$(TOP_GDS_INPUTS)" \
	    -rd seal_file="" \
	    -rd out_file=$@ \
	    -rd tech_file=$(TOP_BUILD)/klayout.lyt \
	    -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_BUILD)/logs/gds.log
