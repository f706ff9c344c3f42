# ---------------------------------------------------------------------------
# placement.tcl
# Constraints, legality and supplies of a placed level
# ---------------------------------------------------------------------------
# Run by run_placement.sh in openroad, one session for each mode. Every
# missing input is an error, and the last line is PLACEMENT PASS or
# PLACEMENT FAIL.
set rows {}
set failures 0

proc row {item measured target passed} {
    lappend ::rows [list $item $measured $target [expr {$passed ? "ok" : "FAIL"}]]
    if {!$passed} {
        incr ::failures
    }
}

source [file join [file dirname [info script]] common.tcl]

# Pins of one name that a port drives, directly or through repeaters
proc reached_pins {port pin_name} {
    if {[get_ports -quiet $port] eq ""} {
        error "port $port not found"
    }
    set nets [get_nets -quiet $port]
    if {$nets eq ""} {
        error "no net named after port $port"
    }
    set found {}
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set name [get_full_name $net]
        if {$name in $seen} {
            continue
        }
        lappend seen $name
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[get_property $pin lib_pin_name] eq $pin_name} {
                lappend found [get_full_name $pin]
            } elseif {[regexp {^(BUF|HB|INV)} [get_property $cell ref_name]]} {
                set outputs [get_pins -of_objects $cell -filter "direction == output"]
                lappend nets {*}[get_nets -quiet -of_objects $outputs]
            }
        }
    }
    return $found
}

set failed [catch {
    set level [require_env PLACEMENT_LEVEL]
    set mode  [require_env PLACEMENT_MODE]
    set odb   [require_file [require_env PLACEMENT_ODB]]
    set sdc   [require_file [require_env PLACEMENT_SDC]]
    if {$mode ni {func shift}} {
        error "unknown mode '$mode'"
    }

    # ---------------------------------------------------------------------------
    # Liberty and database
    # ---------------------------------------------------------------------------
    foreach library [require_env PLACEMENT_LIBERTY] {
        read_liberty [require_file $library]
    }
    read_db $odb
    set block [ord::get_db_block]
    if {$block eq "NULL" || [$block getName] ne $level} {
        error "$odb holds no block $level"
    }
    puts "placement.tcl: $level in $mode from $odb"

    # ---------------------------------------------------------------------------
    # Constraints that match nothing
    # ---------------------------------------------------------------------------
    # Read as sign-off reads them, with the test controls held by case
    # analysis and the driving cell set. Any message while reading fails,
    # because the committed constraints read silently.
    set ::env(SIGNOFF_MODE) $mode
    unset -nocomplain ::env(FLOW_SCAN_FREE) ::env(SDC_VIEWS)
    tee -quiet -variable sdc_messages [list read_sdc $sdc]
    set unmatched {}
    set other {}
    foreach line [split $sdc_messages "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {not found|no valid objects} $line]} {
            lappend unmatched $line
        } else {
            lappend other $line
        }
    }
    row "queries matching nothing" [llength $unmatched] 0 [expr {![llength $unmatched]}]
    row "other messages in the SDC" [llength $other] 0 [expr {![llength $other]}]
    foreach line [concat $unmatched $other] {
        puts "  $line"
    }

    if {$mode eq "func"} {
        # ---------------------------------------------------------------------------
        # Unconstrained endpoints
        # ---------------------------------------------------------------------------
        tee -quiet -variable setup_text {check_setup -verbose -unconstrained_endpoints}
        set endpoints {}
        set stated 0
        foreach line [split $setup_text "\n"] {
            if {[regexp {^Warning: There (is|are) (\d+) unconstrained endpoints?\.$} $line -> verb stated]} {
                continue
            }
            if {[regexp {^  (\S+)$} $line -> name]} {
                lappend endpoints $name
                continue
            }
            if {[string trim $line] ne ""} {
                error "check_setup: unread line '$line'"
            }
        }
        if {[llength $endpoints] != $stated} {
            error "check_setup listed [llength $endpoints] of $stated unconstrained endpoints"
        }

        # Endpoints in the list, each row by its port
        set listed {}
        set list_file [require_file [require_env PLACEMENT_UNCONSTRAINED]]
        set channel [open $list_file]
        set text [read $channel]
        close $channel
        foreach line [split $text "\n"] {
            set line [string trim $line]
            if {$line eq "" || [string index $line 0] eq "#"} {
                continue
            }
            if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S.*)$} $line -> row_level row_mode port pin reason]} {
                error "$list_file: unread line '$line'"
            }
            if {$row_level ne $level || $row_mode ne $mode} {
                continue
            }
            set used 0
            foreach name [reached_pins $port $pin] {
                if {$name in $endpoints} {
                    dict set listed $name $reason
                    incr used
                }
            }
            row "listed: $port to $pin" "$used unconstrained" "at least 1" [expr {$used > 0}]
        }

        set unlisted {}
        foreach name $endpoints {
            if {![dict exists $listed $name]} {
                lappend unlisted $name
            }
        }
        row "unconstrained endpoints" "[llength $unlisted] unlisted of [llength $endpoints]" 0 \
            [expr {![llength $unlisted]}]
        foreach name [lrange $unlisted 0 19] {
            puts "  unconstrained: $name"
        }
        dict for {name reason} $listed {
            puts "  listed: $name, $reason"
        }

        # ---------------------------------------------------------------------------
        # Legal placement
        # ---------------------------------------------------------------------------
        set placement_text ""
        set illegal [catch {tee -quiet -variable placement_text {check_placement -verbose}}]
        row "check_placement" [expr {$illegal ? "failed" : "clean"}] clean [expr {!$illegal}]
        foreach line [lrange [split [string trim $placement_text] "\n"] 0 29] {
            puts "  $line"
        }

        # Macros fixed and inside the core
        set core [$block getCoreArea]
        set macros 0
        set macro_faults {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            incr macros
            set name [$inst getName]
            set status [$inst getPlacementStatus]
            if {$status ni {FIRM LOCKED COVER}} {
                lappend macro_faults "$name is $status"
            }
            set box [$inst getBBox]
            if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
                lappend macro_faults "$name reaches outside the core"
            }
        }
        if {$macros} {
            row "macros fixed, in the core" "[llength $macro_faults] faults in $macros" 0 \
                [expr {![llength $macro_faults]}]
        } else {
            row "macros fixed, in the core" "no macro in $level" "-" 1
        }
        foreach fault $macro_faults {
            puts "  macro: $fault"
        }

        # ---------------------------------------------------------------------------
        # Supplies
        # ---------------------------------------------------------------------------
        set supply_nets {}
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} {
                lappend supply_nets $net
            }
        }
        set grid_faults {}
        foreach net $supply_nets {
            if {![$net isSpecial] || ![llength [$net getSWires]]} {
                lappend grid_faults "[$net getName] has no grid"
                continue
            }
            set grid_text ""
            if {[catch {tee -quiet -variable grid_text [list check_power_grid -net [$net getName]]}]} {
                set lines [split [string trim $grid_text] "\n"]
                lappend grid_faults "[$net getName] not connected, [llength $lines] lines from check_power_grid"
                foreach line [lrange $lines 0 9] {
                    puts "  $line"
                }
            }
        }
        set types [lsort -unique [lmap net $supply_nets {$net getSigType}]]
        row "supply nets with a grid" [join [lmap net $supply_nets {$net getName}] ", "] \
            "POWER and GROUND" [expr {$types eq {GROUND POWER} && ![llength $grid_faults]}]
        foreach fault $grid_faults {
            puts "  grid: $fault"
        }

        # The flow joins the cells that placement adds to the supplies only
        # at its final stage, by the connection rules stored in the
        # database. An open supply pin passes here only where such a rule
        # will join it to a net of its own type.
        set rules {}
        foreach rule [$block getGlobalConnects] {
            if {[$rule getRegion] eq "NULL"} {
                lappend rules [list [$rule getInstPattern] [$rule getPinPattern] [[$rule getNet] getSigType]]
            }
        }
        set supply_pins 0
        set left_open 0
        set supply_faults {}
        foreach inst [$block getInsts] {
            foreach iterm [$inst getITerms] {
                set type [[$iterm getMTerm] getSigType]
                if {$type ni {POWER GROUND}} {
                    continue
                }
                incr supply_pins
                set pin "[$inst getName]/[[$iterm getMTerm] getName]"
                set net [$iterm getNet]
                if {$net ne "NULL"} {
                    if {[$net getSigType] ne $type} {
                        lappend supply_faults "$pin ($type) on [$net getName] ([$net getSigType])"
                    }
                    continue
                }
                set joined 0
                foreach rule $rules {
                    lassign $rule inst_pattern pin_pattern rule_type
                    if {$rule_type eq $type
                        && [regexp "^(?:$inst_pattern)\$" [$inst getName]]
                        && [regexp "^(?:$pin_pattern)\$" [[$iterm getMTerm] getName]]} {
                        set joined 1
                        break
                    }
                }
                if {$joined} {
                    incr left_open
                } else {
                    lappend supply_faults "$pin ($type) open, and no connection rule joins it"
                }
            }
        }
        row "supply pins" "[llength $supply_faults] faults in $supply_pins" 0 \
            [expr {$supply_pins > 0 && ![llength $supply_faults]}]
        puts "  supply pins still open, joined by the stored rules at the final stage: $left_open"
        foreach fault [lrange $supply_faults 0 19] {
            puts "  supply: $fault"
        }
    } else {
        puts "  endpoints, placement and supplies are judged in the func session"
    }

    expr {$failures == 0 && [llength $rows] ? "PASS" : "FAIL"}
} outcome]

# ---------------------------------------------------------------------------
# Table and verdict
# ---------------------------------------------------------------------------
puts ""
set format "%-28s  %-34s  %-18s  %s"
puts [format $format Item Measured Target Result]
puts [string repeat - 90]
foreach entry $rows {
    puts [format $format {*}$entry]
}
if {$failed} {
    puts "ERROR: $outcome"
    puts $::errorInfo
    set outcome FAIL
}
puts "PLACEMENT $outcome"
exit [expr {$outcome eq "PASS" ? 0 : 1}]
