# Detailed routing stage

source flow/ptc/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
    source $file
}

load_stage 5_1_grt
set ::clock_tree_built 1
read_constraints

detailed_route -output_drc [report_file 5_route_drc.rpt] -droute_end_iter 64 -verbose 1

# antennas left after routing
# Each round reroutes only what the repair touched.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin 30
    detailed_route -output_drc [report_file 5_route_drc.rpt] -droute_end_iter 64 -verbose 1
}
check_antennas -report_file [report_file 5_route_antennas.rpt]

if {![design_is_routed]} {
    error "some nets are not routed"
}
save_stage 5_route
