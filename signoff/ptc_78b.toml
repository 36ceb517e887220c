include = ["signoff/ptc_78b.limits.toml", "signoff/ptc_common.toml", "signoff/ptc_rev_b.toml"]
design = "design_b.json"

# Revision B is the 78 MHz layout of release 1.2 with KEY_MIN added by a functional ECO, and spare
# cells for later metal-only changes.
[files]
synth = "build/ptc_78b/1_synth.v"
odb = "build/ptc_78b/6_final.odb"
gds = "build/ptc_78b/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ptc_func.sdc"]
vars = { CORE_PERIOD = "12.820" }

[[mode]]
name = "shift"
sdc = ["constraints/ptc_shift.sdc"]

[frozen]
start = "build/ptc_78/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_config.key_min*", "u_cluster_in.key_min_s*"]
reason = "the functional ECO adds KEY_MIN's gates and flops in free sites, and the 32 flops join existing clock leaves; the spare cells go into free sites too; no cell of the 78 MHz layout moves or is removed"

[power]
workload = "test=workload +period_ns=12.82"
