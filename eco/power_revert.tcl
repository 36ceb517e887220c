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

# A net still over the bound has a driver at its largest size or a frozen one. insert_buffer
# crashed on this routed database (signal 11), so such a net is only listed, and the round is
# not written while one of them is over the limit itself.
set slew_limit [setting REVERT_SLEW_LIMIT 0.75]
set over_limit 0
set left {}
foreach net [get_nets *] {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $slew_bound} continue
    lappend left [format "%s %.3f" [get_full_name $net] $worst]
    if {$worst > $slew_limit} { incr over_limit }
}
foreach line $left {
    puts "revert: left over $slew_bound ns: $line"
}
if {$over_limit > 0} {
    error "revert: $over_limit nets stay over the $slew_limit ns limit, so no round is written"
}

puts [format "revert: %d cells resized, setup %.3f ns, hold %.3f ns" \
    [dict size $changed] [slack_ns slow max] [slack_ns fast min]]

set stream [open $output w]
puts $stream "# Round $round: setup margin back on paths below $floor ns at 12.820 ns, and slews under $slew_bound ns where a size allows"
puts $stream "# Generated by eco/power_revert.tcl from the layout of round [expr {$round - 1}] and its extraction"
puts $stream "# [dict size $changed] cells resized, [llength $left] nets left between $slew_bound and $slew_limit ns"
puts $stream ""
puts $stream "set antenna_margin 0"
foreach name [lsort [dict keys $changed]] {
    puts $stream "replace_cell $name [dict get $changed $name]"
}
foreach line $left {
    puts $stream "# left: $line"
}
close $stream
