# ============================================================================
# handoff.mk : hand-off views of both levels
# ============================================================================
# Included by the Makefile after the layout rules, whose final databases
# (final.odb, final.v, final.spef, final.gds) and port views it uses. Each
# OpenROAD session takes one thread; make -jN runs N of them.
HANDOFF_DIR     ?= build/handoff
HANDOFF_PORT    := $(HANDOFF_DIR)/rod_port
HANDOFF_TOP     := $(HANDOFF_DIR)/rod_top
HANDOFF_LOGS    := $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift
HANDOFF_SESSION  = $(STAGE_TIME) $(OPENROAD) -exit -no_init -threads 1

HANDOFF_FILES := $(foreach level,rod_port rod_top, \
                     $(addprefix $(HANDOFF_DIR)/$(level)/$(level), \
                         .gds .v .lvs.v $(HANDOFF_MODES:%=.%.sdc) $(HANDOFF_CORNERS:%=_%.spef))) \
                 $(HANDOFF_TOP)/rod_top.lef \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/rod_top_$(mode)_%.lib))

.PHONY: handoff handoff-port-views

handoff: $(HANDOFF_FILES) handoff-port-views

# ============================================================================
# Layout, netlists, parasitics and constraints of each level
# ============================================================================
# final.v leaves out taps and fillers and serves timing and simulation; the
# LVS netlist keeps every instance with its supply pins. The kit has one set
# of extraction rules, so the flow's final.spef serves every corner.
define handoff_level_rules
$(HANDOFF_DIR)/$(1)/$(1).gds: $(2)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(2)/final.v
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).lvs.v: $(2)/final.odb scripts/handoff/lvs_netlist.tcl
	mkdir -p $$(@D) $(HANDOFF_LOGS)
	HANDOFF_LEVEL=$(1) HANDOFF_DB=$(2)/final.odb HANDOFF_NETLIST=$$@ \
	    $(HANDOFF_SESSION) scripts/handoff/lvs_netlist.tcl 2>&1 | tee $(HANDOFF_LOGS)/lvs_netlist_$(1).log
	test -s $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(2)/final.spef
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(eval $(call handoff_level_rules,rod_port,$(PORT_BUILD)))
$(eval $(call handoff_level_rules,rod_top,$(TOP_BUILD)))

# ============================================================================
# Port abstract and Liberty
# ============================================================================
# Copied from the port's views, every Liberty variant that their rule writes
handoff-port-views: views-port
	mkdir -p $(HANDOFF_PORT)
	cp $(PORT_VIEWS)/rod_port.lef $(PORT_VIEW_LIBS) $(HANDOFF_PORT)/

# ============================================================================
# Top abstract and Liberty
# ============================================================================
# One session a mode and corner, on the port's view of that corner; the
# functional slow session also writes the LEF
define handoff_top_view_rule
$(HANDOFF_TOP)/rod_top_$(1)_$(2).lib: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(PORT_VIEWS)/rod_port_$(2).lib \
        flow/top_views/write_views.tcl constraints/rod_top.$(1).sdc
	mkdir -p $(HANDOFF_LOGS)
	VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LEF=$(if $(filter func-slow,$(1)-$(2)),1,0) \
	    TOP_DB=$(TOP_BUILD)/final.odb TOP_SPEF=$(TOP_BUILD)/final.spef \
	    PORT_LIB=$(PORT_VIEWS)/rod_port_$(2).lib VIEW_DIR=$(HANDOFF_TOP) \
	    $(HANDOFF_SESSION) flow/top_views/write_views.tcl 2>&1 | tee $(HANDOFF_LOGS)/top_views_$(1)_$(2).log
	test -s $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_top_view_rule,$(mode),$(corner)))))

$(HANDOFF_TOP)/rod_top.lef: $(HANDOFF_TOP)/rod_top_func_slow.lib
	test -s $@
