include = "signoff/laiwu_gemv.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/laiwu_gemv/base/1_2_yosys.v"
odb = "build/flow/results/asap7/laiwu_gemv/base/6_final.odb"
gds = "build/flow/results/asap7/laiwu_gemv/base/6_final.gds"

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
