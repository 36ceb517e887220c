# Faults of revision B's sources, which revisions B and B1 share

# review findings R3 to R7 on revision B's sources
[[fault]]
patch = "tests/faults/rev_b/r3_first_tag_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r4_live_kept_at_gap.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rev_b/r5_registers_at_acceptance.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rev_b/r6_valid_behind_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rev_b/r7_road_address_reset.patch"
fails = "bench"
