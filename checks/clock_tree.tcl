# Clock sink arrivals of one corner and one mode, for checks/clock_tree.py

source flow/ptc/setup.tcl
source flow/lib/design.tcl

set database $::env(CLOCK_TREE_DB)
set corner $::env(CLOCK_TREE_CORNER)
set mode $::env(CLOCK_TREE_MODE)
set spef $::env(CLOCK_TREE_SPEF)
set output $::env(CLOCK_TREE_OUT)

# layout
# Only this corner is loaded, because with several corners in one session the latencies of
# one can leak into another.
set ::corners [list $corner]
load_corners
read_db $database
source $::rc_estimates

# constraints
# The SDC propagates its clocks only once it sees the tree as built.
set ::clock_tree_built 1
read_constraints $::sdc_mode($mode)

# parasitics
# Estimation comes after the SDC, so that clock nets get the clock wire RC.
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# sinks
set stream [open $output w]
puts $stream "session\t$corner\t$mode"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set root [get_property $clock sources]
    puts $stream "root\t$name\t[get_full_name $root]\t[get_property $root arrival_max_rise]"

    foreach pin [all_registers -clock $clock -clock_pins] {
        set clocks [lmap item [get_property $pin clocks] { get_name $item }]
        if {$name ni $clocks} {
            continue
        }
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        puts $stream [join [list sink $name [get_full_name $pin] $cell [llength $clocks] \
            [get_property $pin arrival_max_rise]] \t]
    }
}

# register clock pins that no clock reaches
foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]] == 0} {
        puts $stream "unclocked\t[get_full_name $pin]"
    }
}

# tree drivers without SPEF parasitics
# A SPEF that misses part of the tree would otherwise give short arrivals without a word.
# Estimated parasitics never count as annotated, so only SPEF is checked.
set scene [sta::cmd_scene]
set check_spef [expr {$spef ne ""}]
foreach clock [all_clocks] {
    set root [get_property $clock sources]
    if {$check_spef && ![sta::parasitics_annotated $root $scene]} {
        puts $stream "unannotated\t[get_full_name $root]"
    }
}
set seen [dict create]
set pins [all_registers -clock_pins]
while {[llength $pins]} {
    set inputs {}
    foreach pin $pins {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            if {$check_spef && ![sta::parasitics_annotated $driver $scene]} {
                puts $stream "unannotated\t[get_full_name $driver]"
            }
            foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"] {
                if {[get_property $input is_clock]} {
                    lappend inputs $input
                }
            }
        }
    }
    set pins $inputs
}
puts $stream "nets\t[dict size $seen]"
puts $stream "end"
close $stream
