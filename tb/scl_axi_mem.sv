module scl_axi_mem (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  import scl_tb_pkg::*;

  // STORAGE
  logic [63:0] mem [longint];                  // 64-bit words, key = byte address >> 3
  bit map_word [longint];                      // words a test declares as the map
  int unsigned write_count [longint];          // per word
  realtime read_time [longint];                // last delivery per 16-byte beat, key = address >> 4
  realtime ar_time [longint];                  // last read request per 16-byte beat, same key
  realtime drain_time [longint];               // earliest time the beat can have left the read staging FIFO
  bit read_error [longint];
  real drain_ns_per_beat = 4 * 0.909;          // the FIFO drains four bytes a clk_pix cycle at most
  realtime drain_free = 0;

  // CONTROLS
  int ar_ready_pct = 100;
  int aw_ready_pct = 100;
  int w_ready_pct = 100;
  int r_gap_pct = 0;
  int r_latency = 24;                          // clk cycles from AR to first R beat
  int b_latency = 12;                          // clk cycles from last W beat to B
  int r_latency_max = 0;                       // above the latency, each burst's latency is random up to this
  int b_latency_max = 0;
  bit r_hold = 1'b0;                           // no R beat leaves while set
  longint r_hold_base = 0;                     // nor one of a burst that starts in this range
  longint r_hold_size = 0;
  bit aw_hold = 1'b0;
  bit w_hold = 1'b0;
  bit b_hold = 1'b0;
  int r_error_bursts = 0;                      // the next N read bursts answer SLVERR
  int b_error_bursts = 0;
  bit idle_noise = 1'b0;                       // random ready inputs, and random R and B fields while their valid is 0
  bit check_map = 1'b1;
  bit trace = 1'b0;

  // RECORDS
  int ar_count = 0;
  int aw_count = 0;
  int w_beats = 0;
  int r_beats = 0;
  int b_count = 0;
  int r_error_count = 0;
  int b_error_count = 0;
  realtime last_handshake = 0;
  longint last_aw_addr = 0;
  longint last_ar_addr = 0;

  // QUEUES
  typedef struct {
    longint addr;
    int len;
    logic [3:0] id;
    longint ready_cycle;
    bit error;
  } burst_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0] strb;
    logic last;
  } wbeat_t;

  burst_t ar_queue [$];
  burst_t aw_queue [$];
  burst_t b_queue [$];
  burst_t write_open [$];                      // AW taken, B not yet taken
  wbeat_t w_queue [$];
  int w_index = 0;
  int r_index = 0;
  longint cycle = 0;
  int reset_cycles = 0;

  // previous-cycle requests for the stability rules
  bit aw_pending = 1'b0;
  bit w_pending = 1'b0;
  bit ar_pending = 1'b0;
  logic [55:0] aw_held;
  logic [144:0] w_held;
  logic [55:0] ar_held;

  function automatic bit idle();
    return ar_queue.size() == 0 && aw_queue.size() == 0 && b_queue.size() == 0 && w_queue.size() == 0
           && write_open.size() == 0 && !rvalid && !bvalid && !awvalid && !arvalid && !wvalid;
  endfunction

  function automatic logic [63:0] read_word(longint word);
    if (mem.exists(word)) return mem[word];
    return 64'hA5A5_0000_0000_0000 ^ 64'(word);
  endfunction

  function automatic void clear_records();
    write_count.delete();
    read_time.delete();
    ar_time.delete();
    drain_time.delete();
    read_error.delete();
  endfunction

  function automatic int latency(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int pct);
    if (pct >= 100) return 1'b1;
    if (pct <= 0) return 1'b0;
    return ($urandom % 100) < pct;
  endfunction

  function automatic void check_request(string channel, logic [3:0] id, logic [39:0] addr, logic [7:0] len,
                                        logic [2:0] size, logic [1:0] burst);
    longint first;
    longint last;
    if (id != 4'd0) fail($sformatf("axi %s: id %0d, expected 0", channel, id));
    if (len > 8'd15) fail($sformatf("axi %s: length %0d beats at %h exceeds 16", channel, len + 1, addr));
    if (size != 3'd4) fail($sformatf("axi %s: size code %0d, expected 4 (16 bytes)", channel, size));
    if (burst != 2'b01) fail($sformatf("axi %s: burst type %0d, expected INCR", channel, burst));
    if (addr[7:0] != 8'd0) fail($sformatf("axi %s: burst address %h not 256-byte aligned", channel, addr));
    first = longint'(addr);
    last = first + 16 * (longint'(len) + 1) - 1;
    if ((first >>> 12) != (last >>> 12)) begin
      fail($sformatf("axi %s: burst %h + %0d beats crosses a 4 KB boundary", channel, addr, len + 1));
    end
  endfunction

  function automatic void check_in_map(string channel, longint addr);
    if (!check_map) return;
    for (int half = 0; half < 2; half++) begin
      if (!map_word.exists((addr >>> 3) + half)) begin
        fail($sformatf("axi %s: beat at %h is outside the declared map", channel, addr));
        return;
      end
    end
  endfunction

  function automatic void apply_write_beat(burst_t b, int beat, wbeat_t w);
    longint addr;
    longint word;
    logic [63:0] value;
    addr = b.addr + 16 * beat;
    check_in_map("write", addr);
    for (int half = 0; half < 2; half++) begin
      word = (addr >>> 3) + half;
      value = read_word(word);
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        if (w.strb[8 * half + byte_index]) value[8 * byte_index +: 8] = w.data[64 * half + 8 * byte_index +: 8];
      end
      mem[word] = value;
      scl_tb.u_sb.note_written(word, value);
      if (write_count.exists(word)) write_count[word] = write_count[word] + 1;
      else write_count[word] = 1;
    end
  endfunction

  // CHANNELS
  always @(posedge clk) begin
    burst_t b;
    wbeat_t w;
    longint first;
    longint last;
    cycle = cycle + 1;

    if (!rst_n) begin
      reset_cycles = reset_cycles + 1;
      if (reset_cycles > 6) begin
        if (awvalid || wvalid || arvalid) fail("axi: request valid while the fabric reset is asserted");
        if (rready || bready) fail("axi: ready asserted while the fabric reset is asserted");
      end
      ar_queue.delete();
      aw_queue.delete();
      b_queue.delete();
      write_open.delete();
      w_queue.delete();
      w_index = 0;
      r_index = 0;
      aw_pending = 1'b0;
      w_pending = 1'b0;
      ar_pending = 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      bid <= '0;
      bresp <= '0;
      rid <= '0;
      rdata <= '0;
      rresp <= '0;
      rlast <= 1'b0;
    end else begin
      reset_cycles = 0;

      // stability of requests not yet taken
      if (aw_pending && (!awvalid || {awid, awaddr, awlen, awsize, awburst} != aw_held)) begin
        fail("axi aw: request changed or dropped before it was accepted");
      end
      if (w_pending && (!wvalid || {wdata, wstrb, wlast} != w_held)) begin
        fail("axi w: beat changed or dropped before it was accepted");
      end
      if (ar_pending && (!arvalid || {arid, araddr, arlen, arsize, arburst} != ar_held)) begin
        fail("axi ar: request changed or dropped before it was accepted");
      end
      aw_pending = awvalid && !awready;
      w_pending = wvalid && !wready;
      ar_pending = arvalid && !arready;
      aw_held = {awid, awaddr, awlen, awsize, awburst};
      w_held = {wdata, wstrb, wlast};
      ar_held = {arid, araddr, arlen, arsize, arburst};

      // write address
      if (awvalid && awready) begin
        check_request("aw", awid, awaddr, awlen, awsize, awburst);
        b.addr = longint'(awaddr);
        b.len = int'(awlen);
        b.id = awid;
        b.ready_cycle = 0;
        b.error = 1'b0;
        if (b_error_bursts > 0) begin
          b.error = 1'b1;
          b_error_bursts = b_error_bursts - 1;
        end
        if (trace) $display("TRACE %0.1f aw %h len %0d", $realtime, awaddr, awlen + 1);
        aw_queue.push_back(b);
        write_open.push_back(b);
        aw_count = aw_count + 1;
        last_aw_addr = b.addr;
        last_handshake = $realtime;
      end

      // write data
      if (rvalid && !rready) fail("axi r: RREADY low against a valid beat");
      if (wvalid && wready) begin
        if (wstrb != 16'hffff) fail($sformatf("axi w: WSTRB %h, expected all ones", wstrb));
        w.data = wdata;
        w.strb = wstrb;
        w.last = wlast;
        w_queue.push_back(w);
        w_beats = w_beats + 1;
        last_handshake = $realtime;
        if (w_queue.size() > 16 && aw_queue.size() == 0) begin
          fail("axi w: more than 16 data beats ahead of any write address");
        end
      end
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        w = w_queue.pop_front();
        apply_write_beat(aw_queue[0], w_index, w);
        if (w.last != (w_index == aw_queue[0].len)) begin
          fail($sformatf("axi w: WLAST %0d on beat %0d of a %0d-beat burst at %h", w.last, w_index,
                         aw_queue[0].len + 1, aw_queue[0].addr));
        end
        if (w.last || w_index == aw_queue[0].len) begin
          b = aw_queue.pop_front();
          b.ready_cycle = cycle + latency(b_latency, b_latency_max);
          b_queue.push_back(b);
          w_index = 0;
        end else begin
          w_index = w_index + 1;
        end
      end

      // write response
      if (bvalid && bready) begin
        b_count = b_count + 1;
        last_handshake = $realtime;
        if (trace) $display("TRACE %0.1f b", $realtime);
        if (write_open.size() > 0) void'(write_open.pop_front());
      end
      if (!bvalid || bready) begin
        if (b_queue.size() > 0 && b_queue[0].ready_cycle <= cycle && !b_hold) begin
          b = b_queue.pop_front();
          bvalid <= 1'b1;
          bid <= b.id;
          bresp <= b.error ? 2'b10 : 2'b00;
          if (b.error) b_error_count = b_error_count + 1;
        end else begin
          bvalid <= 1'b0;
          bid <= idle_noise ? 4'($urandom) : '0;
          bresp <= idle_noise ? 2'($urandom) : '0;
        end
      end

      // read address
      if (arvalid && arready) begin
        check_request("ar", arid, araddr, arlen, arsize, arburst);
        b.addr = longint'(araddr);
        b.len = int'(arlen);
        b.id = arid;
        b.ready_cycle = cycle + latency(r_latency, r_latency_max);
        b.error = 1'b0;
        if (r_error_bursts > 0) begin
          b.error = 1'b1;
          r_error_bursts = r_error_bursts - 1;
        end
        first = b.addr;
        last = first + 16 * (b.len + 1);
        for (int beat = 0; beat <= b.len; beat++) begin
          check_in_map("read", first + 16 * beat);
          ar_time[(first >>> 4) + beat] = $realtime;
        end
        foreach (write_open[i]) begin
          if (write_open[i].addr < last && first < write_open[i].addr + 16 * (write_open[i].len + 1)) begin
            fail($sformatf("axi ar: read of %h issued while a write of %h is outstanding", first,
                           write_open[i].addr));
          end
        end
        if (trace) $display("TRACE %0.1f ar %h len %0d", $realtime, araddr, arlen + 1);
        ar_queue.push_back(b);
        ar_count = ar_count + 1;
        last_ar_addr = b.addr;
        last_handshake = $realtime;
      end

      // read data
      if (rvalid && rready) begin
        first = ar_queue[0].addr + 16 * r_index;
        read_time[first >>> 4] = $realtime;
        drain_free = (drain_free > $realtime ? drain_free : $realtime) + drain_ns_per_beat;
        drain_time[first >>> 4] = drain_free;
        read_error[first >>> 4] = ar_queue[0].error;
        r_beats = r_beats + 1;
        last_handshake = $realtime;
        if (r_index == ar_queue[0].len) begin
          if (trace) $display("TRACE %0.1f r last %h", $realtime, ar_queue[0].addr);
          if (ar_queue[0].error) r_error_count = r_error_count + 1;
          void'(ar_queue.pop_front());
          r_index = 0;
        end else begin
          r_index = r_index + 1;
        end
      end
      if (!rvalid || rready) begin
        if (ar_queue.size() > 0 && ar_queue[0].ready_cycle <= cycle && !r_hold && !chance(r_gap_pct)
            && !(ar_queue[0].addr >= r_hold_base && ar_queue[0].addr < r_hold_base + r_hold_size)) begin
          first = ar_queue[0].addr + 16 * r_index;
          rvalid <= 1'b1;
          rid <= ar_queue[0].id;
          rdata <= {read_word((first >>> 3) + 1), read_word(first >>> 3)};
          rresp <= ar_queue[0].error ? 2'b10 : 2'b00;
          rlast <= (r_index == ar_queue[0].len);
        end else begin
          rvalid <= 1'b0;
          rid <= idle_noise ? 4'($urandom) : '0;
          rdata <= idle_noise ? {$urandom, $urandom, $urandom, $urandom} : '0;
          rresp <= idle_noise ? 2'($urandom) : '0;
          rlast <= idle_noise && $urandom % 2 == 1;
        end
      end

      awready <= !aw_hold && chance(aw_ready_pct) && !(idle_noise && chance(50));
      wready <= !w_hold && chance(w_ready_pct) && !(idle_noise && chance(50));
      arready <= chance(ar_ready_pct) && !(idle_noise && chance(50));
    end
  end

endmodule
