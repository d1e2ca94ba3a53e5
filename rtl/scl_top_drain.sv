// Read staging FIFO drain: entries in command order, four cell beats each, to the stripe that loads them.
module scl_top_drain #(
  parameter int DESC_ABITS = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         cross_down,
  input  logic         cross_clear,

  // one descriptor per read burst, in command order
  input  logic         desc_push,
  input  logic [1:0]   desc_stripe,
  input  logic [4:0]   desc_beats,
  output logic         desc_full,

  // read staging FIFO, pixel side
  output logic         fifo_read,
  input  logic [7:0]   fifo_ptr,
  input  logic [7:0]   fifo_wptr,
  input  logic [127:0] fifo_data,

  // cell beats to the stripe ports
  output logic [3:0]   cell_valid,
  output logic [31:0]  cell_data,
  input  logic [3:0]   cell_take,

  // an entry has left for its stripe
  output logic         entry_done,
  output logic [1:0]   entry_stripe,
  output logic         empty
);

  logic [6:0]   head;
  logic         desc_empty;
  logic         desc_pop;
  logic [4:0]   read_count_q;
  logic         hold_valid_q;
  logic [1:0]   hold_stripe_q;
  logic [1:0]   hold_beat_q;
  logic         hold_fresh_q;
  logic [127:0] hold_data_q;
  logic [127:0] entry_data;
  logic         take;
  logic         hold_free;

  scl_top_queue #(
    .WIDTH(7),
    .ABITS(DESC_ABITS)
  ) u_desc (
    .clk(clk),
    .clear(rst || cross_clear),
    .push(desc_push),
    .push_data({desc_stripe, desc_beats}),
    .pop(desc_pop),
    .head(head),
    .empty(desc_empty),
    .full(desc_full)
  );

  // SRAM READ
  // The next entry is read in the cycle its last beat leaves, so beats flow without a gap.
  assign take = hold_valid_q && cell_take[hold_stripe_q];
  assign hold_free = !hold_valid_q || (hold_beat_q == 2'd3 && take);
  assign fifo_read = !cross_down && !desc_empty && fifo_wptr != fifo_ptr && hold_free;
  assign desc_pop = fifo_read && read_count_q + 5'd1 == head[4:0];

  always_ff @(posedge clk) begin
    if (rst || cross_clear) begin
      read_count_q <= 5'd0;
    end else if (desc_pop) begin
      read_count_q <= 5'd0;
    end else if (fifo_read) begin
      read_count_q <= read_count_q + 5'd1;
    end
  end

  // BEAT SPLIT
  always_ff @(posedge clk) begin
    if (rst || cross_down) begin
      hold_valid_q <= 1'b0;
      hold_fresh_q <= 1'b0;
      hold_stripe_q <= 2'd0;
      hold_beat_q <= 2'd0;
    end else begin
      hold_fresh_q <= fifo_read;
      if (fifo_read) begin
        hold_valid_q <= 1'b1;
        hold_stripe_q <= head[6:5];
        hold_beat_q <= 2'd0;
      end else if (take) begin
        hold_beat_q <= hold_beat_q + 2'd1;
        if (hold_beat_q == 2'd3) begin
          hold_valid_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hold_fresh_q) begin
      hold_data_q <= fifo_data;
    end
  end

  assign entry_data = hold_fresh_q ? fifo_data : hold_data_q;
  assign cell_data = entry_data[32*hold_beat_q +: 32];

  always_comb begin
    cell_valid = 4'd0;
    cell_valid[hold_stripe_q] = hold_valid_q;
  end

  assign entry_done = take && hold_beat_q == 2'd3;
  assign entry_stripe = hold_stripe_q;
  assign empty = desc_empty && !hold_valid_q;

endmodule
