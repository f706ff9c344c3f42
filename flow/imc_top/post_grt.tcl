# ---------------------------------------------------------------------------
# post_grt.tcl
# Repairs on global route parasitics, in rounds
# ---------------------------------------------------------------------------
# The stock step times its repair on placement estimates of the nets that
# it changes, and their global routes come afterwards. On release 1.4's
# second clock tree database its repair reached setup +0.6 ps and hold
# +15.0 ps, and the routes of its changes left -36.3 ps and -20.5 ps, which
# the detailed route kept. A second round repaired that in 90 s, and its
# routes moved nothing. The rounds go on until the routed nets keep the
# margins.
proc legalise_new_cells {report} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report
  estimate_parasitics -global_routing
}

proc route_slack {min_max} {
  return [expr {[sta::worst_slack_cmd $min_max] * 1e12}]
}

proc report_route_timing {label} {
  puts [format "post_grt.tcl: %s: setup %.1f ps, hold %.1f ps" $label [route_slack max] [route_slack min]]
}

# Transitions
estimate_parasitics -global_routing
report_route_timing "global route"
repair_design -verbose -slew_margin $::env(ROUTE_SLEW_MARGIN)
legalise_new_cells congestion_post_repair_design.rpt

# Setup and hold, each round on the routes of the one before
for {set round 1} {$round <= $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
  repair_timing_helper
  report_route_timing "round $round, repaired"
  legalise_new_cells congestion_post_repair_timing_$round.rpt
  report_route_timing "round $round, routed"
  if {[route_slack max] >= -1.0 && [route_slack min] >= $::env(HOLD_SLACK_MARGIN) - 1.0} {
    break
  }
}

# Transitions on the final routes
repair_design -verbose -slew_margin $::env(ROUTE_SLEW_MARGIN)
legalise_new_cells congestion_post_grt.rpt
report_route_timing "final"
