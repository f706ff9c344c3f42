# ---------------------------------------------------------------------------
# gray_pointer.tcl
# Gray pointer arrival and bit-to-bit spread
# ---------------------------------------------------------------------------
set failed [catch {
    source [file join [file dirname [info script]] hierarchy.tcl]

    # The specification's limits, in ps
    set limits [apply_limits {
        arrival_ps 800
        spread_ps  250
    }]
    set arrival_limit [dict get $limits arrival_ps]
    set spread_limit  [dict get $limits spread_ps]

    # Pointer width in bits
    set width 5

    # Arrival is the late arrival at the first synchronizer stage's D pin,
    # from the launching edge at the clock's source pin, so the launch tree
    # counts. The spread is taken between late arrivals, so OCV counts once.
    if {$level eq "imc_top"} {
        set copies [lmap lane $lanes {list u_lane$lane/ rx${lane}_clk}]
        set source_pins "the top's rx<n>_clk or core_clk port"
    } else {
        set copies [list [list "" rx_clk]]
        set source_pins "the partition's rx_clk or core_clk port"
    }

    # Active edge of every register clock pin, by clock
    proc active_edges {clock} {
        set found {}
        foreach edge {rise fall} {
            foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
                dict set found [get_full_name $pin] $edge
            }
        }
        return $found
    }

    # Capture clock latency is listed beside each bit and not judged
    proc capture_latency {data_pin clock edges} {
        set pins [get_pins -quiet -of_objects [$data_pin instance] -filter is_register_clock]
        if {[llength $pins] != 1} {
            error "[get_full_name $data_pin]: [llength $pins] register clock pins on its cell"
        }
        set name [get_full_name $pins]
        if {![dict exists $edges $name]} {
            error "$clock does not clock $name"
        }
        set latency [clock_arrival $pins $clock max [dict get $edges $name]]
        if {$latency eq ""} {
            error "$clock has no arrival at $name"
        }
        return $latency
    }

    set edges [dict create]
    foreach clock [lsort -unique [concat core_clk [lmap copy $copies {lindex $copy 1}]]] {
        dict set edges $clock [active_edges $clock]
    }

    set rows {}
    set bit_rows {}
    set pin_rows {}
    set failures 0
    foreach copy $copies {
        lassign $copy prefix rx_clock
        set instance [expr {$prefix eq "" ? "imc_lane" : [string trimright $prefix /]}]
        foreach {bus synchronizer launch capture} [list \
                write u_sync_write_gray $rx_clock core_clk \
                read  u_sync_read_gray  core_clk  $rx_clock] {
            set pins [get_pins -quiet ${prefix}*${synchronizer}.stage1*/D]
            if {[llength $pins] != $width} {
                error "$instance $bus pointer: [llength $pins] first-stage D pins of $synchronizer, expected $width"
            }

            # Bits in order of their index
            set by_bit {}
            foreach pin $pins {
                set name [get_full_name $pin]
                if {![regexp {stage1\[(\d+)\]} $name -> bit] || $bit >= $width || [dict exists $by_bit $bit]} {
                    error "cannot place $name on a bit of the $instance $bus pointer"
                }
                dict set by_bit $bit $pin
            }

            set arrivals {}
            set latencies {}
            for {set bit 0} {$bit < $width} {incr bit} {
                set pin [dict get $by_bit $bit]
                set name [get_full_name $pin]
                set arrival [clock_arrival $pin $launch max]
                if {$arrival eq ""} {
                    error "no path from $launch reaches $name"
                }
                set latency [capture_latency $pin $capture [dict get $edges $capture]]
                lappend arrivals $arrival
                lappend latencies $latency
                set bit_result [expr {$arrival < $arrival_limit ? "pass" : "FAIL"}]
                lappend pin_rows [list $name $launch [format %.1f $arrival] \
                    $capture [format %.1f $latency] $bit_result]
            }

            set earliest [tcl::mathfunc::min {*}$arrivals]
            set latest   [tcl::mathfunc::max {*}$arrivals]
            set spread   [expr {$latest - $earliest}]
            set capture_skew [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]
            set result pass
            if {$latest >= $arrival_limit || $spread >= $spread_limit} {
                set result FAIL
                incr failures
            }
            lappend rows [list $instance $bus $launch [llength $arrivals] \
                [format %.1f $earliest] [format %.1f $latest] [format %.1f $spread] $result]
            lappend bit_rows [list $instance $bus $launch {*}[lmap arrival $arrivals {format %.1f $arrival}] \
                [format %.1f $spread] [format %.1f $capture_skew] $result]
        }
    }

    # Summary
    set format "%-9s %-6s %-9s %5s %9s %9s %8s  %s"
    say ""
    say "arrival in ps at the first synchronizer stage, late, launch tree included"
    say "limits: each bit under $arrival_limit ps, spread under $spread_limit ps"
    say_table $format {copy bus launch bits earliest latest spread result} \
        {---- --- ------ ---- -------- ------ ------ ------} $rows

    # Per-bit table
    puts $report ""
    foreach line [list \
            "The arrival of each bit is measured from the launching clock edge at its" \
            "source pin, $source_pins, through the launch clock tree," \
            "the pointer register and the wires to the D pin of the first synchronizer" \
            "stage. It is the late arrival, with the late OCV derate and the extracted" \
            "parasitics. The spread is the latest less the earliest bit. The capture skew" \
            "is the spread of the capture clock's late latency at the first-stage clock" \
            "pins, and is listed but not judged."] {
        puts $report $line
    }
    puts $report ""
    set format "%-9s %-6s %-9s[string repeat { %7s} $width] %7s %12s  %s"
    set heading {copy bus launch}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend heading "bit $bit"
    }
    lappend heading spread "capture skew" result
    set underline [list ---- --- ------ {*}[lrepeat $width -----] ------ ------------ ------]
    foreach line [list $heading $underline {*}$bit_rows] {
        puts $report [format $format {*}$line]
    }

    # Per-pin table
    puts $report ""
    set format "%-60s %-9s %8s %-9s %8s  %s"
    foreach line [list {"first-stage D pin" launch arrival capture latency result} \
            {----------------- ------ ------- ------- ------- ------} {*}$pin_rows] {
        puts $report [format $format {*}$line]
    }
    expr {$failures == 0 ? "PASS" : "FAIL"}
} outcome]

finish GRAY_POINTER $failed $outcome
