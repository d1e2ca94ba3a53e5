module scl_stripe (clk_pix, vi_valid, vo_valid);
  input clk_pix;
  input vi_valid;
  output vo_valid;
  wire first_qn, sum;
  DFFHQNx1_ASAP7_75t_R first (.CLK(clk_pix), .D(vi_valid), .QN(first_qn));
  XOR2xp5_ASAP7_75t_R mix (.A(first_qn), .B(vi_valid), .Y(sum));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk_pix), .D(sum), .QN(vo_valid));
endmodule
