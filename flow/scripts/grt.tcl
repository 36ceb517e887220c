# Global routing stage: routing, antenna repair and timing repair on routed parasitics

source flow/ptc/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
    source $file
}

load_stage 4_cts
set ::clock_tree_built 1
read_constraints

# layer capacity
# The lower layers keep room for pin access, which the detailed router needs around the dense
# sorter array. These values routed a flat sky130 block with SRAMs on this machine.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

pin_access
global_route -congestion_report_file [report_file 5_1_grt_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_timing_summary 5_1_grt_routed

# timing repair
read_constraints $sdc_flow $core_period_eco
set_dont_touch [get_nets scan_en]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 100
repair_timing -hold -hold_margin 0.05 -repair_tns 100
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file [report_file 5_1_grt_congestion_repair.rpt]
unset_dont_touch [get_nets scan_en]
read_constraints

# antennas
# The SRAM inputs carry gate area only in our copy of the LEF, so long nets into them are
# repaired too. The margin covers the difference between the router's and the deck's count.
# The SRAM read nets were kept out of timing repair only, and may take a diode.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}
repair_antennas -iterations 5 -ratio_margin 30

# repair with the diodes
# A net can take dozens of diodes, which slowed some edges past 0.75 ns at ss in run4, so slew
# and capacitance are repaired once more with the diodes in place. That buffering cost 0.21 ns
# of setup at 12.820 ns in run5, which the second stepping's ECO would have to win back, so
# setup and hold are repaired again after it.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
read_constraints $sdc_flow $core_period_eco
set_dont_touch [get_nets scan_en]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 100
repair_timing -hold -hold_margin 0.05 -repair_tns 100
unset_dont_touch [get_nets scan_en]
read_constraints
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file [report_file 5_1_grt_congestion_diodes.rpt]
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -global_routing
save_stage 5_1_grt

read_constraints $sdc_mode(func)
report_timing_summary 5_1_grt_func
read_constraints $sdc_mode(func) $core_period_eco
report_timing_summary 5_1_grt_func_eco
read_constraints $sdc_mode(shift)
report_timing_summary 5_1_grt_shift
