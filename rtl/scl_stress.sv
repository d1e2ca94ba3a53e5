// Piecewise-linear drive-to-stress curves and the per-cell line sums of the four emitters.
module scl_stress (
  input  logic                               clk,
  input  logic                               rst,
  input  logic [47:0]                        drive,   // R12: W, R, G, B
  input  logic [scl_pkg::EMITTERS-1:0][scl_pkg::SEGMENTS-1:0][29:0] curves,
  input  logic                               track,   // pixel in R16
  input  logic                               first,
  output logic [scl_pkg::EMITTERS-1:0][11:0] sums     // R17, emitter 0 is W
);

  import scl_pkg::*;

  // Partial products of a 12x8 product plus an addend, reduced to a sum and a carry vector.
  function automatic logic [41:0] compress(input logic [11:0] a, input logic [7:0] b, input logic [20:0] addend);
    logic [8:0][20:0] rows;
    logic [5:0][20:0] level1;
    logic [3:0][20:0] level2;
    logic [2:0][20:0] level3;
    logic [20:0]      sum;
    logic [20:0]      carry;
    for (int i = 0; i < 8; i++) begin
      rows[i] = b[i] ? ({9'd0, a} << i) : 21'd0;
    end
    rows[8] = addend;
    for (int g = 0; g < 3; g++) begin
      level1[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
      level1[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
    end
    for (int g = 0; g < 2; g++) begin
      level2[2*g] = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
      level2[2*g+1] = ((level1[3*g] & level1[3*g+1]) | (level1[3*g] & level1[3*g+2]) | (level1[3*g+1] & level1[3*g+2])) << 1;
    end
    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
    level3[2] = level2[3];
    sum = level3[0] ^ level3[1] ^ level3[2];
    carry = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
    return {carry, sum};
  endfunction

  for (genvar e = 0; e < EMITTERS; e++) begin : g_emitter

    // SEGMENT SEARCH (R13)
    logic [11:0]         x;
    logic [SEGMENTS-1:0] above;
    logic [SEGMENTS-1:0] pick;
    logic [29:0]         segment;
    logic [SEGMENTS-1:0][29:0] emitter_curves;
    logic [11:0]         s1_drive_q;
    logic [29:0]         s1_segment_q;
    logic                s1_hit_q;

    assign x = drive[(EMITTERS-1-e)*12 +: 12];

    assign emitter_curves = curves[e];

    always_comb begin
      logic        higher;
      logic [29:0] entry;
      higher = 1'b0;
      segment = '0;
      for (int i = SEGMENTS - 1; i >= 0; i--) begin
        entry = emitter_curves[i];
        above[i] = entry[11:0] <= x;
        pick[i] = above[i] && !higher;
        higher = higher || above[i];
        segment = segment | (pick[i] ? entry : 30'd0);
      end
    end

    always_ff @(posedge clk) begin
      s1_drive_q <= x;
      s1_segment_q <= segment;
      s1_hit_q <= above != '0;
    end

    // OFFSET INTO THE SEGMENT (R14)
    // Slope, base and hit are held inverted here, so the hop needs no inverter after the QN-only flops.
    logic [11:0] s2_offset_q;
    logic [7:0]  s2_slope_n_q;
    logic [9:0]  s2_base_n_q;
    logic        s2_hit_n_q;

    always_ff @(posedge clk) begin
      s2_offset_q <= s1_drive_q - s1_segment_q[11:0];
      s2_slope_n_q <= ~s1_segment_q[29:22];
      s2_base_n_q <= ~s1_segment_q[21:12];
      s2_hit_n_q <= !s1_hit_q;
    end

    // SLOPE PARTIAL PRODUCTS (R15)
    logic [20:0] s3_sum_q;
    logic [20:0] s3_carry_q;
    logic        s3_hit_q;

    always_ff @(posedge clk) begin
      {s3_carry_q, s3_sum_q} <= compress(s2_offset_q, ~s2_slope_n_q, {7'd0, ~s2_base_n_q, 4'd0});
      s3_hit_q <= !s2_hit_n_q;
    end

    // PIXEL STRESS (R16)
    // The base is added before the shift as base*16, which keeps the floor exact.
    logic [16:0] s4_total;
    logic [9:0]  stress_q;

    assign s4_total = 17'((s3_sum_q + s3_carry_q) >> 4);

    always_ff @(posedge clk) begin
      if (!s3_hit_q) begin
        stress_q <= 10'd0;
      end else if (s4_total[16:10] != 7'd0) begin
        stress_q <= 10'h3FF;
      end else begin
        stress_q <= s4_total[9:0];
      end
    end

    // CELL SUM (R17)
    always_ff @(posedge clk) begin
      if (rst || track) begin
        sums[e] <= rst ? 12'd0 : (first ? 12'd0 : sums[e]) + {2'd0, stress_q};
      end
    end

  end

endmodule
