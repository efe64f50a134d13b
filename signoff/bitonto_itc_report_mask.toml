include = ["signoff/bitonto_itc.limits.toml", "signoff/bitonto_itc.bumps.toml"]
name = "bitonto_itc_report_mask"
design = "$rm/src/design.json"
patience = 3

# release 1.2: REPORT_MASK added by a functional ECO on the base's final database
[vars]
rm = "build/report_mask"

[files]
synth = "$rm/synth/bitonto_itc.v"
odb = "$rm/eco/bitonto_itc.odb"
gds = "$rm/eco/bitonto_itc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "fakeram7_64x256"
lib = { typical = "build/kit/fakeram7_64x256.lib" }
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
lib = { typical = "build/kit/fakeram_256x128.lib" }
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/kit/fakeram_256x64.lib" }
model = ["rtl/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asynchronous reset, released through the two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizer, so that the tester drives the block reset from rst_n directly; rst_n is held static while the chains shift and capture"

[[allow]]
what = "unread_input"
names = ["noc_rx_hdr[0]", "noc_rx_hdr[13]", "noc_rx_hdr[14]", "noc_rx_hdr[15]", "noc_rx_hdr[16]"]
reason = "the group field (bits 16:13) and the last bit (bit 0) of the header belong to stimulus flits, which only leave the block; ingress kinds send them as 0 and they are ignored on receipt"

# the ECO keeps the base's ports, pins, outline and placement. The netlist,
# logic and clock tree gain the new registers and their gates, and the
# routing layers gain their wires, so those are not kept.
[frozen]
start = "build/eco/bitonto_itc.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "netlist, logic and clock_tree change by the function added (REPORT_MASK flops on configuration clock leaves, their gates, the changed report-flag inputs); base_layers change by the new cells and the incremental routing of the nets they touch"

# bounds from the logic difference of the patched synthesis: 410 gates and
# 9 registers added, 831 nets whose pins the ECO changes, and no base cell
# removed, resized or moved
[[goal]]
figure = "cells_added"
max = 419

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 831
