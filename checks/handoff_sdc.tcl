# ---------------------------------------------------------------------------
# handoff_sdc.tcl
# Times a hand-off SDC against the sign-off figures
# ---------------------------------------------------------------------------
# Run by handoff_sdc.sh in sta, once per mode and corner, with the inputs
# in the CHECK_* variables.
source [file join [file dirname [info script]] common.tcl]

# Two differences are allowed for. Sign-off times on its own extraction,
# which adds via resistance to the flow's SPEF that is handed off. And
# where a corner alone chose another reference register, the file's
# single pin moves that corner's port paths by that register's difference
# in early or late arrival, which standalone.tcl lists in the file. On the
# release 1.1 build of 7900161 no listed path was more than 0.1 ps apart
# at the partition and 2.8 ps at the top, where the core_clk register of
# the file lies up to 2.76 ps from the SS corner's own. 3 ps is under
# the smallest value of the constraints, the 10 ps hold uncertainty, so a
# constraint lost or changed on a listed path shows.
set tolerance_ps 3.0

set signoff_corners {slow SS fast FF}

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# {group {slack ...}} of a report_checks text, in its own time unit, each
# group's slacks in the order listed
proc group_slacks {text source} {
    set groups {}
    set group ""
    set endpoint ""
    foreach line [split $text "\n"] {
        if {[regexp {^Endpoint: (\S+)} $line -> endpoint]} {
            set group ""
        } elseif {[regexp {^Path Group: (.+)$} $line -> group]} {
        } elseif {[regexp {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
            if {$endpoint eq "" || $group eq ""} {
                error "$source: a slack without its endpoint or path group"
            }
            dict lappend groups $group $slack
            set endpoint ""
        }
    }
    if {$endpoint ne ""} {
        error "$source: the path to $endpoint has no slack"
    }
    return $groups
}

proc report_text {side} {
    sta::redirect_string_begin
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 4
    return [sta::redirect_string_end]
}

set failed [catch {
    set level  [require_env CHECK_LEVEL]
    set mode   [require_env CHECK_MODE]
    set corner [require_env CHECK_CORNER]
    set sdc    [require_file [require_env CHECK_SDC]]
    set report [open [require_env CHECK_REPORT] w]
    puts "level $level, mode $mode, corner $corner, $sdc"

    # The file must stand alone
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set number 0
    foreach line [split $text "\n"] {
        incr number
        if {[regexp {^\s*#} $line]} {
            continue
        }
        if {[regexp {\m(source|at_mean_arrival|SIGNOFF_MODE|FLOW_SCAN_FREE|SDC_VIEWS)\M|\menv\(} $line -> word]} {
            error "$sdc:$number: the file reads '$word'"
        }
    }

    # Design, with the kit's warning on timing groups of output pins left
    # out as sign-off leaves it
    suppress_msg 1212
    foreach library [require_env CHECK_LIBERTY] {
        read_liberty [require_file $library]
    }
    read_verilog [require_file [require_env CHECK_NETLIST]]
    if {![link_design $level]} {
        error "link_design $level failed"
    }
    set black_boxes {}
    foreach instance [get_cells *] {
        if {[$instance liberty_cell] eq "NULL"} {
            lappend black_boxes [get_full_name $instance]
        }
    }
    if {[llength $black_boxes]} {
        error "[llength $black_boxes] cells have no Liberty, such as [lrange $black_boxes 0 4]"
    }
    set spef [require_file [require_env CHECK_SPEF]]
    read_spef $spef

    # Constraints, with any message from the reader taken as a fault
    sta::redirect_string_begin
    set read_failed [catch {read_sdc $sdc} message]
    set messages [string trim [sta::redirect_string_end]]
    if {$read_failed} {
        error "read_sdc: $message"
    }
    if {$messages ne ""} {
        error "read_sdc:\n[join [lrange [split $messages \n] 0 9] \n]"
    }
    if {[info commands at_mean_arrival] ne ""} {
        error "the sign-off helper was loaded"
    }

    # As sign-off times: recovery, removal and clock gating checks, and the
    # parasitics read again after the loads
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    read_spef $spef

    set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
    set propagated {}
    foreach clock [all_clocks] {
        if {[$clock is_propagated]} {
            lappend propagated [get_name $clock]
        }
    }
    puts "clocks [llength $clocks], propagated [llength $propagated]: [join $clocks]"

    # Sign-off figures of this mode and corner
    package require json
    set channel [open [require_file [require_env CHECK_SIGNOFF_REPORT]]]
    set signoff [json::json2dict [read $channel]]
    close $channel
    if {![dict exists $signoff figures]} {
        error "[require_env CHECK_SIGNOFF_REPORT] has no figures"
    }
    set figures [dict get $signoff figures]

    # Sign-off must have judged the database and constraints that the file
    # came from, as its header names them
    foreach label {database constraints} {
        if {![regexp "\n#   $label +(\\S+)\n#\[^\n\]*sha256 (\[0-9a-f\]{64})" $text -> path checksum]} {
            error "$sdc names no $label with its sha256"
        }
        if {![dict exists $signoff inputs $path]} {
            error "the sign-off report lists no input $path"
        }
        if {[dict get $signoff inputs $path] ne $checksum} {
            error "sign-off judged another $path than the one that $sdc came from"
        }
    }

    set rows {}
    set misses 0
    foreach {check side} {setup max hold min} {
        set key ${check}_slack_${mode}_[dict get $signoff_corners $corner]_ns
        if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
            error "sign-off report has no figure $key"
        }
        set reference [expr {[dict get $figures $key] * 1e3}]
        set worst [ps [sta::worst_slack_cmd $side]]
        if {![string is double -strict $worst] || abs($worst) > 1e6} {
            error "no constrained $check path"
        }
        set difference [expr {$worst - $reference}]
        set result pass
        if {abs($difference) > $tolerance_ps} {
            set result FAIL
            incr misses
        }
        lappend rows [list $level $mode [dict get $signoff_corners $corner] $check \
                          [format %.1f $worst] [format %.1f $reference] [format %+.1f $difference] \
                          $tolerance_ps $result]
    }
    set format "%-12s %-6s %-6s %-6s %10s %10s %11s %10s  %s"
    foreach row [list {level mode corner check generated sign-off difference tolerance result} {*}$rows] {
        puts [format $format {*}$row]
        puts $report [format $format {*}$row]
    }

    # The worst paths of each path group, as sign-off listed them. The
    # slacks are compared in order of size, so endpoints that trade places
    # within the tolerance still match.
    set timing [file join [require_env CHECK_SIGNOFF_TIMING] $mode [dict get $signoff_corners $corner]]
    sta::set_cmd_units -time ns
    set group_rows {}
    foreach {check side file} {setup max setup.rpt hold min hold.rpt} {
        set channel [open [require_file [file join $timing $file]]]
        set listed [group_slacks [read $channel] [file join $timing $file]]
        close $channel
        if {![dict size $listed]} {
            error "[file join $timing $file] lists no path"
        }
        set text [report_text $side]
        puts $report $text
        set found [group_slacks $text "the $check report of $sdc"]
        foreach group [lsort -unique [concat [dict keys $listed] [dict keys $found]]] {
            set expected [expr {[dict exists $listed $group] ? [lsort -real [dict get $listed $group]] : {}}]
            set actual   [expr {[dict exists $found $group]  ? [lsort -real [dict get $found $group]]  : {}}]
            set largest 0.0
            foreach one $expected other $actual {
                if {$one ne "" && $other ne ""} {
                    set largest [expr {max($largest, abs($other - $one) * 1e3)}]
                }
            }
            set result pass
            if {$largest > $tolerance_ps || [llength $expected] != [llength $actual]} {
                set result FAIL
                incr misses
            }
            set worst_expected [expr {[llength $expected] ? [format %.1f [expr {[lindex $expected 0] * 1e3}]] : "-"}]
            set worst_actual   [expr {[llength $actual]   ? [format %.1f [expr {[lindex $actual 0] * 1e3}]]   : "-"}]
            lappend group_rows [list $check $group [llength $actual] [llength $expected] \
                                    $worst_actual $worst_expected [format %.1f $largest] $result]
        }
    }
    set format "  %-6s %-16s %5s %5s %10s %10s %9s  %s"
    foreach row [list {check "path group" paths listed generated sign-off largest result} {*}$group_rows] {
        puts [format $format {*}$row]
        puts $report [format $format {*}$row]
    }
    close $report
    expr {$misses ? "FAIL" : "PASS"}
} outcome]

if {$failed} {
    puts "ERROR: $outcome"
    puts "HANDOFF_SDC FAIL"
    exit 1
}
puts "HANDOFF_SDC $outcome"
exit [expr {$outcome eq "PASS" ? 0 : 1}]
