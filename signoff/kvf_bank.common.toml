# Ashford-KVF bank partition: what both revisions share

# Port budgets: every bank pin faces a top register across the die, and the functional mode's SDC gives the derivation
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/kvf_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvf_bank.shift.sdc"]

# SRAM macros of the kit, with the project's own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "test controls that the tester holds for the whole of each mode"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains by placement; the RTL ties scan_out low"
