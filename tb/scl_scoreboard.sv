module scl_scoreboard (
  input logic             clk,
  input logic [3:0]       vi_valid,
  input logic [3:0]       vi_sol,
  input logic [3:0]       vi_sof,
  input logic [3:0][35:0] vi_rgb,
  input logic [3:0]       vo_valid,
  input logic [3:0]       vo_sol,
  input logic [3:0]       vo_sof,
  input logic [3:0][47:0] vo_wrgb
);

  import scl_pkg::*;
  import scl_tb_pkg::*;

  localparam int HISTORY = 64;
  localparam int CELLS = MAX_CELLS;

  // Register writes reach the pixel domain within this time of their request; pixels closer than this to an
  // enable or disable cannot be judged, so the bench keeps them apart.
  localparam realtime REGISTER_WINDOW_NS = 300.0;
  // The top sends COMMIT right after the frame-start SWAP that leaves the four frame counts equal, and each
  // stripe applies it at its next sof. A request reaches the register file 20 ns (one clk_reg cycle) after it
  // rises, plus the pixel-side synchronizer; a SWAP reaches the top a few cycles after its sof pixel. A request
  // that lands between a sof and the arrival of that sof's last SWAP may apply one frame either way.
  localparam realtime REQUEST_MIN_NS = 18.0;
  localparam realtime REQUEST_MAX_NS = 34.0;
  localparam realtime SWAP_MIN_NS = 2.0;
  localparam realtime SWAP_MAX_NS = 40.0;
  // Trip of COMMIT from the top to a partition, for commits judged by their send time alone.
  localparam realtime COMMIT_TRIP_NS = 40.0;

  real period_ns = 0.909;
  // A pixel taken at clk edge n is on vo from edge n + PIXEL_LATENCY on, and the bench samples it one edge later.
  int latency = PIXEL_LATENCY + 1;

  // REGISTER MODEL
  typedef enum int {EV_ENABLE, EV_DISABLE, EV_COMMIT} event_kind_t;
  typedef struct {
    event_kind_t kind;
    realtime t_request;
    realtime t_done;
    coeff_t coeff;
    raster_t raster;
    int id;
  } event_t;

  event_t events [$];
  int event_next [4];

  coeff_t shadow;
  bit shadow_known = 1'b0;
  raster_t top_raster;
  bit top_known = 1'b0;
  logic [1:0] rd_stripe = 2'd0;
  bit ctrl_enable = 1'b0;
  bit commit_pending = 1'b0;
  realtime commit_time = 0;
  int commit_count = 0;
  bit refused_expected = 1'b0;
  int refused_writes = 0;
  int applied_frame [int];                     // key commit id * 4 + stripe
  realtime applied_time [int];                 // input time of the applying sof, same key
  realtime applied_after [int];                // the stripe's sof before it, or the request
  bit commit_free [int];                       // key commit id: stripes start frames at different rates
  bit free_commits = 1'b0;                     // commits requested now are judged by send time alone

  // STRIPE MODEL
  bit strict [4];
  bit tracking [4];                            // rows followed, outputs not judged (after a fabric reset)
  bit rows_uncertain [4];                      // the row model may differ from the partition's since then
  bit underrun_unknown [4];                    // PSTATUS[0] cannot be told until the pixel reset
  bit sticky_unknown [4];                      // STATUS underrun bit cannot be told until it is cleared
  bit check_outputs = 1'b0;
  bit enabled [4];
  bit sof_seen [4];
  bit line_open [4];
  int line_number [4];
  int line_pixels [4];
  int line_half [4];
  int line_cells [4];
  raster_t raster [4];
  coeff_t active [4];
  bit active_known [4];
  bit has_pending [4];
  bit pending_deferred [4];
  realtime sof_before [4];                     // input time of the stripe's last sof since enable, 0 if none
  event_t pending [4];
  int frame_number [4];
  bit underrun_sticky [4];                     // STATUS bit, cleared by software
  bit underrun_seen [4];                       // PSTATUS bit, cleared by the pixel reset only
  int underrun_total [4];
  int active_half [4];
  bit half_valid [4][2];
  bit half_loading [4][2];
  bit half_doubt [4][2];                       // the load may have been ended by a fabric reset
  int half_tag [4][2];
  realtime half_issue [4][2];
  logic [63:0] half_cells [4][2][CELLS];
  logic [63:0] line_read [4][CELLS];
  int line_sum [4][CELLS][4];
  realtime last_sof_input [4];
  int sofs_since_commit [4];
  realtime first_sof_after_commit [4];
  longint swaps [4];
  logic [63:0] last_counters [4];
  int frame_mismatches [4];
  int mismatch_frame [4];

  // EXPECTED DRAM
  logic [63:0] expected_map [longint];
  bit expected_written [longint];

  // MEASUREMENT
  longint cycle = 0;
  pixel_t history [HISTORY][4];
  realtime history_time [HISTORY];
  longint first_input_cycle = -1;
  longint first_output_cycle = -1;
  int measured_latency = -1;
  longint checked_pixels = 0;
  bit measuring = 1'b0;
  longint measured_pixels [4];
  real active_ns [4];
  realtime line_first [4];
  realtime line_last [4];
  bit line_measured [4];
  realtime first_output_time = -1;
  realtime last_output_time = -1;
  longint window_pixels = 0;

  initial begin
    for (int s = 0; s < 4; s++) begin
      strict[s] = 1'b0;
      tracking[s] = 1'b0;
      rows_uncertain[s] = 1'b0;
      underrun_unknown[s] = 1'b0;
      sticky_unknown[s] = 1'b0;
      event_next[s] = 0;
      sofs_since_commit[s] = 0;
      active_known[s] = 1'b0;
      measured_pixels[s] = 0;
      active_ns[s] = 0.0;
      frame_mismatches[s] = 0;
      mismatch_frame[s] = -1;
      line_measured[s] = 1'b0;
      last_sof_input[s] = 0;
      underrun_seen[s] = 1'b0;
      underrun_sticky[s] = 1'b0;
      underrun_total[s] = 0;
      swaps[s] = 0;
      settle_pending[s] = 1'b0;
      settled_loaded[s] = 0;
      settled_underrun[s] = 0;
      reset_stripe(s);
    end
  end

  // Time from a load's last beat leaving the read staging FIFO to the load's end at the partition: clock crossing,
  // channel stages and LOAD_END.
  localparam int LOAD_TAIL_CYCLES = 48;

  function automatic void reset_stripe(int s);
    enabled[s] = 1'b0;
    sof_seen[s] = 1'b0;
    line_open[s] = 1'b0;
    line_number[s] = 0;
    line_pixels[s] = 0;
    line_half[s] = -1;
    line_cells[s] = 0;
    has_pending[s] = 1'b0;
    frame_number[s] = 0;
    sof_before[s] = 0;
    active_half[s] = -1;
    settle_pending[s] = 1'b0;
    for (int h = 0; h < 2; h++) begin
      half_valid[s][h] = 1'b0;
      half_loading[s][h] = 1'b0;
      half_doubt[s][h] = 1'b0;
      half_tag[s][h] = -1;
      half_issue[s][h] = 0;
      release_open[s][h] = 1'b0;
    end
  endfunction

  // Start judging stripe outputs afresh; earlier register events are forgotten.
  function automatic void resync(bit registers_lost);
    flush();
    row_requested.delete();
    for (int s = 0; s < 4; s++) begin
      reset_stripe(s);
      underrun_sticky[s] = 1'b0;
      sticky_unknown[s] = 1'b0;
      strict[s] = 1'b1;
      tracking[s] = 1'b0;
      rows_uncertain[s] = 1'b0;
      event_next[s] = events.size();
    end
    // every register resets to zero with the pixel domain
    if (registers_lost) begin
      shadow = '0;
      shadow_known = 1'b1;
      top_raster = '0;
      top_known = 1'b1;
      ctrl_enable = 1'b0;
      commit_pending = 1'b0;
      refused_expected = 1'b0;
      rd_stripe = 2'd0;
      for (int s = 0; s < 4; s++) begin
        active[s] = '0;
        active_known[s] = 1'b1;
        underrun_seen[s] = 1'b0;
        underrun_unknown[s] = 1'b0;
      end
    end
  endfunction

  // The pixel reset returns every register to zero and disables video; outputs are judged again after resync.
  function automatic void pixel_reset();
    loosen();
    shadow = '0;
    shadow_known = 1'b1;
    top_raster = '0;
    top_known = 1'b1;
    ctrl_enable = 1'b0;
    commit_pending = 1'b0;
    refused_expected = 1'b0;
    rd_stripe = 2'd0;
    for (int s = 0; s < 4; s++) begin
      underrun_seen[s] = 1'b0;
      underrun_unknown[s] = 1'b0;
      underrun_sticky[s] = 1'b0;
      sticky_unknown[s] = 1'b0;
    end
  endfunction

  function automatic void loosen();
    for (int s = 0; s < 4; s++) begin
      strict[s] = 1'b0;
      tracking[s] = 1'b0;
    end
  endfunction

  // Latest time from the fabric reset's assertion to the pixel side's stop of the read staging FIFO.
  localparam realtime CROSS_DOWN_NS = 40.0;

  // A fabric reset ends every load in flight with LOAD_END(error), and each such row underruns when it is due.
  // Outputs are not judged until the next resync, since rows written back in part leave DRAM undefined, but the
  // rows are still followed so that PSTATUS[0] and the STATUS underrun bits stay decidable.
  function automatic void fabric_reset();
    for (int s = 0; s < 4; s++) begin
      tracking[s] = strict[s] || tracking[s];
      strict[s] = 1'b0;
      if (!tracking[s]) continue;
      for (int h = 0; h < 2; h++) begin
        if (!half_loading[s][h]) continue;
        case (load_fate(s, h, $realtime))
          0: begin
            half_loading[s][h] = 1'b0;
            half_valid[s][h] = 1'b0;
            note($sformatf("stripe %0d: load of row %0d in flight at the fabric reset fails", s, half_tag[s][h]));
          end
          1: begin
            half_loading[s][h] = 1'b0;
            half_valid[s][h] = 1'b1;
          end
          default: half_doubt[s][h] = 1'b1;
        endcase
      end
    end
  endfunction

  // Outcome of a load at a fabric reset at time t: 0 it fails, 1 it had ended, 2 either. A load with a read
  // accepted but a beat missing or still in the read staging FIFO when the crossing stops is in flight. One with
  // no read accepted yet may have sent LOAD_START or not, and only a row still missing at its swap is certain.
  function automatic int load_fate(int s, int h, realtime t);
    longint beat;
    realtime latest;
    bit started;
    bit missing;
    bit error;
    latest = 0;
    started = 1'b0;
    missing = 1'b0;
    error = 1'b0;
    for (int j = 0; j < int'(raster[s].width) / 8; j++) begin
      beat = cell_word(raster[s], s, half_tag[s][h], 2 * j) >>> 1;
      if (scl_tb.u_mem.ar_time.exists(beat) && scl_tb.u_mem.ar_time[beat] > half_issue[s][h]
          && scl_tb.u_mem.ar_time[beat] <= t) begin
        started = 1'b1;
      end
      if (scl_tb.u_mem.read_time.exists(beat) && scl_tb.u_mem.read_time[beat] > half_issue[s][h]
          && scl_tb.u_mem.read_time[beat] <= t) begin
        if (scl_tb.u_mem.drain_time[beat] > latest) latest = scl_tb.u_mem.drain_time[beat];
        if (scl_tb.u_mem.read_error[beat]) error = 1'b1;
      end else begin
        missing = 1'b1;
      end
    end
    if (!missing && !error && latest + LOAD_TAIL_CYCLES * period_ns <= t) return 1;
    if (started && (missing || error || latest > t + CROSS_DOWN_NS)) return 0;
    return 2;
  endfunction

  // A bench limit: a judged stripe fails, a followed one no longer knows its rows for sure.
  function automatic void undecided(int s, string message);
    if (tracking[s] && !rows_uncertain[s]) note($sformatf("stripe %0d rows no longer certain, %s", s, message));
    if (tracking[s]) rows_uncertain[s] = 1'b1;
    else fail(message);
  endfunction

  // REGISTER NOTES
  function automatic void note_commit();
    event_t e;
    if (!shadow_known) fail("bench: commit of a shadow copy the bench does not know");
    if (commit_pending) fail("bench: commit requested while one is pending");
    e.kind = EV_COMMIT;
    e.t_request = $realtime;
    e.t_done = 1.0e18;
    e.coeff = shadow;
    e.raster = top_raster;
    e.id = commit_count;
    commit_free[commit_count] = free_commits;
    commit_count++;
    events.push_back(e);
    commit_pending = 1'b1;
    commit_time = $realtime;
    for (int s = 0; s < 4; s++) sofs_since_commit[s] = 0;
  endfunction

  // Called at the clk_reg edge where the request rises; returns 1 when the write will be refused.
  function automatic bit note_write(logic [11:0] addr, logic [31:0] data);
    int offset;
    event_t e;
    offset = int'(addr[9:2]);
    if (addr < 12'h400) begin
      case (offset)
        int'(REG_CTRL): begin
          // a commit and an enable in one write: the commit is sent first
          for (int pass = 0; pass < 2; pass++) begin
            if (pass == 0 ? (data[0] != ctrl_enable && !(data[1] && data[0])) : (data[0] != ctrl_enable)) begin
              e.kind = data[0] ? EV_ENABLE : EV_DISABLE;
              e.t_request = $realtime;
              e.t_done = 1.0e18;
              e.coeff = shadow;
              e.raster = top_raster;
              e.id = -1;
              if (data[0] && !top_known) fail("bench: enable with unknown raster registers");
              events.push_back(e);
              ctrl_enable = data[0];
            end
            if (pass == 0 && data[1]) note_commit();
          end
        end
        int'(REG_STATUS): begin
          for (int s = 0; s < 4; s++) begin
            if (data[s]) begin
              underrun_sticky[s] = 1'b0;
              sticky_unknown[s] = 1'b0;
            end
          end
          if (data[6]) refused_expected = 1'b0;
        end
        int'(REG_WIDTH): top_raster.width = data[10:0];
        int'(REG_LINES): top_raster.lines = data[12:0];
        int'(REG_BASE_LO): top_raster.base[31:0] = {data[31:8], 8'd0};
        int'(REG_BASE_HI): top_raster.base[39:32] = data[7:0];
        int'(REG_ROW_STRIDE): top_raster.row_stride = {data[31:8], 8'd0};
        int'(REG_STRIPE_STRIDE): top_raster.stripe_stride = {data[31:8], 8'd0};
        int'(REG_RD_STRIPE): rd_stripe = data[1:0];
        default: ;
      endcase
      return 1'b0;
    end
    if (addr < 12'h800) begin
      // The commit cannot have applied before the second sof after its request, or the first when that sof's
      // SWAP may have come after the request.
      if (commit_pending) begin
        for (int s = 0; s < 4; s++) begin
          if (sofs_since_commit[s] > 1 || (sofs_since_commit[s] == 1
              && first_sof_after_commit[s] + SWAP_MIN_NS <= commit_time + REQUEST_MAX_NS)) begin
            fail("bench: partition register written after a sof while a commit may still be pending");
          end
        end
        refused_expected = 1'b1;
        refused_writes++;
        return 1'b1;
      end
      if (coeff_offset_used(offset)) coeff_set(shadow, offset, data);
    end
    return 1'b0;
  endfunction

  function automatic void note_done(realtime t_done);
    foreach (events[i]) if (events[i].t_done > 1.0e17) events[i].t_done = t_done;
  endfunction

  function automatic void mark_top_known();
    top_known = 1'b1;
  endfunction

  function automatic void mark_shadow_known();
    shadow_known = 1'b1;
  endfunction

  // Checks a read against the register model.
  function automatic void note_read(logic [11:0] addr, logic [31:0] data);
    int offset;
    logic [31:0] expected;
    offset = int'(addr[9:2]);
    if (addr >= 12'h800) begin
      if (data != 32'd0) fail($sformatf("register %h (reserved) reads %h, expected 0", addr, data));
      return;
    end
    if (addr >= 12'h400) begin
      if (offset == int'(PREG_PSTATUS) || !shadow_known) return;
      expected = coeff_offset_used(offset) ? coeff_word(shadow, offset) : 32'd0;
      if (data != expected) begin
        fail($sformatf("partition register %h (stripe %0d) reads %h, expected shadow %h", addr, rd_stripe, data,
                       expected));
      end
      return;
    end
    case (offset)
      int'(REG_CTRL): begin
        if (data[0] != ctrl_enable) fail($sformatf("CTRL.ENABLE reads %0d, expected %0d", data[0], ctrl_enable));
        if (data[1] && !commit_pending) fail("CTRL.COMMIT reads 1 with no commit requested");
        if (!data[1]) commit_pending = 1'b0;
      end
      int'(REG_ID): if (data != ID_VALUE) fail($sformatf("ID reads %h, expected %h", data, ID_VALUE));
      int'(REG_WIDTH): if (top_known && data != {21'd0, top_raster.width}) fail($sformatf("WIDTH reads %h", data));
      int'(REG_LINES): if (top_known && data != {19'd0, top_raster.lines}) fail($sformatf("LINES reads %h", data));
      int'(REG_BASE_LO): if (top_known && data != top_raster.base[31:0]) fail($sformatf("BASE_LO reads %h", data));
      int'(REG_BASE_HI): if (top_known && data != {24'd0, top_raster.base[39:32]}) fail($sformatf("BASE_HI reads %h", data));
      int'(REG_ROW_STRIDE): if (top_known && data != top_raster.row_stride) fail($sformatf("ROW_STRIDE reads %h", data));
      int'(REG_STRIPE_STRIDE): if (top_known && data != top_raster.stripe_stride) fail($sformatf("STRIPE_STRIDE reads %h", data));
      int'(REG_RD_STRIPE): if (data != {30'd0, rd_stripe}) fail($sformatf("RD_STRIPE reads %h", data));
      int'(REG_STATUS), int'(REG_FRAME_COUNT): ;
      default: if (data != 32'd0) fail($sformatf("top register %h (reserved) reads %h, expected 0", addr, data));
    endcase
  endfunction

  // ROWS AND HALVES
  // A load asked for soon after another load of the same row can meet that one's late data, which the memory's
  // records do not tell apart, so its end is left to the outputs.
  localparam int LOAD_REPEAT_CYCLES = 400;
  realtime row_requested [int];                // key stripe * 65536 + row
  bit half_repeat [4][2];

  function automatic void start_load(int s, int h, int row, realtime t_issue);
    int key;
    key = s * 65536 + row;
    half_repeat[s][h] = row_requested.exists(key) && t_issue < row_requested[key] + LOAD_REPEAT_CYCLES * period_ns;
    row_requested[key] = t_issue;
    half_tag[s][h] = row;
    half_valid[s][h] = 1'b0;
    half_loading[s][h] = 1'b1;
    half_doubt[s][h] = 1'b0;
    half_issue[s][h] = t_issue;
    for (int c = 0; c < int'(raster[s].width) / 4; c++) begin
      longint word;
      word = cell_word(raster[s], s, row, c);
      half_cells[s][h][c] = expected_map.exists(word) ? expected_map[word] : 64'hA5A5_0000_0000_0000 ^ 64'(word);
    end
  endfunction

  // Whether a load had ended by time t, from the memory's delivery times: 0 not ended, 1 ended, 2 too close to call.
  // A beat cannot leave the read staging FIFO before the memory's drain estimate, which assumes the fastest
  // drain, so a swap before that finds the load open.
  function automatic int load_state(int s, int h, realtime t);
    int beats;
    longint beat;
    realtime latest;
    bit missing;
    bit error;
    beats = int'(raster[s].width) / 8;
    latest = 0;
    missing = 1'b0;
    error = 1'b0;
    for (int j = 0; j < beats; j++) begin
      beat = cell_word(raster[s], s, half_tag[s][h], 2 * j) >>> 1;
      if (!scl_tb.u_mem.read_time.exists(beat) || scl_tb.u_mem.read_time[beat] <= half_issue[s][h]
          || scl_tb.u_mem.read_time[beat] > t) begin
        missing = 1'b1;
      end else begin
        if (scl_tb.u_mem.drain_time[beat] > latest) latest = scl_tb.u_mem.drain_time[beat];
        if (scl_tb.u_mem.read_error[beat]) error = 1'b1;
      end
    end
    if (scl_tb.u_mem.trace) begin
      $display("TRACE %0.1f load stripe %0d row %0d issued %0.1f drained %0.1f missing %0d error %0d", t, s,
               half_tag[s][h], half_issue[s][h], latest, missing, error);
    end
    if (error || missing || latest > t) return 0;
    if (latest + LOAD_TAIL_CYCLES * period_ns <= t && !half_repeat[s][h]) return 1;
    return 2;
  endfunction

  function automatic void resolve(int s, int h, realtime t);
    int state;
    if (!half_loading[s][h]) return;
    state = load_state(s, h, t);
    half_loading[s][h] = 1'b0;
    half_valid[s][h] = (state == 1);
    if (half_doubt[s][h] && state != 0) begin
      undecided(s, $sformatf("bench: stripe %0d row %0d load may have been ended by the fabric reset", s,
                             half_tag[s][h]));
    end else if (state == 2) begin
      undecided(s, $sformatf("bench: stripe %0d row %0d load ended too close to the swap at %0.1f ns to call", s,
                             half_tag[s][h], t));
    end
  endfunction

  function automatic void write_back(int s, int h);
    longint word;
    for (int c = 0; c < int'(raster[s].width) / 4; c++) begin
      word = cell_word(raster[s], s, half_tag[s][h], c);
      expected_map[word] = half_cells[s][h][c];
      expected_written[word] = 1'b1;
      if (version_checks) owed_versions[word].push_back(half_cells[s][h][c]);
    end
  endfunction

  function automatic void swap(int s, int row, realtime t);
    int found;
    int previous;
    found = find_half(s, row, t);
    previous = active_half[s];
    swaps[s]++;
    if (scl_tb.u_mem.trace) $display("TRACE %0.1f swap stripe %0d row %0d", t, s, row);
    if (found >= 0) begin
      if (found == previous) return;
      active_half[s] = found;
    end else begin
      active_half[s] = (previous >= 0) ? 1 - previous : 0;
      half_valid[s][active_half[s]] = 1'b0;
      half_loading[s][active_half[s]] = 1'b0;
      half_tag[s][active_half[s]] = row;
      count_underrun(s, row);
    end
    // with the rows in doubt, any swap may underrun
    if (rows_uncertain[s]) begin
      underrun_unknown[s] = 1'b1;
      sticky_unknown[s] = 1'b1;
    end
    if (previous >= 0) begin
      if (half_valid[s][previous]) write_back(s, previous);
      release_open[s][previous] = 1'b1;
      release_time[s][previous] = t;
      half_tag_released[s][previous] = half_tag[s][previous];
      half_valid_released[s][previous] = half_valid[s][previous];
      for (int c = 0; c < int'(raster[s].width) / 4; c++) cells_released[s][previous][c] = half_cells[s][previous][c];
      start_load(s, previous, (row + 1) % (int'(raster[s].lines) / 4), t);
    end
  endfunction

  function automatic void count_underrun(int s, int row);
    if (rows_uncertain[s]) return;
    underrun_sticky[s] = 1'b1;
    underrun_seen[s] = 1'b1;
    underrun_total[s]++;
    note($sformatf("stripe %0d: row %0d underruns (frame %0d)", s, row, frame_number[s]));
  endfunction

  // HALF AT A SWAP
  // Where the ports cannot tell whether a half holds the row at its swap, the half is taken as valid and the
  // row's outputs decide; the rest of the row is then judged against that choice. Followed stripes have
  // no trusted output, so their rows become uncertain instead.
  bit settle_pending [4];
  int settle_row [4];
  int settled_loaded [4];
  int settled_underrun [4];

  function automatic bit by_output(int s, string message);
    if (strict[s] && check_outputs) return 1'b1;
    undecided(s, message);
    return 1'b0;
  endfunction

  // Half that holds the row at a swap, or -1 for an underrun.
  function automatic int find_half(int s, int row, realtime t);
    int state;
    int cells;
    bit other_loaded;
    realtime elapsed;
    cells = int'(raster[s].width) / 4;
    if (settle_pending[s]) begin
      undecided(s, $sformatf("bench: stripe %0d row %0d, no pixel of the row tells its counters from zero ones", s,
                             settle_row[s]));
    end
    settle_pending[s] = 1'b0;
    settle_row[s] = row;
    if (active_half[s] >= 0 && half_valid[s][active_half[s]] && half_tag[s][active_half[s]] == row) begin
      return active_half[s];
    end
    for (int h = 0; h < 2; h++) begin
      if (h == active_half[s]) continue;
      if (half_doubt[s][h]) begin
        undecided(s, $sformatf("bench: stripe %0d half %0d may have been ended by a fabric reset", s, h));
      end

      // loaded, loading or still resident
      state = half_loading[s][h] ? load_state(s, h, t) : -1;
      other_loaded = half_loading[s][h] && half_tag[s][h] != row && state == 1;
      if (half_loading[s][h] && half_tag[s][h] == row && state == 1) begin
        half_loading[s][h] = 1'b0;
        half_valid[s][h] = 1'b1;
        release_open[s][h] = 1'b0;
        return h;
      end
      if (half_loading[s][h] && half_tag[s][h] == row && state == 2) begin
        if (by_output(s, $sformatf("bench: stripe %0d row %0d load ended too close to the swap at %0.1f ns to call",
                                   s, row, t))) begin
          half_loading[s][h] = 1'b0;
          half_valid[s][h] = 1'b1;
          release_open[s][h] = 1'b0;
          settle_pending[s] = 1'b1;
          return h;
        end
      end
      if (!half_loading[s][h] && half_valid[s][h] && half_tag[s][h] == row) begin
        release_open[s][h] = 1'b0;
        return h;
      end

      // Take-back. The released row stays in its half until the reload's LOAD_START arrives, but the half can
      // go active again only once it owes no writeback beats. The last beat leaves no sooner than 32 cycles
      // and two cycles a cell after the release, so an earlier swap underruns.
      if (release_open[s][h] && !other_loaded && half_tag_released[s][h] == row && half_valid_released[s][h]) begin
        elapsed = t - release_time[s][h];
        if (elapsed >= (31 + 2 * cells) * period_ns) begin
          if (by_output(s, $sformatf("bench: stripe %0d row %0d asked again %0.1f ns after its release, when its writeback may have ended",
                                     s, row, elapsed))) begin
            for (int c = 0; c < cells; c++) half_cells[s][h][c] = cells_released[s][h][c];
            half_tag[s][h] = row;
            half_loading[s][h] = 1'b0;
            half_valid[s][h] = 1'b1;
            release_open[s][h] = 1'b0;
            settle_pending[s] = 1'b1;
            return h;
          end
        end
      end
      if (half_loading[s][h] && half_tag[s][h] == row) resolve(s, h, t);
    end
    return -1;
  endfunction

  // The first pixel of the row whose output differs between the loaded counters and zero ones picks one. The
  // pixels before it come out the same either way, and so do their stress sums. Updates that the model wrote
  // into the half before an underrun is picked do not matter, since the half is then invalid.
  function automatic void settle(int s, int cell_index, logic [35:0] rgb, logic [47:0] actual,
                                 inout logic [63:0] counters);
    logic [47:0] loaded;
    logic [47:0] zero;
    int stress [4];
    int h;
    h = active_half[s];
    if (has_pending[s]) begin
      settle_pending[s] = 1'b0;
      fail($sformatf("bench: stripe %0d row %0d is settled at a sof that may apply a commit", s, settle_row[s]));
      return;
    end
    decompose(active[s], rgb, counters, loaded, stress);
    decompose(active[s], rgb, 64'd0, zero, stress);
    if (loaded == zero) return;
    settle_pending[s] = 1'b0;
    if (actual == zero) begin
      half_valid[s][h] = 1'b0;
      counters = '0;
      for (int c = 0; c <= cell_index; c++) line_read[s][c] = '0;
      settled_underrun[s]++;
      count_underrun(s, settle_row[s]);
    end else begin
      settled_loaded[s]++;
    end
  endfunction

  // WRITEBACK VERSIONS
  // Each valid release owes its row's cells to DRAM, and every word that the fabric writes must be the oldest
  // version still owed to that word.
  bit version_checks = 1'b0;
  logic [63:0] owed_versions [longint][$];

  function automatic string word_name(longint word);
    longint offset;
    raster_t r;
    r = raster[0];
    offset = (word <<< 3) - longint'(r.base);
    if (offset < 0 || r.row_stride == 0 || r.stripe_stride == 0) return $sformatf("word %h", word);
    return $sformatf("stripe %0d row %0d cell %0d", (offset % longint'(r.row_stride)) / longint'(r.stripe_stride),
                     offset / longint'(r.row_stride), (offset % longint'(r.stripe_stride)) / 8);
  endfunction

  // Rows of the same stripe and cell that hold this value now or in a release still owed.
  function automatic string rows_holding(longint word, logic [63:0] value);
    string rows;
    longint other;
    rows = "";
    for (int k = -64; k <= 64; k++) begin
      other = word + k * (longint'(raster[0].row_stride) >>> 3);
      if (k == 0 || !expected_map.exists(other)) continue;
      if (expected_map[other] == value) rows = {rows, " ", word_name(other)};
      else if (owed_versions.exists(other)) begin
        foreach (owed_versions[other][i]) if (owed_versions[other][i] == value) rows = {rows, " ", word_name(other)};
      end
    end
    return (rows == "") ? "" : {", the counters of", rows};
  endfunction

  function automatic void note_written(longint word, logic [63:0] value);
    logic [63:0] owed;
    if (!version_checks) return;
    if (!owed_versions.exists(word) || owed_versions[word].size() == 0) begin
      fail($sformatf("DRAM %s written with %h, but no valid release of that row owes a writeback%s", word_name(word),
                     value, rows_holding(word, value)));
      return;
    end
    owed = owed_versions[word].pop_front();
    if (value != owed) begin
      fail($sformatf("DRAM %s written with %h, the release owed there holds %h%s", word_name(word), value, owed,
                     rows_holding(word, value)));
    end
  endfunction

  // Every release still owed once streaming is idle was lost.
  function automatic void check_versions(string what);
    int missing;
    missing = 0;
    foreach (owed_versions[word]) begin
      if (owed_versions[word].size() == 0) continue;
      missing++;
      if (missing <= 6) begin
        fail($sformatf("%s: DRAM %s never received %0d released version(s), the next %h", what, word_name(word),
                       owed_versions[word].size(), owed_versions[word][0]));
      end
    end
    if (missing > 6) fail($sformatf("%s: %0d words lost released versions in all", what, missing));
  endfunction

  // released halves, until a swap takes them or a reload of another row surely reached them
  bit release_open [4][2];
  realtime release_time [4][2];
  int half_tag_released [4][2];
  bit half_valid_released [4][2];
  logic [63:0] cells_released [4][2][CELLS];

  // LINES
  function automatic void end_line(int s);
    if (!line_open[s]) return;
    if (line_pixels[s] >= 32 && line_half[s] >= 0) begin
      for (int c = 0; c < line_cells[s]; c++) begin
        half_cells[s][line_half[s]][c] = leak_update(active[s], line_read[s][c], line_sum[s][c]);
      end
    end
    line_open[s] = 1'b0;
    line_cells[s] = 0;
  endfunction

  function automatic void apply_event(int s, event_t e, realtime t_in);
    case (e.kind)
      EV_ENABLE: begin
        end_line(s);
        reset_stripe(s);
        enabled[s] = 1'b1;
        raster[s] = e.raster;
        start_load(s, 0, 0, e.t_request);
        start_load(s, 1, 1 % (int'(e.raster.lines) / 4), e.t_request);
      end
      EV_DISABLE: begin
        end_line(s);
        if (has_pending[s]) begin
          active[s] = pending[s].coeff;
          has_pending[s] = 1'b0;
          applied_frame[pending[s].id * 4 + s] = -2;
          applied_time[pending[s].id * 4 + s] = t_in;
          applied_after[pending[s].id * 4 + s] = t_in;
        end
        enabled[s] = 1'b0;
        sof_seen[s] = 1'b0;
        active_half[s] = -1;
        for (int h = 0; h < 2; h++) begin
          half_valid[s][h] = 1'b0;
          half_loading[s][h] = 1'b0;
        end
      end
      EV_COMMIT: begin
        if (enabled[s]) begin
          has_pending[s] = 1'b1;
          pending_deferred[s] = 1'b0;
          pending[s] = e;
        end else begin
          active[s] = e.coeff;
          active_known[s] = 1'b1;
          applied_frame[e.id * 4 + s] = -1;
          applied_time[e.id * 4 + s] = t_in;
          applied_after[e.id * 4 + s] = t_in;
        end
      end
    endcase
  endfunction

  function automatic void take_events(int s, realtime t_in);
    event_t e;
    while (event_next[s] < events.size() && events[event_next[s]].t_request < t_in) begin
      e = events[event_next[s]];
      if (t_in <= e.t_done + REGISTER_WINDOW_NS && e.kind != EV_COMMIT) begin
        undecided(s, $sformatf("bench: stripe %0d pixel at %0.1f ns is too close to a register event at %0.1f ns", s, t_in,
                       e.t_request));
      end
      if (e.kind == EV_COMMIT && !enabled[s] && t_in <= e.t_done + REGISTER_WINDOW_NS) begin
        undecided(s, $sformatf("bench: stripe %0d pixel at %0.1f ns is too close to a commit while disabled", s, t_in));
      end
      apply_event(s, e, t_in);
      event_next[s]++;
    end
  endfunction

  // Applies the events that every stripe has not seen yet, as if a pixel came now.
  function automatic void flush();
    for (int s = 0; s < 4; s++) begin
      while (event_next[s] < events.size()) begin
        apply_event(s, events[event_next[s]], $realtime);
        event_next[s]++;
      end
    end
  endfunction

  // COMMIT TIMING
  // Whether the pending commit of stripe s applies at a sof now: 0 not yet, 1 either way, 2 it must. The
  // commit goes out after the SWAP of the stripe's previous sof when that SWAP reached the top after the
  // request, and never after an earlier one, which the pending state already rules out.
  function automatic int commit_due(int s);
    realtime request_lo;
    realtime request_hi;
    if (pending_deferred[s]) return 2;
    if (commit_free[pending[s].id]) return 1;
    if (sof_before[s] <= 0) return 0;
    request_lo = pending[s].t_request + REQUEST_MIN_NS;
    request_hi = pending[s].t_request + REQUEST_MAX_NS;
    if (sof_before[s] + SWAP_MIN_NS > request_hi) return 2;
    if (sof_before[s] + SWAP_MAX_NS <= request_lo) return 0;
    return 1;
  endfunction

  // PIXEL STEP
  // Returns the expected output of one valid pixel; the actual output settles a commit that may apply at this sof.
  function automatic logic [47:0] step(int s, pixel_t p, realtime t_in, logic [47:0] actual);
    int col;
    int cell_index;
    bit in_raster;
    bit commit_now;
    bit commit_maybe;
    logic [63:0] counters;
    logic [47:0] wrgb;
    logic [47:0] other;
    int stress [4];
    int stress_other [4];

    take_events(s, t_in);
    commit_now = 1'b0;
    commit_maybe = 1'b0;

    if (p.sof || p.sol) begin
      end_line(s);
      if (p.sof) begin
        frame_number[s]++;
        if (enabled[s]) sof_seen[s] = 1'b1;
        line_number[s] = 0;
        if (has_pending[s]) begin
          case (commit_due(s))
            2: commit_now = 1'b1;
            1: commit_maybe = 1'b1;
            default: ;
          endcase
        end
      end else if (line_number[s] < 65535) begin
        line_number[s]++;
      end
      line_open[s] = 1'b1;
      line_pixels[s] = 0;
      line_cells[s] = 0;
      if (enabled[s] && sof_seen[s] && line_number[s] % 4 == 0 && line_number[s] < int'(raster[s].lines)) begin
        swap(s, line_number[s] / 4, t_in);
      end
      line_half[s] = active_half[s];
    end

    col = line_pixels[s];
    line_pixels[s]++;
    in_raster = enabled[s] && sof_seen[s] && line_open[s] && line_number[s] < int'(raster[s].lines)
             && col < int'(raster[s].width) && active_half[s] >= 0;
    cell_index = col >> 2;
    counters = '0;
    if (in_raster) begin
      if (col % 4 == 0) begin
        line_read[s][cell_index] = half_valid[s][active_half[s]] ? half_cells[s][active_half[s]][cell_index] : 64'd0;
        for (int e = 0; e < 4; e++) line_sum[s][cell_index][e] = 0;
        line_cells[s] = cell_index + 1;
      end
      counters = line_read[s][cell_index];
      if (settle_pending[s]) settle(s, cell_index, p.rgb, actual, counters);
    end

    // Outputs of a followed stripe are not judged, and its commit is taken to apply at the first sof that may.
    if (tracking[s] && (commit_now || commit_maybe)) begin
      commit_now = 1'b1;
      commit_maybe = 1'b0;
      pending_deferred[s] = 1'b0;
    end

    // A stripe that keeps the old set at the sof that must apply the commit is reported once and switched at
    // its next sof, so the rest of the run is still judged.
    if (commit_now && !pending_deferred[s] && !tracking[s]) begin
      decompose(active[s], p.rgb, counters, other, stress_other);
      decompose(pending[s].coeff, p.rgb, counters, wrgb, stress);
      if (wrgb == other) begin
        fail($sformatf("bench: stripe %0d cannot tell whether the commit applied at this sof (rgb %h gives %h either way)", s,
                       p.rgb, wrgb));
      end else if (actual == other) begin
        fail($sformatf("stripe %0d: commit requested at %0.1f ns not applied at the sof at %0.1f ns, which follows the frame-start SWAPs that came after it",
                       s, pending[s].t_request, t_in));
        pending_deferred[s] = 1'b1;
        commit_now = 1'b0;
      end
    end else if (commit_now) begin
      pending_deferred[s] = 1'b0;
    end
    if (commit_maybe) begin
      decompose(active[s], p.rgb, counters, other, stress_other);
      decompose(pending[s].coeff, p.rgb, counters, wrgb, stress);
      if (wrgb == other) begin
        fail($sformatf("bench: stripe %0d cannot tell whether the commit applied at this sof (rgb %h gives %h either way)", s,
                       p.rgb, wrgb));
        commit_now = 1'b1;
      end else if (actual == wrgb) begin
        commit_now = 1'b1;
      end
    end
    if (commit_now) begin
      active[s] = pending[s].coeff;
      has_pending[s] = 1'b0;
      applied_frame[pending[s].id * 4 + s] = frame_number[s];
      applied_time[pending[s].id * 4 + s] = t_in;
      applied_after[pending[s].id * 4 + s] = (sof_before[s] > pending[s].t_request) ? sof_before[s]
                                                                                    : pending[s].t_request;
    end
    if (p.sof && enabled[s]) sof_before[s] = t_in;

    last_counters[s] = counters;
    if (!active_known[s]) fail($sformatf("bench: stripe %0d pixel judged with unknown registers", s));
    decompose(active[s], p.rgb, counters, wrgb, stress);
    if (in_raster) begin
      for (int e = 0; e < 4; e++) line_sum[s][cell_index][e] += stress[e];
    end
    return wrgb;
  endfunction

  // OUTPUT CHECKS
  always @(posedge clk) begin
    pixel_t in_pixel;
    logic [47:0] expected;
    int slot;
    realtime t_in;
    cycle = cycle + 1;
    slot = int'(cycle % HISTORY);
    for (int s = 0; s < 4; s++) begin
      history[slot][s].valid = vi_valid[s];
      history[slot][s].sol = vi_sol[s];
      history[slot][s].sof = vi_sof[s];
      history[slot][s].rgb = vi_rgb[s];
      if (vi_valid[s] && vi_sof[s]) begin
        last_sof_input[s] = $realtime;
        if (sofs_since_commit[s] == 0) first_sof_after_commit[s] = $realtime;
        sofs_since_commit[s]++;
      end
    end
    history_time[slot] = $realtime;
    if (first_input_cycle < 0 && strict[0] && check_outputs && vi_valid[0]) first_input_cycle = cycle;

    if (check_outputs && cycle > HISTORY) begin
      slot = int'((cycle - latency + HISTORY) % HISTORY);
      t_in = history_time[slot];
      for (int s = 0; s < 4; s++) begin
        in_pixel = history[slot][s];
        if (!vo_valid[s] && (vo_wrgb[s] != '0 || vo_sol[s] || vo_sof[s])) begin
          fail($sformatf("stripe %0d: idle output cycle carries wrgb %h sol %0d sof %0d", s, vo_wrgb[s], vo_sol[s],
                         vo_sof[s]));
        end
        if (vo_valid[s] && s == 0 && first_output_cycle < 0 && first_input_cycle >= 0) begin
          first_output_cycle = cycle;
          measured_latency = int'(first_output_cycle - first_input_cycle) - 1;
          if (measured_latency != PIXEL_LATENCY || measured_latency > 18) begin
            fail($sformatf("pixel latency %0d cycles, expected %0d (at most 18)", measured_latency, PIXEL_LATENCY));
          end
        end
        if (vo_valid[s] && !in_pixel.valid) begin
          fail($sformatf("stripe %0d: valid output with no valid input %0d cycles before", s, latency));
        end else if (vo_valid[s] && (vo_sol[s] != in_pixel.sol || vo_sof[s] != in_pixel.sof)) begin
          fail($sformatf("stripe %0d: output sol/sof %0d/%0d, input had %0d/%0d", s, vo_sol[s], vo_sof[s],
                         in_pixel.sol, in_pixel.sof));
        end else if (strict[s]) begin
          if (in_pixel.valid && !vo_valid[s]) begin
            fail($sformatf("stripe %0d: pixel taken at %0.3f ns never came out", s, t_in));
          end else if (in_pixel.valid) begin
            expected = step(s, in_pixel, t_in, vo_wrgb[s]);
            checked_pixels++;
            if (expected != vo_wrgb[s] && mismatch_frame[s] != frame_number[s]) begin
              if (mismatch_frame[s] >= 0) note($sformatf("stripe %0d frame %0d: %0d pixels differ", s,
                                                       mismatch_frame[s], frame_mismatches[s]));
              mismatch_frame[s] = frame_number[s];
              frame_mismatches[s] = 0;
            end
            if (expected != vo_wrgb[s]) frame_mismatches[s]++;
            if (expected != vo_wrgb[s] && frame_mismatches[s] > 3) begin
              error_count++;
            end else if (expected != vo_wrgb[s]) begin
              fail($sformatf("stripe %0d frame %0d line %0d col %0d: rgb %h gives wrgb %h, expected %h (counters %h)",
                             s, frame_number[s], line_number[s], line_pixels[s] - 1, in_pixel.rgb, vo_wrgb[s],
                             expected, last_counters[s]));
            end
          end
        end else if (tracking[s] && in_pixel.valid) begin
          void'(step(s, in_pixel, t_in, vo_wrgb[s]));
        end
        if (vo_valid[s] && measuring) begin
          if (vo_sol[s] || vo_sof[s] || !line_measured[s]) begin
            if (line_measured[s]) active_ns[s] += line_last[s] - line_first[s] + period_ns;
            line_first[s] = $realtime;
            line_measured[s] = 1'b1;
          end
          line_last[s] = $realtime;
          measured_pixels[s]++;
          window_pixels++;
          if (first_output_time < 0) first_output_time = $realtime;
          last_output_time = $realtime;
        end
      end
    end
  end

  function automatic void measure(bit on);
    if (!on) begin
      for (int s = 0; s < 4; s++) begin
        if (line_measured[s]) active_ns[s] += line_last[s] - line_first[s] + period_ns;
        line_measured[s] = 1'b0;
      end
    end
    measuring = on;
  endfunction

  // Valid output pixels of the four stripes per ns of active video (the lines' first to last valid output).
  function automatic real gpixel_s();
    real total;
    total = 0.0;
    for (int s = 0; s < 4; s++) if (active_ns[s] > 0.0) total += real'(measured_pixels[s]) / active_ns[s];
    return total;
  endfunction

  function automatic real raster_gpixel_s();
    if (last_output_time <= first_output_time) return 0.0;
    return real'(window_pixels) / (last_output_time - first_output_time + period_ns);
  endfunction

  // All stripes applied each commit on the same frame. Where stripes start frames at different rates, one
  // COMMIT sent at one time must explain every stripe's sof: each applies at its first sof after the COMMIT.
  function automatic void check_commits();
    realtime latest_after;
    realtime earliest_apply;
    for (int id = 0; id < commit_count; id++) begin
      if (commit_free[id]) begin
        latest_after = 0;
        earliest_apply = 1.0e18;
        for (int s = 0; s < 4; s++) begin
          if (!applied_time.exists(id * 4 + s)) continue;
          if (applied_after[id * 4 + s] > latest_after) latest_after = applied_after[id * 4 + s];
          if (applied_time[id * 4 + s] < earliest_apply) earliest_apply = applied_time[id * 4 + s];
        end
        if (latest_after >= earliest_apply + COMMIT_TRIP_NS) begin
          fail($sformatf("commit %0d: no single COMMIT explains the stripes' switch, one applied at %0.1f ns and another waited past a sof at %0.1f ns",
                         id, earliest_apply, latest_after));
        end
        for (int s = 0; s < 4; s++) begin
          if (!applied_time.exists(id * 4 + s)) fail($sformatf("commit %0d never applied at stripe %0d", id, s));
        end
        continue;
      end
      for (int s = 1; s < 4; s++) begin
        if (applied_frame.exists(id * 4) != applied_frame.exists(id * 4 + s)
            || (applied_frame.exists(id * 4) && applied_frame[id * 4] != applied_frame[id * 4 + s])) begin
          fail($sformatf("commit %0d applied on frame %0d at stripe 0 but %0d at stripe %0d", id,
                         applied_frame.exists(id * 4) ? applied_frame[id * 4] : -9, applied_frame.exists(id * 4 + s)
                         ? applied_frame[id * 4 + s] : -9, s));
        end
      end
    end
  endfunction

  function automatic int commit_frame(int id, int s);
    return applied_frame.exists(id * 4 + s) ? applied_frame[id * 4 + s] : -9;
  endfunction

  // Expected PSTATUS of a stripe and the mask of its bits that can be judged now.
  function automatic void pstatus(int s, output logic [31:0] value, output logic [31:0] mask);
    int state;
    value = '0;
    mask = 32'h0fff_0007;
    value[0] = underrun_seen[s];
    if (underrun_unknown[s] && !underrun_seen[s]) mask[0] = 1'b0;
    if (rows_uncertain[s]) mask[27:1] = '0;
    for (int h = 0; h < 2; h++) begin
      value[1 + h] = half_valid[s][h];
      if (half_loading[s][h]) begin
        state = load_state(s, h, $realtime);
        value[1 + h] = (state == 1);
        if (state == 2 || (half_doubt[s][h] && state != 0)) mask[1 + h] = 1'b0;
      end
    end
    if (active_half[s] >= 0) value[27:16] = 12'(half_tag[s][active_half[s]]);
    else mask[27:16] = '0;
  endfunction

  // MAP
  function automatic logic [63:0] random_counters(int pattern);
    logic [63:0] value;
    for (int e = 0; e < 4; e++) begin
      case ((pattern == 0) ? 7 : ($urandom % 10))
        0, 1: value[16 * e +: 16] = 16'($urandom % 256);
        2, 3, 4: value[16 * e +: 16] = 16'($urandom);
        5, 6: value[16 * e +: 16] = 16'(30000 + ($urandom % 30000));
        7: value[16 * e +: 16] = 16'd0;
        8: value[16 * e +: 16] = 16'(65535 - ($urandom % 64));
        default: value[16 * e +: 16] = 16'(20000 + ($urandom % 20000));
      endcase
    end
    return value;
  endfunction

  // Fills the map (pattern 0 zeros, else random) and two guard cells each side of every row that are not in it.
  function automatic void init_map(raster_t r, int pattern);
    longint word;
    scl_tb.u_mem.map_word.delete();
    scl_tb.u_mem.clear_records();
    expected_map.delete();
    expected_written.delete();
    owed_versions.delete();
    for (int row = 0; row < int'(r.lines) / 4; row++) begin
      for (int s = 0; s < 4; s++) begin
        for (int c = 0; c < int'(r.width) / 4; c++) begin
          word = cell_word(r, s, row, c);
          scl_tb.u_mem.map_word[word] = 1'b1;
          expected_map[word] = random_counters(pattern);
          scl_tb.u_mem.mem[word] = expected_map[word];
        end
      end
    end
    for (int row = 0; row < int'(r.lines) / 4; row++) begin
      for (int s = 0; s < 4; s++) begin
        for (int c = -2; c < int'(r.width) / 4 + 2; c++) begin
          word = cell_word(r, s, row, c);
          if (!scl_tb.u_mem.map_word.exists(word)) scl_tb.u_mem.mem[word] = random_counters(1);
        end
      end
    end
  endfunction

  // Takes a map from a case file: line index (row * 4 + stripe) * N + cell_index.
  function automatic void load_map(raster_t r, ref logic [63:0] words [$]);
    longint word;
    int n;
    scl_tb.u_mem.map_word.delete();
    scl_tb.u_mem.clear_records();
    expected_map.delete();
    expected_written.delete();
    owed_versions.delete();
    n = int'(r.width) / 4;
    for (int row = 0; row < int'(r.lines) / 4; row++) begin
      for (int s = 0; s < 4; s++) begin
        for (int c = 0; c < n; c++) begin
          word = cell_word(r, s, row, c);
          scl_tb.u_mem.map_word[word] = 1'b1;
          expected_map[word] = words[(row * 4 + s) * n + c];
          scl_tb.u_mem.mem[word] = expected_map[word];
        end
      end
    end
  endfunction

  // Compares the memory with the expected map, written words included.
  function automatic void check_map(raster_t r, string what);
    longint word;
    int bad;
    bad = 0;
    for (int row = 0; row < int'(r.lines) / 4; row++) begin
      for (int s = 0; s < 4; s++) begin
        for (int c = 0; c < int'(r.width) / 4; c++) begin
          word = cell_word(r, s, row, c);
          if (scl_tb.u_mem.read_word(word) != expected_map[word]) begin
            bad++;
            if (bad <= 6) begin
              fail($sformatf("%s: map stripe %0d row %0d cell_index %0d holds %h, expected %h", what, s, row, c,
                             scl_tb.u_mem.read_word(word), expected_map[word]));
            end
          end
          if (scl_tb.u_mem.write_count.exists(word) && !expected_written.exists(word)) begin
            bad++;
            if (bad <= 6) fail($sformatf("%s: map stripe %0d row %0d cell_index %0d was written but never written back",
                                         what, s, row, c));
          end
          if (!scl_tb.u_mem.write_count.exists(word) && expected_written.exists(word)) begin
            bad++;
            if (bad <= 6) fail($sformatf("%s: map stripe %0d row %0d cell_index %0d was not written back", what, s, row,
                                         c));
          end
        end
      end
    end
    if (bad > 6) fail($sformatf("%s: %0d map words wrong in all", what, bad));
  endfunction

endmodule
