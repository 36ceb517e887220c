# Gate-level netlist of a saved stage for the scan check

source flow/ptc/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
    source $file
}

set stage [setting SCAN_STAGE 3_place]
set netlist [setting SCAN_NETLIST build/scan/$stage.v]

load_stage $stage
file mkdir [file dirname $netlist]
write_verilog $netlist
