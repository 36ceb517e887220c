include = ["signoff/ptc_78b1.limits.toml", "signoff/ptc_common.toml", "signoff/ptc_rev_b.toml"]
design = "design_b1.json"

# Revision B1 is revision B's layout with STEPPING added by a metal-only change.
[files]
synth = "build/ptc_78b1/1_synth.v"
odb = "build/ptc_78b1/6_final.odb"
gds = "build/ptc_78b1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ptc_func.sdc"]
vars = { CORE_PERIOD = "12.820" }

[[mode]]
name = "shift"
sdc = ["constraints/ptc_shift.sdc"]

[frozen]
start = "build/ptc_78b/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the metal-only change rewires spare gates beside the configuration registers and changes no cell, place or fill"

[power]
workload = "test=workload +period_ns=12.82"
