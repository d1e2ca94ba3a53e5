// Two-clock 128-bit staging FIFO of two 128x64 register files side by side.
module scl_stage_fifo (
  // write side
  input  logic         wclk,
  input  logic         w_sync_clk,     // clock of the read pointer synchronizer
  input  logic         w_clear,        // pointer to zero
  input  logic         w_sync_clear,   // far pointer copy held at zero
  input  logic         w_push,
  input  logic [127:0] w_data,
  output logic [7:0]   w_ptr,
  output logic [7:0]   w_rptr,

  // read side
  input  logic         rclk,
  input  logic         r_sync_clk,     // clock of the write pointer synchronizer
  input  logic         r_clear,
  input  logic         r_sync_clear,
  input  logic         r_read,         // data follows one rclk cycle later
  output logic [7:0]   r_ptr,
  output logic [7:0]   r_wptr,
  output logic [127:0] r_data
);

  logic [7:0] w_gray;
  logic [7:0] r_gray;

  // POINTERS
  scl_stage_fifo_ptr #(
    .BITS(8)
  ) u_write_ptr (
    .clk(wclk),
    .clear(w_clear),
    .advance(w_push),
    .bin(w_ptr),
    .gray(w_gray)
  );

  scl_stage_fifo_ptr #(
    .BITS(8)
  ) u_read_ptr (
    .clk(rclk),
    .clear(r_clear),
    .advance(r_read),
    .bin(r_ptr),
    .gray(r_gray)
  );

  scl_stage_fifo_sync #(
    .BITS(8)
  ) u_write_ptr_sync (
    .clk(r_sync_clk),
    .clear(r_sync_clear),
    .gray_in(w_gray),
    .bin(r_wptr),
    .bin_next()
  );

  scl_stage_fifo_sync #(
    .BITS(8)
  ) u_read_ptr_sync (
    .clk(w_sync_clk),
    .clear(w_sync_clear),
    .gray_in(r_gray),
    .bin(w_rptr),
    .bin_next()
  );

  // MEMORY
  scl_sram_2c u_ram_lo (
    .wclk(wclk),
    .write(w_push),
    .waddr(w_ptr[6:0]),
    .wdata(w_data[63:0]),
    .rclk(rclk),
    .read(r_read),
    .raddr(r_ptr[6:0]),
    .rdata(r_data[63:0])
  );

  scl_sram_2c u_ram_hi (
    .wclk(wclk),
    .write(w_push),
    .waddr(w_ptr[6:0]),
    .wdata(w_data[127:64]),
    .rclk(rclk),
    .read(r_read),
    .raddr(r_ptr[6:0]),
    .rdata(r_data[127:64])
  );

endmodule
