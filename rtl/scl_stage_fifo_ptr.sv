// Binary and Gray copies of one two-clock FIFO pointer.
module scl_stage_fifo_ptr #(
  parameter int BITS = 8
) (
  input  logic            clk,
  input  logic            clear,
  input  logic            advance,
  output logic [BITS-1:0] bin,
  output logic [BITS-1:0] gray
);

  logic [BITS-1:0] bin_next;

  assign bin_next = bin + 1'b1;

  always_ff @(posedge clk) begin
    if (clear) begin
      bin <= '0;
      gray <= '0;
    end else if (advance) begin
      bin <= bin_next;
      gray <= bin_next ^ (bin_next >> 1);
    end
  end

endmodule
