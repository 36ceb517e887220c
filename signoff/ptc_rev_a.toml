# Revision A: the frozen RTL of the 75 MHz layout and of release 1.2's 78 MHz layout
design = "design.json"

# review findings R3 to R7: each patch brings back the first plan's behaviour
[[fault]]
patch = "tests/faults/r3_first_tag_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r4_live_kept_at_gap.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r5_registers_at_acceptance.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r6_valid_behind_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r7_road_address_reset.patch"
fails = "bench"
