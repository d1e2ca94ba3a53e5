include = "signoff/scl_stripe.limits.toml"
design = "designs/scl_stripe.json"
patience = 4

# The layout can be pointed at another result folder with -D stripe_results=..., such as an ECO round's that
# has not been adopted.
[vars]
workload = "test=workload,verilator+rand+reset+2,verilator+seed+1"
window = "active"
stripe_results = "build/scl_stripe/results/asap7/scl_stripe/base"

# POWER
# Power is taken over the run's own window, as at the top. The partition gets no power.sources: each supply net
# is fed over its M6 pins, which are the partition's M6 straps, and the top ties its M7 straps down to every one of
# them at a 10.8 um pitch.
[power]
workload = "$workload"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"

[files]
synth = "build/scl_stripe/results/asap7/scl_stripe/base/1_2_yosys.v"
odb = "$stripe_results/6_final.odb"
gds = "$stripe_results/6_final.gds"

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
# Pixel ports keep the top's outside budgets; the channel wire comes out of the partition's side. Stripe ports
# are register to register through the top's channel stages. The same budgets hold in shift mode.
[[timing.port]]
name = "vi*"
input_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "vo*"
output_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "sd_*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "su_*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "clk_pix"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_pix_n"
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports: a third of the period in func, where they only meet capture, and 3 ns of the 10 ns shift clock.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped to scan flops and stitched into chains after placement"

# LOCKUP LATCHES
# The scan stitch puts a lockup latch (DLLx1, open while the clock is low) on each hop of a chain that crosses
# from one root clock branch to another, clocked by the launching flop's clock.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, on the scan path alone: a flop's scan input is their only load"
