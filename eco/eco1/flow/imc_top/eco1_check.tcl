# ---------------------------------------------------------------------------
# eco1_check.tcl
# Router rule check around the changed nets
# ---------------------------------------------------------------------------
# The router sees the held nets as special wiring, and does not hold every
# rule against it (corner spacing on M2, for one), so the merged database
# is checked again. The window is the changed nets' cells and wires, widened
# by 2 um, and is written for the check of release 1.1 in the same window.
read_db $::env(ECO1_CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set window_file $::env(ECO1_CHECK_WINDOW)
if {[file exists $window_file]} {
  set channel [open $window_file]
  set window [read -nonewline $channel]
  close $channel
} else {
  set channel [open $::env(RESULTS_DIR)/eco1_nets.txt]
  set names [read $channel]
  close $channel
  set neighbours $::env(RESULTS_DIR)/eco1_neighbours.txt
  if {[file exists $neighbours]} {
    set channel [open $neighbours]
    append names " " [read $channel]
    close $channel
  }
  set window {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco1_check.tcl: no net $name"
    }
    set boxes {}
    foreach term [$net getITerms] {
      lappend boxes [[$term getInst] getBBox]
    }
    foreach box $boxes {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![llength $window]} {
        set window $corners
      } else {
        lassign $window x1 y1 x2 y2
        set window [list [expr {min($x1, [lindex $corners 0])}] [expr {min($y1, [lindex $corners 1])}] \
                         [expr {max($x2, [lindex $corners 2])}] [expr {max($y2, [lindex $corners 3])}]]
      }
    }
  }
  set margin [expr {2 * $dbu}]
  lassign $window x1 y1 x2 y2
  set window [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  set channel [open $window_file w]
  puts $channel $window
  close $channel
}

if {[$block getGCellGrid] eq "NULL"} {
  error "eco1_check.tcl: the database has no gcell grid"
}
puts "eco1_check.tcl: window [lmap value $window {format %.3f [expr {double($value) / $dbu}]}] um"
drt::check_drc -box $window -output_file $::env(ECO1_CHECK_OUT)
