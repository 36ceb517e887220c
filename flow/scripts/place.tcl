# Placement stage: global placement, scan stitching, repair and legalization

source flow/ptc/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
    source $file
}
source flow/ptc/scan.tcl

load_stage 2_floorplan
read_constraints
check_macros

# ties
foreach tie [list $tie_low $tie_high] {
    repair_tie_fanout -separation $tie_separation [lindex [get_lib_pins */[join $tie /]] 0]
}

# global placement
# conb_1 next to some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters $tie_cell -left 1 -right 1
set place_options [list -density $place_density -pad_left $place_padding -pad_right $place_padding]
if {$place_timing_driven} {
    lappend place_options -timing_driven
}
global_placement {*}$place_options

# scan chains
# The chains are rewired in the database directly, so parasitics are estimated only after.
stitch_scan_chains $report_dir/3_place_scan_chains.rpt

# SRAM read data
# A read pin may drive only 27.6 fF, and the placer can leave its first buffer hundreds of um
# away, where the extracted wire broke that limit in run3. Each read pin in use gets a buffer
# right at its edge, and the short net between them is kept out of later repair.
set block [ord::get_db_block]
set read_buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] < 2} {
            continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
        set name [$net getName]
        insert_buffer -buffer_cell $read_buffer -net [get_nets $name] -location [list $x $y] \
            -buffer_name read_buffer -net_name read_data
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend read_buffers [$load getInst]
            }
        }
    }
}
global_connect
foreach buffer $read_buffers {
    [[$buffer findITerm A] getNet] setDoNotTouch 1
}
puts "SRAM read pins buffered: [llength $read_buffers]"

# port buffers
# They come after stitching, because scan_out only reaches its chain there.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# repair
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# setup repair at the second stepping's period
# The 78 MHz revision may only resize and buffer, so the logic is sized for 12.820 ns now.
read_constraints $sdc_flow $core_period_eco
set_dont_touch [get_nets scan_en]
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 200
unset_dont_touch [get_nets scan_en]
read_constraints

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement
report_design_area

save_stage 3_place

# timing at the slow corner
read_constraints $sdc_mode(func)
check_constraints 3_place_func
report_timing_summary 3_place_func
read_constraints $sdc_mode(func) $core_period_eco
report_timing_summary 3_place_func_eco
read_constraints $sdc_mode(shift)
check_constraints 3_place_shift
report_timing_summary 3_place_shift
