# ---------------------------------------------------------------------------
# scan.tcl
# Scan flop swap, clock gate enables, chain stitching
# ---------------------------------------------------------------------------
# The kit's SDFH has only QN, like the DFFHQN that synthesis maps to, so a
# chain passes QN to the next SI and inverts at every stage. Flops with an
# asynchronous clear have no scan twin and stay out of the chains.

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan.tcl: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# ---------------------------------------------------------------------------
# Flop swap, after the floorplan
# ---------------------------------------------------------------------------
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set scan_enable [scan_port_net scan_en]
  set swapped 0

  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set inst_name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master "${inst_name}_scan"]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $inst_name
    incr swapped
  }
  puts "scan.tcl: $swapped flops swapped for scan flops"
}

# ---------------------------------------------------------------------------
# Clock gate test enables
# ---------------------------------------------------------------------------
# Synthesis ties SE of the gates it inserts low. Moving SE to scan_en keeps
# every gated register clocked during shift. An SRAM's gate keeps its SE
# low, so that in shift the SRAM is clocked only when its access enable
# flop holds 1, as without the gate.
proc drives_sram {gate} {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  foreach term [$output getITerms] {
    if {[string match fakeram* [[[$term getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc scan_connect_gates {} {
  set block [ord::get_db_block]
  set scan_enable [scan_port_net scan_en]
  set moved 0
  set kept 0

  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {[drives_sram $inst]} {
      incr kept
      continue
    }
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq $scan_enable} {
      continue
    }
    set tie ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tie [$iterm getInst]
      }
    }
    if {$tie eq ""} {
      error "scan.tcl: SE of [$inst getName] is driven by neither scan_en nor a tie cell"
    }
    $enable disconnect
    $enable connect $scan_enable
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
    incr moved
  }
  puts "scan.tcl: $moved clock gate enables moved to scan_en, $kept SRAM gates left with SE low"
}

# ---------------------------------------------------------------------------
# Clock domain of a flop
# ---------------------------------------------------------------------------
# Follows the clock net back through buffers, inverters and clock gates to
# the port that drives it.
proc scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# ---------------------------------------------------------------------------
# Stitching, after global placement
# ---------------------------------------------------------------------------
# Each chain is {clock scan_in scan_out}. Chains of one clock share its flops
# as columns of equal count from west to east. A chain runs up and down
# those columns in rows of ROW_UM, and every synchronizer first stage is
# followed by the flop that it feeds, so that it never ends a chain.
proc scan_flop_data_sink {flop} {
  set net [[$flop findITerm QN] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [$iterm getInst]
      }
    }
    if {[llength $sinks] != 1} {
      return ""
    }
    set sink [lindex $sinks 0]
    if {[string match SDFH* [[$sink getMaster] getName]]} {
      return $sink
    }
    set output [$sink findITerm Y]
    if {$output eq "NULL"} {
      return ""
    }
    set net [$output getNet]
  }
  return ""
}

proc scan_order {flops row_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {int($y / ($row_um * $dbu))}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Moves a cell into the core beside the pin of a port
proc place_at_pin {inst port} {
  set block  [ord::get_db_block]
  set master [$inst getMaster]
  set pin    [[$block findBTerm $port] getBBox]
  set core   [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# With SCAN_PORT_AT_PIN set, scan_out is driven by a buffer at its pin, fed
# by a second buffer beside the last flop, which can lie across the die. A
# port has no Liberty limit, so repair never sees the transition of a wire
# that ends there, and between the two buffers it holds the wire to the
# cells' limits. Otherwise the port keeps the output buffer that placement
# gave it, or gets one beside the flop. A tie cell that drove the port is
# removed with its net.
proc scan_drive_port {port net flop} {
  set block   [ord::get_db_block]
  set master  [[ord::get_db] findMaster $::env(SCAN_BUFFER)]
  set name    [regsub -all {\W} $port _]
  set out_net [scan_port_net $port]
  set at_pin  [expr {[info exists ::env(SCAN_PORT_AT_PIN)] && $::env(SCAN_PORT_AT_PIN)}]
  lassign [$flop getLocation] x y

  set feed $net
  if {$at_pin} {
    set source [odb::dbInst_create $block $master "${name}_source"]
    set feed   [odb::dbNet_create $block "${name}_wire"]
    [$source findITerm A] connect $net
    [$source findITerm Y] connect $feed
    $source setLocation $x $y
    $source setPlacementStatus PLACED
  }

  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [$driver findITerm A] ne "NULL"} {
    set input [$driver findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect $feed
    scan_remove_tie $old_net
    set buffer $driver
  } else {
    if {$driver ne ""} {
      odb::dbInst_destroy $driver
    }
    set buffer [odb::dbInst_create $block $master "${name}_buffer"]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  if {$at_pin} {
    place_at_pin $buffer $port
  }
}

# scan_in gets a buffer of its own at the pin, since port buffering ran
# before the chains existed and left the port without loads.
proc scan_buffer_input {port} {
  set block [ord::get_db_block]
  set port_net [scan_port_net $port]
  set name [regsub -all {\W} $port _]
  set master [[ord::get_db] findMaster $::env(SCAN_BUFFER)]
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  set net [odb::dbNet_create $block "${name}_buffered"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  place_at_pin $buffer $port
  return $net
}

proc scan_remove_tie {net} {
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
    return
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match TIE* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

proc scan_stitch {chains first_stage_pattern row_um} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]

  # Flops by clock port
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend by_clock [scan_clock_port $inst] $inst
    }
  }
  foreach clock [dict keys $by_clock] {
    set known 0
    foreach chain $chains {
      if {[lindex $chain 0] eq $clock} {
        set known 1
      }
    }
    if {!$known} {
      error "scan.tcl: [llength [dict get $by_clock $clock]] scan flops on clock '$clock' have no chain"
    }
  }

  foreach clock [dict keys $by_clock] {
    set clock_chains {}
    foreach chain $chains {
      if {[lindex $chain 0] eq $clock} {
        lappend clock_chains $chain
      }
    }

    # Columns of equal flop count, west to east
    set flops [lsort -command {apply {{a b} {
      expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
      [dict get $by_clock $clock]]
    set per_chain [expr {int(ceil(double([llength $flops]) / [llength $clock_chains]))}]
    set columns {}
    for {set index 0} {$index < [llength $clock_chains]} {incr index} {
      lappend columns [lrange $flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    }

    # Pair each first synchronizer stage with the flop that it feeds, and
    # move that flop into the first stage's column if a cut fell between
    set followers [dict create]
    foreach flop $flops {
      if {[string match $first_stage_pattern [$flop getName]]} {
        set sink [scan_flop_data_sink $flop]
        if {$sink eq "" || [lsearch -exact $flops $sink] < 0} {
          error "scan.tcl: synchronizer stage [$flop getName] feeds no single scan flop of its clock"
        }
        dict set followers $flop $sink
      }
    }
    dict for {flop sink} $followers {
      for {set index 0} {$index < [llength $columns]} {incr index} {
        set column [lindex $columns $index]
        set at [lsearch -exact $column $sink]
        if {$at >= 0} {
          lset columns $index [lreplace $column $at $at]
        }
        if {[lsearch -exact [lindex $columns $index] $flop] >= 0} {
          set home $index
        }
      }
      lset columns $home [concat [lindex $columns $home] [list $sink]]
    }

    set index 0
    foreach chain $clock_chains {
      lassign $chain clock_name scan_in scan_out
      set column [lindex $columns $index]
      incr index

      set ordered {}
      foreach flop [scan_order $column $row_um] {
        if {[lsearch -exact [dict values $followers] $flop] >= 0} {
          continue
        }
        lappend ordered $flop
        if {[dict exists $followers $flop]} {
          lappend ordered [dict get $followers $flop]
        }
      }
      if {[llength $ordered] != [llength $column]} {
        error "scan.tcl: chain $scan_in ordered [llength $ordered] of [llength $column] flops"
      }

      # Stitch QN to SI
      set previous [scan_buffer_input $scan_in]
      foreach flop $ordered {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
      }

      # Last flop to scan_out, in place of the RTL's tie cell
      set last [lindex $ordered end]
      scan_drive_port $scan_out $previous $last

      puts "scan.tcl: chain $scan_in -> $scan_out on $clock, [llength $ordered] flops"
    }
  }
}
