# ---------------------------------------------------------------------------
# clock_tree.tcl
# Clock insertion and skew at every register
# ---------------------------------------------------------------------------
set failed [catch {
    source [file join [file dirname [info script]] hierarchy.tcl]

    # The specification's limits, in ps, and the implementation's target
    # for the core skew across the hierarchy, which keeps 15 ps of the
    # bar for late fixes that move a clock buffer
    set limits [apply_limits {
        core_insertion_ps      600
        core_skew_ps           100
        core_skew_target_ps    85
        core_partition_skew_ps 80
        rx_insertion_ps        350
        rx_skew_ps             80
    }]
    set core_skew_bar [expr {min([dict get $limits core_skew_ps], [dict get $limits core_skew_target_ps])}]

    # Latency of each register clock pin, {late early} by group
    # Latency counts from the register's active edge at the clock's source
    # pin. Insertion and skew are taken from the late latencies, so the
    # derate counts once. The skew with OCV (latest late less earliest
    # early) is listed beside it and not judged. A clock that is not
    # defined, or reaches no register, gives no group.
    # SRAM clock pins are leaves of the core tree like the registers. The
    # gates in front of them are early by their own delay, so their clock
    # pins are left to the clock-gating checks. all_registers already lists
    # the SRAM pins that core_clk reaches, so the two lists are merged to
    # count each pin once, and a pin that core_clk misses stops the check.
    proc sram_clock_pins {} {
        set srams [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]
        return [get_pins -quiet -of_objects $srams -filter "lib_pin_name == clk"]
    }

    proc latencies {clock group_of} {
        set found {}
        if {![llength [get_clocks -quiet $clock]]} {
            return $found
        }
        foreach edge {rise fall} {
            set pins [all_registers -${edge}_clock $clock -clock_pins]
            if {$clock eq "core_clk" && $edge eq "rise"} {
                set pins [lsort -unique [concat $pins [sram_clock_pins]]]
            }
            foreach pin $pins {
                set late  [clock_arrival $pin $clock max $edge]
                set early [clock_arrival $pin $clock min $edge]
                if {$late eq "" || $early eq ""} {
                    error "$clock has no arrival at [get_full_name $pin]"
                }
                dict lappend found [$group_of [get_full_name $pin]] [list $late $early]
            }
        }
        return $found
    }

    proc whole {pin} {
        return all
    }

    set rows {}
    set notes {}
    set failures 0

    # A group without sinks fails, and so does a stray group, which the
    # clock must not reach
    proc row {clock group latencies insertion_limit skew_limit {stray 0}} {
        if {![llength $latencies]} {
            incr ::failures
            if {![llength [get_clocks -quiet $clock]]} {
                lappend ::notes "$clock is not defined"
            } else {
                lappend ::notes "$clock reaches no register of $group"
            }
            lappend ::rows [list $clock $group 0 - - - - $insertion_limit $skew_limit FAIL]
            return
        }
        set late  [lmap pair $latencies {lindex $pair 0}]
        set early [lmap pair $latencies {lindex $pair 1}]
        set low  [tcl::mathfunc::min {*}$late]
        set high [tcl::mathfunc::max {*}$late]
        set skew [expr {$high - $low}]
        set ocv_skew [expr {$high - [tcl::mathfunc::min {*}$early]}]
        set result pass
        if {$insertion_limit ne "-" && $high >= $insertion_limit} {
            set result FAIL
        }
        if {$skew_limit ne "-" && $skew > $skew_limit} {
            set result FAIL
        }
        if {$stray} {
            set result FAIL
            lappend ::notes "$clock reaches [llength $late] registers of $group, outside its own partition"
        }
        if {$result eq "FAIL"} {
            incr ::failures
        }
        lappend ::rows [list $clock $group [llength $late] \
            [format %.1f $low] [format %.1f $high] [format %.1f $skew] \
            [format %.1f $ocv_skew] $insertion_limit $skew_limit $result]
    }

    proc sinks {found group} {
        if {[dict exists $found $group]} {
            return [dict get $found $group]
        }
        return {}
    }

    # Core clock
    set core [latencies core_clk partition_of]
    set every [concat {*}[dict values $core]]
    if {$level eq "imc_top"} {
        row core_clk all $every [dict get $limits core_insertion_ps] [format %g $core_skew_bar]
        foreach group [concat top [lmap lane $lanes {string cat u_lane $lane}]] {
            set skew_limit [expr {$group eq "top" ? "-" : [dict get $limits core_partition_skew_ps]}]
            row core_clk $group [sinks $core $group] - $skew_limit
        }
    } else {
        row core_clk partition $every [dict get $limits core_insertion_ps] [dict get $limits core_partition_skew_ps]
    }

    # Lane clocks
    # At the top each rx<n>_clk is judged in its own partition, and a
    # register it clocks anywhere else fails the check.
    set rx_insertion [dict get $limits rx_insertion_ps]
    set rx_skew      [dict get $limits rx_skew_ps]
    if {$level eq "imc_top"} {
        foreach lane $lanes {
            set clock rx${lane}_clk
            set found [latencies $clock partition_of]
            row $clock u_lane$lane [sinks $found u_lane$lane] $rx_insertion $rx_skew
            foreach group [lsort [dict keys $found]] {
                if {$group ne "u_lane$lane"} {
                    row $clock $group [dict get $found $group] $rx_insertion $rx_skew 1
                }
            }
        }
    } else {
        row rx_clk all [concat {*}[dict values [latencies rx_clk whole]]] $rx_insertion $rx_skew
    }

    # SRAM clock pins
    set sram_rows {}
    if {$level eq "imc_top"} {
        foreach pin [sram_clock_pins] {
            set late  [clock_arrival $pin core_clk max rise]
            set early [clock_arrival $pin core_clk min rise]
            if {$late eq "" || $early eq ""} {
                error "core_clk has no arrival at [get_full_name $pin]"
            }
            lappend sram_rows [list [get_full_name $pin] [format %.1f $late] [format %.1f $early]]
        }
    }

    # Table
    set format "%-9s %-9s %6s %8s %8s %7s %7s %10s %6s  %s"
    say ""
    say "latency in ps from the source pin, late; insertion is the maximum, which must be under its limit"
    if {$level eq "imc_top"} {
        say "core_clk skew across the hierarchy is held to the target of [dict get $limits core_skew_target_ps] ps, inside the specification's [dict get $limits core_skew_ps] ps"
    }
    say_table $format {clock group sinks min max skew "OCV skew" insertion skew result} \
        {----- ----- ----- --- --- ---- -------- limit limit ------} $rows
    if {[llength $sram_rows]} {
        say ""
        say "SRAM clock pins, core_clk latency in ps from the source pin (in the top group above)"
        say_table "%-52s %8s %8s" {pin late early} {--- ---- -----} [lsort -index 0 $sram_rows]
    }
    foreach note $notes {
        say "FAIL: $note"
    }
    expr {$failures == 0 ? "PASS" : "FAIL"}
} outcome]

finish CLOCK_TREE $failed $outcome
