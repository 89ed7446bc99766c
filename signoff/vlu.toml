include = "signoff/vlu.limits.toml"
name = "vlu-$variant"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/vlu.sdc"]
vars = { VLU_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/vlu.sdc"]
vars = { VLU_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched by placement, after synthesis"
