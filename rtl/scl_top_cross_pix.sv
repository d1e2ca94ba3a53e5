// Pixel side of the reset handshake that freezes, drains and clears the pix-fab crossings.
module scl_top_cross_pix (
  input  logic clk,
  input  logic port_rst,       // synchronized rst_pix_n
  input  logic far_reset,      // fabric port reset, asynchronous
  input  logic far_ack,        // fabric side drained and cleared, asynchronous
  output logic stop_req,
  output logic down,           // crossings frozen or cleared
  output logic clear,          // pixel-side pointers to zero
  output logic release_ok
);

  logic far_reset_sync;
  logic far_ack_sync;

  scl_sync #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_reset_sync (
    .clk(clk),
    .rst(1'b0),
    .d(far_reset),
    .q(far_reset_sync)
  );

  scl_sync #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_ack_sync (
    .clk(clk),
    .rst(1'b0),
    .d(far_ack),
    .q(far_ack_sync)
  );

  // STOP REQUEST
  always_ff @(posedge clk) begin
    if (port_rst || far_reset_sync) begin
      stop_req <= 1'b1;
    end else if (far_ack_sync) begin
      stop_req <= 1'b0;
    end
  end

  assign down = stop_req | far_ack_sync;
  assign clear = far_ack_sync;
  assign release_ok = ~stop_req & ~far_ack_sync;

endmodule
