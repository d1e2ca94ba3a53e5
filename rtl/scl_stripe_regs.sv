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
  // Each group is copied when the committing sof reaches the stage that uses it. The copies
  // are held inverted because the kit's flops have only a QN output, so neither side of a
  // copy needs an inverter. Reset loads them from the shadow copy, which is zero from the
  // first reset cycle on, and reset lasts far longer than the two cycles this takes.
  logic [2:0][11:0]                        coeff_n_q;
  logic [2:0][11:0]                        kw_n_q;
  logic [2:0][11:0]                        kd_n_q;
  logic [11:0]                             tol_n_q;
  logic [15:0]                             thresh_n_q;
  logic [EMITTERS-1:0][15:0]               leak_n_q;
  logic [EMITTERS*SEGMENTS-1:0][29:0]      curves_n_q;

  always_ff @(posedge clk) begin
    if (rst || apply_all || apply_coeff) begin
      coeff_n_q <= ~{cr_q, cg_q, cb_q};
    end
    if (rst || apply_all || apply_kw) begin
      kw_n_q <= ~{limit_k(kr_q), limit_k(kg_q), limit_k(kb_q)};
    end
    if (rst || apply_all || apply_ctx) begin
      tol_n_q <= ~tol_q;
      thresh_n_q <= ~thresh_q;
      leak_n_q <= ~leak_q;
    end
    if (rst || apply_all || apply_kd) begin
      kd_n_q <= ~{limit_k(kr_q), limit_k(kg_q), limit_k(kb_q)};
    end
    if (rst || apply_all || apply_curve) begin
      curves_n_q <= ~curve_q;
    end
  end

  assign {coeff_r, coeff_g, coeff_b} = ~coeff_n_q;
  assign {kw_r, kw_g, kw_b} = ~kw_n_q;
  assign {kd_r, kd_g, kd_b} = ~kd_n_q;
  assign tol = ~tol_n_q;
  assign thresh = ~thresh_n_q;
  assign leak = ~leak_n_q;
  assign curves = ~curves_n_q;

endmodule
