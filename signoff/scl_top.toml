include = "signoff/scl_top.limits.toml"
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
# The sources are flip-chip bumps of 16 um, VDD and VSS on a staggered lattice. Each rail's bumps stand 43.2 um
# apart in x (every second M9 pair) and 50.4 um in y, and the other rail's are shifted about half a step each way.
# Each bump feeds the M9 strap of its own net under the pad, at points 2 um apart along the strap. The points follow
# the M9 straps of pdn.tcl on the 322.272 x 201.420 um die (VSS at x = 4.864 + 21.6k um, VDD at 8.064 + 21.6k um),
# so they must be derived again after a change of die or grid.
# That lattice left the east 36 um of the die, where the top strip's logic and staging SRAMs draw their current,
# without a VSS bump: run t7 read its worst VSS drop (18.7 mV) at the staging SRAM u_read_fifo/u_ram_lo, 23 um east
# of the last VSS column. An east column of VSS bumps on the strap at x = 307.264 um stands 25.2 um in y from each
# VDD bump of the east column at 310.464, so that the 16 um pads do not meet.
[power]
workload = "$workload"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"
sources.VDD = [
  ["M9", 8.064, 5.6], ["M9", 8.064, 7.6], ["M9", 8.064, 9.6], ["M9", 8.064, 11.6], ["M9", 8.064, 13.6], ["M9", 8.064, 15.6], ["M9", 8.064, 17.6], ["M9", 8.064, 19.6],
  ["M9", 51.264, 5.6], ["M9", 51.264, 7.6], ["M9", 51.264, 9.6], ["M9", 51.264, 11.6], ["M9", 51.264, 13.6], ["M9", 51.264, 15.6], ["M9", 51.264, 17.6], ["M9", 51.264, 19.6],
  ["M9", 94.464, 5.6], ["M9", 94.464, 7.6], ["M9", 94.464, 9.6], ["M9", 94.464, 11.6], ["M9", 94.464, 13.6], ["M9", 94.464, 15.6], ["M9", 94.464, 17.6], ["M9", 94.464, 19.6],
  ["M9", 137.664, 5.6], ["M9", 137.664, 7.6], ["M9", 137.664, 9.6], ["M9", 137.664, 11.6], ["M9", 137.664, 13.6], ["M9", 137.664, 15.6], ["M9", 137.664, 17.6], ["M9", 137.664, 19.6],
  ["M9", 180.864, 5.6], ["M9", 180.864, 7.6], ["M9", 180.864, 9.6], ["M9", 180.864, 11.6], ["M9", 180.864, 13.6], ["M9", 180.864, 15.6], ["M9", 180.864, 17.6], ["M9", 180.864, 19.6],
  ["M9", 224.064, 5.6], ["M9", 224.064, 7.6], ["M9", 224.064, 9.6], ["M9", 224.064, 11.6], ["M9", 224.064, 13.6], ["M9", 224.064, 15.6], ["M9", 224.064, 17.6], ["M9", 224.064, 19.6],
  ["M9", 267.264, 5.6], ["M9", 267.264, 7.6], ["M9", 267.264, 9.6], ["M9", 267.264, 11.6], ["M9", 267.264, 13.6], ["M9", 267.264, 15.6], ["M9", 267.264, 17.6], ["M9", 267.264, 19.6],
  ["M9", 310.464, 5.6], ["M9", 310.464, 7.6], ["M9", 310.464, 9.6], ["M9", 310.464, 11.6], ["M9", 310.464, 13.6], ["M9", 310.464, 15.6], ["M9", 310.464, 17.6], ["M9", 310.464, 19.6],
  ["M9", 8.064, 56.0], ["M9", 8.064, 58.0], ["M9", 8.064, 60.0], ["M9", 8.064, 62.0], ["M9", 8.064, 64.0], ["M9", 8.064, 66.0], ["M9", 8.064, 68.0], ["M9", 8.064, 70.0],
  ["M9", 51.264, 56.0], ["M9", 51.264, 58.0], ["M9", 51.264, 60.0], ["M9", 51.264, 62.0], ["M9", 51.264, 64.0], ["M9", 51.264, 66.0], ["M9", 51.264, 68.0], ["M9", 51.264, 70.0],
  ["M9", 94.464, 56.0], ["M9", 94.464, 58.0], ["M9", 94.464, 60.0], ["M9", 94.464, 62.0], ["M9", 94.464, 64.0], ["M9", 94.464, 66.0], ["M9", 94.464, 68.0], ["M9", 94.464, 70.0],
  ["M9", 137.664, 56.0], ["M9", 137.664, 58.0], ["M9", 137.664, 60.0], ["M9", 137.664, 62.0], ["M9", 137.664, 64.0], ["M9", 137.664, 66.0], ["M9", 137.664, 68.0], ["M9", 137.664, 70.0],
  ["M9", 180.864, 56.0], ["M9", 180.864, 58.0], ["M9", 180.864, 60.0], ["M9", 180.864, 62.0], ["M9", 180.864, 64.0], ["M9", 180.864, 66.0], ["M9", 180.864, 68.0], ["M9", 180.864, 70.0],
  ["M9", 224.064, 56.0], ["M9", 224.064, 58.0], ["M9", 224.064, 60.0], ["M9", 224.064, 62.0], ["M9", 224.064, 64.0], ["M9", 224.064, 66.0], ["M9", 224.064, 68.0], ["M9", 224.064, 70.0],
  ["M9", 267.264, 56.0], ["M9", 267.264, 58.0], ["M9", 267.264, 60.0], ["M9", 267.264, 62.0], ["M9", 267.264, 64.0], ["M9", 267.264, 66.0], ["M9", 267.264, 68.0], ["M9", 267.264, 70.0],
  ["M9", 310.464, 56.0], ["M9", 310.464, 58.0], ["M9", 310.464, 60.0], ["M9", 310.464, 62.0], ["M9", 310.464, 64.0], ["M9", 310.464, 66.0], ["M9", 310.464, 68.0], ["M9", 310.464, 70.0],
  ["M9", 8.064, 106.4], ["M9", 8.064, 108.4], ["M9", 8.064, 110.4], ["M9", 8.064, 112.4], ["M9", 8.064, 114.4], ["M9", 8.064, 116.4], ["M9", 8.064, 118.4], ["M9", 8.064, 120.4],
  ["M9", 51.264, 106.4], ["M9", 51.264, 108.4], ["M9", 51.264, 110.4], ["M9", 51.264, 112.4], ["M9", 51.264, 114.4], ["M9", 51.264, 116.4], ["M9", 51.264, 118.4], ["M9", 51.264, 120.4],
  ["M9", 94.464, 106.4], ["M9", 94.464, 108.4], ["M9", 94.464, 110.4], ["M9", 94.464, 112.4], ["M9", 94.464, 114.4], ["M9", 94.464, 116.4], ["M9", 94.464, 118.4], ["M9", 94.464, 120.4],
  ["M9", 137.664, 106.4], ["M9", 137.664, 108.4], ["M9", 137.664, 110.4], ["M9", 137.664, 112.4], ["M9", 137.664, 114.4], ["M9", 137.664, 116.4], ["M9", 137.664, 118.4], ["M9", 137.664, 120.4],
  ["M9", 180.864, 106.4], ["M9", 180.864, 108.4], ["M9", 180.864, 110.4], ["M9", 180.864, 112.4], ["M9", 180.864, 114.4], ["M9", 180.864, 116.4], ["M9", 180.864, 118.4], ["M9", 180.864, 120.4],
  ["M9", 224.064, 106.4], ["M9", 224.064, 108.4], ["M9", 224.064, 110.4], ["M9", 224.064, 112.4], ["M9", 224.064, 114.4], ["M9", 224.064, 116.4], ["M9", 224.064, 118.4], ["M9", 224.064, 120.4],
  ["M9", 267.264, 106.4], ["M9", 267.264, 108.4], ["M9", 267.264, 110.4], ["M9", 267.264, 112.4], ["M9", 267.264, 114.4], ["M9", 267.264, 116.4], ["M9", 267.264, 118.4], ["M9", 267.264, 120.4],
  ["M9", 310.464, 106.4], ["M9", 310.464, 108.4], ["M9", 310.464, 110.4], ["M9", 310.464, 112.4], ["M9", 310.464, 114.4], ["M9", 310.464, 116.4], ["M9", 310.464, 118.4], ["M9", 310.464, 120.4],
  ["M9", 8.064, 156.8], ["M9", 8.064, 158.8], ["M9", 8.064, 160.8], ["M9", 8.064, 162.8], ["M9", 8.064, 164.8], ["M9", 8.064, 166.8], ["M9", 8.064, 168.8], ["M9", 8.064, 170.8],
  ["M9", 51.264, 156.8], ["M9", 51.264, 158.8], ["M9", 51.264, 160.8], ["M9", 51.264, 162.8], ["M9", 51.264, 164.8], ["M9", 51.264, 166.8], ["M9", 51.264, 168.8], ["M9", 51.264, 170.8],
  ["M9", 94.464, 156.8], ["M9", 94.464, 158.8], ["M9", 94.464, 160.8], ["M9", 94.464, 162.8], ["M9", 94.464, 164.8], ["M9", 94.464, 166.8], ["M9", 94.464, 168.8], ["M9", 94.464, 170.8],
  ["M9", 137.664, 156.8], ["M9", 137.664, 158.8], ["M9", 137.664, 160.8], ["M9", 137.664, 162.8], ["M9", 137.664, 164.8], ["M9", 137.664, 166.8], ["M9", 137.664, 168.8], ["M9", 137.664, 170.8],
  ["M9", 180.864, 156.8], ["M9", 180.864, 158.8], ["M9", 180.864, 160.8], ["M9", 180.864, 162.8], ["M9", 180.864, 164.8], ["M9", 180.864, 166.8], ["M9", 180.864, 168.8], ["M9", 180.864, 170.8],
  ["M9", 224.064, 156.8], ["M9", 224.064, 158.8], ["M9", 224.064, 160.8], ["M9", 224.064, 162.8], ["M9", 224.064, 164.8], ["M9", 224.064, 166.8], ["M9", 224.064, 168.8], ["M9", 224.064, 170.8],
  ["M9", 267.264, 156.8], ["M9", 267.264, 158.8], ["M9", 267.264, 160.8], ["M9", 267.264, 162.8], ["M9", 267.264, 164.8], ["M9", 267.264, 166.8], ["M9", 267.264, 168.8], ["M9", 267.264, 170.8],
  ["M9", 310.464, 156.8], ["M9", 310.464, 158.8], ["M9", 310.464, 160.8], ["M9", 310.464, 162.8], ["M9", 310.464, 164.8], ["M9", 310.464, 166.8], ["M9", 310.464, 168.8], ["M9", 310.464, 170.8],
]
sources.VSS = [
  ["M9", 26.464, 30.8], ["M9", 26.464, 32.8], ["M9", 26.464, 34.8], ["M9", 26.464, 36.8], ["M9", 26.464, 38.8], ["M9", 26.464, 40.8], ["M9", 26.464, 42.8], ["M9", 26.464, 44.8],
  ["M9", 69.664, 30.8], ["M9", 69.664, 32.8], ["M9", 69.664, 34.8], ["M9", 69.664, 36.8], ["M9", 69.664, 38.8], ["M9", 69.664, 40.8], ["M9", 69.664, 42.8], ["M9", 69.664, 44.8],
  ["M9", 112.864, 30.8], ["M9", 112.864, 32.8], ["M9", 112.864, 34.8], ["M9", 112.864, 36.8], ["M9", 112.864, 38.8], ["M9", 112.864, 40.8], ["M9", 112.864, 42.8], ["M9", 112.864, 44.8],
  ["M9", 156.064, 30.8], ["M9", 156.064, 32.8], ["M9", 156.064, 34.8], ["M9", 156.064, 36.8], ["M9", 156.064, 38.8], ["M9", 156.064, 40.8], ["M9", 156.064, 42.8], ["M9", 156.064, 44.8],
  ["M9", 199.264, 30.8], ["M9", 199.264, 32.8], ["M9", 199.264, 34.8], ["M9", 199.264, 36.8], ["M9", 199.264, 38.8], ["M9", 199.264, 40.8], ["M9", 199.264, 42.8], ["M9", 199.264, 44.8],
  ["M9", 242.464, 30.8], ["M9", 242.464, 32.8], ["M9", 242.464, 34.8], ["M9", 242.464, 36.8], ["M9", 242.464, 38.8], ["M9", 242.464, 40.8], ["M9", 242.464, 42.8], ["M9", 242.464, 44.8],
  ["M9", 285.664, 30.8], ["M9", 285.664, 32.8], ["M9", 285.664, 34.8], ["M9", 285.664, 36.8], ["M9", 285.664, 38.8], ["M9", 285.664, 40.8], ["M9", 285.664, 42.8], ["M9", 285.664, 44.8],
  ["M9", 26.464, 81.2], ["M9", 26.464, 83.2], ["M9", 26.464, 85.2], ["M9", 26.464, 87.2], ["M9", 26.464, 89.2], ["M9", 26.464, 91.2], ["M9", 26.464, 93.2], ["M9", 26.464, 95.2],
  ["M9", 69.664, 81.2], ["M9", 69.664, 83.2], ["M9", 69.664, 85.2], ["M9", 69.664, 87.2], ["M9", 69.664, 89.2], ["M9", 69.664, 91.2], ["M9", 69.664, 93.2], ["M9", 69.664, 95.2],
  ["M9", 112.864, 81.2], ["M9", 112.864, 83.2], ["M9", 112.864, 85.2], ["M9", 112.864, 87.2], ["M9", 112.864, 89.2], ["M9", 112.864, 91.2], ["M9", 112.864, 93.2], ["M9", 112.864, 95.2],
  ["M9", 156.064, 81.2], ["M9", 156.064, 83.2], ["M9", 156.064, 85.2], ["M9", 156.064, 87.2], ["M9", 156.064, 89.2], ["M9", 156.064, 91.2], ["M9", 156.064, 93.2], ["M9", 156.064, 95.2],
  ["M9", 199.264, 81.2], ["M9", 199.264, 83.2], ["M9", 199.264, 85.2], ["M9", 199.264, 87.2], ["M9", 199.264, 89.2], ["M9", 199.264, 91.2], ["M9", 199.264, 93.2], ["M9", 199.264, 95.2],
  ["M9", 242.464, 81.2], ["M9", 242.464, 83.2], ["M9", 242.464, 85.2], ["M9", 242.464, 87.2], ["M9", 242.464, 89.2], ["M9", 242.464, 91.2], ["M9", 242.464, 93.2], ["M9", 242.464, 95.2],
  ["M9", 285.664, 81.2], ["M9", 285.664, 83.2], ["M9", 285.664, 85.2], ["M9", 285.664, 87.2], ["M9", 285.664, 89.2], ["M9", 285.664, 91.2], ["M9", 285.664, 93.2], ["M9", 285.664, 95.2],
  ["M9", 26.464, 131.6], ["M9", 26.464, 133.6], ["M9", 26.464, 135.6], ["M9", 26.464, 137.6], ["M9", 26.464, 139.6], ["M9", 26.464, 141.6], ["M9", 26.464, 143.6], ["M9", 26.464, 145.6],
  ["M9", 69.664, 131.6], ["M9", 69.664, 133.6], ["M9", 69.664, 135.6], ["M9", 69.664, 137.6], ["M9", 69.664, 139.6], ["M9", 69.664, 141.6], ["M9", 69.664, 143.6], ["M9", 69.664, 145.6],
  ["M9", 112.864, 131.6], ["M9", 112.864, 133.6], ["M9", 112.864, 135.6], ["M9", 112.864, 137.6], ["M9", 112.864, 139.6], ["M9", 112.864, 141.6], ["M9", 112.864, 143.6], ["M9", 112.864, 145.6],
  ["M9", 156.064, 131.6], ["M9", 156.064, 133.6], ["M9", 156.064, 135.6], ["M9", 156.064, 137.6], ["M9", 156.064, 139.6], ["M9", 156.064, 141.6], ["M9", 156.064, 143.6], ["M9", 156.064, 145.6],
  ["M9", 199.264, 131.6], ["M9", 199.264, 133.6], ["M9", 199.264, 135.6], ["M9", 199.264, 137.6], ["M9", 199.264, 139.6], ["M9", 199.264, 141.6], ["M9", 199.264, 143.6], ["M9", 199.264, 145.6],
  ["M9", 242.464, 131.6], ["M9", 242.464, 133.6], ["M9", 242.464, 135.6], ["M9", 242.464, 137.6], ["M9", 242.464, 139.6], ["M9", 242.464, 141.6], ["M9", 242.464, 143.6], ["M9", 242.464, 145.6],
  ["M9", 285.664, 131.6], ["M9", 285.664, 133.6], ["M9", 285.664, 135.6], ["M9", 285.664, 137.6], ["M9", 285.664, 139.6], ["M9", 285.664, 141.6], ["M9", 285.664, 143.6], ["M9", 285.664, 145.6],
  ["M9", 26.464, 182.0], ["M9", 26.464, 184.0], ["M9", 26.464, 186.0], ["M9", 26.464, 188.0], ["M9", 26.464, 190.0], ["M9", 26.464, 192.0], ["M9", 26.464, 194.0], ["M9", 26.464, 196.0],
  ["M9", 69.664, 182.0], ["M9", 69.664, 184.0], ["M9", 69.664, 186.0], ["M9", 69.664, 188.0], ["M9", 69.664, 190.0], ["M9", 69.664, 192.0], ["M9", 69.664, 194.0], ["M9", 69.664, 196.0],
  ["M9", 112.864, 182.0], ["M9", 112.864, 184.0], ["M9", 112.864, 186.0], ["M9", 112.864, 188.0], ["M9", 112.864, 190.0], ["M9", 112.864, 192.0], ["M9", 112.864, 194.0], ["M9", 112.864, 196.0],
  ["M9", 156.064, 182.0], ["M9", 156.064, 184.0], ["M9", 156.064, 186.0], ["M9", 156.064, 188.0], ["M9", 156.064, 190.0], ["M9", 156.064, 192.0], ["M9", 156.064, 194.0], ["M9", 156.064, 196.0],
  ["M9", 199.264, 182.0], ["M9", 199.264, 184.0], ["M9", 199.264, 186.0], ["M9", 199.264, 188.0], ["M9", 199.264, 190.0], ["M9", 199.264, 192.0], ["M9", 199.264, 194.0], ["M9", 199.264, 196.0],
  ["M9", 242.464, 182.0], ["M9", 242.464, 184.0], ["M9", 242.464, 186.0], ["M9", 242.464, 188.0], ["M9", 242.464, 190.0], ["M9", 242.464, 192.0], ["M9", 242.464, 194.0], ["M9", 242.464, 196.0],
  ["M9", 285.664, 182.0], ["M9", 285.664, 184.0], ["M9", 285.664, 186.0], ["M9", 285.664, 188.0], ["M9", 285.664, 190.0], ["M9", 285.664, 192.0], ["M9", 285.664, 194.0], ["M9", 285.664, 196.0],
  ["M9", 307.264, 30.8], ["M9", 307.264, 32.8], ["M9", 307.264, 34.8], ["M9", 307.264, 36.8], ["M9", 307.264, 38.8], ["M9", 307.264, 40.8], ["M9", 307.264, 42.8], ["M9", 307.264, 44.8],
  ["M9", 307.264, 81.2], ["M9", 307.264, 83.2], ["M9", 307.264, 85.2], ["M9", 307.264, 87.2], ["M9", 307.264, 89.2], ["M9", 307.264, 91.2], ["M9", 307.264, 93.2], ["M9", 307.264, 95.2],
  ["M9", 307.264, 131.6], ["M9", 307.264, 133.6], ["M9", 307.264, 135.6], ["M9", 307.264, 137.6], ["M9", 307.264, 139.6], ["M9", 307.264, 141.6], ["M9", 307.264, 143.6], ["M9", 307.264, 145.6],
  ["M9", 307.264, 182.0], ["M9", 307.264, 184.0], ["M9", 307.264, 186.0], ["M9", 307.264, 188.0], ["M9", 307.264, 190.0], ["M9", 307.264, 192.0], ["M9", 307.264, 194.0], ["M9", 307.264, 196.0],
]

# LOCKUP LATCHES
# The scan stitch puts a lockup latch (DLLx1, open while the clock is low) on each hop of a chain that crosses
# from one root clock branch to another, clocked by the launching flop's clock.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, on the scan path alone: a flop's scan input is their only load"
