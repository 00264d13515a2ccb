# ============================================================================
# Makefile : Arrowhead-ROD build and flow targets
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
OPENROAD  ?= openroad
export FLOW_HOME NUM_CORES

# Synthesis and the layout stages run on a fixed thread count, whatever
# NUM_CORES says: the placer's and the detailed router's results depend on
# the thread count, so a layout repeats only at the count it was built at,
# and on the same machine. NUM_CORES sets the threads of the reports,
# views and checks, whose results do not depend on it.
LAYOUT_THREADS := 9

# Each stage is timed and logged beside its database
STAGE_TIME = env time -f '$@: %e s elapsed, %M kB peak'

# ============================================================================
# Port partition (rod_port): synthesis to global placement
# ============================================================================
PORT_BUILD   := build/rod_port
PORT_RESULTS := $(PORT_BUILD)/results/asap7/rod_port/base
PORT_RTL     := $(wildcard rtl/common/*.sv rtl/mem/*.sv rtl/port/*.sv)
PORT_SDC     := $(wildcard constraints/rod_port.*.sdc)
PORT_SCRIPTS := flow/rod_port/settings.tcl \
                $(addprefix flow/common/,load.tcl scan_swap.tcl scan_stitch.tcl place_checks.tcl)

# The platform sets DONT_USE_CELLS itself, so DFFHQx4, which has no scan
# twin, can only be barred from make's command line
PORT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

PORT_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(CURDIR)/flow/rod_port/config.mk \
            PROJECT_ROOT=$(CURDIR) \
            WORK_HOME=$(CURDIR)/$(PORT_BUILD) \
            NUM_CORES=$(LAYOUT_THREADS) \
            DONT_USE_CELLS='$(PORT_DONT_USE)'

PORT_STAGE = mkdir -p $(PORT_BUILD)/logs && BUILD_DIR=$(PORT_BUILD) NUM_CORES=$(LAYOUT_THREADS) \
             $(STAGE_TIME) $(OPENROAD) -exit -no_init -threads $(LAYOUT_THREADS)

PORT_REPORT = BUILD_DIR=$(PORT_BUILD) LEVEL_SETTINGS=flow/rod_port/settings.tcl \
              REPORT_STAGE=placed $(STAGE_TIME) $(OPENROAD) -exit -no_init -threads $(NUM_CORES)

.PHONY: synth-port place-port check-floorplan-port early-port image-port

synth-port: $(PORT_RESULTS)/1_2_yosys.v

place-port: $(PORT_BUILD)/placed.odb $(PORT_BUILD)/reports/placed_func.txt $(PORT_BUILD)/reports/placed_shift.txt

$(PORT_RESULTS)/1_2_yosys.v: $(PORT_RTL) flow/rod_port/config.mk
	$(PORT_ORFS) clean_synth
	$(PORT_ORFS) synth

$(PORT_BUILD)/floorplan.odb: $(PORT_RESULTS)/1_2_yosys.v flow/rod_port/floorplan.tcl $(PORT_SCRIPTS) constraints/rod_port.flow.sdc
	$(PORT_STAGE) flow/rod_port/floorplan.tcl 2>&1 | tee $(PORT_BUILD)/logs/floorplan.log

$(PORT_BUILD)/macros.odb: $(PORT_BUILD)/floorplan.odb flow/rod_port/macro_place.tcl
	$(PORT_STAGE) flow/rod_port/macro_place.tcl 2>&1 | tee $(PORT_BUILD)/logs/macros.log

$(PORT_BUILD)/pins.odb: $(PORT_BUILD)/macros.odb flow/rod_port/pin_place.tcl
	$(PORT_STAGE) flow/rod_port/pin_place.tcl 2>&1 | tee $(PORT_BUILD)/logs/pins.log

$(PORT_BUILD)/grid.odb: $(PORT_BUILD)/pins.odb flow/rod_port/power_grid.tcl
	$(PORT_STAGE) flow/rod_port/power_grid.tcl 2>&1 | tee $(PORT_BUILD)/logs/grid.log

$(PORT_BUILD)/placed.odb: $(PORT_BUILD)/grid.odb flow/rod_port/place.tcl
	$(PORT_STAGE) flow/rod_port/place.tcl 2>&1 | tee $(PORT_BUILD)/logs/placed.log

$(PORT_BUILD)/reports/placed_%.txt: $(PORT_BUILD)/placed.odb flow/common/report_timing.tcl $(PORT_SDC)
	REPORT_MODE=$* $(PORT_REPORT) flow/common/report_timing.tcl 2>&1 | tee $(PORT_BUILD)/logs/placed_$*.log

check-floorplan-port: $(PORT_BUILD)/placed.odb
	BUILD_DIR=$(PORT_BUILD) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) \
	    scripts/check_floorplan.tcl 2>&1 | tee $(PORT_BUILD)/logs/check_floorplan.log

early-port: $(PORT_BUILD)/placed.odb
	signoff run signoff/rod_port.toml -j $(NUM_CORES) --early $(PORT_BUILD)/placed.odb

image-port: $(PORT_BUILD)/placed.png

$(PORT_BUILD)/placed.png: $(PORT_BUILD)/placed.odb flow/common/layout_image.tcl
	IMAGE_DB=$< IMAGE_PNG=$@ IMAGE_WIDTH=300 $(OPENROAD) -exit -no_init flow/common/layout_image.tcl

# ============================================================================
# Four-state reset simulation (Icarus)
# ============================================================================
# RESET_SIM_RTL points the simulation at another RTL folder
RESET_SIM_RTL ?= rtl

.PHONY: reset-sim

reset-sim:
	scripts/reset_sim/run.sh --rtl $(RESET_SIM_RTL) --build build/reset_sim

# ============================================================================
# Top level (rod_top): port views, synthesis to global placement
# ============================================================================
PORT_VIEWS  := $(PORT_BUILD)/views
TOP_BUILD   := build/rod_top
TOP_RESULTS := $(TOP_BUILD)/results/asap7/rod_top/base
TOP_RTL     := $(wildcard rtl/common/*.sv rtl/mem/*.sv rtl/top/*.sv)
TOP_SDC     := $(wildcard constraints/rod_top.*.sdc)
TOP_SCRIPTS := flow/rod_top/settings.tcl flow/rod_top/load_port.tcl flow/rod_top/query.tcl $(wildcard flow/common/*.tcl)

PORT_VIEW_LIBS := $(foreach corner,slow typical fast,$(PORT_VIEWS)/rod_port_$(corner).lib $(PORT_VIEWS)/rod_port_$(corner)_early.lib)
# Kit Liberty copies and models of the early views' sessions
PORT_VIEW_WORK := $(PORT_BUILD)/views_work

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(CURDIR)/flow/rod_top/config.mk \
           PROJECT_ROOT=$(CURDIR) \
           PORT_VIEWS=$(CURDIR)/$(PORT_VIEWS) \
           WORK_HOME=$(CURDIR)/$(TOP_BUILD) \
           NUM_CORES=$(LAYOUT_THREADS) \
           DONT_USE_CELLS='$(PORT_DONT_USE)'

TOP_STAGE = mkdir -p $(TOP_BUILD)/logs && BUILD_DIR=$(TOP_BUILD) NUM_CORES=$(LAYOUT_THREADS) \
            $(STAGE_TIME) $(OPENROAD) -exit -no_init -threads $(LAYOUT_THREADS)

.PHONY: views-port synth-top place-top early-top

views-port: $(PORT_VIEWS)/rod_port.lef $(PORT_VIEW_LIBS)

synth-top: $(TOP_RESULTS)/1_2_yosys.v

place-top: $(TOP_BUILD)/place.odb $(TOP_BUILD)/reports/timing_func.txt $(TOP_BUILD)/reports/timing_shift.txt

# One session a corner: with several corners loaded, every view would get the
# slow corner's clock-to-output. The slow session also writes the LEF.
$(PORT_VIEWS)/rod_port_%.lib: $(PORT_BUILD)/placed.odb flow/port_views/write_views.tcl flow/port_views/early_view.tcl constraints/rod_port.flow.sdc
	mkdir -p $(PORT_BUILD)/logs
	VIEW_CORNER=$* VIEW_LEF=$(if $(filter slow,$*),1,0) VIEW_WORK=$(PORT_VIEW_WORK) PORT_DB=$< VIEW_DIR=$(PORT_VIEWS) \
	    $(STAGE_TIME) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/port_views/write_views.tcl \
	    2>&1 | tee $(PORT_BUILD)/logs/views_$*.log

# The early view of a corner, from a second session on kit Liberty copies
# with each pin capacitance range at its lower bound. It takes the late view
# and replaces its clock-to-output arcs.
$(PORT_VIEWS)/rod_port_%_early.lib: $(PORT_VIEWS)/rod_port_%.lib $(PORT_BUILD)/placed.odb flow/port_views/write_views.tcl \
                                    flow/port_views/early_view.tcl constraints/rod_port.flow.sdc
	mkdir -p $(PORT_BUILD)/logs
	VIEW_CORNER=$* VIEW_ARCS=early VIEW_WORK=$(PORT_VIEW_WORK) PORT_DB=$(PORT_BUILD)/placed.odb VIEW_DIR=$(PORT_VIEWS) \
	    $(STAGE_TIME) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/port_views/write_views.tcl \
	    2>&1 | tee $(PORT_BUILD)/logs/views_$*_early.log

$(PORT_VIEWS)/rod_port.lef: $(PORT_VIEWS)/rod_port_slow.lib
	test -f $@

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_RTL) flow/rod_top/config.mk constraints/rod_top.flow.sdc $(PORT_VIEWS)/rod_port.lef $(PORT_VIEW_LIBS)
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth

$(TOP_BUILD)/floorplan.odb: $(TOP_RESULTS)/1_2_yosys.v flow/rod_top/floorplan.tcl $(TOP_SCRIPTS) constraints/rod_top.flow.sdc
	$(TOP_STAGE) flow/rod_top/floorplan.tcl 2>&1 | tee $(TOP_BUILD)/logs/floorplan.log

$(TOP_BUILD)/macros.odb: $(TOP_BUILD)/floorplan.odb flow/rod_top/macros.tcl
	$(TOP_STAGE) flow/rod_top/macros.tcl 2>&1 | tee $(TOP_BUILD)/logs/macros.log

$(TOP_BUILD)/pins.odb: $(TOP_BUILD)/macros.odb flow/rod_top/pins.tcl
	$(TOP_STAGE) flow/rod_top/pins.tcl 2>&1 | tee $(TOP_BUILD)/logs/pins.log

$(TOP_BUILD)/grid.odb: $(TOP_BUILD)/pins.odb flow/rod_top/grid.tcl flow/rod_top/pdn.tcl
	$(TOP_STAGE) flow/rod_top/grid.tcl 2>&1 | tee $(TOP_BUILD)/logs/grid.log

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/grid.odb flow/rod_top/place.tcl
	$(TOP_STAGE) flow/rod_top/place.tcl 2>&1 | tee $(TOP_BUILD)/logs/place.log

$(TOP_BUILD)/reports/timing_%.txt: $(TOP_BUILD)/place.odb flow/rod_top/timing.tcl $(TOP_SDC)
	BUILD_DIR=$(TOP_BUILD) TIMING_MODE=$* $(STAGE_TIME) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) \
	    flow/rod_top/timing.tcl 2>&1 | tee $(TOP_BUILD)/logs/timing_$*.log

early-top: $(TOP_BUILD)/place.odb
	signoff run signoff/rod_top.toml -j $(NUM_CORES) --early $(TOP_BUILD)/place.odb --out build/signoff/rod_top.early

# Placed top against its floorplan and scan targets. No step of the check is
# threaded, so two threads are enough.
.PHONY: check-floorplan-top

check-floorplan-top: $(TOP_BUILD)/place.odb
	mkdir -p build/check_top
	BUILD_DIR=$(TOP_BUILD) $(STAGE_TIME) $(OPENROAD) -exit -no_init -threads 2 \
	    scripts/check_floorplan_top.tcl 2>&1 | tee build/check_top/check_floorplan_top.log

# ============================================================================
# Models: reference model self-test, vectors and Murphi models (outside CI)
# ============================================================================
.PHONY: model

model:
	$(MAKE) --no-print-directory -C model model

# ============================================================================
# Landing checks: bench and mutants, own simulations, port flow to placement,
# early sign-off of both levels
# ============================================================================
.PHONY: ci

ci:
	NUM_CORES=$(NUM_CORES) scripts/ci.sh

# ============================================================================
# Layout stages after placement, own checks and the full sign-off run
# ============================================================================
include mk/port_layout.mk
include mk/top_layout.mk
include mk/scan_sim.mk
include mk/measure.mk
include mk/views.mk
include mk/checks.mk
include mk/handoff.mk
