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

  always_ff @(posedge clk) begin
    if (rst) begin
      cr_q <= '0;
      cg_q <= '0;
      cb_q <= '0;
      kr_q <= '0;
      kg_q <= '0;
      kb_q <= '0;
      thresh_q <= '0;
      tol_q <= '0;
      leak_q <= '0;
      curve_q <= '0;
    end else if (write) begin
      case (write_offset)
        PREG_CR: cr_q <= write_data[11:0];
        PREG_CG: cg_q <= write_data[11:0];
        PREG_CB: cb_q <= write_data[11:0];
        PREG_KR: kr_q <= write_data[11:0];
        PREG_KG: kg_q <= write_data[11:0];
        PREG_KB: kb_q <= write_data[11:0];
        PREG_THRESH: thresh_q <= write_data[15:0];
        PREG_TOL: tol_q <= write_data[11:0];
        default: begin
          for (int e = 0; e < EMITTERS; e++) begin
            if (write_offset == PREG_LEAK_W + 8'(e)) begin
              leak_q[e] <= write_data[15:0];
            end
            for (int i = 0; i < SEGMENTS; i++) begin
              if (write_offset == PREG_CURVE + 8'(e * 16 + i)) begin
                curve_q[e*SEGMENTS+i] <= write_data[29:0];
              end
            end
          end
        end
      endcase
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
    if (rst) begin
      coeff_r <= '0;
      coeff_g <= '0;
      coeff_b <= '0;
      kw_r <= '0;
      kw_g <= '0;
      kw_b <= '0;
      kd_r <= '0;
      kd_g <= '0;
      kd_b <= '0;
      tol <= '0;
      thresh <= '0;
      leak <= '0;
      curves <= '0;
    end else begin
      if (apply_all || apply_coeff) begin
        coeff_r <= cr_q;
        coeff_g <= cg_q;
        coeff_b <= cb_q;
      end
      if (apply_all || apply_kw) begin
        kw_r <= limit_k(kr_q);
        kw_g <= limit_k(kg_q);
        kw_b <= limit_k(kb_q);
      end
      if (apply_all || apply_ctx) begin
        tol <= tol_q;
        thresh <= thresh_q;
        leak <= leak_q;
      end
      if (apply_all || apply_kd) begin
        kd_r <= limit_k(kr_q);
        kd_g <= limit_k(kg_q);
        kd_b <= limit_k(kb_q);
      end
      if (apply_all || apply_curve) begin
        curves <= curve_q;
      end
    end
  end

endmodule
