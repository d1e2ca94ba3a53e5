module scl_reg_host (
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_ack
);

  import scl_tb_pkg::*;

  int timeout_cycles = 400;                    // clk cycles for either handshake edge
  bit drop_on_reset = 1'b0;                    // abandon an access when the register reset asserts
  bit pixel_in_reset = 1'b0;                   // set by the bench while rst_pix_n is low
  realtime pixel_reset_start = 0;
  int access_count = 0;
  bit hung = 1'b0;
  realtime last_request = 0;
  realtime last_acknowledge = 0;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // One four-phase access; call it right after a clk edge (req rises with this edge).
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit ok);
    int count;
    ok = 1'b0;
    rdata = '0;
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    last_request = $realtime;
    access_count++;

    count = 0;
    do begin
      @(posedge clk);
      count++;
      if (drop_on_reset && !rst_n) begin
        reg_req <= 1'b0;
        return;
      end
    end while (!reg_ack && count < timeout_cycles);
    if (!reg_ack) begin
      fail($sformatf("register %s at %h: no acknowledge after %0d clk_reg cycles", write ? "write" : "read", addr,
                     timeout_cycles));
      reg_req <= 1'b0;
      hung = 1'b1;
      return;
    end
    rdata = reg_rdata;
    last_acknowledge = $realtime;
    reg_req <= 1'b0;

    count = 0;
    do begin
      @(posedge clk);
      count++;
    end while (reg_ack && count < timeout_cycles);
    if (reg_ack) begin
      fail($sformatf("register access at %h: acknowledge still high %0d cycles after the request fell", addr,
                     timeout_cycles));
      return;
    end
    ok = 1'b1;
  endtask

  // HANDSHAKE RULES
  logic ack_q = 1'b0;
  logic req_q = 1'b0;
  logic [31:0] rdata_q = '0;
  int reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles = rst_n ? 0 : reset_cycles + 1;
    if (reset_cycles > 4 && reg_ack) fail("register port: acknowledge high while the register reset is asserted");
    if (rst_n && reset_cycles == 0) begin
      if (reg_ack && !ack_q && !req_q) fail("register port: acknowledge rose with no request");
      // an access that reached the register file before the reset may still be acknowledged
      if (reg_ack && !ack_q && pixel_in_reset && last_request > pixel_reset_start + 10.0) begin
        fail("register port: an access raised during the pixel reset was acknowledged before the reset ended");
      end
      if (reg_ack && ack_q && req_q && reg_rdata != rdata_q) fail("register port: read data changed while acknowledged");
    end
    ack_q <= reg_ack;
    req_q <= reg_req;
    rdata_q <= reg_rdata;
  end

endmodule
