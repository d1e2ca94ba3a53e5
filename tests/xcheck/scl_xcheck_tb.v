`timescale 1ns/1ps
// Four-state reset check of scl_top: no control output is unknown after the minimum reset.
module scl_xcheck_tb;

  // CLOCKS
  reg clk_pix = 1'b0;
  reg clk_fab = 1'b0;
  reg clk_reg = 1'b0;
  always #0.4545 clk_pix = ~clk_pix;
  always #0.625 clk_fab = ~clk_fab;
  always #10 clk_reg = ~clk_reg;

  // RESETS
  reg rst_pix_n = 1'b0;
  reg rst_fab_n = 1'b0;
  reg rst_reg_n = 1'b0;

  // IDLE INPUTS
  wire [35:0] rgb_idle = 36'd0;
  reg scan_en = 1'b0;
  reg [39:0] scan_in = 40'd0;

  // OUTPUTS
  wire vo0_valid, vo0_sol, vo0_sof;
  wire vo1_valid, vo1_sol, vo1_sof;
  wire vo2_valid, vo2_sol, vo2_sof;
  wire vo3_valid, vo3_sol, vo3_sof;
  wire [47:0] vo0_wrgb, vo1_wrgb, vo2_wrgb, vo3_wrgb;
  wire [3:0] m_axi_awid, m_axi_arid;
  wire [39:0] m_axi_awaddr, m_axi_araddr;
  wire [7:0] m_axi_awlen, m_axi_arlen;
  wire [2:0] m_axi_awsize, m_axi_arsize;
  wire [1:0] m_axi_awburst, m_axi_arburst;
  wire m_axi_awvalid, m_axi_wlast, m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready;
  wire [127:0] m_axi_wdata;
  wire [15:0] m_axi_wstrb;
  wire [31:0] reg_rdata;
  wire reg_ack;
  wire [39:0] scan_out;

  scl_top dut (
    .clk_pix(clk_pix), .clk_fab(clk_fab), .clk_reg(clk_reg),
    .rst_pix_n(rst_pix_n), .rst_fab_n(rst_fab_n), .rst_reg_n(rst_reg_n),
    .vi0_valid(1'b0), .vi0_sol(1'b0), .vi0_sof(1'b0), .vi0_rgb(rgb_idle),
    .vo0_valid(vo0_valid), .vo0_sol(vo0_sol), .vo0_sof(vo0_sof), .vo0_wrgb(vo0_wrgb),
    .vi1_valid(1'b0), .vi1_sol(1'b0), .vi1_sof(1'b0), .vi1_rgb(rgb_idle),
    .vo1_valid(vo1_valid), .vo1_sol(vo1_sol), .vo1_sof(vo1_sof), .vo1_wrgb(vo1_wrgb),
    .vi2_valid(1'b0), .vi2_sol(1'b0), .vi2_sof(1'b0), .vi2_rgb(rgb_idle),
    .vo2_valid(vo2_valid), .vo2_sol(vo2_sol), .vo2_sof(vo2_sof), .vo2_wrgb(vo2_wrgb),
    .vi3_valid(1'b0), .vi3_sol(1'b0), .vi3_sof(1'b0), .vi3_rgb(rgb_idle),
    .vo3_valid(vo3_valid), .vo3_sol(vo3_sol), .vo3_sof(vo3_sof), .vo3_wrgb(vo3_wrgb),
    .m_axi_awid(m_axi_awid), .m_axi_awaddr(m_axi_awaddr), .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize), .m_axi_awburst(m_axi_awburst), .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(1'b0),
    .m_axi_wdata(m_axi_wdata), .m_axi_wstrb(m_axi_wstrb), .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid), .m_axi_wready(1'b0),
    .m_axi_bid(4'd0), .m_axi_bresp(2'd0), .m_axi_bvalid(1'b0), .m_axi_bready(m_axi_bready),
    .m_axi_arid(m_axi_arid), .m_axi_araddr(m_axi_araddr), .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize), .m_axi_arburst(m_axi_arburst), .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(1'b0),
    .m_axi_rid(4'd0), .m_axi_rdata(128'd0), .m_axi_rresp(2'd0), .m_axi_rlast(1'b0),
    .m_axi_rvalid(1'b0), .m_axi_rready(m_axi_rready),
    .reg_req(1'b0), .reg_we(1'b0), .reg_addr(12'd0), .reg_wdata(32'd0),
    .reg_rdata(reg_rdata), .reg_ack(reg_ack),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // CONTROL OUTPUTS
  localparam integer CONTROLS = 19;
  wire [CONTROLS-1:0] control = {
    vo0_valid, vo0_sol, vo0_sof, vo1_valid, vo1_sol, vo1_sof,
    vo2_valid, vo2_sol, vo2_sof, vo3_valid, vo3_sol, vo3_sof,
    reg_ack,
    m_axi_awvalid, m_axi_wvalid, m_axi_wlast, m_axi_bready, m_axi_arvalid, m_axi_rready
  };
  reg [8*16-1:0] control_name [0:CONTROLS-1];
  initial begin
    control_name[18] = "vo0_valid";
    control_name[17] = "vo0_sol";
    control_name[16] = "vo0_sof";
    control_name[15] = "vo1_valid";
    control_name[14] = "vo1_sol";
    control_name[13] = "vo1_sof";
    control_name[12] = "vo2_valid";
    control_name[11] = "vo2_sol";
    control_name[10] = "vo2_sof";
    control_name[9] = "vo3_valid";
    control_name[8] = "vo3_sol";
    control_name[7] = "vo3_sof";
    control_name[6] = "reg_ack";
    control_name[5] = "m_axi_awvalid";
    control_name[4] = "m_axi_wvalid";
    control_name[3] = "m_axi_wlast";
    control_name[2] = "m_axi_bready";
    control_name[1] = "m_axi_arvalid";
    control_name[0] = "m_axi_rready";
  end

  // CHECK AFTER RESET
  // Sampled at every edge of every clock, so an output unknown for one cycle of any domain is caught. The scan
  // outputs are left out, because they are tied in RTL and driven by the chains only after stitching.
  reg checking = 1'b0;
  reg [CONTROLS-1:0] seen_unknown = {CONTROLS{1'b0}};
  integer samples = 0;
  integer i;

  always @(clk_pix or clk_fab or clk_reg) begin
    if (checking) begin
      samples = samples + 1;
      for (i = 0; i < CONTROLS; i = i + 1) begin
        if ((control[i] === 1'bx || control[i] === 1'bz) && !seen_unknown[i]) begin
          seen_unknown[i] = 1'b1;
          $display("XCHECK unknown %0s = %b at %0.3f ns", control_name[i], control[i], $realtime);
        end
      end
    end
  end

  // SEQUENCE
  integer unknown;
  initial begin
    // 16 clk_reg cycles, released between clock edges
    #320.2;
    rst_pix_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_reg_n = 1'b1;
    checking = 1'b1;
    #4000;
    checking = 1'b0;
    unknown = 0;
    for (i = 0; i < CONTROLS; i = i + 1) begin
      unknown = unknown + seen_unknown[i];
    end
    $display("XCHECK samples %0d unknown %0d", samples, unknown);
    $finish;
  end

endmodule
