include = ["signoff/lart.limits.toml", "signoff/lart_frozen.toml"]
design = "eco/design.json"
# A flat 52,000-cell block with nine macros: the tools' time-outs are doubled
patience = 2

# Flow folder, as make's FLOW_DIR (signoff run ... -D flow=build/NAME for another), and the
# flow folder of release 1.0, which make base rebuilds from its own commit
[vars]
flow = "build/flow"
base = "build/base-1.0/build/flow"

[[mode]]
name = "func"
sdc = "flow/lart_func.sdc"

[[mode]]
name = "shift"
sdc = "flow/lart_shift.sdc"

# Scan ports in functional mode, where scan_en and scan_mode are held low: the budgets of the
# neighbouring ports on the same clock, as the functional SDC gives them
[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]

# Kit macro with the project's behavioural model (parity fault hook for the bench)
[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/sim/fakeram7_128x64.sv"]

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# Release 1.1 is a functional ECO on release 1.0's final database. The cells that the patch
# removes and the registers that it adds are listed in signoff/lart_frozen.toml, which make
# patch writes.
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the EAX parity of release 1.1 adds four tag-word registers to the clock tree, and the gates that drove only the four rewired parity-error nets and the tag words' unused bit 62 are swept"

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

[[inserted]]
hold = {scan_en = 0, scan_mode = 0}
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; in functional use scan_en and scan_mode are held low"

# Clock-domain crossings (lart_cdc) and the asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin reaches only its own lart_reset_sync pair, which asserts at once and releases on the second edge"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in scan mode the synchronizers are bypassed and the tester drives the resets straight from the pins"

[[crossing]]
scheme = "synchroniser"
from = ["apb_enable", "purge_toggle", "snapshot_request_toggle", "snapshot_select", "u_cdc.ack", "u_core_reset.second", "parity_sticky"]
reason = "two-flop lart_sync: quasi-static ALB enables, purge and snapshot toggles, snapshot select held from one pclk cycle before its request until the acknowledge, core reset status, sticky parity bit"

[[crossing]]
scheme = "qualified"
from = ["snapshot_data", "snapshot_error"]
reason = "core-side holding register, loaded before the acknowledge toggles; the APB side loads prdata and pslverr only when the synchronized acknowledge matches its request"

# APB enable phase
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB slave starts an access on psel and answers with a registered pready, so penable carries nothing it needs"
