// Pixel-clock end of the register handshake; acknowledge and read data hold until the request falls.
module scl_top_reg_cdc (
  input  logic        clk,
  input  logic        cross_req,
  output logic        cross_ack,
  output logic [31:0] cross_rdata,
  output logic        pending,
  input  logic        done,
  input  logic [31:0] done_rdata
);

  logic req_sync;

  scl_sync #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_req_sync (
    .clk(clk),
    .rst(1'b0),
    .d(cross_req),
    .q(req_sync)
  );

  // The pixel reset does not touch these flops, so an acknowledge given before a pixel reset
  // stays with its data until clk_reg has taken it and lowered the request.
  always_ff @(posedge clk) begin
    if (!req_sync) begin
      cross_ack <= 1'b0;
    end else if (done) begin
      cross_ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      cross_rdata <= done_rdata;
    end
  end

  assign pending = req_sync & ~cross_ack;

endmodule
