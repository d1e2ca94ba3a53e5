// Gray pointer brought into the far clock and converted back to binary.
module scl_stage_fifo_sync #(
  parameter int BITS = 8
) (
  input  logic            clk,
  input  logic            clear,
  input  logic [BITS-1:0] gray_in,
  output logic [BITS-1:0] bin,
  output logic [BITS-1:0] bin_next
);

  logic [BITS-1:0] gray_sync;

  for (genvar i = 0; i < BITS; i++) begin : g_bit
    scl_sync #(
      .STAGES(2),
      .RESET_VALUE(1'b0)
    ) u_sync (
      .clk(clk),
      .rst(clear),
      .d(gray_in[i]),
      .q(gray_sync[i])
    );
  end

  // GRAY TO BINARY
  always_comb begin
    bin_next[BITS-1] = gray_sync[BITS-1];
    for (int i = BITS - 2; i >= 0; i--) begin
      bin_next[i] = bin_next[i+1] ^ gray_sync[i];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      bin <= '0;
    end else begin
      bin <= bin_next;
    end
  end

endmodule
