# Sign-off settings that both grades of lart share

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
from = ["apb_enable", "purge_toggle", "apb_reset_mark", "snapshot_request_toggle", "snapshot_select", "u_cdc.ack", "u_core_reset.second", "parity_sticky"]
reason = "two-flop lart_sync: quasi-static ALB enables, purge and snapshot toggles, the APB reset's mark beside the purge toggle (the two never change at the same pclk edge), snapshot select held from one pclk cycle before its request until the acknowledge, core reset status, sticky parity bit"

[[crossing]]
scheme = "qualified"
from = ["snapshot_data", "snapshot_error"]
reason = "core-side holding register, loaded before the acknowledge toggles; the APB side loads prdata and pslverr only when the synchronized acknowledge matches its request"

# APB enable phase
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB slave starts an access on psel and answers with a registered pready, so penable carries nothing it needs"
