// Top level of the static color limiter: four stripe partitions, row streaming, AXI4 master and registers.
module scl_top
  import scl_pkg::*;
(
  input  logic         clk_pix,
  input  logic         clk_fab,
  input  logic         clk_reg,
  input  logic         rst_pix_n,
  input  logic         rst_fab_n,
  input  logic         rst_reg_n,

  input  logic         vi0_valid,
  input  logic         vi0_sol,
  input  logic         vi0_sof,
  input  logic [35:0]  vi0_rgb,
  output logic         vo0_valid,
  output logic         vo0_sol,
  output logic         vo0_sof,
  output logic [47:0]  vo0_wrgb,

  input  logic         vi1_valid,
  input  logic         vi1_sol,
  input  logic         vi1_sof,
  input  logic [35:0]  vi1_rgb,
  output logic         vo1_valid,
  output logic         vo1_sol,
  output logic         vo1_sof,
  output logic [47:0]  vo1_wrgb,

  input  logic         vi2_valid,
  input  logic         vi2_sol,
  input  logic         vi2_sof,
  input  logic [35:0]  vi2_rgb,
  output logic         vo2_valid,
  output logic         vo2_sol,
  output logic         vo2_sof,
  output logic [47:0]  vo2_wrgb,

  input  logic         vi3_valid,
  input  logic         vi3_sol,
  input  logic         vi3_sof,
  input  logic [35:0]  vi3_rgb,
  output logic         vo3_valid,
  output logic         vo3_sol,
  output logic         vo3_sof,
  output logic [47:0]  vo3_wrgb,

  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,

  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  localparam int CMD_ABITS = 2;    // command FIFO, 4 entries
  localparam int CPL_ABITS = 4;    // completion FIFO, 16 entries, also the commands in flight
  localparam int DESC_ABITS = 3;   // read bursts waiting to drain

  // clocks and resets
  logic                clk_always;
  logic                clk_stream;
  logic                clk_cfg;
  logic                clk_axi;
  logic                always_en_q;
  logic                stream_en_q;
  logic                cfg_en_q;
  logic                axi_en_q;
  logic                rst_reg;
  logic                rst_pix;
  logic                rst_fab;
  logic                reg_port_rst;
  logic                pix_port_rst;
  logic                fab_port_rst;
  logic                pix_release;
  logic                fab_release;

  // pix-fab crossing reset handshake
  logic                cross_stop_req;
  logic                cross_ack;
  logic                fab_port_reset;
  logic                pix_down;
  logic                pix_clear;
  logic                fab_stop;
  logic                fab_clear;
  logic                fab_drained;
  logic                fab_sync_clear;

  // register crossing
  logic                cross_req;
  logic                cross_we;
  logic [9:0]          cross_addr;
  logic [31:0]         cross_wdata;
  logic                cross_reg_ack;
  logic [31:0]         cross_rdata;
  logic                reg_ack_sync;
  logic                acc_pending;
  logic                acc_done;
  logic [31:0]         acc_rdata;

  // register file
  logic [3:0]          preg_valid;
  logic                preg_write;
  logic [7:0]          preg_offset;
  logic [31:0]         preg_wdata;
  logic [3:0]          preg_done;
  logic [3:0]          pctrl_valid;
  logic [31:0]         pctrl_data;
  logic [3:0]          pctrl_take;
  logic                seq_start;
  logic                seq_enabled;
  logic                seq_idle;
  logic                read_error;
  logic                write_error;
  logic [10:0]         act_width;
  logic [11:0]         act_last_row;
  logic [31:0]         act_base;
  logic [23:0]         act_row_stride;
  logic [23:0]         act_stripe_stride;
  logic                regfile_busy;
  logic                cfg_wake;

  // stripe ports at the top
  logic [3:0]          seq_ctrl_valid;
  logic [3:0][31:0]    seq_ctrl_data;
  logic [3:0]          seq_ctrl_take;
  logic [3:0]          cell_valid;
  logic [31:0]         cell_data;
  logic [3:0]          cell_take;
  logic [3:0]          up_valid;
  logic [3:0][1:0]     up_kind;
  logic [3:0][31:0]    up_data;
  logic [3:0]          top_sd_valid;
  logic [3:0][1:0]     top_sd_kind;
  logic [3:0][31:0]    top_sd_data;
  logic [3:0]          top_sd_credit;
  logic [3:0]          top_su_valid;
  logic [3:0][1:0]     top_su_kind;
  logic [3:0][31:0]    top_su_data;
  logic [3:0]          top_su_credit;

  // stripe ports at the partitions
  logic [3:0]          part_sd_valid;
  logic [3:0][1:0]     part_sd_kind;
  logic [3:0][31:0]    part_sd_data;
  logic [3:0]          part_sd_credit;
  logic [3:0]          part_su_valid;
  logic [3:0][1:0]     part_su_kind;
  logic [3:0][31:0]    part_su_data;
  logic [3:0]          part_su_credit;

  // AXI and register handshakes before the reset gating
  logic                awvalid;
  logic                wvalid;
  logic                bready;
  logic                arvalid;
  logic                rready;
  logic                reg_ack_q;

  // staging and command FIFOs
  logic                wfifo_push;
  logic [127:0]        wfifo_wdata;
  logic [7:0]          wfifo_pix_ptr;
  logic [7:0]          wfifo_pix_rptr;
  logic                wfifo_read;
  logic [7:0]          wfifo_fab_ptr;
  logic [7:0]          wfifo_fab_wptr;
  logic [127:0]        wfifo_rdata;
  logic                rfifo_push;
  logic [127:0]        rfifo_wdata;
  logic [7:0]          rfifo_fab_ptr;
  logic [7:0]          rfifo_fab_rptr;
  logic                rfifo_read;
  logic [7:0]          rfifo_pix_ptr;
  logic [7:0]          rfifo_pix_wptr;
  logic [127:0]        rfifo_rdata;
  logic                cmd_push;
  logic [36:0]         cmd_wdata;
  logic [CMD_ABITS:0]  cmd_pix_ptr;
  logic [CMD_ABITS:0]  cmd_pix_rptr;
  logic                cmd_pop;
  logic [CMD_ABITS:0]  cmd_fab_ptr;
  logic [CMD_ABITS:0]  cmd_fab_wptr;
  logic [CMD_ABITS:0]  cmd_fab_wptr_next;
  logic                cmd_valid;
  logic                cmd_arriving;
  logic [36:0]         cmd_rdata;
  logic                cpl_push;
  logic [1:0]          cpl_wdata;
  logic [CPL_ABITS:0]  cpl_fab_ptr;
  logic [CPL_ABITS:0]  cpl_fab_rptr;
  logic                cpl_pop;
  logic [CPL_ABITS:0]  cpl_pix_ptr;
  logic [CPL_ABITS:0]  cpl_pix_wptr;
  logic [1:0]          cpl_rdata;

  // CLOCK GATES
  // The always-on branch also has a gate, so that every clk_pix branch of the top starts with
  // one gate like the partitions. Its enable takes reset straight from the pin, because the
  // enable register behind it could not otherwise see reset after a power-up with the gate shut.
  scl_icg u_gate_always (
    .clk(clk_pix),
    .enable(~rst_pix_n | always_en_q),
    .scan_en(scan_en),
    .gated_clk(clk_always)
  );

  scl_icg u_gate_stream (
    .clk(clk_pix),
    .enable(stream_en_q),
    .scan_en(scan_en),
    .gated_clk(clk_stream)
  );

  scl_icg u_gate_cfg (
    .clk(clk_pix),
    .enable(cfg_en_q),
    .scan_en(scan_en),
    .gated_clk(clk_cfg)
  );

  // The AXI master and the fabric sides of the FIFOs run on clk_axi. The reset synchronizer, the
  // crossing handshake, the pointer synchronizers and this gate's enable stay on clk_fab itself.
  scl_icg u_gate_axi (
    .clk(clk_fab),
    .enable(axi_en_q),
    .scan_en(scan_en),
    .gated_clk(clk_axi)
  );

  // Reset sets the always-on enable and nothing clears it. It is written as a hold, not a constant, so that
  // synthesis keeps the gate's enable live: the timer passes no clock edge through a gate whose enable is tied.
  always_ff @(posedge clk_always) begin
    always_en_q <= always_en_q | rst_pix;
  end

  always_ff @(posedge clk_always) begin
    if (rst_pix) begin
      stream_en_q <= 1'b1;
      cfg_en_q <= 1'b1;
    end else begin
      stream_en_q <= pix_down || acc_pending || regfile_busy || !seq_idle || top_su_valid != 4'd0;
      cfg_en_q <= acc_pending || cfg_wake;
    end
  end

  // The master is left unclocked only while its state cannot change: nothing owed or outstanding on
  // AXI, no command in the FIFO or in its last synchronizer stage, and no stop or reset.
  assign cmd_valid = cmd_fab_wptr != cmd_fab_ptr;
  assign cmd_arriving = cmd_fab_wptr_next != cmd_fab_ptr;

  always_ff @(posedge clk_fab) begin
    if (fab_port_rst || rst_fab) begin
      axi_en_q <= 1'b1;
    end else begin
      axi_en_q <= fab_stop || !fab_drained || cmd_valid || cmd_arriving;
    end
  end

  // RESETS
  scl_rst_sync u_rst_reg (
    .clk(clk_reg),
    .rst_n(rst_reg_n),
    .release_ok(!reg_ack_sync),
    .port_rst(reg_port_rst),
    .rst(rst_reg)
  );

  scl_rst_sync u_rst_pix (
    .clk(clk_always),
    .rst_n(rst_pix_n),
    .release_ok(pix_release),
    .port_rst(pix_port_rst),
    .rst(rst_pix)
  );

  scl_rst_sync u_rst_fab (
    .clk(clk_fab),
    .rst_n(rst_fab_n),
    .release_ok(fab_release),
    .port_rst(fab_port_rst),
    .rst(rst_fab)
  );

  scl_top_cross_pix u_cross_pix (
    .clk(clk_always),
    .port_rst(pix_port_rst),
    .far_reset(fab_port_reset),
    .far_ack(cross_ack),
    .stop_req(cross_stop_req),
    .down(pix_down),
    .clear(pix_clear),
    .release_ok(pix_release)
  );

  scl_top_cross_fab u_cross_fab (
    .clk(clk_fab),
    .port_rst(fab_port_rst),
    .rst(rst_fab),
    .stop_req(cross_stop_req),
    .drained(fab_drained),
    .ack(cross_ack),
    .port_reset(fab_port_reset),
    .stop(fab_stop),
    .clear(fab_clear),
    .release_ok(fab_release)
  );

  assign fab_sync_clear = fab_stop || rst_fab;

  // REGISTER PORT
  scl_reg_if u_reg_if (
    .clk(clk_reg),
    .rst(rst_reg),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack_q),
    .cross_req(cross_req),
    .cross_we(cross_we),
    .cross_addr(cross_addr),
    .cross_wdata(cross_wdata),
    .cross_ack(cross_reg_ack),
    .cross_rdata(cross_rdata),
    .cross_ack_sync(reg_ack_sync)
  );

  scl_top_reg_cdc u_reg_cdc (
    .clk(clk_always),
    .cross_req(cross_req),
    .cross_ack(cross_reg_ack),
    .cross_rdata(cross_rdata),
    .pending(acc_pending),
    .done(acc_done),
    .done_rdata(acc_rdata)
  );

  scl_regfile u_regfile (
    .clk(clk_stream),
    .cfg_clk(clk_cfg),
    .rst(rst_pix),
    .acc_pending(acc_pending),
    .acc_we(cross_we),
    .acc_addr(cross_addr),
    .acc_wdata(cross_wdata),
    .acc_done(acc_done),
    .acc_rdata(acc_rdata),
    .preg_valid(preg_valid),
    .preg_write(preg_write),
    .preg_offset(preg_offset),
    .preg_wdata(preg_wdata),
    .preg_done(preg_done),
    .pctrl_valid(pctrl_valid),
    .pctrl_data(pctrl_data),
    .pctrl_take(pctrl_take),
    .up_valid(up_valid),
    .up_kind(up_kind),
    .up_data(up_data),
    .seq_start(seq_start),
    .seq_enabled(seq_enabled),
    .seq_idle(seq_idle),
    .read_error(read_error),
    .write_error(write_error),
    .act_width(act_width),
    .act_last_row(act_last_row),
    .act_base(act_base),
    .act_row_stride(act_row_stride),
    .act_stripe_stride(act_stripe_stride),
    .busy(regfile_busy),
    .cfg_wake(cfg_wake)
  );

  // STREAM SEQUENCER
  scl_stream_seq #(
    .CMD_ABITS(CMD_ABITS),
    .CPL_ABITS(CPL_ABITS),
    .DESC_ABITS(DESC_ABITS)
  ) u_stream_seq (
    .clk(clk_stream),
    .rst(rst_pix),
    .cross_down(pix_down),
    .cross_clear(pix_clear),
    .width(act_width),
    .last_row(act_last_row),
    .base(act_base),
    .row_stride(act_row_stride),
    .stripe_stride(act_stripe_stride),
    .start(seq_start),
    .enabled(seq_enabled),
    .idle(seq_idle),
    .read_error(read_error),
    .write_error(write_error),
    .up_valid(up_valid),
    .up_kind(up_kind),
    .up_data(up_data),
    .ctrl_valid(seq_ctrl_valid),
    .ctrl_data(seq_ctrl_data),
    .ctrl_take(seq_ctrl_take),
    .cell_valid(cell_valid),
    .cell_data(cell_data),
    .cell_take(cell_take),
    .wfifo_push(wfifo_push),
    .wfifo_data(wfifo_wdata),
    .wfifo_ptr(wfifo_pix_ptr),
    .wfifo_rptr(wfifo_pix_rptr),
    .rfifo_read(rfifo_read),
    .rfifo_ptr(rfifo_pix_ptr),
    .rfifo_wptr(rfifo_pix_wptr),
    .rfifo_data(rfifo_rdata),
    .cmd_push(cmd_push),
    .cmd_data(cmd_wdata),
    .cmd_ptr(cmd_pix_ptr),
    .cmd_rptr(cmd_pix_rptr),
    .cpl_pop(cpl_pop),
    .cpl_ptr(cpl_pix_ptr),
    .cpl_wptr(cpl_pix_wptr),
    .cpl_data(cpl_rdata)
  );

  // STAGING AND COMMAND FIFOS
  scl_stage_fifo u_write_fifo (
    .wclk(clk_stream),
    .w_sync_clk(clk_stream),
    .w_clear(pix_clear),
    .w_sync_clear(pix_down),
    .w_push(wfifo_push),
    .w_data(wfifo_wdata),
    .w_ptr(wfifo_pix_ptr),
    .w_rptr(wfifo_pix_rptr),
    .rclk(clk_axi),
    .r_sync_clk(clk_fab),
    .r_clear(fab_clear),
    .r_sync_clear(fab_sync_clear),
    .r_read(wfifo_read),
    .r_ptr(wfifo_fab_ptr),
    .r_wptr(wfifo_fab_wptr),
    .r_data(wfifo_rdata)
  );

  scl_stage_fifo u_read_fifo (
    .wclk(clk_axi),
    .w_sync_clk(clk_fab),
    .w_clear(fab_clear),
    .w_sync_clear(fab_sync_clear),
    .w_push(rfifo_push),
    .w_data(rfifo_wdata),
    .w_ptr(rfifo_fab_ptr),
    .w_rptr(rfifo_fab_rptr),
    .rclk(clk_stream),
    .r_sync_clk(clk_stream),
    .r_clear(pix_clear),
    .r_sync_clear(pix_down),
    .r_read(rfifo_read),
    .r_ptr(rfifo_pix_ptr),
    .r_wptr(rfifo_pix_wptr),
    .r_data(rfifo_rdata)
  );

  scl_cmd_fifo #(
    .WIDTH(37),
    .ABITS(CMD_ABITS)
  ) u_cmd_fifo (
    .wclk(clk_stream),
    .w_sync_clk(clk_stream),
    .w_clear(pix_clear),
    .w_sync_clear(pix_down),
    .w_push(cmd_push),
    .w_data(cmd_wdata),
    .w_ptr(cmd_pix_ptr),
    .w_rptr(cmd_pix_rptr),
    .rclk(clk_axi),
    .r_sync_clk(clk_fab),
    .r_clear(fab_clear),
    .r_sync_clear(fab_sync_clear),
    .r_pop(cmd_pop),
    .r_ptr(cmd_fab_ptr),
    .r_wptr(cmd_fab_wptr),
    .r_wptr_next(cmd_fab_wptr_next),
    .r_data(cmd_rdata)
  );

  scl_cmd_fifo #(
    .WIDTH(2),
    .ABITS(CPL_ABITS)
  ) u_cpl_fifo (
    .wclk(clk_axi),
    .w_sync_clk(clk_fab),
    .w_clear(fab_clear),
    .w_sync_clear(fab_sync_clear),
    .w_push(cpl_push),
    .w_data(cpl_wdata),
    .w_ptr(cpl_fab_ptr),
    .w_rptr(cpl_fab_rptr),
    .rclk(clk_stream),
    .r_sync_clk(clk_stream),
    .r_clear(pix_clear),
    .r_sync_clear(pix_down),
    .r_pop(cpl_pop),
    .r_ptr(cpl_pix_ptr),
    .r_wptr(cpl_pix_wptr),
    .r_wptr_next(),
    .r_data(cpl_rdata)
  );

  // AXI4 MASTER
  scl_axi_master u_axi_master (
    .clk(clk_axi),
    .rst(rst_fab),
    .stop(fab_stop),
    .clear(fab_clear),
    .drained(fab_drained),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_rdata),
    .cmd_pop(cmd_pop),
    .wfifo_read(wfifo_read),
    .wfifo_wptr(wfifo_fab_wptr),
    .wfifo_data(wfifo_rdata),
    .rfifo_push(rfifo_push),
    .rfifo_data(rfifo_wdata),
    .cpl_push(cpl_push),
    .cpl_data(cpl_wdata),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awvalid(awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(bready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arvalid(arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(rready)
  );

  // PORT HANDSHAKES IN RESET
  // The port resets gate the handshake outputs directly, so no transfer is offered or accepted
  // from the first instant of a reset, before the synchronized reset reaches the flops.
  assign m_axi_awvalid = awvalid & rst_fab_n;
  assign m_axi_wvalid = wvalid & rst_fab_n;
  assign m_axi_bready = bready & rst_fab_n;
  assign m_axi_arvalid = arvalid & rst_fab_n;
  assign m_axi_rready = rready & rst_fab_n;
  assign reg_ack = reg_ack_q & rst_reg_n;

  // STRIPE 0
  scl_top_port_tx u_port_tx0 (
    .clk(clk_always),
    .rst(rst_pix),
    .rf_ctrl_valid(pctrl_valid[0]),
    .rf_ctrl_data(pctrl_data),
    .rf_ctrl_take(pctrl_take[0]),
    .seq_ctrl_valid(seq_ctrl_valid[0]),
    .seq_ctrl_data(seq_ctrl_data[0]),
    .seq_ctrl_take(seq_ctrl_take[0]),
    .reg_valid(preg_valid[0]),
    .reg_write(preg_write),
    .reg_offset(preg_offset),
    .reg_wdata(preg_wdata),
    .reg_done(preg_done[0]),
    .cell_valid(cell_valid[0]),
    .cell_data(cell_data),
    .cell_take(cell_take[0]),
    .sd_valid(top_sd_valid[0]),
    .sd_kind(top_sd_kind[0]),
    .sd_data(top_sd_data[0]),
    .sd_credit(top_sd_credit[0])
  );

  scl_top_port_rx u_port_rx0 (
    .clk(clk_always),
    .rst(rst_pix),
    .su_valid(top_su_valid[0]),
    .su_kind(top_su_kind[0]),
    .su_data(top_su_data[0]),
    .su_credit(top_su_credit[0]),
    .beat_valid(up_valid[0]),
    .beat_kind(up_kind[0]),
    .beat_data(up_data[0])
  );

  scl_chan_link #(
    .HOPS(stripe_hops(0))
  ) u_link0 (
    .clk(clk_always),
    .rst(rst_pix),
    .top_sd_valid(top_sd_valid[0]),
    .top_sd_kind(top_sd_kind[0]),
    .top_sd_data(top_sd_data[0]),
    .top_sd_credit(top_sd_credit[0]),
    .top_su_valid(top_su_valid[0]),
    .top_su_kind(top_su_kind[0]),
    .top_su_data(top_su_data[0]),
    .top_su_credit(top_su_credit[0]),
    .part_sd_valid(part_sd_valid[0]),
    .part_sd_kind(part_sd_kind[0]),
    .part_sd_data(part_sd_data[0]),
    .part_sd_credit(part_sd_credit[0]),
    .part_su_valid(part_su_valid[0]),
    .part_su_kind(part_su_kind[0]),
    .part_su_data(part_su_data[0]),
    .part_su_credit(part_su_credit[0])
  );

  scl_stripe u_stripe0 (
    .clk_pix(clk_pix),
    .rst_pix_n(~rst_pix),
    .vi_valid(vi0_valid),
    .vi_sol(vi0_sol),
    .vi_sof(vi0_sof),
    .vi_rgb(vi0_rgb),
    .vo_valid(vo0_valid),
    .vo_sol(vo0_sol),
    .vo_sof(vo0_sof),
    .vo_wrgb(vo0_wrgb),
    .sd_valid(part_sd_valid[0]),
    .sd_kind(part_sd_kind[0]),
    .sd_data(part_sd_data[0]),
    .sd_credit(part_sd_credit[0]),
    .su_valid(part_su_valid[0]),
    .su_kind(part_su_kind[0]),
    .su_data(part_su_data[0]),
    .su_credit(part_su_credit[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0])
  );

  // STRIPE 1
  scl_top_port_tx u_port_tx1 (
    .clk(clk_always),
    .rst(rst_pix),
    .rf_ctrl_valid(pctrl_valid[1]),
    .rf_ctrl_data(pctrl_data),
    .rf_ctrl_take(pctrl_take[1]),
    .seq_ctrl_valid(seq_ctrl_valid[1]),
    .seq_ctrl_data(seq_ctrl_data[1]),
    .seq_ctrl_take(seq_ctrl_take[1]),
    .reg_valid(preg_valid[1]),
    .reg_write(preg_write),
    .reg_offset(preg_offset),
    .reg_wdata(preg_wdata),
    .reg_done(preg_done[1]),
    .cell_valid(cell_valid[1]),
    .cell_data(cell_data),
    .cell_take(cell_take[1]),
    .sd_valid(top_sd_valid[1]),
    .sd_kind(top_sd_kind[1]),
    .sd_data(top_sd_data[1]),
    .sd_credit(top_sd_credit[1])
  );

  scl_top_port_rx u_port_rx1 (
    .clk(clk_always),
    .rst(rst_pix),
    .su_valid(top_su_valid[1]),
    .su_kind(top_su_kind[1]),
    .su_data(top_su_data[1]),
    .su_credit(top_su_credit[1]),
    .beat_valid(up_valid[1]),
    .beat_kind(up_kind[1]),
    .beat_data(up_data[1])
  );

  scl_chan_link #(
    .HOPS(stripe_hops(1))
  ) u_link1 (
    .clk(clk_always),
    .rst(rst_pix),
    .top_sd_valid(top_sd_valid[1]),
    .top_sd_kind(top_sd_kind[1]),
    .top_sd_data(top_sd_data[1]),
    .top_sd_credit(top_sd_credit[1]),
    .top_su_valid(top_su_valid[1]),
    .top_su_kind(top_su_kind[1]),
    .top_su_data(top_su_data[1]),
    .top_su_credit(top_su_credit[1]),
    .part_sd_valid(part_sd_valid[1]),
    .part_sd_kind(part_sd_kind[1]),
    .part_sd_data(part_sd_data[1]),
    .part_sd_credit(part_sd_credit[1]),
    .part_su_valid(part_su_valid[1]),
    .part_su_kind(part_su_kind[1]),
    .part_su_data(part_su_data[1]),
    .part_su_credit(part_su_credit[1])
  );

  scl_stripe u_stripe1 (
    .clk_pix(clk_pix),
    .rst_pix_n(~rst_pix),
    .vi_valid(vi1_valid),
    .vi_sol(vi1_sol),
    .vi_sof(vi1_sof),
    .vi_rgb(vi1_rgb),
    .vo_valid(vo1_valid),
    .vo_sol(vo1_sol),
    .vo_sof(vo1_sof),
    .vo_wrgb(vo1_wrgb),
    .sd_valid(part_sd_valid[1]),
    .sd_kind(part_sd_kind[1]),
    .sd_data(part_sd_data[1]),
    .sd_credit(part_sd_credit[1]),
    .su_valid(part_su_valid[1]),
    .su_kind(part_su_kind[1]),
    .su_data(part_su_data[1]),
    .su_credit(part_su_credit[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8])
  );

  // STRIPE 2
  scl_top_port_tx u_port_tx2 (
    .clk(clk_always),
    .rst(rst_pix),
    .rf_ctrl_valid(pctrl_valid[2]),
    .rf_ctrl_data(pctrl_data),
    .rf_ctrl_take(pctrl_take[2]),
    .seq_ctrl_valid(seq_ctrl_valid[2]),
    .seq_ctrl_data(seq_ctrl_data[2]),
    .seq_ctrl_take(seq_ctrl_take[2]),
    .reg_valid(preg_valid[2]),
    .reg_write(preg_write),
    .reg_offset(preg_offset),
    .reg_wdata(preg_wdata),
    .reg_done(preg_done[2]),
    .cell_valid(cell_valid[2]),
    .cell_data(cell_data),
    .cell_take(cell_take[2]),
    .sd_valid(top_sd_valid[2]),
    .sd_kind(top_sd_kind[2]),
    .sd_data(top_sd_data[2]),
    .sd_credit(top_sd_credit[2])
  );

  scl_top_port_rx u_port_rx2 (
    .clk(clk_always),
    .rst(rst_pix),
    .su_valid(top_su_valid[2]),
    .su_kind(top_su_kind[2]),
    .su_data(top_su_data[2]),
    .su_credit(top_su_credit[2]),
    .beat_valid(up_valid[2]),
    .beat_kind(up_kind[2]),
    .beat_data(up_data[2])
  );

  scl_chan_link #(
    .HOPS(stripe_hops(2))
  ) u_link2 (
    .clk(clk_always),
    .rst(rst_pix),
    .top_sd_valid(top_sd_valid[2]),
    .top_sd_kind(top_sd_kind[2]),
    .top_sd_data(top_sd_data[2]),
    .top_sd_credit(top_sd_credit[2]),
    .top_su_valid(top_su_valid[2]),
    .top_su_kind(top_su_kind[2]),
    .top_su_data(top_su_data[2]),
    .top_su_credit(top_su_credit[2]),
    .part_sd_valid(part_sd_valid[2]),
    .part_sd_kind(part_sd_kind[2]),
    .part_sd_data(part_sd_data[2]),
    .part_sd_credit(part_sd_credit[2]),
    .part_su_valid(part_su_valid[2]),
    .part_su_kind(part_su_kind[2]),
    .part_su_data(part_su_data[2]),
    .part_su_credit(part_su_credit[2])
  );

  scl_stripe u_stripe2 (
    .clk_pix(clk_pix),
    .rst_pix_n(~rst_pix),
    .vi_valid(vi2_valid),
    .vi_sol(vi2_sol),
    .vi_sof(vi2_sof),
    .vi_rgb(vi2_rgb),
    .vo_valid(vo2_valid),
    .vo_sol(vo2_sol),
    .vo_sof(vo2_sof),
    .vo_wrgb(vo2_wrgb),
    .sd_valid(part_sd_valid[2]),
    .sd_kind(part_sd_kind[2]),
    .sd_data(part_sd_data[2]),
    .sd_credit(part_sd_credit[2]),
    .su_valid(part_su_valid[2]),
    .su_kind(part_su_kind[2]),
    .su_data(part_su_data[2]),
    .su_credit(part_su_credit[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16])
  );

  // STRIPE 3
  scl_top_port_tx u_port_tx3 (
    .clk(clk_always),
    .rst(rst_pix),
    .rf_ctrl_valid(pctrl_valid[3]),
    .rf_ctrl_data(pctrl_data),
    .rf_ctrl_take(pctrl_take[3]),
    .seq_ctrl_valid(seq_ctrl_valid[3]),
    .seq_ctrl_data(seq_ctrl_data[3]),
    .seq_ctrl_take(seq_ctrl_take[3]),
    .reg_valid(preg_valid[3]),
    .reg_write(preg_write),
    .reg_offset(preg_offset),
    .reg_wdata(preg_wdata),
    .reg_done(preg_done[3]),
    .cell_valid(cell_valid[3]),
    .cell_data(cell_data),
    .cell_take(cell_take[3]),
    .sd_valid(top_sd_valid[3]),
    .sd_kind(top_sd_kind[3]),
    .sd_data(top_sd_data[3]),
    .sd_credit(top_sd_credit[3])
  );

  scl_top_port_rx u_port_rx3 (
    .clk(clk_always),
    .rst(rst_pix),
    .su_valid(top_su_valid[3]),
    .su_kind(top_su_kind[3]),
    .su_data(top_su_data[3]),
    .su_credit(top_su_credit[3]),
    .beat_valid(up_valid[3]),
    .beat_kind(up_kind[3]),
    .beat_data(up_data[3])
  );

  scl_chan_link #(
    .HOPS(stripe_hops(3))
  ) u_link3 (
    .clk(clk_always),
    .rst(rst_pix),
    .top_sd_valid(top_sd_valid[3]),
    .top_sd_kind(top_sd_kind[3]),
    .top_sd_data(top_sd_data[3]),
    .top_sd_credit(top_sd_credit[3]),
    .top_su_valid(top_su_valid[3]),
    .top_su_kind(top_su_kind[3]),
    .top_su_data(top_su_data[3]),
    .top_su_credit(top_su_credit[3]),
    .part_sd_valid(part_sd_valid[3]),
    .part_sd_kind(part_sd_kind[3]),
    .part_sd_data(part_sd_data[3]),
    .part_sd_credit(part_sd_credit[3]),
    .part_su_valid(part_su_valid[3]),
    .part_su_kind(part_su_kind[3]),
    .part_su_data(part_su_data[3]),
    .part_su_credit(part_su_credit[3])
  );

  scl_stripe u_stripe3 (
    .clk_pix(clk_pix),
    .rst_pix_n(~rst_pix),
    .vi_valid(vi3_valid),
    .vi_sol(vi3_sol),
    .vi_sof(vi3_sof),
    .vi_rgb(vi3_rgb),
    .vo_valid(vo3_valid),
    .vo_sol(vo3_sol),
    .vo_sof(vo3_sof),
    .vo_wrgb(vo3_wrgb),
    .sd_valid(part_sd_valid[3]),
    .sd_kind(part_sd_kind[3]),
    .sd_data(part_sd_data[3]),
    .sd_credit(part_sd_credit[3]),
    .su_valid(part_su_valid[3]),
    .su_kind(part_su_kind[3]),
    .su_data(part_su_data[3]),
    .su_credit(part_su_credit[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24])
  );

  // SCAN
  // The top's own chains (bits 32 to 39) are stitched after placement.
  assign scan_out[39:32] = 8'd0;

endmodule
