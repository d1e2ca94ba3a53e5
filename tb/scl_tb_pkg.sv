package scl_tb_pkg;

  import scl_pkg::*;

  // TYPES
  typedef struct packed {
    logic [2:0][11:0] c;                       // CR, CG, CB
    logic [2:0][11:0] k;                       // KR, KG, KB
    logic [15:0] thresh;
    logic [11:0] tol;
    logic [3:0][15:0] leak;                    // W, R, G, B
    logic [3:0][15:0][11:0] bp;
    logic [3:0][15:0][9:0] base;
    logic [3:0][15:0][7:0] slope;
  } coeff_t;

  typedef struct packed {
    logic [10:0] width;
    logic [12:0] lines;
    logic [39:0] base;
    logic [31:0] row_stride;
    logic [31:0] stripe_stride;
  } raster_t;

  typedef struct packed {
    logic valid;
    logic sol;
    logic sof;
    logic [35:0] rgb;
  } pixel_t;

  // VERDICT BOOKKEEPING
  int error_count = 0;
  string first_error = "";
  int max_printed = 60;

  function automatic void fail(string message);
    if (error_count == 0) begin
      first_error = message;
    end
    error_count++;
    if (error_count <= max_printed) begin
      $display("ERROR %0t ns: %s", $time, message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE %0t ns: %s", $time, message);
  endfunction

  // ARITHMETIC
  function automatic int min2(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // Decomposition and pixel stress of one pixel with the counters its cell read.
  function automatic void decompose(input coeff_t g, input logic [35:0] rgb, input logic [63:0] counters,
                                    output logic [47:0] wrgb, output int stress [4]);
    int color [3];
    int residue [3];
    int k [3];
    int white;
    int w;
    int cw;
    int cmax;
    int d;
    int drive [4];
    int segment;

    color[0] = int'(rgb[35:24]);
    color[1] = int'(rgb[23:12]);
    color[2] = int'(rgb[11:0]);

    // white extraction
    white = 4095;
    for (int i = 0; i < 3; i++) begin
      w = (color[i] * int'(g.c[i]) + 512) >>> 10;
      white = min2(white, min2(4095, w));
    end

    // color residue
    for (int i = 0; i < 3; i++) begin
      k[i] = min2(int'(g.k[i]), 2048);
      residue[i] = max2(0, color[i] - ((white * k[i] + 1024) >>> 11));
    end

    // transfer
    cw = int'(counters[15:0]);
    cmax = max2(int'(counters[31:16]), max2(int'(counters[47:32]), int'(counters[63:48])));
    if (cw > cmax && cw > int'(g.thresh)) begin
      d = min2(white, min2(int'(g.tol), 4095 - max2(residue[0], max2(residue[1], residue[2]))));
      white = white - d;
      for (int i = 0; i < 3; i++) begin
        residue[i] = min2(4095, residue[i] + ((d * k[i] + 1024) >>> 11));
      end
    end else if (cmax > int'(g.thresh)) begin
      d = min2(4095 - white, min2(int'(g.tol), min2(residue[0], min2(residue[1], residue[2]))));
      white = white + d;
      for (int i = 0; i < 3; i++) begin
        residue[i] = max2(0, residue[i] - ((d * k[i] + 1024) >>> 11));
      end
    end
    wrgb = {white[11:0], residue[0][11:0], residue[1][11:0], residue[2][11:0]};

    // stress curves
    drive[0] = white;
    drive[1] = residue[0];
    drive[2] = residue[1];
    drive[3] = residue[2];
    for (int e = 0; e < 4; e++) begin
      segment = -1;
      for (int i = 0; i < SEGMENTS; i++) begin
        if (int'(g.bp[e][i]) <= drive[e]) begin
          segment = i;
        end
      end
      if (segment < 0) begin
        stress[e] = 0;
      end else begin
        stress[e] = min2(1023, int'(g.base[e][segment])
                               + (((drive[e] - int'(g.bp[e][segment])) * int'(g.slope[e][segment])) >>> 4));
      end
    end
  endfunction

  // Leaky counter update of one cell after one line.
  function automatic logic [63:0] leak_update(input coeff_t g, input logic [63:0] counters, input int sums [4]);
    logic [63:0] result;
    int value;
    for (int e = 0; e < 4; e++) begin
      value = int'(counters[16*e +: 16]) + sums[e] - int'(g.leak[e]);
      value = min2(65535, max2(0, value));
      result[16*e +: 16] = value[15:0];
    end
    return result;
  endfunction

  // DRAM word address (bytes >> 3) of a cell.
  function automatic longint cell_word(raster_t r, int stripe, int row, int cell_index);
    longint address;
    address = longint'(r.base) + longint'(row) * longint'(r.row_stride) + longint'(stripe) * longint'(r.stripe_stride)
              + 8 * longint'(cell_index);
    return address >>> 3;
  endfunction

  // REGISTER ENCODING
  function automatic logic [31:0] coeff_word(coeff_t g, int offset);
    int e;
    int i;
    if (offset < 3) return {20'd0, g.c[offset]};
    if (offset < 6) return {20'd0, g.k[offset - 3]};
    if (offset == 6) return {16'd0, g.thresh};
    if (offset == 7) return {20'd0, g.tol};
    if (offset < 12) return {16'd0, g.leak[offset - 8]};
    if (offset >= 'h40 && offset < 'h80) begin
      e = (offset - 'h40) / 16;
      i = (offset - 'h40) % 16;
      if (i < SEGMENTS) return {2'd0, g.slope[e][i], g.base[e][i], g.bp[e][i]};
    end
    return 32'd0;
  endfunction

  function automatic bit coeff_offset_used(int offset);
    if (offset < 12) return 1'b1;
    if (offset >= 'h40 && offset < 'h80 && ((offset - 'h40) % 16) < SEGMENTS) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void coeff_set(inout coeff_t g, input int offset, input logic [31:0] data);
    int e;
    int i;
    if (offset < 3) g.c[offset] = data[11:0];
    else if (offset < 6) g.k[offset - 3] = data[11:0];
    else if (offset == 6) g.thresh = data[15:0];
    else if (offset == 7) g.tol = data[11:0];
    else if (offset < 12) g.leak[offset - 8] = data[15:0];
    else if (coeff_offset_used(offset)) begin
      e = (offset - 'h40) / 16;
      i = (offset - 'h40) % 16;
      g.bp[e][i] = data[11:0];
      g.base[e][i] = data[21:12];
      g.slope[e][i] = data[29:22];
    end
  endfunction

endpackage
