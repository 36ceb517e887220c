# Clock tree with one macro clock pin delayed, for checks/clock_tree.py to reject

source flow/ptc/setup.tcl
source flow/lib/design.tcl

set database [setting CLOCK_TREE_DB $::build_dir/4_cts.odb]
load_corners
read_db $database

# Four delay cells ahead of a strip buffer read clock add about 3.4 ns at the slow corner.
set sink u_strip_buffer/u_back_even/u_macro/clk1
for {set stage 1} {$stage <= 4} {incr stage} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 -load_pins [get_pins $sink] \
        -buffer_name clock_delay -net_name clock_delay
}
puts "Mutant: $sink behind four delay cells"

write_db $::build_dir/clock_delayed_sink.odb
