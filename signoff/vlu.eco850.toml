# the 850 MHz bin, timing ECO rounds on the base's routed database, built by
# make eco
[files]
synth = "build/vlu/synth.v"
odb = "build/eco850/6_final.odb"
gds = "build/eco850/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vlu.sdc"]
vars = { VCLK_PERIOD = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/vlu.sdc"]
vars = { VCLK_PERIOD = "1176" }

# The netlist is frozen at the base. The rounds change only threshold
# voltages, drive strengths and buffers of data cells, and keep the die, the
# pins, the ports and the clock tree (no clock cell is swapped, sized or moved).
[frozen]
start = "build/vlu/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "period_ns"
max = 1.176

# The workload runs vclk at the bin's period: the bench takes +period_ns, and
# the first one given is the one it reads, ahead of the 1.219 ns that the
# sign-off command appends from the design's clocks.
[power]
workload = "test=workload +period_ns=1.176"

# the RTL, bench and model in rtl/, tb/ and model/
[vars]
design = "design.json"
