# A metal-only ECO on the released layout, judged with the release's limits: the base layers, placement,
# pins and outline must be those of the base layout, and the netlist must equal the changed RTL.
include = "signoff/luverne_dof.limits.toml"
name = "luverne_dof-eco-$case"
design = "build/eco/$case/design.json"

# base is the folder of the released layout that the ECO starts from (-D base=... for another)
[vars]
case = "sof_rowerr"
base = "build/pnr"

[limits]
size_ratio = 0.75

[files]
synth = "build/eco/$case/synth/luverne_dof.v"
def = "build/eco/$case/luverne_dof.def"
gds = "build/eco/$case/luverne_dof.gds"

# The ECO may change the signal wires and vias from M1 (the landings of V1 on cell pins) to M7, V1 to V6.
# layers names what must stay: the supply layers above them and their vias.
[frozen]
start = "$base/final/luverne_dof.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only change: spare cells are wired into the logic on the signal layers, and nothing else moves"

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
