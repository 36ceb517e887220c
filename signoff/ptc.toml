include = ["signoff/ptc.limits.toml", "signoff/ptc_common.toml", "signoff/ptc_rev_a.toml"]

[files]
synth = "build/ptc/1_synth.v"
odb = "build/ptc/6_final.odb"
gds = "build/ptc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ptc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptc_shift.sdc"]
