# ---------------------------------------------------------------------------
# hierarchy.tcl
# Loads a level, or the top with its partitions, into sta
# ---------------------------------------------------------------------------
# Sourced by each check from the project root, with the run described by
# environment variables (see run_sta.sh). Every missing input is an error.

proc say {text} {
    puts $text
    if {[info exists ::report]} {
        puts $::report $text
    }
}

proc say_table {format heading underline rows} {
    foreach row [list $heading $underline {*}$rows] {
        say [format $format {*}$row]
    }
}

# Verdict line and exit status
# The check's body ends in PASS or FAIL. An error, or any other ending,
# fails the check.
proc finish {name failed outcome} {
    set verdict FAIL
    if {$failed} {
        puts "ERROR: $outcome"
        if {[info exists ::report]} {
            puts $::report "ERROR: $outcome"
            puts $::report $::errorInfo
        }
    } elseif {$outcome eq "PASS"} {
        set verdict PASS
    }
    puts "$name $verdict"
    if {[info exists ::report]} {
        puts $::report "$name $verdict"
        close $::report
    }
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

source [file join [file dirname [info script]] common.tcl]

# Picoseconds from sta's seconds
proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# The specification's limits, tightened (never relaxed) by CHECK_LIMITS,
# a file of 'key value' lines
proc apply_limits {limits} {
    set file [expr {[info exists ::env(CHECK_LIMITS)] ? $::env(CHECK_LIMITS) : ""}]
    if {$file eq ""} {
        return $limits
    }
    set channel [open [require_file $file]]
    set lines [split [read $channel] "\n"]
    close $channel
    foreach line $lines {
        set line [string trim [regsub {#.*} $line ""]]
        if {$line eq ""} {
            continue
        }
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            error "$file: cannot read '$line'"
        }
        lassign $line key value
        if {![dict exists $limits $key]} {
            error "$file: unknown limit $key"
        }
        dict set limits $key [expr {min($value, [dict get $limits $key])}]
    }
    return $limits
}

# ---------------------------------------------------------------------------
# Run description
# ---------------------------------------------------------------------------
set level  [require_env CHECK_LEVEL]
set corner [require_env CHECK_CORNER]
set mode   [require_env SIGNOFF_MODE]
set report [open [require_env CHECK_REPORT] w]

if {$level eq "imc_top"} {
    set lanes {0 1 2 3 4 5 6 7}
} elseif {$level eq "imc_lane"} {
    set lanes {}
} else {
    error "unknown level $level"
}

set lane_netlist [require_file [require_env CHECK_LANE_NETLIST]]
set lane_spef    [require_file [require_env CHECK_LANE_SPEF]]
set lane_sdc     [require_file [require_env CHECK_LANE_SDC]]
if {$level eq "imc_top"} {
    set top_netlist [require_file [require_env CHECK_TOP_NETLIST]]
    set top_spef    [require_file [require_env CHECK_TOP_SPEF]]
    set top_sdc     [require_file [require_env CHECK_TOP_SDC]]
}

say "level $level, mode $mode, corner $corner"

# ---------------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------------
foreach library [require_env CHECK_LIBERTY] {
    read_liberty [require_file $library]
}

read_verilog $lane_netlist
if {$level eq "imc_top"} {
    read_verilog $top_netlist
}
if {![link_design $level]} {
    error "link_design $level failed"
}

# A cell without Liberty would be a black box that no path or tree reaches
set black_boxes {}
foreach instance [get_cells -hierarchical *] {
    if {[$instance is_leaf] && [$instance liberty_cell] eq "NULL"} {
        lappend black_boxes [get_full_name $instance]
    }
}
if {[llength $black_boxes]} {
    error "[llength $black_boxes] cells have no Liberty, such as [lrange $black_boxes 0 4]"
}

# ---------------------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------------------
# The SDC places its port budgets against the mean clock arrival, which it
# measures only on a built tree, so the parasitics come first. Its set_load
# then needs the level's own SPEF read once more.
if {$level eq "imc_lane"} {
    read_spef $lane_spef
    set ::clock_tree_built 1
    read_sdc $lane_sdc
    set_propagated_clock [all_clocks]
    read_spef $lane_spef
} else {
    # One network for each net across a partition pin (spef_stitch.py)
    set flat_spef [require_file [require_env CHECK_FLAT_SPEF]]
    read_spef $flat_spef
    set ::clock_tree_built 1
    read_sdc $top_sdc
    set_propagated_clock [all_clocks]
    read_spef $flat_spef
}

# ---------------------------------------------------------------------------
# Partition exceptions in the flat hierarchy
# ---------------------------------------------------------------------------
# The top's SDC times each partition by its Liberty view and so holds none
# of the partition's crossing exceptions. They are taken from the
# partition's own SDC, which runs in a child interpreter where the object
# queries return tokens, and are applied to every copy under its clocks.
proc lane_exceptions {} {
    set child [interp create]
    $child eval {
        proc object {kind arguments} {
            if {[string match -* [lindex $arguments 0]]} {
                error "option [lindex $arguments 0] of a $kind query is not handled"
            }
            return [list ::object $kind [concat {*}$arguments]]
        }
        foreach kind {port cell clock pin} {
            proc get_${kind}s {args} "object $kind \$args"
        }
        proc all_inputs {}  { object port * }
        proc all_outputs {} { object port * }
        proc all_clocks {}  { object clock * }
        proc at_mean_arrival {clock} { return {} }
        foreach command {create_clock set_clock_uncertainty set_timing_derate
                         set_driving_cell set_load set_case_analysis
                         set_input_delay set_output_delay} {
            proc $command {args} {}
        }
        rename source tcl_source
        proc source {file} {
            if {$file ne "/opt/signoff/sdc.tcl"} {
                error "the partition's SDC sources $file"
            }
        }
    }
    set ::recorded {}
    foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
        $child alias $command record_exception $command
    }
    $child eval [list tcl_source $::lane_sdc]
    interp delete $child
    return $::recorded
}

proc record_exception {command args} {
    lappend ::recorded [list $command {*}$args]
}

# The copy's objects for a token, or nothing for the partition's ports,
# whose paths the top's SDC constrains from its own ports
proc lane_object {token lane} {
    lassign $token marker kind patterns
    set found {}
    switch $kind {
        port {
            return ""
        }
        clock {
            foreach name $patterns {
                if {$name eq "rx_clk"} {
                    set name rx${lane}_clk
                } elseif {$name ne "core_clk"} {
                    error "partition clock $name has no counterpart at the top"
                }
                lappend found {*}[get_clocks $name]
            }
        }
        cell {
            foreach pattern $patterns {
                lappend found {*}[get_cells u_lane$lane/$pattern]
            }
        }
        pin {
            foreach pattern $patterns {
                lappend found {*}[get_pins u_lane$lane/$pattern]
            }
        }
    }
    if {![llength $found]} {
        error "partition exception object $kind '$patterns' matches nothing in u_lane$lane"
    }
    return $found
}

if {$level eq "imc_top"} {
    set applied 0
    set port_exceptions 0
    foreach exception [lane_exceptions] {
        set words [lassign $exception command]
        set port_path 0
        foreach lane $lanes {
            set arguments {}
            foreach word $words {
                if {[lindex $word 0] eq "::object"} {
                    set object [lane_object $word $lane]
                    if {$object eq ""} {
                        set port_path 1
                        break
                    }
                    lappend arguments $object
                } else {
                    lappend arguments $word
                }
            }
            if {$port_path} {
                incr port_exceptions
                break
            }
            $command {*}$arguments
            incr applied
        }
    }
    say "partition exceptions applied to the copies: $applied, left to the top's ports: $port_exceptions"
    if {$applied == 0} {
        error "no partition exception was applied"
    }
}

# ---------------------------------------------------------------------------
# Annotation
# ---------------------------------------------------------------------------
# Dummy loads of the clock tree drive no net and need no parasitics. Every
# other driver must be annotated up to each of its loads, across partition
# pins too, since the top is read from one flat SPEF.
proc partition_of {name} {
    if {[regexp {^(u_lane\d+)/} $name -> instance]} {
        return $instance
    }
    return top
}

# A top input that drives nothing (an unused bit such as htrans[0]) is
# listed as an unannotated driver too, and has no net to annotate.
proc driver_has_net {driver} {
    set pins [get_pins -quiet $driver]
    if {[llength $pins]} {
        return [expr {[$pins net] ne "NULL"}]
    }
    set ports [get_ports -quiet $driver]
    if {[llength $ports] == 0} {
        error "unannotated driver $driver is neither a pin nor a port"
    }
    set nets [get_nets -quiet $driver]
    if {[llength $nets] == 0} {
        return 0
    }
    return [expr {[llength [get_pins -quiet -of_objects $nets]] > 0}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set missing {}
set boundary 0
set section ""
foreach line $annotation {
    if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
        set section whole
    } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
        set section partial
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> driver]} {
        if {$section eq "whole" && [driver_has_net $driver]} {
            lappend missing $driver
        }
    } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
        lappend missing $driver
        if {[partition_of $load] ne [partition_of $driver]} {
            incr boundary
        }
    } elseif {[string trim $line] ne ""} {
        error "cannot read the parasitic annotation report line '$line'"
    }
}
if {$section ne "partial"} {
    error "the parasitic annotation report has no totals"
}
say "driven nets without parasitics: [llength [lsort -unique $missing]], loads across a partition pin among them: $boundary"
if {[llength $missing]} {
    error "the SPEF misses the nets of [lrange [lsort -unique $missing] 0 4]"
}

sta::find_timing_cmd 1

# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------
# The arrival at a pin of paths launched by an edge of clock, in ps from
# that edge at the clock's source, latest (side max) or earliest (side
# min), or empty if none arrives. sta gives a path's clock and edge only in
# its tag ('index scene ^max clock ^ ...').
proc clock_arrival {pin clock side {source_edge ""}} {
    set clock [get_clocks $clock]
    set clock_name [get_name $clock]
    set found ""
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {![regexp [string map [list SIDE $side] {^\d+ \S+ [\^v]SIDE(.*)$}] $tag -> rest]} {
                $paths finish
                error "cannot read the path tag '$tag' at [get_full_name $pin]"
            }
            if {![regexp {^ (\S+) ([\^v]) } $rest -> tag_clock mark] || $tag_clock ne $clock_name} {
                continue
            }
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            if {$source_edge ne "" && $edge ne $source_edge} {
                continue
            }
            set time [ps [expr {[$path arrival] - [$clock time $edge]}]]
            if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
                set found $time
            }
        }
        $paths finish
    }
    return $found
}
