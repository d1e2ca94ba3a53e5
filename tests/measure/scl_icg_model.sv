// Clock gate model for the measurement bench.
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic en_latch;
  always_latch if (!CLK) en_latch = ENA | SE;
  assign GCLK = CLK & en_latch;
endmodule
