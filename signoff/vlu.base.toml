# the base at 820 MHz, built by make
[files]
synth = "build/vlu/synth.v"
odb = "build/vlu/6_final.odb"
gds = "build/vlu/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vlu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vlu.sdc"]

# the RTL, bench and model in rtl/, tb/ and model/
[vars]
design = "design.json"
