# Revision B1: STEPPING at address 7, by a metal-only change to revision B's layout
#
# The decode of address 7 and the OR of the code's bits into the register read's stage-2 D pins
# are made of spare gates beside the configuration registers. Only connections change: no cell
# is added, removed, moved or resized, and the fill stays as it is.

source flow/ptc/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
    source $file
}
source flow/ptc/final.tcl

set eco_dir [setting ECO_DIR build/ptc_78b1]
set start [setting ECO_START build/ptc_78b/6_final.odb]
set stage stepping
set report_dir $eco_dir/reports
set antenna_margin 30

load_corners
read_db $start
source $rc_estimates
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set ::clock_tree_built 1
set block [ord::get_db_block]

# every cell's master, place and orientation, to prove afterwards that none changed
proc cell_table {} {
    set table {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend table [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return [lsort -index 0 $table]
}
set cells_before [cell_table]

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "stepping: no net $name in the layout"
    }
    return $net
}

# spares
# A spare is taken only from the groups beside the configuration registers, and only while
# every input is still on its group's tie net (a diode while its pin is open).
set taken {}
proc take_spare {type} {
    set block [ord::get_db_block]
    foreach group {spare_config_0 spare_config_1} {
        for {set n 0} {$n < 8} {incr n} {
            set cell [$block findInst ${group}_${type}_$n]
            if {$cell eq "NULL"} break
            if {$cell in $::taken} continue
            set tied 1
            foreach iterm [$cell getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$type eq "diode_2" ? $net ne "NULL" : $net eq "NULL" || [$net getName] ne "${group}_tie"} {
                    set tied 0
                }
            }
            if {!$tied} continue
            lappend ::taken $cell
            return $cell
        }
    }
    error "stepping: no free spare $type beside the configuration registers"
}

set changed_nets {}
proc join_pin {cell pin net} {
    set iterm [$cell findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::changed_nets $old
    }
    $iterm connect $net
    lappend ::changed_nets $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "stepping: net $name exists already"
    }
    return $net
}

global_route -start_incremental

# decode of address 7
# Bits 1 and 2 come from revision B's address-6 decode (key_min_patch_n142, the NAND of them),
# because a new load on address_s1[1] took its slew past 0.75 ns at ss.
set address0 [find_net {address_s1\[0\]}]
set address3 [find_net {address_s1\[3\]}]
set high_two_n [find_net key_min_patch_n142]

set decode_high [take_spare nor2_2]
set high_three [new_net stepping_address_high]
join_pin $decode_high A $high_two_n
join_pin $decode_high B $address3
join_pin $decode_high Y $high_three

set decode_n [take_spare nand2_2]
set address_7_n [new_net stepping_address_7_n]
join_pin $decode_n A $high_three
join_pin $decode_n B $address0
join_pin $decode_n Y $address_7_n

set decode [take_spare inv_2]
set address_7 [new_net stepping_address_7]
join_pin $decode A $address_7_n
join_pin $decode Y $address_7

# code bits into the register read
# 0x00B1 sets bits 0, 4, 5 and 7. Each D pin leaves its net for an OR of that net and the
# decode, as a mux2 (select and data 1 on the decode) or as a nor2 and an inverter. The mapping
# below is the one of three tried whose route left every D pin below the antenna margin; the
# others left a met3 piece at a D pin that reached its driver only over met4.
set spare_types {0 nor2_2 4 nor2_2 5 mux2_2 7 mux2_2}
foreach {bit type} $spare_types {
    set flop [$block findInst "u_config\\/register_s2\\\[$bit\\\]"]
    if {$flop eq "NULL"} {
        error "stepping: no register u_config/register_s2\[$bit\]"
    }
    set value [[$flop findITerm D] getNet]
    set stepped [new_net stepping_value_$bit]
    if {$type eq "mux2_2"} {
        set gate [take_spare mux2_2]
        join_pin $gate A0 $value
        join_pin $gate A1 $address_7
        join_pin $gate S $address_7
        join_pin $gate X $stepped
    } else {
        set gate [take_spare nor2_2]
        set inverted [new_net stepping_value_${bit}_n]
        join_pin $gate A $value
        join_pin $gate B $address_7
        join_pin $gate Y $inverted
        set inverter [take_spare inv_2]
        join_pin $inverter A $inverted
        join_pin $inverter Y $stepped
    }
    join_pin $flop D $stepped
}

# wires of every net whose pins changed, the tie nets that gave up inputs among them
set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set stream [open [report_file ${stage}_nets.rpt] w]
foreach net $changed_nets {
    puts $stream [$net getName]
}
close $stream
foreach cell $taken {
    puts "stepping: [$cell getName] ([[$cell getMaster] getName]) taken"
}
puts "stepping: [llength $taken] spares taken, [llength $changed_nets] nets to route"
global_route -end_incremental -congestion_report_file [report_file ${stage}_congestion.rpt]
detailed_route -output_drc [report_file ${stage}_drc.rpt] -droute_end_iter 64 -verbose 1
# antennas
# No cell may be added, so the round driver's diode insertion is not used. A node above the
# margin is first rerouted with its net starting one layer above the node's, which moves the
# long segment up and leaves the gate a short stub. A node still above it then takes spare
# diodes of the groups beside the configuration registers, whose pins join the net.
proc nodes_above_margin {name} {
    set report [report_file ${name}_antennas_verbose.rpt]
    set nodes [report_file ${name}_antenna_nodes.tsv]
    check_antennas -verbose -report_file $report
    exec >@stdout 2>@stderr python3 flow/scripts/antenna_margin.py $report --top 0 --margin $::antenna_margin \
        --list $nodes --lef $::tech_lef --lef $::cell_lef --diode sky130_fd_sc_hd__diode_2
    set found {}
    set stream [open $nodes]
    while {[gets $stream line] >= 0} {
        lappend found [split $line "\t"]
    }
    close $stream
    return $found
}

# The incremental router takes up only nets whose pins changed, so each net has one pin taken off
# and put back.
proc reroute {nets} {
    global_route -start_incremental
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
    }
    global_route -end_incremental
    detailed_route -output_drc [report_file ${::stage}_drc.rpt] -droute_end_iter 64 -verbose 1
}
set nodes [nodes_above_margin ${stage}_route]
puts "stepping: [llength $nodes] antenna nodes above the margin after the first route"
if {[llength $nodes]} {
    set tech [ord::get_db_tech]
    set high [lindex $signal_layers end]
    set top_level [[$tech findLayer $high] getRoutingLevel]
    array set raised {}
    foreach node $nodes {
        lassign $node net_name pin_name layer
        set level [expr {[[$tech findLayer $layer] getRoutingLevel] + 1}]
        if {$level <= $top_level} {
            lappend raised([[$tech findRoutingLayer $level] getName]) [find_net $net_name]
        }
    }
    foreach low [lsort [array names raised]] {
        puts "stepping: [llength [lsort -unique $raised($low)]] nets rerouted on $low to $high"
        set_routing_layers -signal $low-$high -clock [join $clock_layers -]
        reroute [lsort -unique $raised($low)]
    }
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    set nodes [nodes_above_margin ${stage}_layer]
    puts "stepping: [llength $nodes] antenna nodes above the margin after the layer change"
}
if {[llength $nodes]} {
    set nets {}
    foreach node $nodes {
        lassign $node net_name pin_name layer share kind count
        set net [find_net $net_name]
        for {set n 0} {$n < $count} {incr n} {
            set diode [take_spare diode_2]
            [$diode findITerm DIODE] connect $net
            puts "stepping: [$diode getName] on $net_name beside $pin_name"
        }
        lappend nets $net
        lappend changed_nets $net
    }
    reroute [lsort -unique $nets]
    set nodes [nodes_above_margin ${stage}_diodes]
    puts "stepping: [llength $nodes] antenna nodes above the margin after the spare diodes"
}

set nodes [nodes_above_margin ${stage}_final]
foreach node $nodes {
    puts "stepping: left above the margin: [join $node { }]"
}
check_antennas -report_file [report_file ${stage}_antennas.rpt]
if {![design_is_routed]} {
    error "stepping: some nets are not routed"
}

# no cell changed
if {[cell_table] ne $cells_before} {
    error "stepping: a cell was added, removed, moved or resized"
}

rename_clashing_nets
write_verilog $eco_dir/$stage.v

# li1 under the vias
# A via from li1 up brings its own li1 square, and the router's access point on a pin may leave
# part of it off the pin, where it changes the li1 mask. The router keeps its access points
# whatever blockage is put on li1, mcon or met1, so eco/stepping/pin_vias.py puts the squares
# right after the route. A new via that leaves its pin moves onto it by the few nm that it
# overhangs, with a met1 patch back to where its wire lands, and a square that the reroute took
# away is drawn again on li1 alone, on the net now on that pin. It writes the final database and
# DEF, and fails if the li1 under any via still differs. Sign-off's routing and DRC checks judge
# the result.
write_db $eco_dir/${stage}_routed.odb
exec >@stdout 2>@stderr openroad -python -exit eco/stepping/pin_vias.py $start $eco_dir/${stage}_routed.odb \
    [report_file ${stage}_li1.tsv] $eco_dir/$stage
file delete $eco_dir/${stage}_routed.odb
write_gds $eco_dir/$stage.def $eco_dir/$stage.gds
