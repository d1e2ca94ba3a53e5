// Pixel input register and raster tracking: column, line, cell and row swap marks.
module scl_pixel_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        vi_valid,
  input  logic        vi_sol,
  input  logic        vi_sof,
  input  logic [35:0] vi_rgb,
  input  logic        enabled,
  input  logic        restart,          // ENABLE beat taken
  input  logic [10:0] width_m1,         // WIDTH - 1
  input  logic [12:0] lines_m1,         // LINES - 1
  input  logic        launch_ok,        // a commit waits for its sof
  output logic        input_valid,      // pixel in R0
  output logic        apply_launch,     // sof in R0 carries the commit
  output logic        tag_valid,        // pixel in R1
  output logic        tag_sol,
  output logic        tag_sof,
  output logic        tag_track,
  output logic        tag_first,
  output logic        tag_last,
  output logic        tag_col31,
  output logic        tag_start,
  output logic        tag_swap,
  output logic        tag_apply,
  output logic [11:0] tag_row,
  output logic [8:0]  tag_cell,
  output logic [35:0] rgb
);

  // INPUT REGISTER (R0)
  logic        valid_q;
  logic        sol_q;
  logic        sof_q;
  logic [35:0] rgb_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      sol_q <= 1'b0;
      sof_q <= 1'b0;
    end else begin
      valid_q <= vi_valid;
      sol_q <= vi_sol;
      sof_q <= vi_sof;
    end
    if (vi_valid) begin
      rgb_q <= vi_rgb;
    end
  end

  assign input_valid = valid_q;

  // RASTER POSITION
  // col_q is the column of the next pixel that is not a line start.
  logic [11:0] col_q;
  logic        col_inside_q;
  logic [12:0] line_q;
  logic        line_inside_q;
  logic        sof_seen_q;
  logic        start;
  logic        frame_start;
  logic        sof_seen;
  logic [1:0]  col_phase;
  logic        col_inside;
  logic        line_inside;
  logic        track;
  logic        swap;
  logic [11:0] row;

  assign start = valid_q && (sol_q || sof_q);
  assign frame_start = valid_q && sof_q;
  assign sof_seen = enabled && (sof_seen_q || frame_start);
  assign col_phase = start ? 2'd0 : col_q[1:0];
  assign col_inside = start || col_inside_q;
  assign line_inside = frame_start || (start ? line_q < lines_m1 : line_inside_q);
  assign track = valid_q && enabled && sof_seen && col_inside && line_inside;
  assign swap = start && enabled && sof_seen && line_inside && (sof_q || line_q[1:0] == 2'd3);
  assign row = sof_q ? 12'd0 : {1'b0, line_q[12:2]} + 12'd1;
  assign apply_launch = frame_start && launch_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      col_q <= '0;
      col_inside_q <= 1'b0;
      line_q <= '0;
      line_inside_q <= 1'b0;
      sof_seen_q <= 1'b0;
    end else begin
      if (restart || !enabled) begin
        sof_seen_q <= 1'b0;
      end else begin
        sof_seen_q <= sof_seen;
      end
      if (start) begin
        col_q <= 12'd1;
        col_inside_q <= 1'b1;
        line_inside_q <= line_inside;
        if (sof_q) begin
          line_q <= '0;
        end else if (line_q != 13'h1FFF) begin
          line_q <= line_q + 13'd1;
        end
      end else if (valid_q) begin
        col_inside_q <= col_q < {1'b0, width_m1};
        if (col_q != 12'hFFF) begin
          col_q <= col_q + 12'd1;
        end
      end
    end
  end

  // TAGS (R1)
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 1'b0;
      tag_sol <= 1'b0;
      tag_sof <= 1'b0;
      tag_track <= 1'b0;
      tag_first <= 1'b0;
      tag_last <= 1'b0;
      tag_col31 <= 1'b0;
      tag_start <= 1'b0;
      tag_swap <= 1'b0;
      tag_apply <= 1'b0;
    end else begin
      tag_valid <= valid_q;
      tag_sol <= valid_q && sol_q;
      tag_sof <= frame_start;
      tag_track <= track;
      tag_first <= track && col_phase == 2'd0;
      tag_last <= track && col_phase == 2'd3;
      tag_col31 <= track && !start && col_q == 12'd31;
      tag_start <= start;
      tag_swap <= swap;
      tag_apply <= apply_launch;
    end
    tag_row <= row;
    tag_cell <= start ? 9'd0 : col_q[10:2];
    if (valid_q) begin
      rgb <= rgb_q;
    end
  end

endmodule
