include = "signoff/scl_top.limits.toml"
design = "design.json"
patience = 6

[vars]
workload = "workload"

[power]
workload = "test=$workload"

[files]
synth = "build/scl_top/results/asap7/scl_top/base/1_2_yosys.v"
odb = "build/scl_top/results/asap7/scl_top/base/6_final.odb"
gds = "build/scl_top/results/asap7/scl_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scl_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scl_top_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "scl_stripe"
lef = "build/scl_stripe/results/asap7/scl_stripe/base/scl_stripe.lef"
gds = "build/scl_stripe/results/asap7/scl_stripe/base/6_final.gds"
lib = { slow = "build/scl_stripe/results/asap7/scl_stripe/base/scl_stripe_slow.lib", typical = "build/scl_stripe/results/asap7/scl_stripe/base/scl_stripe_typical.lib", fast = "build/scl_stripe/results/asap7/scl_stripe/base/scl_stripe_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped to scan flops and stitched into chains after placement"

# SCAN PORTS
# Test ports, timed against the clock of their chain; the tester's budget is the 200 ps the SDC gives.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# CLOCK AND RESET PORTS
[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# SHIFT MODE
# The shift SDC keeps the functional budgets of the data ports.
[[timing.port]]
name = "vi*"
modes = ["shift"]
input_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "vo*"
modes = ["shift"]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
