// One channel register stage of a stripe port: the bus one way, its credit the other.
module scl_chan_stage (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [1:0]  in_kind,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [1:0]  out_kind,
  output logic [31:0] out_data,
  input  logic        credit_in,
  output logic        credit_out
);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      credit_out <= 1'b0;
    end else begin
      out_valid <= in_valid;
      credit_out <= credit_in;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_kind <= in_kind;
      out_data <= in_data;
    end
  end

endmodule
