# ============================================================================
# scan_sim.mk : scan shift simulation through every chain
# ============================================================================
# The simulation reads the final netlists. SCAN_SIM_STAGE=placed runs it on
# netlists written from the placed databases as they stand, before the clock
# tree and hold repair. SCAN_SIM_LEVEL is port, top or all.
SCAN_SIM_STAGE ?= final
SCAN_SIM_LEVEL ?= all
SCAN_SIM_DIR   := build/scan_sim
SCAN_SIM_WRITE  = mkdir -p $(dir $(2)) && SCAN_NETLIST=$(2) SCAN_DB=$(1) $(OPENROAD) -exit -no_init -threads 1 \
                  scripts/scan_sim/write_netlist.tcl > $(2).log 2>&1 || { cat $(2).log; exit 1; }

ifeq ($(SCAN_SIM_STAGE),placed)
SCAN_SIM_PORT_NETLIST ?= $(SCAN_SIM_DIR)/placed/rod_port.v
SCAN_SIM_TOP_NETLIST  ?= $(SCAN_SIM_DIR)/placed/rod_top.v
else
SCAN_SIM_PORT_NETLIST ?= $(PORT_BUILD)/final.v
SCAN_SIM_TOP_NETLIST  ?= $(TOP_BUILD)/final.v
endif
# The clock tree stages reorder the chains and write their new reports
ifeq ($(SCAN_SIM_STAGE),placed)
SCAN_SIM_PORT_CHAINS ?= $(PORT_BUILD)/scan_chains.txt
SCAN_SIM_TOP_CHAINS  ?= $(TOP_BUILD)/scan_chains.txt
else
SCAN_SIM_PORT_CHAINS ?= $(PORT_BUILD)/scan_chains_cts.txt
SCAN_SIM_TOP_CHAINS  ?= $(TOP_BUILD)/scan_chains_cts.txt
endif

.PHONY: scan-sim

# The placed databases are read as they stand, so that the simulation never
# starts a layout run of its own
scan-sim:
	mkdir -p $(SCAN_SIM_DIR)
ifeq ($(SCAN_SIM_STAGE),placed)
	$(call SCAN_SIM_WRITE,$(PORT_BUILD)/placed.odb,$(SCAN_SIM_PORT_NETLIST))
	$(call SCAN_SIM_WRITE,$(TOP_BUILD)/place.odb,$(SCAN_SIM_TOP_NETLIST))
endif
	scripts/scan_sim/run.sh --level $(SCAN_SIM_LEVEL) \
	    --port $(SCAN_SIM_PORT_NETLIST) --top $(SCAN_SIM_TOP_NETLIST) \
	    --port-chains $(SCAN_SIM_PORT_CHAINS) --top-chains $(SCAN_SIM_TOP_CHAINS) \
	    --build $(SCAN_SIM_DIR) 2>&1 | tee $(SCAN_SIM_DIR)/scan_sim.log

# ============================================================================
# Input toggle check of the shift bench, on a case of two short chains
# ============================================================================
# scan-sim-input-check: the case must pass as built, and fail with a shift of
# no cycle, in which no functional input changes.
# scan-sim-held-input: with one input forced to 0 on its net, after the
# check's drive, the check must fail on that bit. It counts changes at the
# design's pins, so a drive that never reaches them does not count.
SCAN_CASE_DIR   := build/scan_sim_cases
SCAN_CASE_BENCH := scan_shift_stuck_input_tb
SCAN_CASE_ARGS  := +length_0=4 +inverted_0=0 +length_1=3 +inverted_1=1
SCAN_CASE_EMPTY := +length_0=0 +inverted_0=0 +length_1=0 +inverted_1=1
SCAN_CASE_BUILD  = timeout 600 verilator --binary --timing --threads 1 -j 1 -Wno-fatal -Wno-lint -Wno-style \
                   --top-module $(SCAN_CASE_BENCH) -Mdir $(SCAN_CASE_DIR)/$(1) -o $(SCAN_CASE_BENCH) $(2) \
                   scripts/scan_sim/scan_shift_check.sv tests/cases/$(SCAN_CASE_BENCH).sv \
                   > $(SCAN_CASE_DIR)/$(1).build.log 2>&1 || { tail -20 $(SCAN_CASE_DIR)/$(1).build.log; exit 1; }

.PHONY: scan-sim-input-check scan-sim-held-input

scan-sim-input-check:
	rm -rf $(SCAN_CASE_DIR)/shift $(SCAN_CASE_DIR)/no_shift
	mkdir -p $(SCAN_CASE_DIR)
	$(call SCAN_CASE_BUILD,shift,)
	$(call SCAN_CASE_BUILD,no_shift,-GSHIFT_BITS=0 -GMARGIN=0)
	$(SCAN_CASE_DIR)/shift/$(SCAN_CASE_BENCH) $(SCAN_CASE_ARGS) > $(SCAN_CASE_DIR)/shift.log 2>&1
	$(SCAN_CASE_DIR)/no_shift/$(SCAN_CASE_BENCH) $(SCAN_CASE_EMPTY) > $(SCAN_CASE_DIR)/no_shift.log 2>&1
	grep -E '^SCAN' $(SCAN_CASE_DIR)/shift.log $(SCAN_CASE_DIR)/no_shift.log
	grep -q '^SCAN_SIM PASS' $(SCAN_CASE_DIR)/shift.log || \
	    { echo "FAIL scan-sim-input-check: the case failed with every input toggling"; exit 1; }
	grep -q '^SCAN inputs FAIL: functional input bit 0 never changed' $(SCAN_CASE_DIR)/no_shift.log && \
	    grep -q '^SCAN_SIM FAIL: the functional inputs did not toggle' $(SCAN_CASE_DIR)/no_shift.log || \
	    { echo "FAIL scan-sim-input-check: a shift with no input change was not caught"; exit 1; }
	@echo "PASS scan-sim-input-check: passes with the inputs toggling, fails with none changing"

scan-sim-held-input:
	rm -rf $(SCAN_CASE_DIR)/shift
	mkdir -p $(SCAN_CASE_DIR)
	$(call SCAN_CASE_BUILD,shift,)
	$(SCAN_CASE_DIR)/shift/$(SCAN_CASE_BENCH) $(SCAN_CASE_ARGS) +hold_input=5 > $(SCAN_CASE_DIR)/held.log 2>&1
	grep -E '^SCAN' $(SCAN_CASE_DIR)/held.log
	grep -q '^SCAN inputs FAIL: functional input bit 5 never changed' $(SCAN_CASE_DIR)/held.log && \
	    grep -q '^SCAN_SIM FAIL: the functional inputs did not toggle' $(SCAN_CASE_DIR)/held.log || \
	    { echo "FAIL scan-sim-held-input: input bit 5 held at 0 was not caught"; exit 1; }
	@echo "PASS scan-sim-held-input: input bit 5 held at 0 was caught"
