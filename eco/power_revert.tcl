# Setup margin after a power round, written out as the next round
# Run as: REVERT_DB=... REVERT_SPEF_SLOW=... REVERT_SPEF_FAST=... openroad -exit eco/power_revert.tcl

source flow/ptc/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
    source $file
}

set start [setting REVERT_DB build/ptc_78/round2.odb]
set frozen_db [setting REVERT_FROZEN build/ptc/6_final.odb]
set floor [setting REVERT_FLOOR 0.25]
set output [setting REVERT_OUTPUT eco/round3.tcl]
set round [setting REVERT_ROUND 3]

# frozen masters
# A second database cannot be loaded beside the block, so the frozen masters come from the
# snapshot that checks/eco_cells.py writes in a child process.
set snapshot [setting REVERT_WORK build/ptc_78]/revert_frozen.json
exec openroad -python -no_splash -exit checks/eco_cells.py --snapshot $frozen_db $snapshot
set masters {}
set listing [exec python3 -c {import json, sys; print("\n".join(k + " " + v[0] for k, v in json.load(open(sys.argv[1]))["cells"].items()))} $snapshot]
foreach line [split $listing \n] {
    lassign [split $line " "] name master
    dict set masters $name $master
}
if {[dict size $masters] == 0} {
    error "revert: no masters read from $frozen_db"
}

load_corners
read_db $start
read_spef -corner slow [setting REVERT_SPEF_SLOW build/ptc_78/round2_end_slow.spef]
read_spef -corner fast [setting REVERT_SPEF_FAST build/ptc_78/round2_end_fast.spef]
set ::clock_tree_built 1
read_constraints $sdc_mode(func) $core_period_eco
set block [ord::get_db_block]

# cells on paths below the floor
# A resize of round 2 on such a path gets its frozen size back. Where none is left, a buffer or
# gate whose output slew is over 0.2 ns is made one size stronger, since the removals of the
# round left some fanout buffers with a longer net to drive.
set changed {}
for {set pass 0} {$pass < 20} {incr pass} {
    set found {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -slack_max $floor] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL" || ![$pin is_driver]} continue
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {[regexp {__(s?e?df|dlx|dlr|s?dlclkp|clk)} $master]} continue
            if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> family size]} continue
            set frozen_size 0
            if {[dict exists $masters $name]} {
                regexp {_([0-9]+)$} [dict get $masters $name] -> frozen_size
            }
            if {$frozen_size > $size} {
                set target [dict get $masters $name]
            } elseif {[get_property $pin slew_max] > 0.2} {
                set target ""
                foreach option {1 2 4 6 8 12 16} {
                    if {$option > $size && $target eq "" && [[ord::get_db] findMaster ${family}_$option] ne "NULL"} {
                        set target ${family}_$option
                    }
                }
                if {$target eq ""} continue
            } else {
                continue
            }
            dict set found $name $target
        }
    }
    puts [format "revert: pass %d, setup %.3f ns, %d cells to resize on paths below %.2f ns" \
        $pass [slack_ns slow max] [dict size $found] $floor]
    if {[dict size $found] == 0} break
    dict for {name target} $found {
        replace_cell $name $target
        dict set changed $name $target
    }
}
# drivers of pins over the slew bound
# The same edits leave some joined nets with a slow edge, so each of their drivers is made one
# size stronger, or given its frozen size back, until no pin is over the bound.
set slew_bound [setting REVERT_SLEW 0.7]
for {set pass 0} {$pass < 10} {incr pass} {
    set found {}
    foreach net [get_nets *] {
        set driver ""
        set slow 0
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[$pin is_driver]} { set driver $pin }
            if {[get_property $pin slew_max] > $slew_bound} { set slow 1 }
        }
        if {!$slow || $driver eq ""} continue
        set inst [sta::sta_to_db_inst [$driver instance]]
        if {$inst eq "NULL"} continue
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[regexp {__(s?e?df|dlx|dlr|s?dlclkp)} $master] || [$inst isDoNotTouch]} continue
        set clocked 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clocked 1 }
        }
        if {$clocked || ![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> family size]} continue
        set target ""
        foreach option {1 2 4 6 8 12 16} {
            if {$option > $size && $target eq "" && [[ord::get_db] findMaster ${family}_$option] ne "NULL"} {
                set target ${family}_$option
            }
        }
        if {$target ne ""} { dict set found $name $target }
    }
    puts [format "revert: slew pass %d, %d slews over, %d drivers to resize" \
        $pass [sta::max_slew_violation_count] [dict size $found]]
    if {[dict size $found] == 0} break
    dict for {name target} $found {
        replace_cell $name $target
        dict set changed $name $target
    }
}

# A net still over the bound has its slow loads moved to a new buffer at their centre.
set inserted {}
foreach net [get_nets *] {
    set slow {}
    set sum_x 0.0
    set sum_y 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[$pin is_driver] || [get_property $pin slew_max] <= $slew_bound} continue
        if {[string match "*__diode_*" [get_property [$pin instance] ref_name]]} continue
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend slow [get_full_name $pin]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    if {$slow eq ""} continue
    # insert_buffer crashed on one load pin (after RSZ-0069), so a lone slow load takes the next
    # slowest load of its net along.
    if {[llength $slow] == 1} {
        set next ""
        set next_slew 0
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[$pin is_driver] || [get_full_name $pin] in $slow} continue
            if {[string match "*__diode_*" [get_property [$pin instance] ref_name]]} continue
            if {[get_property $pin slew_max] > $next_slew} {
                set next $pin
                set next_slew [get_property $pin slew_max]
            }
        }
        if {$next ne ""} {
            lassign [[sta::sta_to_db_pin $next] getAvgXY] found x y
            lappend slow [get_full_name $next]
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lappend inserted [list [get_full_name $net] $slow [expr {$sum_x / [llength $slow] / $dbu}] \
        [expr {$sum_y / [llength $slow] / $dbu}]]
}
puts "revert: [llength $inserted] nets get a buffer for their slow loads"

puts [format "revert: %d cells resized, setup %.3f ns, hold %.3f ns" \
    [dict size $changed] [slack_ns slow max] [slack_ns fast min]]

set stream [open $output w]
puts $stream "# Round $round: setup margin back on paths below $floor ns at 12.820 ns, and slews under $slew_bound ns"
puts $stream "# Generated by eco/power_revert.tcl from the layout of round [expr {$round - 1}] and its extraction"
puts $stream "# [dict size $changed] cells resized, [llength $inserted] buffers added"
puts $stream ""
puts $stream "set antenna_margin 0"
foreach name [lsort [dict keys $changed]] {
    puts $stream "replace_cell $name [dict get $changed $name]"
}
if {$inserted ne ""} {
    puts $stream {
# A frozen register or macro among the loads keeps its master and place and only has its pin
# moved to the new buffer's net, which insert_buffer refuses while the cell is dont-touch.
proc buffer_slow_loads {net location pins} {
    set loads [get_pins $pins]
    set frozen {}
    foreach pin $loads {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend frozen $inst
        }
    }
    # With one load pin, insert_buffer ignores -net (RSZ-0069) and then crashed, so a net with
    # one gate among its loads is buffered whole, its antenna diodes with it.
    set gates 0
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        if {![string match "*__diode_*" [get_property [$pin instance] ref_name]]} { incr gates }
    }
    if {[llength $loads] == 1 && $gates == 1} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $net -location $location
    } else {
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $net -location $location -load_pins $loads
    }
    foreach inst $frozen { $inst setDoNotTouch 1 }
}
}
}
foreach entry $inserted {
    lassign $entry net pins x y
    puts $stream [format "buffer_slow_loads {%s} {%.2f %.2f} {%s}" $net $x $y [join $pins " "]]
}
close $stream
