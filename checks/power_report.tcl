# ---------------------------------------------------------------------------
# power_report.tcl
# Workload power of one level from its activity
# ---------------------------------------------------------------------------
set failed [catch {
    source [file join [file dirname [info script]] common.tcl]

    set level     [require_env POWER_LEVEL]
    set out       [require_env POWER_OUT]
    set activity  [require_file [require_env POWER_ACTIVITY]]
    set scope     [require_env POWER_SCOPE]
    set netlist   [require_file [require_env POWER_NETLIST]]
    set spef      [require_file [require_env POWER_SPEF]]
    set sdc       [require_file [require_env POWER_SDC]]
    set max_share [require_env POWER_MAX_UNANNOTATED_PCT]

    proc write_file {path text} {
        set channel [open $path w]
        puts -nonewline $channel $text
        close $channel
    }

    # Text that a command reports. An error inside would leave the capture
    # on and swallow every later line, so the capture ends first.
    proc capture {script} {
        sta::redirect_string_begin
        set failed [catch {uplevel 1 $script} message options]
        set text [sta::redirect_string_end]
        if {$failed} {
            return -options $options $message
        }
        return $text
    }

    # Watts of a result list {internal switching leakage total}
    proc power_row {name values} {
        return [join [list $name {*}[lmap value $values {format %.6e $value}]] "\t"]
    }

    # ---------------------------------------------------------------------------
    # Libraries and netlist
    # ---------------------------------------------------------------------------
    foreach library [require_env POWER_LIBERTY] {
        read_liberty [require_file $library]
    }
    read_verilog $netlist
    if {![link_design $level]} {
        error "link_design $level failed"
    }

    set black_boxes {}
    set leaves {}
    foreach instance [get_cells -hierarchical *] {
        if {![$instance is_leaf]} {
            continue
        }
        if {[$instance liberty_cell] eq "NULL"} {
            lappend black_boxes [get_full_name $instance]
        }
        lappend leaves $instance
    }
    if {[llength $black_boxes]} {
        error "[llength $black_boxes] cells have no Liberty, such as [lrange $black_boxes 0 4]"
    }

    # ---------------------------------------------------------------------------
    # Parasitics and constraints
    # ---------------------------------------------------------------------------
    # The SDC places its port budgets against the mean clock arrival, which
    # it measures only on a built tree, so the parasitics come first. Its
    # set_load then needs the SPEF read once more.
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
    sta::find_timing_cmd 1

    # Dummy loads of the tree drive no net, so drivers without parasitics
    # are counted here and not judged
    set parasitics [capture {report_parasitic_annotation}]
    if {![regexp {Found (\d+) unannotated drivers} $parasitics -> whole]
        || ![regexp {Found (\d+) partially unannotated drivers} $parasitics -> partial]} {
        error "cannot read the parasitic annotation report"
    }
    puts "drivers without parasitics: $whole, partly without: $partial"

    # ---------------------------------------------------------------------------
    # Activity
    # ---------------------------------------------------------------------------
    set reading [capture {read_saif -scope $scope $activity}]
    if {![regexp {Annotated (\d+) pin activities} $reading -> count]} {
        error "read_saif gave '[string trim $reading]'"
    }

    set annotation [capture {report_activity_annotation}]
    set rows [list [join {origin pins} "\t"]]
    set pins 0
    set unannotated 0
    foreach line [split $annotation "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^\s*(\S+)\s+(\d+)$} $line -> origin number]} {
            error "cannot read the activity annotation line '$line'"
        }
        incr pins $number
        if {$origin eq "unannotated"} {
            set unannotated $number
        }
        lappend rows [join [list $origin $number] "\t"]
    }
    if {$pins == 0} {
        error "the activity annotation counts no pins"
    }
    write_file $out/annotation.tsv [join $rows "\n"]\n
    set share [expr {100.0 * $unannotated / $pins}]
    puts [format "%s: %d pins, %d unannotated (%.2f %%)" $level $pins $unannotated $share]
    if {$share > $max_share} {
        error [format "%s leaves %.2f %% of its pins unannotated, more than %s %%" $level $share $max_share]
    }

    array set no_keys {}
    set scene [sta::parse_scene no_keys]

    # ---------------------------------------------------------------------------
    # Memory clock pins
    # ---------------------------------------------------------------------------
    # sta splits no instance's power by pin, so the internal power of each
    # memory's pins is read from its power debug report, which prices every
    # cell once and prints each pin's terms to three digits.
    set memories [lmap instance $leaves {
        expr {[get_property $instance is_memory] ? $instance : [continue]}
    }]
    if {![llength $memories]} {
        error "$level has no memory"
    }
    sta::set_debug power 2
    set debug [capture {
        foreach memory $memories {
            sta::instance_power $memory $scene
        }
    }]
    sta::set_debug power 0

    # Each term line ends in its energy and power, and then the supply pin
    set terms {}
    foreach memory $memories {
        dict set terms [get_full_name $memory] {}
    }
    set current ""
    set pin ""
    foreach line [split $debug "\n"] {
        if {[regexp {^power: find power (.+)$} $line -> current]} {
            set pin ""
            if {![dict exists $terms $current]} {
                set current ""
            }
        } elseif {$current ne "" && [regexp {^power: internal (?:input|output) \S+/(\S+) cap } $line -> pin]} {
            dict set terms $current $pin 0.0
        } elseif {$pin ne "" && [regexp {^power:\s+when\s} $line]} {
            continue
        } elseif {$pin ne "" && [regexp {^power:\s+\S+\s} $line] && ![regexp {^power: (switching|leakage) } $line]} {
            set numbers [regexp -all -inline {\s-?\d\.\d+e[-+]\d+(?=\s|$)} $line]
            if {[llength $numbers] < 2} {
                error "cannot read the power debug line '$line'"
            }
            dict set terms $current $pin [expr {[dict get $terms $current $pin] + [string trim [lindex $numbers end]]}]
        } else {
            set pin ""
        }
    }

    set rows [list [join {instance clock_density_per_s clock_origin clock_pin_internal_w other_internal_w} "\t"]]
    foreach memory $memories {
        set name [get_full_name $memory]
        set clock [$memory find_pin clk]
        if {$clock eq "NULL"} {
            error "memory $name has no pin clk"
        }
        if {![dict exists $terms $name clk]} {
            error "the power debug report gives no clock pin power of $name"
        }
        set other 0.0
        dict for {port value} [dict get $terms $name] {
            if {$port ne "clk"} {
                set other [expr {$other + $value}]
            }
        }
        lassign [get_property $clock activity] density duty origin
        lappend rows [join [list $name $density $origin [format %.6e [dict get $terms $name clk]] [format %.6e $other]] "\t"]
    }
    write_file $out/sram_clock.tsv [join $rows "\n"]\n

    # ---------------------------------------------------------------------------
    # Design
    # ---------------------------------------------------------------------------
    set text [capture {report_power -digits 4}]
    write_file $out/power.rpt $text
    puts $text

    set groups {sequential combinational clock macro pad}
    set rows [list [join {group internal_w switching_w leakage_w total_w} "\t"]]
    set design [sta::design_power $scene]
    foreach group [list total {*}$groups] {
        lappend rows [power_row $group [lrange $design 0 3]]
        set design [lrange $design 4 end]
    }
    write_file $out/groups.tsv [join $rows "\n"]\n

    # ---------------------------------------------------------------------------
    # Instances
    # ---------------------------------------------------------------------------
    # Each cell's group follows report_power: macros and memories, then a
    # cell whose every output is on a clock network (a cell without outputs
    # too, such as a dummy load of the tree), then registers. The design has
    # no pads. The sums must give the design's own groups back, to the
    # rounding of sta's single-precision sums.
    set registers {}
    foreach register [all_registers -cells] {
        dict set registers [get_full_name $register] 1
    }

    set rows [list [join {instance cell group internal_w switching_w leakage_w total_w} "\t"]]
    set fanout {}
    set sums {}
    foreach instance $leaves {
        set name [get_full_name $instance]
        set outputs [get_pins -quiet -of_objects $instance -filter "direction==output"]
        if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
            set group macro
        } elseif {[llength [lsearch -all -not [lmap pin $outputs {sta::is_clock $pin}] 1]] == 0} {
            set group clock
        } elseif {[dict exists $registers $name]} {
            set group sequential
        } else {
            set group combinational
        }
        set values [sta::instance_power $instance $scene]
        lappend rows [join [list $name [get_name [$instance liberty_cell]] [power_row $group $values]] "\t"]
        foreach value $values index {0 1 2 3} {
            dict set sums $group $index [expr {[dict exists $sums $group $index] ? [dict get $sums $group $index] + $value : $value}]
        }

        # Loads of every output, with ports as <NAME>
        set loads {}
        foreach pin $outputs {
            set net [$pin net]
            if {$net eq "NULL"} {
                continue
            }
            foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
                lappend loads [get_full_name [$load instance]]
            }
            foreach port [get_ports -quiet -of_objects $net -filter "direction==output"] {
                lappend loads <[get_full_name $port]>
            }
        }
        lappend fanout [join [list $name {*}[lsort -unique $loads]] "\t"]
    }
    write_file $out/instances.tsv [join $rows "\n"]\n
    write_file $out/fanout.tsv [join $fanout "\n"]\n

    set design [lrange [sta::design_power $scene] 4 end]
    foreach group $groups {
        set expected [lrange $design 0 3]
        set design [lrange $design 4 end]
        foreach index {0 1 2 3} {
            set sum [expr {[dict exists $sums $group $index] ? [dict get $sums $group $index] : 0.0}]
            set want [lindex $expected $index]
            if {abs($sum - $want) > 1e-9 + 1e-4 * abs($want)} {
                error "instances of group $group sum to $sum W, report_power gives $want W"
            }
        }
    }
    puts "power of $level: [llength $leaves] cells, [llength $memories] memories, activity of $activity"
} message]

if {$failed} {
    puts "ERROR: $message"
    puts $::errorInfo
    puts "POWER FAIL"
    exit 1
}
puts "POWER PASS"
exit 0
