// Static color limiter partition: one 1,920-pixel stripe with its counter banks and stripe port.
module scl_stripe (
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic        vi_valid,
  input  logic        vi_sol,
  input  logic        vi_sof,
  input  logic [35:0] vi_rgb,
  output logic        vo_valid,
  output logic        vo_sol,
  output logic        vo_sof,
  output logic [47:0] vo_wrgb,
  input  logic        sd_valid,
  input  logic [1:0]  sd_kind,
  input  logic [31:0] sd_data,
  output logic        sd_credit,
  output logic        su_valid,
  output logic [1:0]  su_kind,
  output logic [31:0] su_data,
  input  logic        su_credit,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import scl_pkg::*;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // CLOCK GATES
  // The always gate opens from the reset pin itself, so a gate that powers up shut is
  // opened by reset; every other enable is a register on the always branch.
  logic clk_always;
  logic clk_pipe;
  logic clk_bank;
  logic clk_reg;
  logic always_en_q;
  logic pipe_en_q;
  logic bank_en_q;
  logic reg_en_q;
  logic rst;

  scl_icg u_gate_always (
    .clk(clk_pix),
    .enable(!rst_pix_n || always_en_q),
    .scan_en(scan_en),
    .gated_clk(clk_always)
  );

  scl_icg u_gate_pipe (
    .clk(clk_pix),
    .enable(pipe_en_q),
    .scan_en(scan_en),
    .gated_clk(clk_pipe)
  );

  scl_icg u_gate_bank (
    .clk(clk_pix),
    .enable(bank_en_q),
    .scan_en(scan_en),
    .gated_clk(clk_bank)
  );

  scl_icg u_gate_reg (
    .clk(clk_pix),
    .enable(reg_en_q),
    .scan_en(scan_en),
    .gated_clk(clk_reg)
  );

  // RESET AND GATE ENABLES
  logic input_valid;
  logic tag_valid;
  logic pipe_busy;
  logic bank_busy;
  logic head_valid;
  logic reg_busy;
  logic pixels;

  assign pixels = input_valid || tag_valid || pipe_busy;

  always_ff @(posedge clk_always) begin
    rst <= !rst_pix_n;
  end

  always_ff @(posedge clk_always) begin
    if (rst) begin
      pipe_en_q <= 1'b1;
      bank_en_q <= 1'b1;
      reg_en_q <= 1'b1;
    end else begin
      pipe_en_q <= pixels;
      bank_en_q <= pixels || bank_busy || head_valid;
      reg_en_q <= reg_busy;
    end
  end

  // Reset sets the always-on enable and nothing clears it. It is written as a hold, not a constant, so that
  // synthesis keeps the gate's enable live: the timer passes no clock edge through a gate whose enable is tied.
  always_ff @(posedge clk_always) begin
    always_en_q <= always_en_q || rst;
  end

  // PIXEL INPUT
  logic        enabled;
  logic        take_enable;
  logic [10:0] width_m1;
  logic [12:0] lines_m1;
  logic [8:0]  cells;
  logic        launch_ok;
  logic        apply_launch;
  logic        tag_sol;
  logic        tag_sof;
  logic        tag_track;
  logic        tag_first;
  logic        tag_last;
  logic        tag_col31;
  logic        tag_start;
  logic        tag_swap;
  logic        tag_apply;
  logic [11:0] tag_row;
  logic [8:0]  tag_cell;
  logic [35:0] rgb;

  scl_pixel_in u_pixel_in (
    .clk(clk_always),
    .rst(rst),
    .vi_valid(vi_valid),
    .vi_sol(vi_sol),
    .vi_sof(vi_sof),
    .vi_rgb(vi_rgb),
    .enabled(enabled),
    .restart(take_enable),
    .width_m1(width_m1),
    .lines_m1(lines_m1),
    .launch_ok(launch_ok),
    .input_valid(input_valid),
    .apply_launch(apply_launch),
    .tag_valid(tag_valid),
    .tag_sol(tag_sol),
    .tag_sof(tag_sof),
    .tag_track(tag_track),
    .tag_first(tag_first),
    .tag_last(tag_last),
    .tag_col31(tag_col31),
    .tag_start(tag_start),
    .tag_swap(tag_swap),
    .tag_apply(tag_apply),
    .tag_row(tag_row),
    .tag_cell(tag_cell),
    .rgb(rgb)
  );

  // PARTITION REGISTERS
  logic                                    reg_write;
  logic [7:0]                              reg_write_offset;
  logic [29:0]                             reg_write_data;
  logic [7:0]                              reg_read_offset;
  logic [31:0]                             reg_read_data;
  logic [31:0]                             status;
  logic                                    apply_all;
  logic                                    apply_kw;
  logic                                    apply_ctx;
  logic                                    apply_kd;
  logic                                    apply_curve;
  logic [11:0]                             coeff_r;
  logic [11:0]                             coeff_g;
  logic [11:0]                             coeff_b;
  logic [11:0]                             kw_r;
  logic [11:0]                             kw_g;
  logic [11:0]                             kw_b;
  logic [11:0]                             kd_r;
  logic [11:0]                             kd_g;
  logic [11:0]                             kd_b;
  logic [11:0]                             tol;
  logic [15:0]                             thresh;
  logic [EMITTERS-1:0][15:0]               leak;
  logic [EMITTERS-1:0][SEGMENTS-1:0][29:0] curves;

  scl_stripe_regs u_regs (
    .clk(clk_reg),
    .rst(rst),
    .write(reg_write),
    .write_offset(reg_write_offset),
    .write_data(reg_write_data),
    .read_offset(reg_read_offset),
    .read_data(reg_read_data),
    .status(status),
    .apply_all(apply_all),
    .apply_coeff(apply_launch),
    .apply_kw(apply_kw),
    .apply_ctx(apply_ctx),
    .apply_kd(apply_kd),
    .apply_curve(apply_curve),
    .coeff_r(coeff_r),
    .coeff_g(coeff_g),
    .coeff_b(coeff_b),
    .kw_r(kw_r),
    .kw_g(kw_g),
    .kw_b(kw_b),
    .kd_r(kd_r),
    .kd_g(kd_g),
    .kd_b(kd_b),
    .tol(tol),
    .thresh(thresh),
    .leak(leak),
    .curves(curves)
  );

  // DECOMPOSITION
  logic [1:0]  mode;
  logic [47:0] wrgb;

  scl_decomp u_decomp (
    .clk(clk_pipe),
    .rgb(rgb),
    .coeff_r(coeff_r),
    .coeff_g(coeff_g),
    .coeff_b(coeff_b),
    .kw_r(kw_r),
    .kw_g(kw_g),
    .kw_b(kw_b),
    .kd_r(kd_r),
    .kd_g(kd_g),
    .kd_b(kd_b),
    .tol(tol),
    .mode(mode),
    .wrgb(wrgb)
  );

  // STRESS
  logic                      sum_track;
  logic                      sum_first;
  logic [EMITTERS-1:0][11:0] sums;

  scl_stress u_stress (
    .clk(clk_pipe),
    .rst(rst),
    .drive(wrgb),
    .curves(curves),
    .track(sum_track),
    .first(sum_first),
    .sums(sums)
  );

  // COUNTER BANKS
  logic [31:0] head_data;
  logic [1:0]  head_kind;
  logic        take_cell;
  logic        take_load_start;
  logic        take_load_end;
  logic        take_grant;
  logic        cell_ready;
  logic        load_end_ready;
  logic [1:0]  load_start_ready;
  logic        wb_valid;
  logic [31:0] wb_data;
  logic        wb_taken;
  logic        swap_event;
  logic [31:0] swap_beat;
  logic        underrun_event;
  logic [11:0] underrun_row;
  logic        out_valid;
  logic        out_sol;
  logic        out_sof;

  scl_cbank u_cbank (
    .clk_pipe(clk_pipe),
    .clk_bank(clk_bank),
    .rst(rst),
    .tag_valid(tag_valid),
    .tag_sol(tag_sol),
    .tag_sof(tag_sof),
    .tag_track(tag_track),
    .tag_first(tag_first),
    .tag_last(tag_last),
    .tag_col31(tag_col31),
    .tag_start(tag_start),
    .tag_swap(tag_swap),
    .tag_apply(tag_apply),
    .tag_row(tag_row),
    .tag_cell(tag_cell),
    .enabled(enabled),
    .cells(cells),
    .thresh(thresh),
    .leak(leak),
    .sums(sums),
    .head_data(head_data),
    .take_cell(take_cell),
    .take_load_start(take_load_start),
    .take_load_end(take_load_end),
    .take_grant(take_grant),
    .take_enable(take_enable),
    .cell_ready(cell_ready),
    .load_end_ready(load_end_ready),
    .load_start_ready(load_start_ready),
    .wb_valid(wb_valid),
    .wb_data(wb_data),
    .wb_taken(wb_taken),
    .swap_event(swap_event),
    .swap_beat(swap_beat),
    .underrun_event(underrun_event),
    .underrun_row(underrun_row),
    .mode(mode),
    .out_valid(out_valid),
    .out_sol(out_sol),
    .out_sof(out_sof),
    .sum_track(sum_track),
    .sum_first(sum_first),
    .apply_kw(apply_kw),
    .apply_ctx(apply_ctx),
    .apply_kd(apply_kd),
    .apply_curve(apply_curve),
    .pipe_busy(pipe_busy),
    .bank_busy(bank_busy),
    .status(status)
  );

  // PIXEL OUTPUT
  scl_pixel_out u_pixel_out (
    .clk(clk_pipe),
    .rst(rst),
    .valid(out_valid),
    .sol(out_sol),
    .sof(out_sof),
    .wrgb(wrgb),
    .vo_valid(vo_valid),
    .vo_sol(vo_sol),
    .vo_sof(vo_sof),
    .vo_wrgb(vo_wrgb)
  );

  // STRIPE PORT
  logic pop;
  logic up_valid;
  logic [1:0] up_kind;
  logic [31:0] up_data;
  logic up_ready;

  scl_port_rx u_port_rx (
    .clk(clk_always),
    .rst(rst),
    .in_valid(sd_valid),
    .in_kind(sd_kind),
    .in_data(sd_data),
    .credit(sd_credit),
    .head_valid(head_valid),
    .head_kind(head_kind),
    .head_data(head_data),
    .pop(pop)
  );

  scl_stripe_ctrl u_ctrl (
    .clk(clk_always),
    .rst(rst),
    .head_valid(head_valid),
    .head_kind(head_kind),
    .head_data(head_data),
    .pop(pop),
    .bank_open(bank_en_q),
    .cell_ready(cell_ready),
    .load_end_ready(load_end_ready),
    .load_start_ready(load_start_ready),
    .take_cell(take_cell),
    .take_load_start(take_load_start),
    .take_load_end(take_load_end),
    .take_grant(take_grant),
    .take_enable(take_enable),
    .enabled(enabled),
    .width_m1(width_m1),
    .lines_m1(lines_m1),
    .cells(cells),
    .launch_ok(launch_ok),
    .apply_launch(apply_launch),
    .apply_curve(apply_curve),
    .apply_all(apply_all),
    .reg_write(reg_write),
    .reg_write_offset(reg_write_offset),
    .reg_write_data(reg_write_data),
    .reg_read_offset(reg_read_offset),
    .reg_read_data(reg_read_data),
    .reg_busy(reg_busy),
    .swap_event(swap_event),
    .swap_beat(swap_beat),
    .underrun_event(underrun_event),
    .underrun_row(underrun_row),
    .wb_valid(wb_valid),
    .wb_data(wb_data),
    .wb_taken(wb_taken),
    .up_valid(up_valid),
    .up_kind(up_kind),
    .up_data(up_data),
    .up_ready(up_ready)
  );

  scl_port_tx u_port_tx (
    .clk(clk_always),
    .rst(rst),
    .beat_valid(up_valid),
    .beat_kind(up_kind),
    .beat_data(up_data),
    .beat_ready(up_ready),
    .out_valid(su_valid),
    .out_kind(su_kind),
    .out_data(su_data),
    .credit(su_credit)
  );

endmodule
