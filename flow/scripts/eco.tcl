# ECO round of the 78 MHz revision on the frozen layout

source flow/ptc/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
    source $file
}
source flow/ptc/final.tcl

set round [setting ECO_ROUND 1]
set eco_dir [setting ECO_DIR build/ptc_78]
set start [setting ECO_START $build_dir/6_final.odb]
set stage [setting ECO_STAGE round$round]
set report_dir $eco_dir/reports

load_corners
read_db $start
source $rc_estimates
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set ::clock_tree_built 1
set block [ord::get_db_block]

# parasitics of the round's start
proc read_extracted {database name} {
    exec >@stdout 2>@stderr env EXTRACT_DB=$database EXTRACT_STEM=$::eco_dir/$name \
        openroad -no_init -exit -threads $::threads flow/scripts/extract.tcl
    foreach corner $::corners {
        read_spef -corner $corner $::eco_dir/${name}_$corner.spef
    }
}
read_extracted $start ${stage}_start
read_constraints $sdc_mode(func) $core_period_eco
report_timing_summary ${stage}_start

# frozen cells
# Registers, latches, clock gates, every cell on a clock net and the macros keep their
# masters and places. The repair may resize, buffer and move the rest.
set frozen 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set clocked 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clocked 1
            break
        }
    }
    if {$clocked || [$master isBlock] || [regexp {__(s?e?df|dlx|dlr|s?dlclkp)} [$master getName]]} {
        $inst setDoNotTouch 1
        incr frozen
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
    }
}
puts "ECO $stage: $frozen cells frozen"

# Masters, places and nets before the edits
foreach inst [$block getInsts] {
    set name [$inst getName]
    set before($name) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            set connected($name/[[$iterm getMTerm] getName]) [$net getName]
        }
    }
}

# Buffer removal for the rounds
# remove_buffers moves the loads onto the routed net of the driver, which incremental global
# routing cannot follow (GRT-0703). Here both nets give their pins to a new, unrouted net, as a
# buffer insertion does, and the router then routes it whole. A frozen register keeps its master
# and place and only has its pin moved to the new net. A buffer on a dont-touch net stays, and so
# does one that feeds a scan input, since the rounds judge the removals in func mode only.
proc remove_routed_buffers {names} {
    set block [ord::get_db_block]
    set removed 0
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { lappend nets [$iterm getNet] }
        }
        if {[llength $nets] != 2 || "NULL" in $nets} continue
        if {[[lindex $nets 0] isDoNotTouch] || [[lindex $nets 1] isDoNotTouch]} continue
        set scan 0
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] in {SCD SCE}} { set scan 1 }
            }
        }
        if {$scan} continue
        set net_name [[lindex $nets 0] getName]
        set joined [odb::dbNet_create $block ${net_name}_joined]
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set owner [$iterm getInst]
                if {$owner eq $inst} continue
                set frozen [$owner isDoNotTouch]
                $owner setDoNotTouch 0
                $iterm disconnect
                $iterm connect $joined
                $owner setDoNotTouch $frozen
            }
            foreach bterm [$net getBTerms] {
                $bterm disconnect
                $bterm connect $joined
            }
        }
        foreach iterm [$inst getITerms] { $iterm disconnect }
        odb::dbInst_destroy $inst
        foreach net $nets { odb::dbNet_destroy $net }
        $joined rename $net_name
        puts "ECO: joined $name $net_name"
        incr removed
    }
    puts "ECO: [llength $names] buffers listed, $removed removed"
}

# A non-default routing rule for listed data nets, whose wires are then rerouted
proc assign_routing_rule {rule names} {
    set block [ord::get_db_block]
    set ndr [$block findNonDefaultRule $rule]
    if {$ndr eq "NULL"} {
        error "ECO: no routing rule $rule"
    }
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
            error "ECO: $name is not a data net that a round may reroute"
        }
        $net setNonDefaultRule $ndr
        lappend ::eco_reroute $name
    }
    puts "ECO: rule $rule on [llength $names] nets"
}

# Antenna margin
# Rounds 1 to 4 ran the repair while check_antennas found a net over its limit, and rounds 2 to 4
# at no margin, which left nets between 70% and 100% of a limit; they keep that loop, so that their
# layouts stay as released. From round 5 on, the loop runs while a net is above (1 - m/100) of a
# limit at the round's margin m (antenna_margin). Each node above it takes the diodes that its
# limit needs, beside its worst gate, rather than the repair's diodes on every gate of the node.
# A round may cap the diodes that it adds (antenna_diode_limit); nodes past the cap stay above.
set antenna_guard_round 5
set antenna_on_margin [setting ECO_ANTENNA_ON_MARGIN [expr {$round >= $antenna_guard_round}]]
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_diodes_added 0
set diode_prefix [setting ECO_DIODE_PREFIX ANTENNA_ECO${round}_]

# Nets above the margin, from check_antennas -verbose as flow/scripts/antenna_margin.py reads it:
# one list {net pin layer share kind diodes} for each node, worst first.
proc nodes_above_margin {margin name} {
    set report [report_file ${name}_antennas_verbose.rpt]
    set nodes [report_file ${name}_antenna_nodes.tsv]
    check_antennas -verbose -report_file $report
    exec >@stdout 2>@stderr python3 flow/scripts/antenna_margin.py $report --top 0 --margin $margin \
        --list $nodes --lef $::tech_lef --lef $::cell_lef --diode $::antenna_diode
    file delete $report
    set found {}
    set stream [open $nodes]
    while {[gets $stream line] >= 0} {
        lappend found [split $line "\t"]
    }
    close $stream
    return $found
}

# COUNT diodes on a net, in the row of the gate pin PIN (instance/terminal) and beside it; the
# legalization moves them to the nearest free sites. Returns the diodes; none past the round's cap.
proc add_margin_diode {net_name pin_name {count 1}} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
        error "ECO: $net_name is not a data net that may take a diode"
    }
    if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} {
        error "ECO: $pin_name is not a pin name"
    }
    set inst [$block findInst $inst_name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term_name]}]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
        error "ECO: $pin_name is not a pin of $net_name"
    }
    if {[info exists ::antenna_diode_limit] && $::antenna_diodes_added + $count > $::antenna_diode_limit} {
        puts "ECO: no diode on $net_name beside $pin_name: $count would pass the cap of $::antenna_diode_limit"
        return {}
    }
    set master [[ord::get_db] findMaster $::antenna_diode]
    set box [$iterm getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set orient R0
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {$y >= [$bounds yMin] && $y < [$bounds yMax]} {
            set y [$bounds yMin]
            set orient [$row getOrient]
            break
        }
    }
    set diodes {}
    set index 1
    for {set made 0} {$made < $count} {incr made} {
        while {[$block findInst $::diode_prefix$index] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $master $::diode_prefix$index]
        $diode setOrient $orient
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
        lappend diodes $diode
    }
    incr ::antenna_diodes_added $count
    puts "ECO: $count [expr {$count == 1 ? {diode} : {diodes}}] on $net_name beside $pin_name"
    return $diodes
}

# the round's edits
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports {test_mode scan_en}]
read_constraints $sdc_flow $core_period_eco
set_dont_touch [get_nets scan_en]
# A round may also list nets to reroute whose pins do not change, as a new routing rule needs.
set ::eco_reroute {}
source [setting ECO_FILE eco/round$round.tcl]
unset_dont_touch [get_nets scan_en]

# legalization
# Only new and resized cells may move, so every other cell is locked meanwhile.
# The router's diodes may stand next to a tie cell of the frozen layout, which passed the
# decks, so the padding is checked only where the round placed cells.
proc legalize_only {movable} {
    array set free {}
    foreach inst $movable {
        set free($inst) 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![info exists free($inst)] && [$inst getPlacementStatus] in {PLACED FIRM}} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters $::tie_cell -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set_placement_padding -masters $::tie_cell -left 0 -right 0
    check_placement -verbose
}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
legalize_only $changed

# wires of the nets whose pins changed or moved
# A pin that the edits moved to another net, as a pin swap does, is rerouted with that net.
array set rerouted {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set same [expr {[info exists before($name)] && $before($name) eq $now}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set pin $name/[[$iterm getMTerm] getName]
        if {!$same || ![info exists connected($pin)] || $connected($pin) ne [$net getName]} {
            set rerouted([$net getName]) $net
        }
    }
}
foreach name $::eco_reroute {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO $stage: net $name to reroute is not in the layout"
    }
    set rerouted($name) $net
}
foreach {name net} [array get rerouted] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO $stage: [llength $changed] cells added or resized, [array size rerouted] nets to reroute"
global_route -end_incremental -congestion_report_file [report_file ${stage}_congestion.rpt]

# routing and antennas
# A trial (ECO_TRIAL=1) stops after the first route with its antenna report, from which a power
# round learns which joined nets break the rule.
detailed_route -output_drc [report_file ${stage}_drc.rpt] -droute_end_iter 64 -verbose 1
if {[setting ECO_TRIAL 0]} {
    check_antennas -report_file [report_file ${stage}_trial_antennas.rpt]
    exit
}
# A round may lower the repair's ratio margin (antenna_margin). At 30% the repair puts a diode on
# every pin of a long net within 30% of the limit, over 20 for a joined net of the power round,
# and every diode counts against the cell budget.
if {![info exists antenna_margin]} {
    set antenna_margin 30
}
if {!$antenna_on_margin} {
    for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
        repair_antennas -ratio_margin $antenna_margin
        detailed_route -output_drc [report_file ${stage}_drc.rpt] -droute_end_iter 64 -verbose 1
    }
} else {
    # Each pass puts a diode beside the worst gate of each node above the margin, legalizes only
    # the new diodes, and reroutes their nets.
    for {set pass 1} {$pass <= 4} {incr pass} {
        set nodes [nodes_above_margin $antenna_margin ${stage}_pass$pass]
        puts "ECO $stage: antenna pass $pass, [llength $nodes] nodes above the margin"
        if {![llength $nodes]} break
        global_route -start_incremental
        set diodes {}
        set nets {}
        foreach node $nodes {
            lassign $node net_name pin_name layer share kind count
            set added [add_margin_diode $net_name $pin_name $count]
            if {[llength $added]} {
                lappend diodes {*}$added
                lappend nets [$block findNet $net_name]
            }
        }
        if {![llength $diodes]} break
        legalize_only $diodes
        foreach net [lsort -unique $nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental -congestion_report_file [report_file ${stage}_congestion_pass$pass.rpt]
        detailed_route -output_drc [report_file ${stage}_drc.rpt] -droute_end_iter 64 -verbose 1
    }
    set nodes [nodes_above_margin $antenna_margin ${stage}_final]
    puts "ECO $stage: $antenna_diodes_added diodes added, [llength $nodes] nodes left above the margin"
    foreach node $nodes {
        puts "ECO $stage: left above the margin: [join $node { }]"
    }
}
check_antennas -report_file [report_file ${stage}_antennas.rpt]
if {![design_is_routed]} {
    error "ECO $stage: some nets are not routed"
}

# fill and the round's result
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
check_supplies
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
rename_clashing_nets
write_db $eco_dir/$stage.odb
write_def $eco_dir/$stage.def
write_verilog $eco_dir/$stage.v
write_gds $eco_dir/$stage.def $eco_dir/$stage.gds

read_extracted $eco_dir/$stage.odb ${stage}_end
read_constraints $sdc_mode(func) $core_period_eco
report_timing_summary ${stage}_end
