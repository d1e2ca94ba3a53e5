// Pixel output register.
module scl_pixel_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        valid,            // pixel in R12
  input  logic        sol,
  input  logic        sof,
  input  logic [47:0] wrgb,
  output logic        vo_valid,
  output logic        vo_sol,
  output logic        vo_sof,
  output logic [47:0] vo_wrgb
);

  always_ff @(posedge clk) begin
    if (rst) begin
      vo_valid <= 1'b0;
      vo_sol <= 1'b0;
      vo_sof <= 1'b0;
      vo_wrgb <= '0;
    end else begin
      vo_valid <= valid;
      vo_sol <= valid && sol;
      vo_sof <= valid && sof;
      vo_wrgb <= valid ? wrgb : 48'd0;
    end
  end

endmodule
