module scl_tb;

  import scl_pkg::*;
  import scl_tb_pkg::*;

  // CLOCKS
  real period_ns = 0.909;
  realtime pix_high = 0.455;
  realtime pix_low = 0.454;
  logic clk_pix = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    pix_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    pix_low = period_ns - pix_high;
    forever begin
      #(pix_low) clk_pix = 1'b1;
      #(pix_high) clk_pix = 1'b0;
    end
  end

  initial begin
    #0.2;
    forever #0.625 clk_fab = ~clk_fab;
  end

  initial begin
    #0.3;
    forever #10.0 clk_reg = ~clk_reg;
  end

  // RESETS
  logic rst_pix_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic rst_reg_n = 1'b0;
  localparam realtime RESET_NS = 320.0;        // 16 clk_reg cycles, the minimum

  // DESIGN
  logic [3:0] vi_valid;
  logic [3:0] vi_sol;
  logic [3:0] vi_sof;
  logic [3:0][35:0] vi_rgb;
  logic [3:0] vo_valid;
  logic [3:0] vo_sol;
  logic [3:0] vo_sof;
  logic [3:0][47:0] vo_wrgb;

  logic [3:0] m_axi_awid;
  logic [39:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [3:0] m_axi_bid;
  logic [1:0] m_axi_bresp;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [3:0] m_axi_arid;
  logic [39:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [3:0] m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_rvalid;
  logic m_axi_rready;

  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic reg_ack;
  logic [39:0] scan_out;

  scl_top dut (
    .clk_pix(clk_pix),
    .clk_fab(clk_fab),
    .clk_reg(clk_reg),
    .rst_pix_n(rst_pix_n),
    .rst_fab_n(rst_fab_n),
    .rst_reg_n(rst_reg_n),
    .vi0_valid(vi_valid[0]),
    .vi0_sol(vi_sol[0]),
    .vi0_sof(vi_sof[0]),
    .vi0_rgb(vi_rgb[0]),
    .vo0_valid(vo_valid[0]),
    .vo0_sol(vo_sol[0]),
    .vo0_sof(vo_sof[0]),
    .vo0_wrgb(vo_wrgb[0]),
    .vi1_valid(vi_valid[1]),
    .vi1_sol(vi_sol[1]),
    .vi1_sof(vi_sof[1]),
    .vi1_rgb(vi_rgb[1]),
    .vo1_valid(vo_valid[1]),
    .vo1_sol(vo_sol[1]),
    .vo1_sof(vo_sof[1]),
    .vo1_wrgb(vo_wrgb[1]),
    .vi2_valid(vi_valid[2]),
    .vi2_sol(vi_sol[2]),
    .vi2_sof(vi_sof[2]),
    .vi2_rgb(vi_rgb[2]),
    .vo2_valid(vo_valid[2]),
    .vo2_sol(vo_sol[2]),
    .vo2_sof(vo_sof[2]),
    .vo2_wrgb(vo_wrgb[2]),
    .vi3_valid(vi_valid[3]),
    .vi3_sol(vi_sol[3]),
    .vi3_sof(vi_sof[3]),
    .vi3_rgb(vi_rgb[3]),
    .vo3_valid(vo_valid[3]),
    .vo3_sol(vo_sol[3]),
    .vo3_sof(vo_sof[3]),
    .vo3_wrgb(vo_wrgb[3]),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .scan_en(1'b0),
    .scan_in(40'd0),
    .scan_out(scan_out)
  );

  // BENCH PARTS
  scl_axi_mem u_mem (
    .clk(clk_fab),
    .rst_n(rst_fab_n),
    .awid(m_axi_awid),
    .awaddr(m_axi_awaddr),
    .awlen(m_axi_awlen),
    .awsize(m_axi_awsize),
    .awburst(m_axi_awburst),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .wdata(m_axi_wdata),
    .wstrb(m_axi_wstrb),
    .wlast(m_axi_wlast),
    .wvalid(m_axi_wvalid),
    .wready(m_axi_wready),
    .bid(m_axi_bid),
    .bresp(m_axi_bresp),
    .bvalid(m_axi_bvalid),
    .bready(m_axi_bready),
    .arid(m_axi_arid),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arsize(m_axi_arsize),
    .arburst(m_axi_arburst),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .rid(m_axi_rid),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready)
  );

  scl_reg_host u_host (
    .clk(clk_reg),
    .rst_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack)
  );

  scl_pix_src u_src (
    .clk(clk_pix),
    .vi_valid(vi_valid),
    .vi_sol(vi_sol),
    .vi_sof(vi_sof),
    .vi_rgb(vi_rgb)
  );

  scl_scoreboard u_sb (
    .clk(clk_pix),
    .vi_valid(vi_valid),
    .vi_sol(vi_sol),
    .vi_sof(vi_sof),
    .vi_rgb(vi_rgb),
    .vo_valid(vo_valid),
    .vo_sol(vo_sol),
    .vo_sof(vo_sof),
    .vo_wrgb(vo_wrgb)
  );

  // PORTS UNDER RESET
  int pixel_reset_cycles = 0;

  // Every vo field is 0 from the second cycle of the internal reset; 12 cycles leave room for the synchronizer
  // and the clock gates. The power-up reset counts too, so a pipeline that powers up full or unclocked shows here.
  always @(posedge clk_pix) begin
    pixel_reset_cycles = rst_pix_n ? 0 : pixel_reset_cycles + 1;
    if (pixel_reset_cycles > 12 && vo_valid != 4'd0) fail("pixel output valid while the pixel reset is asserted");
    if (pixel_reset_cycles > 12 && (vo_sol != 4'd0 || vo_sof != 4'd0 || vo_wrgb != '0)) begin
      fail($sformatf("pixel outputs not 0 while the pixel reset is asserted (sol %b, sof %b, wrgb %h)", vo_sol, vo_sof,
                     vo_wrgb));
    end
  end

  // AXI PORT OUTSIDE RESET
  // RREADY is 1 outside reset. The fabric's internal reset is held until the crossing's acknowledge, which needs
  // the pixel side out of reset, so the count starts once both port resets are high; 24 clk_fab cycles cover the
  // synchronizers and the round trip. While axi_idle_check is set nothing is owed, so no request may be raised
  // and BREADY must stay 1 too.
  int fabric_run_cycles = 0;
  bit axi_idle_check = 1'b0;

  always @(posedge clk_fab) begin
    fabric_run_cycles = (rst_fab_n && rst_pix_n) ? fabric_run_cycles + 1 : 0;
    if (fabric_run_cycles > 24 && !m_axi_rready) fail("axi: RREADY low outside the fabric reset");
    if (axi_idle_check && rst_fab_n) begin
      if (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid) fail("axi: request raised in an idle stretch with nothing owed");
      if (fabric_run_cycles > 24 && !m_axi_bready) fail("axi: BREADY low in an idle stretch with nothing owed");
    end
  end

  // REGISTER ACCESS
  function automatic logic [11:0] top_reg(logic [7:0] offset);
    return {2'b00, offset, 2'b00};
  endfunction

  function automatic logic [11:0] part_reg(int offset);
    return 12'h400 + 12'(4 * offset);
  endfunction

  // Every access goes through one server process, so the handshake code is not copied into each caller.
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
  } access_t;

  access_t access_queue [$];
  int access_issued = 0;
  int access_served = 0;
  logic [31:0] access_result [int];

  initial begin : register_server
    access_t request;
    logic [31:0] rdata;
    bit ok;
    forever begin
      wait (access_queue.size() > 0);
      request = access_queue.pop_front();
      @(posedge clk_reg);
      if (request.write) void'(u_sb.note_write(request.addr, request.data));
      u_host.access(request.write, request.addr, request.data, rdata, ok);
      if (request.write) u_sb.note_done($realtime);
      else if (ok) u_sb.note_read(request.addr, rdata);
      access_result[access_served] = rdata;
      access_served++;
    end
  end

  // Queues an access and returns its number at once.
  function automatic int queue_access(bit write, logic [11:0] addr, logic [31:0] wdata);
    access_t request;
    request.write = write;
    request.addr = addr;
    request.data = wdata;
    access_queue.push_back(request);
    access_issued++;
    return access_issued - 1;
  endfunction

  task automatic wait_access(int id, output logic [31:0] rdata);
    wait (access_served > id);
    rdata = access_result[id];
    access_result.delete(id);
  endtask

  task automatic reg_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    wait_access(queue_access(write, addr, wdata), rdata);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'd0, data);
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, expected, mask));
    end
  endtask

  task automatic wait_commit_clear(string what);
    logic [31:0] data;
    for (int i = 0; i < 400; i++) begin
      reg_read(top_reg(REG_CTRL), data);
      if (!data[1]) return;
    end
    fail($sformatf("%s: CTRL.COMMIT still pending after 400 reads", what));
  endtask

  string scenario = "";                         // prefix of step messages inside sweeps

  // Once streaming has been seen stuck, later waits in the run give up at once.
  bit streaming_stuck = 1'b0;

  task automatic wait_streaming_idle(string what, int reads = 250);
    logic [31:0] data;
    for (int i = 0; i < (streaming_stuck ? 1 : reads); i++) begin
      reg_read(top_reg(REG_STATUS), data);
      if (u_host.hung) return;
      if (!data[9] && u_mem.idle()) return;
    end
    if (!streaming_stuck) begin
      fail($sformatf("%s%s: streaming still busy after %0d status reads", scenario, what, reads));
    end
    streaming_stuck = 1'b1;
  endtask

  // CONFIGURATIONS
  raster_t raster;
  coeff_t coeff;
  int status_read_errors_base = 0;
  bit light_checks = 1'b0;                     // sweeps leave PSTATUS out of each scenario's end
  int status_write_errors_base = 0;

  function automatic raster_t make_raster(int width, int lines, longint base, int stripe_gap = 0, int row_gap = 0);
    raster_t r;
    int stripe_bytes;
    r.width = 11'(width);
    r.lines = 13'(lines);
    r.base = 40'(base);
    stripe_bytes = ((2 * width + stripe_gap + 255) / 256) * 256;
    r.stripe_stride = 32'(stripe_bytes);
    r.row_stride = 32'(((4 * stripe_bytes + row_gap + 255) / 256) * 256);
    return r;
  endfunction

  function automatic coeff_t random_coeff();
    coeff_t g;
    int bp;
    int base;
    g = '0;
    for (int i = 0; i < 3; i++) begin
      g.c[i] = 12'(900 + $urandom % 400);
      g.k[i] = 12'(1400 + $urandom % 1000);
    end
    g.thresh = 16'(15000 + $urandom % 25000);
    g.tol = 12'(50 + $urandom % 700);
    for (int e = 0; e < 4; e++) begin
      g.leak[e] = 16'($urandom % 1500);
      bp = ($urandom % 3 == 0) ? 0 : int'($urandom % 200);
      base = int'($urandom % 40);
      for (int i = 0; i < SEGMENTS; i++) begin
        g.bp[e][i] = 12'(bp);
        g.base[e][i] = 10'(base);
        g.slope[e][i] = 8'($urandom % 256);
        bp = min2(4095, bp + 200 + int'($urandom % 500));
        base = min2(1023, base + int'($urandom % 150));
      end
    end
    return g;
  endfunction

  task automatic program_raster(raster_t r);
    reg_write(top_reg(REG_WIDTH), {21'd0, r.width});
    reg_write(top_reg(REG_LINES), {19'd0, r.lines});
    reg_write(top_reg(REG_BASE_LO), r.base[31:0]);
    reg_write(top_reg(REG_BASE_HI), {24'd0, r.base[39:32]});
    reg_write(top_reg(REG_ROW_STRIDE), r.row_stride);
    reg_write(top_reg(REG_STRIPE_STRIDE), r.stripe_stride);
    reg_write(top_reg(REG_RD_STRIPE), 32'd0);
    u_sb.mark_top_known();
  endtask

  // Curves left out stay at their reset value of zero.
  task automatic program_coeff(coeff_t g, bit curves = 1'b1);
    for (int offset = 0; offset < (curves ? 'h80 : 12); offset++) begin
      if (coeff_offset_used(offset)) reg_write(part_reg(offset), coeff_word(g, offset));
    end
    u_sb.mark_shadow_known();
  endtask

  function automatic coeff_t without_curves(coeff_t g);
    coeff_t result;
    result = g;
    result.bp = '0;
    result.base = '0;
    result.slope = '0;
    return result;
  endfunction

  task automatic commit(string what);
    reg_write(top_reg(REG_CTRL), {30'd0, 1'b1, u_sb.ctrl_enable});
    wait_commit_clear(what);
  endtask

  task automatic clear_status();
    reg_write(top_reg(REG_STATUS), 32'hffff_ffff);
    status_read_errors_base = u_mem.r_error_count;
    status_write_errors_base = u_mem.b_error_count;
  endtask

  // LONG STEPS
  // bring_up and finish_scenario run in one server process each, so their code is not copied into every test.
  raster_t step_raster;
  coeff_t step_coeff;
  int step_pattern;
  bit step_lost;
  bit step_write_raster;
  bit step_program;
  string step_what;
  int step_code = 0;
  int steps_called = 0;
  int steps_done = 0;

  initial begin : step_server
    forever begin
      wait (steps_called > steps_done);
      if (step_code == 1) begin
        run_bring_up(step_raster, step_coeff, step_pattern, step_lost, step_write_raster, step_program);
      end
      else run_finish_scenario(step_what);
      steps_done++;
    end
  end

  task automatic bring_up(raster_t r, coeff_t g, int pattern, bit registers_lost, bit write_raster = 1'b1,
                          bit reprogram = 1'b1);
    step_program = reprogram;
    step_raster = r;
    step_coeff = g;
    step_pattern = pattern;
    step_lost = registers_lost;
    step_write_raster = write_raster;
    step_code = 1;
    steps_called++;
    wait (steps_done == steps_called);
  endtask

  task automatic finish_scenario(string what);
    step_what = what;
    step_code = 2;
    steps_called++;
    wait (steps_done == steps_called);
  endtask

  // Disables video, reprograms everything, fills the map and enables; rows 0 and 1 are loaded on return, unless
  // bring_up_hold_size holds the reads of an address range from enable on.
  longint bring_up_hold_base = 0;
  longint bring_up_hold_size = 0;

  task automatic run_bring_up(raster_t r, coeff_t g, int pattern, bit registers_lost, bit write_raster, bit reprogram);
    reg_expect(top_reg(REG_ID), ID_VALUE, 32'hffff_ffff, "bring-up");
    reg_write(top_reg(REG_CTRL), 32'd0);
    wait_streaming_idle("bring-up, video off");
    u_sb.resync(registers_lost);
    clear_status();
    // after a pixel reset a zero set needs no writes, since every register resets to zero
    if (reprogram || registers_lost) begin
      if (write_raster) program_raster(r);
      if (g != '0 || !registers_lost) begin
        program_coeff(g, g.slope != '0 || g.base != '0 || g.bp != '0 || !registers_lost);
        commit("bring-up");
      end
    end
    raster = r;
    coeff = g;
    u_sb.init_map(r, pattern);
    if (bring_up_hold_size > 0) begin
      u_mem.r_hold_base = bring_up_hold_base;
      u_mem.r_hold_size = bring_up_hold_size;
      reg_write(top_reg(REG_CTRL), 32'd1);
      u_src.idle(1500);
      return;
    end
    reg_write(top_reg(REG_CTRL), 32'd1);
    wait_streaming_idle("bring-up, rows 0 and 1");
    u_src.idle(200);
  endtask

  // STATUS AND PSTATUS
  task automatic check_status(string what);
    logic [31:0] data;
    logic [31:0] expected;
    reg_read(top_reg(REG_STATUS), data);
    expected = '0;
    for (int s = 0; s < 4; s++) expected[s] = u_sb.underrun_sticky[s];
    expected[4] = u_mem.r_error_count > status_read_errors_base;
    expected[5] = u_mem.b_error_count > status_write_errors_base;
    expected[6] = u_sb.refused_expected;
    for (int s = 0; s < 4; s++) if (u_sb.sticky_unknown[s]) data[s] = expected[s];
    if (data[6:0] != expected[6:0]) begin
      fail($sformatf("%s: STATUS[6:0] reads %b, expected %b (refused, write error, read error, underrun 3..0)",
                     what, data[6:0], expected[6:0]));
    end
  endtask

  task automatic check_pstatus(string what);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    for (int s = 0; s < 4; s++) begin
      reg_write(top_reg(REG_RD_STRIPE), 32'(s));
      reg_read(part_reg(int'(PREG_PSTATUS)), data);
      u_sb.pstatus(s, expected, mask);
      if ((data & mask) != (expected & mask)) begin
        fail($sformatf("%s: stripe %0d PSTATUS reads %h, expected %h under mask %h", what, s, data, expected, mask));
      end
    end
    reg_write(top_reg(REG_RD_STRIPE), 32'd0);
  endtask

  // REGISTERS AFTER RESET
  // Every register of both levels resets to 0 except ID, and BUSY is 0 with no transfer left.
  task automatic check_reset_values(string what);
    logic [7:0] offsets [] = '{REG_CTRL, REG_STATUS, REG_WIDTH, REG_LINES, REG_BASE_LO, REG_BASE_HI, REG_ROW_STRIDE,
                               REG_STRIPE_STRIDE, REG_RD_STRIPE, REG_FRAME_COUNT};
    foreach (offsets[i]) reg_expect(top_reg(offsets[i]), 32'd0, 32'hffff_ffff, what);
    reg_expect(top_reg(REG_ID), ID_VALUE, 32'hffff_ffff, what);
    for (int s = 3; s >= 0; s--) begin
      reg_write(top_reg(REG_RD_STRIPE), 32'(s));
      reg_expect(part_reg(int'(PREG_PSTATUS)), 32'd0, 32'hffff_ffff, $sformatf("%s, stripe %0d", what, s));
      reg_expect(part_reg(int'(PREG_THRESH)), 32'd0, 32'hffff_ffff, $sformatf("%s, stripe %0d", what, s));
    end
  endtask

  // Ends a scenario: status, video off, map compared with the model.
  task automatic run_finish_scenario(string what);
    wait_streaming_idle(what);
    u_src.idle(100);
    u_sb.flush();
    check_status(what);
    if (!light_checks) check_pstatus(what);
    reg_write(top_reg(REG_CTRL), 32'd0);
    wait_streaming_idle(what);
    u_sb.flush();
    u_sb.check_map(raster, what);
    u_sb.check_commits();
    note($sformatf("%s done: %0d pixels checked, %0d errors so far", what, u_sb.checked_pixels, error_count));
  endtask

  // RESET PULSES
  // Optional actions inside a pulse: an ID read raised 100 ns in, and the memory's holds released.
  bit read_during_reset = 1'b0;
  int reset_read_id = -1;
  realtime hold_release_ns = -1.0;

  task automatic pulse_reset(bit pixel, bit fabric, bit register_port, realtime length = RESET_NS);
    if (pixel) u_sb.loosen();
    else if (fabric) u_sb.fabric_reset();
    if (pixel) begin
      rst_pix_n = 1'b0;
      u_host.pixel_reset_start = $realtime;
      u_sb.pixel_reset();
    end
    if (fabric) rst_fab_n = 1'b0;
    if (register_port) rst_reg_n = 1'b0;
    #40.0;
    if (pixel) u_host.pixel_in_reset = 1'b1;
    #60.0;
    if (read_during_reset) reset_read_id = queue_access(1'b0, top_reg(REG_ID), 32'd0);
    if (hold_release_ns >= 0.0) begin
      #(hold_release_ns - 100.0);
      u_mem.aw_hold = 1'b0;
      u_mem.w_hold = 1'b0;
      #(length - hold_release_ns);
    end else begin
      #(length - 100.0);
    end
    rst_pix_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_reg_n = 1'b1;
    u_host.pixel_in_reset = 1'b0;
  endtask

  // VERDICT
  realtime watchdog_ns = 2.0e6;                // from the start of the running test
  realtime test_start_ns = 0.0;
  string test_name = "workload";
  string run_list [$];                         // the tests that test_name names
  real figure_gpixel = -1.0;

  task automatic finish_run();
    if (u_sb.measured_latency >= 0) $display("FIGURE latency_cycles %0d", u_sb.measured_latency);
    $display("NOTE %0d pixels checked, %0d register accesses, %0d AXI reads and %0d writes", u_sb.checked_pixels,
             u_host.access_count, u_mem.ar_count, u_mem.aw_count);
    if (u_sb.measured_latency < 0) fail("no pixel went through, so the latency was never measured");
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, error_count, first_error);
    end
    $finish;
  endtask

  initial begin
    forever begin
      #1000.0;
      if (u_host.hung) begin
        fail("the register port hangs, so the run stops here");
        finish_run();
      end
      if (error_count > 20000) begin
        fail("too many errors, so the run stops here");
        finish_run();
      end
      if ($realtime - test_start_ns > watchdog_ns) begin
        fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, $realtime));
        finish_run();
      end
    end
  end

  // POWER-UP
  // All three resets start together from the power-up state. The pixel reset is held for another minimum length
  // after the other two, so the pixel logic meets a running fabric and register port while it is still in reset:
  // the master must stay idle, an access must wait, and the pixels sent meanwhile must be dropped.
  bit axi_quiet = 1'b0;

  always @(posedge clk_fab) begin
    if (axi_quiet && (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid)) begin
      fail("AXI request with nothing owed while the pixel reset is held");
    end
  end

  task automatic power_up();
    int id;
    logic [31:0] data;
    u_src.queue(u_src.COMMAND_IDLE, 16);
    u_src.queue(u_src.COMMAND_LINE, 600, 1'b1, 10, 8);
    #(RESET_NS);
    rst_fab_n = 1'b1;
    rst_reg_n = 1'b1;
    u_host.pixel_reset_start = 0.0;
    u_host.pixel_in_reset = 1'b1;
    axi_quiet = 1'b1;
    #40.0;
    id = queue_access(1'b0, top_reg(REG_ID), 32'd0);
    #(RESET_NS - 40.0);
    rst_pix_n = 1'b1;
    u_host.pixel_in_reset = 1'b0;
    axi_quiet = 1'b0;
    wait_access(id, data);
    if (data != ID_VALUE) fail($sformatf("ID read raised during the power-up pixel reset returns %h", data));
    u_src.wait_done();
    repeat (30) @(posedge clk_pix);
    u_sb.check_outputs = 1'b1;
    check_reset_values("power-up");
  endtask

  // TESTS
  `include "tb/scl_tb_tests.svh"

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($test$plusargs("trace")) u_mem.trace = 1'b1;
    u_sb.period_ns = period_ns;
    u_mem.drain_ns_per_beat = 4.0 * period_ns;

    power_up();

    // A run can name several tests, separated by commas, which then run in turn.
    begin
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == 8'h2c) begin
          run_list.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      end
    end

    foreach (run_list[k]) begin
      int index;
      index = -1;
      foreach (test_names[i]) if (test_names[i] == run_list[k]) index = i;
      if (index < 0) begin
        fail($sformatf("unknown test %s", run_list[k]));
        finish_run();
      end
      test_finished = 1'b0;
      test_start_ns = $realtime;
      watchdog_ns = 2.0e6;
      test_index = index;
      wait (test_finished);
    end
    finish_run();
  end

  // Each run has its own process, which keeps each one's generated code apart.
  string test_names [16] = '{"workload", "idle", "reset_alone", "reset_reg_sweep", "reset_axi_sweep", "commit",
                             "raster", "timing", "axi_error", "ports", "model", "gating", "load_end_underrun",
                             "take_back", "commit_ahead", "owed_load"};
  int test_index = -1;
  bit test_finished = 1'b0;

  initial begin : run_workload
    wait (test_index == 0);
    test_workload();
    test_finished = 1'b1;
  end

  initial begin : run_idle
    wait (test_index == 1);
    test_idle();
    test_finished = 1'b1;
  end

  initial begin : run_reset_alone
    wait (test_index == 2);
    test_reset_alone();
    test_finished = 1'b1;
  end

  initial begin : run_reset_reg_sweep
    wait (test_index == 3);
    test_reset_reg_sweep();
    test_finished = 1'b1;
  end

  initial begin : run_reset_axi_sweep
    wait (test_index == 4);
    test_reset_axi_sweep();
    test_finished = 1'b1;
  end

  initial begin : run_commit
    wait (test_index == 5);
    test_commit();
    test_finished = 1'b1;
  end

  initial begin : run_raster
    wait (test_index == 6);
    test_raster();
    test_finished = 1'b1;
  end

  initial begin : run_timing
    wait (test_index == 7);
    test_timing();
    test_finished = 1'b1;
  end

  initial begin : run_axi_error
    wait (test_index == 8);
    test_axi_error();
    test_finished = 1'b1;
  end

  initial begin : run_ports
    wait (test_index == 9);
    test_ports();
    test_finished = 1'b1;
  end

  initial begin : run_model
    wait (test_index == 10);
    test_model();
    test_finished = 1'b1;
  end

  initial begin : run_gating
    wait (test_index == 11);
    test_gating();
    test_finished = 1'b1;
  end

  initial begin : run_load_end_underrun
    wait (test_index == 12);
    test_load_end_underrun();
    test_finished = 1'b1;
  end

  initial begin : run_take_back
    wait (test_index == 13);
    test_take_back();
    test_finished = 1'b1;
  end

  initial begin : run_commit_ahead
    wait (test_index == 14);
    test_commit_ahead();
    test_finished = 1'b1;
  end

  initial begin : run_owed_load
    wait (test_index == 15);
    test_owed_load();
    test_finished = 1'b1;
  end

endmodule
