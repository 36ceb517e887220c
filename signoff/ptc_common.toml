# Settings shared by every configuration of the block

# port budgets of our own, beyond the specification's
[[timing.port]]
name = "clu_ready"
modes = ["func"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "hit_ready"
modes = ["func"]
output_ns = [0.0, 12.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# scan stitched at placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, so the RTL's scan ports are unread inputs and tied outputs"

# SRAM pins that no cell can drive within the Liberty's 0.04 ns
[[timing.macro_pin]]
name = ["u_strip_buffer/*/u_macro/addr0*", "u_strip_buffer/*/u_macro/addr1*", "u_strip_buffer/*/u_macro/wmask0*",
        "u_road_bank/*/u_macro/addr0*", "u_road_bank/*/u_macro/addr1*", "u_road_bank/*/u_macro/wmask0*"]
reason = "the SRAM Liberty asks for a 0.04 ns transition at the address and mask pins, which no sky130hd cell meets over the macro's own pin capacitance; the SDC holds them to the design's 0.75 ns"

# crossings from the link domain and the reset pins
[[crossing]]
scheme = "synchroniser"
from = ["u_hit_link.live_reg", "u_hit_link.full_reg", "u_hit_link.last_gray", "u_hit_link.gaps_gray"]
reason = "live and full are single bits, last and the gap count are Gray-coded and step by one; each bit passes two flops in the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_hit_link.first"]
to = ["u_cluster_in.first_tag"]
gated_by = ["u_cluster_in.u_live_sync.q"]
reason = "first is steady from four link edges before live rises, and the core loads it only while its synchronized copy of live is low"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through its own two-flop synchronizer and assertion-synchronized chain"
