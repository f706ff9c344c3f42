# ---------------------------------------------------------------------------
# eco.tcl
# Timing and slew repair on the routed database
# ---------------------------------------------------------------------------
# Two sessions. ECO_STEP=route reads the base variant's 6_final.odb,
# repairs and routes the changed nets, and writes 6_0_eco.odb. The router
# crashed on odb edits made after it in its own session (double free), so
# ECO_STEP=finish returns the held nets in a session of its own and writes
# 6_1_fill.odb, from which the flow's final report and GDS are made.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {$::env(ECO_STEP) eq "route"} {
  read_db $::env(ECO_SOURCE)
} else {
  read_db $::env(RESULTS_DIR)/6_0_eco.odb
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

proc eco_extract {} {
  set spef $::env(RESULTS_DIR)/eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  eco_read_spef
}

proc eco_read_spef {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco.spef
  }
}

proc eco_report {label} {
  puts "eco.tcl: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

# The constraints set the port budgets against the built tree, so the
# parasitics come first, and are read once more for the ports' loads.
proc eco_timing {label} {
  eco_extract
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  if {[info exists ::env(ECO_PRE_TCL)] && $::env(ECO_PRE_TCL) ne ""} {
    source $::env(ECO_PRE_TCL)
  }
  set_propagated_clock [all_clocks]
  eco_read_spef
  eco_report $label
}
define_process_corner -ext_model_index 0 X

# ---------------------------------------------------------------------------
# Finish: held nets back, fill and result
# ---------------------------------------------------------------------------
if {$::env(ECO_STEP) eq "finish"} {
  set restored 0
  foreach net [$block getNets] {
    if {[odb::dbBoolProperty_find $net eco_held] eq "NULL"} {
      continue
    }
    foreach copy [$net getSWires] {
      odb::dbSWire_destroy $copy
    }
    $net clearSpecial
    odb::dbProperty_destroy [odb::dbBoolProperty_find $net eco_held]
    incr restored
  }
  puts "eco.tcl: $restored held nets are signal nets with their own wires again"
  if {![design_is_routed]} {
    error "eco.tcl: unrouted nets after the ECO"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  eco_timing "after the ECO"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# ---------------------------------------------------------------------------
# Routed timing
# ---------------------------------------------------------------------------
eco_timing "routed database"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# The global router starts from a fresh route of the placed cells, so that
# its incremental mode reroutes only the nets that repair touches. Cells
# that were placed before are locked in legalisation, and only new and
# resized cells move.
remove_fillers
global_route -congestion_iterations 30
global_route -start_incremental

# Each net's pins with their cells' places and masters, to find what the
# repair changed. Buffer removal and pin swaps are left out, since they
# change nets without moving a cell.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
      [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}
set before [dict create]
set placed [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set ::env(SKIP_BUFFER_REMOVAL) 1
set ::env(SKIP_PIN_SWAP) 1

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net whose pins, cells or places changed loses its wires
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
    continue
  }
  lappend changed $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco.tcl: [llength $changed] nets changed by the repair are routed again"
global_route -end_incremental

# Read from a database, the detailed router routes every net again from
# scratch, even one without a global route (the first ECO on this design
# reworked the whole die, 508,411 violations at 40%). Every net that keeps
# its wires is therefore held as a special net for the router, with a copy
# of its wires as special wires, which the router takes as fixed shapes.
# The copies go again after routing, and the nets' own wires stay as they
# were. Held wires next to a changed cell left a few violations that no
# iteration cleared, so every net with a wire within ECO_FREE_UM of a
# changed cell is routed again too.
set keep [dict create]
foreach net $changed {
  dict set keep [$net getName] 1
}

# Changed cells in bins of 5 um
set dbu [$block getDbUnitsPerMicron]
set bin [expr {5 * $dbu}]
set margin [expr {int($::env(ECO_FREE_UM) * $dbu)}]
set near [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    set old [dict get $placed $name]
    if {$old eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
  }
  set box [$inst getBBox]
  for {set x [expr {([$box xMin] - $margin) / $bin}]} {$x <= ([$box xMax] + $margin) / $bin} {incr x} {
    for {set y [expr {([$box yMin] - $margin) / $bin}]} {$y <= ([$box yMax] + $margin) / $bin} {incr y} {
      dict lappend near "$x $y" [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
}

proc near_change {near bin x0 y0 x1 y1} {
  for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
    for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
      if {![dict exists $near "$x $y"]} {
        continue
      }
      foreach box [dict get $near "$x $y"] {
        lassign $box bx0 by0 bx1 by1
        if {$x0 <= $bx1 && $bx0 <= $x1 && $y0 <= $by1 && $by0 <= $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

set held {}
set freed 0
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $keep [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set boxes {}
  set vias {}
  set close 0
  odb::dbWirePathItr_begin $paths $wire
  while {!$close && [odb::dbWirePathItr_getNextPath $paths $path]} {
    while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[near_change $near $bin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        set close 1
        break
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [odb::dbWirePathShape_point_get $path_shape]
        lappend vias [list $via [$point x] [$point y]]
      } else {
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  if {$close} {
    odb::dbWire_destroy $wire
    incr freed
    continue
  }
  $net clearGuides
  set copy [odb::dbSWire_create $net ROUTED]
  foreach entry $vias {
    lassign $entry via x y
    odb::dbSBox_create $copy $via $x $y NONE
  }
  foreach entry $boxes {
    lassign $entry layer x0 y0 x1 y1
    odb::dbSBox_create $copy $layer $x0 $y0 $x1 $y1 NONE
  }
  $net setSpecial
  odb::dbBoolProperty_create $net eco_held 1
  lappend held $net
}
puts "eco.tcl: $freed nets near a changed cell are routed again"
puts "eco.tcl: [llength $held] nets held as special nets while the changed ones are routed"

# ---------------------------------------------------------------------------
# Detailed route of the changed nets
# ---------------------------------------------------------------------------
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
set left 0
if {[file exists $::env(REPORTS_DIR)/5_eco_drc.rpt]} {
  set report [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
  set left [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "eco.tcl: $left router violations left"

orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb
