// Register port front end on clk_reg, with its request and acknowledge toward clk_pix.
module scl_reg_if (
  input  logic        clk,
  input  logic        rst,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  // crossing to clk_pix, address and data held while the request is high
  output logic        cross_req,
  output logic        cross_we,
  output logic [9:0]  cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata,
  output logic        cross_ack_sync
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    HOLD
  } state_t;

  state_t state_q;
  logic   ack_sync;

  scl_sync #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_ack_sync (
    .clk(clk),
    .rst(1'b0),
    .d(cross_ack),
    .q(ack_sync)
  );

  assign cross_ack_sync = ack_sync;

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      cross_req <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (reg_req) begin
            cross_req <= 1'b1;
            state_q <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (ack_sync) begin
            cross_req <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= cross_rdata;
            state_q <= HOLD;
          end
        end
        default: begin
          // ack falls only once the far side is idle again, so the next request starts clean
          if (!reg_req && !ack_sync) begin
            reg_ack <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // ACCESS CAPTURE
  always_ff @(posedge clk) begin
    if (state_q == IDLE && reg_req) begin
      cross_we <= reg_we;
      cross_addr <= reg_addr[11:2];
      cross_wdata <= reg_wdata;
    end
  end

endmodule
