# ---------------------------------------------------------------------------
# grid_cut.tcl
# VDD straps and vias removed, leaving the rails apart
# ---------------------------------------------------------------------------
read_db $::env(CASE_IN)
set block [ord::get_db_block]

set removed 0
foreach wire [[$block findNet VDD] getSWires] {
    foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni {M1 M2}} {
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}
puts "VDD straps and vias removed: $removed"

write_db $::env(CASE_OUT)
