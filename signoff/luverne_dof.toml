include = "signoff/luverne_dof.limits.toml"
design = "design.json"

# the planned size is about 77,000 cells, so hold synthesis to 1.5 times that
[limits]
size_ratio = 0.75

[files]
synth = "build/synth/luverne_dof.v"
def = "build/pnr/final/luverne_dof.def"
gds = "build/pnr/final/luverne_dof.gds"

[[mode]]
name = "func"
sdc = ["constraints/luverne_dof_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/luverne_dof_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after placement"

[power]
workload = "test=workload"
