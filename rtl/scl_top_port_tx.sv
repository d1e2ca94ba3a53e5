// Down stripe port sender of the top: credit count and beat selection.
module scl_top_port_tx
  import scl_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // control beats from the register file (ENABLE, COMMIT)
  input  logic        rf_ctrl_valid,
  input  logic [31:0] rf_ctrl_data,
  output logic        rf_ctrl_take,

  // control beats from the sequencer (LOAD_START, LOAD_END, WB_GRANT)
  input  logic        seq_ctrl_valid,
  input  logic [31:0] seq_ctrl_data,
  output logic        seq_ctrl_take,

  // partition register access, a write sends its data beat right after the header
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_offset,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,

  // cell data of a load
  input  logic        cell_valid,
  input  logic [31:0] cell_data,
  output logic        cell_take,

  // channel
  output logic        sd_valid,
  output logic [1:0]  sd_kind,
  output logic [31:0] sd_data,
  input  logic        sd_credit
);

  logic [4:0]  credits_q;
  logic        reg_data_due_q;
  logic        send;
  logic [1:0]  send_kind;
  logic [31:0] send_data;
  logic        header_sent;

  // BEAT SELECTION
  always_comb begin
    send = 1'b0;
    send_kind = KIND_CELL;
    send_data = cell_data;
    rf_ctrl_take = 1'b0;
    seq_ctrl_take = 1'b0;
    reg_done = 1'b0;
    header_sent = 1'b0;
    cell_take = 1'b0;
    if (credits_q != 5'd0) begin
      if (reg_data_due_q) begin
        send = 1'b1;
        send_kind = KIND_REG;
        send_data = reg_wdata;
        reg_done = 1'b1;
      end else if (rf_ctrl_valid) begin
        send = 1'b1;
        send_kind = KIND_CTRL;
        send_data = rf_ctrl_data;
        rf_ctrl_take = 1'b1;
      end else if (seq_ctrl_valid) begin
        send = 1'b1;
        send_kind = KIND_CTRL;
        send_data = seq_ctrl_data;
        seq_ctrl_take = 1'b1;
      end else if (reg_valid) begin
        send = 1'b1;
        send_kind = KIND_REG;
        send_data = {reg_write, 23'd0, reg_offset};
        header_sent = reg_write;
        reg_done = ~reg_write;
      end else if (cell_valid) begin
        send = 1'b1;
        cell_take = 1'b1;
      end
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      credits_q <= 5'(PORT_CREDITS);
      reg_data_due_q <= 1'b0;
    end else begin
      credits_q <= credits_q - {4'd0, send} + {4'd0, sd_credit};
      if (header_sent) begin
        reg_data_due_q <= 1'b1;
      end else if (reg_done) begin
        reg_data_due_q <= 1'b0;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      sd_valid <= 1'b0;
    end else begin
      sd_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      sd_kind <= send_kind;
      sd_data <= send_data;
    end
  end

endmodule
