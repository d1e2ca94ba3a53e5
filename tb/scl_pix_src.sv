module scl_pix_src (
  input  logic             clk,
  output logic [3:0]       vi_valid,
  output logic [3:0]       vi_sol,
  output logic [3:0]       vi_sof,
  output logic [3:0][35:0] vi_rgb
);

  import scl_pkg::*;
  import scl_tb_pkg::*;

  int palette = 0;                             // 0 mixed, 1 gray ramp, 2 saturated
  bit fixed_first = 1'b0;                      // the first pixel of a frame is mid gray on every stripe
  logic [3:0] sof_every_line = '0;             // these stripes start a frame at every line start
  logic [3:0] stripe_on = '1;                  // stripes left out idle while the others take pixels
  longint pixels_sent = 0;
  realtime last_sof_time = 0;
  bit noisy_gaps = 1'b0;                       // gap cycles also carry random sol and sof
  int gap_mode = 0;                            // 0 random gaps, 1 gaps after column 0 and before column 3 of a cell, 2 a gap after every pixel

  // model-driven pixel streams
  logic [37:0] case_pixels [4][$];

  initial begin
    vi_valid = '0;
    vi_sol = '0;
    vi_sof = '0;
    vi_rgb = '0;
  end

  function automatic logic [11:0] channel(int low, int high);
    return 12'(low + ($urandom % (high - low + 1)));
  endfunction

  function automatic logic [35:0] random_rgb();
    logic [11:0] level;
    int pick;
    pick = $urandom % 16;
    if (palette == 1) begin
      level = channel(0, 4095);
      return {level, level, level};
    end
    if (palette == 2 || pick < 3) begin
      case ($urandom % 6)
        0: return {12'hfff, channel(0, 300), channel(0, 300)};
        1: return {channel(0, 300), 12'hfff, channel(0, 300)};
        2: return {channel(0, 300), channel(0, 300), 12'hfff};
        3: return {12'hfff, 12'hfff, channel(0, 400)};
        4: return {channel(3000, 4095), channel(0, 4095), channel(3000, 4095)};
        default: return {channel(0, 4095), 12'hfff, 12'hfff};
      endcase
    end
    if (pick < 7) begin
      level = channel(1500, 4095);
      return {level + channel(0, 200) - 12'd100, level, level - channel(0, 150)};
    end
    if (pick < 9) return {channel(3900, 4095), channel(3900, 4095), channel(3900, 4095)};
    if (pick == 9) return {channel(0, 60), channel(0, 60), channel(0, 60)};
    return {channel(0, 4095), channel(0, 4095), channel(0, 4095)};
  endfunction

  // One clk cycle on all four stripes; rgb of idle cycles is random to show it is ignored.
  task automatic drive(input logic valid, input logic sol, input logic sof);
    logic stripe_valid;
    logic stripe_sof;
    // Inputs change 100 ps after the edge. Driven on the edge itself, a netlist's input flops behind clock gates
    // took them one edge later than the RTL did in the zero-delay simulation.
    @(posedge clk); #0.1;
    if (valid && sof) last_sof_time = $realtime;
    for (int s = 0; s < 4; s++) begin
      stripe_valid = valid && stripe_on[s];
      stripe_sof = (sof || (sol && sof_every_line[s])) && stripe_valid;
      vi_valid[s] <= stripe_valid;
      vi_sol[s] <= stripe_valid ? sol : noisy_gaps && $urandom % 2 == 1;
      vi_sof[s] <= stripe_valid ? stripe_sof : noisy_gaps && $urandom % 2 == 1;
      if (stripe_sof && fixed_first) vi_rgb[s] <= {12'd2000, 12'd2000, 12'd2000};
      else vi_rgb[s] <= random_rgb();
      if (stripe_valid) pixels_sent++;
    end
  endtask

  // COMMAND SERVER
  // Callers queue commands and wait; the driving code then exists once.
  typedef enum int {COMMAND_LINE, COMMAND_IDLE, COMMAND_REPLAY} command_kind_t;
  typedef struct {
    command_kind_t kind;
    int pixels;
    bit sof;
    int gap_pct;
    int blank;
    bit sof_only;
  } command_t;

  command_t commands [$];
  int commands_issued = 0;
  int commands_done = 0;

  // Each command is a list of cycles; one drive call keeps the pixel code in one place.
  initial begin : server
    command_t c;
    int cycles;
    int i;
    int pixel;
    bit valid;
    bit sol;
    bit sof;
    bit gap_taken;
    bit gap_due;
    logic [37:0] p;
    forever begin
      wait (commands.size() > 0);
      c = commands.pop_front();
      if (c.kind == COMMAND_REPLAY) begin
        for (i = 0; i < case_pixels[0].size(); i++) begin
          p = case_pixels[0][i];
          if (i > 0 && (p[36] || p[37])) begin
            repeat (p[37] ? c.pixels : c.blank) drive(1'b0, 1'b0, 1'b0);
          end
          @(posedge clk); #0.1;
          for (int s = 0; s < 4; s++) begin
            p = case_pixels[s][i];
            vi_valid[s] <= 1'b1;
            vi_sof[s] <= p[37];
            vi_sol[s] <= p[36];
            vi_rgb[s] <= p[35:0];
          end
          pixels_sent += 4;
        end
        cycles = c.blank;
        pixel = 0;
        c.pixels = 0;
      end else if (c.kind == COMMAND_IDLE) begin
        cycles = c.pixels;
        c.pixels = 0;
      end else begin
        cycles = c.blank;
      end
      pixel = 0;
      gap_taken = 1'b0;
      while (pixel < c.pixels || cycles > 0) begin
        valid = 1'b0;
        sol = 1'b0;
        sof = 1'b0;
        if (pixel < c.pixels) begin
          gap_due = pixel > 0 && !gap_taken && (gap_mode == 2 || (gap_mode == 1 && pixel % 4 inside {1, 3}));
          if (pixel == 0 || (!gap_due && (c.gap_pct == 0 || ($urandom % 100) >= c.gap_pct))) begin
            valid = 1'b1;
            sol = (pixel == 0) && !c.sof_only;
            sof = (pixel == 0) && c.sof;
            pixel++;
            gap_taken = 1'b0;
          end else begin
            gap_taken = 1'b1;
          end
        end else begin
          cycles--;
        end
        drive(valid, sol, sof);
      end
      commands_done++;
    end
  end

  function automatic void queue(command_kind_t kind, int pixels, bit sof = 1'b0, int gap_pct = 0, int blank = 0,
                                bit sof_only = 1'b0);
    command_t c;
    c.kind = kind;
    c.pixels = pixels;
    c.sof = sof;
    c.gap_pct = gap_pct;
    c.blank = blank;
    c.sof_only = sof_only;
    commands_issued++;
    commands.push_back(c);
  endfunction

  task automatic submit(command_kind_t kind, int pixels, bit sof = 1'b0, int gap_pct = 0, int blank = 0,
                        bit sof_only = 1'b0);
    queue(kind, pixels, sof, gap_pct, blank, sof_only);
    wait_done();
  endtask

  task automatic wait_done();
    wait (commands_done == commands_issued);
  endtask

  // Queues whole frames and returns at once.
  function automatic void queue_frames(int count, int width, int lines, int blank, int gap_pct, int vblank);
    repeat (count) begin
      for (int l = 0; l < lines; l++) queue(COMMAND_LINE, width, l == 0, gap_pct, blank);
      queue(COMMAND_IDLE, vblank);
    end
  endfunction

  task automatic idle(int cycles);
    submit(COMMAND_IDLE, cycles);
  endtask

  // A line of pixels with optional random gaps; sol is left out when sof_only is set.
  task automatic line(int pixels, bit sof, int gap_pct, int blank, bit sof_only = 1'b0);
    submit(COMMAND_LINE, pixels, sof, gap_pct, blank, sof_only);
  endtask

  task automatic frame(int width, int lines, int blank, int gap_pct, int vblank);
    for (int l = 0; l < lines; l++) line(width, l == 0, gap_pct, blank);
    idle(vblank);
  endtask

  // Replays case streams: pixels back to back within a line, blank cycles before every line start.
  task automatic replay(int blank, int vblank);
    submit(COMMAND_REPLAY, vblank, 1'b0, 0, blank);
  endtask

endmodule
