# Clocks, ports and exceptions shared by every mode

set core_function_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 13.333}]
if {$constraint_mode eq "shift"} {
    set clock_period(clk_core) 40.0
    set clock_period(clk_link) 40.0
} else {
    set clock_period(clk_core) $core_function_period
    set clock_period(clk_link) 25.0
}

# A budget is a share of its clock's period, rounded up to 0.1 ns, so the block never gets more
# than its share. At 78 MHz the trigger outputs' half period of 6.41 ns becomes 6.5 ns.
proc budget {fraction period} {
    return [expr {ceil($fraction * $period * 10.0 - 1e-6) / 10.0}]
}

# clocks
create_clock -name clk_core -period $clock_period(clk_core) [get_ports clk_core]
create_clock -name clk_link -period $clock_period(clk_link) [get_ports clk_link]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# slew
# The SRAM's Liberty asks for 0.04 ns at its address and mask pins, which no cell meets. The flow
# reads a copy without that limit, and sign-off holds these pins to the design limit set here.
set_max_transition 0.75 [current_design]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, which is read at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set link_outside [at_mean_arrival clk_link]

# hit link
set hit_inputs [get_ports {hit_valid hit_tag* hit_front* hit_back*}]
set_input_delay {*}$link_outside -max [budget 0.40 $clock_period(clk_link)] $hit_inputs
set_input_delay {*}$link_outside -min 0.0 $hit_inputs
set_output_delay {*}$link_outside -max [budget 0.50 $clock_period(clk_link)] [get_ports hit_ready]
set_output_delay {*}$link_outside -min 0.0 [get_ports hit_ready]

# cluster link
set cluster_inputs [get_ports {clu_valid clu_config clu_data*}]
set_input_delay {*}$core_outside -max [budget 0.45 $clock_period(clk_core)] $cluster_inputs
set_input_delay {*}$core_outside -min 0.0 $cluster_inputs
set_output_delay {*}$core_outside -max [budget 0.50 $clock_period(clk_core)] [get_ports clu_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports clu_ready]

# trigger output
set trigger_outputs [get_ports {trg_valid trg_readback trg_data*}]
set_output_delay {*}$core_outside -max [budget 0.50 $clock_period(clk_core)] $trigger_outputs
set_output_delay {*}$core_outside -min 0.0 $trigger_outputs

# scan chains
# A chain stays on one clock, and the link chain may end on any pin pair, so every scan port
# is given both clocks.
set scan_ports [get_ports {scan_in* scan_out*}]
set_input_delay {*}$core_outside -max [budget 0.50 $clock_period(clk_core)] [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_input_delay {*}$link_outside -max [budget 0.50 $clock_period(clk_link)] -add_delay [get_ports scan_in*]
set_input_delay {*}$link_outside -min 0.0 -add_delay [get_ports scan_in*]
set_output_delay {*}$core_outside -max [budget 0.50 $clock_period(clk_core)] [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
set_output_delay {*}$link_outside -max [budget 0.50 $clock_period(clk_link)] -add_delay [get_ports scan_out*]
set_output_delay {*}$link_outside -min 0.0 -add_delay [get_ports scan_out*]
# A scan port serves a chain of one clock, so the pairs that mix the clocks are no real
# crossing. They are still bounded, to the longer period, since the port wires exist.
set_max_delay $clock_period(clk_link) -ignore_clock_latency -from [get_clocks clk_core] -through $scan_ports -to [get_clocks clk_link]
# No hold check on a core-clock delay into a link chain.
set_false_path -hold -from [get_clocks clk_core] -through $scan_ports -to [get_clocks clk_link]
# The same bound for a link-clock delay on a core chain.
set_max_delay $clock_period(clk_link) -ignore_clock_latency -from [get_clocks clk_link] -through $scan_ports -to [get_clocks clk_core]
# No hold check on a link-clock delay into a core chain.
set_false_path -hold -from [get_clocks clk_link] -through $scan_ports -to [get_clocks clk_core]

# resets
# Both resets assert asynchronously. They reach the synchronizers' clear pins, the
# assertion-synchronized chains and, in test mode, every register straight from the pin.
set_input_delay {*}$core_outside 0.0 [get_ports rst_core_n]
set_input_delay {*}$link_outside 0.0 [get_ports rst_link_n]
set reset_inputs [get_ports {rst_core_n rst_link_n}]
# An asserting reset must reach every register within one core period.
set_max_delay $core_function_period -ignore_clock_latency -from $reset_inputs
# Assertion is asynchronous and release is synchronized, so no hold check applies.
set_false_path -hold -from $reset_inputs

# link state into the core
# live, full and the Gray-coded last and gap tags cross through two-flop synchronizers, and
# first is held steady while the synchronized live bit is low.
set link_state [get_cells {u_hit_link/live* u_hit_link/full* u_hit_link/first*
    u_hit_link/last_gray* u_hit_link/gaps_gray*}]
# One core period, so that each Gray step settles before the next sample.
set_max_delay $core_function_period -ignore_clock_latency -from $link_state -to [get_clocks clk_core]
# The synchronizers take the crossing, so no hold check applies.
set_false_path -hold -from $link_state -to [get_clocks clk_core]
