# ============================================================================
# scan_sim.mk : scan shift simulation through every chain
# ============================================================================
# Netlists and chain reports default to the final ones. SCAN_SIM_LEVEL is
# port, top or all.
SCAN_SIM_LEVEL        ?= all
SCAN_SIM_PORT_NETLIST ?= build/rod_port/final.v
SCAN_SIM_TOP_NETLIST  ?= build/rod_top/final.v
SCAN_SIM_PORT_CHAINS  ?= build/rod_port/scan_chains.txt
SCAN_SIM_TOP_CHAINS   ?= build/rod_top/scan_chains.txt

.PHONY: scan-sim

scan-sim:
	mkdir -p build/scan_sim
	scripts/scan_sim/run.sh --level $(SCAN_SIM_LEVEL) \
	    --port $(SCAN_SIM_PORT_NETLIST) --top $(SCAN_SIM_TOP_NETLIST) \
	    --port-chains $(SCAN_SIM_PORT_CHAINS) --top-chains $(SCAN_SIM_TOP_CHAINS) \
	    --build build/scan_sim 2>&1 | tee build/scan_sim/scan_sim.log
