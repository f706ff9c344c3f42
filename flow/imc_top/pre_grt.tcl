# ---------------------------------------------------------------------------
# pre_grt.tcl
# Hold cells and the partitions' early derate for repair
# ---------------------------------------------------------------------------
# The kit's delay cells fix a hold miss with one cell where buffers take
# two. The platform's *xp* pattern bars them, and the global route step
# reads the list again before its repair, so the pattern is written out
# here without them.
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  if {$pattern ne "*xp*_ASAP7*"} {
    lappend dont_use $pattern
    continue
  }
  foreach cell [get_lib_cells $pattern] {
    set name [get_name $cell]
    if {![string match HB*xp67_ASAP7_75t_* $name]} {
      lappend dont_use $name
    }
  }
}
set ::env(DONT_USE_CELLS) [lsort -unique $dont_use]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]

# The repair on global route parasitics aims further under the transition
# limit than the placement's: detailed routing read up to 1.5 times the
# global route's estimate on the long nets of release 1.4's top
set ::env(SLEW_MARGIN) $::env(ROUTE_SLEW_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(ROUTE_HOLD_MARGIN)

# The repairs run in post_grt.tcl, where only their own cells are legalised
set ::env(SKIP_INCREMENTAL_REPAIR) 1

source $::env(LEVEL_DIR)/partition_derate.tcl
