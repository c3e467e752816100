include = ["signoff/edec_top.limits.toml", "signoff/edec_top.bumps.toml"]
design = "design.json"

[vars]
part_views = "build/flow/part"

[files]
synth = "build/flow/top/synth.v"
odb = "build/flow/top/final.odb"
gds = "build/flow/top/final.gds"

# Scan flops, their chains and the clock gates' test enables are added
# after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# Power over the workload's non-anchor pass, all partitions on
[power]
from_ns = "nonanchor_start_ns"
to_ns = "nonanchor_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/edec_top_func.sdc"]

[[mode]]
name = "func_iso"
sdc = ["constraints/edec_top_func_iso.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edec_top_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.v"]

# Hardened partition, by the views of its routed layout; the early checks
# take its views of record (-D part_views=views/edec_part), which the top is
# laid out against and which the rebuilt views must equal
[[macro]]
name = "edec_part"
lef = "$part_views/edec_part.lef"
gds = "build/flow/part/final.gds"
lib = { slow = "$part_views/edec_part_slow.lib", typical = "$part_views/edec_part_typical.lib", fast = "$part_views/edec_part_fast.lib" }

# Budgets that the locked limits leave open: the data ports in shift keep
# their functional budgets, scan ports follow the mode, and the remaining
# south edge ports take a core budget
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func", "func_iso"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.10]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "prm_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bs_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "lat_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Clock and reset crossings
[[crossing]]
scheme = "synchroniser"
from = ["sw_ack"]
to = ["u_power.u_sync_ack.stage1"]
reason = "the off-die power switch's acknowledge, asynchronous at the pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_regs.ack"]
reason = "four-phase request and acknowledge of the APB to core crossing"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_sync_rst_apb.stage1", "u_sync_rst_core.stage1"]
reason = "the core reset, asynchronous at the pin, synchronized in both domains"

[[crossing]]
scheme = "reset"
from = ["prst_n"]
to = ["u_sync_prst_apb.stage1", "u_sync_prst_core.stage1"]
reason = "the APB reset, asynchronous at the pin, synchronized in both domains"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write", "u_apb.req_wdata", "u_apb.req_addr"]
to = ["u_regs.acc_write", "u_regs.acc_wdata", "u_regs.acc_addr"]
reason = "held by the APB side from the request until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_error", "u_regs.ack_rdata"]
to = ["u_apb.pslverr", "u_apb.prdata"]
reason = "held by the core side from the acknowledge until the request falls. No reset clears them, and the core writes them only in an access that a new request starts"

# The scan inputs carry no data in the functional modes, where they are
# false paths (constraints/edec_top_func.sdc): scan_en is held low, so each
# scan flop takes D, which make flat-timing proves for every endpoint that
# the scan inputs reach
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func", "func_iso"]
reason = "scan inputs, unused while scan_en is held low; each reaches only SI pins whose SE reads 0 (make flat-timing)"

# Registers are words: the byte address bits are not decoded
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "word-aligned register map, so the two lowest address bits are not decoded"
