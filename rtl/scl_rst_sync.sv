// Reset synchronizer that holds the internal reset until the domain's crossings release it.
module scl_rst_sync (
  input  logic clk,
  input  logic rst_n,        // asynchronous port reset
  input  logic release_ok,   // crossings acknowledged
  output logic port_rst,
  output logic rst
);

  logic rst_n_sync;
  logic boot_q;
  logic rst_q;

  scl_sync #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk(clk),
    .rst(1'b0),
    .d(rst_n),
    .q(rst_n_sync)
  );

  assign port_rst = ~rst_n_sync;

  // HOLD AFTER RELEASE
  always_ff @(posedge clk) begin
    if (port_rst) begin
      boot_q <= 1'b1;
    end else if (release_ok) begin
      boot_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    rst_q <= port_rst | (boot_q & ~release_ok);
  end

  assign rst = rst_q;

endmodule
