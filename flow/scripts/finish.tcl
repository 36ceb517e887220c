# Finishing stage: filler, final database, DEF, netlist and GDS

source flow/ptc/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
    source $file
}

load_stage 5_route

# net names
# The clock tree's own cells share their names with the nets they drive, which a Verilog reader
# such as Yosys refuses, so those nets take a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
            error "net $name cannot be renamed"
        }
    }
}

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
check_supplies
report_design_area

save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# GDS
# KLayout reads the DEF with the platform's layer map and merges the kit's cell and SRAM layouts.
set kit_gds [list $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
    $pdk_root/sky130A/libs.ref/sky130_sram_macros/gds/$macro_master.gds]
exec >@stdout 2>@stderr klayout -zz -rd def=$build_dir/6_final.def -rd out=$build_dir/6_final.gds \
    -rd top=$design_name -rd tech=$platform_dir/sky130hd.lyt \
    -rd "lef=$tech_lef $cell_lef $macro_lef" -rd "gds=$kit_gds" -r flow/scripts/gds.py
