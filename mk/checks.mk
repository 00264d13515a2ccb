# ============================================================================
# checks.mk : own sign-off checks and make signoff
# ============================================================================
# `make signoff` builds both levels from the checkout to GDS, runs the
# signoff command on each (the port first, since the top's levels check
# reads the port's run) and then the project's own checks. Every step runs
# even when an earlier one failed; the target fails if any did.

SIGNOFF_THREADS ?= $(NUM_CORES)

.PHONY: signoff signoff-layouts signoff-checks signoff-port signoff-top \
        floorplan-final floorplan-final-port floorplan-final-top

signoff:
	$(MAKE) --no-print-directory signoff-layouts
	$(MAKE) --no-print-directory -k signoff-checks

signoff-layouts: final-port views-port final-top

# Listed in order: make runs them one after another, and -k goes on past a
# failed one
signoff-checks: signoff-port signoff-top reset-sim floorplan-final scan-sim measure

# ============================================================================
# The signoff command, whole, on each level
# ============================================================================
signoff-port:
	signoff run signoff/rod_port.toml -j $(SIGNOFF_THREADS) --out build/signoff/rod_port

signoff-top:
	signoff run signoff/rod_top.toml -j $(SIGNOFF_THREADS) --out build/signoff/rod_top

# ============================================================================
# Floorplan and scan targets on the final layouts
# ============================================================================
floorplan-final: floorplan-final-port floorplan-final-top

# Utilization is held on the placed port; the routed one reports its density
floorplan-final-port:
	$(MAKE) --no-print-directory check-floorplan-port
	CHECK_DB=$(PORT_BUILD)/final.odb CHECK_ROUTED=1 $(MAKE) --no-print-directory check-floorplan-port

# The top's chains are reordered by clock leaf in its clock tree stage
floorplan-final-top:
	CHECK_DB=$(TOP_BUILD)/final.odb CHECK_CHAINS=$(TOP_BUILD)/scan_chains_cts.txt \
	    $(MAKE) --no-print-directory check-floorplan-top
