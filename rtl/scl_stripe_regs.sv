// Partition registers: shadow copies written from the stripe port and active copies applied by commit.
module scl_stripe_regs (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          write,
  input  logic [7:0]                    write_offset,
  input  logic [29:0]                   write_data,
  input  logic [7:0]                    read_offset,
  output logic [31:0]                   read_data,
  input  logic [31:0]                   status,
  input  logic                          apply_all,      // commit while video is disabled
  input  logic                          apply_coeff,    // sof enters R1
  input  logic                          apply_kw,       // sof enters R4
  input  logic                          apply_ctx,      // sof enters R8
  input  logic                          apply_kd,       // sof enters R9
  input  logic                          apply_curve,    // sof enters R12
  output logic [11:0]                   coeff_r,
  output logic [11:0]                   coeff_g,
  output logic [11:0]                   coeff_b,
  output logic [11:0]                   kw_r,
  output logic [11:0]                   kw_g,
  output logic [11:0]                   kw_b,
  output logic [11:0]                   kd_r,
  output logic [11:0]                   kd_g,
  output logic [11:0]                   kd_b,
  output logic [11:0]                   tol,
  output logic [15:0]                   thresh,
  output logic [scl_pkg::EMITTERS-1:0][15:0] leak,
  output logic [scl_pkg::EMITTERS-1:0][scl_pkg::SEGMENTS-1:0][29:0] curves
);

  import scl_pkg::*;

  // k above 2048 is used as 2048.
  function automatic logic [11:0] limit_k(input logic [11:0] k);
    return (k[11] && k[10:0] != 11'd0) ? 12'd2048 : k;
  endfunction

  // SHADOW COPY
  // Reset is folded into each group's enable, so synthesis gates every group with one clock gate.
  logic [11:0]                             cr_q;
  logic [11:0]                             cg_q;
  logic [11:0]                             cb_q;
  logic [11:0]                             kr_q;
  logic [11:0]                             kg_q;
  logic [11:0]                             kb_q;
  logic [15:0]                             thresh_q;
  logic [11:0]                             tol_q;
  logic [EMITTERS-1:0][15:0]               leak_q;
  logic [EMITTERS*SEGMENTS-1:0][29:0]      curve_q;     // emitter e, segment i at e*SEGMENTS+i
  logic [29:0]                             data;

  assign data = rst ? 30'd0 : write_data;

  always_ff @(posedge clk) begin
    if (rst || (write && write_offset == PREG_CR)) begin
      cr_q <= data[11:0];
    end
    if (rst || (write && write_offset == PREG_CG)) begin
      cg_q <= data[11:0];
    end
    if (rst || (write && write_offset == PREG_CB)) begin
      cb_q <= data[11:0];
    end
    if (rst || (write && write_offset == PREG_KR)) begin
      kr_q <= data[11:0];
    end
    if (rst || (write && write_offset == PREG_KG)) begin
      kg_q <= data[11:0];
    end
    if (rst || (write && write_offset == PREG_KB)) begin
      kb_q <= data[11:0];
    end
    if (rst || (write && write_offset == PREG_THRESH)) begin
      thresh_q <= data[15:0];
    end
    if (rst || (write && write_offset == PREG_TOL)) begin
      tol_q <= data[11:0];
    end
    for (int e = 0; e < EMITTERS; e++) begin
      if (rst || (write && write_offset == PREG_LEAK_W + 8'(e))) begin
        leak_q[e] <= data[15:0];
      end
      for (int i = 0; i < SEGMENTS; i++) begin
        if (rst || (write && write_offset == PREG_CURVE + 8'(e * 16 + i))) begin
          curve_q[e*SEGMENTS+i] <= data;
        end
      end
    end
  end

  // READ BACK
  always_comb begin
    read_data = '0;
    case (read_offset)
      PREG_CR: read_data[11:0] = cr_q;
      PREG_CG: read_data[11:0] = cg_q;
      PREG_CB: read_data[11:0] = cb_q;
      PREG_KR: read_data[11:0] = kr_q;
      PREG_KG: read_data[11:0] = kg_q;
      PREG_KB: read_data[11:0] = kb_q;
      PREG_THRESH: read_data[15:0] = thresh_q;
      PREG_TOL: read_data[11:0] = tol_q;
      PREG_PSTATUS: read_data = status;
      default: begin
        for (int e = 0; e < EMITTERS; e++) begin
          if (read_offset == PREG_LEAK_W + 8'(e)) begin
            read_data[15:0] = leak_q[e];
          end
          for (int i = 0; i < SEGMENTS; i++) begin
            if (read_offset == PREG_CURVE + 8'(e * 16 + i)) begin
              read_data[29:0] = curve_q[e*SEGMENTS+i];
            end
          end
        end
      end
    endcase
  end

  // ACTIVE COPIES
  // Each group is copied when the committing sof reaches the stage that uses it.
  always_ff @(posedge clk) begin
    if (rst || apply_all || apply_coeff) begin
      coeff_r <= rst ? '0 : cr_q;
      coeff_g <= rst ? '0 : cg_q;
      coeff_b <= rst ? '0 : cb_q;
    end
    if (rst || apply_all || apply_kw) begin
      kw_r <= rst ? '0 : limit_k(kr_q);
      kw_g <= rst ? '0 : limit_k(kg_q);
      kw_b <= rst ? '0 : limit_k(kb_q);
    end
    if (rst || apply_all || apply_ctx) begin
      tol <= rst ? '0 : tol_q;
      thresh <= rst ? '0 : thresh_q;
      leak <= rst ? '0 : leak_q;
    end
    if (rst || apply_all || apply_kd) begin
      kd_r <= rst ? '0 : limit_k(kr_q);
      kd_g <= rst ? '0 : limit_k(kg_q);
      kd_b <= rst ? '0 : limit_k(kb_q);
    end
    if (rst || apply_all || apply_curve) begin
      curves <= rst ? '0 : curve_q;
    end
  end

endmodule
