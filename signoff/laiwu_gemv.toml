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
