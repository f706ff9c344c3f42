# ---------------------------------------------------------------------------
# cell_overlap.tcl
# One logic cell moved onto its neighbour
# ---------------------------------------------------------------------------
read_db $::env(CASE_IN)
set block [ord::get_db_block]

set logic [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getType] eq "CORE" ? $inst : [continue]}
}]
set moved    [lindex $logic 0]
set occupied [lindex $logic 1]
$moved setOrient [$occupied getOrient]
$moved setLocation {*}[$occupied getLocation]
puts "[$moved getName] placed on [$occupied getName]"

write_db $::env(CASE_OUT)
