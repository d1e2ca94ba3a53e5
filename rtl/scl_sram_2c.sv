// Two-clock 128x64 staging memory, one write port and one read port.
module scl_sram_2c (
  input  logic        wclk,
  input  logic        write,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        read,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_128x64 u_ram (
    .wclk(wclk),
    .wen_in(write),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in({64{1'b1}}),
    .rclk(rclk),
    .ren_in(read),
    .raddr_in(raddr),
    .rdata_out(rdata)
  );

endmodule
