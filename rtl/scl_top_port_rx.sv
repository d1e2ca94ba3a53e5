// Up stripe port receiver of the top; every beat is taken the cycle after it arrives.
module scl_top_port_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic        su_valid,
  input  logic [1:0]  su_kind,
  input  logic [31:0] su_data,
  output logic        su_credit,
  output logic        beat_valid,
  output logic [1:0]  beat_kind,
  output logic [31:0] beat_data
);

  // Every sink takes its beat in the cycle after arrival (grants reserve staging room, events
  // and replies are never refused), so the 16-entry buffer reduces to this register and the
  // credit goes back as the beat is taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      su_credit <= 1'b0;
    end else begin
      beat_valid <= su_valid;
      su_credit <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (su_valid) begin
      beat_kind <= su_kind;
      beat_data <= su_data;
    end
  end

endmodule
