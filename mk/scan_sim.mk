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
