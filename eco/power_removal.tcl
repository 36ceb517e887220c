# Power trial: buffers of the 78 MHz layout taken out, in one batch of cells that are not each
# other's neighbours
#
# Every net is estimated from placement here, before and after, since a merged net has no
# extracted parasitics. The result is a table of the power change, the slew and the slack that
# each removal gives, for the power analysis of the ECO rounds. Nothing is written to the layout.

source flow/ptc/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
    source $file
}

set signoff_dir [setting PLAN_SIGNOFF build/signoff/ptc_78]
set start [setting PLAN_DB build/ptc_78/6_final.odb]
set output [setting PLAN_OUTPUT build/ptc_78/power_removal.tsv]
set first [setting PLAN_FIRST 0]
set count [setting PLAN_COUNT 400]

load_corners
read_db $start
source $rc_estimates
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc_mode(func) $core_period_eco
namespace eval ::so {}
source [setting PLAN_ACTIVITY $signoff_dir/activity/activity.tcl]
set block [ord::get_db_block]
set slow [sta::find_scene slow]

proc read_power {} {
    array unset ::power
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} continue
        set name [$inst getName]
        set ::power($name) [lindex [sta::instance_power [sta::find_instance $name] $::slow] 3]
    }
}

# candidates: unfrozen buffers by their own power
# Port buffers stay, since the port budgets were set with them, and so do buffers on a clock
# net, on scan_en, or before a scan input, as in the round driver.
read_power
array set base_power [array get power]
set ranked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {__(buf|clkbuf)_[0-9]+$} $master] || [regexp {^(input|output)[0-9]+$} $name]} continue
    set kept 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getSigType] eq "CLOCK" || [$net getName] eq "scan_en"} { set kept 1 }
        foreach other [$net getITerms] {
            if {[[$other getMTerm] getName] in {SCD SCE}} { set kept 1 }
        }
    }
    if {!$kept} { lappend ranked [list $name $base_power($name)] }
}
set ranked [lrange [lsort -real -decreasing -index 1 $ranked] $first [expr {$first + $count - 1}]]
set listed [setting PLAN_CANDIDATES ""]
if {$listed ne ""} {
    array set wanted {}
    foreach name [split [string trim [exec cat $listed]] \n] { set wanted($name) 1 }
    set kept {}
    foreach entry $ranked {
        if {[info exists wanted([lindex $entry 0])]} { lappend kept $entry }
    }
    set ranked $kept
}
set setup_before [slack_ns slow max]
set hold_before [slack_ns fast min]
puts "removal: [sta::max_slew_violation_count] slews over before"

# one batch of independent removals
array set taken {}
set batch {}
foreach entry $ranked {
    set name [lindex $entry 0]
    set inst [$block findInst $name]
    set group [list $name]
    set loads {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set other_name [[$other getInst] getName]
            if {[info exists base_power($other_name)]} { lappend group $other_name }
            if {[$iterm isOutputSignal] && [$other isInputSignal]} {
                lappend loads [[sta::find_instance $other_name] find_pin [[$other getMTerm] getName]]
            }
        }
    }
    set clash 0
    foreach member $group {
        if {[info exists taken($member)]} { set clash 1 }
    }
    if {$clash} continue
    foreach member $group { set taken($member) 1 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { lappend feeds([[$other getInst] getName]) $name }
        }
    }
    set before($name) [list [lsort -unique $group] $loads [get_property [get_pins $name/X] slack_max] \
        [get_property [get_pins $name/X] slack_min] [get_property [get_pins $name/X] arrival_max_rise]]
    lappend batch $name
}
puts "removal: [llength $batch] buffers in the batch"

if {$batch eq ""} {
    error "removal: no buffer to take out"
}
remove_buffers {*}$batch
read_power
puts [format "removal: setup %.3f ns before and %.3f ns after, hold %.3f and %.3f ns, %d slews over" \
    $setup_before [slack_ns slow max] $hold_before [slack_ns fast min] [sta::max_slew_violation_count]]
# removals that break a floor
# A removal loads its driver with the buffer's net, so every path and slew through a driver of a
# removed buffer is laid to that buffer.
proc blame {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return {} }
    set found {}
    foreach other [[$iterm getNet] getITerms] {
        set name [[$other getInst] getName]
        if {[$other isOutputSignal] && [info exists ::feeds($name)]} { lappend found {*}$::feeds($name) }
    }
    return $found
}
set blamed {}
foreach {side scene floor} [list max slow $setup_before min fast $hold_before] {
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000 -slack_max [expr {$floor - 0.001}]] {
        foreach point [get_property $path points] {
            lappend blamed {*}[blame [get_property $point pin]]
        }
    }
}
foreach driver [array names feeds] {
    foreach iterm [[$block findInst $driver] getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set pin [[sta::find_instance [[$load getInst] getName]] find_pin [[$load getMTerm] getName]]
            if {[get_property $pin slew_max] > 0.6} { lappend blamed {*}$feeds($driver) }
        }
    }
}
set blamed [lsort -unique $blamed]
puts "removal: [llength $blamed] removals break a floor: $blamed"

set stream [open $output w]
puts $stream "inst\tcell_power_w\tchange_w\tload_slew_ns\tload_arrival_change_ns\tslack_max\tslack_min\tload_slack_max\tload_slack_min\tblamed"
foreach name $batch {
    lassign $before($name) group loads slack_max slack_min arrival
    set change 0.0
    foreach member $group {
        if {[info exists power($member)]} {
            set change [expr {$change + $power($member) - $base_power($member)}]
        } else {
            set change [expr {$change - $base_power($member)}]
        }
    }
    set slew 0.0
    set later -1e9
    set worst_max 1e9
    set worst_min 1e9
    foreach pin $loads {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
        set later [expr {max($later, [get_property $pin arrival_max_rise] - $arrival)}]
        set worst_max [expr {min($worst_max, [get_property $pin slack_max])}]
        set worst_min [expr {min($worst_min, [get_property $pin slack_min])}]
    }
    puts $stream "$name\t$base_power($name)\t$change\t$slew\t$later\t$slack_max\t$slack_min\t$worst_max\t$worst_min\t[expr {$name in $blamed}]"
}
close $stream
puts "removal: wrote $output"
