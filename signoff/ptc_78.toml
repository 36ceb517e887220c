include = ["signoff/ptc_78.limits.toml", "signoff/ptc_common.toml", "signoff/ptc_rev_a.toml"]

# The 78 MHz revision is the frozen 75 MHz layout after the ECO rounds of eco/.
[files]
synth = "build/ptc/1_synth.v"
odb = "build/ptc_78/6_final.odb"
gds = "build/ptc_78/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ptc_func.sdc"]
vars = { CORE_PERIOD = "12.820" }

[[mode]]
name = "shift"
sdc = ["constraints/ptc_shift.sdc"]

[frozen]
start = "build/ptc/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the ECO may only resize, buffer and move standard cells of the signed-off 75 MHz layout"

# The workload runs the core clock at the revision's period, since power is judged there.
[power]
workload = "test=workload +period_ns=12.82"
