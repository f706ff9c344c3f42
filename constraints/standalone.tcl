# ---------------------------------------------------------------------------
# standalone.tcl
# Evaluates one mode's constraints into a stand-alone SDC
# ---------------------------------------------------------------------------
# Run by standalone.sh, which sets the STANDALONE_* variables read below.
# Step measure reads the committed SDC in one corner's session of the
# routed level and records the reference pins and every endpoint's slack.
# Step write evaluates the same SDC as text, with those pins in place of
# at_mean_arrival. Step verify times the written file in the session of
# step measure.
source [file join [file dirname [info script]] .. checks common.tcl]

set step [require_env STANDALONE_STEP]
set mode [require_env SIGNOFF_MODE]
set sdc  [require_file [require_env STANDALONE_SDC]]

proc ps {seconds} {
    return [format %.4f [expr {$seconds * 1e12}]]
}

# ---------------------------------------------------------------------------
# Sessions of one corner
# ---------------------------------------------------------------------------
# The kit's Liberty has timing groups on output pins, which sign-off too
# leaves unreported
proc load_level {} {
    suppress_msg 1212
    foreach library [require_env STANDALONE_LIBERTY] {
        read_liberty [require_file $library]
    }
    if {[info exists ::env(STANDALONE_ODB)]} {
        read_db [require_file $::env(STANDALONE_ODB)]
    } else {
        read_verilog [require_file [require_env STANDALONE_NETLIST]]
        link_design [require_env STANDALONE_LEVEL]
    }
    read_spef [require_file [require_env STANDALONE_SPEF]]
}

# The checks that sign-off adds to the SDC's, and the parasitics read
# again, since a load set after them is not seen otherwise
proc time_as_signoff {} {
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    read_spef [require_env STANDALONE_SPEF]
}

# {side endpoint} slack in ps, the worst path of every timed endpoint
proc endpoint_slacks {} {
    set slacks {}
    foreach side {max min} {
        foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1000000000 -endpoint_path_count 1] {
            set key [list $side [sta::get_full_name [$end pin]]]
            set slack [expr {[$end slack] * 1e12}]
            if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
                dict set slacks $key $slack
            }
        }
    }
    return $slacks
}

# Each register's rising clock latency, midway between its early and late
# arrivals as at_mean_arrival ranks them, those two arrivals, and the mean
# over the clock's registers
proc record_clock {channel clock pin_name} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {[dict size $means] != 1} {
        error "$name: expected the means of one corner, found [dict keys $means]"
    }
    set mean [lindex [dict values $means] 0]
    puts $channel [list reference $name $pin_name [ps $mean] [dict size $pins]]
    dict for {pin corners} $pins {
        set vertex [lindex [$pin vertices] 0]
        set rising [::clock_arrival::at_vertex $vertex rise 1]
        if {![dict exists $rising $name]} {
            continue
        }
        set latency [lindex [dict values [dict get $rising $name]] 0]
        set window {}
        foreach side {min max} {
            set times {}
            dict for {key time} [::clock_arrival::edges $vertex rise $side] {
                if {[lindex $key 0] eq $name && [lindex $key 2] eq "rise"} {
                    lappend times $time
                }
            }
            if {![llength $times]} {
                error "[sta::get_full_name $pin]: no $side arrival of $name"
            }
            lappend window [ps [tcl::mathfunc::$side {*}$times]]
        }
        puts $channel [list register $name [sta::get_full_name $pin] [ps $latency] {*}$window]
    }
}

if {$step eq "measure"} {
    load_level

    # As sign-off reads it: the tree is built, the mode is set in the
    # variable and the environment, and the file is sourced from the root
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE $mode
    source $sdc
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    time_as_signoff

    # at_mean_arrival keeps each pin that it chose
    set chosen {}
    foreach key [array names ::clock_arrival::chosen] {
        regexp {^([^,]+),(.*)$} $key -> clock pin_name
        if {[dict exists $chosen $clock] && [dict get $chosen $clock] ne $pin_name} {
            error "$clock: at_mean_arrival chose both [dict get $chosen $clock] and $pin_name"
        }
        dict set chosen $clock $pin_name
    }
    if {![dict size $chosen]} {
        error "$sdc chose no reference pin; is the clock tree in the database?"
    }

    # A clock that reaches no register of this level, such as a lane clock
    # at the top, has its budgets counted from the clock port
    set channel [open [require_env STANDALONE_MEASURED_FILE] w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {![dict exists $chosen $name]} {
            if {"-reference_pin" in [at_mean_arrival $name]} {
                error "$name: at_mean_arrival chose a pin only after the SDC"
            }
            puts $channel [list unreferenced $name]
        }
    }

    # The choice must stand once every constraint is read
    dict for {clock pin_name} $chosen {
        set again [at_mean_arrival $clock]
        if {[sta::get_full_name [lindex $again end]] ne $pin_name} {
            error "$clock: at_mean_arrival chose $pin_name in the SDC and [sta::get_full_name [lindex $again end]] after it"
        }
        record_clock $channel $clock $pin_name
    }
    close $channel

    set channel [open [require_env STANDALONE_ENDPOINTS] w]
    dict for {key slack} [endpoint_slacks] {
        puts $channel [list {*}$key $slack]
    }
    close $channel
    puts "standalone.tcl: [join [dict keys $chosen]] measured"
    exit 0
}

# ---------------------------------------------------------------------------
# Reference pins of the corners
# ---------------------------------------------------------------------------
# {clock {corner {pin mean registers}}} from each corner's file, and every
# register's latency and early and late arrival for the choice across
# corners
set corners {}
set references {}
set latencies {}
set windows {}
foreach {corner file} [require_env STANDALONE_MEASURED] {
    lappend corners $corner
    set channel [open [require_file $file]]
    while {[gets $channel line] >= 0} {
        switch [lindex $line 0] {
            reference {
                lassign $line -> clock pin_name mean count
                dict set references $clock $corner [list $pin_name $mean $count]
            }
            register {
                if {[llength $line] != 6} {
                    error "$file: cannot read '$line'"
                }
                lassign $line -> clock pin_name latency early late
                dict set latencies $clock $pin_name $corner $latency
                dict set windows $clock $pin_name $corner [list $early $late]
            }
            unreferenced {
                dict set references [lindex $line 1] $corner {}
            }
            default {
                error "$file: cannot read '$line'"
            }
        }
    }
    close $channel
}

# An input or output delay with a reference pin counts from the pin's late
# arrival for setup and from its early one for hold, while at_mean_arrival
# ranks registers by the midpoint of the two. Where a corner chose another
# register, the clock's port paths move by the two registers' difference
# in early or late arrival. On the top of the build of c46278d, a register
# 0.46 ps from the FF choice in midpoint was 2.53 ps from it in early
# arrival, and its hold endpoints moved by exactly that. Where the corners
# chose apart, the file therefore takes the register whose early and late
# arrivals lie least far, at its worst corner, from those of each corner's
# own choice, ties by name.

# The larger of the early and the late difference, in ps, between a
# register and the corner's own choice
proc window_distance {clock pin_name corner} {
    set chosen [lindex [dict get $::references $clock $corner] 0]
    if {$chosen eq "" || $chosen eq $pin_name} {
        return 0.0
    }
    lassign [dict get $::windows $clock $pin_name $corner] early late
    lassign [dict get $::windows $clock $chosen $corner] chosen_early chosen_late
    return [expr {max(abs($early - $chosen_early), abs($late - $chosen_late))}]
}

proc reference_pin {clock} {
    set picks {}
    foreach corner $::corners {
        if {![dict exists $::references $clock $corner]} {
            error "$clock was not measured at corner $corner"
        }
        lappend picks [lindex [dict get $::references $clock $corner] 0]
    }
    if {[llength [lsort -unique $picks]] == 1} {
        return [lindex $picks 0]
    }
    if {"" in $picks} {
        error "$clock has a reference pin at some corners only"
    }
    if {[info exists ::picked($clock)]} {
        return $::picked($clock)
    }
    set ranked {}
    dict for {pin_name by_corner} [dict get $::windows $clock] {
        if {[dict size $by_corner] != [llength $::corners]} {
            continue
        }
        set off 0
        foreach corner $::corners {
            set off [expr {max($off, [window_distance $clock $pin_name $corner])}]
        }
        lappend ranked [list $off $pin_name]
    }
    set ::picked($clock) [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    return $::picked($clock)
}

# Early and late arrival of the file's pin less those of the corner's own
# choice
proc corner_window_offsets {clock corner} {
    set chosen [lindex [dict get $::references $clock $corner] 0]
    lassign [dict get $::windows $clock [reference_pin $clock] $corner] early late
    lassign [dict get $::windows $clock $chosen $corner] chosen_early chosen_late
    return [list [expr {$early - $chosen_early}] [expr {$late - $chosen_late}]]
}

# ---------------------------------------------------------------------------
# Verify: one corner's session
# ---------------------------------------------------------------------------
# The written file alone, in the same session, must give every endpoint
# the slack that the committed file gave it. The file is read by read_sdc,
# without the helper or the mode. The timer keeps single-precision times,
# so 0.01 ps is taken as equal. Where this corner alone chose another
# reference register, the port paths of its clock move by that register's
# difference in early or late arrival (see above), and each endpoint is
# held to the larger of the two differences at this corner, plus the
# 0.01 ps.
if {$step eq "verify"} {
    set corner [require_env STANDALONE_CORNER]
    set match_ps 0.01
    dict for {clock by_corner} $references {
        if {[lindex [dict get $by_corner $corner] 0] ne [reference_pin $clock]} {
            set match_ps [expr {max($match_ps, [window_distance $clock [reference_pin $clock] $corner] + 0.01)}]
        }
    }
    load_level
    unset -nocomplain ::env(SIGNOFF_MODE)
    read_sdc [require_file [require_env STANDALONE_OUT]]
    time_as_signoff
    set written [endpoint_slacks]

    set committed {}
    set channel [open [require_file [require_env STANDALONE_ENDPOINTS]]]
    while {[gets $channel line] >= 0} {
        lassign $line side pin_name slack
        dict set committed [list $side $pin_name] $slack
    }
    close $channel

    set lines {}
    foreach {side check} {max setup min hold} {
        set count 0
        set largest 0.0
        set missing 0
        set moved 0
        dict for {key slack} $committed {
            if {[lindex $key 0] ne $side} {
                continue
            }
            incr count
            if {![dict exists $written $key]} {
                incr missing
                continue
            }
            set difference [expr {abs([dict get $written $key] - $slack)}]
            set largest [expr {max($largest, $difference)}]
            if {$difference > 0.01} {
                incr moved
            }
        }
        set extra 0
        foreach key [dict keys $written] {
            if {[lindex $key 0] eq $side && ![dict exists $committed $key]} {
                incr extra
            }
        }
        lappend lines [format "standalone.tcl: %-7s %-5s %6d endpoints, %d untimed, %d more, %d moved, by up to %.2f ps (allowed %.2f)" \
                           $corner $check $count $missing $extra $moved $largest $match_ps]
        if {$missing || $extra || $largest > $match_ps} {
            puts [join $lines "\n"]
            error "the written SDC does not time $check as the committed one does"
        }
    }
    puts [join $lines "\n"]
    puts "standalone.tcl: verified"
    exit 0
}

if {$step ne "write"} {
    error "unknown step $step"
}

# ---------------------------------------------------------------------------
# Evaluation of the committed SDC as text
# ---------------------------------------------------------------------------
# Object queries return themselves, so that the file keeps its patterns.
# A bus subscript such as [*] in a quoted pattern stays as it is, as the
# timer's own unknown-command handler leaves it. Every other unknown
# command is an SDC command and is recorded with its words and its line in
# the file.
set events {}
set child [interp create]
$child eval {
    proc query {command arguments} {
        return [list ::query $command {*}$arguments]
    }
    foreach command {get_ports get_pins get_cells get_clocks get_nets get_lib_cells
                     all_inputs all_outputs all_clocks all_registers} {
        proc $command {args} "query $command \$args"
    }
    proc line {} {
        return [dict get [info frame -2] line]
    }
    proc unknown {command args} {
        if {![llength $args] && [regexp {^(\*|\d+|\d+:\d+)$} $command]} {
            return "\[$command\]"
        }
        record [line] command $command {*}$args
        return ""
    }
    proc at_mean_arrival {clock} {
        record [line] reference $clock
        set pin_name [reference_pin $clock]
        if {$pin_name eq ""} {
            return [list -clock $clock]
        }
        return [list -clock $clock -reference_pin [query get_pins [list $pin_name]]]
    }
    rename source tcl_source
    proc source {file} {
        if {$file ne "/opt/signoff/sdc.tcl"} {
            error "the SDC sources $file"
        }
        record [line] helper
    }
}
$child alias record record
$child alias reference_pin reference_pin
$child eval [list set ::SIGNOFF_MODE $mode]

proc record {line kind args} {
    lappend ::events [list $line $kind {*}$args]
}

$child eval [list tcl_source $sdc]
interp delete $child

# ---------------------------------------------------------------------------
# Rendering
# ---------------------------------------------------------------------------
proc render_word {word} {
    if {[lindex $word 0] eq "::query"} {
        set arguments [lassign $word -> command]
        set patterns [join [concat {*}$arguments]]
        if {$patterns eq ""} {
            return "\[$command\]"
        }
        if {[regexp {[\s\[\]$\\{}"]} $patterns]} {
            set patterns "{$patterns}"
        }
        return "\[$command $patterns\]"
    }
    return [list $word]
}

proc render {command words} {
    set line [list $command]
    foreach word $words {
        lappend line [render_word $word]
    }
    return $line
}

# The file's lines, and its comment blocks with the lines that each one
# heads: a section title heads its section, any other block the lines up
# to the next comment
set channel [open $sdc]
set source_lines [split [read $channel] "\n"]
close $channel

proc is_comment {index} {
    return [regexp {^\s*#} [lindex $::source_lines $index]]
}
proc is_ruler {index} {
    return [regexp {^# -+$} [lindex $::source_lines $index]]
}

set blocks {}
set count [llength $source_lines]
set index 0
if {[is_ruler 0]} {
    set index 1
    while {$index < $count && ![is_ruler $index]} {
        incr index
    }
    incr index
}
set banner_end $index
while {$index < $count} {
    if {[is_ruler $index] && [is_ruler [expr {$index + 2}]]} {
        lappend blocks [list title $index [expr {$index + 3}]]
        incr index 3
    } elseif {[is_comment $index]} {
        set first $index
        while {$index < $count && [is_comment $index] && !([is_ruler $index] && [is_ruler [expr {$index + 2}]])} {
            incr index
        }
        lappend blocks [list comment $first $index]
    } else {
        incr index
    }
}

# A block is kept when some recorded line falls in its reach. Lines are
# counted from 1 in the events and from 0 in the list.
set kept {}
foreach block $blocks {
    lassign $block kind first end
    set reach $count
    foreach other $blocks {
        lassign $other other_kind other_first
        if {$other_first >= $end && ($kind eq "comment" || $other_kind eq "title")} {
            set reach $other_first
            break
        }
    }
    foreach event $events {
        set line [expr {[lindex $event 0] - 1}]
        if {$line >= $end && $line < $reach} {
            lappend kept $block
            break
        }
    }
}

# Reference arrivals, as a comment table
proc table {rows alignments} {
    set widths {}
    foreach row $rows {
        set position 0
        foreach word $row {
            if {[llength $widths] <= $position} {
                lappend widths 0
            }
            lset widths $position [expr {max([lindex $widths $position], [string length $word])}]
            incr position
        }
    }
    set lines {}
    foreach row $rows {
        set text "#  "
        foreach word $row width $widths alignment $alignments {
            append text [format [expr {$alignment eq "right" ? " %${width}s" : " %-${width}s"}] $word]
        }
        lappend lines [string trimright $text]
    }
    return $lines
}

proc reference_comment {} {
    set labels {slow SS typical TT fast FF}
    set clocks {}
    foreach event $::events {
        if {[lindex $event 1] eq "reference" && [lindex $event 2] ni $clocks} {
            lappend clocks [lindex $event 2]
        }
    }
    set rows [list [list Clock "Reference pin" {*}[lmap corner $::corners { dict get $labels $corner }]]]
    set apart {}
    set unreferenced {}
    foreach clock $clocks {
        set pin_name [reference_pin $clock]
        if {$pin_name eq ""} {
            lappend unreferenced $clock
            continue
        }
        set count [lindex [dict get $::references $clock [lindex $::corners 0]] 2]
        set pin_row [list $clock $pin_name]
        set mean_row [list "" "mean of $count registers"]
        foreach corner $::corners {
            lassign [dict get $::references $clock $corner] chosen mean
            lappend pin_row [format %.1f [dict get $::latencies $clock $pin_name $corner]]
            lappend mean_row [format %.1f $mean]
            if {$chosen ne $pin_name} {
                lassign [corner_window_offsets $clock $corner] early late
                lappend apart [list $clock [dict get $labels $corner] $chosen \
                                   [format "%+.2f" [expr {round($early * 100) / 100.0}]] \
                                   [format "%+.2f" [expr {round($late * 100) / 100.0}]]]
            }
        }
        lappend rows $pin_row $mean_row
    }
    set lines {
        "# Routed level: every clock propagates through its tree, and each port"
        "# budget counts from a register of its clock. The committed file takes"
        "# the register clocked nearest the mean arrival, and sign-off, reading"
        "# one corner a session, may take another one at each corner. This file"
        "# holds the register whose early and late arrivals lie nearest to those"
        "# of each corner's own choice. Below are its clock pin and its latency"
        "# from the clock port, midway between its early and late arrivals, and"
        "# the mean over the clock's registers, in ps."
        "#"
    }
    lappend lines {*}[table $rows {left left right right right}]
    if {[llength $unreferenced]} {
        set text "[join $unreferenced {, }] reach no register of this level, so their budgets count from each clock's edge at its port."
        lappend lines "#"
        set line "#"
        foreach word $text {
            if {[string length "$line $word"] > 75} {
                lappend lines $line
                set line "#"
            }
            append line " $word"
        }
        lappend lines $line
    }
    if {[llength $apart]} {
        lappend lines "#" \
            "# Where a corner chose another register, listed below with this file's" \
            "# early and late arrivals less its own in ps, the port paths of that" \
            "# clock time apart from the committed file at that corner: hold by the" \
            "# early difference and setup by the late one. make views holds every" \
            "# endpoint to the larger of the two, plus 0.01 ps." \
            "#" {*}[table [linsert $apart 0 {Clock Corner "Its own register" Early Late}] {left left left right right}]
    }
    return $lines
}

# Commands in execution order, each after the comments that head it. A
# blank line in the file between two commands is kept.
set output {}
set done $banner_end
set previous 0
foreach event $events {
    set line [expr {[lindex $event 0] - 1}]
    set separated 0
    foreach block $kept {
        lassign $block kind first end
        if {$first >= $done && $first < $line} {
            if {![regexp {^# -+$} [lindex $output end]]} {
                lappend output ""
            }
            lappend output {*}[lrange $source_lines $first [expr {$end - 1}]]
            set separated 1
        }
    }
    set done [expr {max($done, $line)}]
    if {!$separated && $line > $previous} {
        foreach text [lrange $source_lines $previous+1 $line-1] {
            if {[string trim $text] eq ""} {
                lappend output ""
                break
            }
        }
    }
    set previous $line
    set words [lassign [lrange $event 1 end] kind]
    switch $kind {
        command {
            lappend output [list command [render [lindex $words 0] [lrange $words 1 end]]]
        }
        helper {
            lappend output "" {*}[reference_comment] \
                [list command {set_propagated_clock [all_clocks]}] \
                [list command {set_operating_conditions -analysis_type on_chip_variation}] \
                ""
        }
        reference {
        }
    }
}

# Commands between blank lines and comments are aligned in columns
proc flush_run {} {
    set widths {}
    foreach words $::run {
        set position 0
        foreach word [lrange $words 0 end-1] {
            if {[llength $widths] <= $position} {
                lappend widths 0
            }
            lset widths $position [expr {max([lindex $widths $position], [string length $word])}]
            incr position
        }
    }
    foreach words $::run {
        set text ""
        foreach word [lrange $words 0 end-1] width $widths {
            append text [format "%-${width}s " $word]
        }
        lappend ::text_lines [append text [lindex $words end]]
    }
    set ::run {}
}

set text_lines {}
set run {}
set previous_count -1
foreach item $output {
    if {[llength $item] == 2 && [lindex $item 0] eq "command"} {
        set words [lindex $item 1]
        if {[llength $words] != $previous_count} {
            flush_run
        }
        set previous_count [llength $words]
        lappend run $words
        continue
    }
    flush_run
    set previous_count -1
    if {$item eq "" && [llength $text_lines] && [lindex $text_lines end] eq ""} {
        continue
    }
    lappend text_lines $item
}
flush_run

# ---------------------------------------------------------------------------
# File
# ---------------------------------------------------------------------------
set name [file tail [require_env STANDALONE_OUT]]
set ruler "# [string repeat - 75]"
set channel [open [require_env STANDALONE_OUT].part w]
puts $channel $ruler
puts $channel "# $name"
puts $channel "# [require_env STANDALONE_TITLE]"
puts $channel $ruler
puts $channel "# Generated by constraints/standalone.sh from [require_env STANDALONE_SDC_NAME],"
puts $channel "# mode $mode, as sign-off reads it, with its reference pins measured on"
puts $channel "# the build below. Times are in ps and loads in fF. make views writes"
puts $channel "# this file; do not edit it."
foreach {label value} [require_env STANDALONE_PROVENANCE] {
    puts $channel [format "#   %-11s %s" $label $value]
}
puts $channel ""
puts $channel "set_units -time ps -capacitance fF"
foreach text $text_lines {
    puts $channel $text
}
close $channel
file rename -force [require_env STANDALONE_OUT].part [require_env STANDALONE_OUT]
puts "standalone.tcl: wrote [require_env STANDALONE_OUT]"
