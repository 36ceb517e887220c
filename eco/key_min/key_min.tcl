# Revision B: KEY_MIN at address 6, added to the 78 MHz layout of release 1.2
#
# Sourced by flow/scripts/eco.tcl between the start and the end of incremental global routing.
# The gates come from eco/key_min/patch.tcl; this file adds the 32 flops, hooks the gates onto
# the existing nets, joins the flops to the clock tree and stitches them into the core chains.

set antenna_margin 30
set antenna_diode_limit 100

# names
# Hierarchical names in the database escape the separator and the bit brackets.
proc layout_name {name} {
    return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [layout_name $name]]
    if {$inst eq "NULL"} {
        error "key_min: no cell $name in the layout"
    }
    return $inst
}

proc pin_net {name pin} {
    set net [[[find_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "key_min: $name/$pin is not connected"
    }
    return $net
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "key_min: no net $name in the layout"
    }
    return $net
}

# Frozen cells and clock nets are dont-touch for the whole round, so a pin is moved with the
# flag lifted for that one call.
proc attach {iterm net} {
    set inst [$iterm getInst]
    set inst_flag [$inst isDoNotTouch]
    set net_flag [$net isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        set old [$iterm getNet]
        set old_flag [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_flag
    }
    $iterm connect $net
    $inst setDoNotTouch $inst_flag
    $net setDoNotTouch $net_flag
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "key_min: net $name exists already"
    }
    return $net
}

proc new_cell {master name x y} {
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "key_min: cell $name exists already"
    }
    $cell setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $cell setPlacementStatus PLACED
    lappend ::key_min_cells $cell
    return $cell
}
set key_min_cells {}

# a net's loads other than scan inputs, which keep the flop's own value in shift mode
proc functional_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
            lappend loads $iterm
        }
    }
    return $loads
}

# patch ports
# An input port names the existing net that the gates read. An output port gets a new net,
# and the pins that read the replaced net move onto it.
proc reroute_loads {port net loads} {
    set ::patch_net($port) [new_net key_min_[string map {[ _ ] {}} $port]]
    foreach iterm $loads {
        attach $iterm $::patch_net($port)
    }
}

# The cluster word's register drives its long nets to the configuration registers already, at
# up to 0.7 ns of slew, so the patch taps them through a buffer beside their nearest load.
proc tap {port net} {
    set ::tapped($port) $net
    set ::patch_net($port) [new_net key_min_tapped_[string map {[ _ ] {}} $port]]
}

for {set bit 0} {$bit < 8} {incr bit} {
    tap data_s0\[$bit\] [pin_net "u_cluster_in/word_s0\[$bit\]" Q]
    set patch_net(key_min_s8\[$bit\]) [pin_net "u_trigger_out/side_s8\[[expr {$bit + 6}]\]" Q]

    set register "u_config/register_s2\[$bit\]"
    set patch_net(register_value_a\[$bit\]) [pin_net $register D]
    reroute_loads register_value\[$bit\] {} [list [[find_inst $register] findITerm D]]

    set side "u_trigger_out/side_s4\[[expr {$bit + 6}]\]"
    set patch_net(side_a\[$bit\]) [pin_net $side D]
    reroute_loads side\[$bit\] {} [list [[find_inst $side] findITerm D]]

    set net [pin_net "u_sorter/u_merge/key_s8\[$bit\]" Q]
    set patch_net(key_s8\[$bit\]) $net
    reroute_loads key\[$bit\] $net [functional_loads $net]
}
for {set bit 0} {$bit < 4} {incr bit} {
    tap address_s0\[$bit\] [pin_net "u_cluster_in/word_s0\[[expr {$bit + 24}]\]" Q]
    set patch_net(address_s1\[$bit\]) [find_net [layout_name "address_s1\[$bit\]"]]

    set net [pin_net "u_sorter/u_merge/road_s8\[$bit\]" Q]
    set patch_net(road_s8\[$bit\]) $net
    reroute_loads road\[$bit\] $net [functional_loads $net]
}
for {set bit 0} {$bit < 5} {incr bit} {
    set net [pin_net "u_sorter/u_merge/bin_s8\[$bit\]" Q]
    set patch_net(bin_s8\[$bit\]) $net
    reroute_loads bin\[$bit\] $net [functional_loads $net]
}
set patch_net(ambiguous_s8) [pin_net u_sorter/u_merge/ambiguous_s8_reg Q]
reroute_loads ambiguous $patch_net(ambiguous_s8) [functional_loads $patch_net(ambiguous_s8)]
set patch_net(write_s0) [pin_net u_cluster_in/write_s0_reg Q]
set patch_net(readback_s3) [pin_net "u_cluster_in/readback_s\[3\]" Q]

# flops
# KEY_MIN sits on two ungated leaves beside the configuration registers, which have the
# slew headroom that the leaf of ENERGY_MIN lacks. The carry flops join the cluster input's
# gated leaves of edges 1 to 3. Each flop starts at its leaf's sinks and is legalized later.
proc leaf_centre {net} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
            incr count
        }
    }
    return [list [expr {$x / $count / 1000.0}] [expr {$y / $count / 1000.0}]]
}

set reset [pin_net "u_config/energy_min\[0\]" RESET_B]
set leaves {
    key_min    {clk_core_direct_8_leaf_net clk_core_direct_13_leaf_net}
    key_min_s1 {u_cluster_in/clk_s1_leaf_net}
    key_min_s2 {u_cluster_in/clk_s2_leaf_net}
    key_min_s3 {u_cluster_in/clk_s3_leaf_net}
}
set key_min_flops {}
for {set bit 0} {$bit < 8} {incr bit} {
    set patch_net(key_min\[$bit\]) [new_net [layout_name "key_min\[$bit\]"]]
    set patch_net(key_min_next\[$bit\]) [new_net key_min_next_$bit]
    set patch_net(key_min_s1\[$bit\]) [new_net [layout_name "key_min_s1\[$bit\]"]]
    set patch_net(key_min_s2\[$bit\]) [new_net [layout_name "key_min_s2\[$bit\]"]]
    set patch_net(key_min_s3\[$bit\]) [new_net [layout_name "key_min_s3\[$bit\]"]]

    foreach {carry names} $leaves {
        set leaf [find_net [layout_name [lindex $names [expr {$bit * [llength $names] / 8}]]]]
        lassign [leaf_centre $leaf] x y
        if {$carry eq "key_min"} {
            set flop [new_cell sky130_fd_sc_hd__sdfrtp_2 [layout_name "u_config/key_min\[$bit\]"] $x $y]
            attach [$flop findITerm D] $patch_net(key_min_next\[$bit\])
            attach [$flop findITerm RESET_B] $reset
        } else {
            set flop [new_cell sky130_fd_sc_hd__sdfxtp_2 [layout_name "u_cluster_in/$carry\[$bit\]"] $x $y]
            set previous [dict get {key_min_s1 key_min key_min_s2 key_min_s1 key_min_s3 key_min_s2} $carry]
            attach [$flop findITerm D] $patch_net($previous\[$bit\])
        }
        attach [$flop findITerm Q] $patch_net($carry\[$bit\])
        attach [$flop findITerm CLK] $leaf
        lappend key_min_flops $flop
    }
}

# gates
# Each gate starts at the cells that it drives, which keeps the new nets into the registers and
# the trigger word short. Gates that drive only other new gates find their place in a later pass.
proc patch_gate {number master pins} {
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] key_min_patch_$number]
    foreach {pin port} $pins {
        if {![info exists ::patch_net($port)]} {
            set ::patch_net($port) [new_net key_min_patch_$port]
        }
        attach [$cell findITerm $pin] $::patch_net($port)
    }
    lappend ::key_min_gates $cell
    lappend ::key_min_cells $cell
}
set key_min_gates {}
source eco/key_min/patch.tcl

proc place_at_loads {cell} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal] || [$inst getPlacementStatus] eq "NONE"} continue
            lassign [$inst getLocation] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
            incr count
        }
    }
    if {$count == 0} {
        return 0
    }
    $cell setLocation [expr {$x / $count}] [expr {$y / $count}]
    $cell setPlacementStatus PLACED
    return 1
}
set unplaced $key_min_gates
while {[llength $unplaced]} {
    set left {}
    foreach cell $unplaced {
        if {![place_at_loads $cell]} {
            lappend left $cell
        }
    }
    if {[llength $left] == [llength $unplaced]} {
        error "key_min: [llength $left] gates drive no placed cell"
    }
    set unplaced $left
}

# The loads of a net and of the repeaters after it, each with the net that reaches it
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [functional_loads $net] {
        set inst [$iterm getInst]
        lappend found [list $iterm $net]
        if {[regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]] && ![string match key_min_* [$inst getName]]} {
            set output [$inst findITerm X]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[loads_through_buffers [$output getNet]]
            }
        }
    }
    return $found
}

set tap_buffer sky130_fd_sc_hd__buf_2
foreach port [lsort [array names tapped]] {
    set x 0
    set y 0
    set count 0
    foreach iterm [$patch_net($port) getITerms] {
        lassign [[$iterm getInst] getLocation] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        incr count
    }
    set nearest {}
    foreach load [loads_through_buffers $tapped($port)] {
        lassign $load iterm net
        lassign [[$iterm getInst] getLocation] px py
        set distance [expr {abs($px - $x / $count) + abs($py - $y / $count)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $px $py $net]
        }
    }
    set name key_min_tap_[string map {[ _ ] {}} $port]
    set buffer [new_cell $tap_buffer $name [expr {[lindex $nearest 1] / 1000.0}] [expr {[lindex $nearest 2] / 1000.0}]]
    attach [$buffer findITerm A] [lindex $nearest 3]
    attach [$buffer findITerm X] $patch_net($port)
}

# scan
# The 32 flops go into the seven core chains, four or five each, which brings them from 607
# and 608 flops to 612 and 613. Each chain takes its flops as one group, in the gap between two
# neighbouring flops that the group lengthens least, and the flop after the gap then shifts from
# the group's last flop. Most chains pass far from the configuration registers, so a hop longer
# than scan_hop_um runs between two buffers: one beside the driver for the slew of the long wire,
# and one beside the scan input, whose larger gate keeps the wire within its antenna limit.
set scan_hop_um 150
set scan_driver sky130_fd_sc_hd__buf_4
set scan_receiver sky130_fd_sc_hd__buf_8

set chain_report [setting SCAN_CHAINS $build_dir/reports/3_place_scan_chains.rpt]
set stream [open $chain_report]
set chain_clock {}
set chains {}
while {[gets $stream line] >= 0} {
    if {[regexp {^chain (\d+)\s+(\S+)\s+(\d+) flops} $line -> chain clock count]} {
        dict set chain_clock $chain $clock
        dict set chains $chain {}
    } elseif {[regexp {^\s+(\d+) (\S+)$} $line -> chain name]} {
        dict lappend chains $chain $name
    }
}
close $stream

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# the gap of each core chain that is nearest the new flops
set centre [new_cell sky130_fd_sc_hd__buf_1 key_min_centre 0 0]
set x 0
set y 0
foreach flop $key_min_flops {
    lassign [$flop getLocation] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
}
$centre setLocation [expr {$x / [llength $key_min_flops]}] [expr {$y / [llength $key_min_flops]}]

set core_chains {}
set total [llength $key_min_flops]
dict for {chain flops} $chains {
    if {[dict get $chain_clock $chain] ne "clk_core"} continue
    incr total [llength $flops]
    set best {}
    for {set position 0} {$position < [llength $flops] - 1} {incr position} {
        set name [lindex $flops $position]
        if {[string match *sync* $name]} continue
        set leader [[ord::get_db_block] findInst $name]
        set follower [[ord::get_db_block] findInst [lindex $flops [expr {$position + 1}]]]
        if {[[$follower findITerm SCD] getNet] ne [[$leader findITerm Q] getNet]} continue
        set detour [expr {[distance $leader $centre] + [distance $centre $follower] - [distance $leader $follower]}]
        if {$best eq "" || $detour < [lindex $best 0]} {
            set best [list $detour $position $leader $follower]
        }
    }
    lappend core_chains [list $chain {*}$best]
}
odb::dbInst_destroy $centre
set key_min_cells [lrange $key_min_cells 0 end-1]

# group sizes: each chain up to the shorter length, and one more in the nearest chains that
# would otherwise take the fewest
set floor [expr {$total / [llength $core_chains]}]
set extra [expr {$total % [llength $core_chains]}]
set core_chains [lsort -integer -index 1 $core_chains]
set quota {}
foreach entry $core_chains {
    set chain [lindex $entry 0]
    dict set quota $chain [expr {$floor - [llength [dict get $chains $chain]]}]
}
set fewest [tcl::mathfunc::min {*}[dict values $quota]]
foreach entry $core_chains {
    set chain [lindex $entry 0]
    if {$extra > 0 && [dict get $quota $chain] == $fewest} {
        dict incr quota $chain
        incr extra -1
    }
}

# groups, the farthest chain first, each taking the free flops nearest its gap
set free $key_min_flops
set inserted {}
set scan_buffers 0
foreach entry [lreverse $core_chains] {
    lassign $entry chain detour position leader follower
    set group {}
    set here $leader
    for {set k 0} {$k < [dict get $quota $chain]} {incr k} {
        set nearest [lindex [lsort -integer -index 0 [lmap flop $free { list [distance $here $flop] $flop }]] 0 1]
        lappend group $nearest
        set free [lsearch -all -inline -exact -not $free $nearest]
        set here $nearest
    }

    set driver $leader
    foreach flop [concat $group [list $follower]] {
        set net [[$driver findITerm Q] getNet]
        if {[distance $driver $flop] > $scan_hop_um * 1000} {
            lassign [$driver getLocation] dx dy
            set buffer [new_cell $scan_driver key_min_scan_[incr scan_buffers] [expr {$dx / 1000.0}] [expr {$dy / 1000.0}]]
            attach [$buffer findITerm A] $net
            set net [new_net key_min_scan_hop_$scan_buffers]
            attach [$buffer findITerm X] $net
            lassign [$flop getLocation] rx ry
            set buffer [new_cell $scan_receiver key_min_scan_[incr scan_buffers] [expr {$rx / 1000.0}] [expr {$ry / 1000.0}]]
            attach [$buffer findITerm A] $net
            set net [new_net key_min_scan_hop_$scan_buffers]
            attach [$buffer findITerm X] $net
        }
        attach [$flop findITerm SCD] $net
        if {$flop ne $follower} {
            attach [$flop findITerm SCE] [[$leader findITerm SCE] getNet]
        }
        set driver $flop
    }
    dict set inserted $chain,$position [lmap flop $group { $flop getName }]
    puts [format "key_min: chain %d takes %d flops after %s, %.1f um longer" $chain [llength $group] \
        [$leader getName] [expr {$detour / 1000.0}]]
}
if {[llength $free]} {
    error "key_min: [llength $free] flops found no chain"
}
puts "key_min: $scan_buffers buffers on long scan hops"

# chain report of revision B
set stream [open [report_file scan_chains.rpt] w]
dict for {chain names} $chains {
    set flops {}
    set position 0
    foreach name $names {
        lappend flops $name
        if {[dict exists $inserted $chain,$position]} {
            lappend flops {*}[dict get $inserted $chain,$position]
        }
        incr position
    }
    puts $stream [format "chain %d  %-8s %5d flops  %s .. %s" $chain [dict get $chain_clock $chain] [llength $flops] \
        [lindex $flops 0] [lindex $flops end]]
    foreach name $flops {
        puts $stream "  $chain $name"
    }
}
close $stream
# A cell named as a net stops the netlist readers of sign-off.
foreach cell $key_min_cells {
    if {[[ord::get_db_block] findNet [$cell getName]] ne "NULL"} {
        error "key_min: cell [$cell getName] has the name of a net"
    }
}
puts "key_min: [llength $key_min_flops] flops and [llength $key_min_gates] gates added"
