# ---------------------------------------------------------------------------
# floorplan.tcl
# Top outline, partitions, SRAMs and pins
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc master_size {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap {value grid} {
  return [expr {$grid * round($value / $grid)}]
}

proc snap_up {value grid} {
  return [expr {$grid * ceil($value / $grid - 1e-9)}]
}

# ---------------------------------------------------------------------------
# Core from the synthesized area
# ---------------------------------------------------------------------------
# Utilization counts cells, taps, SRAMs and partition outlines over the core.
# Standard cells get the scan flops' extra area and CORE_GROWTH for repair,
# the tree and hold buffers, as in the partition.
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [master_size $master] width height
  set area [expr {$width * $height}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    lassign [master_size [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]] scan_width scan_height
    set scan_area [expr {$scan_area + $scan_width * $scan_height - $area}]
  }
}
set core_area [expr {(($cell_area + $scan_area) * $::env(CORE_GROWTH) + $macro_area) \
  / ($::env(CORE_UTIL_PCT) / 100.0)}]

# Three times as wide as tall, on a 1.728 um grid in x and 2.16 um in y
# (track pitches and row pairs line up on both)
set x_grid 1.728
set y_grid 2.16
set core_width  [snap_up [expr {sqrt(3.0 * $core_area)}] $x_grid]
set core_height [snap_up [expr {$core_area / $core_width}] $y_grid]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
set partitions {}
set coef_srams [dict create]
set block_srams {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "imc_lane"} {
    lappend partitions $inst
  } elseif {$master_name eq "fakeram_256x128"} {
    if {![regexp {g_phase\\?\[(\d)\\?\]} $name -> phase]} {
      error "floorplan.tcl: no phase in SRAM name $name"
    }
    dict set coef_srams $phase $inst
  } elseif {$master_name eq "fakeram_256x64"} {
    lappend block_srams $inst
  }
}
if {[llength $partitions] != 8 || [dict size $coef_srams] != 8 || [llength $block_srams] != 2} {
  error "floorplan.tcl: found [llength $partitions] partitions, [dict size $coef_srams] coefficient and [llength $block_srams] block SRAMs"
}
set partitions  [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set block_srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $block_srams]

lassign [master_size [[lindex $partitions 0] getMaster]] lane_width lane_height
lassign [master_size [[dict get $coef_srams 0] getMaster]] coef_width coef_height
lassign [master_size [[lindex $block_srams 0] getMaster]] block_width block_height

# The row of partitions must fit with channels of at most PARTITION_CHANNEL_UM,
# and above it a channel for the broadcast trunk below the SRAMs.
set trunk_um 12.0
set halo_um  2.16
set core_width  [expr {max($core_width, [snap_up [expr {8 * $lane_width + 9 * 4.0}] $x_grid])}]
set core_height [expr {max($core_height, [snap_up [expr {$lane_height + $trunk_um + $coef_height + 2 * $halo_um}] $y_grid])}]
set channel [expr {$x_grid * floor(min($::env(PARTITION_CHANNEL_UM), ($core_width - 8 * $lane_width) / 9.0) / $x_grid)}]

set margin_x [expr {2 * $x_grid}]
set margin_y $y_grid
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_top   [expr {$margin_y + $core_height}]

puts [format "Floorplan: cells %.0f um2, scan %.0f um2, macros %.0f um2, core %.2f x %.2f um, channels %.3f um" \
  $cell_area $scan_area $macro_area $core_width $core_height $channel]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] $core_top] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Partitions in one row against the south edge, lane 0 at the west
set row_width [expr {8 * $lane_width + 7 * $channel}]
set row_x [snap [expr {$margin_x + ($core_width - $row_width) / 2}] $x_grid]
set lane_x {}
for {set lane 0} {$lane < 8} {incr lane} {
  set x [expr {$row_x + $lane * ($lane_width + $channel)}]
  lappend lane_x $x
  place_macro -macro_name [[lindex $partitions $lane] getName] \
    -location [list $x $margin_y] -orientation R0
}

# Coefficient SRAM p against the north edge above partition p. The pins
# (one long edge) face the middle of the die, where that column's slice,
# loader and output registers sit: mirrored in the west half.
set sram_y [snap [expr {$core_top - $coef_height}] $y_grid]
if {$sram_y + $coef_height > $core_top} {
  set sram_y [expr {$sram_y - $y_grid}]
}
set column_logic [dict create]
for {set phase 0} {$phase < 8} {incr phase} {
  set x [lindex $lane_x $phase]
  if {$phase < 4} {
    set orientation MY
    dict set column_logic $phase [list [expr {$x + $coef_width + $halo_um}] [expr {$x + $lane_width}]]
  } else {
    set x [snap [expr {$x + $lane_width - $coef_width}] $x_grid]
    set orientation R0
    dict set column_logic $phase [list $x [expr {$x - $lane_width + $coef_width - $halo_um}]]
  }
  place_macro -macro_name [[dict get $coef_srams $phase] getName] \
    -location [list $x $sram_y] -orientation $orientation
}

# Block SRAMs either side of the north centre, pins facing the gap where
# the estimator and core_clk sit
set centre [expr {$die_width / 2}]
set gap_um 12.0
set block_y [snap [expr {$core_top - $block_height}] $y_grid]
if {$block_y + $block_height > $core_top} {
  set block_y [expr {$block_y - $y_grid}]
}
place_macro -macro_name [[lindex $block_srams 0] getName] \
  -location [list [snap [expr {$centre - $gap_um / 2 - $block_width}] $x_grid] $block_y] -orientation MY
place_macro -macro_name [[lindex $block_srams 1] getName] \
  -location [list [snap [expr {$centre + $gap_um / 2}] $x_grid] $block_y] -orientation R0

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
proc place_edge_pins {ports layer edge from to} {
  set count [llength $ports]
  set step [expr {($to - $from) / ($count + 1)}]
  set position [expr {$from + $step}]
  foreach port $ports {
    if {$edge eq "west"} {
      set location [list 0 $position]
      set size {0.4 0.024}
    } else {
      set location [list $position $edge]
      set size {0.024 0.4}
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_name $port]
    }
    if {[llength $matched] == 0} {
      error "floorplan.tcl: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

set placed {}

# Lane and partition scan pins straight below the partition pin they feed.
# The top's own scan ports are tied low before stitching, and the tie net
# can also reach a partition's scan input, so a port is placed only beside
# a partition pin of its own kind.
set south_ports [ports_in_order {rx* scan_in* scan_out*}]
foreach port $south_ports {
  set net [[$block findBTerm $port] getNet]
  regsub {\[.*} $port "" port_kind
  set lane_pin ""
  foreach iterm [$net getITerms] {
    set lane_port [[$iterm getMTerm] getName]
    if {[[[$iterm getInst] getMaster] getName] eq "imc_lane"
        && ([string match rx* $port_kind] || [string match $port_kind* $lane_port])} {
      set lane_pin $iterm
    }
  }
  if {$lane_pin eq ""} {
    continue
  }
  set x [expr {[[$lane_pin getBBox] xCenter] / double($dbu)}]
  place_pin -pin_name $port -layer M5 -location [list $x 0] -pin_size {0.024 0.4} \
    -force_to_die_boundary
  lappend placed $port
}

# Acquisition outputs of phase p above the logic of column p
for {set phase 0} {$phase < 8} {incr phase} {
  set ports {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend ports "acq_data\[[expr {16 * $phase + $bit}]\]"
  }
  lappend ports "acq_overrange\[$phase\]"
  lassign [dict get $column_logic $phase] from to
  set lane_west [lindex $lane_x $phase]
  set low [expr {max(min($from, $to), $lane_west)}]
  set high [expr {min(max($from, $to), $lane_west + $lane_width)}]
  place_edge_pins $ports M5 $die_height $low $high
  lappend placed {*}$ports
}

# Core clock and the record interface in the gap at the north centre
place_pin -pin_name core_clk -layer M5 -location [list $centre $die_height] \
  -pin_size {0.024 0.4} -force_to_die_boundary
set centre_ports [ports_in_order {core_rst_n acq_valid acq_record_active}]
place_edge_pins [lrange $centre_ports 0 0] M5 $die_height [expr {$centre - $gap_um / 2}] $centre
place_edge_pins [lrange $centre_ports 1 end] M5 $die_height $centre [expr {$centre + $gap_um / 2}]
lappend placed core_clk {*}$centre_ports

# AHB, interrupt and the top's scan pins on the west edge, beside the
# register file at the west end of the north band
set west_ports {}
foreach port [ports_in_order {*}] {
  if {[lsearch -exact $placed $port] < 0} {
    lappend west_ports $port
  }
}
place_edge_pins $west_ports M4 west [expr {$margin_y + $lane_height}] [expr {$die_height - $margin_y}]
lappend placed {*}$west_ports

foreach port $west_ports {
  if {![string match {h*} $port] && ![string match irq $port] && ![string match scan_* $port] && $port ne "test_mode"} {
    error "floorplan.tcl: port $port has no side"
  }
}
puts "floorplan.tcl: [llength $placed] pins, [llength $west_ports] on the west edge"
