# Kasese-PTC classifier, revision B of the 78 MHz stepping: the limits of the 78 MHz revision, with
# the functional ECO's budget in place of the timing rounds' share.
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

# functional ECO budget: cells added, removed, resized or moved against the 78 MHz revision's
# final layout, by sign-off's count, which leaves antenna diodes out (make eco-check-78b counts
# them). The spare cells are added too, and the frozen table's exceptions do not take them out of
# cells_added, so the bound is the patch's 300 plus the 616 spares that this count sees (764
# planned, less their 148 diodes). make eco-check-78b holds the patch to 300 and the spares to
# 764 apart.
[[goal]]
figure = "eco_cells_touched"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 916

# power on the sustained workload at ss and 12.820 ns, at most the 75 MHz revision's figure of
# release 1.0
[[goal]]
figure = "power_mw"
max = 106.4
