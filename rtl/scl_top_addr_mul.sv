// Row address unit: BASE + stripe * STRIPE_STRIDE + row * ROW_STRIDE in 256-byte units, by carry-save steps.
module scl_top_addr_mul (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [1:0]  stripe,
  input  logic [11:0] row,
  input  logic [31:0] base,             // address bits 39:8
  input  logic [23:0] row_stride,       // stride bits 31:8
  input  logic [23:0] stripe_stride,
  output logic        busy,
  output logic        done,
  output logic [31:0] result            // address bits 39:8
);

  typedef enum logic [1:0] {
    IDLE,
    ACCUMULATE,
    ADD_LOW,
    ADD_HIGH
  } state_t;

  state_t      state_q;
  logic [3:0]  step_q;
  logic [13:0] bits_q;
  logic [31:0] operand_q;
  logic [31:0] sum_q;
  logic [31:0] carry_q;
  logic        low_carry_q;
  logic        done_q;
  logic [31:0] addend;
  logic [16:0] low_sum;

  // One multiplier bit per step, stripe bits first, each step a 3:2 compression, then a
  // carry-propagate add split over two cycles; the address is wanted once per row.
  assign addend = bits_q[0] ? operand_q : 32'd0;
  assign low_sum = {1'b0, sum_q[15:0]} + {1'b0, carry_q[15:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= ACCUMULATE;
          end
        end
        ACCUMULATE: begin
          if (step_q == 4'd13) begin
            state_q <= ADD_LOW;
          end
        end
        ADD_LOW: begin
          state_q <= ADD_HIGH;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state_q)
      IDLE: begin
        step_q <= 4'd0;
        bits_q <= {row, stripe};
        operand_q <= {8'd0, stripe_stride};
        sum_q <= base;
        carry_q <= 32'd0;
      end
      ACCUMULATE: begin
        step_q <= step_q + 4'd1;
        bits_q <= bits_q >> 1;
        operand_q <= (step_q == 4'd1) ? {8'd0, row_stride} : {operand_q[30:0], 1'b0};
        sum_q <= sum_q ^ carry_q ^ addend;
        carry_q <= {(sum_q[30:0] & carry_q[30:0]) | (sum_q[30:0] & addend[30:0]) | (carry_q[30:0] & addend[30:0]), 1'b0};
      end
      ADD_LOW: begin
        result[15:0] <= low_sum[15:0];
        low_carry_q <= low_sum[16];
      end
      default: begin
        result[31:16] <= sum_q[31:16] + carry_q[31:16] + {15'd0, low_carry_q};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= 1'b0;
    end else begin
      done_q <= state_q == ADD_HIGH;
    end
  end

  assign busy = state_q != IDLE;
  assign done = done_q;

endmodule
