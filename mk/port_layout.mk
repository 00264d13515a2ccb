# ============================================================================
# port_layout.mk : port clock tree, routing, GDS and views
# ============================================================================
# Included by the Makefile after the port's placement rules, whose variables
# (PORT_BUILD, PORT_STAGE, PORT_VIEWS) it uses.

PORT_PLATFORM  := $(FLOW_HOME)/platforms/asap7
PORT_SETTINGS  := flow/rod_port/settings.tcl flow/common/load.tcl

.PHONY: cts-port route-port eco-port final-port

cts-port: $(PORT_BUILD)/cts.odb

route-port: $(PORT_BUILD)/routed.odb

eco-port: $(PORT_BUILD)/eco_vt.odb

final-port: $(PORT_BUILD)/final.gds

# ============================================================================
# Clock tree, global and detailed routing, finish
# ============================================================================
$(PORT_BUILD)/cts.odb: $(PORT_BUILD)/placed.odb flow/rod_port/cts.tcl flow/rod_port/core_tree.tcl flow/common/scan_reorder.tcl $(PORT_SETTINGS) constraints/rod_port.flow.sdc
	$(PORT_STAGE) flow/rod_port/cts.tcl 2>&1 | tee $(PORT_BUILD)/logs/cts.log

$(PORT_BUILD)/grt.odb: $(PORT_BUILD)/cts.odb flow/rod_port/global_route.tcl $(PORT_SETTINGS) constraints/rod_port.flow.sdc
	$(PORT_STAGE) flow/rod_port/global_route.tcl 2>&1 | tee $(PORT_BUILD)/logs/grt.log

# The first route stops after four passes. The ECO stage routes the port
# again whole, after its port buffers and hold cells, to no markers.
$(PORT_BUILD)/routed.odb: $(PORT_BUILD)/grt.odb flow/rod_port/detail_route.tcl $(PORT_SETTINGS) constraints/rod_port.flow.sdc
	export ROUTE_END_ITERATION=3 && $(PORT_STAGE) flow/rod_port/detail_route.tcl 2>&1 | tee $(PORT_BUILD)/logs/routed.log

# Port buffers and hold repair on the extracted routed port, functional
# mode on parasitics extracted in a session of its own, then shift mode,
# and the route completed
$(PORT_BUILD)/eco_input.spef: $(PORT_BUILD)/routed.odb flow/rod_port/extract.tcl
	export EXTRACT_DB=$< EXTRACT_SPEF=$@ && $(PORT_STAGE) flow/rod_port/extract.tcl 2>&1 | tee $(PORT_BUILD)/logs/eco_extract.log

$(PORT_BUILD)/eco_func.odb: $(PORT_BUILD)/routed.odb $(PORT_BUILD)/eco_input.spef flow/rod_port/eco.tcl $(PORT_SETTINGS) constraints/rod_port.flow.sdc
	$(PORT_STAGE) flow/rod_port/eco.tcl 2>&1 | tee $(PORT_BUILD)/logs/eco_func.log

$(PORT_BUILD)/eco.odb: $(PORT_BUILD)/eco_func.odb flow/rod_port/eco_shift.tcl $(PORT_SETTINGS) constraints/rod_port.shift.sdc
	$(PORT_STAGE) flow/rod_port/eco_shift.tcl 2>&1 | tee $(PORT_BUILD)/logs/eco_shift.log

# Post-route round on the extracted port: pin register clocks, clock pin
# slew, slew and hold in both modes, and an in-place route of the changed
# nets
PORT_POST_ECO := flow/common/eco_nets.tcl flow/rod_port/budgets.tcl scripts/spef_drop_nets.py $(PORT_SETTINGS)

$(PORT_BUILD)/eco_post_input.spef: $(PORT_BUILD)/eco.odb flow/rod_port/extract.tcl
	export EXTRACT_DB=$< EXTRACT_SPEF=$@ && $(PORT_STAGE) flow/rod_port/extract.tcl 2>&1 | tee $(PORT_BUILD)/logs/eco_post_extract.log

$(PORT_BUILD)/eco_post_func.odb: $(PORT_BUILD)/eco.odb $(PORT_BUILD)/eco_post_input.spef flow/rod_port/eco_post.tcl flow/rod_port/pin_clocks.tcl $(PORT_POST_ECO) constraints/rod_port.flow.sdc
	$(PORT_STAGE) flow/rod_port/eco_post.tcl 2>&1 | tee $(PORT_BUILD)/logs/eco_post.log

$(PORT_BUILD)/eco_post.odb: $(PORT_BUILD)/eco_post_func.odb flow/rod_port/eco_post_shift.tcl $(PORT_POST_ECO) constraints/rod_port.shift.sdc
	$(PORT_STAGE) flow/rod_port/eco_post_shift.tcl 2>&1 | tee $(PORT_BUILD)/logs/eco_post_shift.log

# Second round on the layout that the first one routed: slew and hold in
# both modes on its own extraction, and the port routed again
$(PORT_BUILD)/eco_post2_input.spef: $(PORT_BUILD)/eco_post.odb flow/rod_port/extract.tcl
	export EXTRACT_DB=$< EXTRACT_SPEF=$@ && $(PORT_STAGE) flow/rod_port/extract.tcl 2>&1 | tee $(PORT_BUILD)/logs/eco_post2_extract.log

$(PORT_BUILD)/eco_post2_func.odb: $(PORT_BUILD)/eco_post.odb $(PORT_BUILD)/eco_post2_input.spef flow/rod_port/eco_post.tcl $(PORT_POST_ECO) constraints/rod_port.flow.sdc
	export ECO_ROUND=2 && $(PORT_STAGE) flow/rod_port/eco_post.tcl 2>&1 | tee $(PORT_BUILD)/logs/eco_post2.log

$(PORT_BUILD)/eco_post2.odb: $(PORT_BUILD)/eco_post2_func.odb flow/rod_port/eco_post_shift.tcl $(PORT_POST_ECO) constraints/rod_port.shift.sdc
	export ECO_ROUND=2 && $(PORT_STAGE) flow/rod_port/eco_post_shift.tcl 2>&1 | tee $(PORT_BUILD)/logs/eco_post2_shift.log

# Third round on the layout that the second one routed: slew and hold in
# both modes on its own extraction, and the changed nets routed in place
$(PORT_BUILD)/eco_post3_input.spef: $(PORT_BUILD)/eco_post2.odb flow/rod_port/extract.tcl
	export EXTRACT_DB=$< EXTRACT_SPEF=$@ && $(PORT_STAGE) flow/rod_port/extract.tcl 2>&1 | tee $(PORT_BUILD)/logs/eco_post3_extract.log

$(PORT_BUILD)/eco_post3_func.odb: $(PORT_BUILD)/eco_post2.odb $(PORT_BUILD)/eco_post3_input.spef flow/rod_port/eco_post.tcl $(PORT_POST_ECO) constraints/rod_port.flow.sdc
	export ECO_ROUND=3 && $(PORT_STAGE) flow/rod_port/eco_post.tcl 2>&1 | tee $(PORT_BUILD)/logs/eco_post3.log

# Its in-place route stopped on pins without access and kept 772 markers
# through 60 passes until the signal wires within 0.5 um of the unrouted
# nets' cells were removed ahead of it (clock wires kept)
$(PORT_BUILD)/eco_post3.odb: $(PORT_BUILD)/eco_post3_func.odb flow/rod_port/eco_post_shift.tcl $(PORT_POST_ECO) constraints/rod_port.shift.sdc
	export ECO_ROUND=3 ECO_ROUTE_CLEAR_HALO=0.5 && $(PORT_STAGE) flow/rod_port/eco_post_shift.tcl 2>&1 | tee $(PORT_BUILD)/logs/eco_post3_shift.log

# Slew, setup and hold by threshold swaps on the routed layout of the last
# round that the layout needs (PORT_POST_ROUNDS), with its own extraction;
# no wire changes. On the port of run rod_port_eco_7 the first round came
# out at -0.8 ps of setup and +2.6 ps of hold, which the swaps close, so the
# second and third rounds are left out.
PORT_POST_ROUNDS ?= 1
PORT_LAST_ROUND := $(PORT_BUILD)/$(word $(PORT_POST_ROUNDS),eco_post eco_post2 eco_post3).odb

$(PORT_BUILD)/eco_vt_input.spef: $(PORT_LAST_ROUND) flow/rod_port/extract.tcl
	export EXTRACT_DB=$< EXTRACT_SPEF=$@ && $(PORT_STAGE) flow/rod_port/extract.tcl 2>&1 | tee $(PORT_BUILD)/logs/eco_vt_extract.log

$(PORT_BUILD)/eco_vt.odb: $(PORT_LAST_ROUND) $(PORT_BUILD)/eco_vt_input.spef flow/rod_port/eco_vt.tcl flow/common/vt_swap.tcl $(PORT_POST_ECO) constraints/rod_port.flow.sdc
	export ECO_VT_SOURCE=$< && $(PORT_STAGE) flow/rod_port/eco_vt.tcl 2>&1 | tee $(PORT_BUILD)/logs/eco_vt.log

# Buffers on the nets that the swaps left over the slew limit, and an
# in-place route of the nets changed
$(PORT_BUILD)/eco_slew.odb: $(PORT_BUILD)/eco_vt.odb $(PORT_BUILD)/eco_vt_input.spef flow/rod_port/eco_slew.tcl flow/common/vt_swap.tcl flow/common/eco_nets.tcl $(PORT_SETTINGS) constraints/rod_port.flow.sdc
	$(PORT_STAGE) flow/rod_port/eco_slew.tcl 2>&1 | tee $(PORT_BUILD)/logs/eco_slew.log

# final.odb, with final.def, final.v and final.spef beside it
$(PORT_BUILD)/final.odb: $(PORT_BUILD)/eco_slew.odb flow/rod_port/finish.tcl $(PORT_SETTINGS)
	$(PORT_STAGE) flow/rod_port/finish.tcl 2>&1 | tee $(PORT_BUILD)/logs/final.log

$(PORT_BUILD)/final.def $(PORT_BUILD)/final.v $(PORT_BUILD)/final.spef: $(PORT_BUILD)/final.odb
	test -f $@

# ============================================================================
# GDS
# ============================================================================
# The .lyt names its LEFs relative to the folder of the DEF that it reads,
# so it is written for build/rod_port. Streamed with LEF paths that miss, the
# GDS would lose its vias with only a warning. The fakeram has no layout in
# the kit and stays an empty cell.
PORT_LEFS := $(PORT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,L R SL,$(PORT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PORT_PLATFORM)/lef/fakeram7_64x256.lef
PORT_GDS  := $(foreach vt,L R SL,$(PORT_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PORT_BUILD)/objects/klayout.lyt: $(PORT_LEFS)
	mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PORT_PLATFORM)/KLayout/asap7.lyt \
	    --output $@ \
	    --lef-files $(PORT_LEFS) \
	    --reference-dir $(PORT_BUILD)
	cd $(PORT_BUILD) && for lef in $$(grep -o '<lef-files>[^<]*' objects/klayout.lyt | cut -d '>' -f 2); do \
	    test -f $$lef || { echo "klayout.lyt: $$lef not found from $(PORT_BUILD)"; exit 1; }; \
	done

$(PORT_BUILD)/final.gds: $(PORT_BUILD)/final.def $(PORT_BUILD)/objects/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' $(STAGE_TIME) klayout -zz \
	    -rd design_name=rod_port \
	    -rd in_def=$(PORT_BUILD)/final.def \
	    -rd in_files="$(PORT_GDS)" \
	    -rd seal_file= \
	    -rd out_file=$@ \
	    -rd tech_file=$(PORT_BUILD)/objects/klayout.lyt \
	    -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(PORT_BUILD)/logs/gds.log

# ============================================================================
# Views for the top
# ============================================================================
# From the final database with its extracted parasitics and the built trees,
# a late and an early view per corner.
# These explicit rules take the place of the Makefile's pattern rule, which
# writes them from the placed database. PORT_VIEW_STAGE=placed keeps that
# rule, so that the top can be synthesized and placed in CI without a routed
# port.
PORT_VIEW_STAGE ?= final
PORT_VIEW_INPUTS := $(PORT_BUILD)/final.odb $(PORT_BUILD)/final.spef \
                    flow/port_views/write_views.tcl flow/port_views/early_view.tcl constraints/rod_port.flow.sdc

define port_view_rule
$(PORT_VIEWS)/rod_port_$(1).lib: $(PORT_VIEW_INPUTS)
	mkdir -p $(PORT_BUILD)/logs
	VIEW_CORNER=$(1) VIEW_LEF=$(if $(filter slow,$(1)),1,0) VIEW_WORK=$(PORT_VIEW_WORK) PORT_DB=$(PORT_BUILD)/final.odb \
	    PORT_SPEF=$(PORT_BUILD)/final.spef PORT_CLOCK_TREE=1 VIEW_DIR=$(PORT_VIEWS) \
	    $(STAGE_TIME) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/port_views/write_views.tcl \
	    2>&1 | tee $(PORT_BUILD)/logs/views_$(1).log

$(PORT_VIEWS)/rod_port_$(1)_early.lib: $(PORT_VIEWS)/rod_port_$(1).lib $(PORT_VIEW_INPUTS) flow/port_views/early_view.tcl
	mkdir -p $(PORT_BUILD)/logs
	VIEW_CORNER=$(1) VIEW_ARCS=early VIEW_WORK=$(PORT_VIEW_WORK) PORT_DB=$(PORT_BUILD)/final.odb \
	    PORT_SPEF=$(PORT_BUILD)/final.spef PORT_CLOCK_TREE=1 VIEW_DIR=$(PORT_VIEWS) \
	    $(STAGE_TIME) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/port_views/write_views.tcl \
	    2>&1 | tee $(PORT_BUILD)/logs/views_$(1)_early.log
endef
ifneq ($(PORT_VIEW_STAGE),placed)
$(foreach corner,slow typical fast,$(eval $(call port_view_rule,$(corner))))
endif
