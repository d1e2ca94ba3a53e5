include = ["signoff/scl_top.limits.toml", "signoff/scl_top.sources.toml"]
design = "design.json"
patience = 6

# Views and layout can be pointed at an earlier stage with -D, for the logic checks before the final run.
[vars]
workload = "test=workload,verilator+rand+reset+2,verilator+seed+1"
window = "active"
stripe_views = "build/scl_stripe/results/asap7/scl_stripe/base"
top_layout = "build/scl_top/results/asap7/scl_top/base/6_final.odb"

[files]
synth = "build/scl_top/results/asap7/scl_top/base/1_2_yosys.v"
odb = "$top_layout"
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
lef = "$stripe_views/scl_stripe.lef"
gds = "$stripe_views/6_final.gds"
lib = { slow = "$stripe_views/scl_stripe_slow.lib", typical = "$stripe_views/scl_stripe_typical.lib", fast = "$stripe_views/scl_stripe_fast.lib" }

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

# NETLIST STRUCTURE
# AXI fields that the master fixes: one ID each way, INCR bursts of 16-byte beats with every strobe set, at most
# 16 beats a burst, and bursts that start on 256-byte boundaries because base and strides are multiples of 256.
[[allow]]
what = "constant_output"
names = ["m_axi_awid", "m_axi_arid", "m_axi_awsize", "m_axi_arsize", "m_axi_awburst", "m_axi_arburst", "m_axi_wstrb",
         "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]",
         "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
         "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_awaddr[6]", "m_axi_awaddr[7]",
         "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_araddr[6]", "m_axi_araddr[7]"]
reason = "AXI4 fields that the master holds constant by design: IDs 0, size 16 bytes, INCR, full strobes, at most 16 beats, 256-byte aligned bursts"

# The master uses one ID each way, so response IDs tell nothing apart, and only bit 1 of a response marks an error
# (no exclusive access is made). The register port takes word addresses.
[[allow]]
what = "unread_input"
names = ["m_axi_bid", "m_axi_rid", "m_axi_bresp[0]", "m_axi_rresp[0]", "reg_addr[0]", "reg_addr[1]"]
reason = "response IDs of a single-ID master, the response bit that only separates OKAY from EXOKAY or SLVERR from DECERR, and the byte bits of a word address"

# CLOCK-DOMAIN CROSSINGS
# Port resets
[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_fab_n", "rst_reg_n"]
to = ["u_rst_pix.u_sync.stage_q", "u_rst_fab.u_sync.stage_q", "u_rst_reg.u_sync.stage_q"]
reason = "each port reset is asynchronous and enters its own domain through a two-stage scl_sync reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_pix_n"]
to = ["*u_gate_always.u_cell.ENA", "*u_gate_always.u_cell_*.ENA"]
reason = "rst_pix_n opens the always-on clock gate and its regional copies straight from the pin, so that a gate that powers up shut is opened by reset. The enable can only change while the held enable register is low, which is at power-up under reset, and the reset lasts at least 16 clk_reg cycles, so a short first pulse of the gated clock meets only flops that are being reset"

# Handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.cross_req", "u_reg_cdc.cross_ack", "u_cross_pix.stop_req", "u_cross_fab.ack", "u_cross_fab.port_reset"]
reason = "single-bit levels of the register request and acknowledge and of the pix-fab reset handshake, each held until the far side answers and read through a two-stage scl_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.cross_we", "u_reg_if.cross_addr", "u_reg_if.cross_wdata"]
reason = "register access held on clk_reg from the request until the acknowledge returns, taken on clk_pix only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.cross_rdata"]
reason = "read data held on clk_pix from the acknowledge until the request falls, taken on clk_reg only after the synchronized acknowledge"

# Gray pointers
# Synthesis merges each pointer's Gray MSB with its binary MSB, so that bit is named too. The floorplan step
# removes the read-pointer synchronizers of the completion and read staging FIFOs, whose outputs nothing reads,
# so each FIFO's pointers are named by pattern to match the synthesized and the final netlist alike.
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.u_*_ptr.gray", "u_cmd_fifo.u_*_ptr.bin[2]", "u_cpl_fifo.u_*_ptr.gray", "u_cpl_fifo.u_*_ptr.bin[4]",
        "u_write_fifo.u_*_ptr.gray", "u_write_fifo.u_*_ptr.bin[7]", "u_read_fifo.u_*_ptr.gray", "u_read_fifo.u_*_ptr.bin[7]"]
gated_by = ["u_cross_pix.stop_req", "u_cross_pix.u_ack_sync.stage_q", "u_cross_fab.u_req_sync.stage_q", "u_cross_fab.ack", "u_rst_fab.rst"]
reason = "Gray-coded FIFO pointers, registered in their own clock and read bit by bit through two-stage scl_sync. The synchronizers are cleared while the crossings are frozen for a reset (pix_down on clk_pix, fab_sync_clear on clk_fab)"

# FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.entry_q", "u_cpl_fifo.entry_q"]
reason = "command and completion FIFO entries, read in the far clock only once the synchronized write pointer shows them written"

# POWER
# Power is taken over the run's own window: active video in the workload run, and the idle stretch in the idle
# run (-D workload=test=idle,... -D window=idle, the idle run's whole argument list).
#
# The sources are flip-chip bumps of 16 um on a staggered lattice, VDD and VSS each at 43.2 um in x and 50.4 um
# in y, fed on their own M9 strap at eight points 2 um apart. scripts/bump_sources.py derives them from the die and
# the M9 straps of pdn.tcl into the included signoff/scl_top.sources.toml, with one more VSS column at the east
# edge, where the top strip's logic and staging SRAMs draw their current.
[power]
workload = "$workload"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"

# LOCKUP LATCHES
# The scan stitch puts a lockup latch (DLLx1, open while the clock is low) on each hop of a chain that crosses
# from one root clock branch to another, clocked by the launching flop's clock.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, on the scan path alone: a flop's scan input is their only load"
