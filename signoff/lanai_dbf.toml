include = "signoff/lanai_dbf.limits.toml"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/synth/lanai_dbf.v"
def = "build/flow/results/asap7/lanai_dbf/$variant/6_final.def"
gds = "build/flow/results/asap7/lanai_dbf/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lanai_dbf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lanai_dbf_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched in the layout flow"
