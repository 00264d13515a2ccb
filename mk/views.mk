# ============================================================================
# views.mk : port views against flat timing at the port pins
# ============================================================================
# Each corner takes two sta sessions on the routed levels: the flat
# hierarchy, and the top with the port's early and late views. The flat
# sessions are the long ones (about 10 minutes and 4.7 GB each, one thread).
VIEWS_CHECK_DIR     := build/check_views
VIEWS_CHECK_CORNERS := SS TT FF
VIEWS_CHECK_STA      = sta -no_init -threads 1 -exit
VIEWS_CHECK_INPUTS  := scripts/compare_views.tcl scripts/measure/flat_load.tcl $(PORT_BUILD)/final.v \
                       $(PORT_BUILD)/final.spef $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef
VIEWS_CHECK_LIBS     = $(foreach corner,$(VIEWS_CHECK_CORNERS),$(PORT_VIEWS)/rod_port_$(call views_corner,$(corner)).lib \
                           $(PORT_VIEWS)/rod_port_$(call views_corner,$(corner))_early.lib)
views_corner = $(if $(filter SS,$1),slow,$(if $(filter TT,$1),typical,fast))

.PHONY: check-views check-views-self-test

check-views: $(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_CHECK_DIR)/flat_$(corner).txt $(VIEWS_CHECK_DIR)/views_$(corner).txt)
	python3 scripts/compare_views.py --dir $(VIEWS_CHECK_DIR) --corners $(VIEWS_CHECK_CORNERS) \
	    2>&1 | tee $(VIEWS_CHECK_DIR)/compare_views.txt

$(VIEWS_CHECK_DIR)/flat_%.txt: $(VIEWS_CHECK_INPUTS)
	mkdir -p $(VIEWS_CHECK_DIR)/logs
	COMPARE_VIEW=flat COMPARE_CORNER=$* COMPARE_OUT=$@ MEASURE_PORT_VIEWS=$(PORT_VIEWS) \
	    $(VIEWS_CHECK_STA) scripts/compare_views.tcl 2>&1 | tee $(VIEWS_CHECK_DIR)/logs/flat_$*.log

$(VIEWS_CHECK_DIR)/views_%.txt: $(VIEWS_CHECK_INPUTS) $(VIEWS_CHECK_LIBS)
	mkdir -p $(VIEWS_CHECK_DIR)/logs
	COMPARE_VIEW=views COMPARE_CORNER=$* COMPARE_OUT=$@ MEASURE_PORT_VIEWS=$(PORT_VIEWS) \
	    $(VIEWS_CHECK_STA) scripts/compare_views.tcl 2>&1 | tee $(VIEWS_CHECK_DIR)/logs/views_$*.log

# The hold side alone (early output arrivals and input hold slack), on the
# late view given as the early one, must fail at SS
check-views-self-test: $(VIEWS_CHECK_DIR)/flat_SS.txt $(VIEWS_CHECK_INPUTS) $(VIEWS_CHECK_LIBS)
	mkdir -p $(VIEWS_CHECK_DIR)/late_as_early/logs
	COMPARE_VIEW=views COMPARE_CORNER=SS COMPARE_OUT=$(VIEWS_CHECK_DIR)/late_as_early/views_SS.txt \
	    COMPARE_CASE=tests/cases/compare_views_late_as_early.tcl MEASURE_PORT_VIEWS=$(PORT_VIEWS) \
	    $(VIEWS_CHECK_STA) scripts/compare_views.tcl 2>&1 | tee $(VIEWS_CHECK_DIR)/late_as_early/logs/views_SS.log
	cp $(VIEWS_CHECK_DIR)/flat_SS.txt $(VIEWS_CHECK_DIR)/late_as_early/flat_SS.txt
	if python3 scripts/compare_views.py --dir $(VIEWS_CHECK_DIR)/late_as_early --corners SS --quantities early hold \
	    2>&1 | tee $(VIEWS_CHECK_DIR)/late_as_early/compare_views.txt; then \
	    echo "FAIL check-views-self-test: the late view as the early one passed"; exit 1; \
	else \
	    echo "PASS check-views-self-test: the late view as the early one failed"; \
	fi
