// Fabric latency and commit trip measurements on an 8K-timed raster, for the specification's figures.
`timescale 1ns/1ps
module scl_measure_tb;

  import scl_pkg::*;

  // CLOCKS
  logic clk_pix = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_reg = 1'b0;
  initial forever begin #0.454 clk_pix = 1'b1; #0.455 clk_pix = 1'b0; end
  initial begin #0.2; forever #0.625 clk_fab = ~clk_fab; end
  initial begin #0.3; forever #10.0 clk_reg = ~clk_reg; end

  logic rst_pix_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic rst_reg_n = 1'b0;

  // DESIGN
  logic        vi_valid = 1'b0;
  logic        vi_sol = 1'b0;
  logic        vi_sof = 1'b0;
  logic [35:0] vi_rgb = 36'h800_800_800;
  logic [3:0]  vo_valid;
  logic [3:0]  vo_sol;
  logic [3:0]  vo_sof;
  logic [3:0][47:0] vo_wrgb;

  logic [3:0]   awid;   logic [39:0] awaddr; logic [7:0] awlen; logic [2:0] awsize; logic [1:0] awburst;
  logic         awvalid; logic awready;
  logic [127:0] wdata;  logic [15:0] wstrb;  logic wlast; logic wvalid; logic wready;
  logic [3:0]   bid;    logic [1:0] bresp;   logic bvalid; logic bready;
  logic [3:0]   arid;   logic [39:0] araddr; logic [7:0] arlen; logic [2:0] arsize; logic [1:0] arburst;
  logic         arvalid; logic arready;
  logic [3:0]   rid;    logic [127:0] rdata; logic [1:0] rresp; logic rlast; logic rvalid; logic rready;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic [39:0] scan_out;

  scl_top dut (
    .clk_pix, .clk_fab, .clk_reg, .rst_pix_n, .rst_fab_n, .rst_reg_n,
    .vi0_valid(vi_valid), .vi0_sol(vi_sol), .vi0_sof(vi_sof), .vi0_rgb(vi_rgb),
    .vo0_valid(vo_valid[0]), .vo0_sol(vo_sol[0]), .vo0_sof(vo_sof[0]), .vo0_wrgb(vo_wrgb[0]),
    .vi1_valid(vi_valid), .vi1_sol(vi_sol), .vi1_sof(vi_sof), .vi1_rgb(vi_rgb),
    .vo1_valid(vo_valid[1]), .vo1_sol(vo_sol[1]), .vo1_sof(vo_sof[1]), .vo1_wrgb(vo_wrgb[1]),
    .vi2_valid(vi_valid), .vi2_sol(vi_sol), .vi2_sof(vi_sof), .vi2_rgb(vi_rgb),
    .vo2_valid(vo_valid[2]), .vo2_sol(vo_sol[2]), .vo2_sof(vo_sof[2]), .vo2_wrgb(vo_wrgb[2]),
    .vi3_valid(vi_valid), .vi3_sol(vi_sol), .vi3_sof(vi_sof), .vi3_rgb(vi_rgb),
    .vo3_valid(vo_valid[3]), .vo3_sol(vo_sol[3]), .vo3_sof(vo_sof[3]), .vo3_wrgb(vo_wrgb[3]),
    .m_axi_awid(awid), .m_axi_awaddr(awaddr), .m_axi_awlen(awlen), .m_axi_awsize(awsize),
    .m_axi_awburst(awburst), .m_axi_awvalid(awvalid), .m_axi_awready(awready),
    .m_axi_wdata(wdata), .m_axi_wstrb(wstrb), .m_axi_wlast(wlast), .m_axi_wvalid(wvalid), .m_axi_wready(wready),
    .m_axi_bid(bid), .m_axi_bresp(bresp), .m_axi_bvalid(bvalid), .m_axi_bready(bready),
    .m_axi_arid(arid), .m_axi_araddr(araddr), .m_axi_arlen(arlen), .m_axi_arsize(arsize),
    .m_axi_arburst(arburst), .m_axi_arvalid(arvalid), .m_axi_arready(arready),
    .m_axi_rid(rid), .m_axi_rdata(rdata), .m_axi_rresp(rresp), .m_axi_rlast(rlast), .m_axi_rvalid(rvalid),
    .m_axi_rready(rready),
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_rdata, .reg_ack,
    .scan_en(1'b0), .scan_in(40'd0), .scan_out
  );

  // AXI MEMORY WITH A FIXED LATENCY
  // R's first beat comes latency clk_fab cycles after AR, B latency cycles after the burst's last W beat.
  int latency = 20;
  longint fab_cycle = 0;
  typedef struct { int len; longint ready; } burst_t;
  burst_t ar_q [$];
  burst_t aw_q [$];
  longint b_q [$];
  int r_index = 0;
  int w_index = 0;
  int w_pending = 0;                  // W beats taken ahead of their AW
  int reads_out = 0;                  // read bursts between AR and last R
  int writes_out = 0;                 // write bursts between AW and B
  int max_reads_out = 0;
  int max_writes_out = 0;
  int max_both_out = 0;

  always @(posedge clk_fab) begin
    fab_cycle++;
    if (!rst_fab_n) begin
      ar_q.delete(); aw_q.delete(); b_q.delete();
      r_index = 0; w_index = 0; w_pending = 0; reads_out = 0; writes_out = 0;
      awready <= 1'b0; wready <= 1'b0; arready <= 1'b0; bvalid <= 1'b0; rvalid <= 1'b0;
    end else begin
      awready <= 1'b1; wready <= 1'b1; arready <= 1'b1;
      if (arvalid && arready) begin
        ar_q.push_back('{int'(arlen), fab_cycle + latency});
        reads_out++;
      end
      if (awvalid && awready) begin
        aw_q.push_back('{int'(awlen), 0});
        writes_out++;
      end
      if (wvalid && wready) w_pending++;
      while (aw_q.size() > 0 && w_pending > 0) begin
        w_pending--;
        if (w_index == aw_q[0].len) begin
          void'(aw_q.pop_front());
          b_q.push_back(fab_cycle + latency);
          w_index = 0;
        end else begin
          w_index++;
        end
      end
      if (bvalid && bready) writes_out--;
      if (!bvalid || bready) begin
        if (b_q.size() > 0 && b_q[0] <= fab_cycle) begin
          void'(b_q.pop_front());
          bvalid <= 1'b1;
        end else begin
          bvalid <= 1'b0;
        end
      end
      if (rvalid && rready) begin
        if (r_index == ar_q[0].len) begin
          void'(ar_q.pop_front());
          r_index = 0;
          reads_out--;
        end else begin
          r_index++;
        end
      end
      if (!rvalid || rready) begin
        if (ar_q.size() > 0 && ar_q[0].ready <= fab_cycle) begin
          rvalid <= 1'b1;
          rlast <= r_index == ar_q[0].len;
        end else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
        end
      end
      if (reads_out > max_reads_out) max_reads_out = reads_out;
      if (writes_out > max_writes_out) max_writes_out = writes_out;
      if (reads_out + writes_out > max_both_out) max_both_out = reads_out + writes_out;
    end
  end

  assign bid = '0;
  assign bresp = '0;
  assign rid = '0;
  assign rresp = '0;
  assign rdata = '0;

  // REGISTER HOST
  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] value);
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= addr;
    reg_wdata <= data;
    do @(posedge clk_reg); while (!reg_ack);
    value = reg_rdata;
    reg_req <= 1'b0;
    do @(posedge clk_reg); while (reg_ack);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    reg_access(1'b0, addr, 32'd0, value);
  endtask

  // PIXEL SOURCE, the four stripes in step
  // mode 0: frames of lines lines of width valid pixels and blank idle cycles, then vblank idle lines
  // mode 1: frames of one line of line_pixels valid pixels, no idle cycle
  int mode = -1;
  int width = 1920;
  int lines = 12;
  int blank = 120;
  int vblank = 2;
  int frame_limit = 0;
  int line_pixels = 16;
  int frames_sent = 0;
  bit source_done = 1'b0;

  task automatic pixel(bit valid, bit sol, bit sof);
    @(posedge clk_pix);
    vi_valid <= valid;
    vi_sol <= sol;
    vi_sof <= sof;
  endtask

  initial begin
    wait (mode >= 0);
    if (mode == 0) begin
      while (frames_sent < frame_limit) begin
        for (int l = 0; l < lines; l++) begin
          for (int c = 0; c < width; c++) pixel(1'b1, c == 0, c == 0 && l == 0);
          repeat (blank) pixel(1'b0, 1'b0, 1'b0);
        end
        repeat (vblank * (width + blank)) pixel(1'b0, 1'b0, 1'b0);
        frames_sent++;
      end
    end else begin
      forever begin
        int count;
        count = line_pixels;
        for (int c = 0; c < count; c++) pixel(1'b1, c == 0, c == 0);
        frames_sent++;
        if (mode != 1) break;
      end
    end
    pixel(1'b0, 1'b0, 1'b0);
    source_done = 1'b1;
  end

  // MONITORS
  longint pix_cycle = 0;
  int underruns [4];
  int sof_count [4];
  int apply_frame [4];
  longint take_commit_cycle [4];
  longint send_commit_cycle = 0;
  realtime send_commit_time = 0;
  realtime last_sof_time = 0;
  realtime sof_before_send = 0;
  realtime take_time [4];
  longint last_sof_cycle = 0;
  longint min_slack = 1 << 30;        // cycles from a half turning valid to the swap that needs it
  int max_event_count = 0;
  int min_up_credits = 99;
  int max_inflight = 0;
  longint valid_cycle [4][2];

  always @(posedge clk_pix) begin
    pix_cycle++;
    if (vi_valid && vi_sof) last_sof_cycle = pix_cycle;
    if (dut.u_regfile.send_commit) begin
      send_commit_time = $realtime;
      sof_before_send = last_sof_time;
    end
    if (vi_valid && vi_sof) last_sof_time = $realtime;
    if (dut.u_stream_seq.inflight_q > max_inflight) max_inflight = dut.u_stream_seq.inflight_q;
  end

`define STRIPE_MONITOR(S, P) \
  always @(posedge clk_pix) begin \
    if (P.u_pixel_in.valid_q && P.u_pixel_in.sof_q) sof_count[S]++; \
    if (P.u_pixel_in.apply_launch) apply_frame[S] = sof_count[S] + 1; \
    if (P.u_ctrl.take_commit) take_time[S] = $realtime; \
    if (mode >= 0 && P.u_ctrl.event_count_q > max_event_count) max_event_count = P.u_ctrl.event_count_q; \
    if (mode >= 0 && P.u_port_tx.credits_q < min_up_credits) min_up_credits = P.u_port_tx.credits_q; \
    if (P.bank_en_q && P.u_cbank.underrun) begin \
      underruns[S]++; \
      if (underruns[S] <= 3) $display("UNDERRUN stripe %0d row %0d at %0.1f ns, frame %0d", S, P.u_cbank.tag_row, \
                                      $realtime, frames_sent); \
    end \
    for (int h = 0; h < 2; h++) begin \
      if (P.bank_en_q && P.u_cbank.take_load_end && P.u_cbank.ld_open_q && !P.u_cbank.load_abandon \
          && P.u_cbank.load_complete && P.u_cbank.ld_half_q == 1'(h)) valid_cycle[S][h] = pix_cycle; \
    end \
    if (P.bank_en_q && P.u_cbank.tag_swap && !P.u_cbank.match_active && P.u_cbank.match_other && P.u_cbank.swapped_q) begin \
      if (pix_cycle - valid_cycle[S][!P.u_cbank.active_q] < min_slack) \
        min_slack = pix_cycle - valid_cycle[S][!P.u_cbank.active_q]; \
    end \
  end

  // job timeline of the sequencer, in ns
  bit trace_jobs = 1'b0;
  logic [3:0][2:0] job_state_last;
  always @(posedge clk_pix) begin
    if (trace_jobs) begin
      for (int s = 0; s < 4; s++) begin
        if (dut.u_stream_seq.job_state_q[s] != job_state_last[s])
          $display("JOB %0.1f stripe %0d state %0d inflight %0d", $realtime, s, dut.u_stream_seq.job_state_q[s],
                   dut.u_stream_seq.inflight_q);
        job_state_last[s] = dut.u_stream_seq.job_state_q[s];
      end
      if (dut.u_stripe0.u_cbank.tag_swap && dut.u_stripe0.bank_en_q)
        $display("SWAP %0.1f row %0d", $realtime, dut.u_stripe0.u_cbank.tag_row);
    end
  end

  `STRIPE_MONITOR(0, dut.u_stripe0)
  `STRIPE_MONITOR(1, dut.u_stripe1)
  `STRIPE_MONITOR(2, dut.u_stripe2)
  `STRIPE_MONITOR(3, dut.u_stripe3)

  // RUNS
  task automatic bring_up(int w, int l);
    logic [31:0] value;
    rst_pix_n = 1'b0; rst_fab_n = 1'b0; rst_reg_n = 1'b0;
    #400;
    rst_pix_n = 1'b1; rst_fab_n = 1'b1; rst_reg_n = 1'b1;
    reg_write(12'h008, w);
    reg_write(12'h00C, l);
    reg_write(12'h010, 32'h1000_0000);
    reg_write(12'h014, 32'd0);
    reg_write(12'h018, 2 * w * 8);
    reg_write(12'h01C, 2 * w);
    reg_write(12'h000, 32'd1);
    do reg_read(12'h004, value); while (value[9]);
  endtask

  initial begin
    string test;
    logic [31:0] value;
    int latency_ns;
    int low;
    int high;
    int late;
    int ns_late;
    for (int s = 0; s < 4; s++) begin
      underruns[s] = 0; sof_count[s] = 0; apply_frame[s] = 0;
    end
    if (!$value$plusargs("test=%s", test)) test = "latency";

    if (test == "latency") begin
      if (!$value$plusargs("latency_ns=%d", latency_ns)) latency_ns = 600;
      if (!$value$plusargs("frames=%d", frame_limit)) frame_limit = 3;
      latency = (latency_ns * 4 + 2) / 5;   // clk_fab cycles of 1.25 ns
      trace_jobs = $test$plusargs("trace");
      bring_up(1920, 12);
      mode = 0;
      wait (source_done);
      repeat (2000) @(posedge clk_pix);
      reg_read(12'h004, value);
      $display("RESULT latency %0d ns (%0d clk_fab): STATUS %h, underruns %0d %0d %0d %0d, min slack %0d clk_pix, most reads out %0d, writes out %0d, both %0d, inflight %0d",
               latency_ns, latency, value, underruns[0], underruns[1], underruns[2], underruns[3], min_slack,
               max_reads_out, max_writes_out, max_both_out, max_inflight);
      $display("RESULT event queue most %0d, up credits least %0d", max_event_count, min_up_credits);
      $finish;
    end

    // COMMIT SWEEP
    if (!$value$plusargs("low=%d", low)) low = 4;
    if (!$value$plusargs("high=%d", high)) high = 64;
    latency = 20;
    bring_up(64, 8);
    line_pixels = low;
    mode = 1;
    for (int l = low; l <= high; l++) begin
      late = 0;
      line_pixels = l;
      repeat (4 * l + 8) @(posedge clk_pix);
      for (int trial = 0; trial < 16; trial++) begin
        int first;
        int last;
        reg_write(12'h400, 32'h400 + trial);
        repeat ((trial * 7) % l) @(posedge clk_pix);
        reg_write(12'h000, 32'd3);
        do reg_read(12'h000, value); while (value[1]);
        first = apply_frame[0];
        last = apply_frame[0];
        for (int s = 1; s < 4; s++) begin
          if (apply_frame[s] < first) first = apply_frame[s];
          if (apply_frame[s] > last) last = apply_frame[s];
        end
        if (first != last) begin
          late++;
          $display("SPLIT L %0d trial %0d: frames %0d %0d %0d %0d, send %0d cycles after the last sof, takes +%0d +%0d +%0d +%0d",
                   l, trial, apply_frame[0], apply_frame[1], apply_frame[2], apply_frame[3],
                   $rtoi((send_commit_time - sof_before_send) / 0.909 + 0.5),
                   $rtoi((take_time[0] - send_commit_time) / 0.909 + 0.5), $rtoi((take_time[1] - send_commit_time) / 0.909 + 0.5),
                   $rtoi((take_time[2] - send_commit_time) / 0.909 + 0.5), $rtoi((take_time[3] - send_commit_time) / 0.909 + 0.5));
        end
      end
      $display("RESULT L %0d: %0d of 16 commits split across frames", l, late);
    end
    $display("RESULT event queue most %0d, up credits least %0d", max_event_count, min_up_credits);
    $finish;
  end

  initial begin
    #20ms;
    $display("WATCHDOG");
    $finish;
  end

endmodule
