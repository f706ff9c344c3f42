# ---------------------------------------------------------------------------
# eco.tcl
# Threshold-voltage swaps and buffers on the routed database
# ---------------------------------------------------------------------------
# Reads the base variant's 6_final.odb and writes this variant's
# 6_1_fill.odb, from which the flow's final report and GDS are made. The
# kit's three flavours of a cell share one layout apart from the implant,
# so a swap keeps every wire and needs no routing. Setup and slew take the
# faster flavour, hold the slower one on the data path or, where the data
# path has none left, on the launching register's clock.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

proc eco_report {label} {
  puts "eco.tcl: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

# ---------------------------------------------------------------------------
# Routed timing
# ---------------------------------------------------------------------------
# The base variant's SPEF holds for every swap, since no wire changes. The
# extractor is not run here: it splits wire segments in the database, and
# a database written after it failed the routing rules and the GDS check.
# The constraints set the port budgets against the built tree, so the
# parasitics come first, and are read once more for the ports' loads.
proc eco_read_spef {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
eco_read_spef

# A swapped register drops out of the constraints' exceptions, so they are
# read again after every round of swaps.
proc eco_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  if {[info exists ::env(ECO_PRE_TCL)] && $::env(ECO_PRE_TCL) ne ""} {
    source $::env(ECO_PRE_TCL)
  }
  set_propagated_clock [all_clocks]
  eco_read_spef
}
eco_constraints
eco_report "routed database"

# ---------------------------------------------------------------------------
# Flat reference of the port budgets
# ---------------------------------------------------------------------------
# A port budget counts from the register clocked nearest the mean arrival
# of its clock. Here a partition is one clock pin; read flat, its registers
# join the mean, and on the seventh top the pin chosen for core_clk sat
# 17.9 ps later, so that acq_record_active met setup here by 16.3 ps and
# missed it flat by 1.7 ps. The flat pin is measured on this database
# before the stage (checks/flat_reference.tcl), and input paths aim at
# the setup target plus the shift, both read before any swap.
set channel [open $::env(ECO_FLAT_REFERENCE)]
lassign [read $channel] flat_pin flat_arrival
close $channel
set reference [at_mean_arrival core_clk]
set index [lsearch -exact $reference -reference_pin]
if {$index < 0 || ![string is double -strict $flat_arrival]} {
  error "eco.tcl: no reference pin for core_clk ($reference, flat '$flat_pin $flat_arrival')"
}
set view_pin [get_pins [lindex $reference [expr {$index + 1}]]]
set view_arrival [get_property $view_pin arrival_max_rise]
set reference_shift [expr {max(0.0, $flat_arrival - $view_arrival)}]
puts [format "eco.tcl: core_clk reference %s at %.1f ps, flat %s at %.1f ps, shift %.1f ps" \
  [get_full_name $view_pin] $view_arrival $flat_pin $flat_arrival $reference_shift]

# ---------------------------------------------------------------------------
# Flavours
# ---------------------------------------------------------------------------
# Masters from slow to fast: RVT (_R), LVT (_L), SLVT (_SL)
set ::flavours {R L SL}

proc flavour_master {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} {
    return ""
  }
  set other [[ord::get_db] findMaster $stem[lindex $::flavours $index]]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth]} {
    return ""
  }
  return $other
}

proc swap {inst master} {
  lappend ::swaps [list [$inst getName] [[$inst getMaster] getName] [$master getName]]
  $inst swapMaster $master
}

# Cells that drive a path's data part, the launching register included
proc data_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {![$pin is_driver] || [$pin is_top_level_port]} {
      continue
    }
    set sta_net [$pin net]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set net [sta::sta_to_db_net $sta_net]
    if {$inst eq "NULL" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name] || [string match fakeram* $name] || $name eq "imc_lane"} {
      continue
    }
    lappend cells [list [$inst getName] [get_full_name $pin]]
  }
  return $cells
}

# Candidates of the worst paths, collected before any swap: a swap
# replaces the cell's timing pins, and the paths that named them go stale.
proc candidates {side {below_ps 0}} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 500 \
                      -endpoint_path_count 1 -slack_max $below_ps] {
    lappend cells {*}[data_cells $path_end]
  }
  return [lsort -unique $cells]
}

proc worst {side} {
  return [expr {[sta::worst_slack_cmd $side] * 1e12}]
}

set ::swaps {}

# A leaf driver of a clock with the whole chain of single buffers in front
# of it, such as the delay buffers of a partition pin or the balance's
# buffers of an early branch
proc leaf_chain {inst} {
  set chain [list $inst]
  while 1 {
    set input [[lindex $chain end] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set feeder ""
    set loads 0
    foreach term [[$input getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set feeder [$term getInst]
      } else {
        incr loads
      }
    }
    if {$feeder eq "" || $loads != 1 || ![string match BUF* [[$feeder getMaster] getName]]} {
      break
    }
    lappend chain $feeder
  }
  return $chain
}

# ---------------------------------------------------------------------------
# Core clock skew: flavours of the clock buffers
# ---------------------------------------------------------------------------
# Balanced on a global route, the routed tree came out with its partitions
# 30 to 50 ps after the top's latest register. Each leaf driver of a late
# group, with the chain of single buffers in front of it, takes the faster
# flavour, and that of an early group the slower one. Sinks
# are read as the clock balance reads them, partitions at their pin's
# arrival plus the insertion of the partition's slow view.
if {[info exists ::env(ECO_CLOCK_WINDOW_PS)] && $::env(ECO_CLOCK_WINDOW_PS) ne ""} {
  set view [open $::env(LANE_VIEWS)/imc_lane_slow.lib]
  set text [read $view]
  close $view
  if {![regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> inside]} {
    error "eco.tcl: no max_clock_tree_path for core_clk in the partition's slow view"
  }

  # Leaf groups: each driver of core_clk sinks with the sinks' latest arrival
  proc clock_groups {inside} {
    set groups {}
    set queue [list [[ord::get_db_block] findNet core_clk]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL"} {
        continue
      }
      set driver ""
      set latest ""
      foreach term [$net getITerms] {
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        set pin [[$term getMTerm] getName]
        if {[$term isOutputSignal]} {
          set driver $inst
          continue
        }
        if {([string match BUF* $master] || [string match HB* $master]) && $pin eq "A"} {
          lappend queue [[$inst findITerm Y] getNet]
          continue
        }
        if {[string match ICG* $master] && $pin eq "CLK"} {
          lappend queue [[$inst findITerm GCLK] getNet]
          continue
        }
        set sta_pin [sta::find_pin "[$inst getName]/$pin"]
        if {$sta_pin eq "NULL" || $sta_pin eq ""} {
          continue
        }
        set arrival [get_property $sta_pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
          continue
        }
        if {$master eq "imc_lane"} {
          set arrival [expr {$arrival + $inside}]
        } elseif {![string match *DFF* $master] && ![string match SDF* $master]
                  && ![string match fakeram* $master]} {
          continue
        }
        if {$latest eq "" || $arrival > $latest} {
          set latest $arrival
        }
      }
      if {$latest ne "" && $driver ne ""} {
        lappend groups [list [$driver getName] $latest]
      }
    }
    return $groups
  }

  set window $::env(ECO_CLOCK_WINDOW_PS)
  for {set pass 1} {$pass <= 4} {incr pass} {
    set groups [clock_groups $inside]
    set arrivals [lsort -real [lmap group $groups {lindex $group 1}]]
    set low [lindex $arrivals 0]
    set high [lindex $arrivals end]
    set middle [expr {($low + $high) / 2}]
    puts [format "eco.tcl: clock pass %d, %d leaf groups from %.1f to %.1f ps" \
      $pass [llength $groups] $low $high]
    if {$high - $low <= $window} {
      break
    }
    set swapped 0
    foreach group $groups {
      lassign $group name arrival
      set inst [$block findInst $name]
      if {$arrival > $middle + $window / 2} {
        set step 1
      } elseif {$arrival < $middle - $window / 2} {
        set step -1
      } else {
        continue
      }

      foreach member [leaf_chain $inst] {
        set other [flavour_master [$member getMaster] $step]
        if {$other ne ""} {
          swap $member $other
          incr swapped
        }
      }
    }
    if {$swapped == 0} {
      break
    }
  }
}

# ---------------------------------------------------------------------------
# Setup and slew: faster flavours
# ---------------------------------------------------------------------------
# Setup is taken to ECO_SETUP_TARGET_PS, not to zero, for the estimate of
# the changed cells' own delays and the extraction that follows.
set setup_target $::env(ECO_SETUP_TARGET_PS)
for {set pass 1} {$pass <= 6 && [worst max] < $setup_target} {incr pass} {
  puts [format "eco.tcl: setup pass %d at %.1f ps" $pass [worst max]]
  foreach cell [candidates max $setup_target] {
    set inst [$block findInst [lindex $cell 0]]
    set faster [flavour_master [$inst getMaster] 1]
    if {$faster ne ""} {
      swap $inst $faster
    }
  }
  eco_constraints
}
# Inputs are taken further, by the shift of the flat reference above.
set input_target [expr {$setup_target + $reference_shift}]
for {set pass 1} {$pass <= 4} {incr pass} {
  set cells {}
  foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 500 \
                      -endpoint_path_count 1 -slack_max $input_target] {
    lappend cells {*}[data_cells $path_end]
  }
  set swapped 0
  foreach cell [lsort -unique $cells] {
    set inst [$block findInst [lindex $cell 0]]
    set faster [flavour_master [$inst getMaster] 1]
    if {$faster ne ""} {
      swap $inst $faster
      incr swapped
    }
  }
  puts "eco.tcl: input pass $pass, $swapped cells on input paths under $input_target ps"
  if {$swapped == 0} {
    break
  }
  eco_constraints
}

# The report names the pin with the slow transition, mostly a load; the
# cell that sets it drives that pin's net. The routed estimate read 10 ps
# under sign-off's extraction at one pin of the fourth top (0.334 ns against
# 0.32 there), so the limit is tightened by a tenth for this step alone.
set_max_transition [expr {0.9 * $::env(ECO_MAX_TRANSITION_PS)}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_drivers {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    continue
  }
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    if {[$driver is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$driver instance]]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne "imc_lane"} {
      lappend slew_drivers [$inst getName]
    }
  }
}
foreach name [lsort -unique $slew_drivers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set faster [flavour_master [$inst getMaster] 1]
  if {$faster ne ""} {
    swap $inst $faster
  }
}
puts "eco.tcl: [llength [lsort -unique $slew_drivers]] drivers of slow transitions"
eco_constraints

# ---------------------------------------------------------------------------
# Hold: slower flavours where setup can take it
# ---------------------------------------------------------------------------
# A cell is swapped only where its setup slack, read before the round,
# keeps ECO_SETUP_MARGIN, which covers the slower flavour's own delay.
# Hold is repaired up to ECO_HOLD_TARGET_PS, above the level's own hold
# target, since sign-off's extraction moves it by a picosecond or two.
set hold_target $::env(ECO_HOLD_TARGET_PS)
eco_constraints
# Slacks from sta's properties are in the library's unit, ps
set setup_margin $::env(ECO_SETUP_MARGIN)
for {set pass 1} {$pass <= 6 && [worst min] < $hold_target} {incr pass} {
  puts [format "eco.tcl: hold pass %d at %.1f ps" $pass [worst min]]
  set chosen {}
  foreach cell [candidates min $hold_target] {
    lassign $cell name output
    set slack [get_property [sta::find_pin $output] slack_max]
    if {[string is double -strict $slack] && $slack >= $setup_margin} {
      lappend chosen $name
    }
  }
  set swapped 0
  foreach name $chosen {
    set inst [$block findInst $name]
    set slower [flavour_master [$inst getMaster] -1]
    if {$slower ne ""} {
      swap $inst $slower
      incr swapped
    }
  }
  eco_constraints
  if {$swapped == 0} {
    break
  }
}

# ---------------------------------------------------------------------------
# Hold: the launching register's clock
# ---------------------------------------------------------------------------
# A hold miss whose data part has no cell left to slow, such as a scan
# shift path from a register already at the slowest flavour straight into
# the next register's SI, is taken from the clock. On the top of the
# release 1.4 build, the clock pass had given such a register's leaf group
# the fastest flavour for its late arrival at SS, and the path missed hold
# by 6.0 ps at FF with nothing else to swap. The launching register's leaf
# driver and the chain of single buffers in front of it take the slower
# flavour, one chain and one step at a time, worst path first. The chain
# also clocks registers that capture, so the whole design judges a step:
# it stays where the hold shortfall (the sum of every endpoint's slack
# under the target) shrinks, the worst hold does not fall and setup keeps
# its target, or its level before the step if that was lower. Otherwise
# it is undone and that leaf is not tried again.
proc hold_shortfall {target} {
  set total 0.0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 \
                      -endpoint_path_count 1 -slack_max $target] {
    set total [expr {$total + $target - [get_property $path_end slack]}]
  }
  return $total
}
proc launching_leaf {path_end} {
  set start_pin [get_property $path_end startpoint]
  if {$start_pin eq "" || [$start_pin is_top_level_port]} {
    return ""
  }
  set inst [sta::sta_to_db_inst [$start_pin instance]]
  if {$inst eq "NULL"} {
    return ""
  }
  set clock_term [$inst findITerm CLK]
  if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
    return ""
  }
  foreach term [[$clock_term getNet] getITerms] {
    if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      return [$term getInst]
    }
  }
  return ""
}
set exhausted {}
for {set pass 1} {$pass <= 8 && [worst min] < $hold_target} {incr pass} {
  set setup_before [worst max]
  set hold_before [worst min]
  set shortfall_before [hold_shortfall $hold_target]
  set leaf ""
  foreach path_end [find_timing_paths -path_delay min -group_path_count 50 \
                      -endpoint_path_count 1 -slack_max $hold_target] {
    set candidate [launching_leaf $path_end]
    if {$candidate ne "" && [lsearch -exact $exhausted [$candidate getName]] < 0} {
      set leaf $candidate
      break
    }
  }
  if {$leaf eq ""} {
    break
  }
  set stepped {}
  foreach member [leaf_chain $leaf] {
    set slower [flavour_master [$member getMaster] -1]
    if {$slower ne ""} {
      lappend stepped [list $member [$member getMaster]]
      swap $member $slower
    }
  }
  if {![llength $stepped]} {
    lappend exhausted [$leaf getName]
    continue
  }
  eco_constraints
  set setup_after [worst max]
  set hold_after [worst min]
  set shortfall_after [hold_shortfall $hold_target]
  if {$shortfall_after < $shortfall_before && $hold_after >= $hold_before
      && $setup_after >= min($setup_before, $setup_target)} {
    puts [format "eco.tcl: hold clock pass %d, %s and %d buffers in front of it slower: hold %.1f to %.1f ps, shortfall %.1f to %.1f ps, setup %.1f to %.1f ps" \
      $pass [$leaf getName] [expr {[llength $stepped] - 1}] $hold_before $hold_after \
      $shortfall_before $shortfall_after $setup_before $setup_after]
    continue
  }
  foreach entry $stepped {
    lassign $entry member master
    $member swapMaster $master
  }
  set ::swaps [lrange $::swaps 0 end-[llength $stepped]]
  lappend exhausted [$leaf getName]
  eco_constraints
  puts [format "eco.tcl: hold clock pass %d, %s undone: hold %.1f ps, shortfall %.1f ps, setup %.1f ps" \
    $pass [$leaf getName] $hold_after $shortfall_after $setup_after]
}

puts "eco.tcl: [llength $::swaps] flavour swaps"
foreach entry $::swaps {
  puts "eco.tcl: swap [join $entry { }]"
}
eco_report "after the swaps"

# ---------------------------------------------------------------------------
# Buffers, with the changed nets routed again
# ---------------------------------------------------------------------------
# A hold miss that no slower flavour can take, or a transition that no
# faster flavour mends, gets new buffers from the resizer, timed on the
# routed parasitics. Every existing cell is LOCKED while the new ones are
# legalised, so only they move. The nets that the buffers split lose
# their wires and are routed again, globally from the incremental state
# and then in detail; every other net keeps its wires, and the detailed
# router works only where a net has none.
set_max_transition $::env(ECO_MAX_TRANSITION_PS) [current_design]
# Pins of cells over the limit; the level's own ports are left to the
# next level, as sign-off leaves them
proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set count 0
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $text] {
    if {[string first / $pin] >= 0} {
      incr count
    }
  }
  return $count
}
set hold_left [expr {[worst min] < $hold_target}]
set slew_left [slew_violations]
puts [format "eco.tcl: after the swaps, hold %.1f ps, %d pins over the transition limit" \
  [worst min] $slew_left]

# ECO_BUFFER_STEP=0 on make's command line leaves the buffer step out, for
# a trial of the swaps alone whose misses sign-off then reads; a release
# build keeps the default.
set buffer_step [expr {![info exists ::env(ECO_BUFFER_STEP)] || $::env(ECO_BUFFER_STEP) ne "0"}]
if {!$buffer_step && ($hold_left || $slew_left)} {
  puts "eco.tcl: buffer step left out (ECO_BUFFER_STEP=0), its misses stay"
}
if {$buffer_step && ($hold_left || $slew_left)} {
  # The delay cells that the top's repair may use (pre_grt.tcl)
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]

  # Places and masters before the repair
  set before [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  remove_fillers
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  # The resizer times the nets that it changes on placement estimates,
  # every other net stays on the routed parasitics
  estimate_parasitics -placement
  eco_read_spef
  global_route -start_incremental
  # scan_en and test_mode are held in both of sign-off's modes, and the
  # flow's own repair already buffered their trees: the transition repair
  # here holds them as sign-off does.
  if {$slew_left} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_design -match_cell_footprint -slew_margin $::env(ECO_SLEW_MARGIN)
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  if {[worst min] < $hold_target} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -match_cell_footprint \
      -max_buffer_percent 1
  }
  # A new cell that abuts an old one can take the access points of its
  # pins (DRT-1231 in the detailed route): new cells keep a site free on
  # each side
  set new_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend new_cells [$inst getName]
    }
  }
  if {[llength $new_cells]} {
    set padded [get_cells $new_cells]
    if {[llength $padded] != [llength $new_cells]} {
      error "eco.tcl: [llength $new_cells] new cells, [llength $padded] found by name"
    }
    set_placement_padding -instances $padded -left 1 -right 1
  }
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets of new, moved or resized cells
  set touched {}
  set added {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    if {![dict exists $before $name]} {
      lappend added "$name [lindex $now 2]"
    }
    lappend changed $inst
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched $net
      }
    }
  }
  set touched [lsort -unique $touched]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco.tcl: [llength $added] new cells, [llength $changed] new or changed, [llength $touched] nets routed again"
  foreach entry $added {
    puts "eco.tcl: new $entry"
  }
  global_route -end_incremental

  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  # On a routed database the router can stop on a pin that it finds no
  # access point for (DRT-1231). On the release 1.4 build's top it stopped
  # each time at the scan enable pin of u_loader.coef_return[30], whose net
  # no change had touched, three minutes into its first pass. Freeing that
  # net with the nets of every cell within ECO_NEIGHBOUR_UM of the pin's
  # cell (49 nets, a clock net among them) let it pass, but the route then
  # held 524 violations after its first pass (M1 and M2 spacing, mostly)
  # and still 377 in its third, on a die whose every pass takes 10 to 40
  # minutes. So a stop first frees only the pin's own net; a stop on the
  # next try frees its neighbours' nets as well, clock nets left wired,
  # since a clock net routed again moves the arrivals that the clock pass
  # above has balanced. After ECO_ROUTE_TRIES tries the stage fails.
  # Violations in the router's report, which must exist
  proc route_violations {report} {
    if {![file exists $report]} {
      error "eco.tcl: the detailed route wrote no report $report"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    return [regexp -all -line {^violation type:} $text]
  }
  proc free_around {inst} {
    set block [ord::get_db_block]
    set halo [expr {round($::env(ECO_NEIGHBOUR_UM) * [$block getDbUnitsPerMicron])}]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    set freed 0
    foreach other [$block getInsts] {
      set obox [$other getBBox]
      if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} {
        continue
      }
      foreach term [$other getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr freed
        }
      }
    }
    return $freed
  }
  file delete -force $::env(REPORTS_DIR)/6_eco_drc.rpt
  for {set try 1} {1} {incr try} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {$pins eq "" || $try >= $::env(ECO_ROUTE_TRIES)} {
      error "eco.tcl: detailed route failed in try $try: $message"
    }
    foreach {line pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "eco.tcl: no instance for the pin $pin"
      }
      set term [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "eco.tcl: no net at the pin $pin"
      }
      set net [$term getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set freed 0
      if {$try >= 2} {
        set freed [free_around $inst]
      }
      puts "eco.tcl: try $try stopped at $pin without access; [$net getName] and $freed nets around it are routed again"
    }
  }
  if {![design_is_routed]} {
    error "eco.tcl: nets left unrouted after the ECO's detailed route"
  }
  # The router also ends normally with violations left, and the stage
  # must not go on then. The report that it writes is empty when none are
  # left.
  set left [route_violations $::env(REPORTS_DIR)/6_eco_drc.rpt]
  if {$left > 0} {
    error "eco.tcl: $left routing violations left after the ECO's detailed route"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # The changed nets have no extracted parasitics: the report here reads
  # them from placement, and the flow's final report extracts them all.
  estimate_parasitics -placement
  eco_constraints
  eco_report "after the buffers (new nets estimated from placement)"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
