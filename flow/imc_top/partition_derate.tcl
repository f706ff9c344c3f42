# ---------------------------------------------------------------------------
# partition_derate.tcl
# Early derate and hold margin of the partition views for repair
# ---------------------------------------------------------------------------
# The partition's timing view gives its late clock-to-output for hold too.
# Its arcs are derated on the early side by the smallest early-to-late
# ratio that the view sessions measured, on top of the constraints' own
# early cell derate of 0.95, so that the top repairs the hold that flat
# timing sees.
set early_ratio 1.0
foreach corner {slow fast} {
  set channel [open $::env(LANE_VIEWS)/$::env(LANE_FLOW_VIEW)_$corner.early]
  lassign [read $channel] ratio port
  close $channel
  if {![string is double -strict $ratio] || $ratio <= 0.5 || $ratio > 1.0} {
    error "partition_derate.tcl: cannot use the early ratio '$ratio' of the $corner view"
  }
  set early_ratio [expr {min($early_ratio, $ratio)}]
}
set partition_early [expr {0.95 * $early_ratio}]
set_timing_derate -early -cell_delay $partition_early [get_lib_cells */imc_lane]
puts [format "partition_derate.tcl: partition arcs derated to %.3f on the early side" $partition_early]

# Hold into the partitions read 19 ps worse routed than on the global
# route's parasitics (-13.3 ps at FF on the third top, with the repair's
# 15 ps margin met), so their clock pins carry 25 ps more hold
# uncertainty than the constraints' 10 ps in the top's repair.
set_clock_uncertainty -hold 35 [get_pins u_lane*/core_clk]
