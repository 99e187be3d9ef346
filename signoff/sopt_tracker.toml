include = "signoff/sopt_tracker.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/sopt_tracker.v"
def = "build/flow/orfs/results/asap7/sopt_tracker/base/6_final.def"
gds = "build/flow/orfs/results/asap7/sopt_tracker/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The specification's own budgets: every port in shift mode, scan_in in func mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
