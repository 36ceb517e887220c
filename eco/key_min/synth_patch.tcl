# Gate netlist of revision B's patch, for eco/key_min/make_patch.py
yosys -import
source flow/ptc/setup.tcl

set synth_lib $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set dont_use_args {}
foreach pattern [concat $dont_use $synth_dont_use] {
    lappend dont_use_args -dont_use $pattern
}

read_verilog -sv eco/key_min/patch.v
synth -top ptc_key_min_patch -flatten
abc -liberty $synth_lib {*}$dont_use_args -D [expr {round($synth_period * 1000)}]
opt_clean -purge
splitnets -ports
tee -q -o $::env(PATCH_STAT) stat -liberty $synth_lib
write_json $::env(PATCH_JSON)
