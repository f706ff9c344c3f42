# ---------------------------------------------------------------------------
# macro_loose.tcl
# An SRAM left movable across the core's east edge
# ---------------------------------------------------------------------------
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
read_lef $flow_home/platforms/asap7/lef/fakeram_256x64.lef

set master [[ord::get_db] findMaster fakeram_256x64]
set sram [odb::dbInst_create $block $master u_stray_sram]
set core [$block getCoreArea]
$sram setOrient R0
$sram setLocation [expr {[$core xMax] - [$master getWidth] / 2}] [$core yMin]
$sram setPlacementStatus PLACED
puts "[$sram getName] at [$sram getLocation], [$sram getPlacementStatus]"

write_db $::env(CASE_OUT)
