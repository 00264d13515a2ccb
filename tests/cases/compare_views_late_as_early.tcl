# ============================================================================
# compare_views_late_as_early.tcl : late port view read as the early one
# ============================================================================
# Sourced by scripts/compare_views.tcl in its views session. The top then
# times hold on the late clock-to-output arcs, as before the early views,
# and the comparison with flat timing must fail on the early arrivals.
set early_lib $late_lib
