# ---------------------------------------------------------------------------
# flat_timing.tcl
# Setup and hold of the whole hierarchy, flat
# ---------------------------------------------------------------------------
set failed [catch {
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    source [file join [file dirname [info script]] hierarchy.tcl]

    # Constraint checks
    # An unclocked register, a loop or a register on two clocks leaves paths
    # untimed, so it fails. Endpoints without a check are expected (scan
    # inputs in func, functional inputs of scan flops in shift) and are
    # listed in the report.
    foreach flag {-no_clock -loops -multiple_clock -generated_clocks -unconstrained_endpoints} {
        sta::redirect_string_begin
        check_setup -verbose $flag
        set messages [string trim [sta::redirect_string_end]]
        if {$messages eq ""} {
            continue
        }
        puts $report $messages
        if {$flag ne "-unconstrained_endpoints"} {
            error "check_setup $flag:\n[join [lrange [split $messages \n] 0 9] \n]"
        }
        if {![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $messages -> unconstrained]} {
            error "cannot read the check_setup report: [lindex [split $messages \n] 0]"
        }
        say "endpoints without a timing check: $unconstrained"
    }

    # Worst paths
    foreach side {max min} {
        puts $report ""
        sta::redirect_string_begin
        report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1
        puts $report [sta::redirect_string_end]
    }

    # Slack table
    set rows {}
    set failures 0
    foreach {check side} {setup max hold min} {
        set worst [ps [sta::worst_slack_cmd $side]]
        set total [ps [sta::total_negative_slack_cmd $side]]
        set count [sta::endpoint_violation_count $side]
        # sta gives a huge slack where no path is constrained
        if {![string is double -strict $worst] || abs($worst) > 1e6
                || ![string is integer -strict $count]} {
            error "no constrained $check path"
        }
        set result pass
        if {$worst < 0} {
            set result FAIL
            incr failures
        }
        lappend rows [list $check [format %.1f $worst] [format %.1f $total] $count $result]
    }

    # Transitions against the cells' own limits, inside the partitions too,
    # which the top's sign-off reads only through their views
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    puts $report $text
    set slew_count [regexp -all -line {\(VIOLATED\)$} $text]
    set slew_worst 0.0
    foreach {line slack} [regexp -all -inline -line {^\S+\s+[0-9.]+\s+[0-9.]+\s+(-[0-9.]+) \(VIOLATED\)$} $text] {
        set slew_worst [expr {min($slew_worst, $slack)}]
    }
    if {[llength [regexp -all -inline -line {^\S+\s+[0-9.]+\s+[0-9.]+\s+(-[0-9.]+) \(VIOLATED\)$} $text]] != 2 * $slew_count} {
        error "cannot read the max_slew report"
    }
    set result pass
    if {$slew_count > 0} {
        set result FAIL
        incr failures
    }
    lappend rows [list slew [format %.1f $slew_worst] - $slew_count $result]

    set format "%-6s %10s %12s %10s  %s"
    say ""
    say "slack in ps, recovery and removal included; slew is the worst transition slack against\nthe cells' limits; worst paths and pins in [file tail $::env(CHECK_REPORT)]"
    say_table $format {check worst total violators result} \
        {----- ----- ----- --------- ------} $rows
    expr {$failures == 0 ? "PASS" : "FAIL"}
} outcome]

finish FLAT_TIMING $failed $outcome
