// Chain of channel register stages along a top channel.
module scl_chan_pipe #(
  parameter int STAGES = 1
) (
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

  logic [STAGES:0]       valid;
  logic [STAGES:0][1:0]  kind;
  logic [STAGES:0][31:0] data;
  logic [STAGES:0]       credit;

  assign valid[0] = in_valid;
  assign kind[0] = in_kind;
  assign data[0] = in_data;
  assign credit[STAGES] = credit_in;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    scl_chan_stage u_stage (
      .clk(clk),
      .rst(rst),
      .in_valid(valid[i]),
      .in_kind(kind[i]),
      .in_data(data[i]),
      .out_valid(valid[i+1]),
      .out_kind(kind[i+1]),
      .out_data(data[i+1]),
      .credit_in(credit[i+1]),
      .credit_out(credit[i])
    );
  end

  assign out_valid = valid[STAGES];
  assign out_kind = kind[STAGES];
  assign out_data = data[STAGES];
  assign credit_out = credit[0];

endmodule
