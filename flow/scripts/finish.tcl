# Finishing stage: filler, final database, DEF, netlist and GDS

source flow/ptc/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
    source $file
}

load_stage 5_route

source flow/ptc/final.tcl
rename_clashing_nets
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
check_supplies
report_design_area

save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

write_gds $build_dir/6_final.def $build_dir/6_final.gds
