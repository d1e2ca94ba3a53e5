// Row streaming sequencer: per-stripe jobs from SWAP events, writeback grants, row loads, AXI commands.
module scl_stream_seq
  import scl_pkg::*;
#(
  parameter int CMD_ABITS = 2,
  parameter int CPL_ABITS = 4,
  parameter int DESC_ABITS = 3
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                cross_down,
  input  logic                cross_clear,

  // values taken at enable
  input  logic [10:0]         width,
  input  logic [11:0]         last_row,
  input  logic [31:0]         base,
  input  logic [23:0]         row_stride,
  input  logic [23:0]         stripe_stride,
  input  logic                start,
  input  logic                enabled,
  output logic                idle,
  output logic                read_error,
  output logic                write_error,

  // stripe ports
  input  logic [3:0]          up_valid,
  input  logic [3:0][1:0]     up_kind,
  input  logic [3:0][31:0]    up_data,
  output logic [3:0]          ctrl_valid,
  output logic [3:0][31:0]    ctrl_data,
  input  logic [3:0]          ctrl_take,
  output logic [3:0]          cell_valid,
  output logic [31:0]         cell_data,
  input  logic [3:0]          cell_take,

  // write staging FIFO, pixel side
  output logic                wfifo_push,
  output logic [127:0]        wfifo_data,
  input  logic [7:0]          wfifo_ptr,
  input  logic [7:0]          wfifo_rptr,

  // read staging FIFO, pixel side
  output logic                rfifo_read,
  input  logic [7:0]          rfifo_ptr,
  input  logic [7:0]          rfifo_wptr,
  input  logic [127:0]        rfifo_data,

  // command FIFO, pixel side: {write, beats - 1, address bits 39:8}
  output logic                cmd_push,
  output logic [36:0]         cmd_data,
  input  logic [CMD_ABITS:0]  cmd_ptr,
  input  logic [CMD_ABITS:0]  cmd_rptr,

  // completion FIFO, pixel side: {write, error}
  output logic                cpl_pop,
  input  logic [CPL_ABITS:0]  cpl_ptr,
  input  logic [CPL_ABITS:0]  cpl_wptr,
  input  logic [1:0]          cpl_data
);

  localparam int CMD_DEPTH = 2 ** CMD_ABITS;
  localparam int CPL_DEPTH = 2 ** CPL_ABITS;

  typedef struct packed {
    logic        half;
    logic        do_wb;
    logic [11:0] wb_row;
    logic        do_load;
    logic [11:0] load_row;
  } job_t;

  typedef enum logic [2:0] {
    J_IDLE,
    J_WB_WAIT,
    J_WB_RUN,
    J_LD_WAIT,
    J_LD_RUN,
    J_LD_DRAIN,
    J_LD_END
  } job_state_t;

  typedef enum logic [1:0] {
    W_IDLE,
    W_ADDR,
    W_RUN
  } writer_t;

  typedef enum logic [1:0] {
    R_IDLE,
    R_ADDR,
    R_START,
    R_ISSUE
  } reader_t;

  // per-stripe jobs
  job_t              job_head_q [4];    // job being worked on
  logic [80:0]       job_wait_q [4];    // three jobs waiting behind it, oldest lowest
  logic [3:0][2:0]   job_count_q;
  job_state_t        job_state_q [4];
  job_state_t        job_state_d [4];
  job_t              job_head_d [4];
  logic [80:0]       job_wait_d [4];
  job_t              seq_head;
  job_t              queue_0;           // job worked on
  job_t              queue_1;
  job_t              queue_2;
  job_t              queue_3;
  logic [2:0]        keep;              // waiting jobs 1 to 3 that stay
  logic [2:0]        kept_count;
  job_t              w_request_head;
  job_t              r_request_head;
  job_t              swap_job;
  job_t              w_head;
  job_t              w_head_pick;
  logic [31:0]       event_beat;
  logic [31:0]       queue_beat;
  logic [3:0][2:0]   job_count_d;
  logic [3:0]        job_pop;
  logic [3:0]        end_fill;

  // per-stripe transfer bookkeeping
  logic [3:0][7:0]   read_pending_q;    // entries issued, not yet sent down
  logic [3:0][4:0]   read_open_q;       // read bursts without completion
  logic [3:0][4:0]   write_open_q;      // write bursts without B response
  logic [3:0][11:0]  write_row_q;
  logic [3:0]        load_error_q;
  logic [3:0]        load_abort_q;

  // control beat slots
  logic [3:0]        slot_valid_q;
  logic [3:0][31:0]  slot_data_q;

  // events
  logic [3:0]        swap_release;
  logic [3:0]        swap_half;
  logic [3:0][11:0]  swap_next_row;

  // writer
  writer_t           w_state_q;
  logic [1:0]        w_stripe_q;
  logic [31:0]       w_addr_q;
  logic [7:0]        w_grant_left_q;
  logic [7:0]        w_arrive_left_q;
  logic [3:0]        w_fill_q;
  logic              w_open_q;
  logic              w_fail_q;
  logic              w_mul_q;
  logic [1:0]        w_beat_q;
  logic [95:0]       w_asm_q;
  logic [1:0]        w_rr_q;
  logic              w_pick;
  logic [1:0]        w_pick_stripe;
  logic              w_drop;            // beats of a write failed by a fabric reset
  logic [4:0]        w_len;
  logic              w_grant;
  logic              w_beat;
  logic              w_entry;
  logic              w_burst_end;
  logic              w_push;
  logic              w_done;
  logic [7:0]        w_used;
  logic [7:0]        w_grant_left_d;
  logic [7:0]        w_arrive_left_d;
  logic              w_mul_go;
  logic              r_mul_go;

  // reader
  reader_t           r_state_q;
  logic [1:0]        r_stripe_q;
  job_t              r_job;
  logic [31:0]       r_addr_q;
  logic [7:0]        r_issue_left_q;
  logic              r_mul_q;
  logic [7:0]        r_resv_q;
  logic [1:0]        r_rr_q;
  logic              r_pick;
  logic [1:0]        r_pick_stripe;
  logic [4:0]        r_len;
  logic              r_push;
  logic              r_done;
  logic [7:0]        r_used;

  // shared
  logic [4:0]        inflight_q;
  logic [CMD_ABITS:0] cmd_used;
  logic              cmd_room;
  logic              inflight_room;
  logic              issue_ok_q;        // command slot and completion slot free
  logic              reserve_gap_q;     // a grant or read was issued last cycle
  logic              w_room_q;
  logic              r_room_q;
  logic              w_open_last_q;
  logic [3:0]        w_select_q;        // writer's stripe, one-hot
  logic [3:0]        up_cell;
  logic [31:0]       w_up_data;
  logic              r_push_ok;
  logic              cmd_stage_valid_q;
  logic [36:0]       cmd_stage_q;
  logic              idle_now;
  logic              mul_start;
  logic              mul_busy;
  logic              mul_done;
  logic [31:0]       mul_result;
  logic [1:0]        mul_stripe;
  logic [11:0]       mul_row;
  logic [7:0]        row_beats;
  logic              cpl_valid;
  logic              cpl_write;
  logic              cpl_error;
  logic [1:0]        read_order_head;
  logic [1:0]        write_order_head;
  logic              read_order_empty;
  logic              write_order_empty;
  logic              desc_full;
  logic              drain_done;
  logic [1:0]        drain_stripe;
  logic              drain_empty;
  logic [3:0]        w_request;
  logic [3:0]        r_request;

  assign row_beats = width[10:3];

  // ROUND-ROBIN PICK
  function automatic logic [2:0] pick_next(input logic [3:0] request, input logic [1:0] last);
    logic [2:0] found;
    logic [1:0] index;
    found = 3'd0;
    for (int i = 3; i >= 0; i--) begin
      index = last + 2'(i + 1);
      if (request[index]) begin
        found = {1'b1, index};
      end
    end
    return found;
  endfunction

  // SWAP EVENTS
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      event_beat = up_data[s];
      swap_release[s] = up_valid[s] && up_kind[s] == KIND_EVENT && event_beat[31:28] == EV_SWAP && event_beat[26];
      swap_half[s] = event_beat[25];
      swap_next_row[s] = (event_beat[11:0] >= last_row) ? 12'd0 : event_beat[11:0] + 12'd1;
    end
  end

  // JOB SEQUENCE
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      seq_head = job_head_q[s];
      job_state_d[s] = job_state_q[s];
      job_pop[s] = 1'b0;
      end_fill[s] = 1'b0;
      case (job_state_q[s])
        J_IDLE: begin
          if (job_count_q[s] != 3'd0) begin
            if (seq_head.do_wb) begin
              job_state_d[s] = J_WB_WAIT;
            end else if (seq_head.do_load && enabled) begin
              job_state_d[s] = J_LD_WAIT;
            end else begin
              job_pop[s] = 1'b1;
            end
          end
        end
        J_WB_WAIT: begin
          if (w_pick && w_pick_stripe == 2'(s)) begin
            job_state_d[s] = J_WB_RUN;
          end
        end
        J_WB_RUN: begin
          if (w_done && w_stripe_q == 2'(s)) begin
            if (seq_head.do_load && enabled) begin
              job_state_d[s] = J_LD_WAIT;
            end else begin
              job_pop[s] = 1'b1;
            end
          end
        end
        J_LD_WAIT: begin
          if (!(seq_head.do_load && enabled)) begin
            job_pop[s] = 1'b1;
          end else if (r_pick && r_pick_stripe == 2'(s)) begin
            job_state_d[s] = J_LD_RUN;
          end
        end
        J_LD_RUN: begin
          if (r_done && r_stripe_q == 2'(s)) begin
            job_state_d[s] = J_LD_DRAIN;
          end
        end
        J_LD_DRAIN: begin
          if (cross_down || (read_pending_q[s] == 8'd0 && read_open_q[s] == 5'd0)) begin
            job_state_d[s] = J_LD_END;
          end
        end
        default: begin
          if (!slot_valid_q[s]) begin
            end_fill[s] = 1'b1;
            job_pop[s] = 1'b1;
          end
        end
      endcase
      if (job_pop[s]) begin
        job_state_d[s] = J_IDLE;
      end
    end
  end

  // JOB QUEUES
  // A swap that makes a half active cancels the loads still aimed at that half, which the partition
  // would discard. It keeps their writebacks, because the partition sends every beat of a released
  // half before it takes a LOAD_START for it. A load that has sent LOAD_START always runs to its
  // LOAD_END so the partition sees whole frames.
  // A waiting job that the cancelling has emptied is dropped. What is left is at most the job being
  // worked on, the two writebacks that a stripe can owe, and the newest load, so four entries never
  // overflow.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      queue_0 = job_head_q[s];
      queue_1 = job_wait_q[s][26:0];
      queue_2 = job_wait_q[s][53:27];
      queue_3 = job_wait_q[s][80:54];
      queue_beat = up_data[s];
      swap_job = {swap_half[s], queue_beat[24], queue_beat[23:12], enabled, swap_next_row[s]};
      job_count_d[s] = job_count_q[s];

      if (swap_release[s]) begin
        if (queue_0.half != swap_half[s]) begin
          queue_0.do_load = 1'b0;
        end
        if (queue_1.half != swap_half[s]) begin
          queue_1.do_load = 1'b0;
        end
        if (queue_2.half != swap_half[s]) begin
          queue_2.do_load = 1'b0;
        end
        if (queue_3.half != swap_half[s]) begin
          queue_3.do_load = 1'b0;
        end
      end

      if (job_pop[s]) begin
        queue_0 = queue_1;
        queue_1 = queue_2;
        queue_2 = queue_3;
        job_count_d[s] = job_count_d[s] - 3'd1;
      end

      keep[0] = job_count_d[s] > 3'd1 && (queue_1.do_wb || queue_1.do_load);
      keep[1] = job_count_d[s] > 3'd2 && (queue_2.do_wb || queue_2.do_load);
      keep[2] = job_count_d[s] > 3'd3 && (queue_3.do_wb || queue_3.do_load);
      kept_count = (job_count_d[s] != 3'd0) ? 3'd1 : 3'd0;
      if (swap_release[s]) begin
        case (keep)
          3'b010: queue_1 = queue_2;
          3'b100: queue_1 = queue_3;
          3'b101: queue_2 = queue_3;
          3'b110: begin
            queue_1 = queue_2;
            queue_2 = queue_3;
          end
          default: ;
        endcase
        kept_count = kept_count + 3'(keep[0]) + 3'(keep[1]) + 3'(keep[2]);
        case (kept_count)
          3'd0: queue_0 = swap_job;
          3'd1: queue_1 = swap_job;
          3'd2: queue_2 = swap_job;
          default: queue_3 = swap_job;
        endcase
        job_count_d[s] = (kept_count == 3'd4) ? 3'd4 : kept_count + 3'd1;
      end

      if (start) begin
        queue_0 = {1'b0, 1'b0, 12'd0, 1'b1, 12'd0};
        queue_1 = {1'b1, 1'b0, 12'd0, 1'b1, 12'd1};
        job_count_d[s] = 3'd2;
      end

      job_head_d[s] = queue_0;
      job_wait_d[s] = {queue_3, queue_2, queue_1};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) begin
        job_state_q[s] <= J_IDLE;
      end
      job_count_q <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        job_state_q[s] <= job_state_d[s];
      end
      job_count_q <= job_count_d;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      job_head_q[s] <= job_head_d[s];
      job_wait_q[s] <= job_wait_d[s];
    end
  end

  // COMMAND ROOM
  assign cmd_used = (cmd_ptr - cmd_rptr) + {{CMD_ABITS{1'b0}}, w_open_q} + {{CMD_ABITS{1'b0}}, cmd_stage_valid_q};
  assign cmd_room = cmd_used < (CMD_ABITS + 1)'(CMD_DEPTH);
  assign inflight_room = (inflight_q + {4'd0, w_open_q}) < 5'(CPL_DEPTH);

  // ADDRESS UNIT
  assign w_mul_go = w_state_q == W_ADDR && !w_mul_q && !mul_busy;
  assign r_mul_go = r_state_q == R_ADDR && !r_mul_q && !mul_busy && !w_mul_go;
  assign mul_start = w_mul_go || r_mul_go;
  assign mul_stripe = w_mul_go ? w_stripe_q : r_stripe_q;
  assign w_head = job_head_q[w_stripe_q];
  assign w_head_pick = job_head_q[w_pick_stripe];
  assign r_job = job_head_q[r_stripe_q];
  assign mul_row = w_mul_go ? w_head.wb_row : r_job.load_row;

  scl_top_addr_mul u_addr (
    .clk(clk),
    .rst(rst),
    .start(mul_start),
    .stripe(mul_stripe),
    .row(mul_row),
    .base(base),
    .row_stride(row_stride),
    .stripe_stride(stripe_stride),
    .busy(mul_busy),
    .done(mul_done),
    .result(mul_result)
  );

  // WRITER
  // One stripe's row at a time and one grant open at a time, so a burst in the write staging
  // FIFO never mixes stripes. A grant waits for room for the whole burst in that FIFO.
  // After a fabric reset the writer still grants the rest of the half and drops its beats, since the
  // partition takes no LOAD_START for that half until it has sent every beat.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      w_request_head = job_head_q[s];
      w_request[s] = job_state_q[s] == J_WB_WAIT && w_request_head.do_wb && write_open_q[s] == 5'd0;
    end
  end

  assign {w_pick, w_pick_stripe} = (w_state_q == W_IDLE && !cross_down) ? pick_next(w_request, w_rr_q) : 3'd0;
  assign w_drop = w_fail_q || cross_down;
  assign w_len = (w_grant_left_q >= 8'd16) ? 5'd16 : w_grant_left_q[4:0];
  assign w_used = wfifo_ptr - wfifo_rptr;
  assign w_grant = w_state_q == W_RUN && w_grant_left_q != 8'd0 && !w_open_q && !w_open_last_q
                && (w_drop || (w_room_q && issue_ok_q && !reserve_gap_q)) && !slot_valid_q[w_stripe_q];

  // The writer's stripe is held one-hot, so the beat select is a flat AND-OR.
  always_comb begin
    w_up_data = 32'd0;
    for (int s = 0; s < 4; s++) begin
      up_cell[s] = up_valid[s] && up_kind[s] == KIND_CELL;
      if (w_select_q[s]) begin
        w_up_data = w_up_data | up_data[s];
      end
    end
  end

  assign w_beat = (up_cell & w_select_q) != 4'd0;
  assign w_entry = w_beat && w_beat_q == 2'd3;
  assign w_burst_end = w_entry && (w_fill_q == 4'd15 || w_arrive_left_q == 8'd1);
  assign w_push = w_burst_end && !w_drop;
  assign w_done = w_state_q == W_RUN && w_grant_left_q == 8'd0 && w_arrive_left_q == 8'd0;
  assign wfifo_push = w_entry && !w_drop;
  assign wfifo_data = {w_up_data, w_asm_q};

  always_comb begin
    w_grant_left_d = w_grant_left_q;
    w_arrive_left_d = w_arrive_left_q;
    if (w_grant) begin
      w_grant_left_d = w_grant_left_q - {3'd0, w_len};
    end
    if (w_entry) begin
      w_arrive_left_d = w_arrive_left_q - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w_state_q <= W_IDLE;
      w_stripe_q <= 2'd0;
      w_rr_q <= 2'd3;
      w_open_q <= 1'b0;
      w_mul_q <= 1'b0;
      w_fail_q <= 1'b0;
      w_beat_q <= 2'd0;
      w_fill_q <= 4'd0;
      w_grant_left_q <= 8'd0;
      w_arrive_left_q <= 8'd0;
      w_select_q <= 4'd0;
    end else begin
      case (w_state_q)
        W_IDLE: begin
          w_fail_q <= 1'b0;
          if (w_pick) begin
            w_state_q <= W_ADDR;
            w_stripe_q <= w_pick_stripe;
            w_rr_q <= w_pick_stripe;
          end
          w_select_q <= 4'd0;
        end
        W_ADDR: begin
          if (cross_down) begin
            w_fail_q <= 1'b1;
          end
          if (w_mul_go) begin
            w_mul_q <= 1'b1;
          end
          if (w_mul_q && mul_done) begin
            w_mul_q <= 1'b0;
            w_addr_q <= mul_result;
            w_grant_left_q <= row_beats;
            w_arrive_left_q <= row_beats;
            w_fill_q <= 4'd0;
            w_beat_q <= 2'd0;
            w_select_q <= 4'd1 << w_stripe_q;
            w_state_q <= W_RUN;
          end
        end
        default: begin
          if (cross_down) begin
            w_fail_q <= 1'b1;
          end
          w_grant_left_q <= w_grant_left_d;
          w_arrive_left_q <= w_arrive_left_d;
          if (w_grant) begin
            w_open_q <= 1'b1;
          end else if (w_burst_end) begin
            w_open_q <= 1'b0;
          end
          if (w_beat) begin
            w_beat_q <= w_beat_q + 2'd1;
          end
          if (w_burst_end) begin
            w_fill_q <= 4'd0;
            w_addr_q <= w_addr_q + 32'd1;
          end else if (w_entry) begin
            w_fill_q <= w_fill_q + 4'd1;
          end
          if (w_done) begin
            w_state_q <= W_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (w_beat) begin
      case (w_beat_q)
        2'd0: w_asm_q[31:0] <= w_up_data;
        2'd1: w_asm_q[63:32] <= w_up_data;
        2'd2: w_asm_q[95:64] <= w_up_data;
        default: begin
        end
      endcase
    end
  end

  // READER
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      r_request_head = job_head_q[s];
      r_request[s] = job_state_q[s] == J_LD_WAIT && r_request_head.do_load && enabled
                  && !(write_open_q[s] != 5'd0 && write_row_q[s] == r_request_head.load_row);
    end
  end

  assign {r_pick, r_pick_stripe} = (r_state_q == R_IDLE && !cross_down) ? pick_next(r_request, r_rr_q) : 3'd0;
  assign r_len = (r_issue_left_q >= 8'd16) ? 5'd16 : r_issue_left_q[4:0];
  assign r_used = r_resv_q - rfifo_ptr;
  assign r_push_ok = r_room_q && issue_ok_q && !reserve_gap_q && !desc_full;
  assign r_push = r_state_q == R_ISSUE && !cross_down && r_issue_left_q != 8'd0 && !w_push && !w_grant && r_push_ok;
  assign r_done = r_state_q == R_ISSUE && (cross_down || r_issue_left_q == 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      r_state_q <= R_IDLE;
      r_stripe_q <= 2'd0;
      r_rr_q <= 2'd3;
      r_mul_q <= 1'b0;
    end else begin
      case (r_state_q)
        R_IDLE: begin
          if (r_pick) begin
            r_state_q <= R_ADDR;
            r_stripe_q <= r_pick_stripe;
            r_rr_q <= r_pick_stripe;
          end
        end
        R_ADDR: begin
          if (r_mul_go) begin
            r_mul_q <= 1'b1;
          end
          if (r_mul_q && mul_done) begin
            r_mul_q <= 1'b0;
            r_addr_q <= mul_result;
            r_issue_left_q <= row_beats;
            r_state_q <= R_START;
          end
        end
        R_START: begin
          if (!slot_valid_q[r_stripe_q]) begin
            r_state_q <= R_ISSUE;
          end
        end
        default: begin
          if (r_push) begin
            r_addr_q <= r_addr_q + 32'd1;
            r_issue_left_q <= r_issue_left_q - {3'd0, r_len};
          end
          if (r_done) begin
            r_state_q <= R_IDLE;
          end
        end
      endcase
    end
  end

  // COMMANDS
  // Grants and reads reserve their command slot and completion slot one cycle ahead from
  // registered room, and never in consecutive cycles, so the registered figures are always current.
  always_ff @(posedge clk) begin
    if (rst || cross_clear) begin
      issue_ok_q <= 1'b0;
      reserve_gap_q <= 1'b0;
      w_room_q <= 1'b0;
      r_room_q <= 1'b0;
      w_open_last_q <= 1'b0;
      cmd_stage_valid_q <= 1'b0;
    end else begin
      issue_ok_q <= cmd_room && inflight_room;
      reserve_gap_q <= w_grant || r_push;
      w_room_q <= w_used <= 8'd112;
      r_room_q <= r_used <= 8'd112;
      w_open_last_q <= w_open_q;
      cmd_stage_valid_q <= w_push || r_push;
    end
  end

  always_ff @(posedge clk) begin
    if (w_push) begin
      cmd_stage_q <= {1'b1, w_fill_q, w_addr_q};
    end else if (r_push) begin
      cmd_stage_q <= {1'b0, 4'(r_len - 5'd1), r_addr_q};
    end
  end

  assign cmd_push = cmd_stage_valid_q && !cross_down;
  assign cmd_data = cmd_stage_q;

  // COMPLETIONS
  assign cpl_valid = cpl_wptr != cpl_ptr;
  assign cpl_pop = cpl_valid && !cross_down;
  assign cpl_write = cpl_data[1];
  assign cpl_error = cpl_data[0];
  assign read_error = cpl_pop && !cpl_write && cpl_error;
  assign write_error = cpl_pop && cpl_write && cpl_error;

  scl_top_queue #(
    .WIDTH(2),
    .ABITS(CPL_ABITS)
  ) u_read_order (
    .clk(clk),
    .clear(rst || cross_clear),
    .push(r_push),
    .push_data(r_stripe_q),
    .pop(cpl_pop && !cpl_write),
    .head(read_order_head),
    .empty(read_order_empty),
    .full()
  );

  scl_top_queue #(
    .WIDTH(2),
    .ABITS(CPL_ABITS)
  ) u_write_order (
    .clk(clk),
    .clear(rst || cross_clear),
    .push(w_push),
    .push_data(w_stripe_q),
    .pop(cpl_pop && cpl_write),
    .head(write_order_head),
    .empty(write_order_empty),
    .full()
  );

  always_ff @(posedge clk) begin
    if (rst || cross_clear) begin
      inflight_q <= 5'd0;
      r_resv_q <= 8'd0;
    end else begin
      inflight_q <= inflight_q + {4'd0, w_push || r_push} - {4'd0, cpl_pop};
      if (r_push) begin
        r_resv_q <= r_resv_q + {3'd0, r_len};
      end
    end
  end

  // PER-STRIPE COUNTS
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst || cross_clear) begin
        read_pending_q[s] <= 8'd0;
        read_open_q[s] <= 5'd0;
        write_open_q[s] <= 5'd0;
      end else begin
        read_pending_q[s] <= read_pending_q[s]
                           + ((r_push && r_stripe_q == 2'(s)) ? {3'd0, r_len} : 8'd0)
                           - {7'd0, drain_done && drain_stripe == 2'(s)};
        read_open_q[s] <= read_open_q[s]
                        + {4'd0, r_push && r_stripe_q == 2'(s)}
                        - {4'd0, cpl_pop && !cpl_write && read_order_head == 2'(s)};
        write_open_q[s] <= write_open_q[s]
                         + {4'd0, w_push && w_stripe_q == 2'(s)}
                         - {4'd0, cpl_pop && cpl_write && write_order_head == 2'(s)};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst) begin
        load_error_q[s] <= 1'b0;
        load_abort_q[s] <= 1'b0;
      end else if (r_state_q == R_START && r_stripe_q == 2'(s) && !slot_valid_q[s]) begin
        load_error_q[s] <= 1'b0;
        load_abort_q[s] <= 1'b0;
      end else begin
        if (read_error && read_order_head == 2'(s)) begin
          load_error_q[s] <= 1'b1;
        end
        if (cross_down && (job_state_q[s] == J_LD_RUN || job_state_q[s] == J_LD_DRAIN)) begin
          load_abort_q[s] <= 1'b1;
        end
      end
    end
    if (w_pick) begin
      write_row_q[w_pick_stripe] <= w_head_pick.wb_row;
    end
  end

  // CONTROL BEAT SLOTS
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst) begin
        slot_valid_q[s] <= 1'b0;
      end else if (w_grant && w_stripe_q == 2'(s)) begin
        slot_valid_q[s] <= 1'b1;
        slot_data_q[s] <= {CTRL_WB_GRANT, 21'd0, w_len, 2'd0};
      end else if (r_state_q == R_START && r_stripe_q == 2'(s) && !slot_valid_q[s]) begin
        slot_valid_q[s] <= 1'b1;
        slot_data_q[s] <= {CTRL_LOAD_START, r_job.half, 15'd0, r_job.load_row};
      end else if (end_fill[s]) begin
        slot_valid_q[s] <= 1'b1;
        slot_data_q[s] <= {CTRL_LOAD_END, 27'd0, load_error_q[s] | load_abort_q[s]};
      end else if (ctrl_take[s]) begin
        slot_valid_q[s] <= 1'b0;
      end
    end
  end

  assign ctrl_valid = slot_valid_q;
  assign ctrl_data = slot_data_q;

  // READ DRAIN
  scl_top_drain #(
    .DESC_ABITS(DESC_ABITS)
  ) u_drain (
    .clk(clk),
    .rst(rst),
    .cross_down(cross_down),
    .cross_clear(cross_clear),
    .desc_push(r_push),
    .desc_stripe(r_stripe_q),
    .desc_beats(r_len),
    .desc_full(desc_full),
    .fifo_read(rfifo_read),
    .fifo_ptr(rfifo_ptr),
    .fifo_wptr(rfifo_wptr),
    .fifo_data(rfifo_data),
    .cell_valid(cell_valid),
    .cell_data(cell_data),
    .cell_take(cell_take),
    .entry_done(drain_done),
    .entry_stripe(drain_stripe),
    .empty(drain_empty)
  );

  // IDLE
  always_comb begin
    idle_now = w_state_q == W_IDLE && r_state_q == R_IDLE && inflight_q == 5'd0 && drain_empty
        && !mul_busy && slot_valid_q == 4'd0 && !cmd_stage_valid_q;
    for (int s = 0; s < 4; s++) begin
      if (job_state_q[s] != J_IDLE || job_count_q[s] != 3'd0) begin
        idle_now = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
    end else begin
      idle <= idle_now && !start;
    end
  end

endmodule
