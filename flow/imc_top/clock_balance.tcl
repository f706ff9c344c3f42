# ---------------------------------------------------------------------------
# clock_balance.tcl
# Core clock tree balanced on global-route parasitics
# ---------------------------------------------------------------------------
# The tree is walked from the core_clk port through buffers and clock
# gates. Its sinks are the top's registers, the SRAM clock pins and the
# partition pins, each partition counted at its pin's arrival plus the
# insertion that its timing view states. Every branch that ends early is
# delayed by buffers at the highest point where the whole branch can take
# the delay, so that each sink arrives within the window below the latest.

set ::balance_window_ps 25.0
set ::balance_buffer    BUFx4_ASAP7_75t_L

proc balance_log {text} {
  puts "clock_balance.tcl: $text"
}

# Partition insertion from the slow view
set view [open $::env(LANE_VIEWS)/imc_lane_slow.lib]
set text [read $view]
close $view
if {![regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> ::partition_inside]} {
  error "clock_balance.tcl: no max_clock_tree_path for core_clk in the partition's slow view"
}

# Arrival of a sink in ps, partitions with their insertion
proc sink_arrival {term} {
  set inst [$term getInst]
  set pin [sta::find_pin "[$inst getName]/[[$term getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock_balance.tcl: no timing pin for [$inst getName]"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    return ""
  }
  if {[[$inst getMaster] getName] eq "imc_lane"} {
    return [expr {$arrival + $::partition_inside}]
  }
  return [expr {$arrival - $::register_offset_ps}]
}

proc is_sink {term} {
  set master [[$term getInst] getMaster]
  set name [$master getName]
  set pin [[$term getMTerm] getName]
  if {$name eq "imc_lane"} {
    return [expr {$pin eq "core_clk"}]
  }
  if {[string match fakeram* $name]} {
    return [expr {$pin eq "clk"}]
  }
  return [expr {([string match *DFF* $name] || [string match SDF* $name]) && $pin eq "CLK"}]
}

proc stage_output {term} {
  set name [[[$term getInst] getMaster] getName]
  set pin [[$term getMTerm] getName]
  if {([string match BUF* $name] || [string match HB* $name]) && $pin eq "A"} {
    return [[$term getInst] findITerm Y]
  }
  if {[string match ICG* $name] && $pin eq "CLK"} {
    return [[$term getInst] findITerm GCLK]
  }
  return ""
}

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------
# Each node is the input pin of a buffer or gate, or a sink. A node's
# children are the loads of the net that its stage drives.
proc build_tree {} {
  set ::children [dict create]
  set ::sinks {}
  set root_net [[ord::get_db_block] findNet core_clk]
  if {$root_net eq "NULL"} {
    error "clock_balance.tcl: no core_clk net"
  }
  set ::roots {}
  foreach term [$root_net getITerms] {
    if {![$term isOutputSignal]} {
      lappend ::roots $term
    }
  }
  set queue $::roots
  while {[llength $queue]} {
    set term [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[is_sink $term]} {
      lappend ::sinks $term
      continue
    }
    set output [stage_output $term]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [[$output getNet] getITerms] {
      if {![$load isOutputSignal]} {
        lappend loads $load
      }
    }
    dict set ::children $term $loads
    lappend queue {*}$loads
  }
}

# Latest and earliest sink below each node
proc measure {term} {
  if {[is_sink $term]} {
    set arrival [sink_arrival $term]
    if {$arrival eq ""} {
      return {}
    }
    dict set ::late $term $arrival
    dict set ::early $term $arrival
    return [list $arrival $arrival]
  }
  if {![dict exists $::children $term]} {
    return {}
  }
  set low ""
  set high ""
  foreach child [dict get $::children $term] {
    set range [measure $child]
    if {$range eq ""} {
      continue
    }
    lassign $range child_low child_high
    if {$low eq "" || $child_low < $low} {
      set low $child_low
    }
    if {$high eq "" || $child_high > $high} {
      set high $child_high
    }
  }
  if {$low eq ""} {
    return {}
  }
  dict set ::late $term $high
  dict set ::early $term $low
  return [list $low $high]
}

# ---------------------------------------------------------------------------
# Delay insertion
# ---------------------------------------------------------------------------
proc insert_delay {term count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::balance_buffer]
  lassign [$term getAvgXY] found x y
  if {!$found} {
    lassign [[$term getInst] getLocation] x y
  }
  for {set index 0} {$index < $count} {incr index} {
    set feed [$term getNet]
    set name "clkbalance_[incr ::balance_count]"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    $term disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $term connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# Delay each node by what its latest sink can take, in whole buffers
proc distribute {term target step offset} {
  if {![dict exists $::late $term]} {
    return
  }
  set late [expr {[dict get $::late $term] + $offset}]
  set early [expr {[dict get $::early $term] + $offset}]
  if {$target - $early <= $::balance_window_ps} {
    return
  }
  set count [expr {int(floor(($target - $late) / $step))}]
  set master [[[$term getInst] getMaster] getName]
  if {$count > 0 && (![is_sink $term] || $master eq "imc_lane" || [string match fakeram* $master])} {
    lappend ::insertions [list $term $count]
    set offset [expr {$offset + $count * $step}]
  }
  if {[dict exists $::children $term]} {
    foreach child [dict get $::children $term] {
      distribute $child $target $step $offset
    }
  }
}

proc sink_spread {} {
  set values {}
  foreach term $::sinks {
    if {[dict exists $::late $term]} {
      lappend values [dict get $::late $term]
    }
  }
  set values [lsort -real $values]
  return [list [llength $values] [lindex $values 0] [lindex $values end]]
}

# The register tree is measured on the kit's values less a fixed offset.
# On the global route's lengths every default-width clock net reads later
# than the extraction, by 38 ps a leaf on the release 1.1 build and by
# 36.3 ps (standard deviation 9.1 ps) over the 3,445 top sinks of the
# second release 1.3 trial, while the partition trunk's wide wires read
# within 3 ps. Layer values fitted to release 1.1's extraction had read
# that trial's sinks within 11.3 ps but up to 37 ps early, on the first
# level's long nets, and its skew came out at 99.5 ps.
set ::register_offset_ps 36.0

# The kit's values
set ::kit_layer_rc {}
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
    lappend ::kit_layer_rc $layer $r $c
  }
}
close $channel
if {[llength $::kit_layer_rc] != 18} {
  error "clock_balance.tcl: expected the kit's values of M2 to M7 in setRC.tcl"
}

proc use_layer_rc {values} {
  foreach {layer r c} $values {
    set_layer_rc -layer $layer -resistance $r -capacitance $c
  }
}

# Sinks of the tree on this session's parasitics, with their spread
proc measure_tree {} {
  use_layer_rc $::kit_layer_rc
  estimate_parasitics -global_routing
  build_tree
  set ::late [dict create]
  set ::early [dict create]
  foreach root $::roots {
    measure $root
  }
  return [sink_spread]
}

# The target is the latest sink of the built tree. A buffer in series adds
# 20 to 30 ps here, and each pass counts 30 so that no branch overshoots;
# the next pass fills what is left.
#
# Each pass is measured on a new global route of the whole die, as the
# route stage makes one. Kept incrementally over four passes, the route of
# the release 1.3 build read its balanced sinks at 422.8 to 459.3 ps, where
# a new route of the same database read 417.7 to 492.4 ps and the routed
# tree spread over 113.6 ps.
set_propagated_clock [all_clocks]
set ::balance_count 0
set ::step_ps 30.0
set target ""
for {set pass 1} {$pass <= 5} {incr pass} {
  lassign [measure_tree] count low high
  if {$target eq ""} {
    set target $high
  }
  balance_log [format "pass %d: %d sinks from %.1f to %.1f ps, target %.1f ps" $pass $count $low $high $target]
  set ::insertions {}
  foreach root $::roots {
    distribute $root $target $::step_ps 0.0
  }
  if {[llength $::insertions] == 0} {
    break
  }
  set added 0
  foreach entry $::insertions {
    lassign $entry term count
    insert_delay $term $count
    incr added $count
  }
  detailed_placement
  global_route -congestion_iterations 30
  balance_log "pass $pass: $added buffers at [llength $::insertions] points"
}
lassign [measure_tree] count low high
balance_log [format "balanced: %d sinks from %.1f to %.1f ps, %d buffers" $count $low $high $::balance_count]
