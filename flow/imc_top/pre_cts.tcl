# ---------------------------------------------------------------------------
# pre_cts.tcl
# Top clock tree set-up: wire model, SRAM clock pins
# ---------------------------------------------------------------------------
# The platform's clock wire model is 51 ohm/um. The trunk is built on M5,
# which has 19, and with the stock model the builder overbuffers the trunk.
set_wire_rc -clock -layer M5

# Each SRAM's clock comes through its own gate. The builder would put the
# SRAMs on the partitions' macro tree, which clocked them about 150 ps
# ahead of their flops, so the gates' clock pins are taken off here and
# joined to the register tree in post_cts.tcl. The kit's smallest gate
# drives the SRAM pin (25 fF) with about 228 ps of transition at TT, so
# each gate becomes the strongest gate, about 33 ps there.
set sram_gate_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
set ::sram_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} {
    continue
  }
  set gate ""
  foreach term [[[$inst findITerm clk] getNet] getITerms] {
    if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
      set gate [$term getInst]
    }
  }
  if {$gate eq ""} {
    error "pre_cts.tcl: [$inst getName] has no clock gate at its clock pin"
  }
  $gate swapMaster $sram_gate_master
  set pin [$gate findITerm CLK]
  lappend ::sram_gates [list $gate $inst [[$pin getNet] getName]]
  $pin disconnect
}
puts "pre_cts.tcl: [llength $::sram_gates] SRAM clock gates taken off the tree"

# ---------------------------------------------------------------------------
# Clock gate clones
# ---------------------------------------------------------------------------
# Placement spreads some gated registers over 170 um, and the builder then
# drives far leaves through long wires (151 ps of slew at TT). A gate whose
# registers span more than one tile gets a clone for each further tile of
# GATE_TILE_UM, beside that tile's registers, with the same inputs.
set gate_tile_um 45.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set tiles [dict create]
  foreach term [$output getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    lassign [[$term getInst] getLocation] x y
    set key [list [expr {int($x / ($gate_tile_um * $dbu))}] [expr {int($y / ($gate_tile_um * $dbu))}]]
    dict lappend tiles $key $term
  }
  if {[dict size $tiles] < 2} {
    continue
  }

  set first 1
  foreach key [dict keys $tiles] {
    set terms [dict get $tiles $key]
    set sum_x 0
    set sum_y 0
    foreach term $terms {
      lassign [[$term getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $terms]}]
    set y [expr {$sum_y / [llength $terms]}]
    if {$first} {
      $gate setLocation $x $y
      set first 0
      continue
    }
    set name "[$gate getName]_clone_[incr clones]"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      set input [[$gate findITerm $pin] getNet]
      if {$input ne "NULL"} {
        [$clone findITerm $pin] connect $input
      }
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach term $terms {
      $term disconnect
      $term connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
  }
}
detailed_placement
puts "pre_cts.tcl: $clones clock gate clones"
