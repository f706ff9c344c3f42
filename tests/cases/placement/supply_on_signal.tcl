# ---------------------------------------------------------------------------
# supply_on_signal.tcl
# A tap cell's VDD pin moved onto a signal net
# ---------------------------------------------------------------------------
read_db $::env(CASE_IN)
set block [ord::get_db_block]

set tap [lindex [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getType] eq "CORE_WELLTAP" ? $inst : [continue]}
}] 0]
set pin [$tap findITerm VDD]
$pin disconnect
$pin connect [odb::dbNet_create $block stray_supply]
puts "[$tap getName]/VDD on stray_supply"

write_db $::env(CASE_OUT)
