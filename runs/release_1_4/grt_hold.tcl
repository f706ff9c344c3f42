# ---------------------------------------------------------------------------
# grt_hold.tcl
# Worst slack and hold endpoints of a saved top database
# ---------------------------------------------------------------------------
# Run through the flow's make with RUN_SCRIPT set to this file, the top's
# config.mk, and ANA_DB (database), ANA_PAR (grt or spef), ANA_SPEF and
# ANA_OUT (endpoint list) in the environment.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ANA_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LEVEL_DIR)/partition_derate.tcl
set_propagated_clock [all_clocks]

# Parasitics
if {$::env(ANA_PAR) eq "grt"} {
  estimate_parasitics -global_routing
} else {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ANA_SPEF)
  }
}
puts [format "worst hold %.2f ps, setup %.2f ps" \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]

# Hold endpoints under 0.06 ps: endpoint, startpoint, slack, start and end arrival
set out [open $::env(ANA_OUT) w]
foreach path_end [find_timing_paths -path_delay min -group_path_count 6000 -endpoint_path_count 1 -slack_max 0.06] {
  set points [get_property $path_end points]
  set first  [lindex $points 0]
  set last   [lindex $points end]
  puts $out [format "%s %s %.2f %.2f %.2f" \
    [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $first pin]] \
    [get_property $path_end slack] [get_property $first arrival] [get_property $last arrival]]
}
close $out
