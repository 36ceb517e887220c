# Kasese-PTC classifier, revision B1 of the 78 MHz stepping: the limits of the 78 MHz revision,
# with a bound on the nets that the metal-only change reroutes.
kind = "block"
kit = "sky130hd"

# planned size 38,000 cells; ceiling at twice that
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# all targets at ss 1.60 V 100 C; the SRAMs carry no power data
[power]
corner = "ss_100C_1v60"
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.820
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# port budgets by interface
[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "clu_*"
modes = ["func"]
input_pct = [0.0, 45.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "trg_*"
modes = ["func"]
output_pct = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# throughput and latency from the sustained workload
[[goal]]
figure = "bench_cluster_rate_pct"
min = 100

[[goal]]
figure = "bench_latency_cycles"
max = 12

# outline, fixed at RTL freeze: a 3:2 die of 2486.76 x 1657.84 um around the
# 2472.96 x 1648.32 um core at 46% starting utilization
[[goal]]
figure = "die_area_um2"
min = 4122600
max = 4122700

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.4999
max = 1.5001

# ECO budget: cells added, removed, resized or moved, as a share of the frozen layout's standard
# cells (fill, decap and taps aside), which are the ECO layout's less those added plus those
# removed. A cell both resized and moved counts twice here.
[[goal]]
figure = "eco_cells_touched_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0

# power on the sustained workload at ss and 12.820 ns, at most the 75 MHz revision's figure of
# release 1.0
[[goal]]
figure = "power_mw"
max = 106.4

# metal-only change: nets whose wires differ from revision B's final layout
[[goal]]
figure = "nets_rerouted"
max = 100
