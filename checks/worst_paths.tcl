# Worst path of each group at one core period, for checks/worst_paths.py

source flow/ptc/setup.tcl
source flow/lib/design.tcl

set database $::env(WORST_PATHS_DB)
set spef $::env(WORST_PATHS_SPEF)
set period $::env(WORST_PATHS_PERIOD)
set groups $::env(WORST_PATHS_GROUPS)
set output $::env(WORST_PATHS_OUT)
set corner slow
set mode func

# layout
# Only the slow corner is loaded, because with several corners in one session the latencies
# of one can leak into another.
set ::corners [list $corner]
load_corners
read_db $database
source $::rc_estimates

# constraints
set ::clock_tree_built 1
read_constraints $::sdc_mode($mode) $period

# parasitics
# A SPEF from another layout still loads, with a warning per net it cannot place, so any
# warning is passed on to the driver.
utl::teeStringBegin
read_spef $spef
set spef_log [utl::teeStringEnd]
set spef_warnings [regexp -all -line {^\[WARNING} $spef_log]

set stream [open $output w]
proc emit {args} {
    puts $::stream [join $args \t]
}

emit session $period $corner $mode
foreach file $::liberty($corner) {
    emit liberty $file
}
emit corners {*}$::corners
foreach clock [all_clocks] {
    emit clock [get_name $clock] [get_property $clock period]
}
emit spef_warnings $spef_warnings

# object sets
set registers [all_registers -cells -edge_triggered]
set flops {}
set macros {}
foreach cell $registers {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        lappend macros $cell
    } else {
        lappend flops $cell
    }
}

proc matching {objects pattern} {
    set found {}
    foreach object $objects {
        if {[regexp -- $pattern [get_full_name $object]]} {
            lappend found $object
        }
    }
    return $found
}

proc object_set {kind pattern} {
    switch -- $kind {
        flops { return [matching $::flops $pattern] }
        macros { return [matching $::macros $pattern] }
        pins { return [matching [get_pins -of_objects $::registers] $pattern] }
        inputs { return [matching [all_inputs] $pattern] }
        outputs { return [matching [all_outputs] $pattern] }
        clock { return [get_clocks -quiet $pattern] }
    }
    error "unknown object kind $kind"
}

proc ns {seconds} {
    format %.4f [expr {$seconds * 1e9}]
}

proc um {location} {
    if {[llength $location] != 2} {
        return [list - -]
    }
    lmap value $location { format %.3f [expr {$value * 1e6}] }
}

# groups
set scene [sta::cmd_scene]
set group_file [open $groups]
set group_lines [split [string trim [read $group_file]] \n]
close $group_file

foreach line $group_lines {
    lassign [split $line \t] group from_spec through_spec to_spec
    set options {}
    set empty 0
    foreach role {from through to} spec [list $from_spec $through_spec $to_spec] {
        if {$spec eq "-"} {
            continue
        }
        lassign [split $spec :] kind
        set pattern [string range $spec [string length $kind:] end]
        set objects [object_set $kind $pattern]
        emit set $group $role $kind [llength $objects]
        # An empty list would lift the restriction instead of matching nothing.
        if {![llength $objects]} {
            set empty 1
        }
        lappend options -$role $objects
    }
    if {$empty} {
        continue
    }

    # worst path
    # Path ends go stale at the next search, so each one is read out before the count below.
    set ends [sta::find_timing_paths {*}$options -path_delay max -group_path_count 1 \
        -endpoint_path_count 1]
    set worst ""
    foreach end $ends {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    if {$worst ne ""} {
        set launch [sta::get_property $worst startpoint_clock]
        set capture [sta::get_property $worst endpoint_clock]
        emit path $group \
            [get_full_name [sta::get_property $worst startpoint]] \
            [get_full_name [$worst pin]] \
            [expr {$launch in {NULL {}} ? "-" : [get_name $launch]}] \
            [expr {$capture in {NULL {}} ? "-" : [get_name $capture]}] \
            [expr {[$worst is_path_delay] ? "max_delay" : "clock"}] \
            [ns [$worst data_arrival_time]] [ns [$worst data_required_time]] [ns [$worst slack]]
        # The points run from the launch pin to the endpoint, without the clock network.
        foreach point [sta::get_property $worst points] {
            set pin [$point pin]
            if {[$pin is_top_level_port]} {
                set cell -
                set buffer 0
                set inverter 0
            } else {
                set library_cell [[$pin instance] liberty_cell]
                set cell [$library_cell name]
                set buffer [$library_cell is_buffer]
                set inverter [$library_cell is_inverter]
            }
            emit point $group [get_full_name $pin] $cell [sta::pin_direction $pin] \
                [$pin is_top_level_port] $buffer $inverter \
                {*}[um [sta::pin_location $pin]] [ns [$point arrival]] \
                [sta::parasitics_annotated $pin $scene]
        }
    }

    # endpoints with negative slack
    set failing [dict create]
    foreach end [sta::find_timing_paths {*}$options -path_delay max -group_path_count 10000000 \
        -endpoint_path_count 1 -slack_max 0.0] {
        if {[$end slack] < 0.0} {
            dict set failing [get_full_name [$end pin]] 1
        }
    }
    emit negative $group [dict size $failing]
}

emit end
close $stream
