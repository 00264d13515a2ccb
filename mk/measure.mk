# ============================================================================
# measure.mk : clock tree, Vt, hold-fix and flat timing measurements
# ============================================================================
# The measurements read the routed levels (final.v, final.spef, final.odb).
# MEASURE_STAGE=placed or cts runs them on the placed databases or those with
# clock trees instead, with netlists, estimated SPEF and a copy of each
# database written to build/measure/STAGE: every figure is then an estimate.
# Each run takes one thread; the flat sessions go two at a time.
MEASURE_STAGE   ?= final
MEASURE_DIR     := build/measure
MEASURE_RESULTS := $(MEASURE_DIR)/$(MEASURE_STAGE)
MEASURE_CORNERS := SS TT FF
MEASURE_MODES   := func shift
MEASURE_STA      = sta -no_init -threads 1 -exit
MEASURE_OPENROAD = NUM_CORES=1 $(OPENROAD) -no_init -threads 1 -exit
MEASURE_LOGS     = $(MEASURE_RESULTS)/logs

MEASURE_SOURCES_placed := $(PORT_BUILD)/placed.odb $(TOP_BUILD)/place.odb
MEASURE_SOURCES_cts    := $(PORT_BUILD)/cts.odb $(TOP_BUILD)/cts.odb

ifeq ($(MEASURE_STAGE),final)
MEASURE_INPUTS  :=
MEASURE_PORT_DB := $(PORT_BUILD)/final.odb
MEASURE_TOP_DB  := $(TOP_BUILD)/final.odb
MEASURE_FILES    =
else
MEASURE_INPUTS  := $(MEASURE_DIR)/$(MEASURE_STAGE)
MEASURE_PORT_DB := $(MEASURE_INPUTS)/rod_port.odb
MEASURE_TOP_DB  := $(MEASURE_INPUTS)/rod_top.odb
MEASURE_FILES    = $(MEASURE_INPUTS)/rod_port.v $(MEASURE_INPUTS)/rod_top.v
endif

MEASURE_ENV = MEASURE_OUT=$(MEASURE_RESULTS) \
              $(if $(MEASURE_INPUTS),MEASURE_PORT_NETLIST=$(MEASURE_INPUTS)/rod_port.v \
                  MEASURE_PORT_SPEF=$(MEASURE_INPUTS)/rod_port.spef \
                  MEASURE_TOP_NETLIST=$(MEASURE_INPUTS)/rod_top.v \
                  MEASURE_TOP_SPEF=$(MEASURE_INPUTS)/rod_top.spef)

MEASURE_RUNS := $(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),$(mode)-$(corner)))
run_mode   = $(word 1,$(subst -, ,$1))
run_corner = $(word 2,$(subst -, ,$1))

.PHONY: measure measure-runs measure-flat measure-abstract measure-timing measure-slvt measure-hold-fix \
        measure-hold-fix-fault measure-inputs

# Two runs at a time, whatever -j the caller gave. The timing report reads
# what the sessions left, so it runs even when they missed a limit.
measure:
	status=0; \
	$(MAKE) --no-print-directory -j 2 -k measure-runs || status=1; \
	$(MAKE) --no-print-directory measure-timing || status=1; \
	exit $$status

measure-runs: measure-flat measure-abstract measure-slvt measure-hold-fix

# ============================================================================
# Flat sessions: clock tree, clock slew and timing per mode and corner
# ============================================================================
measure-flat: $(addprefix measure-flat-,$(MEASURE_RUNS))

measure-flat-%: $(MEASURE_FILES)
	mkdir -p $(MEASURE_LOGS)
	MEASURE_MODE=$(call run_mode,$*) MEASURE_CORNER=$(call run_corner,$*) MEASURE_VIEW=flat $(MEASURE_ENV) \
	    $(MEASURE_STA) scripts/measure/flat_session.tcl 2>&1 | tee $(MEASURE_LOGS)/flat_$*.log

# The top on the port's Liberty views, for the timing report only
measure-abstract: $(addprefix measure-abstract-,$(MEASURE_RUNS))

measure-abstract-%: $(MEASURE_FILES)
	mkdir -p $(MEASURE_LOGS)
	MEASURE_MODE=$(call run_mode,$*) MEASURE_CORNER=$(call run_corner,$*) MEASURE_VIEW=abstract \
	    MEASURE_CHECKS=flat_timing $(MEASURE_ENV) \
	    $(MEASURE_STA) scripts/measure/flat_session.tcl 2>&1 | tee $(MEASURE_LOGS)/abstract_$*.log

measure-timing:
	mkdir -p $(MEASURE_LOGS)
	$(MEASURE_ENV) $(MEASURE_STA) scripts/measure/timing_report.tcl 2>&1 | tee $(MEASURE_LOGS)/timing_report.log

# ============================================================================
# Per level: SLVT share and hold-fix tally
# ============================================================================
measure-slvt: measure-slvt-rod_port measure-slvt-rod_top

measure-hold-fix: measure-hold-fix-rod_port measure-hold-fix-rod_top

measure-slvt-%: $(MEASURE_FILES)
	mkdir -p $(MEASURE_LOGS)
	MEASURE_LEVEL=$* MEASURE_DB=$(if $(filter rod_port,$*),$(MEASURE_PORT_DB),$(MEASURE_TOP_DB)) $(MEASURE_ENV) \
	    $(MEASURE_OPENROAD) scripts/measure/slvt_share.tcl 2>&1 | tee $(MEASURE_LOGS)/slvt_share_$*.log

measure-hold-fix-%: $(MEASURE_FILES)
	mkdir -p $(MEASURE_LOGS)
	MEASURE_LEVEL=$* MEASURE_DB=$(if $(filter rod_port,$*),$(MEASURE_PORT_DB),$(MEASURE_TOP_DB)) $(MEASURE_ENV) \
	    $(MEASURE_OPENROAD) scripts/measure/hold_fix.tcl 2>&1 | tee $(MEASURE_LOGS)/hold_fix_$*.log

# The tally on a port whose hold repair ran twice, which must fail it
MEASURE_FAULTS := $(MEASURE_DIR)/faults/hold_fix

measure-hold-fix-fault:
	mkdir -p $(MEASURE_FAULTS)
	FAULT_DB_IN=$(MEASURE_PORT_DB) FAULT_DB_OUT=$(MEASURE_FAULTS)/rod_port.odb \
	    $(MEASURE_OPENROAD) tests/cases/hold_fix_twice.tcl 2>&1 | tee $(MEASURE_FAULTS)/hold_fix_twice.log
	! MEASURE_LEVEL=rod_port MEASURE_DB=$(MEASURE_FAULTS)/rod_port.odb MEASURE_OUT=$(MEASURE_FAULTS) \
	    $(MEASURE_OPENROAD) scripts/measure/hold_fix.tcl 2>&1 | tee $(MEASURE_FAULTS)/hold_fix_rod_port.log
	grep -q '^FAIL hold_fix: rod_port hold-fix area share' $(MEASURE_FAULTS)/hold_fix_rod_port.log
	@echo "PASS measure-hold-fix-fault: the tally failed on the port with its hold repair twice"

# ============================================================================
# Inputs of an unrouted stage
# ============================================================================
# Written once from the databases that lie in the build folders, with no
# rule back to them: measure-inputs writes them again
measure-inputs:
	rm -f $(MEASURE_FILES)
	$(MAKE) --no-print-directory -j 2 $(MEASURE_FILES)

$(MEASURE_INPUTS)/%.v:
	mkdir -p $(MEASURE_INPUTS)/logs
	MEASURE_LEVEL=$* MEASURE_DB=$(word $(if $(filter rod_port,$*),1,2),$(MEASURE_SOURCES_$(MEASURE_STAGE))) \
	    MEASURE_OUT=$(MEASURE_INPUTS) \
	    $(MEASURE_OPENROAD) scripts/measure/estimate_inputs.tcl 2>&1 | tee $(MEASURE_INPUTS)/logs/inputs_$*.log
