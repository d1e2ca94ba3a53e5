include = "signoff/scl_stripe.limits.toml"
design = "designs/scl_stripe.json"
patience = 4

[vars]
workload = "workload"

[power]
workload = "test=$workload"

[files]
synth = "build/scl_stripe/results/asap7/scl_stripe/base/1_2_yosys.v"
odb = "build/scl_stripe/results/asap7/scl_stripe/base/6_final.odb"
gds = "build/scl_stripe/results/asap7/scl_stripe/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scl_stripe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scl_stripe_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# The bench builds the top around the partition, so the staging SRAM needs its model here too.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# PORT BUDGETS
# Pixel ports get the top's outside budgets plus the channel wire; stripe ports are register to register.
[[timing.port]]
name = "vi*"
modes = ["func"]
input_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "vo*"
modes = ["func"]
output_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped to scan flops and stitched into chains after placement"

[[timing.port]]
name = "sd_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "su_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
