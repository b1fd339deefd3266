# Ashford-KVF top level: what both revisions share

# Budgets that the specification leaves open: the scan pins in functional mode take a client link's,
# and in scan shift every pin takes the scan pins' 20% of the period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[mode]]
name = "func"
sdc = ["constraints/kvf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvf_top.shift.sdc"]

# The hardened bank, as its own level writes it
[[macro]]
name = "kvf_bank"
lef = "build/kvf_bank-$rev/kvf_bank.lef"
gds = "build/kvf_bank-$rev/6_final.gds"
lib = { slow = "build/kvf_bank-$rev/kvf_bank_slow.lib", typical = "build/kvf_bank-$rev/kvf_bank_typical.lib", fast = "build/kvf_bank-$rev/kvf_bank_fast.lib" }
report = "build/signoff/kvf_bank-$rev/report.json"

# SRAM macros inside each bank, with the project's own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own two-flop synchroniser"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "test_mode takes the reset pins past their synchronisers, and the tester holds them while it shifts"

# AHB-Lite bridge to the core-domain register file, by a four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.xfer_req", "u_regfile.xfer_ack", "u_core_reset_sync.stage"]
reason = "the handshake's request and acknowledge, and the synchronised core reset that the bridge watches, each enter a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.xfer_addr", "u_ahb_bridge.xfer_write", "u_ahb_bridge.xfer_wdata", "u_regfile.xfer_rdata", "u_regfile.xfer_error"]
reason = "access and result words held in flops while the request or acknowledge is up, and taken only once the synchronised handshake shows it"

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "test controls that the tester holds for the whole of each mode"

[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains by placement, so each bank's scan inputs are driven by the chain's head flop and no longer by the top's scan ports, and are held for the comparison, since the banks shift only with scan_en high; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["ahb_hburst*", "ahb_hprot*", "ahb_htrans[0]"]
reason = "the bridge takes single transfers: a transfer is ahb_htrans[1] with ahb_hsel and ahb_hready, and burst type and protection are ignored (Ashford-KVF interface, section AHB-Lite transfers)"
