module scl_top (clk_pix, vi_valid, vo_valid);
  input clk_pix;
  input vi_valid;
  output [3:0] vo_valid;
  wire own_qn;
  DFFHQNx1_ASAP7_75t_R own (.CLK(clk_pix), .D(vi_valid), .QN(own_qn));
  scl_stripe u_stripe0 (.clk_pix(clk_pix), .vi_valid(own_qn), .vo_valid(vo_valid[0]));
  scl_stripe u_stripe1 (.clk_pix(clk_pix), .vi_valid(own_qn), .vo_valid(vo_valid[1]));
  scl_stripe u_stripe2 (.clk_pix(clk_pix), .vi_valid(own_qn), .vo_valid(vo_valid[2]));
  scl_stripe u_stripe3 (.clk_pix(clk_pix), .vi_valid(own_qn), .vo_valid(vo_valid[3]));
endmodule
