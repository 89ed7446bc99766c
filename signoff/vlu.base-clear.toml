# counter clear on write, a functional ECO on release 1.1's routed base,
# built by make eco-clear at commit 109c276 (outside the build here)

# the patched RTL, bench and model, listed in a design file that make writes
[vars]
design = "build/clear/design.json"

[files]
synth = "build/clear/synth.v"
odb = "build/clear/base/6_final.odb"
gds = "build/clear/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vlu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vlu.sdc"]

# The logic changes, so logic and netlist are not kept. New cells go into
# free sites and no placed cell moves. The fill taken out of those sites
# needs no exception: run 013's frozen check saw no change in it.
[frozen]
start = "build/vlu/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# own targets of the change that the command measures
[[goal]]
figure = "hold_slack_ns"
min = 0.0017

# At most 200 nets routed again is held by scripts/nets_rerouted.py in make
# clear-signoff-*, since the sign-off command measures no such figure.
