// Fabric side of the reset handshake of the pix-fab crossings.
module scl_top_cross_fab (
  input  logic clk,
  input  logic port_rst,       // synchronized rst_fab_n
  input  logic rst,            // internal fabric reset
  input  logic stop_req,       // from the pixel side, asynchronous
  input  logic drained,        // nothing owed or outstanding on AXI
  output logic ack,
  output logic port_reset,     // tells the pixel side about a fabric reset
  output logic stop,
  output logic clear,
  output logic release_ok
);

  logic stop_req_sync;

  scl_sync #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_req_sync (
    .clk(clk),
    .rst(1'b0),
    .d(stop_req),
    .q(stop_req_sync)
  );

  always_ff @(posedge clk) begin
    if (!stop_req_sync) begin
      ack <= 1'b0;
    end else if (rst || drained) begin
      ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    port_reset <= port_rst;
  end

  assign stop = stop_req_sync | ack;
  assign clear = ack;
  assign release_ok = ack & ~stop_req_sync;

endmodule
