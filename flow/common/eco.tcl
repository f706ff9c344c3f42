# ---------------------------------------------------------------------------
# eco.tcl
# Threshold-voltage swaps on the routed database
# ---------------------------------------------------------------------------
# Reads the base variant's 6_final.odb and writes this variant's
# 6_1_fill.odb, from which the flow's final report and GDS are made. The
# kit's three flavours of a cell share one layout apart from the implant,
# so a swap keeps every wire and needs no routing. Setup and slew take the
# faster flavour, hold the slower one on the data path.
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
proc candidates {side} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 500 \
                      -endpoint_path_count 1 -slack_max 0] {
    lappend cells {*}[data_cells $path_end]
  }
  return [lsort -unique $cells]
}

proc worst {side} {
  return [expr {[sta::worst_slack_cmd $side] * 1e12}]
}

set ::swaps {}

# ---------------------------------------------------------------------------
# Core clock skew: flavours of the clock buffers
# ---------------------------------------------------------------------------
# Balanced on a global route, the routed tree came out with its partitions
# 30 to 50 ps after the top's latest register. Each leaf driver of a late
# group, and the buffers in front of a partition pin, take the faster
# flavour; the leaf driver of an early group takes the slower one. Sinks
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

      # A late group takes the whole chain of single buffers in front of
      # its driver, such as the delay buffers of a partition pin
      set chain [list $inst]
      while {$step == 1} {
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
      foreach member $chain {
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
for {set pass 1} {$pass <= 6 && [worst max] < 0} {incr pass} {
  puts [format "eco.tcl: setup pass %d at %.1f ps" $pass [worst max]]
  foreach cell [candidates max] {
    set inst [$block findInst [lindex $cell 0]]
    set faster [flavour_master [$inst getMaster] 1]
    if {$faster ne ""} {
      swap $inst $faster
    }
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
eco_constraints
set setup_margin [expr {$::env(ECO_SETUP_MARGIN) * 1e-12}]
for {set pass 1} {$pass <= 6 && [worst min] < 0} {incr pass} {
  puts [format "eco.tcl: hold pass %d at %.1f ps" $pass [worst min]]
  set chosen {}
  foreach cell [candidates min] {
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

puts "eco.tcl: [llength $::swaps] flavour swaps"
foreach entry $::swaps {
  puts "eco.tcl: swap [join $entry { }]"
}
eco_report "after the swaps"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
