# Spare cells in revision B's layout
#
# Groups of tied gates for later metal-only changes, put into the free sites of the routed
# layout. Every other cell keeps its place, and fill comes out only where a spare goes.

source flow/ptc/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
    source $file
}
source flow/ptc/final.tcl

set spare_dir [setting SPARE_DIR build/ptc_78b]
set start [setting SPARE_START $spare_dir/key_min.odb]
set stage [setting SPARE_STAGE spares]
set report_dir $spare_dir/reports

load_corners
read_db $start
source $rc_estimates
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# group contents
# The groups beside the configuration registers, the cluster input and the trigger output hold
# eight diodes, because a metal-only change cannot add the diodes that a rerouted net may need.
set group_cells {inv_2 2 nand2_2 2 nor2_2 2 nand3_2 1 mux2_2 1 xor2_2 1 buf_4 1 conb_1 1}
set diodes(grid) 2
set diodes(near) 8
set fill_masters {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# free area by query
# Fill is binned on a 10 um grid, so that a window's free area is a sum of bins.
set bin 10.0
array set free {}
array set fills {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_masters} continue
    set box [$inst getBBox]
    set key [expr {int([$box xMin] / $dbu / $bin)}],[expr {int([$box yMin] / $dbu / $bin)}]
    set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    lappend fills($key) $inst
    if {[info exists free($key)]} {
        set free($key) [expr {$free($key) + $area}]
    } else {
        set free($key) $area
    }
}

proc free_area {x y} {
    set total 0.0
    set column [expr {int($x / $::bin)}]
    set row [expr {int($y / $::bin)}]
    for {set i -2} {$i < 2} {incr i} {
        for {set j -1} {$j < 1} {incr j} {
            set key [expr {$column + $i}],[expr {$row + $j}]
            if {[info exists ::free($key)]} {
                set total [expr {$total + $::free($key)}]
            }
        }
    }
    return $total
}

# centroid of the cells whose names match PATTERN
proc centroid {pattern} {
    set xs 0.0
    set ys 0.0
    set count 0
    foreach inst [$::block getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
    }
    if {!$count} {
        error "spares: no cell matches $pattern"
    }
    return [list [expr {$xs / $count / $::dbu}] [expr {$ys / $count / $::dbu}]]
}

# The two windows with the most free area within 60 um of an anchor, at least 40 um apart.
proc beside {anchor} {
    lassign $anchor ax ay
    set candidates {}
    for {set dx -60} {$dx <= 60} {incr dx 10} {
        for {set dy -60} {$dy <= 60} {incr dy 10} {
            set x [expr {$ax + $dx}]
            set y [expr {$ay + $dy}]
            lappend candidates [list [free_area $x $y] $x $y]
        }
    }
    set chosen {}
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate area x y
        set apart 1
        foreach other $chosen {
            if {hypot($x - [lindex $other 0], $y - [lindex $other 1]) < 40} {
                set apart 0
            }
        }
        if {$apart} {
            lappend chosen [list $x $y]
        }
        if {[llength $chosen] == 2} break
    }
    return $chosen
}

# group centres
# A grid of 12 columns by 4 rows over the middle band between the macro rows, one group in the
# centre gap of each macro row, and two groups beside each of the three units.
set band_low 463.1
set band_high 1190.3
lassign [list [expr {[[$block getCoreArea] xMin] / double($dbu)}] [expr {[[$block getCoreArea] xMax] / double($dbu)}]] \
    core_left core_right
set centres {}
for {set row 0} {$row < 4} {incr row} {
    for {set column 0} {$column < 12} {incr column} {
        set x [expr {$core_left + ($core_right - $core_left) * ($column + 0.5) / 12}]
        set y [expr {$band_low + ($band_high - $band_low) * ($row + 0.5) / 4}]
        lappend centres [list grid [format spare_g%02d [expr {[llength $centres] + 1}]] $x $y]
    }
}
lappend centres {grid spare_g49 1243.5 1389.0} {grid spare_g50 1243.5 264.4}
foreach {unit pattern} {
    config {^u_config\\/register_s2}
    cluster {^u_cluster_in\\/(word|mask|header|tag|key_min)_s}
    trigger {^u_trigger_out\\/(trg_data|trg_valid_reg|trg_readback_reg)}
} {
    set number 0
    foreach centre [beside [centroid $pattern]] {
        lappend centres [list near spare_${unit}_$number {*}$centre]
        incr number
    }
}
set only [setting SPARE_GROUPS ""]

# cells of each group, placed at its centre and legalized into the free sites nearby
# The router follows the new cells and nets from the start of its incremental mode on.
global_route -start_incremental
set spares {}
set removed_fill 0
set stream [open [report_file ${stage}_groups.rpt] w]
puts $stream [format "%-16s %-5s %9s %9s %6s" group kind x_um y_um cells]
foreach centre $centres {
    lassign $centre kind group cx cy
    if {$only ne "" && $group ni $only} continue

    # fill within 20 um of the centre in x and two rows in y
    set left [expr {round(($cx - 20) * $dbu)}]
    set right [expr {round(($cx + 20) * $dbu)}]
    set bottom [expr {round(($cy - 5.44) * $dbu)}]
    set top [expr {round(($cy + 5.44) * $dbu)}]
    for {set column [expr {int(($cx - 30) / $bin)}]} {$column <= int(($cx + 20) / $bin)} {incr column} {
        for {set row [expr {int(($cy - 10) / $bin)}]} {$row <= int(($cy + 6) / $bin)} {incr row} {
            if {![info exists fills($column,$row)]} continue
            set kept {}
            foreach inst $fills($column,$row) {
                set box [$inst getBBox]
                if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
                    odb::dbInst_destroy $inst
                    incr removed_fill
                } else {
                    lappend kept $inst
                }
            }
            set fills($column,$row) $kept
        }
    }

    set cells {}
    foreach {type count} [concat $group_cells [list diode_2 $diodes($kind)]] {
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__$type]
        for {set n 0} {$n < $count} {incr n} {
            set cell [odb::dbInst_create $block $master ${group}_${type}_$n]
            $cell setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
            $cell setPlacementStatus PLACED
            lappend cells $cell
        }
    }

    # ties
    # Every input of the group's gates goes to the tie cell's low output; diodes stay open.
    set tie [odb::dbNet_create $block ${group}_tie]
    foreach cell $cells {
        set type [[$cell getMaster] getName]
        if {[string match *conb_1 $type]} {
            [$cell findITerm LO] connect $tie
        } elseif {![string match *diode_2 $type]} {
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie
                }
            }
        }
    }
    lappend spares {*}$cells
    puts $stream [format "%-16s %-5s %9.2f %9.2f %6d" $group $kind $cx $cy [llength $cells]]
    set centre_of($group) [list $cx $cy]
}
close $stream
puts "spares: [llength $spares] cells in [array size centre_of] groups, $removed_fill fill cells removed"

# legalization
# Only the spares move. conb_1 keeps a free site on each side, because it breaks npc.2 beside
# some cells.
array set spare {}
foreach cell $spares {
    set spare([$cell getName]) 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED FIRM} && ![info exists spare([$inst getName])]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
set_placement_padding -masters $tie_cell -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# place of each spare and its distance from the group's centre
set stream [open [report_file ${stage}_cells.rpt] w]
foreach cell $spares {
    regexp {^(spare_[a-z]+_?\d+)_} [$cell getName] -> group
    lassign $centre_of($group) cx cy
    lassign [$cell getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    puts $stream [format "%-24s %-26s %9.2f %9.2f %7.2f" [$cell getName] [[$cell getMaster] getName] \
        $x $y [expr {hypot($x - $cx, $y - $cy)}]]
}
close $stream

# routing of the tie nets
global_route -end_incremental -congestion_report_file [report_file ${stage}_congestion.rpt]
detailed_route -output_drc [report_file ${stage}_drc.rpt] -droute_end_iter 64 -verbose 1
check_antennas -report_file [report_file ${stage}_antennas.rpt]
if {![design_is_routed]} {
    error "spares: some nets are not routed"
}

# fill back into the windows
filler_placement $fill_masters
global_connect
check_placement -verbose
check_supplies
rename_clashing_nets
write_db $spare_dir/$stage.odb
write_def $spare_dir/$stage.def
write_verilog $spare_dir/$stage.v
write_gds $spare_dir/$stage.def $spare_dir/$stage.gds
