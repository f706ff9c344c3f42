# ---------------------------------------------------------------------------
# abstract.tcl
# LEF and one corner's timing model of a level
# ---------------------------------------------------------------------------
# Run once for each mode and corner with only that corner loaded. With several in
# one session, every model takes the slow corner's clock-to-output. The
# constraints are read with SDC_VIEWS set, which leaves out the driving
# cell that the model would otherwise count into every arc.
source $::env(SCRIPTS_DIR)/load.tcl

set stage  $::env(ABSTRACT_SOURCE)
set view_corner $::env(ABSTRACT_CORNER)
set views  $::env(WORK_HOME)/views
file mkdir $views

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics and clocks of the stage
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# The func views keep the plain name that sign-off and the handoff use. A
# flow view (FLOW_SCAN_FREE=1) is func with the test controls free, as the
# top's flow reads its own constraints: it keeps the hold checks at the
# scan inputs, which the func view drops, so that the top's repair sees
# the chains that enter the partition.
set scan_free [expr {[info exists ::env(FLOW_SCAN_FREE)] && $::env(FLOW_SCAN_FREE)}]
set view_name $::env(DESIGN_NAME)_$view_corner
if {$::env(SIGNOFF_MODE) ne "func"} {
  set view_name $::env(DESIGN_NAME)_$::env(SIGNOFF_MODE)_$view_corner
} elseif {$scan_free} {
  set view_name $::env(DESIGN_NAME)_flow_$view_corner
}
write_timing_model -library_name $view_name $views/$view_name.lib

# The model carries no transition limit, so at the next level up a pin of
# this level was the one load that neither repair nor sign-off held to
# the limit: read flat, the routed top of release 1.0 had 222 pins inside
# its partitions over 320 ps, up to 1323 ps on test_mode, while the top's
# sign-off on the views passed all but one. Each input takes the limit of
# the cells behind it (VIEW_MAX_TRANSITION, in ps), as the kit's cells
# state it on theirs.
set channel [open $views/$view_name.lib]
set text [read $channel]
close $channel
set limit "max_transition : $::env(VIEW_MAX_TRANSITION) ;"
if {[regsub -all {\n( *)direction : input;} $text "&\n\\1$limit" text] == 0} {
  error "abstract.tcl: no input pin in $view_name.lib"
}
set channel [open $views/$view_name.lib w]
puts -nonewline $channel $text
close $channel
if {$view_corner eq "slow" && $::env(SIGNOFF_MODE) eq "func" && !$scan_free} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}

# ---------------------------------------------------------------------------
# Early clock-to-output
# ---------------------------------------------------------------------------
# The timing model keeps one delay per arc, the late one, and the top reads
# it for hold too. The ratio of early to late arrival at the output drivers, with
# no derate, is written beside the model so that the top's repair can
# derate the partition's arcs to the early side.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
report_worst_slack -max
set ratio ""
foreach port [all_outputs] {
  set driver [get_pins -quiet -of_objects [get_nets -quiet [get_name $port]] -filter "direction==output"]
  if {[llength $driver] != 1} {
    continue
  }
  foreach edge {rise fall} {
    set early [get_property $driver arrival_min_$edge]
    set late [get_property $driver arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late] || $late <= 0} {
      continue
    }
    set port_ratio [expr {$early / $late}]
    if {$ratio eq "" || $port_ratio < $ratio} {
      set ratio $port_ratio
      set ratio_port [get_name $port]
    }
  }
}
if {$ratio eq ""} {
  error "abstract.tcl: no output has a clocked arrival"
}
set channel [open $views/$view_name.early w]
puts $channel [format "%.4f %s" $ratio $ratio_port]
close $channel
puts [format "abstract.tcl: early to late clock-to-output %.4f at %s" $ratio $ratio_port]
