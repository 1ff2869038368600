include = ["signoff/lart.limits.toml", "signoff/lart_common.toml"]
design = "eco/design.json"
# A flat 52,000-cell block with nine macros: the tools' time-outs are doubled
patience = 2

# The 800 MHz grade's flow folder, which make lart fills by release 1.0's flow from its commit on
# this commit's 800 MHz sources, and release 1.1's, whose outline and pins the grade keeps
[vars]
flow = "build/lart-800/build/flow"
release = "build/release-1.1/build/flow"

[[mode]]
name = "func"
sdc = "flow/lart_func.sdc"

[[mode]]
name = "shift"
sdc = "flow/lart_shift.sdc"

# Kit macro with the project's behavioural model (parity fault hook for the bench)
[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/sim/fakeram7_128x64.sv"]

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# The grade is laid out again from synthesis and drops into release 1.1's place in the chip floorplan
[frozen]
start = "$release/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 800 MHz grade replaces release 1.1 in the same chip floorplan, so its ports, pins and outline stay where release 1.1 put them"
