include = ["signoff/vlu.limits.toml", "signoff/vlu.$variant.toml"]
name = "vlu-$variant"
# the design file by variant: the counter clear's lists the patched copies
design = "$design"

[vars]
variant = "base"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

# The locked budgets name each port group in one mode. Every port also needs a
# driver, load and budget in the other mode; these use the same figures.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "vrf*"
modes = ["shift"]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "l1_*"
modes = ["shift"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "vi_*"
modes = ["shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cfgclk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "cfgrst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "vrst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "vclk"
driver = "BUFx4_ASAP7_75t_L"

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
gated_by = ["u_cfgclk_reset.rst_n"]
reason = "the register port's four-phase request and acknowledge, each through a two-flop synchronizer; the request crosses only outside the cfgclk reset"

[[crossing]]
scheme = "reset"
from = ["u_cfgclk_reset.rst_n"]
to = ["u_registers.u_request_sync.stage1"]
reason = "the cfgclk side's synchronized reset, which asserts at once, gates the request into the vclk request synchronizer alone, so that a request left at power-up is flushed before the vclk reset ends"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_we", "u_register_port.hold_addr", "u_register_port.hold_wdata", "u_registers.read_data"]
reason = "held while the request (or the acknowledge) is high, and used only once its synchronized copy has risen"

[[allow]]
what = "constant_output"
names = ["l1_req_addr[0]", "l1_req_addr[1]", "l1_req_addr[2]", "l1_req_addr[3]", "l1_req_addr[4]", "l1_req_addr[5]"]
reason = "line requests are 64-byte aligned; the port keeps the full byte address that the L1 expects"
