include = "signoff/edec_part.limits.toml"
design = "designs/edec_part.json"

[files]
synth = "build/flow/part/synth.v"
odb = "build/flow/part/final.odb"
gds = "build/flow/part/final.gds"

# Scan flops, their chains and the clock gates' test enables are added
# after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# Power over the workload's non-anchor pass. Each SRAM counts 4 mW: its
# Liberty gives 2.82 mW at 1 GHz (1.345 pJ a clock edge, 0.129 mW of
# leakage, the data pins' small energies aside), and the rest is added.
[power]
from_ns = "nonanchor_start_ns"
to_ns = "nonanchor_end_ns"
macro_mw.fakeram7_64x256 = 1.18
macro_mw.fakeram_256x64 = 1.18

[[mode]]
name = "func"
sdc = ["constraints/edec_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edec_part_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.v"]

# Port budgets from the top's stage placement (the partition's port SDC
# derives them). Scan ports reach the top's pins unregistered in shift.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# A request to the east neighbor is always for an even row
[[allow]]
what = "constant_output"
names = ["ga_ereq_row[0]"]
reason = "an east gather request always names an even row, so its row bit 0 is 0"

# The clock gates take their test enable from scan_en
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the scan step drives the clock gates' test enable from scan_en, so test_mode is unread; the pin stays for the top's wiring"
