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

# The specification's own budgets: the scan ports in shift mode, the functional ports in shift
# mode (inputs change no sooner than 1 ns after a shift clock edge), scan_in in func mode
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["lane0_*", "lane1_*", "lane2_*", "lane3_*", "apb_p*", "coef_*"]
modes = ["shift"]
input_ns = [1.0, 4.0]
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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_rx.read_gray", "g_lane[*].u_rx.write_gray", "g_lane[*].u_rx.overflow_toggle", "u_apb.req", "u_config.ack"]
reason = "Gray FIFO pointers in both directions, the overflow toggle, and the request and acknowledge of the configuration channel, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.meta"]
reason = "the APB reset is released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["g_lane[*].u_rx.u_lane_reset_sync.meta", "u_core_reset_sync.meta"]
reason = "the core reset is released through a synchronizer in the core and in each lane domain"

[[crossing]]
scheme = "reset"
from = ["g_lane[*].u_rx.write_ready", "u_config.core_ready"]
reason = "ready flags that rise one cycle after their own domain leaves reset and stay high, read through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write", "u_apb.req_addr", "u_apb.req_wdata"]
to = ["u_config.access_write", "u_config.access_addr", "u_config.access_wdata"]
reason = "request words held from before req rises until ack returns; the core takes them after its synchronized req"

[[crossing]]
scheme = "qualified"
from = ["u_config.ack_rdata"]
to = ["u_apb.prdata"]
reason = "read data held from before ack rises until req falls; the APB side takes it after its synchronized ack"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_rx.g_entry[*].entry_data"]
to = ["g_lane[*].u_rx.rx_sc", "g_lane[*].u_rx.rx_start", "g_lane[*].u_rx.rx_sym"]
reason = "FIFO words, read only below the synchronized Gray write pointer"

# NETLIST STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "transfers are taken in their setup phase and answered in the access phase, so the enable is not needed; write data above bit 17 is ignored, as no register field is wider"
