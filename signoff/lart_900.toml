include = ["signoff/lart_900.limits.toml", "signoff/lart_common.toml"]
name = "lart_900"
design = "grade/design.json"
# A flat 57,000-cell block with nine macros: the tools' time-outs are doubled
patience = 2

# The grade's flow folder, and release 1.1's, whose outline and pins the grade keeps
[vars]
flow = "build/flow-900"
release = "build/release-1.1/build/flow"

[[mode]]
name = "func"
sdc = "flow/lart_900_func.sdc"

[[mode]]
name = "shift"
sdc = "flow/lart_900_shift.sdc"

# Kit macro with the project's behavioural model (parity fault hook for the bench)
[[macro]]
name = "fakeram7_128x64"
model = ["build/grade-900/sim/fakeram7_128x64.sv"]

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# The grade drops into release 1.1's place in the chip floorplan
[frozen]
start = "$release/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 900 MHz grade replaces release 1.1 in the same chip floorplan, so its ports, pins and outline stay where release 1.1 put them"
