// AXI4 master on clk_fab: issues row bursts from the command FIFO and moves their data through the staging FIFOs.
module scl_axi_master (
  input  logic         clk,
  input  logic         rst,
  input  logic         stop,           // crossing reset requested: issue nothing new
  input  logic         clear,          // crossing cleared: fabric-side pointers to zero
  output logic         drained,

  // command FIFO, fabric side: {write, beats - 1, address bits 39:8}
  input  logic         cmd_valid,
  input  logic [36:0]  cmd_data,
  output logic         cmd_pop,

  // write staging FIFO, fabric side
  output logic         wfifo_read,
  input  logic [7:0]   wfifo_wptr,
  input  logic [127:0] wfifo_data,

  // read staging FIFO, fabric side
  output logic         rfifo_push,
  output logic [127:0] rfifo_data,

  // completion FIFO, fabric side: {write, error}
  output logic         cpl_push,
  output logic [1:0]   cpl_data,

  // AXI4 write address
  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,

  // AXI4 write data
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,

  // AXI4 write response
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  // AXI4 read address
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,

  // AXI4 read data
  input  logic [3:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready
);

  logic         cmd_write;
  logic [3:0]   cmd_len;
  logic [31:0]  cmd_addr;
  logic [7:0]   aw_ptr_q;
  logic [7:0]   staged;
  logic         issue_read;
  logic         issue_write;
  logic [4:0]   reads_open_q;
  logic [4:0]   writes_open_q;

  logic [3:0]   wq_head;
  logic         wq_empty;
  logic         wq_full;
  logic         w_start;
  logic         w_active_q;
  logic [4:0]   w_left_q;
  logic         w_pend_q;
  logic         w_pend_last_q;
  logic [1:0]   w_count_q;
  logic [127:0] w_data1_q;
  logic         w_last1_q;
  logic         w_pop;

  logic         r_valid_q;
  logic [127:0] r_data_q;
  logic         r_error_q;
  logic         r_last_q;
  logic         r_burst_error_q;
  logic         r_done;
  logic         r_report;

  logic         b_valid_q;
  logic         b_error_q;
  logic         b_take;
  logic         b_done;
  logic         b_valid_next;

  assign {cmd_write, cmd_len, cmd_addr} = cmd_data;

  // FIXED FIELDS
  assign m_axi_awid = 4'd0;
  assign m_axi_awsize = 3'd4;
  assign m_axi_awburst = 2'd1;
  assign m_axi_arid = 4'd0;
  assign m_axi_arsize = 3'd4;
  assign m_axi_arburst = 2'd1;
  assign m_axi_wstrb = 16'hFFFF;

  // ISSUE
  // An AW goes out only once its whole burst is in the write staging FIFO. The address
  // registers load only while empty, which keeps the ready inputs off the wide load path.
  assign staged = wfifo_wptr - aw_ptr_q;
  assign issue_read = !rst && !stop && cmd_valid && !cmd_write && !m_axi_arvalid;
  assign issue_write = !rst && !stop && cmd_valid && cmd_write && !m_axi_awvalid && !wq_full
                    && staged > {4'd0, cmd_len};
  assign cmd_pop = issue_read || issue_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_arvalid <= 1'b0;
      m_axi_awvalid <= 1'b0;
    end else begin
      if (issue_read) begin
        m_axi_arvalid <= 1'b1;
      end else if (m_axi_arready) begin
        m_axi_arvalid <= 1'b0;
      end
      if (issue_write) begin
        m_axi_awvalid <= 1'b1;
      end else if (m_axi_awready) begin
        m_axi_awvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      m_axi_araddr <= {cmd_addr, 8'd0};
      m_axi_arlen <= {4'd0, cmd_len};
    end
    if (issue_write) begin
      m_axi_awaddr <= {cmd_addr, 8'd0};
      m_axi_awlen <= {4'd0, cmd_len};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      aw_ptr_q <= 8'd0;
    end else if (issue_write) begin
      aw_ptr_q <= aw_ptr_q + {3'd0, cmd_len} + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_open_q <= 5'd0;
      writes_open_q <= 5'd0;
    end else begin
      reads_open_q <= reads_open_q + {4'd0, issue_read} - {4'd0, r_done};
      writes_open_q <= writes_open_q + {4'd0, issue_write} - {4'd0, b_done};
    end
  end

  // WRITE DATA
  scl_top_queue #(
    .WIDTH(4),
    .ABITS(2)
  ) u_write_bursts (
    .clk(clk),
    .clear(rst),
    .push(issue_write),
    .push_data(cmd_len),
    .pop(w_start),
    .head(wq_head),
    .empty(wq_empty),
    .full(wq_full)
  );

  // Two output entries: a read is issued when the entry it fills is sure to be free.
  assign w_start = !rst && !w_active_q && !wq_empty;
  assign w_pop = m_axi_wvalid && m_axi_wready;
  assign wfifo_read = !rst && w_active_q
                   && ({1'b0, w_count_q} + {2'd0, w_pend_q} - {2'd0, w_pop}) <= 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_active_q <= 1'b0;
      w_left_q <= 5'd0;
      w_pend_q <= 1'b0;
      w_pend_last_q <= 1'b0;
    end else begin
      w_pend_q <= wfifo_read;
      if (w_start) begin
        w_active_q <= 1'b1;
        w_left_q <= {1'b0, wq_head} + 5'd1;
      end else if (wfifo_read) begin
        w_left_q <= w_left_q - 5'd1;
        w_pend_last_q <= w_left_q == 5'd1;
        if (w_left_q == 5'd1) begin
          w_active_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w_count_q <= 2'd0;
      m_axi_wvalid <= 1'b0;
    end else begin
      w_count_q <= w_count_q + {1'b0, w_pend_q} - {1'b0, w_pop};
      m_axi_wvalid <= (w_count_q + {1'b0, w_pend_q} - {1'b0, w_pop}) != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (w_pop) begin
      if (w_count_q == 2'd2) begin
        m_axi_wdata <= w_data1_q;
        w_data1_q <= wfifo_data;
      end else begin
        m_axi_wdata <= wfifo_data;
      end
    end else if (w_pend_q) begin
      if (w_count_q == 2'd0) begin
        m_axi_wdata <= wfifo_data;
      end else begin
        w_data1_q <= wfifo_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_wlast <= 1'b0;
      w_last1_q <= 1'b0;
    end else if (w_pop) begin
      if (w_count_q == 2'd2) begin
        m_axi_wlast <= w_last1_q;
        w_last1_q <= w_pend_last_q;
      end else begin
        m_axi_wlast <= w_pend_last_q;
      end
    end else if (w_pend_q) begin
      if (w_count_q == 2'd0) begin
        m_axi_wlast <= w_pend_last_q;
      end else begin
        w_last1_q <= w_pend_last_q;
      end
    end
  end

  // READ DATA
  // RREADY stays high: every read was issued with room reserved for all its beats. While a
  // stop is requested the beats are taken and dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_rready <= 1'b0;
      r_valid_q <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
      r_valid_q <= m_axi_rvalid && m_axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    if (m_axi_rvalid && m_axi_rready) begin
      r_data_q <= m_axi_rdata;
      r_error_q <= m_axi_rresp[1];
      r_last_q <= m_axi_rlast;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r_burst_error_q <= 1'b0;
    end else if (r_valid_q) begin
      r_burst_error_q <= r_last_q ? 1'b0 : (r_burst_error_q | r_error_q);
    end
  end

  assign r_done = r_valid_q && r_last_q;
  assign r_report = r_done && !stop;
  assign rfifo_push = r_valid_q && !stop;
  assign rfifo_data = r_data_q;

  // WRITE RESPONSES
  // BREADY drops for a cycle after each response so that a response waiting behind a read
  // completion never needs a second register.
  assign b_take = m_axi_bvalid && m_axi_bready;
  assign b_done = b_valid_q && (stop || !r_report);
  assign b_valid_next = (b_valid_q && !b_done) || b_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid_q <= 1'b0;
      m_axi_bready <= 1'b0;
    end else begin
      b_valid_q <= b_valid_next;
      m_axi_bready <= !b_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (b_take) begin
      b_error_q <= m_axi_bresp[1];
    end
  end

  // COMPLETIONS
  assign cpl_push = !rst && (r_report || (b_valid_q && !stop));
  assign cpl_data = r_report ? {1'b0, r_burst_error_q | r_error_q} : {1'b1, b_error_q};

  assign drained = !m_axi_arvalid && !m_axi_awvalid && wq_empty && !w_active_q && !w_pend_q
                && w_count_q == 2'd0 && reads_open_q == 5'd0 && writes_open_q == 5'd0
                && !r_valid_q && !b_valid_q;

endmodule
