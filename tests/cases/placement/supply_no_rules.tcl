# ---------------------------------------------------------------------------
# supply_no_rules.tcl
# Supply connection rules removed from the database
# ---------------------------------------------------------------------------
# The placement's repair buffers are then open with nothing to join them.
read_db $::env(CASE_IN)
set block [ord::get_db_block]

foreach rule [$block getGlobalConnects] {
    odb::dbGlobalConnect_destroy $rule
}
puts "rules left: [llength [$block getGlobalConnects]]"

write_db $::env(CASE_OUT)
