// Constrained decomposition of one linear RGB pixel into white and color drive.
module scl_decomp (
  input  logic        clk,
  input  logic [35:0] rgb,        // pixel in R1
  input  logic [11:0] coeff_r,    // CR, CG, CB (Q2.10)
  input  logic [11:0] coeff_g,
  input  logic [11:0] coeff_b,
  input  logic [11:0] kw_r,       // k for the residue, at most 2048
  input  logic [11:0] kw_g,
  input  logic [11:0] kw_b,
  input  logic [11:0] kd_r,       // k for the transfer, at most 2048
  input  logic [11:0] kd_g,
  input  logic [11:0] kd_b,
  input  logic [11:0] tol,
  input  logic [1:0]  mode,       // cell mode of the pixel in R8
  output logic [47:0] wrgb        // result in R12
);

  localparam logic [1:0] MODE_WHITE = 2'd1;
  localparam logic [1:0] MODE_COLOR = 2'd2;

  // Partial products of a 12x12 product plus an addend, reduced to a sum and
  // a carry vector (Wallace, 13 rows to 2); the final add is the next stage.
  function automatic logic [47:0] compress(input logic [11:0] a, input logic [11:0] b,
                                           input logic [23:0] addend);
    logic [12:0][23:0] rows;
    logic [8:0][23:0]  level1;
    logic [5:0][23:0]  level2;
    logic [3:0][23:0]  level3;
    logic [2:0][23:0]  level4;
    logic [23:0]       sum;
    logic [23:0]       carry;
    for (int i = 0; i < 12; i++) begin
      rows[i] = b[i] ? ({12'd0, a} << i) : 24'd0;
    end
    rows[12] = addend;
    for (int g = 0; g < 4; g++) begin
      level1[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
      level1[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
    end
    level1[8] = rows[12];
    for (int g = 0; g < 3; g++) begin
      level2[2*g] = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
      level2[2*g+1] = ((level1[3*g] & level1[3*g+1]) | (level1[3*g] & level1[3*g+2]) | (level1[3*g+1] & level1[3*g+2])) << 1;
    end
    for (int g = 0; g < 2; g++) begin
      level3[2*g] = level2[3*g] ^ level2[3*g+1] ^ level2[3*g+2];
      level3[2*g+1] = ((level2[3*g] & level2[3*g+1]) | (level2[3*g] & level2[3*g+2]) | (level2[3*g+1] & level2[3*g+2])) << 1;
    end
    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
    level4[2] = level3[3];
    sum = level4[0] ^ level4[1] ^ level4[2];
    carry = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
    return {carry, sum};
  endfunction

  // The same for a k of at most 2048: k[11] is set only when k[10:0] is zero, so rows 10
  // and 11 share one row and the tree reduces 12 rows to 2.
  function automatic logic [47:0] compress_k(input logic [11:0] a, input logic [11:0] k,
                                             input logic [23:0] addend);
    logic [11:0][23:0] rows;
    logic [7:0][23:0]  level1;
    logic [5:0][23:0]  level2;
    logic [3:0][23:0]  level3;
    logic [2:0][23:0]  level4;
    logic [23:0]       sum;
    logic [23:0]       carry;
    for (int i = 0; i < 10; i++) begin
      rows[i] = k[i] ? ({12'd0, a} << i) : 24'd0;
    end
    rows[10] = (k[10] ? ({12'd0, a} << 10) : 24'd0) | (k[11] ? ({12'd0, a} << 11) : 24'd0);
    rows[11] = addend;
    for (int g = 0; g < 4; g++) begin
      level1[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
      level1[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
    end
    for (int g = 0; g < 2; g++) begin
      level2[2*g] = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
      level2[2*g+1] = ((level1[3*g] & level1[3*g+1]) | (level1[3*g] & level1[3*g+2]) | (level1[3*g+1] & level1[3*g+2])) << 1;
    end
    level2[4] = level1[6];
    level2[5] = level1[7];
    for (int g = 0; g < 2; g++) begin
      level3[2*g] = level2[3*g] ^ level2[3*g+1] ^ level2[3*g+2];
      level3[2*g+1] = ((level2[3*g] & level2[3*g+1]) | (level2[3*g] & level2[3*g+2]) | (level2[3*g+1] & level2[3*g+2])) << 1;
    end
    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
    level4[2] = level3[3];
    sum = level4[0] ^ level4[1] ^ level4[2];
    carry = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
    return {carry, sum};
  endfunction

  // LEVEL 1, PARTIAL PRODUCTS (R2)
  logic [2:0][11:0] color;
  logic [2:0][11:0] coeff;
  logic [2:0][23:0] l1_sum_q;
  logic [2:0][23:0] l1_carry_q;
  logic [2:0][11:0] r2_color_q;

  assign color = rgb;
  assign coeff = {coeff_r, coeff_g, coeff_b};

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      {l1_carry_q[c], l1_sum_q[c]} <= compress(color[c], coeff[c], 24'd512);
    end
    r2_color_q <= color;
  end

  // LEVEL 1, WHITE PER CHANNEL (R3)
  // Delay stages named _n_q hold the inverted value. The kit's flops have only a QN output,
  // so a hop that inverts needs no inverter cell.
  logic [2:0][23:0] l1_total;
  logic [2:0][11:0] white_c_q;
  logic [2:0][11:0] r3_color_n_q;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      l1_total[c] = l1_sum_q[c] + l1_carry_q[c];
    end
  end

  always_ff @(posedge clk) begin
    logic [13:0] scaled;
    for (int c = 0; c < 3; c++) begin
      scaled = 14'(l1_total[c] >> 10);
      if (scaled[13:12] != 2'd0) begin
        white_c_q[c] <= 12'hFFF;
      end else begin
        white_c_q[c] <= scaled[11:0];
      end
    end
    r3_color_n_q <= ~r2_color_q;
  end

  // LEVEL 1, WHITE (R4)
  logic        wrg_le;
  logic        wrb_le;
  logic        wgb_le;
  logic [11:0] r4_white_q;
  logic [2:0][11:0] r4_color_q;

  assign wrg_le = white_c_q[2] <= white_c_q[1];
  assign wrb_le = white_c_q[2] <= white_c_q[0];
  assign wgb_le = white_c_q[1] <= white_c_q[0];

  always_ff @(posedge clk) begin
    if (wrg_le && wrb_le) begin
      r4_white_q <= white_c_q[2];
    end else if (wgb_le) begin
      r4_white_q <= white_c_q[1];
    end else begin
      r4_white_q <= white_c_q[0];
    end
    r4_color_q <= ~r3_color_n_q;
  end

  // LEVEL 2, PARTIAL PRODUCTS (R5)
  logic [2:0][11:0] kw;
  logic [2:0][23:0] l2_sum_q;
  logic [2:0][23:0] l2_carry_q;
  logic [11:0] r5_white_n_q;
  logic [2:0][11:0] r5_color_n_q;

  assign kw = {kw_r, kw_g, kw_b};

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      {l2_carry_q[c], l2_sum_q[c]} <= compress_k(r4_white_q, kw[c], 24'd1024);
    end
    r5_white_n_q <= ~r4_white_q;
    r5_color_n_q <= ~r4_color_q;
  end

  // LEVEL 2, WHITE SHARE PER CHANNEL (R6)
  logic [2:0][23:0] l2_total;
  logic [2:0][11:0] share_q;
  logic [11:0] r6_white_q;
  logic [2:0][11:0] r6_color_q;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      l2_total[c] = l2_sum_q[c] + l2_carry_q[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      share_q[c] <= 12'(l2_total[c] >> 11);
    end
    r6_white_q <= ~r5_white_n_q;
    r6_color_q <= ~r5_color_n_q;
  end

  // LEVEL 2, COLOR RESIDUE (R7)
  logic [2:0][12:0] residue_diff;
  logic [2:0][11:0] r7_residue_q;
  logic [11:0] r7_white_n_q;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      residue_diff[c] = {1'b0, r6_color_q[c]} - {1'b0, share_q[c]};
    end
  end

  always_ff @(posedge clk) begin
    logic [12:0] diff;
    for (int c = 0; c < 3; c++) begin
      diff = residue_diff[c];
      if (diff[12]) begin
        r7_residue_q[c] <= 12'd0;
      end else begin
        r7_residue_q[c] <= diff[11:0];
      end
    end
    r7_white_n_q <= ~r6_white_q;
  end

  // LEVEL 3, RESIDUE EXTREMES (R8)
  logic        xrg_le;
  logic        xrb_le;
  logic        xgb_le;
  logic [11:0] r8_max_q;
  logic [11:0] r8_min_q;
  logic [11:0] r8_white_q;
  logic [2:0][11:0] r8_residue_n_q;

  assign xrg_le = r7_residue_q[2] <= r7_residue_q[1];
  assign xrb_le = r7_residue_q[2] <= r7_residue_q[0];
  assign xgb_le = r7_residue_q[1] <= r7_residue_q[0];

  always_ff @(posedge clk) begin
    if (xrg_le && xrb_le) begin
      r8_min_q <= r7_residue_q[2];
    end else if (xgb_le) begin
      r8_min_q <= r7_residue_q[1];
    end else begin
      r8_min_q <= r7_residue_q[0];
    end
    if (!xrg_le && !xrb_le) begin
      r8_max_q <= r7_residue_q[2];
    end else if (!xgb_le) begin
      r8_max_q <= r7_residue_q[1];
    end else begin
      r8_max_q <= r7_residue_q[0];
    end
    r8_white_q <= ~r7_white_n_q;
    r8_residue_n_q <= ~r7_residue_q;
  end

  // LEVEL 3, TRANSFER AMOUNT (R9)
  logic [11:0] room_color;
  logic [11:0] room_white;
  logic [11:0] white_spare;
  logic        to_color_a;
  logic        to_color_b;
  logic        to_color_c;
  logic        to_white_a;
  logic        to_white_b;
  logic        to_white_c;
  logic [11:0] to_color;
  logic [11:0] to_white;
  logic [11:0] r9_delta_q;
  logic        r9_white_mode_q;
  logic [11:0] r9_white_n_q;
  logic [2:0][11:0] r9_residue_q;

  assign room_color = ~r8_max_q;
  assign room_white = r8_min_q;
  assign white_spare = ~r8_white_q;

  assign to_color_a = r8_white_q <= tol;
  assign to_color_b = r8_white_q <= room_color;
  assign to_color_c = tol <= room_color;
  assign to_white_a = white_spare <= tol;
  assign to_white_b = white_spare <= room_white;
  assign to_white_c = tol <= room_white;

  always_comb begin
    if (to_color_a && to_color_b) begin
      to_color = r8_white_q;
    end else if (to_color_c) begin
      to_color = tol;
    end else begin
      to_color = room_color;
    end
    if (to_white_a && to_white_b) begin
      to_white = white_spare;
    end else if (to_white_c) begin
      to_white = tol;
    end else begin
      to_white = room_white;
    end
  end

  always_ff @(posedge clk) begin
    case (mode)
      MODE_WHITE: r9_delta_q <= to_color;
      MODE_COLOR: r9_delta_q <= to_white;
      default:    r9_delta_q <= 12'd0;
    endcase
    r9_white_mode_q <= mode == MODE_WHITE;
    r9_white_n_q <= ~r8_white_q;
    r9_residue_q <= ~r8_residue_n_q;
  end

  // LEVEL 3, TRANSFER PARTIAL PRODUCTS AND WHITE (R10)
  logic [2:0][11:0] kd;
  logic [2:0][23:0] l3_sum_q;
  logic [2:0][23:0] l3_carry_q;
  logic        r10_white_mode_q;
  logic [11:0] r10_white_out_q;
  logic [2:0][11:0] r10_residue_n_q;

  assign kd = {kd_r, kd_g, kd_b};

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      {l3_carry_q[c], l3_sum_q[c]} <= compress_k(r9_delta_q, kd[c], 24'd1024);
    end
    r10_white_mode_q <= r9_white_mode_q;
    r10_white_out_q <= ~r9_white_n_q + (r9_delta_q ^ {12{r9_white_mode_q}}) + 12'(r9_white_mode_q);
    r10_residue_n_q <= ~r9_residue_q;
  end

  // LEVEL 3, TRANSFER PER CHANNEL (R11)
  logic [2:0][23:0] l3_total;
  logic [2:0][11:0] moved_q;
  logic        r11_white_mode_q;
  logic [11:0] r11_white_out_n_q;
  logic [2:0][11:0] r11_residue_q;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      l3_total[c] = l3_sum_q[c] + l3_carry_q[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      moved_q[c] <= 12'(l3_total[c] >> 11);
    end
    r11_white_mode_q <= r10_white_mode_q;
    r11_white_out_n_q <= ~r10_white_out_q;
    r11_residue_q <= ~r10_residue_n_q;
  end

  // LEVEL 3, RESULT (R12)
  // One adder serves both directions: bit 12 is the overflow of an add or the borrow of a subtract.
  logic [2:0][11:0] color_out;

  always_comb begin
    logic [12:0] moved;
    logic [12:0] result;
    for (int c = 0; c < 3; c++) begin
      moved = r11_white_mode_q ? {1'b0, moved_q[c]} : ~{1'b0, moved_q[c]};
      result = {1'b0, r11_residue_q[c]} + moved + 13'(!r11_white_mode_q);
      if (!result[12]) begin
        color_out[c] = result[11:0];
      end else if (r11_white_mode_q) begin
        color_out[c] = 12'hFFF;
      end else begin
        color_out[c] = 12'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    wrgb <= {~r11_white_out_n_q, color_out};
  end

endmodule
