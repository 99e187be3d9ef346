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

# Bumps at a 50 um pitch for each rail, in two rows 50 um apart about the middle of the strip.
# The rails alternate every 25 um along a row and swap between the rows, so that both have a
# bump in the columns 11 um from each end. Every point is the crossing of its own rail's M8 and
# M9 straps under the bump, where the via arrays are.
[power]
mode = "func"
sources.VDD = [
  ["M9", 12.75, 32.6], ["M9", 62.75, 32.6], ["M9", 112.75, 32.6], ["M9", 162.75, 32.6],
  ["M9", 212.75, 32.6], ["M9", 262.75, 32.6], ["M9", 312.75, 32.6], ["M9", 362.75, 32.6],
  ["M9", 412.75, 32.6], ["M9", 462.75, 32.6], ["M9", 512.75, 32.6], ["M9", 562.75, 32.6],
  ["M9", 612.75, 32.6], ["M9", 662.75, 32.6], ["M9", 37.75, 82.6], ["M9", 87.75, 82.6],
  ["M9", 137.75, 82.6], ["M9", 187.75, 82.6], ["M9", 237.75, 82.6], ["M9", 287.75, 82.6],
  ["M9", 337.75, 82.6], ["M9", 387.75, 82.6], ["M9", 437.75, 82.6], ["M9", 487.75, 82.6],
  ["M9", 537.75, 82.6], ["M9", 587.75, 82.6], ["M9", 637.75, 82.6],
]
sources.VSS = [
  ["M9", 34.55, 29.4], ["M9", 84.55, 29.4], ["M9", 134.55, 29.4], ["M9", 184.55, 29.4],
  ["M9", 234.55, 29.4], ["M9", 284.55, 29.4], ["M9", 334.55, 29.4], ["M9", 384.55, 29.4],
  ["M9", 434.55, 29.4], ["M9", 484.55, 29.4], ["M9", 534.55, 29.4], ["M9", 584.55, 29.4],
  ["M9", 634.55, 29.4], ["M9", 9.55, 79.4], ["M9", 59.55, 79.4], ["M9", 109.55, 79.4],
  ["M9", 159.55, 79.4], ["M9", 209.55, 79.4], ["M9", 259.55, 79.4], ["M9", 309.55, 79.4],
  ["M9", 359.55, 79.4], ["M9", 409.55, 79.4], ["M9", 459.55, 79.4], ["M9", 509.55, 79.4],
  ["M9", 559.55, 79.4], ["M9", 609.55, 79.4], ["M9", 659.55, 79.4],
]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_rx.read_gray", "g_lane[*].u_rx.write_gray", "g_lane[*].u_rx.overflow_toggle", "u_apb.req", "u_config.ack"]
reason = "Gray FIFO pointers in both directions, the two overflow toggles, and the request and acknowledge of the configuration channel, each through a two-stage synchronizer"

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
