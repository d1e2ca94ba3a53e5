// Stripe port sender: credit counter and output register.
module scl_port_tx (
  input  logic        clk,
  input  logic        rst,
  input  logic        beat_valid,
  input  logic [1:0]  beat_kind,
  input  logic [31:0] beat_data,
  output logic        beat_ready,
  output logic        out_valid,
  output logic [1:0]  out_kind,
  output logic [31:0] out_data,
  input  logic        credit
);

  import scl_pkg::*;

  localparam int COUNT_BITS = $clog2(PORT_CREDITS) + 1;

  logic                  credit_q;
  logic [COUNT_BITS-1:0] credits_q;
  logic                  send;

  assign beat_ready = credits_q != '0;
  assign send = beat_valid && beat_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 1'b0;
      credits_q <= COUNT_BITS'(PORT_CREDITS);
      out_valid <= 1'b0;
    end else begin
      credit_q <= credit;
      credits_q <= credits_q - COUNT_BITS'(send) + COUNT_BITS'(credit_q);
      out_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || send) begin
      out_kind <= rst ? 2'd0 : beat_kind;
      out_data <= rst ? 32'd0 : beat_data;
    end
  end

endmodule
