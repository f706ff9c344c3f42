# ---------------------------------------------------------------------------
# eco_record.tcl
# Clock arrivals and named paths of one top database
# ---------------------------------------------------------------------------
# Read flat like the other timing checks, once for the database before an
# ECO and once after it. The report receives tab-separated lines that
# checks/eco_compare.py sets side by side.
set failed [catch {
    source [file join [file dirname [info script]] hierarchy.tcl]
    set side [expr {$::env(CHECK_CORNER) eq "slow" ? "max" : "min"}]

    # Core clock at each register and macro clock pin of the top
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        set name [get_full_name $pin]
        if {[string match u_lane* $name]} {
            continue
        }
        set arrival [clock_arrival $pin core_clk $side rise]
        if {$arrival eq ""} {
            continue
        }
        puts $::report [format "arrival\t%s\t%.2f" $name $arrival]
        incr count
    }
    if {!$count} {
        error "no register of the top is clocked by core_clk"
    }

    # The worst of the path ends found; a spare's input tied low has no
    # path before the ECO
    proc path_line {label ends} {
        set worst ""
        foreach end $ends {
            if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
                set worst $end
            }
        }
        if {$worst eq ""} {
            return [format "path\t%s\tnone\tnone\tnone" $label]
        }
        return [format "path\t%s\t%.2f\t%s\t%s" $label [get_property $worst slack] \
            [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
    puts $::report [path_line worst [find_timing_paths -path_delay $side]]
    foreach {label pin} $::env(CHECK_ECO_ENDPOINTS) {
        puts $::report [path_line $label [find_timing_paths -path_delay $side -to [get_pins $pin]]]
    }
    foreach {label port} $::env(CHECK_ECO_PORTS) {
        set object [get_ports $port]
        if {[get_property $object direction] eq "input"} {
            puts $::report [path_line $label [find_timing_paths -path_delay $side -from $object]]
        } else {
            puts $::report [path_line $label [find_timing_paths -path_delay $side -to $object]]
        }
    }
    say "eco_record.tcl: $count clock pins of the top written"
    set outcome PASS
} message]
finish ECO_RECORD $failed $message
