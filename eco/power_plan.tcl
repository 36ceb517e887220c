# Power plan: which cells of the 78 MHz layout to size down, written out as an ECO round
#
# We read sign-off's parasitics and switching activity of the layout, try every smaller size of
# each unfrozen cell that draws more than PLAN_MIN_UW, and keep the size that saves most power
# with its slew and slack within bounds. The best cells up to the budget are then checked
# together, and the result is written as a list of resizes.

source flow/ptc/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
    source $file
}

set signoff_dir [setting PLAN_SIGNOFF build/signoff/ptc_78]
set start [setting PLAN_DB build/ptc_78/6_final.odb]
set output [setting PLAN_OUTPUT eco/round2.tcl]
set round [setting PLAN_ROUND 2]
set budget [setting PLAN_BUDGET 1540]
set min_power [expr {[setting PLAN_MIN_UW 0.3] * 1e-6}]
set slew_bound [setting PLAN_SLEW 0.65]
set slack_spare [setting PLAN_SLACK_SPARE 0.3]

load_corners
read_db $start
read_spef -corner slow [setting PLAN_SPEF_SLOW $signoff_dir/parasitics/ss_100C_1v60.spef]
read_spef -corner fast [setting PLAN_SPEF_FAST $signoff_dir/parasitics/ff_n40C_1v95.spef]
set ::clock_tree_built 1
read_constraints $sdc_mode(func) $core_period_eco
set block [ord::get_db_block]
set db [ord::get_db]
set slow [sta::find_scene slow]

# sign-off's activity
# The file sets ::so::activity for every pin and then annotates them.
namespace eval ::so {}
source [setting PLAN_ACTIVITY $signoff_dir/activity/activity.tcl]

proc output_pin {name} {
    set iterator [[sta::find_instance $name] pin_iterator]
    set found ""
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_driver]} { set found [get_full_name $pin] }
    }
    $iterator finish
    return $found
}

# Power of every core cell in one pass: after an edit the activity is propagated again over the
# whole design, which takes seconds, so edits are measured in batches.
proc read_power {} {
    array unset ::power
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} continue
        set name [$inst getName]
        set ::power($name) [lindex [sta::instance_power [sta::find_instance $name] $::slow] 3]
    }
}

# candidates
# Registers, latches, clock gates, cells on a clock net and the macros are frozen, as in the
# round driver. Cells listed in PLAN_EXCLUDE, and their neighbours, are left to another edit.
array set excluded {}
if {[setting PLAN_EXCLUDE ""] ne ""} {
    foreach name [split [string trim [exec grep -v "^#" $::env(PLAN_EXCLUDE)]] \n] { set excluded($name) 1 }
}
read_power
array set base_power [array get power]
set candidates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![info exists base_power($name)] || $base_power($name) < $min_power} continue
    if {[regexp {__(s?e?df|dlx|dlr|s?dlclkp|conb|diode|dlygate|dlymetal)} $master]} continue
    if {![regexp {^sky130_fd_sc_hd__([a-z0-9]+)_([0-9]+)$} $master -> family size]} continue
    set clocked 0
    set group [list $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getSigType] eq "CLOCK"} { set clocked 1 }
        foreach other [$net getITerms] {
            if {[info exists base_power([[$other getInst] getName])]} { lappend group [[$other getInst] getName] }
        }
    }
    if {$clocked} continue
    set near 0
    foreach member $group {
        if {[info exists excluded($member)]} { set near 1 }
    }
    if {$near} continue
    set smaller {}
    foreach option {16 12 8 6 4 2 1 0} {
        set cell sky130_fd_sc_hd__${family}_$option
        if {$option < $size && [$db findMaster $cell] ne "NULL"} { lappend smaller $cell }
    }
    if {$smaller eq ""} continue
    set pin [output_pin $name]
    if {$pin eq ""} continue
    set candidate($name) [list $master $smaller [lsort -unique $group] $pin]
    lappend candidates $name
}
puts "plan: [llength $candidates] candidates above [expr {$min_power * 1e6}] uW, [array size excluded] cells excluded"

# timing before the edits
foreach name $candidates {
    set pin [get_pins [lindex $candidate($name) 3]]
    set timing($name) [list [get_property $pin slack_max] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
}

# each smaller size alone: slew and the later arrival at the output
# A size is kept only with its slew under the bound and its delay within the slack less a spare.
array set feasible {}
foreach name $candidates {
    lassign $candidate($name) master smaller group pin_name
    lassign $timing($name) slack rise fall
    foreach option $smaller {
        replace_cell $name $option
        set pin [get_pins $pin_name]
        set slew [get_property $pin slew_max]
        set later [expr {max([get_property $pin arrival_max_rise] - $rise, [get_property $pin arrival_max_fall] - $fall)}]
        if {$slew <= $slew_bound && $later < $slack - $slack_spare} {
            lappend feasible($name) $option
        }
    }
    replace_cell $name $master
}
puts "plan: [array size feasible] candidates with a feasible smaller size"

# power of each feasible size, in batches of cells that are not each other's neighbours
# The saving of a cell is the change summed over itself, its drivers and its loads.
set names [lsort [array names feasible]]
set depth 0
foreach name $names { set depth [expr {max($depth, [llength $feasible($name)])}] }
array set saving {}
for {set step 0} {$step < $depth} {incr step} {
    set left {}
    foreach name $names {
        if {$step < [llength $feasible($name)]} { lappend left $name }
    }
    while {[llength $left] > 0} {
        array unset taken
        set batch {}
        set later {}
        foreach name $left {
            set group [lindex $candidate($name) 2]
            set clash 0
            foreach member $group {
                if {[info exists taken($member)]} { set clash 1 }
            }
            if {$clash} {
                lappend later $name
                continue
            }
            foreach member $group { set taken($member) 1 }
            lappend batch $name
        }
        foreach name $batch { replace_cell $name [lindex $feasible($name) $step] }
        read_power
        foreach name $batch {
            set change 0.0
            foreach member [lindex $candidate($name) 2] {
                set change [expr {$change + $power($member) - $base_power($member)}]
            }
            lappend saving($name) [list [lindex $feasible($name) $step] [expr {-$change}]]
            replace_cell $name [lindex $candidate($name) 0]
        }
        puts "plan: size step [expr {$step + 1}], [llength $batch] cells measured, [llength $later] left"
        set left $later
    }
}

# the best size of each cell, largest savings first
set ranked {}
foreach name $names {
    set best [lindex [lsort -real -decreasing -index 1 $saving($name)] 0]
    if {[lindex $best 1] > 0} { lappend ranked [list $name {*}$best] }
}
set ranked [lsort -real -decreasing -index 2 $ranked]
set chosen [lrange $ranked 0 [expr {$budget - 1}]]
set next $budget

# the chosen sizes together
# Resizes on one path add up. Cells on a path that falls below the worst slack of the layout as
# it stands, or on a net whose slew goes over the limit, are given back their size, and the next
# cells of the ranking take their place.
set setup_before [slack_ns slow max]
set hold_before [slack_ns fast min]
foreach entry $chosen { replace_cell [lindex $entry 0] [lindex $entry 1] }
for {set pass 0} {$pass < 30} {incr pass} {
    set setup [slack_ns slow max]
    set hold [slack_ns fast min]
    set slew_over [sta::max_slew_violation_count]
    set cap_over [sta::max_capacitance_violation_count]
    puts [format "plan: pass %d, %d cells, setup %.3f ns, hold %.3f ns, %d slews and %d loads over" \
        $pass [llength $chosen] $setup $hold $slew_over $cap_over]
    array unset on_chosen
    foreach entry $chosen { set on_chosen([lindex $entry 0]) 1 }
    set dropped {}
    foreach {side scene floor} [list max slow $setup_before min fast $hold_before] {
        foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 500 -slack_max [expr {$floor - 0.001}]] {
            foreach point [get_property $path points] {
                set name [get_full_name [[get_property $point pin] instance]]
                if {[info exists on_chosen($name)]} { lappend dropped $name }
            }
        }
    }
    if {$slew_over > 0 || $cap_over > 0} {
        foreach entry $chosen {
            set pin [get_pins [lindex $candidate([lindex $entry 0]) 3]]
            foreach net_pin [get_pins -of_objects [get_nets -of_objects $pin]] {
                if {[get_property $net_pin slew_max] > 0.75} { lappend dropped [lindex $entry 0] }
            }
        }
    }
    # A smaller cell has less gate area, so a long net into it can break the antenna rule.
    set report [setting PLAN_WORK build/ptc_78]/plan_antennas.rpt
    check_antennas -report_file $report
    set stream [open $report]
    foreach net_name [regexp -all -inline -line {^Net: (\S+)} [read $stream]] {
        if {[string match "Net:*" $net_name]} continue
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "plan: antenna report names $net_name, which is no net" }
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {[info exists on_chosen($name)]} { lappend dropped $name }
        }
    }
    close $stream
    set dropped [lsort -unique $dropped]
    puts "plan: pass $pass gives back [llength $dropped] sizes"
    if {$dropped eq ""} break
    foreach name $dropped {
        replace_cell $name [lindex $candidate($name) 0]
        set index [lsearch -exact -index 0 $chosen $name]
        set chosen [lreplace $chosen $index $index]
    }
    while {[llength $chosen] < $budget && $next < [llength $ranked]} {
        set entry [lindex $ranked $next]
        incr next
        lappend chosen $entry
        replace_cell [lindex $entry 0] [lindex $entry 1]
    }
}
if {$dropped ne ""} {
    error "plan: the chosen sizes still break the floors after 30 passes"
}

# the saving of the whole set
read_power
set total_before 0.0
set total_after 0.0
foreach name [array names base_power] {
    set total_before [expr {$total_before + $base_power($name)}]
    set total_after [expr {$total_after + $power($name)}]
}
set estimate 0.0
foreach entry $chosen { set estimate [expr {$estimate + [lindex $entry 2]}] }
puts [format "plan: %d cells resized, %.3f mW saved in the standard cells (%.3f mW by the cells' own estimates)" \
    [llength $chosen] [expr {($total_before - $total_after) * 1e3}] [expr {$estimate * 1e3}]]
puts [format "plan: setup %.3f ns before and %.3f ns after, hold %.3f and %.3f ns" \
    $setup_before [slack_ns slow max] $hold_before [slack_ns fast min]]

# the round
set stream [open $output w]
puts $stream "# Round $round: cells sized down for power at 12.820 ns"
puts $stream "# Generated by eco/power_plan.tcl from the layout, parasitics and activity of [setting PLAN_SOURCE $start]"
puts $stream [format "# %d cells, an estimated %.3f mW less in the standard cells at ss" \
    [llength $chosen] [expr {($total_before - $total_after) * 1e3}]]
puts $stream ""
foreach entry [lsort -index 0 $chosen] {
    puts $stream [format "replace_cell %s %s" [lindex $entry 0] [lindex $entry 1]]
}
close $stream
puts "plan: wrote $output"
