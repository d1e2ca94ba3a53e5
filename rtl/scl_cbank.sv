// Counter banks: cell reads, update forwarding, leaky update, runt-line hold and row streaming.
module scl_cbank (
  input  logic        clk_pipe,
  input  logic        clk_bank,
  input  logic        rst,
  // pixel tags in R1
  input  logic        tag_valid,
  input  logic        tag_sol,
  input  logic        tag_sof,
  input  logic        tag_track,
  input  logic        tag_first,
  input  logic        tag_last,
  input  logic        tag_col31,
  input  logic        tag_start,
  input  logic        tag_swap,
  input  logic        tag_apply,
  input  logic [11:0] tag_row,
  input  logic [8:0]  tag_cell,
  // video control and active registers
  input  logic        enabled,
  input  logic [8:0]  cells,
  input  logic [15:0] thresh,
  input  logic [63:0] leak,
  // cell sums of the stress unit, R17
  input  logic [47:0] sums,
  // stripe port down
  input  logic [31:0] head_data,
  input  logic        take_cell,
  input  logic        take_load_start,
  input  logic        take_load_end,
  input  logic        take_grant,
  input  logic        take_enable,
  output logic        cell_ready,
  output logic        load_end_ready,
  output logic [1:0]  load_start_ready,
  // writeback beats
  output logic        wb_valid,
  output logic [31:0] wb_data,
  input  logic        wb_taken,
  // events
  output logic        swap_event,
  output logic [31:0] swap_beat,
  output logic        underrun_event,
  output logic [11:0] underrun_row,
  // pipeline
  output logic [1:0]  mode,           // pixel in R8
  output logic        out_valid,      // pixel in R12
  output logic        out_sol,
  output logic        out_sof,
  output logic        sum_track,      // pixel in R16
  output logic        sum_first,
  output logic        apply_kw,
  output logic        apply_ctx,
  output logic        apply_kd,
  output logic        apply_curve,
  output logic        pipe_busy,
  output logic        bank_busy,
  output logic [31:0] status
);

  import scl_pkg::*;

  localparam logic [1:0] MODE_NONE = 2'd0;
  localparam logic [1:0] MODE_WHITE = 2'd1;
  localparam logic [1:0] MODE_COLOR = 2'd2;
  localparam logic [1:0] SLOT_EMPTY = 2'd0;
  localparam logic [1:0] SLOT_HELD = 2'd1;
  localparam logic [1:0] SLOT_READY = 2'd2;
  localparam int SLOTS = BANKS + 1;             // slot 8 is the second slot of bank 0
  localparam int LAST = 16;                     // last tagged stage, A stage input

  // TAG PIPELINE
  logic [LAST:2]    valid_q;
  logic [12:2]      sol_q;
  logic [12:2]      sof_q;
  logic [LAST:2]    track_q;
  logic [LAST:2]    first_q;
  logic [LAST:2]    last_q;
  logic [LAST:2]    col31_q;
  logic [LAST:2]    start_q;
  logic [LAST:2]    half_q;
  logic [11:2]      apply_q;
  logic [LAST:2]    use_q;                      // counters of the active half are valid
  logic [7:6]       coalesce_q;                 // same cell as the read one cycle earlier
  logic [LAST:7]    upper_q;                    // cell 8 or above
  logic [LAST:7]    odd_q;                      // odd cell
  logic [6:2][8:0]  cell_q;
  logic             pixel_half;
  logic             pixel_use;
  logic             need_5;
  logic             need_6;

  assign need_5 = track_q[5] && first_q[5] && use_q[5];
  assign need_6 = track_q[6] && first_q[6] && use_q[6];

  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      valid_q <= '0;
      sol_q <= '0;
      sof_q <= '0;
      track_q <= '0;
      first_q <= '0;
      last_q <= '0;
      col31_q <= '0;
      start_q <= '0;
      apply_q <= '0;
      coalesce_q <= '0;
    end else begin
      valid_q <= {valid_q[LAST-1:2], tag_valid};
      sol_q <= {sol_q[11:2], tag_sol};
      sof_q <= {sof_q[11:2], tag_sof};
      track_q <= {track_q[LAST-1:2], tag_track};
      first_q <= {first_q[LAST-1:2], tag_first};
      last_q <= {last_q[LAST-1:2], tag_last};
      col31_q <= {col31_q[LAST-1:2], tag_col31};
      start_q <= {start_q[LAST-1:2], tag_start};
      apply_q <= {apply_q[10:2], tag_apply};
      coalesce_q[6] <= need_5 && need_6 && cell_q[5] == cell_q[6] && half_q[5] == half_q[6];
      coalesce_q[7] <= coalesce_q[6];
    end
  end

  always_ff @(posedge clk_pipe) begin
    half_q <= {half_q[LAST-1:2], pixel_half};
    use_q <= {use_q[LAST-1:2], pixel_use};
    cell_q <= {cell_q[5:2], tag_cell};
    upper_q <= {upper_q[LAST-1:7], cell_q[6][8:3] != 6'd0};
    odd_q <= {odd_q[LAST-1:7], cell_q[6][0]};
  end

  assign out_valid = valid_q[12];
  assign out_sol = sol_q[12];
  assign out_sof = sof_q[12];
  assign sum_track = track_q[16];
  assign sum_first = first_q[16];
  assign apply_kw = apply_q[3];
  assign apply_ctx = apply_q[7];
  assign apply_kd = apply_q[8];
  assign apply_curve = apply_q[11];
  assign pipe_busy = (valid_q[13:2] != '0) || (track_q[16:14] != '0);

  // HALVES AND ROW SWAP
  logic             active_q;
  logic [1:0]       half_valid_q;
  logic [1:0][11:0] half_tag_q;
  logic             swapped_q;                  // a swap since enable
  logic             underrun_q;
  logic [11:0]      active_row_q;
  logic             match_active;
  logic             match_other;
  logic             new_half;
  logic             underrun;
  logic             released;
  logic             release_valid;
  logic             load_start_half;
  logic             load_start_ok;
  logic             load_complete;
  logic             ld_open_q;
  logic             ld_half_q;
  logic [10:0]      ld_beats_q;
  logic             load_abandon;
  logic [1:0]       half_owes;                  // released half with writeback beats not yet sent
  logic             wb_active_q;
  logic             wb_half_q;
  logic             wb_queued_q;                // a second release waits for the running writeback
  logic             wb_queued_half_q;
  logic             wb_read_q;
  logic             wb_read_half_q;
  logic [1:0]       wb_count_q;
  logic             wb_head_q;
  logic [1:0]       wb_fifo_half_q;             // half of each buffered word

  assign match_active = half_valid_q[active_q] && half_tag_q[active_q] == tag_row;
  // A half that still owes writeback beats cannot go active again, so a stripe never owes more than two.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_owes[h] = (wb_active_q && wb_half_q == 1'(h))
                  || (wb_queued_q && wb_queued_half_q == 1'(h))
                  || (wb_read_q && wb_read_half_q == 1'(h))
                  || (wb_count_q != 2'd0 && wb_fifo_half_q[wb_head_q] == 1'(h))
                  || (wb_count_q == 2'd2 && wb_fifo_half_q[!wb_head_q] == 1'(h));
    end
  end
  assign match_other = half_valid_q[!active_q] && !half_owes[!active_q] && half_tag_q[!active_q] == tag_row;
  assign new_half = match_active ? active_q : !active_q;
  assign underrun = tag_swap && !match_active && !match_other;
  assign released = tag_swap && swapped_q && !match_active;
  assign release_valid = released && half_valid_q[active_q];
  assign pixel_half = tag_swap ? new_half : active_q;
  assign pixel_use = tag_swap ? (match_active || match_other) : half_valid_q[active_q];

  assign load_start_half = head_data[27];
  // A LOAD_START for a half that owes writeback beats belongs to a load that a later release cancelled,
  // since the top starts a load only after every beat of the half has reached it. Holding it would block
  // the grants that free the half, so it is refused like one for the active half.
  assign load_start_ok = take_load_start && !(swapped_q && load_start_half == active_q) && !(tag_swap && new_half == load_start_half)
                         && !half_owes[load_start_half];
  assign load_complete = ld_open_q && !head_data[0] && ld_beats_q == {1'b0, cells, 1'b0};
  assign load_abandon = underrun && new_half == ld_half_q;

  assign swap_event = tag_swap;
  assign swap_beat = {EV_SWAP, tag_sof, released, active_q, release_valid, half_tag_q[active_q], tag_row};
  assign underrun_event = underrun;
  assign underrun_row = tag_row;
  assign status = {4'd0, active_row_q, 13'd0, half_valid_q, underrun_q};

  always_ff @(posedge clk_bank) begin
    if (rst) begin
      active_q <= 1'b1;
      half_valid_q <= '0;
      half_tag_q <= '0;
      swapped_q <= 1'b0;
      active_row_q <= '0;
    end else if (take_enable) begin
      active_q <= 1'b1;
      half_valid_q <= '0;
      swapped_q <= 1'b0;
    end else begin
      if (tag_swap) begin
        active_q <= new_half;
        swapped_q <= 1'b1;
        active_row_q <= tag_row;
      end
      if (underrun) begin
        half_valid_q[new_half] <= 1'b0;
      end
      if (load_start_ok) begin
        half_valid_q[load_start_half] <= 1'b0;
        half_tag_q[load_start_half] <= head_data[11:0];
      end
      if (take_load_end && ld_open_q && !load_abandon) begin
        half_valid_q[ld_half_q] <= load_complete;
      end
    end
  end

  // Only the pixel reset clears the sticky underrun bit, and an underrun counts even in the cycle of an ENABLE beat.
  always_ff @(posedge clk_bank) begin
    if (rst) begin
      underrun_q <= 1'b0;
    end else if (underrun) begin
      underrun_q <= 1'b1;
    end
  end

  // ROW LOAD
  logic        ld_room;
  logic [31:0] ld_low_q;
  logic        ld_word_valid_q;
  logic [63:0] ld_word_q;
  logic [8:0]  ld_cell_q;
  logic        ld_write;

  assign ld_room = ld_beats_q < {1'b0, cells, 1'b0};
  assign cell_ready = !ld_open_q || !ld_room || !ld_beats_q[0] || !ld_word_valid_q;
  assign load_end_ready = !ld_word_valid_q;
  assign load_start_ready[0] = !ld_word_valid_q;
  assign load_start_ready[1] = !ld_word_valid_q;

  always_ff @(posedge clk_bank) begin
    if (rst || take_enable) begin
      ld_open_q <= 1'b0;
      ld_half_q <= 1'b0;
      ld_beats_q <= '0;
      ld_word_valid_q <= 1'b0;
    end else begin
      if (take_load_start) begin
        ld_open_q <= load_start_ok;
        ld_half_q <= load_start_half;
        ld_beats_q <= '0;
      end else if (take_load_end || load_abandon) begin
        ld_open_q <= 1'b0;
      end else if (take_cell && ld_open_q && ld_beats_q != 11'h7FF) begin
        ld_beats_q <= ld_beats_q + 11'd1;
      end
      if (take_cell && ld_open_q && !load_abandon && ld_room && ld_beats_q[0]) begin
        ld_word_valid_q <= 1'b1;
      end else if (ld_write) begin
        ld_word_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_bank) begin
    if (take_cell && !ld_beats_q[0]) begin
      ld_low_q <= head_data;
    end
    if (take_cell && ld_beats_q[0] && !ld_word_valid_q) begin
      ld_word_q <= {head_data, ld_low_q};
      ld_cell_q <= ld_beats_q[9:1];
    end
  end

  // ROW WRITEBACK
  logic [8:0]       wb_cell_q;
  logic [10:0]      wb_grant_q;
  logic [1:0][63:0] wb_fifo_q;
  logic             wb_upper_q;
  logic             wb_want;
  logic             wb_issue;
  logic [63:0]      read_word;
  logic             wb_push_index;
  logic [63:0]      wb_head_word;
  logic [6:0]       grant_in_q;
  logic [10:0]      grant_sum;
  logic             wb_clear;

  assign wb_want = wb_active_q && wb_grant_q[10:1] != 10'd0 && (wb_count_q == 2'd0 || (wb_count_q == 2'd1 && !wb_read_q));
  assign wb_valid = wb_count_q != 2'd0;
  assign wb_head_word = wb_fifo_q[wb_head_q];
  assign wb_data = wb_upper_q ? wb_head_word[63:32] : wb_head_word[31:0];
  assign wb_push_index = wb_head_q ^ (wb_count_q == 2'd1);
  assign grant_sum = wb_grant_q + {4'd0, grant_in_q};

  // Only an ENABLE beat with enable 1 drops the writeback state. A half released before a disable
  // is still written back, because the top keeps granting it until its last beat.
  assign wb_clear = take_enable && head_data[27];

  always_ff @(posedge clk_bank) begin
    if (rst || wb_clear) begin
      wb_active_q <= 1'b0;
      wb_half_q <= 1'b0;
      wb_queued_q <= 1'b0;
      wb_queued_half_q <= 1'b0;
      wb_cell_q <= '0;
      wb_grant_q <= '0;
      grant_in_q <= '0;
      wb_count_q <= '0;
      wb_head_q <= 1'b0;
      wb_upper_q <= 1'b0;
      wb_read_q <= 1'b0;
      wb_read_half_q <= 1'b0;
    end else begin
      if (release_valid && (wb_active_q || wb_queued_q)) begin
        wb_queued_q <= 1'b1;
        wb_queued_half_q <= active_q;
      end else if (wb_queued_q && !wb_active_q) begin
        wb_queued_q <= 1'b0;
      end
      if (release_valid && !wb_active_q && !wb_queued_q) begin
        wb_active_q <= 1'b1;
        wb_half_q <= active_q;
        wb_cell_q <= '0;
      end else if (wb_queued_q && !wb_active_q) begin
        wb_active_q <= 1'b1;
        wb_half_q <= wb_queued_half_q;
        wb_cell_q <= '0;
      end else if (wb_issue) begin
        wb_cell_q <= wb_cell_q + 9'd1;
        if (wb_cell_q + 9'd1 >= cells) begin
          wb_active_q <= 1'b0;
        end
      end
      grant_in_q <= take_grant ? head_data[6:0] : 7'd0;
      wb_grant_q <= wb_issue ? grant_sum - 11'd2 : grant_sum;
      wb_read_q <= wb_issue;
      wb_read_half_q <= wb_half_q;
      wb_count_q <= wb_count_q + {1'b0, wb_read_q} - {1'b0, wb_taken && wb_upper_q};
      if (wb_taken) begin
        wb_upper_q <= !wb_upper_q;
        if (wb_upper_q) begin
          wb_head_q <= !wb_head_q;
        end
      end
    end
  end

  always_ff @(posedge clk_bank) begin
    if (wb_read_q) begin
      wb_fifo_q[wb_push_index] <= read_word;
      wb_fifo_half_q[wb_push_index] <= wb_read_half_q;
    end
  end

  // SWAP GUARD
  // Streaming waits 32 cycles after a swap, so every update of the released row is written first.
  logic [5:0] guard_q;

  always_ff @(posedge clk_bank) begin
    if (rst || take_enable) begin
      guard_q <= '0;
    end else if (tag_swap) begin
      guard_q <= 6'd32;
    end else if (guard_q != 6'd0) begin
      guard_q <= guard_q - 6'd1;
    end
  end

  // UPDATE SLOTS
  logic [SLOTS-1:0][1:0]  slot_state_q;
  logic [SLOTS-1:0][6:0]  slot_word_q;
  logic [SLOTS-1:0][63:0] slot_data_q;
  logic [SLOTS-1:0]       slot_write;
  logic [BANKS-1:0]       bank_ready;
  logic [BANKS-1:0][6:0]  bank_slot_word;
  logic [BANKS-1:0][63:0] bank_slot_data;
  logic                   release_held;
  logic                   drop_held;
  logic                   capture;
  logic [1:0]             capture_state;
  logic [SLOTS-1:0]       capture_to;
  logic [6:0]             capture_word;
  logic [63:0]            capture_data;

  // A registered copy of the ready flags keeps the bank requests short.
  logic [SLOTS-1:0][1:0] slot_state_next;
  logic [SLOTS-1:0]      slot_ready_q;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_ready[b] = slot_ready_q[b];
      bank_slot_word[b] = slot_word_q[b];
      bank_slot_data[b] = slot_data_q[b];
    end
    if (!slot_ready_q[0] && slot_ready_q[BANKS]) begin
      bank_ready[0] = 1'b1;
      bank_slot_word[0] = slot_word_q[BANKS];
      bank_slot_data[0] = slot_data_q[BANKS];
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      if (take_enable) begin
        slot_state_next[s] = SLOT_EMPTY;
      end else if (capture_to[s]) begin
        slot_state_next[s] = capture_state;
      end else if (slot_write[s]) begin
        slot_state_next[s] = SLOT_EMPTY;
      end else if (slot_state_q[s] == SLOT_HELD && release_held) begin
        slot_state_next[s] = SLOT_READY;
      end else if (slot_state_q[s] == SLOT_HELD && drop_held) begin
        slot_state_next[s] = SLOT_EMPTY;
      end else begin
        slot_state_next[s] = slot_state_q[s];
      end
    end
  end

  always_ff @(posedge clk_bank) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        slot_state_q[s] <= SLOT_EMPTY;
        slot_ready_q[s] <= 1'b0;
      end else begin
        slot_state_q[s] <= slot_state_next[s];
        slot_ready_q[s] <= slot_state_next[s] == SLOT_READY;
      end
    end
  end

  always_ff @(posedge clk_bank) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (capture_to[s]) begin
        slot_word_q[s] <= capture_word;
        slot_data_q[s] <= capture_data;
      end
    end
  end

  // BANK ACCESS
  // Pixel reads have fixed slots; slot writes take the other cycles of their bank and
  // streaming takes only cycles without a pixel read.
  logic                   pixel_read;
  logic [2:0]             pixel_bank;
  logic [6:0]             pixel_word;
  logic                   stream_free;
  logic [2:0]             wb_bank;
  logic [2:0]             ld_bank;
  logic [BANKS-1:0]       sram_enable;
  logic [BANKS-1:0]       sram_write;
  logic [BANKS-1:0][6:0]  sram_addr;
  logic [BANKS-1:0][63:0] sram_wdata;
  logic [BANKS-1:0][63:0] sram_rdata;
  logic [2:0]             read_bank_q;

  assign pixel_read = need_6 && !coalesce_q[6];
  assign pixel_bank = cell_q[6][2:0];
  assign pixel_word = {half_q[6], cell_q[6][8:3]};
  assign stream_free = !pixel_read && guard_q == 6'd0;
  assign wb_bank = wb_cell_q[2:0];
  assign ld_bank = ld_cell_q[2:0];
  assign wb_issue = wb_want && stream_free && !bank_ready[wb_bank];
  assign ld_write = ld_word_valid_q && stream_free && !bank_ready[ld_bank] && !(wb_want && wb_bank == ld_bank);

  always_comb begin
    slot_write = '0;
    for (int b = 1; b < BANKS; b++) begin
      slot_write[b] = bank_ready[b] && !(pixel_read && pixel_bank == 3'(b));
    end
    if (bank_ready[0] && !(pixel_read && pixel_bank == 3'd0)) begin
      if (slot_ready_q[0]) begin
        slot_write[0] = 1'b1;
      end else begin
        slot_write[BANKS] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (pixel_read && pixel_bank == 3'(b)) begin
        sram_enable[b] = 1'b1;
        sram_write[b] = 1'b0;
        sram_addr[b] = pixel_word;
      end else if (bank_ready[b]) begin
        sram_enable[b] = 1'b1;
        sram_write[b] = 1'b1;
        sram_addr[b] = bank_slot_word[b];
      end else if (wb_issue && wb_bank == 3'(b)) begin
        sram_enable[b] = 1'b1;
        sram_write[b] = 1'b0;
        sram_addr[b] = {wb_half_q, wb_cell_q[8:3]};
      end else begin
        sram_enable[b] = ld_write && ld_bank == 3'(b);
        sram_write[b] = 1'b1;
        sram_addr[b] = {ld_half_q, ld_cell_q[8:3]};
      end
      sram_wdata[b] = bank_ready[b] ? bank_slot_data[b] : ld_word_q;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    scl_sram_sp u_sram (
      .clk(clk_bank),
      .enable(sram_enable[b]),
      .write(sram_write[b]),
      .addr(sram_addr[b]),
      .wdata(sram_wdata[b]),
      .rdata(sram_rdata[b])
    );
  end

  always_ff @(posedge clk_bank) begin
    read_bank_q <= pixel_read ? pixel_bank : wb_bank;
  end

  assign read_word = sram_rdata[read_bank_q];

  // FORWARDING
  // A held update is forwarded only when its line is known to reach col 31: the oldest
  // col-31 mark between R7 and R16 is older than every line start there.
  logic        fate_long;
  logic        hit_main;
  logic        hit_extra;
  logic        forward_q;
  logic [63:0] forward_data_q;
  logic [63:0] counters_q;

  always_comb begin
    logic later_start;
    fate_long = 1'b0;
    later_start = 1'b0;
    for (int k = LAST; k >= 7; k--) begin
      if (col31_q[k] && !later_start) begin
        fate_long = 1'b1;
      end
      later_start = later_start || (valid_q[k] && start_q[k]);
    end
  end

  assign hit_main = slot_word_q[{1'b0, pixel_bank}] == pixel_word
                    && (slot_state_q[{1'b0, pixel_bank}] == SLOT_READY
                        || (slot_state_q[{1'b0, pixel_bank}] == SLOT_HELD && fate_long));
  assign hit_extra = pixel_bank == 3'd0
                     && slot_word_q[BANKS] == pixel_word
                     && (slot_state_q[BANKS] == SLOT_READY
                         || (slot_state_q[BANKS] == SLOT_HELD && fate_long));

  always_ff @(posedge clk_bank) begin
    if (rst) begin
      forward_q <= 1'b0;
    end else begin
      forward_q <= hit_main || hit_extra;
    end
    forward_data_q <= hit_extra ? slot_data_q[BANKS] : slot_data_q[{1'b0, pixel_bank}];
  end

  // A cell of an invalid half reads as zero; the zero is loaded here to keep the mode path short.
  always_ff @(posedge clk_bank) begin
    if (track_q[7] && first_q[7] && !use_q[7]) begin
      counters_q <= 64'd0;
    end else if (track_q[7] && first_q[7] && !coalesce_q[7]) begin
      counters_q <= forward_q ? forward_data_q : read_word;
    end
  end

  // CELL CONTEXT (R8)
  // The cell's counters less the leak wait in a four-entry store indexed by
  // {cell >= 8, cell[0]}; the store is read eight cycles later by the same pixel.
  logic [3:0][15:0]       count;
  logic [3:0][15:0]       leak_e;
  logic                   white_hot;
  logic                   color_hot;
  logic [1:0]             mode_q;
  logic [3:0][3:0][16:0]  base_store_q;
  logic [3:0][16:0]       base_new;

  assign count = counters_q;
  assign leak_e = leak;
  assign white_hot = count[0] > count[1] && count[0] > count[2] && count[0] > count[3] && count[0] > thresh;
  assign color_hot = count[1] > thresh || count[2] > thresh || count[3] > thresh;

  always_comb begin
    if (track_q[8] && first_q[8]) begin
      if (white_hot) begin
        mode = MODE_WHITE;
      end else if (color_hot) begin
        mode = MODE_COLOR;
      end else begin
        mode = MODE_NONE;
      end
    end else if (valid_q[8] && !track_q[8]) begin
      mode = MODE_NONE;
    end else begin
      mode = mode_q;
    end
    for (int e = 0; e < EMITTERS; e++) begin
      base_new[e] = {1'b0, count[e]} - {1'b0, leak_e[e]};
    end
  end

  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      mode_q <= MODE_NONE;
    end else begin
      mode_q <= mode;
    end
  end

  always_ff @(posedge clk_bank) begin
    if (track_q[8] && first_q[8]) begin
      base_store_q[{upper_q[8], odd_q[8]}] <= base_new;
    end
  end

  // COUNTER UPDATE (R16, R17)
  logic [8:0]       cell_u_q;
  logic [8:0]       cell_next;
  logic             acc_open_q;
  logic             acc_done_q;
  logic             acc_half_q;
  logic             acc_use_q;                  // the cell's half is valid
  logic             released_q;
  logic             released_now;
  logic             line_end;
  logic             small_cell;
  logic [3:0][16:0] base_q;
  logic [3:0][11:0] sum_e;
  logic [3:0][15:0] updated;

  assign cell_next = start_q[16] ? 9'd0 : cell_u_q + 9'd1;
  assign line_end = valid_q[16] && start_q[16];
  assign capture = enabled && acc_use_q && (acc_done_q || (acc_open_q && line_end));
  assign small_cell = cell_u_q[8:3] == 6'd0;
  assign released_now = released_q || col31_q[16];
  assign release_held = col31_q[16];
  assign drop_held = line_end && !released_q;
  assign sum_e = sums;

  always_comb begin
    logic [16:0] base_one;
    logic [17:0] total_one;
    for (int e = 0; e < EMITTERS; e++) begin
      base_one = base_q[e];
      total_one = {base_one[16], base_one} + {6'd0, sum_e[e]};
      if (total_one[17]) begin
        updated[e] = 16'd0;
      end else if (total_one[16]) begin
        updated[e] = 16'hFFFF;
      end else begin
        updated[e] = total_one[15:0];
      end
    end
  end

  // UPDATE REGISTER (R18)
  // The update waits here one cycle before it takes a slot; a hold, release or drop
  // of its line in that cycle applies to it as to the slots.
  logic        pending_q;
  logic [1:0]  pending_state_q;
  logic [2:0]  pending_bank_q;
  logic [6:0]  pending_word_q;
  logic [63:0] pending_data_q;
  logic        pending_drop;

  always_ff @(posedge clk_bank) begin
    if (rst || take_enable) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= capture && (!small_cell || released_now || !line_end);
    end
    pending_state_q <= (small_cell && !released_now) ? SLOT_HELD : SLOT_READY;
    pending_bank_q <= cell_u_q[2:0];
    pending_word_q <= {acc_half_q, cell_u_q[8:3]};
    pending_data_q <= updated;
  end

  assign pending_drop = pending_state_q == SLOT_HELD && drop_held;

  always_comb begin
    capture_data = pending_data_q;
    capture_word = pending_word_q;
    capture_state = (pending_state_q == SLOT_HELD && release_held) ? SLOT_READY : pending_state_q;
    capture_to = '0;
    if (pending_q && !pending_drop) begin
      if (slot_state_q[{1'b0, pending_bank_q}] == SLOT_EMPTY || slot_write[{1'b0, pending_bank_q}]) begin
        capture_to[{1'b0, pending_bank_q}] = 1'b1;
      end else if (pending_bank_q == 3'd0) begin
        capture_to[BANKS] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_bank) begin
    if (rst || take_enable) begin
      acc_open_q <= 1'b0;
      acc_done_q <= 1'b0;
      released_q <= 1'b0;
      cell_u_q <= '0;
      acc_half_q <= 1'b0;
      acc_use_q <= 1'b0;
    end else begin
      acc_done_q <= track_q[16] && last_q[16];
      if (track_q[16] && first_q[16]) begin
        acc_open_q <= 1'b1;
        cell_u_q <= cell_next;
        acc_half_q <= half_q[16];
        acc_use_q <= use_q[16];
      end else if ((track_q[16] && last_q[16]) || line_end) begin
        acc_open_q <= 1'b0;
      end
      if (line_end) begin
        released_q <= 1'b0;
      end else if (col31_q[16]) begin
        released_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_bank) begin
    if (track_q[16] && first_q[16]) begin
      base_q <= base_store_q[{upper_q[16], odd_q[16]}];
    end
  end

  assign bank_busy = (bank_ready != '0) || pending_q || ld_word_valid_q || (wb_active_q && wb_grant_q >= 11'd2) || wb_queued_q
                     || wb_count_q != 2'd0 || wb_read_q || guard_q != 6'd0 || acc_done_q;

endmodule
