// Stripe port dispatch, raster and commit control, event queue and up-port arbitration.
module scl_stripe_ctrl (
  input  logic        clk,
  input  logic        rst,
  // receive buffer head
  input  logic        head_valid,
  input  logic [1:0]  head_kind,
  input  logic [31:0] head_data,
  output logic        pop,
  // counter bank
  input  logic        bank_open,        // bank clock runs this cycle
  input  logic        cell_ready,
  input  logic        load_end_ready,
  input  logic [1:0]  load_start_ready,
  output logic        take_cell,
  output logic        take_load_start,
  output logic        take_load_end,
  output logic        take_grant,
  output logic        take_enable,
  // video control
  output logic        enabled,
  output logic [10:0] width_m1,
  output logic [12:0] lines_m1,
  output logic [8:0]  cells,
  // commit
  output logic        launch_ok,
  input  logic        apply_launch,
  input  logic        apply_curve,
  output logic        apply_all,
  // partition registers
  output logic        reg_write,
  output logic [7:0]  reg_write_offset,
  output logic [29:0] reg_write_data,
  output logic [7:0]  reg_read_offset,
  input  logic [31:0] reg_read_data,
  output logic        reg_busy,
  // events
  input  logic        swap_event,
  input  logic [31:0] swap_beat,
  input  logic        underrun_event,
  input  logic [11:0] underrun_row,
  // writeback beats
  input  logic        wb_valid,
  input  logic [31:0] wb_data,
  output logic        wb_taken,
  // stripe port up
  output logic        up_valid,
  output logic [1:0]  up_kind,
  output logic [31:0] up_data,
  input  logic        up_ready
);

  import scl_pkg::*;

  localparam int EVENT_DEPTH = 6;

  // DISPATCH
  // Beats for the counter bank are taken only while the bank clock runs.
  logic       is_ctrl;
  logic [3:0] ctrl_type;
  logic       take_commit;
  logic       take_other;
  logic       take_reg_header;
  logic       take_reg_data;
  logic       take_reg_read;
  logic       expect_data_q;
  logic [7:0] offset_q;
  logic       read_pending_q;
  logic       reply_valid_q;
  logic [31:0] reply_q;

  assign is_ctrl = head_valid && head_kind == KIND_CTRL;
  assign ctrl_type = head_data[31:28];

  assign take_cell = head_valid && head_kind == KIND_CELL && bank_open && cell_ready;
  assign take_load_start = is_ctrl && ctrl_type == CTRL_LOAD_START && bank_open && load_start_ready[head_data[27]];
  assign take_load_end = is_ctrl && ctrl_type == CTRL_LOAD_END && bank_open && load_end_ready;
  assign take_grant = is_ctrl && ctrl_type == CTRL_WB_GRANT && bank_open;
  assign take_enable = is_ctrl && ctrl_type == CTRL_ENABLE && bank_open;
  assign take_commit = is_ctrl && ctrl_type == CTRL_COMMIT;
  assign take_other = head_valid && (head_kind == 2'd3
                                     || (head_kind == KIND_CTRL
                                         && (ctrl_type == 4'd0 || ctrl_type > CTRL_ENABLE)));
  assign take_reg_data = head_valid && head_kind == KIND_REG && expect_data_q;
  assign take_reg_header = head_valid && head_kind == KIND_REG && !expect_data_q && head_data[31];
  assign take_reg_read = head_valid && head_kind == KIND_REG && !expect_data_q && !head_data[31]
                         && !read_pending_q && !reply_valid_q && !reg_write;

  assign pop = take_cell || take_load_start || take_load_end || take_grant || take_enable
               || take_commit || take_other || take_reg_data || take_reg_header || take_reg_read;

  // VIDEO CONTROL
  always_ff @(posedge clk) begin
    if (rst || take_enable) begin
      enabled <= !rst && head_data[27];
      width_m1 <= rst ? 11'd0 : head_data[10:0] - 11'd1;
      lines_m1 <= rst ? 13'd0 : head_data[23:11] - 13'd1;
      cells <= rst ? 9'd0 : head_data[10:2];
    end
  end

  // REGISTER ACCESS
  // A read waits for a write in flight, so it returns the written value.
  always_ff @(posedge clk) begin
    if (rst) begin
      expect_data_q <= 1'b0;
      offset_q <= '0;
      reg_write <= 1'b0;
      read_pending_q <= 1'b0;
      reply_valid_q <= 1'b0;
    end else begin
      if (take_reg_header) begin
        expect_data_q <= 1'b1;
        offset_q <= head_data[7:0];
      end else if (take_reg_data) begin
        expect_data_q <= 1'b0;
      end
      reg_write <= take_reg_data;
      if (take_reg_read) begin
        read_pending_q <= 1'b1;
      end else if (read_pending_q) begin
        read_pending_q <= 1'b0;
      end
      if (read_pending_q) begin
        reply_valid_q <= 1'b1;
      end else if (up_ready && up_valid && up_kind == KIND_REG) begin
        reply_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_reg_data) begin
      reg_write_offset <= offset_q;
      reg_write_data <= head_data[29:0];
    end
    if (take_reg_read) begin
      reg_read_offset <= head_data[7:0];
    end
    if (read_pending_q) begin
      reply_q <= reg_read_data;
    end
  end

  // COMMIT
  logic pending_q;
  logic launched_q;
  logic commit_done;

  assign launch_ok = pending_q && !launched_q && enabled;
  assign apply_all = pending_q && !launched_q && !enabled;
  assign commit_done = apply_all || (launched_q && apply_curve);
  assign reg_busy = take_reg_data || take_commit || pending_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 1'b0;
      launched_q <= 1'b0;
    end else begin
      if (take_commit) begin
        pending_q <= 1'b1;
      end else if (commit_done) begin
        pending_q <= 1'b0;
      end
      if (commit_done) begin
        launched_q <= 1'b0;
      end else if (apply_launch) begin
        launched_q <= 1'b1;
      end
    end
  end

  // EVENT QUEUE
  // The queue holds SWAP events only. A swap without a valid release merges into the newest unsent
  // swap without one, because the later release cancels the load that the earlier one asks for.
  // At most two valid releases wait (one a half), so no more than five entries are ever used.
  logic [EVENT_DEPTH-1:0][27:0] event_q;
  logic [2:0]                   event_write_q;
  logic [2:0]                   event_read_q;
  logic [2:0]                   event_count_q;
  logic [2:0]                   event_tail;
  logic [27:0]                  tail_beat;
  logic                         tail_open;
  logic                         merge;
  logic                         push;
  logic                         event_pop;
  logic                         underrun_pending_q;
  logic [11:0]                  underrun_row_q;
  logic                         underrun_sent;
  logic                         done_pending_q;
  logic                         done_sent;

  assign event_tail = event_write_q == 3'd0 ? 3'(EVENT_DEPTH - 1) : event_write_q - 3'd1;
  assign tail_beat = event_q[event_tail];
  assign tail_open = event_count_q > 3'(event_pop);
  assign merge = swap_event && !swap_beat[24] && tail_open && !tail_beat[24];
  assign push = swap_event && !merge && event_count_q != 3'(EVENT_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      event_write_q <= '0;
      event_read_q <= '0;
      event_count_q <= '0;
    end else begin
      if (push) begin
        event_write_q <= event_write_q == 3'(EVENT_DEPTH - 1) ? 3'd0 : event_write_q + 3'd1;
      end
      if (event_pop) begin
        event_read_q <= event_read_q == 3'(EVENT_DEPTH - 1) ? 3'd0 : event_read_q + 3'd1;
      end
      event_count_q <= event_count_q + 3'(push) - 3'(event_pop);
    end
  end

  // A merged swap keeps the release that still counts and every frame start.
  always_ff @(posedge clk) begin
    if (push) begin
      event_q[event_write_q] <= swap_beat[27:0];
    end else if (merge && swap_beat[26]) begin
      event_q[event_tail] <= {swap_beat[27] || tail_beat[27], swap_beat[26:0]};
    end else if (merge) begin
      event_q[event_tail] <= {swap_beat[27] || tail_beat[27], tail_beat[26:0]};
    end
  end

  // UNDERRUN AND COMMIT DONE
  // Each is one flag, sent after the queued swaps.
  always_ff @(posedge clk) begin
    if (rst) begin
      underrun_pending_q <= 1'b0;
      underrun_row_q <= '0;
      done_pending_q <= 1'b0;
    end else begin
      if (underrun_event) begin
        underrun_pending_q <= 1'b1;
        underrun_row_q <= underrun_row;
      end else if (underrun_sent) begin
        underrun_pending_q <= 1'b0;
      end
      if (commit_done) begin
        done_pending_q <= 1'b1;
      end else if (done_sent) begin
        done_pending_q <= 1'b0;
      end
    end
  end

  // UP PORT
  // Events first, then register replies, then writeback data.
  always_comb begin
    event_pop = 1'b0;
    underrun_sent = 1'b0;
    done_sent = 1'b0;
    wb_taken = 1'b0;
    up_valid = 1'b1;
    up_kind = KIND_EVENT;
    if (event_count_q != 3'd0) begin
      up_data = {EV_SWAP, event_q[event_read_q]};
      event_pop = up_ready;
    end else if (underrun_pending_q) begin
      up_data = {EV_UNDERRUN, 16'd0, underrun_row_q};
      underrun_sent = up_ready;
    end else if (done_pending_q) begin
      up_data = {EV_COMMIT_DONE, 28'd0};
      done_sent = up_ready;
    end else if (reply_valid_q) begin
      up_kind = KIND_REG;
      up_data = reply_q;
    end else begin
      up_valid = wb_valid;
      up_kind = KIND_CELL;
      up_data = wb_data;
      wb_taken = wb_valid && up_ready;
    end
  end

endmodule
