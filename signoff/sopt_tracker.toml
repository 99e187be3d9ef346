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

# Bumps on the M9 straps at a 50 um pitch for each rail, in two rows 50 um apart about the
# middle of the strip, with the ground bumps half a pitch east of the supply bumps.
[power]
mode = "func"
sources.VDD = [
  ["M9", 33.28, 31.0], ["M9", 83.28, 31.0], ["M9", 133.28, 31.0], ["M9", 183.28, 31.0],
  ["M9", 233.28, 31.0], ["M9", 283.28, 31.0], ["M9", 333.28, 31.0], ["M9", 383.28, 31.0],
  ["M9", 433.28, 31.0], ["M9", 483.28, 31.0], ["M9", 533.28, 31.0], ["M9", 583.28, 31.0],
  ["M9", 633.28, 31.0], ["M9", 33.28, 81.0], ["M9", 83.28, 81.0], ["M9", 133.28, 81.0],
  ["M9", 183.28, 81.0], ["M9", 233.28, 81.0], ["M9", 283.28, 81.0], ["M9", 333.28, 81.0],
  ["M9", 383.28, 81.0], ["M9", 433.28, 81.0], ["M9", 483.28, 81.0], ["M9", 533.28, 81.0],
  ["M9", 583.28, 81.0], ["M9", 633.28, 81.0],
]
sources.VSS = [
  ["M9", 55.08, 31.0], ["M9", 105.08, 31.0], ["M9", 155.08, 31.0], ["M9", 205.08, 31.0],
  ["M9", 255.08, 31.0], ["M9", 305.08, 31.0], ["M9", 355.08, 31.0], ["M9", 405.08, 31.0],
  ["M9", 455.08, 31.0], ["M9", 505.08, 31.0], ["M9", 555.08, 31.0], ["M9", 605.08, 31.0],
  ["M9", 655.08, 31.0], ["M9", 55.08, 81.0], ["M9", 105.08, 81.0], ["M9", 155.08, 81.0],
  ["M9", 205.08, 81.0], ["M9", 255.08, 81.0], ["M9", 305.08, 81.0], ["M9", 355.08, 81.0],
  ["M9", 405.08, 81.0], ["M9", 455.08, 81.0], ["M9", 505.08, 81.0], ["M9", 555.08, 81.0],
  ["M9", 605.08, 81.0], ["M9", 655.08, 81.0],
]
