# ---------------------------------------------------------------------------
# post_grt.tcl
# Transition repair on the final global route
# ---------------------------------------------------------------------------
# The step's timing repair and its incremental routes come after its
# transition repair. On one build they left 17 pins over the 320 ps limit on
# these parasitics, the worst at 418 ps on a 90 um span routed over 195 um,
# mostly on M2 and M3, so the transition repair runs again.
estimate_parasitics -global_routing
repair_design -verbose -slew_margin $::env(ROUTE_SLEW_MARGIN)

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt.rpt
estimate_parasitics -global_routing
