# ---------------------------------------------------------------------------
# eco1_edit.tcl
# Release 1.2 netlist change on release 1.1's spares
# ---------------------------------------------------------------------------
# Reads release 1.1's routed top and writes the edited database, its DEF
# and the list of changed nets, whose wires are removed. No cell is added,
# removed, moved or resized. The set-in-use bit is the group's core_clk
# spare flop, which keeps its clock and scan connections:
#
#   reset_b  = !rst_n                    spare INV
#   set_next = (bit | settling[3]) & rst_n   spare AOI21 on !bit, !settling[3], reset_b
#   valid_b  = !(acq_valid's old D)      spare INV
#   acq_valid D = !valid_b & bit         spare NOR2 on valid_b, !bit
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc inst_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco1_edit.tcl: no instance $name"
  }
  return $inst
}

proc net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1_edit.tcl: [$inst getName]/$pin is not connected"
  }
  return $net
}

set valid_flop    [inst_of $::env(ECO1_VALID_FLOP)]
set settling_flop [inst_of $::env(ECO1_SETTLING_FLOP)]
set valid_d       [net_of $valid_flop D]
set settling_qn   [net_of $settling_flop QN]

# ---------------------------------------------------------------------------
# Core reset
# ---------------------------------------------------------------------------
# Every buffered copy of the synchronized core reset, with its polarity
proc reset_nets {root} {
  set found [dict create]
  set queue [list [list [[ord::get_db_block] findNet $root] 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] [list $net $inverted]
    foreach term [$net getITerms] {
      set master [[[$term getInst] getMaster] getName]
      if {![$term isInputSignal]} {
        continue
      }
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[[$term getInst] findITerm Y] getNet] $inverted]
      } elseif {[string match INV* $master]} {
        lappend queue [list [[[$term getInst] findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return $found
}
set resets [reset_nets $::env(ECO1_RESET_NET)]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {double(abs($ax - $bx) + abs($ay - $by)) / $::dbu}]
}

# The true-polarity reset copy with a sink nearest the point
proc nearest_reset {point} {
  set best ""
  set best_distance 1e9
  dict for {name entry} $::resets {
    lassign $entry net inverted
    if {$inverted} {
      continue
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set distance [distance_um [centre [$term getInst]] $point]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# ---------------------------------------------------------------------------
# Connections of one spare group
# ---------------------------------------------------------------------------
# Each edit is recorded so that a group tried for timing can be undone
proc connect {term net} {
  set old [$term getNet]
  if {$old ne "NULL"} {
    $term disconnect
  }
  $term connect $net
  lappend ::undo [list $term $old]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::created $net
  return $net
}

proc spare_cells {group} {
  set cells [dict create]
  foreach {role suffix} {reset_inv invx1_0 set_gate aoi21x1_0 valid_inv invx1_1 valid_gate nor2x1_0 flop flop_core_clk} {
    dict set cells $role [inst_of spare_${group}_$suffix]
  }
  return $cells
}

proc apply_group {group} {
  set ::undo {}
  set ::created {}
  set cells [spare_cells $group]
  foreach inst [dict values $cells] {
    $inst setDoNotTouch 0
  }
  set tie [[ord::get_db_block] findNet spare_${group}_low]
  $tie setDoNotTouch 0

  set flop [dict get $cells flop]
  set bit_n [net_of $flop QN]
  if {[info exists ::env(ECO1_RESET_COPY)] && $::env(ECO1_RESET_COPY) ne ""} {
    if {![dict exists $::resets $::env(ECO1_RESET_COPY)]} {
      error "eco1_edit.tcl: $::env(ECO1_RESET_COPY) is no copy of $::env(ECO1_RESET_NET)"
    }
    lassign [dict get $::resets $::env(ECO1_RESET_COPY)] reset inverted
  } else {
    set reset [nearest_reset [centre [dict get $cells reset_inv]]]
    set inverted 0
  }

  set set_next [new_net eco1_set_next]
  set valid_b  [new_net eco1_valid_b]
  set valid_next [new_net eco1_valid_next]

  # An inverted copy feeds the AOI21 itself, and the spare inverter stays
  # on its tie
  if {$inverted} {
    set reset_b $reset
  } else {
    set reset_b [new_net eco1_reset_b]
    set inv [dict get $cells reset_inv]
    connect [$inv findITerm A] $reset
    connect [$inv findITerm Y] $reset_b
  }

  set aoi [dict get $cells set_gate]
  connect [$aoi findITerm A1] $bit_n
  connect [$aoi findITerm A2] $::settling_qn
  connect [$aoi findITerm B] $reset_b
  connect [$aoi findITerm Y] $set_next
  connect [$flop findITerm D] $set_next

  set inv [dict get $cells valid_inv]
  connect [$inv findITerm A] $::valid_d
  connect [$inv findITerm Y] $valid_b

  set nor [dict get $cells valid_gate]
  connect [$nor findITerm A] $valid_b
  connect [$nor findITerm B] $bit_n
  connect [$nor findITerm Y] $valid_next
  connect [$::valid_flop findITerm D] $valid_next

  return [lsort -unique [list $reset $::settling_qn $::valid_d $bit_n $tie $reset_b $set_next $valid_b $valid_next]]
}

proc undo_group {} {
  foreach entry [lreverse $::undo] {
    lassign $entry term old
    $term disconnect
    if {$old ne "NULL"} {
      $term connect $old
    }
  }
  foreach net $::created {
    odb::dbNet_destroy $net
  }
  set ::undo {}
  set ::created {}
}

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(ECO_PRE_TCL)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO1_SPEF)
}

proc slack_ps {side corner from to} {
  set ends [find_timing_paths -path_delay $side -corner $corner -from $from -to $to]
  if {![llength $ends]} {
    return "none"
  }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}

proc endpoint_ps {side corner pin} {
  set ends [find_timing_paths -path_delay $side -corner $corner -to $pin]
  if {![llength $ends]} {
    return "none"
  }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}

# The database's names keep the escapes that a pin pattern needs
proc pin_of {inst pin} {
  return [get_pins $inst/$pin]
}

set valid_name [$valid_flop getName]
set settling_name [$settling_flop getName]
puts "eco1_edit.tcl: release 1.1, routed parasitics"
foreach {corner side} {slow max fast min} {
  puts [format "eco1_edit.tcl:   %s %s acq_valid D %s ps, record_active capture %s ps, worst %.1f ps" \
    $corner $side [endpoint_ps $side $corner [pin_of $valid_name D]] \
    [endpoint_ps $side $corner [pin_of $::env(ECO1_RECORD_FLOP) D]] \
    [expr {[sta::worst_slack_cmd $side] * 1e12}]]
}

# Every group is timed on placement estimates, and the nearest whose new
# paths keep both margins is used
set groups {}
foreach group $::env(ECO1_GROUPS) {
  set flop [inst_of spare_${group}_flop_core_clk]
  lappend groups [list $group [distance_um [centre $flop] [centre $valid_flop]]]
}
set chosen ""
foreach entry [lsort -real -index 1 $groups] {
  lassign $entry group distance
  apply_group $group
  estimate_parasitics -placement
  set flop spare_${group}_flop_core_clk
  set fits 1
  set row {}
  foreach {corner side margin} [list slow max $::env(ECO1_SETUP_MARGIN_PS) fast min $::env(ECO1_HOLD_MARGIN_PS)] {
    set figures [list \
      [slack_ps $side $corner [pin_of $settling_name CLK] [pin_of $flop D]] \
      [slack_ps $side $corner [pin_of $flop CLK] [pin_of $flop D]] \
      [slack_ps $side $corner [pin_of $flop CLK] [pin_of $valid_name D]] \
      [endpoint_ps $side $corner [pin_of $valid_name D]]]
    foreach figure $figures {
      if {$figure eq "none" || $figure < $margin} {
        set fits 0
      }
    }
    lappend row "$corner $side [join $figures { / }]"
  }
  puts [format "eco1_edit.tcl: group %-10s flop %5.1f um from acq_valid, %s; settling to flop / flop to itself / flop to acq_valid / acq_valid D, ps: %s" \
    $group $distance [expr {$fits ? "fits" : "misses a margin"}] [join $row {; }]]
  if {$fits && $chosen eq ""} {
    set chosen $group
  }
  undo_group
}
if {$chosen eq ""} {
  error "eco1_edit.tcl: no spare group meets the margins"
}
set changed [apply_group $chosen]
puts "eco1_edit.tcl: spare group $chosen used"

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------
# The changed nets lose their wires, and are routed again with every other
# net held
set names {}
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend names [$net getName]
}
foreach inst [dict values [spare_cells $chosen]] {
  $inst setDoNotTouch 1
}
[$block findNet spare_${chosen}_low] setDoNotTouch 1

set channel [open $::env(RESULTS_DIR)/eco1_nets.txt w]
puts $channel [join $names \n]
close $channel
set channel [open $::env(RESULTS_DIR)/eco1_group.txt w]
puts $channel $chosen
close $channel
puts "eco1_edit.tcl: changed nets [join $names {, }]"

write_db $::env(RESULTS_DIR)/6_0_eco1_edit.odb
write_def $::env(RESULTS_DIR)/6_0_eco1_edit.def
