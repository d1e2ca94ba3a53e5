// Stripe port receiver: input register, receive buffer and credit return.
module scl_port_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [1:0]  in_kind,
  input  logic [31:0] in_data,
  output logic        credit,
  output logic        head_valid,
  output logic [1:0]  head_kind,
  output logic [31:0] head_data,
  input  logic        pop
);

  import scl_pkg::*;

  localparam int PTR_BITS = $clog2(PORT_BUFFER);

  logic                              in_valid_q;
  logic [1:0]                        in_kind_q;
  logic [31:0]                       in_data_q;
  logic [PORT_BUFFER-1:0][33:0]      buffer_q;
  logic [PTR_BITS:0]                 write_ptr_q;
  logic [PTR_BITS:0]                 read_ptr_q;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
    if (in_valid) begin
      in_kind_q <= in_kind;
      in_data_q <= in_data;
    end
  end

  // BUFFER
  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      buffer_q[write_ptr_q[PTR_BITS-1:0]] <= {in_kind_q, in_data_q};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      credit <= 1'b0;
    end else begin
      if (in_valid_q) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (pop && head_valid) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
      credit <= pop && head_valid;
    end
  end

  assign head_valid = write_ptr_q != read_ptr_q;
  assign {head_kind, head_data} = buffer_q[read_ptr_q[PTR_BITS-1:0]];

endmodule
