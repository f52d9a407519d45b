include = "signoff/laiwu_gemv.limits.toml"
design = "design.json"

# The final database is the ECO's (flow variant eco), and the synthesized
# netlist the flow's
[vars]
results = "build/flow/results/asap7/laiwu_gemv/eco"
synthesis = "build/flow/results/asap7/laiwu_gemv/base"

[files]
synth = "$synthesis/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/laiwu_gemv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/laiwu_gemv_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# IR feed points
# Written by scripts/bump_sources.py: the bumps on a 50 um grid for each
# rail, each feeding the M9 straps of its rail under its 16 um pad
[power]
sources.VDD = [
  ["M9", 7.08, 5.70], ["M9", 12.08, 5.70], ["M9", 17.08, 5.70], ["M9", 57.08, 5.70],
  ["M9", 62.08, 5.70], ["M9", 67.08, 5.70], ["M9", 107.08, 5.70], ["M9", 112.08, 5.70],
  ["M9", 117.08, 5.70], ["M9", 157.08, 5.70], ["M9", 162.08, 5.70], ["M9", 167.08, 5.70],
  ["M9", 207.08, 5.70], ["M9", 212.08, 5.70], ["M9", 217.08, 5.70], ["M9", 257.08, 5.70],
  ["M9", 262.08, 5.70], ["M9", 267.08, 5.70], ["M9", 307.08, 5.70], ["M9", 312.08, 5.70],
  ["M9", 317.08, 5.70], ["M9", 357.08, 5.70], ["M9", 362.08, 5.70], ["M9", 367.08, 5.70],
  ["M9", 7.08, 55.70], ["M9", 12.08, 55.70], ["M9", 17.08, 55.70], ["M9", 57.08, 55.70],
  ["M9", 62.08, 55.70], ["M9", 67.08, 55.70], ["M9", 107.08, 55.70], ["M9", 112.08, 55.70],
  ["M9", 117.08, 55.70], ["M9", 157.08, 55.70], ["M9", 162.08, 55.70], ["M9", 167.08, 55.70],
  ["M9", 207.08, 55.70], ["M9", 212.08, 55.70], ["M9", 217.08, 55.70], ["M9", 257.08, 55.70],
  ["M9", 262.08, 55.70], ["M9", 267.08, 55.70], ["M9", 307.08, 55.70], ["M9", 312.08, 55.70],
  ["M9", 317.08, 55.70], ["M9", 357.08, 55.70], ["M9", 362.08, 55.70], ["M9", 367.08, 55.70],
]
sources.VSS = [
  ["M9", 34.58, 30.70], ["M9", 39.58, 30.70], ["M9", 44.58, 30.70], ["M9", 84.58, 30.70],
  ["M9", 89.58, 30.70], ["M9", 94.58, 30.70], ["M9", 134.58, 30.70], ["M9", 139.58, 30.70],
  ["M9", 144.58, 30.70], ["M9", 184.58, 30.70], ["M9", 189.58, 30.70], ["M9", 194.58, 30.70],
  ["M9", 234.58, 30.70], ["M9", 239.58, 30.70], ["M9", 244.58, 30.70], ["M9", 284.58, 30.70],
  ["M9", 289.58, 30.70], ["M9", 294.58, 30.70], ["M9", 334.58, 30.70], ["M9", 339.58, 30.70],
  ["M9", 344.58, 30.70], ["M9", 34.58, 80.70], ["M9", 39.58, 80.70], ["M9", 44.58, 80.70],
  ["M9", 84.58, 80.70], ["M9", 89.58, 80.70], ["M9", 94.58, 80.70], ["M9", 134.58, 80.70],
  ["M9", 139.58, 80.70], ["M9", 144.58, 80.70], ["M9", 184.58, 80.70], ["M9", 189.58, 80.70],
  ["M9", 194.58, 80.70], ["M9", 234.58, 80.70], ["M9", 239.58, 80.70], ["M9", 244.58, 80.70],
  ["M9", 284.58, 80.70], ["M9", 289.58, 80.70], ["M9", 294.58, 80.70], ["M9", 334.58, 80.70],
  ["M9", 339.58, 80.70], ["M9", 344.58, 80.70],
]

# Crossings between clk and reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.start_toggle"]
reason = "START toggle from the register side, taken into the core by u_start_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.status_req"]
reason = "status request toggle from the core, taken into the register side by u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.status_seen"]
reason = "status acknowledge toggle from the register side, taken back into the core by u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rows", "u_regs.chunks", "u_regs.slot"]
reason = "ROWS, CHUNKS and SLOT are held while BUSY, and the core loads them only in the cycle that u_start_sync shows a new START toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.message", "u_regs.message_errors"]
reason = "a status message and its error events are held from the request toggle until the acknowledge, and the register side takes them only on a request event from u_req_sync (through u_capture_gate and the error set)"

# Reset pins
# Each reset is synchronized into both domains, and only the first stages of
# those four synchronizers load the pins.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_regs.u_core_reset_sync.stage1"]
modes = ["func"]
reason = "core reset, asynchronous at the pin, synchronized into clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_regs.u_core_reset_reg_sync.stage1"]
modes = ["func"]
reason = "core reset, asynchronous at the pin, synchronized into reg_clk so the register side masks its detector and shows CORE_RESET"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_regs.u_reg_reset_sync.stage1"]
modes = ["func"]
reason = "register port reset, asynchronous at the pin, synchronized into reg_clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_regs.u_reg_reset_core_sync.stage1"]
modes = ["func"]
reason = "register port reset, asynchronous at the pin, synchronized into clk so the core masks its detector"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode is declared for the test controller, and nothing in the block reads it. scan_en alone switches the scan flops and clock gates"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "register addresses are byte addresses of 32-bit registers, so bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = [
  "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
  "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
]
reason = "no register has a bit above 15, and write data there is ignored"

# Design review fixes, each removed by one patch
[[fault]]
patch = "tests/faults/dr1_slot_parity.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr2_reset_mask.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr3_vector_free.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr5_active_slot_load.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr7_chunk0_read.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr8_empty_triples.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr9_ready_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r2_1_dispatch_rule.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r2_3_resend.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r2_3_stale.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r2_3_start_stale.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/f1_vector_reuse.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr4_gate_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/o1_outlier_tail.patch"
fails = "bench"
