# Stage reports and the checks that stop a stage

proc report_file {name} {
    file mkdir $::report_dir
    return $::report_dir/$name
}

proc slack_ns {scene side} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}

proc tns_ns {scene side} {
    return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
}

# Setup at slow and hold at fast for the constraints read last, with the worst paths of
# every path group in reports/NAME.timing.rpt. Returns setup WNS and TNS.
proc report_timing_summary {name} {
    set summary [format "%-22s setup wns %7.3f ns  tns %9.3f ns (slow)   hold wns %7.3f ns  tns %8.3f ns (fast)" \
        $name [slack_ns slow max] [tns_ns slow max] [slack_ns fast min] [tns_ns fast min]]
    puts $summary
    set file [report_file $name.timing.rpt]
    set stream [open $file w]
    puts $stream $summary
    close $stream
    report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -format end >> $file
    report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 3 >> $file
    return [list [slack_ns slow max] [tns_ns slow max]]
}

# Unconstrained endpoints, ports without delays, unclocked registers and loops.
proc check_constraints {name} {
    set file [report_file $name.check_setup.rpt]
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
        -multiple_clock -no_clock -loops -generated_clocks > $file
    set stream [open $file]
    set text [string trim [read $stream]]
    close $stream
    if {$text ne ""} {
        puts $text
        error "$name: check_setup is not clean, see $file"
    }
}

# Every supply pin of every instance on a net that is marked as a supply.
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        puts [join [lrange $open 0 19] \n]
        error "[llength $open] supply pins are not on a supply net"
    }
}

# Macros placed and fixed inside the core, clear of each other.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is [$inst getPlacementStatus], not fixed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        foreach {other x0 y0 x1 y1} $boxes {
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    if {![llength $boxes]} {
        error "no macro found"
    }
}

# Insertion delay and skew of each clock at the slow corner, from the timer's own report
proc report_clock_tree {name} {
    set file [report_file $name.clock.rpt]
    report_clock_latency -include_internal_latency -scenes slow > $file
    report_clock_skew -scenes slow >> $file
    puts [exec grep -E {latency$|skew$} $file]
}
