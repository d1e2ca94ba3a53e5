`timescale 1ns/1ps
// Scan shift of the stitched netlist: random bits in at every chain, each output recorded every cycle.
module scl_scan_tb;

`ifdef SCAN_TOP
  localparam integer CHAINS = 40;
`else
  localparam integer CHAINS = 8;
`endif

  // SHIFT CLOCK, 100 MHz on every clock port
  reg shift_clk = 1'b0;
  always #5 shift_clk = ~shift_clk;

  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  scl_top dut (
    .clk_pix(shift_clk), .clk_fab(shift_clk), .clk_reg(shift_clk),
    .rst_pix_n(1'b1), .rst_fab_n(1'b1), .rst_reg_n(1'b1),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`else
  scl_stripe dut (
    .clk_pix(shift_clk), .rst_pix_n(1'b1),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`endif

  // SHIFT
  // Inputs change and outputs are sampled on the falling edge, away from the shifting edge.
  integer cycles;
  integer cycle;
  integer seed;
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 64;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge shift_clk);
      scan_in = {$random(seed), $random(seed)};
      $display("SCAN %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SCAN done");
    $finish;
  end

endmodule
