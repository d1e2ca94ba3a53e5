// Small two-clock FIFO of flops with Gray pointers.
module scl_cmd_fifo #(
  parameter int WIDTH = 4,
  parameter int ABITS = 2
) (
  // write side
  input  logic             wclk,
  input  logic             w_sync_clk,     // clock of the read pointer synchronizer
  input  logic             w_clear,
  input  logic             w_sync_clear,
  input  logic             w_push,
  input  logic [WIDTH-1:0] w_data,
  output logic [ABITS:0]   w_ptr,
  output logic [ABITS:0]   w_rptr,

  // read side
  input  logic             rclk,
  input  logic             r_sync_clk,     // clock of the write pointer synchronizer
  input  logic             r_clear,
  input  logic             r_sync_clear,
  input  logic             r_pop,
  output logic [ABITS:0]   r_ptr,
  output logic [ABITS:0]   r_wptr,
  output logic [ABITS:0]   r_wptr_next,    // r_wptr after the next edge
  output logic [WIDTH-1:0] r_data
);

  logic [WIDTH-1:0] entry_q [2**ABITS];
  logic [ABITS:0]   w_gray;
  logic [ABITS:0]   r_gray;

  // POINTERS
  scl_stage_fifo_ptr #(
    .BITS(ABITS + 1)
  ) u_write_ptr (
    .clk(wclk),
    .clear(w_clear),
    .advance(w_push),
    .bin(w_ptr),
    .gray(w_gray)
  );

  scl_stage_fifo_ptr #(
    .BITS(ABITS + 1)
  ) u_read_ptr (
    .clk(rclk),
    .clear(r_clear),
    .advance(r_pop),
    .bin(r_ptr),
    .gray(r_gray)
  );

  scl_stage_fifo_sync #(
    .BITS(ABITS + 1)
  ) u_write_ptr_sync (
    .clk(r_sync_clk),
    .clear(r_sync_clear),
    .gray_in(w_gray),
    .bin(r_wptr),
    .bin_next(r_wptr_next)
  );

  scl_stage_fifo_sync #(
    .BITS(ABITS + 1)
  ) u_read_ptr_sync (
    .clk(w_sync_clk),
    .clear(w_sync_clear),
    .gray_in(r_gray),
    .bin(w_rptr),
    .bin_next()
  );

  // ENTRIES
  // An entry is read in the far clock only after its pointer has crossed, so it is stable then.
  always_ff @(posedge wclk) begin
    if (w_push) begin
      entry_q[w_ptr[ABITS-1:0]] <= w_data;
    end
  end

  assign r_data = entry_q[r_ptr[ABITS-1:0]];

endmodule
