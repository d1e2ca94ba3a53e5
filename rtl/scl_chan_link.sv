// Channel register stages between the top and one partition, both buses and their credits.
module scl_chan_link #(
  parameter int HOPS = 1      // stages per bus, the edge stage included
) (
  input  logic        clk,
  input  logic        rst,

  // top side
  input  logic        top_sd_valid,
  input  logic [1:0]  top_sd_kind,
  input  logic [31:0] top_sd_data,
  output logic        top_sd_credit,
  output logic        top_su_valid,
  output logic [1:0]  top_su_kind,
  output logic [31:0] top_su_data,
  input  logic        top_su_credit,

  // partition side
  output logic        part_sd_valid,
  output logic [1:0]  part_sd_kind,
  output logic [31:0] part_sd_data,
  input  logic        part_sd_credit,
  input  logic        part_su_valid,
  input  logic [1:0]  part_su_kind,
  input  logic [31:0] part_su_data,
  output logic        part_su_credit
);

  logic        sd_valid;
  logic [1:0]  sd_kind;
  logic [31:0] sd_data;
  logic        sd_credit;
  logic        su_valid;
  logic [1:0]  su_kind;
  logic [31:0] su_data;
  logic        su_credit;

  // DOWN BUS
  if (HOPS > 1) begin : g_down_hops
    scl_chan_pipe #(
      .STAGES(HOPS - 1)
    ) u_down_hops (
      .clk(clk),
      .rst(rst),
      .in_valid(top_sd_valid),
      .in_kind(top_sd_kind),
      .in_data(top_sd_data),
      .out_valid(sd_valid),
      .out_kind(sd_kind),
      .out_data(sd_data),
      .credit_in(sd_credit),
      .credit_out(top_sd_credit)
    );
  end else begin : g_down_direct
    assign sd_valid = top_sd_valid;
    assign sd_kind = top_sd_kind;
    assign sd_data = top_sd_data;
    assign top_sd_credit = sd_credit;
  end

  scl_chan_stage u_down_edge (
    .clk(clk),
    .rst(rst),
    .in_valid(sd_valid),
    .in_kind(sd_kind),
    .in_data(sd_data),
    .out_valid(part_sd_valid),
    .out_kind(part_sd_kind),
    .out_data(part_sd_data),
    .credit_in(part_sd_credit),
    .credit_out(sd_credit)
  );

  // UP BUS
  scl_chan_stage u_up_edge (
    .clk(clk),
    .rst(rst),
    .in_valid(part_su_valid),
    .in_kind(part_su_kind),
    .in_data(part_su_data),
    .out_valid(su_valid),
    .out_kind(su_kind),
    .out_data(su_data),
    .credit_in(su_credit),
    .credit_out(part_su_credit)
  );

  if (HOPS > 1) begin : g_up_hops
    scl_chan_pipe #(
      .STAGES(HOPS - 1)
    ) u_up_hops (
      .clk(clk),
      .rst(rst),
      .in_valid(su_valid),
      .in_kind(su_kind),
      .in_data(su_data),
      .out_valid(top_su_valid),
      .out_kind(top_su_kind),
      .out_data(top_su_data),
      .credit_in(top_su_credit),
      .credit_out(su_credit)
    );
  end else begin : g_up_direct
    assign top_su_valid = su_valid;
    assign top_su_kind = su_kind;
    assign top_su_data = su_data;
    assign su_credit = top_su_credit;
  end

endmodule
