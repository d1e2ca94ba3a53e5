// Stand-in top whose register acknowledge has no reset, so it stays unknown.
module scl_top (
  input clk_pix, clk_fab, clk_reg, rst_pix_n, rst_fab_n, rst_reg_n,
  input vi0_valid, vi0_sol, vi0_sof, input [35:0] vi0_rgb,
  output vo0_valid, vo0_sol, vo0_sof, output [47:0] vo0_wrgb,
  input vi1_valid, vi1_sol, vi1_sof, input [35:0] vi1_rgb,
  output vo1_valid, vo1_sol, vo1_sof, output [47:0] vo1_wrgb,
  input vi2_valid, vi2_sol, vi2_sof, input [35:0] vi2_rgb,
  output vo2_valid, vo2_sol, vo2_sof, output [47:0] vo2_wrgb,
  input vi3_valid, vi3_sol, vi3_sof, input [35:0] vi3_rgb,
  output vo3_valid, vo3_sol, vo3_sof, output [47:0] vo3_wrgb,
  output [3:0] m_axi_awid, output [39:0] m_axi_awaddr, output [7:0] m_axi_awlen, output [2:0] m_axi_awsize,
  output [1:0] m_axi_awburst, output m_axi_awvalid, input m_axi_awready,
  output [127:0] m_axi_wdata, output [15:0] m_axi_wstrb, output m_axi_wlast, output m_axi_wvalid,
  input m_axi_wready,
  input [3:0] m_axi_bid, input [1:0] m_axi_bresp, input m_axi_bvalid, output m_axi_bready,
  output [3:0] m_axi_arid, output [39:0] m_axi_araddr, output [7:0] m_axi_arlen, output [2:0] m_axi_arsize,
  output [1:0] m_axi_arburst, output m_axi_arvalid, input m_axi_arready,
  input [3:0] m_axi_rid, input [127:0] m_axi_rdata, input [1:0] m_axi_rresp, input m_axi_rlast,
  input m_axi_rvalid, output m_axi_rready,
  input reg_req, reg_we, input [11:0] reg_addr, input [31:0] reg_wdata, output [31:0] reg_rdata,
  output reg_ack,
  input scan_en, input [39:0] scan_in, output [39:0] scan_out
);
  reg ack_q;
  always @(posedge clk_reg) ack_q <= reg_req | ack_q;
  assign reg_ack = ack_q;
  assign {vo0_valid, vo0_sol, vo0_sof, vo1_valid, vo1_sol, vo1_sof} = 6'd0;
  assign {vo2_valid, vo2_sol, vo2_sof, vo3_valid, vo3_sol, vo3_sof} = 6'd0;
  assign {vo0_wrgb, vo1_wrgb, vo2_wrgb, vo3_wrgb} = 192'd0;
  assign {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awvalid} = 58'd0;
  assign {m_axi_wdata, m_axi_wstrb, m_axi_wlast, m_axi_wvalid, m_axi_bready} = 147'd0;
  assign {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arvalid} = 58'd0;
  assign m_axi_rready = 1'b0;
  assign reg_rdata = 32'd0;
  assign scan_out = 40'd0;
endmodule
