include = "signoff/luverne_dof.limits.toml"
design = "design.json"

# the planned size is about 77,000 cells, so hold synthesis to 1.5 times that
[limits]
size_ratio = 0.75

# layout folder, which the hand-off's extraction run can take from elsewhere with -D pnr=FOLDER
[vars]
pnr = "build/pnr"

[files]
synth = "build/synth/luverne_dof.v"
def = "$pnr/final/luverne_dof.def"
gds = "$pnr/final/luverne_dof.gds"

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
# The SoC's grid above the block crosses each M9 strap every 50 um, on lines centred on the die, so every
# strap is fed at those three points.
sources.VDD = [["M9", 7.56, 16.42], ["M9", 14.76, 16.42], ["M9", 21.96, 16.42], ["M9", 29.16, 16.42], ["M9", 36.36, 16.42], ["M9", 43.56, 16.42], ["M9", 50.76, 16.42], ["M9", 57.96, 16.42], ["M9", 65.16, 16.42], ["M9", 72.36, 16.42], ["M9", 79.56, 16.42], ["M9", 86.76, 16.42], ["M9", 93.96, 16.42], ["M9", 101.16, 16.42], ["M9", 108.36, 16.42], ["M9", 115.56, 16.42], ["M9", 122.76, 16.42], ["M9", 129.96, 16.42], ["M9", 137.16, 16.42], ["M9", 144.36, 16.42], ["M9", 151.56, 16.42], ["M9", 158.76, 16.42], ["M9", 165.96, 16.42], ["M9", 173.16, 16.42], ["M9", 180.36, 16.42], ["M9", 187.56, 16.42], ["M9", 194.76, 16.42], ["M9", 201.96, 16.42], ["M9", 209.16, 16.42], ["M9", 216.36, 16.42], ["M9", 223.56, 16.42], ["M9", 230.76, 16.42], ["M9", 237.96, 16.42], ["M9", 245.16, 16.42], ["M9", 252.36, 16.42], ["M9", 259.56, 16.42], ["M9", 7.56, 66.42], ["M9", 14.76, 66.42], ["M9", 21.96, 66.42], ["M9", 29.16, 66.42], ["M9", 36.36, 66.42], ["M9", 43.56, 66.42], ["M9", 50.76, 66.42], ["M9", 57.96, 66.42], ["M9", 65.16, 66.42], ["M9", 72.36, 66.42], ["M9", 79.56, 66.42], ["M9", 86.76, 66.42], ["M9", 93.96, 66.42], ["M9", 101.16, 66.42], ["M9", 108.36, 66.42], ["M9", 115.56, 66.42], ["M9", 122.76, 66.42], ["M9", 129.96, 66.42], ["M9", 137.16, 66.42], ["M9", 144.36, 66.42], ["M9", 151.56, 66.42], ["M9", 158.76, 66.42], ["M9", 165.96, 66.42], ["M9", 173.16, 66.42], ["M9", 180.36, 66.42], ["M9", 187.56, 66.42], ["M9", 194.76, 66.42], ["M9", 201.96, 66.42], ["M9", 209.16, 66.42], ["M9", 216.36, 66.42], ["M9", 223.56, 66.42], ["M9", 230.76, 66.42], ["M9", 237.96, 66.42], ["M9", 245.16, 66.42], ["M9", 252.36, 66.42], ["M9", 259.56, 66.42], ["M9", 7.56, 116.42], ["M9", 14.76, 116.42], ["M9", 21.96, 116.42], ["M9", 29.16, 116.42], ["M9", 36.36, 116.42], ["M9", 43.56, 116.42], ["M9", 50.76, 116.42], ["M9", 57.96, 116.42], ["M9", 65.16, 116.42], ["M9", 72.36, 116.42], ["M9", 79.56, 116.42], ["M9", 86.76, 116.42], ["M9", 93.96, 116.42], ["M9", 101.16, 116.42], ["M9", 108.36, 116.42], ["M9", 115.56, 116.42], ["M9", 122.76, 116.42], ["M9", 129.96, 116.42], ["M9", 137.16, 116.42], ["M9", 144.36, 116.42], ["M9", 151.56, 116.42], ["M9", 158.76, 116.42], ["M9", 165.96, 116.42], ["M9", 173.16, 116.42], ["M9", 180.36, 116.42], ["M9", 187.56, 116.42], ["M9", 194.76, 116.42], ["M9", 201.96, 116.42], ["M9", 209.16, 116.42], ["M9", 216.36, 116.42], ["M9", 223.56, 116.42], ["M9", 230.76, 116.42], ["M9", 237.96, 116.42], ["M9", 245.16, 116.42], ["M9", 252.36, 116.42], ["M9", 259.56, 116.42]]
sources.VSS = [["M9", 3.96, 16.42], ["M9", 11.16, 16.42], ["M9", 18.36, 16.42], ["M9", 25.56, 16.42], ["M9", 32.76, 16.42], ["M9", 39.96, 16.42], ["M9", 47.16, 16.42], ["M9", 54.36, 16.42], ["M9", 61.56, 16.42], ["M9", 68.76, 16.42], ["M9", 75.96, 16.42], ["M9", 83.16, 16.42], ["M9", 90.36, 16.42], ["M9", 97.56, 16.42], ["M9", 104.76, 16.42], ["M9", 111.96, 16.42], ["M9", 119.16, 16.42], ["M9", 126.36, 16.42], ["M9", 133.56, 16.42], ["M9", 140.76, 16.42], ["M9", 147.96, 16.42], ["M9", 155.16, 16.42], ["M9", 162.36, 16.42], ["M9", 169.56, 16.42], ["M9", 176.76, 16.42], ["M9", 183.96, 16.42], ["M9", 191.16, 16.42], ["M9", 198.36, 16.42], ["M9", 205.56, 16.42], ["M9", 212.76, 16.42], ["M9", 219.96, 16.42], ["M9", 227.16, 16.42], ["M9", 234.36, 16.42], ["M9", 241.56, 16.42], ["M9", 248.76, 16.42], ["M9", 255.96, 16.42], ["M9", 263.16, 16.42], ["M9", 3.96, 66.42], ["M9", 11.16, 66.42], ["M9", 18.36, 66.42], ["M9", 25.56, 66.42], ["M9", 32.76, 66.42], ["M9", 39.96, 66.42], ["M9", 47.16, 66.42], ["M9", 54.36, 66.42], ["M9", 61.56, 66.42], ["M9", 68.76, 66.42], ["M9", 75.96, 66.42], ["M9", 83.16, 66.42], ["M9", 90.36, 66.42], ["M9", 97.56, 66.42], ["M9", 104.76, 66.42], ["M9", 111.96, 66.42], ["M9", 119.16, 66.42], ["M9", 126.36, 66.42], ["M9", 133.56, 66.42], ["M9", 140.76, 66.42], ["M9", 147.96, 66.42], ["M9", 155.16, 66.42], ["M9", 162.36, 66.42], ["M9", 169.56, 66.42], ["M9", 176.76, 66.42], ["M9", 183.96, 66.42], ["M9", 191.16, 66.42], ["M9", 198.36, 66.42], ["M9", 205.56, 66.42], ["M9", 212.76, 66.42], ["M9", 219.96, 66.42], ["M9", 227.16, 66.42], ["M9", 234.36, 66.42], ["M9", 241.56, 66.42], ["M9", 248.76, 66.42], ["M9", 255.96, 66.42], ["M9", 263.16, 66.42], ["M9", 3.96, 116.42], ["M9", 11.16, 116.42], ["M9", 18.36, 116.42], ["M9", 25.56, 116.42], ["M9", 32.76, 116.42], ["M9", 39.96, 116.42], ["M9", 47.16, 116.42], ["M9", 54.36, 116.42], ["M9", 61.56, 116.42], ["M9", 68.76, 116.42], ["M9", 75.96, 116.42], ["M9", 83.16, 116.42], ["M9", 90.36, 116.42], ["M9", 97.56, 116.42], ["M9", 104.76, 116.42], ["M9", 111.96, 116.42], ["M9", 119.16, 116.42], ["M9", 126.36, 116.42], ["M9", 133.56, 116.42], ["M9", 140.76, 116.42], ["M9", 147.96, 116.42], ["M9", 155.16, 116.42], ["M9", 162.36, 116.42], ["M9", 169.56, 116.42], ["M9", 176.76, 116.42], ["M9", 183.96, 116.42], ["M9", 191.16, 116.42], ["M9", 198.36, 116.42], ["M9", 205.56, 116.42], ["M9", 212.76, 116.42], ["M9", 219.96, 116.42], ["M9", 227.16, 116.42], ["M9", 234.36, 116.42], ["M9", 241.56, 116.42], ["M9", 248.76, 116.42], ["M9", 255.96, 116.42], ["M9", 263.16, 116.42]]

# hand-off views that make handoff builds, committed for the integrator
[[rebuilt]]
committed = "handoff/luverne_dof.lef"
built = "build/handoff/luverne_dof.lef"

[[rebuilt]]
committed = "handoff/luverne_dof_*.lib"
built = "build/handoff/luverne_dof_*.lib"

[[rebuilt]]
committed = "handoff/luverne_dof.v"
built = "build/handoff/luverne_dof.v"

[[rebuilt]]
committed = "handoff/luverne_dof.pins"
built = "build/handoff/luverne_dof.pins"

[[rebuilt]]
committed = "handoff/luverne_dof_*.sdc"
built = "build/handoff/luverne_dof_*.sdc"

# Survivors of the mutant check, each a change that no output shows. The checker bound into the design's units
# catches each in the bench run named here, the shortest that does.
[[fault]]
patch = "tests/faults/bound_shadow_reset.patch"
command = "make check-bound-run BOUND_RUN=+test=reset"
says = "bound-checks: +test=reset: fails at decode_reset"

[[fault]]
patch = "tests/faults/bound_ramp_gate.patch"
command = "make check-bound-run BOUND_RUN=+test=idle"
says = "bound-checks: +test=idle: fails at window_ramp_gate"

[[fault]]
patch = "tests/faults/bound_load.patch"
command = "make check-bound-run BOUND_RUN=+test=idle"
says = "bound-checks: +test=idle: fails at pass_wide_gates"

[[fault]]
patch = "tests/faults/bound_sum_gate.patch"
command = "make check-bound-run BOUND_RUN=+test=idle"
says = "bound-checks: +test=idle: fails at pass_sum_write"

[[fault]]
patch = "tests/faults/bound_bypass.patch"
command = "make check-bound-run BOUND_RUN=+test=idle"
says = "bound-checks: +test=idle: fails at pass_wide_gates"

[[fault]]
patch = "tests/faults/bound_short.patch"
command = "make check-bound-run BOUND_RUN=+test=idle"
says = "bound-checks: +test=idle: fails at pass_wide_gates"
