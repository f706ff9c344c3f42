# ---------------------------------------------------------------------------
# report.tcl
# Timing, congestion, cells and picture of a placed level
# ---------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc

set report $::env(REPORT_FILE)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set out    [open $report w]

proc section {out title} {
  puts $out ""
  puts $out "# [string repeat - 72]"
  puts $out "# $title"
  puts $out "# [string repeat - 72]"
}

# ---------------------------------------------------------------------------
# Cells and utilization
# ---------------------------------------------------------------------------
set counts [dict create total 0 flops 0 scan_flops 0 clock_gates 0 taps 0 buffers 0 \
  fill 0 macros 0 LVT 0 RVT 0 SLVT 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    dict incr counts fill
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts total
  switch -glob $name {
    SDFH*   { dict incr counts flops; dict incr counts scan_flops }
    DFF*    { dict incr counts flops }
    ICG*    { dict incr counts clock_gates }
    BUF*    { dict incr counts buffers }
  }
  switch -glob $name {
    *_75t_SL { dict incr counts SLVT }
    *_75t_L  { dict incr counts LVT }
    *_75t_R  { dict incr counts RVT }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]

section $out "Cells and utilization"
dict for {key value} $counts {
  puts $out [format "%-28s %8d" $key $value]
}
puts $out [format "%-28s %8.1f %%" slvt_share [expr {100.0 * [dict get $counts SLVT] / [dict get $counts total]}]]
puts $out [format "%-28s %8.1f x %.1f um" die [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $out [format "%-28s %8.1f x %.1f um" core [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $out [format "%-28s %8.1f um2" cell_area $cell_area]
puts $out [format "%-28s %8.1f um2" macro_area $macro_area]
puts $out [format "%-28s %8.1f %%" utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------
# After the tree the committed constraints are read again, as sign-off reads
# them, and a routed stage is timed on its extracted parasitics, read once
# for each corner.
set stage $::env(REPORT_STAGE)
set spef  $::env(RESULTS_DIR)/$stage.spef
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}
if {[file exists $spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

section $out "Timing, $parasitics"
foreach corner {slow fast} {
  puts $out [format "%-28s %10.1f ps" "worst setup slack $corner" [sta::worst_slack -corner $corner -max]]
  puts $out [format "%-28s %10.1f ps" "worst hold slack $corner" [sta::worst_slack -corner $corner -min]]
}
puts $out [format "%-28s %10.1f ps" "setup tns" [sta::total_negative_slack -max]]
puts $out [format "%-28s %10.1f ps" "hold tns" [sta::total_negative_slack -min]]
close $out

if {$stage ne "3_place"} {
  set out [open $report a]
  section $out "Clock skew and latency, slow corner"
  close $out
  report_clock_skew -setup -scenes slow -digits 1 >> $report
  report_clock_latency -scenes slow -digits 1 >> $report
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set out [open $report a]
  section $out "Worst setup paths to $name, slow corner"
  close $out
  report_checks -path_delay max -scenes slow -path_group $name \
    -group_path_count 3 -format end >> $report
  report_checks -path_delay max -scenes slow -path_group $name \
    -fields {slew cap fanout} -digits 1 >> $report
}

set out [open $report a]
section $out "Worst setup paths under exceptions, slow corner"
close $out
report_checks -path_delay max -scenes slow -path_group [list {path delay}] \
  -group_path_count 3 -format end >> $report

set out [open $report a]
section $out "Worst hold paths, fast corner"
close $out
report_checks -path_delay min -scenes fast -group_path_count 3 -format end >> $report

# ---------------------------------------------------------------------------
# Congestion from a global route estimate
# ---------------------------------------------------------------------------
if {![file exists $spef]} {
  source $::env(FASTROUTE_TCL)
  set congestion $::env(REPORT_DIR)/congestion.rpt
  global_route -allow_congestion -congestion_report_file $congestion -verbose
  estimate_parasitics -global_routing

  set out [open $report a]
  section $out "Timing, global route parasitics"
  foreach corner {slow fast} {
    puts $out [format "%-28s %10.1f ps" "worst setup slack $corner" [sta::worst_slack -corner $corner -max]]
    puts $out [format "%-28s %10.1f ps" "worst hold slack $corner" [sta::worst_slack -corner $corner -min]]
  }
  puts $out [format "%-28s %10.1f ps" "setup tns" [sta::total_negative_slack -max]]
  section $out "Worst setup paths, global route parasitics, slow corner"
  close $out
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $report
  report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 >> $report
}

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------
# The picture needs the layout viewer, which runs headless here. Cells,
# pins and macros only, 300 to 600 pixels across, to stay under 200 KB.
# Cells are below a pixel at the top, which shows their density instead.
set die_um [expr {max([$die dx], [$die dy]) / double($dbu)}]
set pixels [expr {max(300.0, min(600.0, $die_um))}]
set resolution [format %.3f [expr {$die_um / $pixels}]]
set density [expr {[dict get $counts macros] > 0}]
gui::show [subst {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible $density
  gui::fit
  save_image -resolution $resolution $::env(REPORT_IMAGE)
}] false
