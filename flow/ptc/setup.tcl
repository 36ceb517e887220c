# Kasese-PTC block settings

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# design
set design_json [setting DESIGN_JSON design.json]
set design_name [exec python3 -c {import json, sys; print(json.load(open(sys.argv[1]))["top"])} $design_json]
set rtl_files [exec python3 -c {import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))} $design_json]
set build_dir [setting BUILD_DIR build/ptc]
set report_dir $build_dir/reports
set view_dir [setting VIEW_DIR build/views]
set threads [setting THREADS 4]

# clocks
set core_period [setting CORE_PERIOD 13.333]
set core_period_eco 12.820

# kit
set pdk_root [setting PDK_ROOT /opt/pdk]
set platform_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/sky130hd
set cell_lib_dir $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set rc_estimates $platform_dir/setRC.tcl

# SRAM macro
# The flow reads run-time copies: the LEF with antenna gate area on every input and the
# Liberty without its 0.04 ns input transition limit. The SDC sets the limit instead.
set macro_master sky130_sram_1kbyte_1rw1r_32x256_8
set macro_lef $view_dir/$macro_master.lef
set macro_lib $view_dir/$macro_master.lib

# corners
# The SRAM has a typical view only, so the same Liberty serves every corner and the SDC
# derates it by 10%.
set corners {slow fast}
set liberty(slow) [list $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib $macro_lib]
set liberty(fast) [list $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib $macro_lib]
set liberty(typical) [list $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib $macro_lib]
set rcx_rules(slow) $pdk_root/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rcx_rules(fast) $pdk_root/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
set rcx_rules(typical) $pdk_root/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre

# constraints
set sdc_dir constraints
set sdc_flow $sdc_dir/ptc_flow.sdc
set sdc_mode(func) $sdc_dir/ptc_func.sdc
set sdc_mode(shift) $sdc_dir/ptc_shift.sdc

# cells
set dont_use {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_*
}
set tie_cell sky130_fd_sc_hd__conb_1
set tie_high {sky130_fd_sc_hd__conb_1 HI}
set tie_low {sky130_fd_sc_hd__conb_1 LO}
set pass_buffer {sky130_fd_sc_hd__buf_4 A X}
set port_buffer sky130_fd_sc_hd__buf_4
set read_buffer sky130_fd_sc_hd__buf_4
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# synthesis
# Enable flops are kept out, because their scan twin sedfxtp costs a path about twice the
# scan penalty of sdfxtp at ss.
set synth_period $core_period_eco
set synth_dont_use {sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*}
set hierarchy_separator /
set abc_driver sky130_fd_sc_hd__buf_1
set abc_load_ff 5

# floorplan
# The outline was fixed at RTL freeze: a 3:2 die around a core that starts at 46% utilization.
# The margins are 15 sites and 14 met1 pitches, so rows and tracks keep their phase.
set die_area {0 0 2486.76 1657.84}
set core_area {6.90 4.76 2479.86 1653.08}
set core_utilization 0.46
set core_utilization_tolerance 0.005
set site unithd
set pin_layer_horizontal met3
set pin_layer_vertical met2

# layers
set signal_layers {met1 met4}
set clock_layers {met3 met4}
set power_layers {met4 met5}
set supply_power VPWR
set supply_ground VGND
set macro_power vccd1
set macro_ground vssd1

# placement
# Timing-driven global placement took 20 minutes on the first 95,000-cell netlist, against
# one minute without, and repair_design redoes its buffering anyway. It stays off so that
# CI fits in its time.
set place_density 0.50
set place_timing_driven [setting PLACE_TIMING_DRIVEN 0]
set place_padding 1
set tie_separation 5
