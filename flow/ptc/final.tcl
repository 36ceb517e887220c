# Finishing procedures shared by the base flow and the ECO rounds

# The clock tree's own cells share their names with the nets they drive, which a Verilog reader
# such as Yosys refuses, so those nets take a suffix.
proc rename_clashing_nets {} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] ne "NULL"} {
            if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
                error "net $name cannot be renamed"
            }
        }
    }
}

# KLayout reads the DEF with the platform's layer map and merges the kit's cell and SRAM layouts.
proc write_gds {def gds} {
    set kit_gds [list $::pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
        $::pdk_root/sky130A/libs.ref/sky130_sram_macros/gds/$::macro_master.gds]
    exec >@stdout 2>@stderr klayout -zz -rd def=$def -rd out=$gds \
        -rd top=$::design_name -rd tech=$::platform_dir/sky130hd.lyt \
        -rd "lef=$::tech_lef $::cell_lef $::macro_lef" -rd "gds=$kit_gds" -r flow/scripts/gds.py
}
