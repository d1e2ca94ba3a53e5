  // SHARED STEPS
  task automatic frames(int count, int width, int lines, int blank, int gap_pct, int vblank);
    u_src.queue_frames(count, width, lines, blank, gap_pct, vblank);
    u_src.wait_done();
  endtask

  // Frames of the given size, one after another, while traffic_on is set.
  bit traffic_on = 1'b0;
  bit traffic_busy = 1'b0;
  int traffic_width = 32;
  int traffic_lines = 8;

  initial begin : background_traffic
    forever begin
      wait (traffic_on);
      traffic_busy = 1'b1;
      while (traffic_on) frames(1, traffic_width, traffic_lines, 48, 0, 100);
      traffic_busy = 1'b0;
    end
  end

  task automatic start_background(int width, int lines);
    traffic_width = width;
    traffic_lines = lines;
    traffic_on = 1'b1;
  endtask

  task automatic stop_background();
    traffic_on = 1'b0;
    wait (!traffic_busy);
  endtask

  task automatic wait_pixel_cycles(int cycles);
    repeat (cycles) @(posedge clk_pix);
  endtask

  // Waits until the next AW or AR handshake of the memory.
  task automatic wait_axi_request(bit write);
    int start;
    int cycles;
    start = write ? u_mem.aw_count : u_mem.ar_count;
    cycles = 0;
    while ((write ? u_mem.aw_count : u_mem.ar_count) == start && cycles < 40000) begin
      @(posedge clk_fab);
      cycles++;
    end
    if (cycles >= 40000) fail($sformatf("no AXI %s request within 50 us of video", write ? "write" : "read"));
  endtask

  function automatic coeff_t shifted_white(coeff_t g, int step);
    coeff_t result;
    result = g;
    for (int i = 0; i < 3; i++) result.c[i] = 12'(int'(g.c[i]) + step);
    return result;
  endfunction

  // WORKLOAD
  task automatic test_workload();
    raster_t r;
    logic [31:0] frames_before;
    logic [31:0] frames_after;
    real expected;
    int stream_beats;
    realtime stream_start;
    watchdog_ns = 300000.0;
    r = make_raster(128, 16, 40'h12_3456_0000);
    bring_up(r, random_coeff(), 1, 1'b1);
    reg_read(top_reg(REG_FRAME_COUNT), frames_before);
    u_sb.measure(1'b1);
    stream_beats = u_mem.r_beats + u_mem.w_beats;
    stream_start = $realtime;
    frames(3, 128, 16, 64, 0, 2 * 192);
    u_src.idle(40);
    u_sb.measure(1'b0);
    stream_beats = u_mem.r_beats + u_mem.w_beats - stream_beats;
    $display("FIGURE stream_gbyte_s %0.4f", 16.0 * stream_beats / ($realtime - stream_start));
    reg_read(top_reg(REG_FRAME_COUNT), frames_after);
    if (frames_after - frames_before != 32'd3) fail($sformatf("FRAME_COUNT moved by %0d over 3 frames", frames_after - frames_before));
    finish_scenario("workload");

    figure_gpixel = u_sb.gpixel_s();
    expected = 4.0 / period_ns;
    if (figure_gpixel < 0.999 * expected) begin
      fail($sformatf("throughput %0.4f Gpixel/s in active video, expected %0.4f", figure_gpixel, expected));
    end
    $display("FIGURE gpixel_s %0.4f", figure_gpixel);
    $display("FIGURE raster_gpixel_s %0.4f", u_sb.raster_gpixel_s());
    $display("FIGURE active_start_ns %0.1f", u_sb.first_output_time);
    $display("FIGURE active_end_ns %0.1f", u_sb.last_output_time);
  endtask

  // IDLE
  task automatic test_idle();
    raster_t r;
    realtime start;
    watchdog_ns = 200000.0;
    r = make_raster(128, 16, 40'h00_4000_0000);
    bring_up(r, random_coeff(), 1, 1'b1);
    frames(1, 128, 16, 64, 0, 200);
    wait_streaming_idle("idle, before");
    start = $realtime;
    u_src.idle(12000);
    if (u_mem.last_handshake > start) fail("idle: AXI traffic with video enabled and no valid pixels");
    $display("FIGURE idle_start_ns %0.1f", start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);

    // inputs moving with no valid pixel and nothing owed on AXI, after the power window
    u_src.noisy_gaps = 1'b1;
    u_mem.idle_noise = 1'b1;
    axi_idle_check = 1'b1;
    start = $realtime;
    u_src.idle(4000);
    axi_idle_check = 1'b0;
    if (u_mem.last_handshake > start) fail("idle: AXI handshake while the AXI inputs moved with nothing owed");
    check_status("idle with moving inputs");

    // first pixels and row transfers after the stretch
    frames(1, 128, 16, 64, 0, 200);
    u_src.noisy_gaps = 1'b0;
    u_mem.idle_noise = 1'b0;
    finish_scenario("idle");
  endtask

  // RESETS
  function automatic string reset_name(int kind);
    case (kind)
      0: return "pixel";
      1: return "fabric";
      2: return "register";
      default: return "all";
    endcase
  endfunction

  // One reset in mid-traffic, accesses during it and in the first clk_reg cycle after it.
  task automatic test_reset_alone();
    raster_t r;
    bit lost;
    bit pixel;
    bit fabric;
    bit register_port;
    logic [31:0] data;
    watchdog_ns = 600000.0;
    r = make_raster(64, 16, 40'h00_2000_0000);
    lost = 1'b1;
    for (int kind = 0; kind < 4; kind++) begin
      pixel = (kind == 0 || kind == 3);
      fabric = (kind == 1 || kind == 3);
      register_port = (kind == 2 || kind == 3);
      bring_up(r, random_coeff(), 1, lost);
      u_src.queue_frames(2, 64, 16, 48, 5, 200);
      wait_pixel_cycles(700 + 37 * kind);
      read_during_reset = 1'b1;
      pulse_reset(pixel, fabric, register_port);
      read_during_reset = 1'b0;
      reg_read(top_reg(REG_ID), data);
      wait_access(reset_read_id, data);
      if (data != ID_VALUE) fail($sformatf("ID read raised during a %s reset returns %h", reset_name(kind), data));
      u_src.wait_done();
      if (kind == 2) finish_scenario("register reset in mid-traffic");
      lost = pixel;
      if (pixel) begin
        reg_expect(top_reg(REG_CTRL), 32'd0, 32'h3, "after pixel reset");
      end
      bring_up(r, random_coeff(), 1, lost);
      frames(1, 64, 16, 48, 0, 200);
      finish_scenario($sformatf("recovery after %s reset", reset_name(kind)));
      lost = 1'b0;
    end
  endtask

  // Sweeps each reset over consecutive clk_reg cycles of one register access.
  task automatic test_reset_reg_sweep();
    raster_t r;
    logic [31:0] data;
    int id;
    bit pixel;
    watchdog_ns = 1500000.0;
    r = make_raster(32, 8, 40'h00_0300_0000);
    coeff = random_coeff();
    light_checks = 1'b1;
    bring_up(r, coeff, 1, 1'b1);
    for (int kind = 2; kind >= 0; kind--) begin
      for (int k = 0; k < 8; k++) begin
        pixel = (kind == 0);
        scenario = $sformatf("%s reset at cycle %0d of a register access, ", reset_name(kind), k);
        u_host.drop_on_reset = (kind == 2);
        @(posedge clk_reg);
        if (k % 2 == 0) id = queue_access(1'b0, top_reg(REG_ID), 32'd0);
        else id = queue_access(1'b1, part_reg(int'(PREG_TOL)), {20'd0, coeff.tol});
        @(posedge clk_reg);
        repeat (k) @(posedge clk_reg);
        #(1.0 + 0.7 * k);
        pulse_reset(kind == 0, kind == 1, kind == 2);
        wait_access(id, data);
        if (k % 2 == 0 && kind != 2 && data != ID_VALUE) begin
          fail($sformatf("ID read across a %s reset returns %h", reset_name(kind), data));
        end
        u_host.drop_on_reset = 1'b0;
        reg_read(top_reg(REG_ID), data);
        if (data != ID_VALUE) fail($sformatf("ID reads %h in the first access after a %s reset", data,
                                             reset_name(kind)));
        bring_up(r, pixel ? '0 : coeff, 1, pixel, 1'b1, 1'b0);
        frames(1, 32, 8, 48, 0, 100);
        finish_scenario($sformatf("%s reset at cycle %0d of a register access", reset_name(kind), k));
        if (error_count > 0) return;
      end
    end
  endtask

  // Sweeps the pixel and fabric resets over consecutive clk_fab cycles of AXI bursts; between them, pixel resets
  // with a write burst staged but not accepted.
  task automatic test_reset_axi_sweep();
    raster_t r;
    logic [31:0] data;
    int order [5] = '{2, 3, 4, 0, 1};             // pixel AW, pixel AR, staged, fabric AW, fabric AR
    int pass;
    bit pixel;
    bit write;
    int span;
    int first_pass;
    int first_k;
    int held_read;
    watchdog_ns = 2000000.0;
    r = make_raster(32, 8, 40'h00_0500_0000);
    bring_up(r, random_coeff(), 1, 1'b1);
    if (!$value$plusargs("first_pass=%d", first_pass)) first_pass = 0;
    if (!$value$plusargs("first_k=%d", first_k)) first_k = 0;
    light_checks = 1'b1;
    // short memory latencies, so a burst and its response span about ten clk_fab cycles
    u_mem.r_latency = 4;
    u_mem.b_latency = 2;
    for (int step = first_pass; step < 5; step++) begin
      pass = order[step];
      pixel = (pass >= 2);
      write = (pass % 2 == 0);
      span = (pass == 4) ? 3 : write ? 10 : 12;
      for (int k = (step == first_pass) ? first_k : 0; k < span; k++) begin
        scenario = (pass == 4) ? $sformatf("pixel reset with a held burst (%0d), ", k)
                               : $sformatf("%s reset %0d clk_fab cycles after an %s, ", pixel ? "pixel" : "fabric", k,
                                           write ? "AW" : "AR");
        bring_up(r, coeff, 1, 1'b0, 1'b0, 1'b0);
        start_background(32, 8);
        // k = 1 holds W after its AW was taken, so the pixel reset meets an issued AW with its beats still staged:
        // the burst must complete and the reset end (row-streaming model, trace E, BREAK_PIX_CLEAR=1)
        if (pass == 4 && k == 2) begin
          u_mem.b_hold = 1'b1;
          while (u_mem.b_queue.size() == 0) @(posedge clk_fab);
        end else if (pass == 4) begin
          if (k == 0) u_mem.aw_hold = 1'b1;
          else u_mem.w_hold = 1'b1;
          while (!(k == 0 ? m_axi_awvalid : m_axi_wvalid)) @(posedge clk_fab);
          repeat (20) @(posedge clk_fab);
          hold_release_ns = 150.0;
        end else begin
          wait_axi_request(write);
          repeat (k) @(posedge clk_fab);
        end
        pulse_reset(pixel, !pixel, 1'b0);
        hold_release_ns = -1.0;
        // A B response held past the port reset keeps the pixel domain in reset, so an access raised at once
        // waits for it.
        if (pass == 4 && k == 2) begin
          held_read = queue_access(1'b0, top_reg(REG_ID), 32'd0);
          #2000.0;
          if (access_served > held_read) fail("ID read served while the pixel domain still waits for a B response");
          u_mem.b_hold = 1'b0;
          wait_access(held_read, data);
          if (data != ID_VALUE) fail($sformatf("ID read after a held B response returns %h", data));
        end
        reg_read(top_reg(REG_ID), data);
        stop_background();
        bring_up(r, pixel ? '0 : coeff, 1, pixel, 1'b1, 1'b0);
        frames(1, 32, 8, 48, 0, 100);
        if (pass == 4) begin
          finish_scenario($sformatf("pixel reset with a write burst held at %s", k == 0 ? "AW" : k == 1 ? "W" : "B"));
        end else begin
          finish_scenario($sformatf("%s reset %0d clk_fab cycles after an %s", pixel ? "pixel" : "fabric", k,
                                    write ? "AW" : "AR"));
        end
        if (error_count > 0) return;
      end
    end
  endtask

  // COMMIT
  task automatic test_commit();
    raster_t r;
    raster_t next;
    coeff_t first;
    coeff_t second;
    logic [31:0] data;
    int id;
    int request_frame;
    int commit_id;
    watchdog_ns = 1500000.0;
    u_src.fixed_first = 1'b1;
    r = make_raster(64, 16, 40'h00_0600_0000);
    next = make_raster(96, 12, 40'h00_0700_0000, 128, 512);
    first = random_coeff();
    second = shifted_white(random_coeff(), 0);
    for (int i = 0; i < 3; i++) second.c[i] = 12'(int'(first.c[i]) + 37);
    bring_up(r, first, 1, 1'b1);

    // shadow and raster rewritten during video, then a commit in mid-frame and a refused write
    start_background(64, 16);
    program_coeff(second);
    program_raster(next);
    @(posedge vi_sof[0]);
    wait_pixel_cycles(300);
    request_frame = u_sb.frame_number[0];
    reg_write(top_reg(REG_CTRL), 32'd3);
    reg_write(part_reg(int'(PREG_TOL)), 32'h0000_0abc);
    reg_expect(part_reg(int'(PREG_TOL)), {20'd0, second.tol}, 32'hffff_ffff, "shadow after a refused write");
    // still pending across the next sof, and shadow writes still refused there
    @(posedge vi_sof[0]);
    wait_pixel_cycles(300);
    reg_expect(top_reg(REG_CTRL), 32'd3, 32'h3, "commit in mid-frame, one sof later");
    reg_write(part_reg(int'(PREG_TOL)), 32'h0000_0bcd);
    reg_expect(part_reg(int'(PREG_TOL)), {20'd0, second.tol}, 32'hffff_ffff, "shadow after a refused write, one sof later");
    wait_commit_clear("commit in mid-frame");
    check_status("commit in mid-frame");
    clear_status();
    @(posedge vi_sof[0]);
    wait_pixel_cycles(300);
    stop_background();
    finish_scenario("commit in mid-frame");
    if (u_sb.commit_frame(1, 0) != request_frame + 2) begin
      fail($sformatf("the commit requested in frame %0d applied at frame %0d, expected %0d", request_frame,
                     u_sb.commit_frame(1, 0), request_frame + 2));
    end

    // the raster written during video takes effect at this enable
    raster = next;
    u_sb.init_map(next, 1);
    reg_write(top_reg(REG_CTRL), 32'd1);
    wait_streaming_idle("new raster");
    u_src.idle(200);
    frames(2, 96, 12, 64, 0, 300);
    finish_scenario("raster taken at the next enable");

    // commits swept across a sof
    // a small TOL keeps the sof pixel's result apart under the two sets
    r = make_raster(32, 8, 40'h00_0800_0000);
    coeff = first;
    coeff.tol = 12'd16;
    bring_up(r, coeff, 1, 1'b0);
    for (int offset = 0; offset < 92; offset += 4) begin
      coeff = shifted_white(coeff, (offset % 8 == 0) ? 41 : -41);
      reg_write(part_reg(int'(PREG_CR)), {20'd0, coeff.c[0]});
      reg_write(part_reg(int'(PREG_CG)), {20'd0, coeff.c[1]});
      reg_write(part_reg(int'(PREG_CB)), {20'd0, coeff.c[2]});
      // the request rises at the next clk_reg edge and the sof comes offset clk_pix cycles after this one
      @(posedge clk_reg);
      commit_id = u_sb.commit_count;
      request_frame = u_sb.frame_number[0];
      id = queue_access(1'b1, top_reg(REG_CTRL), 32'd3);
      wait_pixel_cycles(offset);
      frames(1, 32, 8, 100, 0, 40);
      wait_access(id, data);
      data = 32'd2;
      for (int f = 0; f < 3 && data[1]; f++) begin
        frames(1, 32, 8, 100, 0, 300);
        reg_read(top_reg(REG_CTRL), data);
      end
      if (data[1]) fail($sformatf("commit near sof (offset %0d): still pending after three more frames", offset));
      wait_commit_clear("commit near sof");
      note($sformatf("commit near sof, offset %0d: applied %0d frames after the request", offset,
                     u_sb.commit_frame(commit_id, 0) - request_frame));
    end
    finish_scenario("commits swept across a sof");

    // One stripe restarts its frame at every line, so it starts frames eight times as fast as the others. The
    // top still sends one COMMIT to all four after a frame-start SWAP that levels the four counts, or at the
    // disable, and each stripe applies it at its own next sof (row-streaming model, trace D, COMMIT_ASSUME=0).
    bring_up(r, coeff, 1, 1'b0);
    u_src.sof_every_line = 4'b0001;
    u_sb.free_commits = 1'b1;
    frames(1, 32, 8, 100, 0, 40);
    for (int trial = 0; trial < 2; trial++) begin
      coeff = shifted_white(coeff, (trial == 0) ? 53 : -53);
      reg_write(part_reg(int'(PREG_CR)), {20'd0, coeff.c[0]});
      reg_write(part_reg(int'(PREG_CG)), {20'd0, coeff.c[1]});
      reg_write(part_reg(int'(PREG_CB)), {20'd0, coeff.c[2]});
      u_src.queue_frames(1, 32, 8, 100, 0, 40);
      wait_pixel_cycles(300 + 400 * trial);
      reg_write(top_reg(REG_CTRL), 32'd3);
      u_src.wait_done();
      data = 32'd2;
      for (int f = 0; f < 4 && data[1]; f++) begin
        frames(1, 32, 8, 100, 0, 40);
        reg_read(top_reg(REG_CTRL), data);
      end
      // still waiting for level counts: the disable sends it, and the next enable starts from equal counts
      if (data[1]) begin
        note("commit with uneven frame starts: still pending after four frames, sent at the disable");
        reg_write(top_reg(REG_CTRL), 32'd0);
        wait_commit_clear("commit with uneven frame starts, disabled");
        wait_streaming_idle("commit with uneven frame starts, disabled");
        u_sb.init_map(r, 1);
        reg_write(top_reg(REG_CTRL), 32'd1);
        wait_streaming_idle("commit with uneven frame starts, enabled again");
        u_src.idle(200);
      end
    end
    u_src.sof_every_line = 4'b0000;
    finish_scenario("commit with one stripe on one-line frames");
    u_sb.free_commits = 1'b0;
    u_src.fixed_first = 1'b0;
  endtask

  // RASTERS
  task automatic test_raster();
    raster_t r;
    watchdog_ns = 600000.0;

    // smallest raster, the four lines of a row back to back: line l+1 starts the cycle after the 32nd pixel of
    // line l, so cell 0 is read again while its update still waits for the bank (counter-loop model, trace F,
    // BREAK_NO_FORWARD=1); the map shows whether every read saw the update before it
    r = make_raster(32, 8, 40'h00_0900_0000);
    bring_up(r, random_coeff(), 1, 1'b1);
    for (int f = 0; f < 3; f++) begin
      for (int row = 0; row < 2; row++) begin
        for (int l = 0; l < 4; l++) u_src.queue(u_src.COMMAND_LINE, 32, row == 0 && l == 0, 0, 0);
        u_src.queue(u_src.COMMAND_IDLE, 500);
        u_src.wait_done();
      end
    end
    finish_scenario("32x8, rows without blanking");

    // 34 cell rows, so row tags and row addresses use six bits
    r = make_raster(32, 136, 40'h00_0e00_0000);
    bring_up(r, random_coeff(), 1, 1'b0);
    frames(1, 32, 136, 128, 0, 300);
    frames(1, 32, 8, 128, 0, 300);
    finish_scenario("32x136");

    // 160 pixels: bursts of 16 and 4 beats, rows that end at 4 KB boundaries, 40-bit base, gaps between stripes
    r = make_raster(160, 12, 40'hA5_1234_5F00, 64, 256);
    bring_up(r, random_coeff(), 1, 1'b0);
    frames(2, 160, 12, 96, 0, 300);
    finish_scenario("160x12 with 4 KB boundaries");

    // full width with 8K line blanking, one frame and the first line of the next
    r = make_raster(1920, 12, 40'h01_0000_0000);
    bring_up(r, random_coeff(), 1, 1'b0);
    for (int l = 0; l < 12; l++) u_src.line(1920, l == 0, 0, 20);
    test_disable_in_writeback(r);
  endtask

  // Disable while row 2 is written back after the next sof. W is held, so the write staging FIFO fills after
  // eight of the row's fifteen bursts and the partition stops in the middle of its released half. The half
  // released before the disable must still reach DRAM whole, STATUS.BUSY must clear, and the block must take a
  // new enable.
  task automatic test_disable_in_writeback(raster_t r);
    int bursts;
    logic [31:0] data;
    bursts = u_mem.aw_count;
    u_mem.w_hold = 1'b1;
    u_src.line(1920, 1'b1, 0, 20);
    bursts = u_mem.aw_count - bursts;
    reg_read(top_reg(REG_STATUS), data);
    if (bursts < 1 || bursts >= int'(r.width) / 128 || !data[9]) begin
      fail($sformatf("bench: row 2's writeback is not running at the disable (%0d bursts staged, BUSY %0d)", bursts,
                     data[9]));
    end
    note($sformatf("disable with %0d of %0d bursts of row 2 staged", bursts, int'(r.width) / 128));
    reg_write(top_reg(REG_CTRL), 32'd0);
    u_src.idle(300);
    u_mem.w_hold = 1'b0;
    wait_streaming_idle("disable during a writeback");
    light_checks = 1'b1;
    finish_scenario("1920 wide, disabled during a writeback");
    light_checks = 1'b0;
    test_fabric_reset_in_writeback(r);
  endtask

  // The next enable streams and judges row 0, and then a fabric reset meets its writeback. The sequencer grants
  // the rest of the running writeback and drops its beats, so no write of that stripe's row 0 may follow the
  // reset.
  task automatic test_fabric_reset_in_writeback(raster_t r);
    longint first_word;
    int stripe;
    int written_before;
    int written_after;
    bring_up(r, random_coeff(), 1, 1'b0);
    for (int l = 0; l < 4; l++) u_src.queue(u_src.COMMAND_LINE, 1920, l == 0, 0, 20);
    u_src.queue(u_src.COMMAND_LINE, 64, 1'b0, 0, 20);
    wait_axi_request(1'b1);
    wait_axi_request(1'b1);
    first_word = u_mem.last_aw_addr >>> 3;
    stripe = int'((first_word - (longint'(r.base) >>> 3)) / (longint'(r.stripe_stride) >>> 3));
    pulse_reset(1'b0, 1'b1, 1'b0);
    written_before = 0;
    for (int c = 0; c < int'(r.width) / 4; c++) begin
      if (u_mem.write_count.exists(cell_word(r, stripe, 0, c))) written_before++;
    end
    u_src.wait_done();
    wait_streaming_idle("fabric reset during a writeback");
    written_after = 0;
    for (int c = 0; c < int'(r.width) / 4; c++) begin
      if (u_mem.write_count.exists(cell_word(r, stripe, 0, c))) written_after++;
    end
    note($sformatf("fabric reset during the writeback of stripe %0d row 0: %0d of %0d cells written", stripe,
                   written_before, int'(r.width) / 4));
    if (written_before == 0 || written_before == int'(r.width) / 4) begin
      fail($sformatf("bench: stripe %0d row 0 not in the middle of its writeback at the fabric reset", stripe));
    end
    if (written_after != written_before) begin
      fail($sformatf("stripe %0d row 0: %0d cells written after a fabric reset that met its writeback", stripe,
                     written_after - written_before));
    end
    bring_up(r, random_coeff(), 1, 1'b0);
    finish_scenario("enable after a fabric reset during a writeback");
  endtask

  // SOF, LINE LENGTHS AND GAPS
  task automatic test_timing();
    raster_t r;
    logic [31:0] data;
    int storm_read;
    int early_delays [4] = '{0, 20, 40, 1200};
    int lengths [16] = '{64, 48, 80, 20, 31, 32, 45, 64, 64, 3, 64, 70, 64, 64, 33, 64};
    watchdog_ns = 600000.0;
    r = make_raster(64, 16, 40'h00_0a00_0000);
    bring_up(r, random_coeff(), 1, 1'b1);

    // lines before the first sof
    for (int l = 0; l < 3; l++) u_src.line(64, 1'b0, 0, 100);
    u_src.idle(300);

    // valid gaps, then an early sof, a long frame, odd line lengths and a sof without sol
    frames(1, 64, 16, 100, 15, 300);

    // Lines from LINES on are outside the raster, so a long frame after full frames swaps no row and underruns
    // nowhere.
    for (int l = 0; l < 21; l++) u_src.line(64, l == 0, 0, 100);
    u_src.idle(300);
    check_status("long frame after a full frame");
    for (int l = 0; l < 10; l++) u_src.line(64, l == 0, 0, 100);
    for (int l = 0; l < 19; l++) u_src.line(64, l == 0, 0, 100);
    u_src.idle(300);
    for (int l = 0; l < 16; l++) u_src.line(lengths[l], l == 0, 0, 100);
    u_src.idle(300);
    u_src.line(64, 1'b1, 0, 100, 1'b1);
    for (int l = 1; l < 16; l++) u_src.line(64, 1'b0, 10, 100);
    u_src.idle(300);
    frames(1, 64, 16, 100, 0, 300);
    finish_scenario("sof and line timing");

    // A 4-pixel line and a line start right after it: the runt line's update of cell 0 is held and dropped, and
    // the next read of cell 0 sees the counters from before it (counter-loop model, trace G, BREAK_NO_HOLD=1).
    // Line 2 is a runt line of 24 pixels, whose held updates of cells 0 to 5 wait in their bank slots when it
    // ends; they must be dropped there, so that the next line's updates of those cells take the slots.
    bring_up(r, random_coeff(), 1, 1'b0);
    for (int l = 0; l < 16; l++) begin
      u_src.queue(u_src.COMMAND_LINE, (l % 4 == 1) ? 4 : (l == 2) ? 24 : 64, l == 0, 0, (l % 4 == 1) ? 0 : 100);
    end
    u_src.queue(u_src.COMMAND_IDLE, 300);
    u_src.wait_done();
    frames(1, 64, 16, 100, 0, 300);
    finish_scenario("runt line and an immediate line start");

    // Early sofs while the writeback of row 0 and the load of row 2 are in flight: the released half must be
    // written back before a load or the loop touches it again (row-streaming model, trace C, BREAK_LOAD_FIRST=1).
    // Row 0 underruns at each of these sofs, at first because its half still owes writeback beats and long
    // after because the reload of row 2 has replaced it.
    foreach (early_delays[i]) begin
      bring_up(r, random_coeff(), 1, 1'b0);
      for (int l = 0; l < 4; l++) u_src.queue(u_src.COMMAND_LINE, 64, l == 0, 0, 100);
      u_src.queue(u_src.COMMAND_LINE, 8, 1'b0, 0, early_delays[i]);
      for (int l = 0; l < 16; l++) u_src.queue(u_src.COMMAND_LINE, 64, l == 0, 0, 300);
      u_src.queue(u_src.COMMAND_IDLE, 300);
      u_src.wait_done();
      frames(1, 64, 16, 100, 0, 300);
      finish_scenario($sformatf("early sof %0d cycles after line 4 with row transfers in flight",
                                8 + early_delays[i]));
    end

    // A sof on every line, one pixel each on consecutive cycles: every swap underruns and gives a SWAP and an
    // UNDERRUN faster than the up port sends them. No event that the top needs may be lost, the ports keep
    // moving, and the block recovers once normal frames resume (row-streaming model, trace B, WRITTEN_SWAP=1
    // EVENT_COALESCE=0).
    bring_up(r, random_coeff(), 1, 1'b0);
    for (int l = 0; l < 8; l++) u_src.queue(u_src.COMMAND_LINE, 64, l == 0, 0, 100);
    u_src.wait_done();
    storm_read = queue_access(1'b0, top_reg(REG_ID), 32'd0);
    for (int l = 0; l < 48; l++) u_src.queue(u_src.COMMAND_LINE, 1, 1'b1, 0, 0);
    u_src.queue(u_src.COMMAND_IDLE, 3000);
    u_src.wait_done();
    wait_access(storm_read, data);
    if (data != ID_VALUE) fail($sformatf("ID read during a sof on every line returns %h", data));
    frames(1, 64, 16, 100, 0, 300);
    wait_streaming_idle("sof on every line, first frame after");
    check_status("sof on every line, first frame after");
    clear_status();
    frames(1, 64, 16, 100, 0, 300);
    finish_scenario("sof on every line, then normal frames");

    // Line starts on consecutive cycles while row 0 is written back: bank 0 is read every cycle and streaming
    // waits, without losing a beat, and finishes once normal lines resume (counter-loop model, trace H,
    // STREAM_HOLD=0).
    bring_up(r, random_coeff(), 1, 1'b0);
    for (int l = 0; l < 4; l++) u_src.queue(u_src.COMMAND_LINE, 64, l == 0, 0, 100);
    u_src.queue(u_src.COMMAND_LINE, 40, 1'b0, 0, 0);
    for (int l = 0; l < 40; l++) u_src.queue(u_src.COMMAND_LINE, 1, 1'b0, 0, 0);
    u_src.queue(u_src.COMMAND_IDLE, 3000);
    u_src.wait_done();
    frames(1, 64, 16, 100, 0, 300);
    wait_streaming_idle("line starts on consecutive cycles, first frame after");
    check_status("line starts on consecutive cycles, first frame after");
    clear_status();
    frames(1, 64, 16, 100, 0, 300);
    finish_scenario("line starts on consecutive cycles during a writeback");
  endtask

  // AXI ERRORS, LATENCY AND UNDERRUN
  task automatic test_axi_error();
    raster_t r;
    int line_cycles;
    watchdog_ns = 800000.0;
    r = make_raster(64, 24, 40'h00_0b00_0000);
    bring_up(r, random_coeff(), 1, 1'b1);
    line_cycles = 64 + 150;

    // slow, throttled memory
    u_mem.ar_ready_pct = 60;
    u_mem.aw_ready_pct = 60;
    u_mem.w_ready_pct = 60;
    u_mem.r_gap_pct = 30;
    u_mem.r_latency = 120;
    u_mem.b_latency = 100;
    frames(1, 64, 24, 150, 0, 400);

    // one read burst and one write burst answer SLVERR
    u_src.queue_frames(1, 64, 24, 150, 0, 400);
    wait_pixel_cycles(2 * line_cycles);
    u_mem.r_error_bursts = 1;
    u_mem.b_error_bursts = 1;
    u_src.wait_done();

    // starved reads: row 2 is late everywhere, row 3 must still come from its own DRAM row
    u_mem.ar_ready_pct = 100;
    u_mem.aw_ready_pct = 100;
    u_mem.w_ready_pct = 100;
    u_mem.r_gap_pct = 0;
    u_mem.r_latency = 24;
    u_mem.b_latency = 12;
    u_src.queue_frames(1, 64, 24, 150, 0, 400);
    wait_pixel_cycles(3 * line_cycles);
    u_mem.r_hold = 1'b1;
    wait_pixel_cycles(5 * line_cycles + 30);
    u_mem.r_hold = 1'b0;
    u_src.wait_done();
    frames(1, 64, 24, 150, 0, 400);
    finish_scenario("AXI errors, latency and underrun");
    test_early_sof_after_underrun();
  endtask

  // Row 1 is held in the fabric from enable on, so line 4 underruns and row 0 is released for writeback. An
  // early sof then asks for row 0 while that writeback may still run. The released half cannot go active again
  // while it owes writeback beats, so DRAM row 0 must hold the version released at line 4, written once
  // (row-streaming model, trace A, WRITTEN_SWAP=1).
  task automatic test_early_sof_after_underrun();
    raster_t r;
    coeff_t g;
    int delays [4] = '{2, 20, 34, 1200};
    longint word;
    int same_released;
    int written_once;
    int cells;
    r = make_raster(32, 8, 40'h00_0d00_0000);
    cells = 8;
    g = random_coeff();
    // the transfer never acts, so the pixels do not depend on which half the early sof picks
    g.thresh = 16'hffff;
    light_checks = 1'b1;
    foreach (delays[i]) begin
      scenario = $sformatf("early sof %0d cycles after an underrun, ", delays[i]);
      bring_up_hold_base = longint'(r.base) + longint'(r.row_stride);
      bring_up_hold_size = longint'(r.row_stride);
      bring_up(r, g, 1, 1'b0, 1'b1, i == 0);
      bring_up_hold_size = 0;
      for (int l = 0; l < 4; l++) u_src.queue(u_src.COMMAND_LINE, 32, l == 0, 0, 0);
      u_src.queue(u_src.COMMAND_LINE, (delays[i] < 32) ? delays[i] : 32, 1'b0, 0, (delays[i] > 64) ? delays[i] - 32 : 0);
      if (delays[i] > 32 && delays[i] <= 64) u_src.queue(u_src.COMMAND_LINE, delays[i] - 32, 1'b0, 0, 0);
      u_src.queue(u_src.COMMAND_LINE, 32, 1'b1, 0, 0);
      u_src.queue(u_src.COMMAND_LINE, 3, 1'b0, 0, 0);
      u_src.queue(u_src.COMMAND_IDLE, 400);
      u_src.wait_done();
      u_mem.r_hold_size = 0;
      wait_streaming_idle("after the early sof");
      reg_write(top_reg(REG_CTRL), 32'd0);
      wait_streaming_idle("after the disable");
      u_sb.flush();
      for (int s = 0; s < 4; s++) begin
        same_released = 0;
        written_once = 0;
        for (int c = 0; c < cells; c++) begin
          word = cell_word(r, s, 0, c);
          if (u_mem.read_word(word) == u_sb.expected_map[word]) same_released++;
          if (u_mem.write_count.exists(word) && u_mem.write_count[word] == 1) written_once++;
        end
        if (same_released != cells || written_once != cells) begin
          fail($sformatf("%sstripe %0d: DRAM row 0 has %0d of %0d cells as released at line 4, %0d written once",
                         scenario, s, same_released, cells, written_once));
        end
      end
      finish_scenario($sformatf("early sof %0d cycles after an underrun", delays[i]));
      if (error_count > 0) break;
    end
    scenario = "";
    light_checks = 1'b0;
  endtask

  // STRIPE PORTS
  task automatic test_ports();
    raster_t r;
    coeff_t second;
    logic [31:0] data;
    logic [31:0] frames_before;
    logic [11:0] probes [] = '{top_reg(REG_STATUS), top_reg(REG_WIDTH), top_reg(REG_LINES), top_reg(REG_BASE_LO),
                               top_reg(REG_BASE_HI), top_reg(REG_ROW_STRIDE), top_reg(REG_STRIPE_STRIDE),
                               top_reg(REG_RD_STRIPE), top_reg(REG_FRAME_COUNT), top_reg(REG_ID), 12'h02c, 12'h3fc,
                               part_reg(int'(PREG_CR)), part_reg(int'(PREG_THRESH)), part_reg(int'(PREG_TOL)),
                               part_reg(11), part_reg(int'(PREG_PSTATUS)), part_reg(13), part_reg('h3f),
                               part_reg('h40 + SEGMENTS), part_reg('h70 + SEGMENTS - 1), part_reg('h7f),
                               part_reg('h80), part_reg('hff), 12'h800, 12'hab4, 12'hffc};
    watchdog_ns = 800000.0;
    r = make_raster(64, 16, 40'h00_0c00_0000);
    bring_up(r, random_coeff(), 1, 1'b1);

    // first frame after enable, then the map with rows never written back
    frames(1, 64, 16, 100, 0, 300);
    finish_scenario("first frame after enable");

    // all ones to every kind of address with video stopped: unused bits, read-only, unused and reserved
    // offsets keep their values or read 0
    reg_read(top_reg(REG_FRAME_COUNT), frames_before);
    foreach (probes[i]) begin
      reg_write(probes[i], 32'hffff_ffff);
      reg_read(probes[i], data);
    end
    reg_expect(top_reg(REG_FRAME_COUNT), frames_before, 32'hffff_ffff, "FRAME_COUNT after a write");
    reg_expect(top_reg(REG_CTRL), 32'd0, 32'hffff_ffff, "CTRL after the probes");
    program_raster(r);

    // register traffic to every partition with video stopped
    second = random_coeff();
    program_coeff(second);
    for (int s = 0; s < 4; s++) begin
      reg_write(top_reg(REG_RD_STRIPE), 32'(s));
      for (int offset = 0; offset < 'h80; offset++) begin
        if (coeff_offset_used(offset)) reg_read(part_reg(offset), data);
      end
    end
    reg_write(top_reg(REG_RD_STRIPE), 32'd0);

    // Single beats with idle cycles between them. A reply or write equal to the word that the port holds
    // shows no missing load, so each is followed by one that differs.
    for (int s = 0; s < 4; s++) begin
      reg_write(top_reg(REG_RD_STRIPE), 32'(s));
      reg_write(part_reg(int'(PREG_TOL)), {20'd0, second.tol});
      reg_write(part_reg(int'(PREG_TOL)), {20'd0, second.tol});
      reg_read(part_reg(int'(PREG_TOL)), data);
      reg_read(part_reg(int'(PREG_TOL)), data);
      reg_read(part_reg(int'(PREG_THRESH)), data);
      reg_write(part_reg(int'(PREG_TOL)), {20'd0, second.tol ^ 12'(s + 1)});
      reg_read(part_reg(int'(PREG_TOL)), data);
      reg_write(part_reg(int'(PREG_TOL)), {20'd0, second.tol});
      reg_read(part_reg(int'(PREG_TOL)), data);
    end
    reg_write(top_reg(REG_RD_STRIPE), 32'd0);
    commit("video stopped");
    coeff = second;
    u_sb.init_map(r, 1);
    reg_write(top_reg(REG_CTRL), 32'd1);
    wait_streaming_idle("ports, enable");
    u_src.idle(200);

    // reads between row transfers, then during the last row's write-back with the W channel held, so that
    // read replies meet write-back beats on the up ports
    for (int f = 0; f < 3; f++) begin
      u_src.queue_frames(1, 64, 16, 100, 0, 2000);
      wait_pixel_cycles(4);
      for (int i = 0; i < 8; i++) begin
        reg_write(top_reg(REG_RD_STRIPE), 32'((i + f) % 4));
        reg_read(part_reg((i * 5 + f) % 12), data);
      end
      while ($realtime < u_src.last_sof_time + 13 * 164 * period_ns) @(posedge clk_pix);
      u_mem.w_hold = 1'b1;
      for (int i = 0; i < 4; i++) begin
        reg_write(top_reg(REG_RD_STRIPE), 32'(i));
        reg_read(part_reg(int'(PREG_TOL)), data);
      end
      u_mem.w_hold = 1'b0;
      u_src.wait_done();
    end
    finish_scenario("register accesses during streaming");
  endtask

  // MODEL-DRIVEN CASE
  localparam int CASE_MAX = 1 << 16;
  logic [31:0] case_info [0:7];
  logic [43:0] case_regs [0:1023];
  logic [63:0] case_map_in [0:CASE_MAX-1];
  logic [63:0] case_map_out [0:CASE_MAX-1];
  logic [37:0] case_pix0 [0:CASE_MAX-1];
  logic [37:0] case_pix1 [0:CASE_MAX-1];
  logic [37:0] case_pix2 [0:CASE_MAX-1];
  logic [37:0] case_pix3 [0:CASE_MAX-1];
  logic [47:0] case_exp0 [0:CASE_MAX-1];
  logic [47:0] case_exp1 [0:CASE_MAX-1];
  logic [47:0] case_exp2 [0:CASE_MAX-1];
  logic [47:0] case_exp3 [0:CASE_MAX-1];
  bit case_checking = 1'b0;
  int case_index [4] = '{0, 0, 0, 0};
  int case_count = 0;
  int case_mismatches = 0;

  function automatic logic [47:0] case_expected(int s, int i);
    case (s)
      0: return case_exp0[i];
      1: return case_exp1[i];
      2: return case_exp2[i];
      default: return case_exp3[i];
    endcase
  endfunction

  always @(posedge clk_pix) begin
    if (case_checking) begin
      for (int s = 0; s < 4; s++) begin
        if (vo_valid[s]) begin
          if (case_index[s] >= case_count) begin
            fail($sformatf("case: stripe %0d put out more pixels than the case holds", s));
          end else if (vo_wrgb[s] !== case_expected(s, case_index[s])) begin
            case_mismatches++;
            if (case_mismatches <= 8) begin
              fail($sformatf("case: stripe %0d pixel %0d gives wrgb %h, the model expects %h", s, case_index[s],
                             vo_wrgb[s], case_expected(s, case_index[s])));
            end
          end
          case_index[s]++;
        end
      end
    end
  end

  // +case=NAME or a comma-separated list; each case starts from all three resets together.
  task automatic test_model();
    string list;
    string name;
    int start;
    watchdog_ns = 3000000.0;
    if (!$value$plusargs("case=%s", list)) begin
      fail("model: no +case=NAME given");
      return;
    end
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        name = list.substr(start, i - 1);
        start = i + 1;
        if (name.len() > 0) begin
          pulse_reset(1'b1, 1'b1, 1'b1);
          run_model_case(name);
        end
      end
    end
  endtask

  task automatic run_model_case(string name);
    string folder;
    raster_t r;
    logic [63:0] words [$];
    int rows;
    int count;
    longint word;
    int bad;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 8; i++) case_info[i] = '1;
    $readmemh({folder, "info.hex"}, case_info);
    if (case_info[0] === '1 || case_info[5] === '1) begin
      fail($sformatf("model: %sinfo.hex is missing or short", folder));
      return;
    end
    r.width = case_info[1][10:0];
    r.lines = case_info[2][12:0];
    r.base = {8'd0, case_info[3]};
    r.row_stride = case_info[4];
    r.stripe_stride = case_info[5];
    rows = int'(r.lines) / 4;
    count = int'(case_info[0]) * int'(r.lines) * int'(r.width);
    if (count > CASE_MAX || rows * 4 * int'(r.width) / 4 > CASE_MAX) begin
      fail("model: the case is larger than the bench's arrays");
      return;
    end
    for (int i = 0; i < 1024; i++) case_regs[i] = '1;
    $readmemh({folder, "regs.hex"}, case_regs);
    $readmemh({folder, "map_in.hex"}, case_map_in);
    $readmemh({folder, "map_out.hex"}, case_map_out);
    $readmemh({folder, "pix0.hex"}, case_pix0);
    $readmemh({folder, "pix1.hex"}, case_pix1);
    $readmemh({folder, "pix2.hex"}, case_pix2);
    $readmemh({folder, "pix3.hex"}, case_pix3);
    $readmemh({folder, "exp0.hex"}, case_exp0);
    $readmemh({folder, "exp1.hex"}, case_exp1);
    $readmemh({folder, "exp2.hex"}, case_exp2);
    $readmemh({folder, "exp3.hex"}, case_exp3);
    note($sformatf("model case %s: %0d frames of %0dx%0d", name, case_info[0], r.width, r.lines));

    // registers as the case gives them; registers it leaves out are taken as reset to zero
    reg_write(top_reg(REG_CTRL), 32'd0);
    wait_streaming_idle("model, video off");
    u_sb.resync(1'b1);
    u_sb.shadow = '0;
    clear_status();
    for (int i = 0; i < 1024 && case_regs[i] !== 44'hfff_ffff_ffff; i++) begin
      reg_write(case_regs[i][43:32], case_regs[i][31:0]);
    end
    u_sb.mark_top_known();
    u_sb.mark_shadow_known();
    commit("model");
    raster = r;
    for (int i = 0; i < rows * int'(r.width); i++) words.push_back(case_map_in[i]);
    u_sb.load_map(r, words);
    reg_write(top_reg(REG_CTRL), 32'd1);
    wait_streaming_idle("model, rows 0 and 1");
    u_src.idle(200);

    for (int s = 0; s < 4; s++) begin
      u_src.case_pixels[s].delete();
      case_index[s] = 0;
    end
    for (int i = 0; i < count; i++) begin
      u_src.case_pixels[0].push_back(case_pix0[i]);
      u_src.case_pixels[1].push_back(case_pix1[i]);
      u_src.case_pixels[2].push_back(case_pix2[i]);
      u_src.case_pixels[3].push_back(case_pix3[i]);
    end
    case_count = count;
    case_checking = 1'b1;
    u_src.replay(int'(r.width) <= 256 ? 128 : int'(r.width) / 2, 400);
    u_src.idle(100);
    case_checking = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (case_index[s] != count) fail($sformatf("model: stripe %0d put out %0d of %0d pixels", s, case_index[s], count));
    end

    finish_scenario($sformatf("model case %s", name));
    bad = 0;
    for (int row = 0; row < rows; row++) begin
      for (int s = 0; s < 4; s++) begin
        for (int c = 0; c < int'(r.width) / 4; c++) begin
          word = cell_word(r, s, row, c);
          if (u_mem.read_word(word) !== case_map_out[(row * 4 + s) * (int'(r.width) / 4) + c]) begin
            bad++;
            if (bad <= 6) begin
              fail($sformatf("model: map stripe %0d row %0d cell %0d holds %h, the model expects %h", s, row, c,
                             u_mem.read_word(word), case_map_out[(row * 4 + s) * (int'(r.width) / 4) + c]));
            end
          end
        end
      end
    end
  endtask

  // CLOCK GATING
  task automatic wait_line_start(int count);
    int seen;
    seen = 0;
    while (seen < count) begin
      @(posedge clk_pix);
      if (vi_valid[0] && vi_sol[0]) seen++;
    end
  endtask

  task automatic test_gating();
    raster_t r;
    logic [31:0] data;
    realtime line_start;
    realtime delay;
    int requests;
    coeff_t second;
    int ids [4];
    int order [6][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
    bit pixel;
    watchdog_ns = 800000.0;
    r = make_raster(64, 8, 40'h00_0e00_0000);
    // a small TOL keeps the sof pixel's result apart under the sets before and after the commit below
    second = random_coeff();
    second.tol = 12'd16;
    bring_up(r, second, 1, 1'b1);

    // gap cycles with random data and flags: after column 0 and before column 3 of each cell, after every
    // pixel, and at random
    u_src.noisy_gaps = 1'b1;
    u_src.gap_mode = 1;
    frames(1, 64, 8, 100, 20, 300);
    // A commit waits across gap cycles that carry sof, which must not apply it.
    u_src.fixed_first = 1'b1;
    u_src.gap_mode = 2;
    u_src.queue_frames(3, 64, 8, 100, 0, 300);
    wait_pixel_cycles(400);
    second = shifted_white(coeff, 41);
    for (int i = 0; i < 3; i++) reg_write(part_reg(int'(PREG_CR) + i), {20'd0, second.c[i]});
    reg_write(top_reg(REG_CTRL), 32'd3);
    u_src.wait_done();
    wait_commit_clear("commit across gaps with sof");
    coeff = second;
    u_src.fixed_first = 1'b0;
    u_src.gap_mode = 0;
    frames(1, 64, 8, 100, 40, 300);

    // a long idle stretch with the AXI inputs moving, then back-to-back pixels and the first commands
    wait_streaming_idle("gating, before the idle stretch");
    u_mem.idle_noise = 1'b1;
    axi_idle_check = 1'b1;
    u_src.idle(3000);
    axi_idle_check = 1'b0;
    frames(1, 64, 8, 100, 0, 300);
    u_mem.idle_noise = 1'b0;
    finish_scenario("gaps and an idle stretch with moving inputs");
    u_src.noisy_gaps = 1'b0;

    // The memory latencies are swept so that the last R beat or B response of a row lands in a different
    // clk_fab cycle against the next command each time.
    light_checks = 1'b1;
    bring_up(r, coeff, 1, 1'b0, 1'b0, 1'b0);
    for (int i = 0; i < 12; i++) begin
      u_mem.r_latency = 1 + i;
      u_mem.b_latency = 12 - i;
      frames(1, 64, 8, 100 + i, 0, 300);
    end
    u_mem.r_latency = 24;
    u_mem.b_latency = 12;
    finish_scenario("commands swept against the end of the last transfer");

    // each reset alone with the master idle and its clock gate shut
    for (int kind = 0; kind < 3; kind++) begin
      bring_up(r, coeff, 1, 1'b0, 1'b0, 1'b0);
      u_src.idle(300);
      axi_idle_check = 1'b1;
      pulse_reset(kind == 0, kind == 1, kind == 2);
      reg_read(top_reg(REG_ID), data);
      axi_idle_check = 1'b0;
      if (data != ID_VALUE) fail($sformatf("ID reads %h after a %s reset with the master idle", data, reset_name(kind)));
      bring_up(r, (kind == 0) ? '0 : coeff, 1, kind == 0, 1'b1, 1'b0);
      frames(1, 64, 8, 48, 0, 100);
      finish_scenario($sformatf("%s reset with the master idle", reset_name(kind)));
    end

    // all three resets in mid-traffic, released in each order, with an access raised at each release
    foreach (order[i]) begin
      bring_up(r, coeff, 1, 1'b0, 1'b0, 1'b0);
      start_background(64, 8);
      wait_pixel_cycles(500 + 61 * i);
      u_sb.loosen();
      u_sb.pixel_reset();
      u_host.pixel_reset_start = $realtime;
      rst_pix_n = 1'b0;
      rst_fab_n = 1'b0;
      rst_reg_n = 1'b0;
      #40.0;
      u_host.pixel_in_reset = 1'b1;
      #(RESET_NS - 40.0);
      for (int j = 0; j < 3; j++) begin
        case (order[i][j])
          0: begin
            rst_pix_n = 1'b1;
            u_host.pixel_in_reset = 1'b0;
          end
          1: rst_fab_n = 1'b1;
          default: rst_reg_n = 1'b1;
        endcase
        ids[j] = queue_access(1'b0, top_reg(REG_ID), 32'd0);
        if (j < 2) #(23.0 + 9.0 * j);
      end
      ids[3] = queue_access(1'b1, top_reg(REG_RD_STRIPE), 32'd2);
      reg_read(top_reg(REG_RD_STRIPE), data);
      if (data != 32'd2) fail($sformatf("RD_STRIPE reads %h after the resets, expected 2", data));
      for (int j = 0; j < 3; j++) begin
        wait_access(ids[j], data);
        if (data != ID_VALUE) begin
          fail($sformatf("ID read raised at release %0d of order %0d%0d%0d returns %h", j, order[i][0], order[i][1],
                         order[i][2], data));
        end
      end
      wait_access(ids[3], data);
      stop_background();
      bring_up(r, '0, 1, 1'b1, 1'b1, 1'b0);
      frames(1, 64, 8, 48, 0, 100);
      finish_scenario($sformatf("all resets released in order %s, %s, %s", reset_name(order[i][0]),
                                reset_name(order[i][1]), reset_name(order[i][2])));
      if (error_count > 0) return;
    end

    // The first request after the row-1 swap is timed once. Resets then start 0 to 5 clk_fab cycles before it,
    // while its command crosses, each one clk_fab cycle longer than the last.
    bring_up(r, coeff, 1, 1'b0, 1'b0, 1'b0);
    u_src.queue_frames(1, 64, 8, 48, 0, 100);
    wait_line_start(5);
    line_start = $realtime;
    requests = u_mem.ar_count + u_mem.aw_count;
    while (u_mem.ar_count + u_mem.aw_count == requests && $realtime < line_start + 2000.0) @(posedge clk_fab);
    delay = $realtime - line_start;
    if (delay >= 2000.0) fail("no AXI request within 2 us of the row-1 swap");
    $display("FIGURE request_delay_ns %0.3f", delay);
    u_src.wait_done();
    finish_scenario("first request after the row-1 swap");
    for (int k = 0; k < 12; k++) begin
      pixel = (k >= 6);
      scenario = $sformatf("%s reset %0d clk_fab cycles before the first request of a row, ", reset_name(pixel ? 0 : 1),
                           k % 6);
      bring_up(r, coeff, 1, 1'b0, 1'b0, 1'b0);
      u_src.queue_frames(1, 64, 8, 48, 0, 100);
      wait_line_start(5);
      #(delay - 1.25 * (k % 6 + 1));
      pulse_reset(pixel, !pixel, 1'b0, RESET_NS + 1.25 * (k % 6));
      reg_read(top_reg(REG_ID), data);
      if (data != ID_VALUE) fail($sformatf("%sID reads %h after the reset", scenario, data));
      u_src.wait_done();
      bring_up(r, pixel ? '0 : coeff, 1, pixel, 1'b1, 1'b0);
      frames(1, 64, 8, 48, 0, 100);
      finish_scenario($sformatf("%s reset %0d clk_fab cycles before the first request of a row", reset_name(pixel ? 0 : 1),
                                k % 6));
      if (error_count > 0) return;
    end
    scenario = "";
    light_checks = 1'b0;
  endtask

  // LOAD END AT AN UNDERRUN
  // Row 2's reads are held until d cycles before line 8, so its load ends close to the swap of line 8 and, at
  // some d, the partition takes its LOAD_END in the cycle of the swap. The row must then underrun on all four
  // lines, with zero counters and no update, and must not be written back.
  task automatic test_load_end_underrun();
    raster_t r;
    coeff_t g;
    int line_cycles;
    watchdog_ns = 400000.0;
    r = make_raster(32, 16, 40'h00_0e00_0000, 256, 1024);
    u_mem.r_latency = 4;
    u_mem.b_latency = 4;
    g = random_coeff();
    // any counter above zero moves drive, so the outputs tell a loaded row from an underrun
    g.thresh = 16'd0;
    bring_up(r, g, 1, 1'b0);
    u_sb.version_checks = 1'b1;
    line_cycles = 32 + 200;

    for (int d = 10; d <= 97; d += 3) begin
      u_mem.r_hold_base = longint'(r.base) + 2 * longint'(r.row_stride);
      u_mem.r_hold_size = longint'(r.row_stride);
      u_src.queue_frames(1, 32, 16, 200, 0, 300);
      @(posedge vi_sof[0]);
      wait_pixel_cycles(8 * line_cycles - d);
      u_mem.r_hold_size = 0;
      u_src.wait_done();
    end

    wait_streaming_idle("row 2 ending at its swap");
    reg_write(top_reg(REG_CTRL), 32'd0);
    wait_streaming_idle("row 2 ending at its swap, disabled");
    u_sb.check_versions("row 2 ending at its swap");
    u_sb.version_checks = 1'b0;
    finish_scenario("row 2 ending at its swap");
    note($sformatf("rows decided by their outputs: %0d loaded, %0d underrun", u_sb.settled_loaded[0]
                   + u_sb.settled_loaded[1] + u_sb.settled_loaded[2] + u_sb.settled_loaded[3], u_sb.settled_underrun[0]
                   + u_sb.settled_underrun[1] + u_sb.settled_underrun[2] + u_sb.settled_underrun[3]));
  endtask

  // TAKE-BACK
  // Frames without blanking, with a swap every 128 cycles and a fabric of random latency, so that halves are
  // asked back while they still owe writeback beats. Every write must carry the counters of the row at its
  // address as released, each valid release once and in order.
  task automatic test_take_back();
    raster_t r;
    coeff_t g;
    int lines [3] = '{12, 16, 24};
    watchdog_ns = 400000.0;
    u_mem.r_latency = 2;
    u_mem.r_latency_max = 30;
    u_mem.b_latency = 2;
    u_mem.b_latency_max = 30;
    g = random_coeff();
    // any counter above zero moves drive, so the outputs tell a loaded row from an underrun
    g.thresh = 16'd0;
    r = make_raster(32, 8, 40'h00_0f00_0000);
    bring_up(r, g, 1, 1'b0);
    u_sb.version_checks = 1'b1;
    for (int f = 0; f < 6; f++) begin
      for (int l = 0; l < 8; l++) u_src.queue(u_src.COMMAND_LINE, 32, l == 0, 0, 0);
    end
    u_src.queue(u_src.COMMAND_IDLE, 300);
    u_src.wait_done();
    finish_take_back("six frames without blanking");

    // frames restarted by a sof right after row 1's first line
    foreach (lines[i]) begin
      r = make_raster(32, lines[i], 40'h00_0f00_0000);
      program_raster(r);
      bring_up(r, g, 1, 1'b0, 1'b0, 1'b0);
      u_sb.version_checks = 1'b1;
      for (int f = 0; f < 6; f++) begin
        for (int l = 0; l < 5; l++) u_src.queue(u_src.COMMAND_LINE, 32, l == 0, 0, 0);
      end
      u_src.queue(u_src.COMMAND_IDLE, 300);
      u_src.wait_done();
      finish_take_back($sformatf("%0d lines, a sof after line 4", lines[i]));
    end
    u_mem.r_latency_max = 0;
    u_mem.b_latency_max = 0;
  endtask

  task automatic finish_take_back(string what);
    wait_streaming_idle(what);
    reg_write(top_reg(REG_CTRL), 32'd0);
    wait_streaming_idle({what, ", disabled"});
    u_sb.flush();
    u_sb.check_versions(what);
    u_sb.version_checks = 1'b0;
    finish_scenario(what);
  endtask

  // COMMIT WITH ONE STRIPE AHEAD
  // Stripe K runs one frame more than the others, so their frame counts never agree again. A commit must
  // still go out once every stripe has reported a frame start after the request.
  task automatic test_commit_ahead();
    raster_t r;
    coeff_t g;
    coeff_t next;
    logic [31:0] data;
    realtime requested;
    realtime limit_ns;
    bit cleared;
    watchdog_ns = 600000.0;
    u_src.fixed_first = 1'b1;
    r = make_raster(32, 8, 40'h00_1000_0000);
    g = random_coeff();
    bring_up(r, g, 1, 1'b0);
    // about two frames of 8 lines of 412 cycles and 100 idle cycles
    limit_ns = 2.5 * (8 * 412 + 100) * period_ns;

    for (int k = 0; k < 4; k++) begin
      if (k > 0) bring_up(r, g, 1, 1'b0, 1'b0, 1'b0);
      frames(1, 32, 8, 380, 0, 100);

      // a one-line frame on stripe K alone
      u_src.stripe_on = 4'(1 << k);
      u_src.line(32, 1'b1, 0, 380);
      u_src.stripe_on = '1;
      frames(2, 32, 8, 380, 0, 100);

      // a new set but the curves, committed during video
      next = random_coeff();
      next.bp = g.bp;
      next.base = g.base;
      next.slope = g.slope;
      g = next;
      program_coeff(g, 1'b0);
      u_sb.free_commits = 1'b1;
      u_src.queue_frames(6, 32, 8, 380, 0, 100);
      reg_write(top_reg(REG_CTRL), 32'd3);
      requested = $realtime;
      cleared = 1'b0;
      while (!cleared && $realtime < requested + limit_ns) begin
        reg_read(top_reg(REG_CTRL), data);
        cleared = !data[1];
      end
      if (!cleared) begin
        fail($sformatf("stripe %0d a frame ahead: CTRL.COMMIT still 1 %0.1f ns after the request", k, limit_ns));
      end else begin
        g.tol = 12'(50 + ($urandom % 700));
        reg_write(part_reg(int'(PREG_TOL)), {20'd0, g.tol});
        reg_expect(part_reg(int'(PREG_TOL)), {20'd0, g.tol}, 32'hffff_ffff,
                   $sformatf("stripe %0d a frame ahead, write after the commit", k));
      end
      u_src.wait_done();
      u_sb.free_commits = 1'b0;
      finish_scenario($sformatf("commit with stripe %0d a frame ahead", k));
      // the disable sends a commit still waiting
      if (!cleared) wait_commit_clear("commit after the disable");
    end
    u_src.fixed_first = 1'b0;
  endtask

  // LOAD_START FOR A HALF THAT OWES
  // Row 0 is released valid at line 4, and a sof d cycles later takes it back once its writeback has been sent.
  // The reload of row 0 can then have sent its LOAD_START before the top sees the sof's SWAP. Line 4 of the new
  // frame comes 16 cycles after the sof, before that LOAD_START leaves the down buffer, and releases half 0
  // valid again, so the LOAD_START finds a half that owes. It must be refused with its beats, and streaming
  // must go on (row-streaming model, HOLD_OWED_LOAD=1, here reached through a valid release). The reader
  // serves the stripes' reloads one after another, so each stripe has its own window of d: 89 to 100 for
  // stripe 3, 141 to 156 for stripe 0, 194 to 207 for stripe 1 and 249 to 262 for stripe 2.
  task automatic test_owed_load();
    raster_t r;
    coeff_t g;
    logic [31:0] data;
    int delays [8] = '{92, 97, 145, 152, 198, 203, 252, 258};
    watchdog_ns = 300000.0;
    r = make_raster(32, 8, 40'h00_1100_0000);
    g = random_coeff();
    // any counter above zero moves drive, so the outputs tell a loaded row from an underrun
    g.thresh = 16'd0;
    bring_up(r, g, 1, 1'b0);
    u_sb.version_checks = 1'b1;

    foreach (delays[i]) begin
      for (int l = 0; l < 4; l++) u_src.queue(u_src.COMMAND_LINE, 32, l == 0, 0, 40);
      u_src.queue(u_src.COMMAND_LINE, 32, 1'b0, 0, delays[i] - 32);
      for (int l = 0; l < 4; l++) u_src.queue(u_src.COMMAND_LINE, 4, l == 0, 0, 0);
      for (int l = 4; l < 8; l++) u_src.queue(u_src.COMMAND_LINE, 32, 1'b0, 0, 40);
      u_src.queue(u_src.COMMAND_IDLE, 400);
      u_src.wait_done();
      wait_streaming_idle($sformatf("sof %0d cycles after line 4", delays[i]), 40);
      if (streaming_stuck) break;
    end

    frames(2, 32, 8, 40, 0, 300);
    wait_streaming_idle("frames after the owed loads");
    reg_write(top_reg(REG_CTRL), 32'd0);
    wait_streaming_idle("owed loads, disabled");
    if (streaming_stuck) begin
      u_src.idle(2000);
      reg_read(top_reg(REG_STATUS), data);
      if (data[9]) fail("owed loads: STATUS.BUSY still 1 2000 cycles after the disable");
    end
    u_sb.flush();
    u_sb.check_versions("owed loads");
    u_sb.version_checks = 1'b0;
    finish_scenario("LOAD_START for a half that owes");
  endtask
