include = ["signoff/bitonto_itc.limits.toml", "signoff/bitonto_itc.bumps.toml"]
design = "design.json"
patience = 3

# the logic checks can be run on an earlier database with -D stage=place/placed,
# and the whole run on the ECO database with -D stage=eco/bitonto_itc
[vars]
stage = "final/bitonto_itc"

[files]
synth = "build/synth/bitonto_itc.v"
odb = "build/$stage.odb"
gds = "build/$stage.gds"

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
