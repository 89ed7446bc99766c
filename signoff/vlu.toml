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

[[crossing]]
scheme = "reset"
from = ["vrst_n", "cfgrst_n"]
reason = "asynchronous resets, each released through its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_registers.acknowledge"]
reason = "the register port's four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_we", "u_register_port.hold_addr", "u_register_port.hold_wdata", "u_registers.read_data"]
reason = "held while the request (or the acknowledge) is high, and used only once its synchronized copy has risen"

[[allow]]
what = "constant_output"
names = ["l1_req_addr[0]", "l1_req_addr[1]", "l1_req_addr[2]", "l1_req_addr[3]", "l1_req_addr[4]", "l1_req_addr[5]"]
reason = "line requests are 64-byte aligned; the port keeps the full byte address that the L1 expects"
