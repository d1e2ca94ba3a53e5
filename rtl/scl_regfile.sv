// Top registers, partition register accesses, and the commit and enable sequences.
module scl_regfile
  import scl_pkg::*;
(
  input  logic            clk,            // stream clock group
  input  logic            cfg_clk,        // configuration clock group
  input  logic            rst,

  // register access from the crossing
  input  logic            acc_pending,
  input  logic            acc_we,
  input  logic [9:0]      acc_addr,
  input  logic [31:0]     acc_wdata,
  output logic            acc_done,
  output logic [31:0]     acc_rdata,

  // partition register beats, one request bit per stripe
  output logic [3:0]      preg_valid,
  output logic            preg_write,
  output logic [7:0]      preg_offset,
  output logic [31:0]     preg_wdata,
  input  logic [3:0]      preg_done,

  // ENABLE and COMMIT beats, one request bit per stripe
  output logic [3:0]      pctrl_valid,
  output logic [31:0]     pctrl_data,
  input  logic [3:0]      pctrl_take,

  // up beats
  input  logic [3:0]      up_valid,
  input  logic [3:0][1:0] up_kind,
  input  logic [3:0][31:0] up_data,

  // sequencer
  output logic            seq_start,
  output logic            seq_enabled,
  input  logic            seq_idle,
  input  logic            read_error,
  input  logic            write_error,
  output logic [10:0]     act_width,
  output logic [11:0]     act_last_row,
  output logic [31:0]     act_base,
  output logic [23:0]     act_row_stride,
  output logic [23:0]     act_stripe_stride,

  // clock gate requests
  output logic            busy,
  output logic            cfg_wake
);

  typedef enum logic [2:0] {
    A_IDLE,
    A_DECODE,
    A_PWRITE,
    A_PREAD,
    A_DONE
  } access_t;

  typedef enum logic [2:0] {
    E_OFF,
    E_PREP,
    E_WAIT,
    E_SEND_ON,
    E_ON,
    E_SEND_OFF
  } enable_t;

  access_t     acc_state_q;
  enable_t     en_state_q;
  logic        we_q;
  logic [9:0]  addr_q;
  logic [31:0] wdata_q;
  logic [31:0] rdata_q;
  logic [1:0]  read_stripe_q;

  // configuration registers (cfg_clk)
  logic        ctrl_enable_q;
  logic [10:0] width_q;
  logic [12:0] lines_q;
  logic [23:0] base_lo_q;
  logic [7:0]  base_hi_q;
  logic [23:0] row_stride_q;
  logic [23:0] stripe_stride_q;
  logic [1:0]  rd_stripe_q;
  logic [12:0] act_lines_q;

  // status and sequencing (clk)
  logic [3:0]  underrun_q;
  logic        read_error_q;
  logic        write_error_q;
  logic        refused_q;
  logic        commit_pending_q;
  logic        commit_sent_q;
  logic        commit_due_q;
  logic [3:0]  commit_done_q;
  logic [3:0]  commit_seen_q;        // stripes with a frame start since the request
  logic [31:0] frame_count_q;

  logic        decode;
  logic        top_space;
  logic        part_space;
  logic [7:0]  offset;
  logic        top_write;
  logic        part_write;
  logic        part_read;
  logic        refuse;
  logic [31:0] read_value;
  logic        take_config;
  logic        send_on;
  logic        send_off;
  logic        send_commit;
  logic        pctrl_busy;
  logic        commit_request;
  logic        running;
  logic [3:0]  swap_event;
  logic [3:0]  frame_start_event;
  logic [3:0]  commit_done_event;
  logic [3:0]  underrun_event;
  logic [3:0]  reply_event;
  logic [31:0] event_beat;

  // ACCESS DECODE
  assign decode = acc_state_q == A_DECODE;
  assign top_space = addr_q[9:8] == 2'd0;
  assign part_space = addr_q[9:8] == 2'd1;
  assign offset = addr_q[7:0];
  assign top_write = decode && top_space && we_q;
  assign part_write = decode && part_space && we_q;
  assign part_read = decode && part_space && !we_q;
  assign refuse = part_write && commit_pending_q;
  assign commit_request = top_write && offset == REG_CTRL && wdata_q[1];

  // UP EVENTS
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      event_beat = up_data[s];
      swap_event[s] = up_valid[s] && up_kind[s] == KIND_EVENT && event_beat[31:28] == EV_SWAP;
      frame_start_event[s] = swap_event[s] && event_beat[27];
      commit_done_event[s] = up_valid[s] && up_kind[s] == KIND_EVENT && event_beat[31:28] == EV_COMMIT_DONE;
      underrun_event[s] = up_valid[s] && up_kind[s] == KIND_EVENT && event_beat[31:28] == EV_UNDERRUN;
      reply_event[s] = up_valid[s] && up_kind[s] == KIND_REG;
    end
  end

  // ACCESS SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      acc_state_q <= A_IDLE;
      preg_valid <= 4'd0;
    end else begin
      case (acc_state_q)
        A_IDLE: begin
          if (acc_pending) begin
            acc_state_q <= A_DECODE;
          end
        end
        A_DECODE: begin
          if (part_write && !refuse) begin
            preg_valid <= 4'hF;
            acc_state_q <= A_PWRITE;
          end else if (part_read) begin
            preg_valid <= 4'd1 << rd_stripe_q;
            acc_state_q <= A_PREAD;
          end else begin
            acc_state_q <= A_DONE;
          end
        end
        A_PWRITE: begin
          preg_valid <= preg_valid & ~preg_done;
          if ((preg_valid & ~preg_done) == 4'd0) begin
            acc_state_q <= A_DONE;
          end
        end
        A_PREAD: begin
          preg_valid <= preg_valid & ~preg_done;
          if (reply_event[read_stripe_q]) begin
            acc_state_q <= A_DONE;
          end
        end
        default: begin
          acc_state_q <= A_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (acc_state_q == A_IDLE && acc_pending) begin
      we_q <= acc_we;
      addr_q <= acc_addr;
      wdata_q <= acc_wdata;
    end
    if (part_read) begin
      read_stripe_q <= rd_stripe_q;
    end
  end

  // READ DATA
  always_comb begin
    read_value = 32'd0;
    if (top_space) begin
      case (offset)
        REG_CTRL: read_value = {30'd0, commit_pending_q, ctrl_enable_q};
        REG_STATUS: read_value = {22'd0, ~seq_idle, commit_pending_q, 1'b0, refused_q, write_error_q, read_error_q, underrun_q};
        REG_WIDTH: read_value = {21'd0, width_q};
        REG_LINES: read_value = {19'd0, lines_q};
        REG_BASE_LO: read_value = {base_lo_q, 8'd0};
        REG_BASE_HI: read_value = {24'd0, base_hi_q};
        REG_ROW_STRIDE: read_value = {row_stride_q, 8'd0};
        REG_STRIPE_STRIDE: read_value = {stripe_stride_q, 8'd0};
        REG_RD_STRIPE: read_value = {30'd0, rd_stripe_q};
        REG_FRAME_COUNT: read_value = frame_count_q;
        REG_ID: read_value = ID_VALUE;
        default: read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (decode) begin
      rdata_q <= we_q ? 32'd0 : read_value;
    end else if (acc_state_q == A_PREAD && reply_event[read_stripe_q]) begin
      rdata_q <= up_data[read_stripe_q];
    end
  end

  assign acc_done = acc_state_q == A_DONE;
  assign acc_rdata = rdata_q;
  assign preg_write = we_q;
  assign preg_offset = offset;
  assign preg_wdata = wdata_q;

  // CONFIGURATION REGISTERS
  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      ctrl_enable_q <= 1'b0;
      width_q <= 11'd0;
      lines_q <= 13'd0;
      base_lo_q <= 24'd0;
      base_hi_q <= 8'd0;
      row_stride_q <= 24'd0;
      stripe_stride_q <= 24'd0;
      rd_stripe_q <= 2'd0;
    end else if (top_write) begin
      case (offset)
        REG_CTRL: ctrl_enable_q <= wdata_q[0];
        REG_WIDTH: width_q <= wdata_q[10:0];
        REG_LINES: lines_q <= wdata_q[12:0];
        REG_BASE_LO: base_lo_q <= wdata_q[31:8];
        REG_BASE_HI: base_hi_q <= wdata_q[7:0];
        REG_ROW_STRIDE: row_stride_q <= wdata_q[31:8];
        REG_STRIPE_STRIDE: stripe_stride_q <= wdata_q[31:8];
        REG_RD_STRIPE: rd_stripe_q <= wdata_q[1:0];
        default: begin
        end
      endcase
    end
  end

  // VALUES TAKEN AT ENABLE
  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      act_width <= 11'd0;
      act_lines_q <= 13'd0;
      act_last_row <= 12'd0;
      act_base <= 32'd0;
      act_row_stride <= 24'd0;
      act_stripe_stride <= 24'd0;
    end else if (take_config) begin
      act_width <= width_q;
      act_lines_q <= lines_q;
      act_last_row <= {1'b0, lines_q[12:2]} - 12'd1;
      act_base <= {base_hi_q, base_lo_q};
      act_row_stride <= row_stride_q;
      act_stripe_stride <= stripe_stride_q;
    end
  end

  // ENABLE SEQUENCE
  // ENABLE waits until earlier streaming has ended and a commit requested with it has gone out,
  // so the rows of the last enable are written back with their own addresses.
  assign pctrl_busy = pctrl_valid != 4'd0;
  assign take_config = en_state_q == E_WAIT && ctrl_enable_q && seq_idle && !pctrl_busy
                    && !(commit_pending_q && !commit_sent_q);
  assign send_on = take_config;
  assign send_off = en_state_q == E_ON && !ctrl_enable_q && !pctrl_busy;
  assign running = en_state_q == E_ON;

  always_ff @(posedge clk) begin
    if (rst) begin
      en_state_q <= E_OFF;
    end else begin
      case (en_state_q)
        E_OFF: begin
          if (ctrl_enable_q) begin
            en_state_q <= E_PREP;
          end
        end
        E_PREP: begin
          en_state_q <= E_WAIT;
        end
        E_WAIT: begin
          if (!ctrl_enable_q) begin
            en_state_q <= E_OFF;
          end else if (send_on) begin
            en_state_q <= E_SEND_ON;
          end
        end
        E_SEND_ON: begin
          if (!pctrl_busy) begin
            en_state_q <= E_ON;
          end
        end
        E_ON: begin
          if (send_off) begin
            en_state_q <= E_SEND_OFF;
          end
        end
        default: begin
          if (!pctrl_busy) begin
            en_state_q <= E_OFF;
          end
        end
      endcase
    end
  end

  assign seq_start = en_state_q == E_SEND_ON && !pctrl_busy;
  assign seq_enabled = running;

  // COMMIT
  // While video runs, COMMIT goes out once every stripe has reported a frame start since the request.
  // Each partition applies it at its next sof, so stripes in step switch on the same frame.
  assign send_commit = commit_due_q && !commit_sent_q && !pctrl_busy && !send_on && !send_off;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_pending_q <= 1'b0;
      commit_sent_q <= 1'b0;
      commit_due_q <= 1'b0;
      commit_done_q <= 4'd0;
      commit_seen_q <= 4'd0;
    end else begin
      if (commit_request && !commit_pending_q) begin
        commit_pending_q <= 1'b1;
        commit_sent_q <= 1'b0;
        commit_done_q <= 4'd0;
      end else if (commit_sent_q && commit_done_q == 4'hF) begin
        commit_pending_q <= 1'b0;
        commit_sent_q <= 1'b0;
      end else begin
        if (send_commit) begin
          commit_sent_q <= 1'b1;
        end
        if (commit_sent_q) begin
          commit_done_q <= commit_done_q | commit_done_event;
        end
      end
      if (!commit_pending_q) begin
        commit_seen_q <= 4'd0;
      end else begin
        commit_seen_q <= commit_seen_q | frame_start_event;
      end
      if (!commit_pending_q || commit_sent_q || send_commit) begin
        commit_due_q <= 1'b0;
      end else if (!running || (commit_seen_q | frame_start_event) == 4'hF) begin
        commit_due_q <= 1'b1;
      end
    end
  end

  // CONTROL BEATS
  always_ff @(posedge clk) begin
    if (rst) begin
      pctrl_valid <= 4'd0;
    end else if (send_on || send_off || send_commit) begin
      pctrl_valid <= 4'hF;
    end else begin
      pctrl_valid <= pctrl_valid & ~pctrl_take;
    end
  end

  always_ff @(posedge clk) begin
    if (send_on) begin
      pctrl_data <= {CTRL_ENABLE, 1'b1, 3'd0, lines_q, width_q};
    end else if (send_off) begin
      pctrl_data <= {CTRL_ENABLE, 1'b0, 3'd0, act_lines_q, act_width};
    end else if (send_commit) begin
      pctrl_data <= {CTRL_COMMIT, 28'd0};
    end
  end

  // FRAME COUNTS
  always_ff @(posedge clk) begin
    if (rst || seq_start) begin
      frame_count_q <= 32'd0;
    end else begin
      if (frame_start_event[0]) begin
        frame_count_q <= frame_count_q + 32'd1;
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      underrun_q <= 4'd0;
      read_error_q <= 1'b0;
      write_error_q <= 1'b0;
      refused_q <= 1'b0;
    end else begin
      if (top_write && offset == REG_STATUS) begin
        underrun_q <= (underrun_q & ~wdata_q[3:0]) | underrun_event;
        read_error_q <= (read_error_q & ~wdata_q[4]) | read_error;
        write_error_q <= (write_error_q & ~wdata_q[5]) | write_error;
        refused_q <= (refused_q & ~wdata_q[6]) | refuse;
      end else begin
        underrun_q <= underrun_q | underrun_event;
        read_error_q <= read_error_q | read_error;
        write_error_q <= write_error_q | write_error;
        refused_q <= refused_q | refuse;
      end
    end
  end

  // CLOCK GATE REQUESTS
  assign busy = acc_state_q != A_IDLE
             || commit_pending_q
             || pctrl_busy
             || (en_state_q != E_OFF && en_state_q != E_ON)
             || (ctrl_enable_q != running);
  assign cfg_wake = acc_state_q != A_IDLE || en_state_q == E_PREP || en_state_q == E_WAIT;

endmodule
