include = ["signoff/lart.limits.toml", "signoff/lart_common.toml", "signoff/lart_frozen.toml"]
design = "eco/design.json"
# A flat 52,000-cell block with nine macros: the tools' time-outs are doubled
patience = 2

# The 800 MHz grade's flow folder, which make lart builds by release 1.1's make, and release
# 1.0's, which make base rebuilds from its own commit
[vars]
flow = "build/lart-800/build/flow"
base = "build/base-1.0/build/flow"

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

# The 800 MHz grade is a functional ECO on release 1.0's final database. The cells that the patch
# removes and the registers that it adds are listed in signoff/lart_frozen.toml, which make
# patch writes.
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the patch adds seven registers to the clock tree (the EAX parity's four tag-word registers, the APB reset's mark and the two stages of its synchronizer) and sweeps the 292 gates that drove only the rewired nets: the four parity-error nets, the tag words' unused bit 62, the fill's way choice and EAX word, and the purge command's detector and toggle"

# The ECO's own targets: no cell of release 1.0 moves or changes size
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[rebuilt]]
committed = "signoff/lart_frozen.toml"
built = "$flow/reports/6_patch_frozen.toml"
