// Small single-clock FIFO of flops.
module scl_top_queue #(
  parameter int WIDTH = 2,
  parameter int ABITS = 2
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  logic [WIDTH-1:0] entry_q [2**ABITS];
  logic [ABITS:0]   write_ptr_q;
  logic [ABITS:0]   read_ptr_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_ptr_q[ABITS-1:0]] <= push_data;
    end
  end

  assign head = entry_q[read_ptr_q[ABITS-1:0]];
  assign empty = write_ptr_q == read_ptr_q;
  assign full = (write_ptr_q[ABITS] != read_ptr_q[ABITS]) && (write_ptr_q[ABITS-1:0] == read_ptr_q[ABITS-1:0]);

endmodule
