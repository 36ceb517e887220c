# Clock tree stage: own trees of both clocks, then timing repair with the tree

source flow/ptc/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
    source $file
}
source flow/ptc/clock.tcl

load_stage 3_place
read_constraints

# clock trees
set core_cells [build_trunk clk_core]
set link_cells [build_trunk clk_link]
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
foreach cell $clock_cells {
    $cell setPlacementStatus FIRM
}

set ::clock_tree_built 1
read_constraints
balance_leaves 0.45 $core_cells
balance_leaves 0.45 $link_cells
# The balancing swapped cells of other widths in place, so the whole tree is legalized again
# with the rest of the design below.
foreach cell $::clock_cells {
    $cell setPlacementStatus PLACED
}
estimate_parasitics -placement
report_clock_tree 4_cts_tree
report_timing_summary 4_cts_tree

# timing repair with the tree
# The SDC is read again now that the clocks are propagated, since the port budgets count from
# the registers' mean clock arrival. Setup is repaired at the second stepping's period.
read_constraints $sdc_flow $core_period_eco
set_dont_touch [get_nets scan_en]
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 200
repair_timing -hold -hold_margin 0.05 -repair_tns 100
unset_dont_touch [get_nets scan_en]
read_constraints

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement
report_design_area

save_stage 4_cts

read_constraints $sdc_mode(func)
check_constraints 4_cts_func
report_timing_summary 4_cts_func
read_constraints $sdc_mode(func) $core_period_eco
report_timing_summary 4_cts_func_eco
read_constraints $sdc_mode(shift)
check_constraints 4_cts_shift
report_timing_summary 4_cts_shift
