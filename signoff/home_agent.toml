include = "signoff/home_agent.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/home_agent/synth.v"
def = "build/flow/home_agent/final.def"
gds = "build/flow/home_agent/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/home_agent.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/home_agent.sdc"]

# PORT BUDGETS
# Resets and test ports come from the chip's reset and test controllers; scan ports keep 30% of the core
# cycle outside shift mode so that scan_out stays timed.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*clk"
driver = "BUFx4_ASAP7_75t_L"

# The mesh stop and the AXI4-Lite master keep their timing in shift mode.
[[timing.port]]
name = "mesh_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.000]
output_ns = [0.0, 3.000]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# MACROS
[[macro]]
name = "fakeram_256x64"

# The banks' payload macro, which the top's RTL holds through the banks' RTL
[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "filter_bank"
lef = "build/flow/filter_bank/views/filter_bank.lef"
gds = "build/flow/filter_bank/final.gds"
lib = { slow = "build/flow/filter_bank/views/filter_bank_slow.lib", typical = "build/flow/filter_bank/views/filter_bank_typical.lib", fast = "build/flow/filter_bank/views/filter_bank_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after placement"

# COVERAGE
[[coverage.exclude]]
module = "top_replay_slot"
text = ["if (load)"]
reason = "load is registered from the same pick that raises reserve, so in LINK it always arrives the next cycle and the arm that waits is never taken"

[[coverage.exclude]]
module = "top_replay_slot"
text = ["default:"]
reason = "no input leads to an unused state code"
