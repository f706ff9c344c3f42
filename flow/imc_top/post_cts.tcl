# ---------------------------------------------------------------------------
# post_cts.tcl
# SRAM clock buffers, partition clock alignment, then repair
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# A new instance at a point, clamped into the core for legalisation
proc place_near {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Leaf buffers of the register tree below a net: those that drive flops
proc leaf_buffers {root_net} {
  set leaves {}
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set flops 0
    set driver ""
    foreach term [$net getITerms] {
      set master [[$term getInst] getMaster]
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } elseif {[string match BUF* [$master getName]]} {
        set next [[[$term getInst] findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      } elseif {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
        incr flops
      }
    }
    if {$flops > 0 && $driver ne ""} {
      lappend leaves $driver
    }
  }
  return $leaves
}

# ---------------------------------------------------------------------------
# The builder's latency buffers on the core clock
# ---------------------------------------------------------------------------
# The builder balances its macro tree (partitions) against its register
# tree on placement estimates by strings of delay buffers on both. In the
# fourth top it put five ahead of the top's registers and three ahead of a
# partition branch, and the balance on global-route parasitics then lifted
# every sink to the latest: insertion 653 ps against 600 (flat clock tree
# check at SS). Those strings are taken out here. The partition alignment
# below and the balance after the global route add delay only where a
# branch is early, on the parasitics that they measure.
proc remove_buffer {inst} {
  set block [ord::get_db_block]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]] > 0} {
    return 0
  }
  set loads {}
  foreach term [$out_net getITerms] {
    if {[$term getInst] ne $inst} {
      lappend loads $term
    }
  }
  foreach term $loads {
    $term disconnect
    $term connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return 1
}

set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^delaybuf_[0-9]+_core_clk$} [$inst getName]]} {
    incr removed [remove_buffer $inst]
  }
}
puts "post_cts.tcl: $removed latency buffers of the builder taken off the core clock"

# ---------------------------------------------------------------------------
# Partition trunk
# ---------------------------------------------------------------------------
# The builder reached the eight partition pins by a tree of its own whose
# long, shared wires made them the core clock's latest sinks. On the first
# global route of the fifth top the balance put four buffers (about 100 ps)
# ahead of the whole register tree and lifted every register to the
# partitions (653.9 ps against an insertion limit of 600). As the
# specification's clock plan has it, the partitions get a trunk of their
# own: from the north-centre core_clk pin down to the channel above the
# partitions, then split in halves along that channel down to pairs of
# pins. On placement parasitics at SS (clock wires on M5) the eight pins
# came out within 1.3 ps of each other at 292 ps, 150 to 180 ps earlier
# than through the builder's branch. That branch is then taken out.
set trunk_buffer [$db findMaster BUFx12_ASAP7_75t_L]
set port [$block findBTerm core_clk]
set source_net [$port getNet]
set port_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "imc_lane"} {
    set pin [$inst findITerm core_clk]
    lassign [$pin getAvgXY] found x y
    lappend partition_pins [list $x $y $pin]
  }
}
if {[llength $partition_pins] != 8} {
  error "post_cts.tcl: [llength $partition_pins] partition clock pins, 8 expected"
}
set partition_pins [lsort -integer -index 0 $partition_pins]
set channel_y [expr {[lindex [lindex $partition_pins 0] 1] + 6 * $dbu}]

set ::trunk_count 0
proc trunk_stage {feed x y} {
  set name "clktrunk_$::trunk_count"
  incr ::trunk_count
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::trunk_buffer $name]
  set net [odb::dbNet_create $block "clknet_$name"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  place_near $buffer $x $y
  return $net
}
set ::trunk_buffer $trunk_buffer

# A buffer below the pin drives the drop to the channel. In the channel
# the pins are split in halves by x down to pairs of pins, so that every
# pin is the same number of stages from the root and about the same wire
# length. A group of more than two pins gets a driver for each half, both
# at the group's centre: on the fifth to eighth tops one buffer drove the
# two 128 um halves of one net, which the router put one on M4 and one on
# M6, and the lanes of one half came out 17 ps later than the other's on
# the global route and about 40 ps earlier once routed.
proc trunk_split {feed pins channel_y} {
  if {[llength $pins] == 1} {
    set pin [lindex [lindex $pins 0] 2]
    lappend ::trunk_old_nets [[$pin getNet] getName]
    $pin disconnect
    $pin connect $feed
    return
  }
  set sum 0
  foreach entry $pins {
    incr sum [lindex $entry 0]
  }
  set x [expr {$sum / [llength $pins]}]
  set half [expr {[llength $pins] / 2}]
  set halves [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]]
  if {[llength $pins] == 2} {
    set net [trunk_stage $feed $x $channel_y]
    foreach group $halves {
      trunk_split $net $group $channel_y
    }
    return
  }
  foreach group $halves {
    trunk_split [trunk_stage $feed $x $channel_y] $group $channel_y
  }
}

set ::trunk_old_nets {}
set top_net [trunk_stage $source_net $port_x [expr {$port_y - 4 * $dbu}]]
trunk_split $top_net $partition_pins $channel_y

# Wide wires on the trunk's nets (the kit's width tables allow 0.12 um on
# M4 and 0.16 um on M6 and M7) cut their resistance, so that the layer that
# the router gives each half moves its delay less. The rule leaves M5 and
# the nets into the partition pins alone: a wide M5 wire that reached the
# narrow M5 pin of a partition left 24 spacing and shape violations there
# that the router could not clear (release 1.1 build).
create_ndr -name partition_trunk \
  -width   {M4 0.12 M6 0.16 M7 0.16} \
  -spacing {M4 0.048 M6 0.064 M7 0.064}
foreach net [$block getNets] {
  if {![string match clknet_clktrunk_* [$net getName]]} {
    continue
  }
  set reaches_pin 0
  foreach term [$net getITerms] {
    if {[[[$term getInst] getMaster] getName] eq "imc_lane"} {
      set reaches_pin 1
    }
  }
  if {!$reaches_pin} {
    assign_ndr -ndr partition_trunk -net [$net getName]
  }
}

# The builder's branch that drove the pins, now without loads. Nets are
# followed by name, since a destroyed net's handle is not valid.
set taken 0
set queue $::trunk_old_nets
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set feed [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr taken
  if {$feed ne "NULL"} {
    lappend queue [$feed getName]
  }
}
detailed_placement
puts "post_cts.tcl: partition trunk of $::trunk_count buffers, $taken buffers of the builder's branch taken out"

# ---------------------------------------------------------------------------
# Stray sinks
# ---------------------------------------------------------------------------
# The builder's clusters take in a few flops from far off. In the eighth
# top a leaf buffer drove two flops 50 um west of its group, and they had
# 54.7 and 59.3 ps of clock slew at TT and the earliest arrivals of their
# leaves. A flop further than 20 um from its leaf buffer moves to the
# nearest leaf buffer under the same root (the clock port or the same gate
# output) where that is at most half as far.
proc clock_root {net} {
  while 1 {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} {
      return [$net getName]
    }
    set net $input
  }
}

proc flop_sinks {net} {
  set flops {}
  foreach term [$net getITerms] {
    set name [[[$term getInst] getMaster] getName]
    if {![$term isOutputSignal] && ([string match *DFF* $name] || [string match SDF* $name])} {
      lappend flops $term
    }
  }
  return $flops
}

set stray_um 20
set leaves [dict create]
set flop_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  set flops [flop_sinks $net]
  if {$driver eq "" || ![llength $flops] || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$driver getLocation] x y
  set root [clock_root $net]
  dict lappend leaves $root [list $net $x $y]
  lappend flop_leaves [list $net $driver $root $flops]
}

set strays 0
foreach entry $flop_leaves {
  lassign $entry net driver root flops
  lassign [$driver getLocation] driver_x driver_y
  set left [llength $flops]
  foreach term $flops {
    lassign [$term getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance <= $stray_um * $dbu || $left == 1} {
      continue
    }
    set best ""
    set best_distance $distance
    foreach leaf [dict get $leaves $root] {
      lassign $leaf other leaf_x leaf_y
      set other_distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$other_distance < $best_distance} {
        set best_distance $other_distance
        set best $other
      }
    }
    if {$best ne "" && $best_distance <= $distance / 2} {
      $term disconnect
      $term connect $best
      incr left -1
      incr strays
    }
  }
}
puts "post_cts.tcl: $strays stray flops moved to a nearer leaf buffer"

# ---------------------------------------------------------------------------
# Leaf buffers beside their sinks
# ---------------------------------------------------------------------------
# The builder left some leaf buffers far from the flops that they drive:
# in the fourth top an hclk leaf stood 25 um east of its 13 flops, and
# their clock slew was 91 ps at TT against 60 (sign-off, clocks). Each
# leaf buffer whose sinks lie within 40 um (half perimeter) and whose
# centre is more than 10 um away is moved to that centre; its input wire, on a net of a few loads, takes the length.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
      continue
    }
    set name [[[$term getInst] getMaster] getName]
    if {[string match *DFF* $name] || [string match SDF* $name] || [string match ICG* $name]} {
      lappend sinks $term
    }
  }
  if {$driver eq "" || [llength $sinks] < 2 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set sx 0.0
  set sy 0.0
  set xs {}
  set ys {}
  foreach term $sinks {
    lassign [$term getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend xs $x
    lappend ys $y
  }
  # Only a compact group is followed: a spread one is served as well from
  # where the builder put it.
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > 40 * $dbu} {
    continue
  }
  set cx [expr {$sx / [llength $sinks]}]
  set cy [expr {$sy / [llength $sinks]}]
  lassign [$driver getLocation] bx by
  if {abs($cx - $bx) + abs($cy - $by) > 10 * $dbu} {
    place_near $driver [expr {int($cx)}] [expr {int($cy)}]
    incr moved
  }
}
detailed_placement
puts "post_cts.tcl: $moved leaf buffers moved beside their sinks"

# ---------------------------------------------------------------------------
# Repeaters on long nets of the core tree
# ---------------------------------------------------------------------------
# The builder sizes the tree on M5's resistance (pre_cts.tcl), and with its
# latency buffers out, nets of the tree's first levels reached buffers up
# to 138 um from their drivers. On the routed release 1.3 tops the
# registers behind the longest came out about 70 ps later than the balance
# had read them (skew 99.5 to 113.7 ps at SS). A wire's delay grows with
# the square of its length and with the resistance of the layers that the
# router gives it, so each load further than CLOCK_REACH_UM from its driver
# is reached through a chain of CLOCK_REPEATER buffers on the straight line
# to the centre of its group, no two of them further apart than that, one
# chain for each tile of half that size that holds such loads.
proc term_xy {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    lassign [[$term getInst] getLocation] x y
  }
  return [list $x $y]
}

proc core_tree_nets {root_net} {
  set names {}
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend names [$net getName]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      set next NULL
      if {([string match BUF* $master] || [string match HB* $master]) && $pin eq "A"} {
        set next [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        set next [[$inst findITerm GCLK] getNet]
      }
      if {$next ne "NULL"} {
        lappend queue $next
      }
    }
  }
  return $names
}

set ::repeaters 0
proc reach_repeaters {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {int($::env(CLOCK_REACH_UM) * $dbu)}]
  set tile [expr {$reach / 2}]
  set repeater_master [[ord::get_db] findMaster $::env(CLOCK_REPEATER)]
  if {$repeater_master eq "NULL"} {
    error "post_cts.tcl: no master $::env(CLOCK_REPEATER)"
  }
  set chains 0
  set longest 0
  foreach name [core_tree_nets [$block findNet core_clk]] {
    if {[string match clknet_clktrunk_* $name]} {
      continue
    }
    set net [$block findNet $name]
    set driver_xy ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver_xy [term_xy $term]
      }
    }
    if {$driver_xy eq ""} {
      set box [lindex [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBoxes] 0]
      set driver_xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign $driver_xy dx dy
    set far [dict create]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] || [[[$term getInst] getMaster] getName] eq "imc_lane"} {
        continue
      }
      lassign [term_xy $term] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      set longest [expr {max($longest, $distance)}]
      if {$distance > $reach} {
        dict lappend far [list [expr {$x / $tile}] [expr {$y / $tile}]] $term
      }
    }
    foreach key [lsort [dict keys $far]] {
      set terms [dict get $far $key]
      set sum_x 0
      set sum_y 0
      foreach term $terms {
        lassign [term_xy $term] x y
        incr sum_x $x
        incr sum_y $y
      }
      set cx [expr {$sum_x / [llength $terms]}]
      set cy [expr {$sum_y / [llength $terms]}]
      set count [expr {int(ceil(double(abs($cx - $dx) + abs($cy - $dy)) / $reach))}]
      set count [expr {max($count, 1)}]
      set feed $net
      for {set index 1} {$index <= $count} {incr index} {
        set buffer_name "clkreach_[incr ::repeaters]"
        set buffer [odb::dbInst_create $block $repeater_master $buffer_name]
        set out [odb::dbNet_create $block "clknet_$buffer_name"]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $out
        place_near $buffer [expr {$dx + ($cx - $dx) * $index / $count}] \
          [expr {$dy + ($cy - $dy) * $index / $count}]
        set feed $out
      }
      foreach term $terms {
        $term disconnect
        $term connect $feed
      }
      incr chains
    }
  }
  detailed_placement
  puts [format "post_cts.tcl: longest core tree net reached %.1f um, %d chains for loads beyond %.1f um, %d repeaters in all" \
    [expr {double($longest) / $dbu}] $chains $::env(CLOCK_REACH_UM) $::repeaters]
}
reach_repeaters

# ---------------------------------------------------------------------------
# SRAM clock gates
# ---------------------------------------------------------------------------
# An SRAM clock pin takes 25 fF, fifty flops' worth, and hung on a leaf it
# made that leaf and its flops 40 to 60 ps late. Each SRAM's gate is fed
# instead from the net that feeds the nearest leaf buffer, in the leaf
# buffer's place, and stands at the SRAM's clock pin. The balance after the
# global route then delays the gates that come out early.
set root_name [lindex [lindex $::sram_gates 0] 2]
set root [$block findNet $root_name]
if {$root eq "NULL"} {
  error "post_cts.tcl: clock net $root_name is gone"
}
set leaves [leaf_buffers $root]
if {[llength $leaves] == 0} {
  error "post_cts.tcl: no leaf buffer drives flops"
}

foreach entry $::sram_gates {
  lassign $entry gate sram old_net
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  set feed [[$best findITerm A] getNet]
  [$gate findITerm CLK] connect $feed
  place_near $gate $x $y
  puts "post_cts.tcl: [$sram getName] gate [$gate getName] clocked from [$feed getName] beside [$best getName]"
}
# A gate that stands far from the leaf buffer whose feed it shares is
# reached through repeaters as well
reach_repeaters

# ---------------------------------------------------------------------------
# Partition clock alignment
# ---------------------------------------------------------------------------
# The builder drives each partition's pin early by the insertion that the
# partition's view states, but the pins came out 66 ps apart and the flops
# inside ahead of the top's own. Each pin is delayed by buffers in series
# until its flops' arrival, pin latency plus the view's insertion, is
# within half a buffer of the mean arrival at the top's flops (slow corner).
set view [open $::env(LANE_VIEWS)/imc_lane_slow.lib]
set text [read $view]
close $view
if {![regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> inside]} {
  error "post_cts.tcl: no max_clock_tree_path for core_clk in the partition's slow view"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

# The top's core_clk flops, through buffers and clock gates from the root
proc core_flops {root_net} {
  set flops {}
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set next [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        set next [[$inst findITerm GCLK] getNet]
      } else {
        set next NULL
      }
      if {$next ne "NULL"} {
        lappend queue $next
      } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
        lappend flops [$inst getName]/CLK
      }
    }
  }
  return $flops
}

set ::flop_clock_pins [get_pins [core_flops $root]]
if {[llength $::flop_clock_pins] == 0} {
  error "post_cts.tcl: no flop on the core clock tree"
}

proc top_flop_mean {} {
  set total 0.0
  set count 0
  foreach pin $::flop_clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "post_cts.tcl: no core flop has a clock arrival"
  }
  return [expr {$total / $count}]
}

set delay_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set step_ps 22.0
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "imc_lane"} {
    lappend lanes [$inst getName]
  }
}
foreach lane_name [lsort $lanes] {
  set lane [$block findInst $lane_name]
  for {set added 0} {$added < 8} {incr added} {
    set target [top_flop_mean]
    set arrival [get_property [get_pins $lane_name/core_clk] arrival_max_rise]
    set short [expr {$target - ($arrival + $inside)}]
    if {$short < $step_ps / 2} {
      break
    }
    set pin [$lane findITerm core_clk]
    set feed [$pin getNet]
    set buffer [odb::dbInst_create $block $delay_buffer "clkdelay_${lane_name}_$added"]
    set net [odb::dbNet_create $block "clknet_delay_${lane_name}_$added"]
    $net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lassign [$pin getAvgXY] found x y
    place_near $buffer $x [expr {$y + 2 * $dbu}]
    estimate_parasitics -placement
  }
  puts [format "post_cts.tcl: %s %d delay buffers, flops at %.1f ps against the top's %.1f ps" \
    $lane_name $added [expr {[get_property [get_pins $lane_name/core_clk] arrival_max_rise] + $inside}] [top_flop_mean]]
}

# ---------------------------------------------------------------------------
# Wide wires on the tree's upper levels
# ---------------------------------------------------------------------------
# Once the builder's latency buffers are out, a net of the tree's first
# level reaches buffers up to 138 um from its driver. On the first release
# 1.3 top the router gave it M2 and M3 where the global route had balanced
# it, and its far loads came out 75 ps late with 268 ps of transition at SS
# (skew 113.7 ps against the 85 ps target). Every net of the register tree
# that drives only buffers and gates takes the trunk's wide wires, so that
# the layer it is given moves its delay less.
create_ndr -name clock_levels \
  -width   {M4 0.12 M6 0.16 M7 0.16} \
  -spacing {M4 0.048 M6 0.064 M7 0.064}
set widened 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set driver ""
  set inner 1
  foreach term [$net getITerms] {
    set master [[[$term getInst] getMaster] getName]
    if {[$term isOutputSignal]} {
      set driver $master
    } elseif {![string match BUF* $master] && ![string match ICG* $master]} {
      set inner 0
    }
  }
  if {$inner && ([string match BUF* $driver] || [string match ICG* $driver])} {
    assign_ndr -ndr clock_levels -net [$net getName]
    incr widened
  }
}
puts "post_cts.tcl: $widened nets of the tree's upper levels on wide wires"

# ---------------------------------------------------------------------------
# Balance on global-route parasitics
# ---------------------------------------------------------------------------
# The placement estimate put the top's flops up to 40 ps off their routed
# arrivals, so the tree is balanced on a first global route.

# Over a partition the top routes on M7 alone. The strips along its edges
# that the view's obstructions leave open are closed too, down to the
# depth of its pins. The power grid is built by now, so its vias to the
# partitions are not held back.
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "imc_lane"} {
    continue
  }
  set master [$partition getMaster]
  set depth 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set reach [expr {min([$shape yMax], [$master getHeight] - [$shape yMin],
                             [$shape xMax], [$master getWidth] - [$shape xMin])}]
        set depth [expr {max($depth, $reach)}]
      }
    }
  }
  set box [$partition getBBox]
  foreach layer_name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer_name] \
      [expr {[$box xMin] + $depth}] [expr {[$box yMin] + $depth}] \
      [expr {[$box xMax] - $depth}] [expr {[$box yMax] - $depth}]
  }
}

global_route -congestion_iterations 30 -verbose
source $::env(LEVEL_DIR)/clock_balance.tcl

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Port budgets follow the balanced tree, and the flow's later steps read
# them from this step's constraints. Repair runs on the placement estimate:
# on the global route's parasitics in this session it stops with EST-0104,
# and in the global route step hold repair legalises the whole die for
# every few buffers. The global route step repairs what is left.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(LEVEL_DIR)/partition_derate.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -setup

# Every scan flop's SI sits next to the QN that feeds it, so most of the
# hold repair is on the chains. The kit's delay cells, which the platform's
# *xp* pattern bars, do that with one cell where buffers took two.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
repair_timing_helper -hold
detailed_placement
check_placement -verbose
