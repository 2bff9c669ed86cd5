`timescale 1ns/1ps

module l1pf_tb;
  import l1pf_tb_pkg::*;

  // CLOCKS
  // Both clocks come from one process, so their rising edges fall in the same time step. The bench
  // drives every input at a falling edge of clk and samples a quarter period later, because with
  // --timing a value that a process drives at a rising edge can reach the flops of that same edge.
  real period_ns;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0416;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
      cycle = cycle + 1;
    end
  end

  // DUT
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic lookup0_valid = 1'b0;
  logic [41:0] lookup0_line = '0;
  logic lookup1_valid = 1'b0;
  logic [41:0] lookup1_line = '0;
  logic lookup0_resp_valid;
  logic lookup0_resp_hit;
  logic lookup1_resp_valid;
  logic lookup1_resp_hit;
  logic train_valid = 1'b0;
  logic [41:0] train_line = '0;
  logic [15:0] train_pc = '0;
  logic train_ready;
  logic fill_valid;
  logic fill_beat;
  logic [41:0] fill_line;
  logic [255:0] fill_data;
  logic fill_error;
  logic l2_req_valid;
  logic l2_req_ready = 1'b0;
  logic [4:0] l2_req_id;
  logic [41:0] l2_req_line;
  logic [3:0] l2_req_stream;
  logic l2_fill_valid = 1'b0;
  logic l2_fill_ready;
  logic [4:0] l2_fill_id = '0;
  logic l2_fill_beat = 1'b0;
  logic [255:0] l2_fill_data = '0;
  logic l2_inval_valid = 1'b0;
  logic [41:0] l2_inval_line = '0;
  logic l2_evict_valid = 1'b0;
  logic [3:0] l2_evict_stream = '0;
  logic [1:0] mc_pressure = '0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

`ifdef L1PF_FINAL
  l1pf_final dut (
`else
  l1pf dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .lookup0_valid(lookup0_valid),
    .lookup0_line(lookup0_line),
    .lookup1_valid(lookup1_valid),
    .lookup1_line(lookup1_line),
    .lookup0_resp_valid(lookup0_resp_valid),
    .lookup0_resp_hit(lookup0_resp_hit),
    .lookup1_resp_valid(lookup1_resp_valid),
    .lookup1_resp_hit(lookup1_resp_hit),
    .train_valid(train_valid),
    .train_line(train_line),
    .train_pc(train_pc),
    .train_ready(train_ready),
    .fill_valid(fill_valid),
    .fill_beat(fill_beat),
    .fill_line(fill_line),
    .fill_data(fill_data),
    .fill_error(fill_error),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_id(l2_req_id),
    .l2_req_line(l2_req_line),
    .l2_req_stream(l2_req_stream),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_ready(l2_fill_ready),
    .l2_fill_id(l2_fill_id),
    .l2_fill_beat(l2_fill_beat),
    .l2_fill_data(l2_fill_data),
    .l2_inval_valid(l2_inval_valid),
    .l2_inval_line(l2_inval_line),
    .l2_evict_valid(l2_evict_valid),
    .l2_evict_stream(l2_evict_stream),
    .mc_pressure(mc_pressure),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  // Idle AXI payloads come from a generator of their own, so the traffic of a seed stays as it was.
  logic [63:0] idle_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned idle_value();
    idle_state ^= idle_state << 13;
    idle_state ^= idle_state >> 7;
    idle_state ^= idle_state << 17;
    return idle_state[63:32];
  endfunction

  function automatic int rnd(input int range);
    if (range <= 1)
      return 0;
    return int'(random32() % range);
  endfunction

  function automatic bit chance(input int percent);
    return rnd(100) < percent;
  endfunction

  function automatic logic [41:0] random_line();
    logic [41:0] line;
    line = {random32(), random32()};
    line[41:34] = 8'h0;
    line[33:26] = 8'hA0 + 8'(rnd(16));
    return line;
  endfunction

  // REPORTING
  int errors = 0;
  string test_name = "workload";
  int seed = 1;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(input string message);
    $display("note: cycle %0d: %s", cycle, message);
  endfunction

  // OBSERVATIONS, ONE ENTRY A CYCLE
  localparam int RING = 128;
  localparam int LAG = 96;

  function automatic int ix(input longint c);
    return int'(c & longint'(RING - 1));
  endfunction

  bit ob_rst [RING];
  bit ob_lk_valid [2][RING];
  logic [41:0] ob_lk_line [2][RING];
  bit ob_rsp_valid [2][RING];
  bit ob_rsp_hit [2][RING];
  bit ob_tr_valid [RING];
  bit ob_tr_ready [RING];
  logic [41:0] ob_tr_line [RING];
  logic [15:0] ob_tr_pc [RING];
  bit ob_rq_valid [RING];
  bit ob_rq_ready [RING];
  logic [4:0] ob_rq_id [RING];
  logic [41:0] ob_rq_line [RING];
  logic [3:0] ob_rq_stream [RING];
  bit ob_fl_valid [RING];
  bit ob_fl_ready [RING];
  logic [4:0] ob_fl_id [RING];
  bit ob_fl_beat [RING];
  bit ob_iv_valid [RING];
  logic [41:0] ob_iv_line [RING];
  bit ob_dv [RING];
  bit ob_db [RING];
  logic [41:0] ob_dl [RING];
  logic [255:0] ob_dd [RING];
  bit ob_de [RING];
  int ob_busy [RING];
  int ob_freed [RING];
  bit ob_ev_valid [RING];
  logic [3:0] ob_ev_stream [RING];
  logic [1:0] ob_mc [RING];

  function automatic void sample(input longint c);
    int i;
    i = ix(c);
    ob_rst[i] = rst_n;
    ob_lk_valid[0][i] = lookup0_valid;
    ob_lk_line[0][i] = lookup0_line;
    ob_lk_valid[1][i] = lookup1_valid;
    ob_lk_line[1][i] = lookup1_line;
    ob_rsp_valid[0][i] = lookup0_resp_valid;
    ob_rsp_hit[0][i] = lookup0_resp_hit;
    ob_rsp_valid[1][i] = lookup1_resp_valid;
    ob_rsp_hit[1][i] = lookup1_resp_hit;
    ob_tr_valid[i] = train_valid;
    ob_tr_ready[i] = train_ready;
    ob_tr_line[i] = train_line;
    ob_tr_pc[i] = train_pc;
    ob_rq_valid[i] = l2_req_valid;
    ob_rq_ready[i] = l2_req_ready;
    ob_rq_id[i] = l2_req_id;
    ob_rq_line[i] = l2_req_line;
    ob_rq_stream[i] = l2_req_stream;
    ob_fl_valid[i] = l2_fill_valid;
    ob_fl_ready[i] = l2_fill_ready;
    ob_fl_id[i] = l2_fill_id;
    ob_fl_beat[i] = l2_fill_beat;
    ob_iv_valid[i] = l2_inval_valid;
    ob_iv_line[i] = l2_inval_line;
    ob_dv[i] = fill_valid;
    ob_db[i] = fill_beat;
    ob_dl[i] = fill_line;
    ob_dd[i] = fill_data;
    ob_de[i] = fill_error;
    ob_ev_valid[i] = l2_evict_valid;
    ob_ev_stream[i] = l2_evict_stream;
    ob_mc[i] = mc_pressure;
  endfunction

  function automatic bit new_request(input longint c);
    return ob_rq_valid[ix(c)] && !(ob_rq_valid[ix(c - 1)] && !ob_rq_ready[ix(c - 1)]);
  endfunction

  function automatic bit beat1_taken(input longint c);
    return ob_fl_valid[ix(c)] && ob_fl_ready[ix(c)] && ob_fl_beat[ix(c)];
  endfunction

  typedef struct {
    logic [41:0] line;
    longint cycle;
    int slot;       // slot it freed, or -1
    bit ready;      // that slot was or may have been ready
  } inval_t;
  inval_t sh_invals [$];
  inval_t live_invals [$];
  inval_t sh_departed [$];        // deliveries that left the queue, with the cycle of beat 1
  logic [41:0] realloc_freed [$]; // lines a reallocation freed in the current shadow cycle

  // CORE RESET HISTORY
  // r is the first cycle with rst_n sampled low and h the first with it sampled high again.
  longint reset_r [$];
  longint reset_h [$];
  bit core_reset_low = 1'b0;
  longint sweep_start = -1;
  longint sweep_end = -1;

  function automatic int response_rule(input longint c);
    // 0 no response, 1 response required, 2 either
    for (int n = reset_r.size() - 1; n >= 0 && n >= reset_r.size() - 3; n--) begin
      longint r;
      longint h;
      r = reset_r[n];
      h = reset_h[n];
      if (c >= r - 1 && (h < 0 || c <= h))
        return 0;
      if (c == r - 2)
        return 2;
    end
    return 1;
  endfunction

  function automatic bit outputs_held_low(input longint c);
    for (int n = reset_r.size() - 1; n >= 0 && n >= reset_r.size() - 3; n--) begin
      if (c >= reset_r[n] + 2 && (reset_h[n] < 0 || c <= reset_h[n] + 1))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit in_sweep(input longint c);
    // From the cycle rst_n is first sampled low until train_ready first rises
    if (reset_r.size() == 0)
      return 1'b0;
    if (c < reset_r[reset_r.size() - 1])
      return 1'b0;
    return sweep_end < 0 || c < sweep_end;
  endfunction

  // L2 MODEL
  int l2_latency_min = 6;
  int l2_latency_max = 6;
  int l2_ready_percent = 100;
  int l2_gap_percent = 0;
  bit l2_hold = 1'b0;
  bit l2_random_order = 1'b0;
  bit l2_keep_late = 1'b0;
  bit l2_out [32];
  logic [41:0] l2_line [32];
  longint l2_due [32];
  bit l2_hold_id [32];
  longint l2_release_at [32];
  int l2_busy = 0;
  int l2_state = 0;          // 0 idle, 1 beat 0 on the port, 2 gap, 3 beat 1 on the port
  int l2_fill_slot = 0;
  bit l2_special = 1'b0;     // the fill on the port is for no outstanding request
  logic [41:0] l2_special_line_now;
  longint l2_requests_taken = 0;
  longint l2_fills_done = 0;
  longint l2_last_request = -1;

  typedef struct {
    logic [4:0] id;
    logic [41:0] line;
  } special_fill_t;
  special_fill_t l2_specials [$];
  special_fill_t l2_late [$];

  typedef struct {
    logic [41:0] line;
    int stream;
    longint cycle;
  } request_t;
  request_t request_log [$];          // requests first on the port while a test logs them
  bit log_requests = 1'b0;

  typedef struct {
    logic [41:0] line;
    longint filled;
    int tries;
    int stream;
  } filled_line_t;
  filled_line_t filled_lines [$];     // lines whose beat 1 was taken, for the lookup drivers

  // Final drop: the stream of each ID, the fate of a filled line, and a hold of l2_req_ready that
  // keeps a window open just before its last handshake
  logic [3:0] l2_stream [32];
  bit fate_on = 1'b0;
  int fate_use_percent [16];
  int fate_evict_percent [16];
  int fate_evict_used_percent [16];   // lines used and still reported, since a delivery leaves the L2's mark
  filled_line_t unused_lines [$];     // lines the L1 will never ask for
  int l2_ready_force = -1;            // 0 holds l2_req_ready low
  int l2_hold_at_window = -1;         // handshakes of a window after which l2_req_ready is held low
  int port_window = 0;                // handshakes in the current window, at the port
  int port_windows = 0;               // windows closed since the last core reset
  longint port_close = -1;            // cycle of the last window's closing handshake

  // Issue intervals and rates
  longint issue_cycles [$];
  longint train_cycles [$];
  longint delivery_cycles [$];

  logic l2_next_valid = 1'b0;
  logic [4:0] l2_next_id = '0;
  logic l2_next_beat = 1'b0;
  logic [255:0] l2_next_data = '0;
  logic l2_next_ready = 1'b0;

  function automatic void l2_drive();
    l2_fill_valid = l2_next_valid;
    l2_fill_id = l2_next_id;
    l2_fill_beat = l2_next_beat;
    l2_fill_data = l2_next_data;
    l2_req_ready = l2_next_ready;
  endfunction

  function automatic void l2_step(input longint c);
    int i;
    bit taken;
    int choice;
    longint best;
    i = ix(c);
    ob_freed[i] = 0;

    if (!rst_n || outputs_held_low(c)) begin
      // The L2 abandons every transaction while the core is in reset.
      if (!rst_n && l2_keep_late) begin
        // A few abandoned fills come back after the sweep, before the engine can have reused their IDs.
        for (int id = 0; id < 32; id++) begin
          if (l2_out[id] && l2_late.size() < 4) begin
            special_fill_t late;
            late.id = 5'(id);
            late.line = l2_line[id];
            l2_late.push_back(late);
          end
        end
        l2_keep_late = 1'b0;
      end
      for (int id = 0; id < 32; id++)
        l2_out[id] = 1'b0;
      l2_busy = 0;
      l2_state = 0;
      l2_next_valid = 1'b0;
      ob_busy[i] = 0;
      port_window = 0;
      port_windows = 0;
      l2_next_ready = 1'b0;
      return;
    end

    // Request first seen on the port: its ID must be free
    if (new_request(c)) begin
      if (l2_out[l2_req_id])
        fail($sformatf("L2 request ID %0d for line %h while the ID is still outstanding", l2_req_id, l2_req_line));
      l2_busy++;
      l2_last_request = c;
      if (log_requests) begin
        request_t entry;
        entry.line = l2_req_line;
        entry.stream = int'(l2_req_stream);
        entry.cycle = c;
        request_log.push_back(entry);
      end
    end

    // Request taken
    if (l2_req_valid && l2_req_ready) begin
      int id;
      id = int'(l2_req_id);
      l2_out[id] = 1'b1;
      l2_line[id] = l2_req_line;
      l2_due[id] = c + longint'(l2_latency_min + rnd(l2_latency_max - l2_latency_min + 1)) - 1;
      l2_hold_id[id] = l2_hold;
      l2_release_at[id] = -1;
      l2_stream[id] = l2_req_stream;
      l2_requests_taken++;
      issue_cycles.push_back(c);
      port_window = (port_window + 1) % 1024;
      if (port_window == 0) begin
        port_windows++;
        port_close = c;
      end
    end

    // Fill beat taken
    taken = l2_fill_valid && l2_fill_ready;
    if (taken) begin
      if (l2_state == 1) begin
        l2_state = chance(l2_gap_percent) ? 2 : 3;
      end else if (l2_state == 3) begin
        if (!l2_special) begin
          filled_line_t entry;
          l2_out[l2_fill_slot] = 1'b0;
          l2_busy--;
          ob_freed[i] = 1;
          entry.line = l2_line[l2_fill_slot];
          entry.filled = c;
          entry.tries = 0;
          entry.stream = int'(l2_stream[l2_fill_slot]);
          if (fate_on && !chance(fate_use_percent[entry.stream])) begin
            unused_lines.push_back(entry);
          end else begin
            filled_lines.push_back(entry);
            if (fate_on && chance(fate_evict_used_percent[entry.stream]))
              evict_later(entry.stream, c + 50 + rnd(100));
          end
          l2_fills_done++;
        end
        l2_state = 0;
      end
    end else if (l2_state == 2) begin
      l2_state = chance(50) ? 3 : 2;
    end
    ob_busy[i] = l2_busy;

    // Next beat
    if (l2_state == 0 && l2_fill_ready) begin
      if (l2_late.size() > 0 && sweep_end >= 0 && c >= sweep_end && l2_last_request >= sweep_end)
        l2_late.delete();
      if (l2_late.size() > 0 && sweep_end >= 0 && c >= sweep_end) begin
        special_fill_t late;
        late = l2_late.pop_front();
        // A late fill is sent only while no new request holds its ID.
        if (!l2_out[late.id]) begin
          l2_special = 1'b1;
          l2_fill_slot = int'(late.id);
          l2_special_line_now = late.line;
          l2_state = 1;
        end
      end else if (l2_specials.size() > 0) begin
        special_fill_t bad;
        bad = l2_specials.pop_front();
        l2_special = 1'b1;
        l2_fill_slot = int'(bad.id);
        l2_special_line_now = bad.line;
        l2_state = 1;
      end else begin
        choice = -1;
        best = 0;
        for (int id = 0; id < 32; id++) begin
          if (l2_out[id] && !l2_hold_id[id] && l2_due[id] <= c + 1) begin
            if (choice < 0 || (l2_random_order ? chance(40) : l2_due[id] < best)) begin
              choice = id;
              best = l2_due[id];
            end
          end else if (l2_out[id] && l2_hold_id[id] && l2_release_at[id] >= 0 && l2_release_at[id] <= c + 1) begin
            choice = id;
            best = 0;
            break;
          end
        end
        if (choice >= 0) begin
          l2_special = 1'b0;
          l2_fill_slot = choice;
          l2_state = 1;
          l2_hold_id[choice] = 1'b0;
        end
      end
    end

    if (l2_state == 1 || l2_state == 3) begin
      logic [41:0] line;
      line = l2_special ? l2_special_line_now : l2_line[l2_fill_slot];
      l2_next_valid = 1'b1;
      l2_next_id = 5'(l2_fill_slot);
      l2_next_beat = (l2_state == 3);
      l2_next_data = line_pattern(line, l2_state == 3);
    end else begin
      l2_next_valid = 1'b0;
      l2_next_data = '0;
    end

    l2_next_ready = chance(l2_ready_percent);
    if (l2_ready_force == 0 || (l2_hold_at_window >= 0 && port_window == l2_hold_at_window))
      l2_next_ready = 1'b0;
  endfunction

  function automatic void l2_release(input int id, input longint at);
    l2_release_at[id] = at;
  endfunction

  // LIVE PORT CHECKS
  longint train_rise_deadline = -1;
  bit train_ready_seen = 1'b0;
  longint hit_responses = 0;
  longint lookups_sent = 0;
  longint lookup_latency_max = 0;
  longint lookup_queue [2][$];

  function automatic void live_checks(input longint c);
    int i;
    int p;
    i = ix(c);
    p = ix(c - 1);

    // Resets
    if (!rst_n && !core_reset_low) begin
      core_reset_low = 1'b1;
      reset_r.push_back(c);
      reset_h.push_back(-1);
      sweep_end = -1;
      train_ready_seen = 1'b0;
    end else if (rst_n && core_reset_low) begin
      core_reset_low = 1'b0;
      reset_h[reset_h.size() - 1] = c;
      sweep_start = c;
      train_rise_deadline = c + 260;
    end

    if (outputs_held_low(c)) begin
      if (lookup0_resp_valid || lookup1_resp_valid || fill_valid || l2_req_valid || train_ready || l2_fill_ready)
        fail("a core output is high while the core is held in reset");
    end

    // Training port
    if (!core_reset_low && sweep_start >= 0) begin
      if (!train_ready_seen) begin
        if (train_ready) begin
          train_ready_seen = 1'b1;
          sweep_end = c;
          if (c < sweep_start + 250)
            fail($sformatf("train_ready rose %0d cycles after the reset, before the sweep can end", c - sweep_start));
        end else if (c > train_rise_deadline) begin
          fail("train_ready did not rise within 260 cycles of the reset");
          train_rise_deadline = c + 1000000;
        end
        if (l2_fill_ready && c < sweep_start + 250)
          fail("l2_fill_ready is high during the sweep");
      end else if (train_ready == ob_tr_ready[p]) begin
        fail("train_ready is not high in every other cycle");
      end
    end
    if (train_valid && train_ready)
      train_cycles.push_back(c);

    // Request port holds its transfer until taken
    if (ob_rq_valid[p] && !ob_rq_ready[p] && !outputs_held_low(c) && rst_n && ob_rst[p]) begin
      if (!l2_req_valid || l2_req_id != ob_rq_id[p] || l2_req_line != ob_rq_line[p] || l2_req_stream != ob_rq_stream[p])
        fail("l2_req_valid or its ID, line or stream changed before l2_req_ready");
    end

    // Lookup responses, latency measured against the oldest open lookup of the lane
    for (int lane = 0; lane < 2; lane++) begin
      bit valid;
      valid = lane == 0 ? lookup0_valid : lookup1_valid;
      if (valid) begin
        lookup_queue[lane].push_back(c);
        lookups_sent++;
      end
      while (lookup_queue[lane].size() > 0 && lookup_queue[lane][0] < c - 12)
        void'(lookup_queue[lane].pop_front());
      if (lane == 0 ? lookup0_resp_valid : lookup1_resp_valid) begin
        if ((lane == 0 ? lookup0_resp_hit : lookup1_resp_hit))
          hit_responses++;
        while (lookup_queue[lane].size() > 0 && response_rule(lookup_queue[lane][0]) == 0)
          void'(lookup_queue[lane].pop_front());
        if (lookup_queue[lane].size() > 0) begin
          longint latency;
          latency = c - lookup_queue[lane].pop_front();
          if (latency > lookup_latency_max)
            lookup_latency_max = latency;
        end
      end
    end

    // Fill port
    if (fill_valid && !fill_beat)
      delivery_cycles.push_back(c);

    if (l2_inval_valid) begin
      inval_t record;
      record.line = l2_inval_line;
      record.cycle = c;
      record.slot = -1;
      record.ready = 1'b0;
      live_invals.push_back(record);
    end
    while (live_invals.size() > 0 && live_invals[0].cycle < c - 400)
      void'(live_invals.pop_front());
  endfunction

  // AXI MASTER
  bit trace_axi = 1'b0;
  initial trace_axi = $test$plusargs("trace_axi");
  localparam int AXI_LOG = 64;
  typedef struct {
    bit used;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    longint accept;
    longint first;
    longint done;
    logic [1:0] resp;
    logic [31:0] rdata;
    bit aborted;
    bit checked;
  } axi_record_t;
  axi_record_t axi_log [AXI_LOG];
  int axi_log_next = 0;
  bit axi_random_handshake = 1'b0;
  int axi_ready_percent = 100;
  int axi_writes_open = 0;
  int axi_reads_open = 0;
  bit axi_check_reads = 1'b1;

  function automatic int axi_open(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  input logic [3:0] strobe);
    int n;
    n = axi_log_next;
    axi_log_next = (axi_log_next + 1) % AXI_LOG;
    if (axi_log[n].used && !axi_log[n].checked)
      fail("AXI log overrun in the testbench");
    axi_log[n].used = 1'b1;
    axi_log[n].write = write;
    axi_log[n].address = address;
    axi_log[n].data = data;
    axi_log[n].strobe = strobe;
    axi_log[n].accept = -1;
    axi_log[n].first = -1;
    axi_log[n].done = -1;
    axi_log[n].resp = 2'b11;
    axi_log[n].rdata = '0;
    axi_log[n].aborted = 1'b0;
    axi_log[n].checked = 1'b0;
    return n;
  endfunction

  // One AXI cycle spans two clk cycles; the master drives at the clk falling edge after a rising
  // axi_clk edge and decides a handshake a quarter period later.
  task automatic axi_cycle();
    @(negedge clk);
    while (!axi_clk)
      @(negedge clk);
  endtask

  task automatic settle();
    #(period_ns / 4.0);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp, output bit aborted);
    int n;
    bit address_done;
    bit data_done;
    int address_wait;
    int data_wait;
    int timeout;
    n = axi_open(1'b1, address, data, strobe);
    address_done = 1'b0;
    data_done = 1'b0;
    address_wait = axi_random_handshake ? rnd(3) : 0;
    data_wait = axi_random_handshake ? rnd(3) : 0;
    aborted = 1'b0;
    resp = 2'b11;
    timeout = 0;
    axi_cycle();
    forever begin
      axi_awvalid = !address_done && address_wait == 0;
      axi_awaddr = axi_awvalid ? address : 12'(idle_value());
      axi_wvalid = !data_done && data_wait == 0;
      axi_wdata = axi_wvalid ? data : idle_value();
      axi_wstrb = axi_wvalid ? strobe : 4'(idle_value());
      settle();
      if (!axi_rst_n) begin
        aborted = 1'b1;
        break;
      end
      if (axi_awvalid && axi_awready)
        address_done = 1'b1;
      if (axi_wvalid && axi_wready)
        data_done = 1'b1;
      if (address_wait > 0)
        address_wait--;
      if (data_wait > 0)
        data_wait--;
      if (address_done && data_done)
        break;
      if (++timeout > 2000) begin
        fail($sformatf("AXI write to %h was not accepted", address));
        aborted = 1'b1;
        break;
      end
      axi_cycle();
    end
    if (!aborted) begin
      axi_log[n].accept = cycle + 1;
      axi_writes_open++;
      timeout = 0;
      forever begin
        axi_cycle();
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_awaddr = 12'(idle_value());
        axi_wdata = idle_value();
        axi_wstrb = 4'(idle_value());
        axi_bready = chance(axi_ready_percent);
        settle();
        if (!axi_rst_n) begin
          aborted = 1'b1;
          break;
        end
        if (axi_bvalid && axi_log[n].first < 0)
          axi_log[n].first = cycle;
        if (axi_bvalid && axi_bready) begin
          resp = axi_bresp;
          break;
        end
        if (++timeout > 2000) begin
          fail($sformatf("AXI write to %h got no response", address));
          aborted = 1'b1;
          break;
        end
      end
      axi_writes_open--;
    end
    axi_cycle();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_log[n].done = cycle;
    axi_log[n].resp = resp;
    axi_log[n].aborted = aborted;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                          output bit aborted);
    int n;
    int address_wait;
    int timeout;
    n = axi_open(1'b0, address, '0, '0);
    address_wait = axi_random_handshake ? rnd(3) : 0;
    aborted = 1'b0;
    resp = 2'b11;
    data = '0;
    timeout = 0;
    axi_cycle();
    forever begin
      axi_arvalid = address_wait == 0;
      axi_araddr = axi_arvalid ? address : 12'(idle_value());
      settle();
      if (!axi_rst_n) begin
        aborted = 1'b1;
        break;
      end
      if (axi_arvalid && axi_arready)
        break;
      if (address_wait > 0)
        address_wait--;
      if (++timeout > 2000) begin
        fail($sformatf("AXI read of %h was not accepted", address));
        aborted = 1'b1;
        break;
      end
      axi_cycle();
    end
    if (!aborted) begin
      axi_log[n].accept = cycle + 1;
      axi_reads_open++;
      timeout = 0;
      forever begin
        axi_cycle();
        axi_arvalid = 1'b0;
        axi_rready = chance(axi_ready_percent);
        settle();
        if (!axi_rst_n) begin
          aborted = 1'b1;
          break;
        end
        if (axi_rvalid && axi_log[n].first < 0)
          axi_log[n].first = cycle;
        if (axi_rvalid && axi_rready) begin
          resp = axi_rresp;
          data = axi_rdata;
          break;
        end
        if (++timeout > 2000) begin
          fail($sformatf("AXI read of %h got no response", address));
          aborted = 1'b1;
          break;
        end
      end
      axi_reads_open--;
    end
    axi_cycle();
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    axi_log[n].done = cycle;
    axi_log[n].resp = resp;
    axi_log[n].rdata = data;
    axi_log[n].aborted = aborted;
  endtask

  // Short forms that expect a clean transfer
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] resp;
    bit aborted;
    axi_write(address, data, strobe, resp, aborted);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    bit aborted;
    axi_read(address, data, resp, aborted);
  endtask

  // AXI port checks, at every axi_clk edge
  bit ob_bvalid_previous = 1'b0;
  bit ob_bready_previous = 1'b0;
  logic [1:0] ob_bresp_previous;
  bit ob_rvalid_previous = 1'b0;
  bit ob_rready_previous = 1'b0;
  logic [31:0] ob_rdata_previous;
  logic [1:0] ob_rresp_previous;
  bit axi_reset_sampled [2];
  int axi_writes_unanswered = 0;
  int axi_reads_unanswered = 0;

  initial forever begin
    bit held_in_reset;
    axi_cycle();
    settle();
    if (trace_axi)
      $display("axi %0d: ar %b%b r %b%b %h aw %b%b w %b%b b %b%b", cycle, axi_arvalid, axi_arready, axi_rvalid,
               axi_rready, axi_rdata, axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_bvalid, axi_bready);
    held_in_reset = !axi_reset_sampled[0] && !axi_reset_sampled[1];
    if (held_in_reset) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid || axi_bresp != 0 || axi_rresp != 0
          || axi_rdata != 0)
        fail("an AXI output is not low while axi_rst_n is held low");
      axi_writes_unanswered = 0;
      axi_reads_unanswered = 0;
    end
    for (int n = reset_r.size() - 1; n >= 0 && n >= reset_r.size() - 2; n--) begin
      if (cycle >= reset_r[n] + 6 && (reset_h[n] < 0 || cycle <= reset_h[n] + 250)) begin
        if (axi_awready || axi_wready || axi_arready)
          fail("an AXI ready is high while the core is in reset or sweeping");
      end
    end
    if (axi_rst_n && axi_reset_sampled[0] && !held_in_reset) begin
      if (ob_bvalid_previous && !ob_bready_previous && (!axi_bvalid || axi_bresp != ob_bresp_previous))
        fail($sformatf("axi_bvalid or axi_bresp changed before axi_bready (%b %0d to %b %0d)", ob_bvalid_previous,
                       ob_bresp_previous, axi_bvalid, axi_bresp));
      if (ob_rvalid_previous && !ob_rready_previous
          && (!axi_rvalid || axi_rdata != ob_rdata_previous || axi_rresp != ob_rresp_previous))
        fail($sformatf("axi_rvalid, axi_rdata or axi_rresp changed before axi_rready (%b %h %0d to %b %h %0d)",
                       ob_rvalid_previous, ob_rdata_previous, ob_rresp_previous, axi_rvalid, axi_rdata, axi_rresp));
    end
    if (axi_awvalid && axi_awready)
      axi_writes_unanswered++;
    if (axi_arvalid && axi_arready)
      axi_reads_unanswered++;
    if (axi_bvalid && axi_bready) begin
      if (axi_writes_unanswered <= 0)
        fail("AXI write response without a write");
      axi_writes_unanswered--;
    end
    if (axi_rvalid && axi_rready) begin
      if (axi_reads_unanswered <= 0)
        fail("AXI read response without a read");
      axi_reads_unanswered--;
    end
    if (!axi_rst_n) begin
      axi_writes_unanswered = 0;
      axi_reads_unanswered = 0;
    end
    axi_reset_sampled[1] = axi_reset_sampled[0];
    axi_reset_sampled[0] = axi_rst_n;
    ob_bvalid_previous = axi_bvalid;
    ob_bready_previous = axi_bready;
    ob_bresp_previous = axi_bresp;
    ob_rvalid_previous = axi_rvalid;
    ob_rready_previous = axi_rready;
    ob_rdata_previous = axi_rdata;
    ob_rresp_previous = axi_rresp;
  end

  // SHADOW OF THE ENGINE
  // The shadow runs LAG cycles behind the ports, so for cycle t it sees what the ports did up to
  // t + LAG. It keeps the slot table with the plan's stage cycles (LK2 at lookup + 2, T5 at miss +
  // 5 and + 6, T6 one cycle before a request is on the port, I1 at invalidation + 1, D1 at beat 1
  // minus 3). Where the interface leaves the outcome free, the shadow takes the design's answer.
  localparam int ST_FREE = 0;
  localparam int ST_PEND = 1;
  localparam int ST_REQ = 2;
  localparam int ERR_NONE = 1;
  localparam int ERR_SINGLE = 2;
  localparam int ERR_DOUBLE = 4;

  // The top's stream count, which the bench may not override
  localparam int STREAMS = 12;
  localparam int SLOTS = STREAMS * 8;

  // A priority counter is kept as a range, because the order of a hit's count and a reallocation's
  // decay at one edge is open where either reaches a limit of the counter.
  logic [41:0] sh_base [STREAMS];
  bit sh_base_valid [STREAMS];
  bit sh_live [STREAMS];           // reallocated since the last core reset
  logic [41:0] base_hist [RING][STREAMS];
  bit live_hist [RING][STREAMS];
  int sh_prio_low [STREAMS];
  int sh_prio_high [STREAMS];
  int sh_hits_now [STREAMS];       // hits granted in this cycle
  int sh_hits_due [STREAMS];       // hits granted in the last cycle, counted at the end of this one
  int sh_pointer = 0;              // victim pointer

  // Pending slots and counters as they stood in the last cycle and in this one, for the issue order
  bit pend_last [SLOTS];
  bit pend_now [SLOTS];
  int prio_last_low [STREAMS];
  int prio_last_high [STREAMS];
  int prio_now_low [STREAMS];
  int prio_now_high [STREAMS];
  longint pend_last_cycle = -1;
  longint pend_now_cycle = -1;
  int issue_order_misses = 0;
  int cov_issue_choice = 0;         // requests chosen against a pending slot of another stream

  int sl_state [SLOTS];
  logic [9:0] sl_offset [SLOTS];
  int sl_id [SLOTS];
  bit sl_lock [SLOTS];
  longint sl_lock_cycle [SLOTS];
  longint sl_filled [SLOTS];
  longint sl_alloc [SLOTS];
  int sl_miss [SLOTS];
  bit sl_expect [SLOTS];
  int sl_error [SLOTS];
  int id_slot [32];
  int cr_out = 0;

  typedef struct {
    logic [41:0] line;
    int slot;
    longint lookup;
    longint grant;
    int error;
  } delivery_t;
  delivery_t sh_deliveries [$];
  int unlock_slot = -1;
  bit unlock_due = 1'b0;
  int issue_missed = -1;


  typedef struct {
    int number;
    longint accept;
    logic [41:0] line;
    logic [15:0] pc;
  } miss_t;
  miss_t sh_misses [$];

  typedef struct {
    logic [41:0] line;
    longint t5;
    int number;
    int position;
  } candidate_t;
  candidate_t sh_candidates [$];

  int sh_miss_count = 0;
  longint miss_accept [4096];
  bit miss_eligible [4096];
  bit miss_requested [4096];
  longint prefetch_latency_max = 0;
  int prefetch_blocked = 0;
  int exact_issues = 0;

  // Stride and Markov tables, filter
  bit sp_valid [256];
  logic [7:0] sp_tag [256];
  logic [41:0] sp_last [256];
  int sp_stride [256];
  int sp_conf [256];
  bit mk_valid [2048];
  logic [22:0] mk_tag [2048];
  int mk_conf [2048][4];
  int mk_delta [2048][4];
  bit mk_previous_valid = 1'b0;
  logic [41:0] mk_previous;
  logic [41:0] filter_line [32];
  bit filter_valid [32];
  int filter_next = 0;

  // Control register, error injection and counters as the shadow knows them
  logic [2:0] ctrl_value = 3'h7;
  logic [2:0] ctrl_amb = 3'h0;
  logic [2:0] ctrl_hist_value [RING];
  logic [2:0] ctrl_hist_amb [RING];
  int err_armed = 0;
  bit err_unsure = 1'b0;
  longint cnt_low [COUNTERS];
  longint cnt_high [COUNTERS];
  bit cnt_known [COUNTERS];
  longint cnt_hist_low [COUNTERS][256];
  longint cnt_hist_high [COUNTERS][256];
  int busy_hist [256];
  int freed_hist [256];
  int cr_hist [256];
  bit sweep_hist [256];

  // Coverage of the cases that the directed tests aim at
  int cov_credit_miss = 0;
  int cov_double_grant = 0;
  int cov_same_slot = 0;
  int cov_inval_flag = 0;
  int cov_inval_left_queue = 0;
  int cov_stale_drop = 0;
  int cov_victim_locked = 0;
  int cov_victim_lookup = 0;        // refused for a lookup in LK2 without a grant
  int cov_victim_granted = 0;       // refused for a grant in the same cycle
  int cov_dup_drop = 0;
  int cov_ecc_single = 0;
  int cov_ecc_double = 0;
  int cov_pending_killed = 0;
  int cov_waiting_lookup [2][2][SLOTS];  // lane, pending or requested, slot: lookups answered miss
  int victims_unresolved = 0;
  int cov_reclaim = 0;              // full streams reallocated by allocation step 3
  int cov_reclaim_lookup = 0;       // full streams passed over for a lookup in LK2 that names one of their lines
  int cov_reclaim_granted = 0;      // of those, with the named slot granted in the same cycle
  int cov_reclaim_partial = 0;      // candidates dropped beside ready slots of a stream not yet full
  int cov_sweep_lookup = 0;

  // FEEDBACK REFERENCE
  // The final drop's counts, window, samples and lookaheads, kept by port cycle. The history entry of
  // cycle x holds the counts with the port events up to and including x, and the lookaheads, FB_CTRL and
  // SAMPLES as they stand during x. A value that the bench cannot pin down, such as the count of a hit
  // whose slot the shadow lost or a lookahead while its write is in flight, is kept as a range.
  int fb_useful_low_at [RING][STREAMS];    // hit responses of a cycle, by stream
  int fb_useful_high_at [RING][STREAMS];
  int fb_issued [STREAMS];
  int fb_useful_low [STREAMS];
  int fb_useful_high [STREAMS];
  int fb_unused_low [STREAMS];
  int fb_unused_high [STREAMS];
  int fb_window = 0;
  bit fb_due = 1'b0;                       // a sample at the end of cycle fb_close + 2
  bit fb_count_due = 1'b0;                 // SAMPLES counts at the end of cycle fb_close + 3
  longint fb_close = -1;
  int fb_closed_issued [STREAMS];
  int fb_closed_useful_low [STREAMS];
  int fb_closed_useful_high [STREAMS];
  int fb_closed_unused_low [STREAMS];
  int fb_closed_unused_high [STREAMS];
  longint fb_samples_low = 0;
  longint fb_samples_high = 0;
  bit fb_samples_known = 1'b1;
  longint fb_samples_counted = -1;         // end of the cycle in which SAMPLES last counted
  int la_low [STREAMS];
  int la_high [STREAMS];
  int la_move_low [STREAMS];               // moves of the last sample
  int la_move_high [STREAMS];
  longint fb_sample_cycle = -1;            // end of the cycle of the last sample
  logic [3:0] fbc_value = 4'hF;
  logic [3:0] fbc_amb = 4'h0;
  longint fb_last_first = -1000;           // last request first on the port
  int gate_last [STREAMS];                 // limit gates of the streams in the last and this cycle
  int gate_now [STREAMS];

  int hs_issued [RING][STREAMS];
  int hs_useful_low [RING][STREAMS];
  int hs_useful_high [RING][STREAMS];
  int hs_unused_low [RING][STREAMS];
  int hs_unused_high [RING][STREAMS];
  int hs_window [RING];
  int hs_la_low [RING][STREAMS];
  int hs_la_high [RING][STREAMS];
  logic [3:0] hs_fbc_value [RING];
  logic [3:0] hs_fbc_amb [RING];
  longint hs_samples_low [RING];
  longint hs_samples_high [RING];
  bit hs_samples_known [RING];
  bit hs_valid [RING];

  // Cases that the feedback runs aim at
  int cov_up = 0;
  int cov_down = 0;
  int cov_held_low = 0;
  int cov_held_high = 0;
  int cov_small = 0;
  int cov_evict_down = 0;
  int cov_evict_ignored = 0;
  int cov_useful_saturated = 0;
  int cov_issued_saturated = 0;
  int cov_unused_saturated = 0;
  int cov_limit_block = 0;
  int cov_t6_hold = 0;
  int cov_throttle_block = 0;
  int cov_limit_owed = 0;                    // requests owed beside slots of a stream at its lookahead
  int cov_limit_owed_after_take = 0;         // the same, in the cycle after a take
  int cov_double_useful = 0;
  int cov_evict_counted = 0;
  int cov_evict_ignored_stream = 0;
  int cov_evict_disabled = 0;
  int cov_realloc_kept = 0;
  int cov_windows = 0;
  int cov_level_takes [4];

  function automatic int saturate(input int value);
    return value > 1023 ? 1023 : value;
  endfunction

  function automatic int clamp_lookahead(input int value);
    return value < 1 ? 1 : value > 8 ? 8 : value;
  endfunction

  function automatic void fb_reset();
    for (int s = 0; s < STREAMS; s++) begin
      fb_issued[s] = 0;
      fb_useful_low[s] = 0;
      fb_useful_high[s] = 0;
      fb_unused_low[s] = 0;
      fb_unused_high[s] = 0;
      la_low[s] = 8;
      la_high[s] = 8;
      la_move_low[s] = 0;
      la_move_high[s] = 0;
      gate_last[s] = 1;
      gate_now[s] = 1;
    end
    fb_window = 0;
    fb_due = 1'b0;
    fb_count_due = 1'b0;
    fb_close = -1;
    fb_samples_low = 0;
    fb_samples_high = 0;
    fb_samples_known = 1'b1;
    fb_sample_cycle = -1;
    fbc_value = 4'hF;
    fbc_amb = 4'h0;
    fb_last_first = -1000;
  endfunction

  // A hit answered in cycle r
  function automatic void fb_hit(input longint r, input int stream);
    if (stream < 0) begin
      for (int s = 0; s < STREAMS; s++)
        fb_useful_high_at[ix(r)][s]++;
      return;
    end
    fb_useful_low_at[ix(r)][stream]++;
    fb_useful_high_at[ix(r)][stream]++;
    if (fb_useful_low_at[ix(r)][stream] == 2)
      cov_double_useful++;
  endfunction

  // Sample at the end of cycle t on the counts of the window that closed in t - 2. FB_CTRL.adapt_en is
  // taken as open if it changed in any of those three cycles.
  function automatic void fb_sample(input longint t);
    bit adapt_open;
    bit adapt_set;
    adapt_open = 1'b0;
    for (longint x = t - 2; x <= t; x++)
      if (hs_fbc_amb[ix(x)][1] || hs_fbc_value[ix(x)][1] != hs_fbc_value[ix(t)][1])
        adapt_open = 1'b1;
    adapt_set = hs_fbc_value[ix(t)][1];
    for (int s = 0; s < STREAMS; s++) begin
      int down;
      int up;
      int issued;
      int useful;
      int unused;
      issued = fb_closed_issued[s];
      down = sample_move(issued, fb_closed_useful_low[s], fb_closed_unused_high[s]);
      up = sample_move(issued, fb_closed_useful_high[s], fb_closed_unused_low[s]);
      if (adapt_open) begin
        down = down < 0 ? down : 0;
        up = up > 0 ? up : 0;
      end else if (!adapt_set) begin
        down = 0;
        up = 0;
      end
      useful = fb_closed_useful_low[s];
      unused = fb_closed_unused_low[s];
      if (down == up && !adapt_open && adapt_set && la_low[s] == la_high[s]
          && useful == fb_closed_useful_high[s] && unused == fb_closed_unused_high[s]) begin
        if (issued > 0 && issued < 16 && sample_move(16 * issued, 16 * useful, 16 * unused) != 0)
          cov_small++;
        if (down == 1 && la_low[s] == 8)
          cov_held_high++;
        else if (down == 1)
          cov_up++;
        if (down == -1 && la_low[s] == 1)
          cov_held_low++;
        else if (down == -1)
          cov_down++;
        if (down == -1 && 4 * useful >= issued)
          cov_evict_down++;
        if (down == 0 && issued >= 16 && 2 * unused >= issued && 2 * useful >= issued)
          cov_evict_ignored++;
        if (down == 1 && useful == 1023)
          cov_useful_saturated++;
        if (issued == 1023)
          cov_issued_saturated++;
      end
      trace(t, $sformatf("sample stream %0d: I %0d U %0d-%0d E %0d-%0d, lookahead %0d-%0d moves %0d to %0d", s, issued,
                         fb_closed_useful_low[s], fb_closed_useful_high[s], fb_closed_unused_low[s],
                         fb_closed_unused_high[s], la_low[s], la_high[s], down, up));
      la_move_low[s] = down;
      la_move_high[s] = up;
      la_low[s] = clamp_lookahead(la_low[s] + down);
      la_high[s] = clamp_lookahead(la_high[s] + up);
    end
    fb_sample_cycle = t;
  endfunction

  // Port events of cycle t, with rst_n high in t
  function automatic void fb_step(input longint t);
    int i;
    i = ix(t);
    hs_fbc_value[i] = fbc_value;
    hs_fbc_amb[i] = fbc_amb;

    // Evictions
    if (ob_ev_valid[i]) begin
      int stream;
      stream = int'(ob_ev_stream[i]);
      if (stream >= STREAMS) begin
        cov_evict_ignored_stream++;
      end else if (fbc_amb[2]) begin
        fb_unused_high[stream]++;
      end else if (fbc_value[2]) begin
        fb_unused_low[stream]++;
        fb_unused_high[stream]++;
        cov_evict_counted++;
        if (fb_unused_low[stream] == 1100)
          cov_unused_saturated++;
      end else begin
        cov_evict_disabled++;
      end
    end

    // Hits
    for (int s = 0; s < STREAMS; s++) begin
      fb_useful_low[s] += fb_useful_low_at[i][s];
      fb_useful_high[s] += fb_useful_high_at[i][s];
    end

    // Handshakes
    if (ob_rq_valid[i] && ob_rq_ready[i]) begin
      if (int'(ob_rq_stream[i]) < STREAMS)
        fb_issued[ob_rq_stream[i]]++;
      fb_window++;
    end
    for (int s = 0; s < STREAMS; s++) begin
      hs_issued[i][s] = saturate(fb_issued[s]);
      hs_useful_low[i][s] = saturate(fb_useful_low[s]);
      hs_useful_high[i][s] = saturate(fb_useful_high[s]);
      hs_unused_low[i][s] = saturate(fb_unused_low[s]);
      hs_unused_high[i][s] = saturate(fb_unused_high[s]);
    end
    if (fb_window == 1024) begin
      trace(t, "window closes");
      for (int s = 0; s < STREAMS; s++) begin
        fb_closed_issued[s] = hs_issued[i][s];
        fb_closed_useful_low[s] = hs_useful_low[i][s];
        fb_closed_useful_high[s] = hs_useful_high[i][s];
        fb_closed_unused_low[s] = hs_unused_low[i][s];
        fb_closed_unused_high[s] = hs_unused_high[i][s];
        fb_issued[s] = 0;
        fb_useful_low[s] = 0;
        fb_useful_high[s] = 0;
        fb_unused_low[s] = 0;
        fb_unused_high[s] = 0;
      end
      fb_window = 0;
      fb_close = t;
      fb_due = 1'b1;
      fb_count_due = 1'b1;
      cov_windows++;
    end
    hs_window[i] = fb_window;

    // As they stand during t
    for (int s = 0; s < STREAMS; s++) begin
      hs_la_low[i][s] = la_low[s];
      hs_la_high[i][s] = la_high[s];
    end
    hs_samples_low[i] = fb_samples_low;
    hs_samples_high[i] = fb_samples_high;
    hs_samples_known[i] = fb_samples_known;
    hs_valid[i] = 1'b1;

    // End of cycle t
    if (fb_due && t == fb_close + 2) begin
      fb_sample(t);
      fb_due = 1'b0;
    end
    if (fb_count_due && t == fb_close + 3) begin
      fb_samples_low++;
      fb_samples_high++;
      fb_samples_counted = t;
      fb_count_due = 1'b0;
    end
    for (int s = 0; s < STREAMS; s++) begin
      fb_useful_low_at[i][s] = 0;
      fb_useful_high_at[i][s] = 0;
    end
  endfunction

  function automatic void fb_step_reset(input longint t);
    int i;
    i = ix(t);
    hs_valid[i] = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      fb_useful_low_at[i][s] = 0;
      fb_useful_high_at[i][s] = 0;
    end
  endfunction

  // Slots of a stream counted against its lookahead in cycle x, from the state at the start of shadow
  // step x: surely, and at most, since a slot leaves the count 4 to 10 cycles after its beat 1.
  function automatic void slots_counted(input int stream, input longint x, output int sure, output int most);
    sure = 0;
    most = 0;
    for (int k = 0; k < 8; k++) begin
      int i;
      i = 8 * stream + k;
      if (sl_state[i] == ST_REQ) begin
        if (sl_filled[i] < 0 || x <= sl_filled[i] + 3)
          sure++;
        if (sl_filled[i] < 0 || x < sl_filled[i] + 10)
          most++;
      end
    end
  endfunction

  // Lookahead gate of a T6 take in cycle x: 0 refused, 1 allowed, 2 either
  function automatic int limit_gate(input int stream, input longint x);
    int sure;
    int most;
    int gate;
    if (!FINAL)
      return 1;
    if (!fbc_amb[0] && !fbc_value[0])
      return 1;
    slots_counted(stream, x, sure, most);
    gate = most < la_low[stream] ? 1 : sure >= la_high[stream] ? 0 : 2;
    if (fbc_amb[0] && gate == 0)
      gate = 2;
    return gate;
  endfunction

  // Throttle gate of a T6 take in cycle x, whose request is first on the port in x + 1
  function automatic int throttle_gate(input longint x);
    int gate;
    if (!FINAL)
      return 1;
    case (ob_mc[ix(x - 1)])
      2'd0: gate = 1;
      2'd1: gate = x + 1 - fb_last_first >= 4 ? 1 : 0;
      2'd2: gate = x + 1 - fb_last_first >= 16 ? 1 : 0;
      default: gate = 0;
    endcase
    if (fbc_amb[3] && gate == 0)
      gate = 2;
    else if (!fbc_amb[3] && !fbc_value[3])
      gate = 1;
    return gate;
  endfunction

  // Register writes of the final drop: accepted in t, or answered in t
  function automatic void fb_write_accepted(input int n);
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    address = axi_log[n].address;
    data = axi_log[n].data;
    strobe = axi_log[n].strobe;
    if (address == REG_FB_CTRL && strobe[0])
      fbc_amb |= fbc_value ^ data[3:0];
    if (address == REG_LOOKAHEAD_LO || address == REG_LOOKAHEAD_HI) begin
      for (int s = 0; s < STREAMS; s++) begin
        int field;
        int value;
        field = address == REG_LOOKAHEAD_LO ? s : s - 8;
        if (field < 0 || field > 7 || (address == REG_LOOKAHEAD_HI && s < 8) || !strobe[field / 2])
          continue;
        value = lookahead_clamp(data[4 * field +: 4]);
        if (value < la_low[s])
          la_low[s] = value;
        if (value > la_high[s])
          la_high[s] = value;
      end
    end
  endfunction

  function automatic void fb_write_answered(input int n, input longint t, input bit effect);
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    longint accept;
    address = axi_log[n].address;
    data = axi_log[n].data;
    strobe = axi_log[n].strobe;
    accept = axi_log[n].accept;
    if (address == REG_FB_CTRL) begin
      if (effect && strobe[0])
        fbc_value = data[3:0];
      fbc_amb = 4'h0;
    end
    if (!effect)
      return;
    if (address == REG_LOOKAHEAD_LO || address == REG_LOOKAHEAD_HI) begin
      bit sampled;
      sampled = fb_sample_cycle >= accept - 1 && fb_sample_cycle <= t - 1;
      for (int s = 0; s < STREAMS; s++) begin
        int field;
        int value;
        field = address == REG_LOOKAHEAD_LO ? s : s - 8;
        if (field < 0 || field > 7 || (address == REG_LOOKAHEAD_HI && s < 8) || !strobe[field / 2])
          continue;
        value = lookahead_clamp(data[4 * field +: 4]);
        la_low[s] = value;
        la_high[s] = value;
        // A sample while the write was in flight may have come before it or after it.
        if (sampled) begin
          la_low[s] = clamp_lookahead(value + la_move_low[s]);
          la_high[s] = clamp_lookahead(value + la_move_high[s]);
          if (value < la_low[s])
            la_low[s] = value;
          if (value > la_high[s])
            la_high[s] = value;
        end
      end
    end
    if (address == REG_SAMPLES) begin
      if (strobe == 4'hF) begin
        fb_samples_low = longint'(data);
        fb_samples_high = longint'(data);
        if (fb_samples_counted >= accept - 1 && fb_samples_counted <= t - 1)
          fb_samples_high++;
        fb_samples_known = 1'b1;
      end else begin
        fb_samples_known = 1'b0;
      end
    end
  endfunction

  // Read of a register of the final drop, served in some cycle from accept to first
  function automatic void fb_check_read(input int n);
    logic [11:0] address;
    logic [31:0] data;
    longint accept;
    longint first;
    bit found;
    bit window_found;
    bit pressure_found;
    string expected;
    address = axi_log[n].address;
    data = axi_log[n].rdata;
    accept = axi_log[n].accept;
    first = axi_log[n].first;
    for (int w = 0; w < AXI_LOG; w++)
      if (axi_log[w].used && axi_log[w].write && axi_log[w].address == address && axi_log[w].accept >= 0
          && axi_log[w].accept <= first + 8 && (axi_log[w].first < 0 || axi_log[w].first >= accept - 8))
        return;
    found = 1'b0;
    window_found = 1'b0;
    pressure_found = 1'b0;
    expected = "";
    for (longint x = accept - 4; x <= first; x++) begin
      int i;
      i = ix(x);
      if (!hs_valid[i])
        continue;
      case (address)
        REG_FB_CTRL: begin
          if (hs_fbc_amb[i] != 0 || data == {28'h0, hs_fbc_value[i]})
            found = 1'b1;
          expected = $sformatf("%h", hs_fbc_value[i]);
        end
        REG_FB_STATUS: begin
          if (int'(data[9:0]) == hs_window[i])
            window_found = 1'b1;
          if (data[17:16] == ob_mc[i])
            pressure_found = 1'b1;
          found = window_found && pressure_found && data[15:10] == 0 && data[31:18] == 0;
          expected = $sformatf("window %0d, pressure %0d", hs_window[i], ob_mc[i]);
        end
        REG_SAMPLES: begin
          if (!hs_samples_known[i] || (longint'(data) >= hs_samples_low[i] && longint'(data) <= hs_samples_high[i]))
            found = 1'b1;
          expected = $sformatf("%0d to %0d", hs_samples_low[i], hs_samples_high[i]);
        end
        REG_LOOKAHEAD_LO, REG_LOOKAHEAD_HI: begin
          bit fits;
          fits = address == REG_LOOKAHEAD_LO || data[31:16] == 0;
          expected = "";
          for (int s = 0; s < STREAMS; s++) begin
            int field;
            field = address == REG_LOOKAHEAD_LO ? s : s - 8;
            if (field < 0 || field > 7 || (address == REG_LOOKAHEAD_HI && s < 8))
              continue;
            if (int'(data[4 * field +: 4]) < hs_la_low[i][s] || int'(data[4 * field +: 4]) > hs_la_high[i][s])
              fits = 1'b0;
            expected = $sformatf("%s %0d-%0d", expected, hs_la_low[i][s], hs_la_high[i][s]);
          end
          if (fits)
            found = 1'b1;
        end
        default: begin
          int s;
          s = int'(address - REG_STREAM_COUNT) / 4;
          if (int'(data[9:0]) == hs_issued[i][s] && int'(data[19:10]) >= hs_useful_low[i][s]
              && int'(data[19:10]) <= hs_useful_high[i][s] && int'(data[29:20]) >= hs_unused_low[i][s]
              && int'(data[29:20]) <= hs_unused_high[i][s] && data[31:30] == 0)
            found = 1'b1;
          expected = $sformatf("issued %0d useful %0d-%0d unused %0d-%0d", hs_issued[i][s], hs_useful_low[i][s],
                               hs_useful_high[i][s], hs_unused_low[i][s], hs_unused_high[i][s]);
        end
      endcase
      if (found)
        break;
    end
    if (!found)
      fail($sformatf("register %h read in cycles %0d to %0d gives %h, expected %s", address, accept, first, data, expected));
  endfunction

  bit trace_shadow = 1'b0;
  longint trace_until = 0;
  initial begin
    trace_shadow = $test$plusargs("trace_shadow");
    if (!$value$plusargs("trace_until=%d", trace_until))
      trace_until = 2000;
  end

  function automatic void trace(input longint t, input string message);
    if (trace_shadow && t <= trace_until)
      $display("shadow %0d: %s", t, message);
  endfunction

  function automatic logic [41:0] slot_line(input int slot);
    return sh_base[slot / 8] + 42'(sl_offset[slot]);
  endfunction

  function automatic void count(input int counter, input int low, input int high);
    cnt_low[counter] += low;
    cnt_high[counter] += high;
  endfunction

  // A core reset frees every slot. The specification names no reset of the bases, and the shadow
  // keeps them, so that a candidate after the reset may still fall into a range from before it.
  bit shadow_started = 1'b0;

  function automatic void shadow_reset();
    fb_reset();
    for (int s = 0; s < STREAMS; s++) begin
      if (!shadow_started)
        sh_base_valid[s] = 1'b0;
      sh_live[s] = 1'b0;
      sh_prio_low[s] = 0;
      sh_prio_high[s] = 0;
      sh_hits_now[s] = 0;
      sh_hits_due[s] = 0;
    end
    sh_pointer = 0;
    for (int i = 0; i < SLOTS; i++) begin
      sl_state[i] = ST_FREE;
      sl_lock[i] = 1'b0;
      sl_expect[i] = 1'b0;
      sl_filled[i] = -1;
      sl_error[i] = ERR_NONE;
    end
    for (int id = 0; id < 32; id++)
      id_slot[id] = -1;
    cr_out = 0;
    sh_deliveries.delete();
    sh_misses.delete();
    sh_candidates.delete();
    for (int e = 0; e < 256; e++)
      sp_valid[e] = 1'b0;
    for (int e = 0; e < 2048; e++)
      mk_valid[e] = 1'b0;
    mk_previous_valid = 1'b0;
    for (int f = 0; f < 32; f++)
      filter_valid[f] = 1'b0;
    filter_next = 0;
    ctrl_value = 3'h7;
    ctrl_amb = 3'h0;
    err_armed = 0;
    err_unsure = 1'b0;
    for (int n = 0; n < COUNTERS; n++) begin
      cnt_low[n] = 0;
      cnt_high[n] = 0;
      cnt_known[n] = 1'b1;
    end
  endfunction

  function automatic void shadow_start();
    shadow_reset();
    shadow_started = 1'b1;
  endfunction

  // PREDICTORS
  function automatic bit stride_train(input logic [41:0] line, input logic [15:0] pc, output logic [41:0] candidate);
    int e;
    logic signed [42:0] delta;
    e = int'(pc[7:0]);
    candidate = '0;
    if (!sp_valid[e] || sp_tag[e] != pc[15:8]) begin
      sp_valid[e] = 1'b1;
      sp_tag[e] = pc[15:8];
      sp_last[e] = line;
      sp_stride[e] = 0;
      sp_conf[e] = 0;
      return 1'b0;
    end
    delta = line_diff(line, sp_last[e]);
    if (delta == 0)
      return 1'b0;
    if (delta >= -1024 && delta <= 1023) begin
      bit found;
      found = 1'b0;
      if (int'(delta) == sp_stride[e]) begin
        sp_conf[e] = sp_conf[e] < 3 ? sp_conf[e] + 1 : 3;
        if (sp_conf[e] >= 2) begin
          candidate = line + 42'(delta);
          found = 1'b1;
        end
      end else begin
        sp_stride[e] = int'(delta);
        sp_conf[e] = 0;
      end
      sp_last[e] = line;
      return found;
    end
    sp_stride[e] = 0;
    sp_conf[e] = 0;
    sp_last[e] = line;
    return 1'b0;
  endfunction

  function automatic bit markov_predict(input logic [41:0] line, output logic [41:0] candidate);
    int e;
    int best;
    e = int'(line[10:0]);
    candidate = '0;
    if (!mk_valid[e] || mk_tag[e] != line[33:11])
      return 1'b0;
    best = -1;
    for (int d = 0; d < 4; d++) begin
      if (mk_conf[e][d] >= 1 && (best < 0 || mk_conf[e][d] > mk_conf[e][best]))
        best = d;
    end
    if (best < 0)
      return 1'b0;
    candidate = line + 42'(longint'(mk_delta[e][best]));
    return 1'b1;
  endfunction

  function automatic void markov_update(input logic [41:0] line);
    logic [41:0] previous;
    logic signed [42:0] delta;
    int e;
    int victim;
    previous = mk_previous;
    if (!mk_previous_valid) begin
      mk_previous_valid = 1'b1;
      mk_previous = line;
      return;
    end
    mk_previous = line;
    delta = line_diff(line, previous);
    if (delta == 0 || delta < -(43'sd1 <<< 23) || delta >= (43'sd1 <<< 23))
      return;
    e = int'(previous[10:0]);
    if (mk_valid[e] && mk_tag[e] == previous[33:11]) begin
      for (int d = 0; d < 4; d++) begin
        if (mk_conf[e][d] >= 1 && mk_delta[e][d] == int'(delta)) begin
          mk_conf[e][d] = mk_conf[e][d] < 3 ? mk_conf[e][d] + 1 : 3;
          return;
        end
      end
      victim = 0;
      for (int d = 1; d < 4; d++) begin
        if (mk_conf[e][d] < mk_conf[e][victim])
          victim = d;
      end
      mk_delta[e][victim] = int'(delta);
      mk_conf[e][victim] = 1;
      return;
    end
    mk_valid[e] = 1'b1;
    mk_tag[e] = previous[33:11];
    mk_conf[e][0] = 1;
    mk_delta[e][0] = int'(delta);
    for (int d = 1; d < 4; d++) begin
      mk_conf[e][d] = 0;
      mk_delta[e][d] = 0;
    end
  endfunction

  function automatic bit filter_pass(input logic [41:0] line);
    for (int f = 0; f < 32; f++) begin
      if (filter_valid[f] && filter_line[f] == line)
        return 1'b0;
    end
    filter_line[filter_next] = line;
    filter_valid[filter_next] = 1'b1;
    filter_next = (filter_next + 1) % 32;
    return 1'b1;
  endfunction

  // T3 of a miss: both tables train, the enabled candidates go to the filter.
  function automatic void shadow_t3(input miss_t miss, input longint t);
    logic [41:0] stride_candidate;
    logic [41:0] markov_candidate;
    bit stride_found;
    bit markov_found;
    logic [2:0] value;
    logic [2:0] amb;
    int position;
    value = ctrl_hist_value[ix(t)];
    amb = ctrl_hist_amb[ix(t)];
    stride_found = stride_train(miss.line, miss.pc, stride_candidate);
    markov_found = markov_predict(miss.line, markov_candidate);
    markov_update(miss.line);
    if ((stride_found && amb[0]) || (markov_found && amb[1]))
      fail("testbench: a miss reached T3 while a CTRL write was in progress");
    position = 0;
    if (stride_found && value[0]) begin
      candidate_t candidate;
      candidate.line = stride_candidate;
      candidate.t5 = miss.accept + 5;
      candidate.number = miss.number;
      candidate.position = 0;
      if (filter_pass(stride_candidate))
        sh_candidates.push_back(candidate);
      else
        count(C_CAND_DROP, 1, 1);
      position = 1;
    end
    if (markov_found && value[1]) begin
      if (position == 1 && markov_candidate == stride_candidate) begin
        count(C_CAND_DROP, 0, 1);
      end else begin
        candidate_t candidate;
        candidate.line = markov_candidate;
        candidate.t5 = miss.accept + 5 + position;
        candidate.number = miss.number;
        candidate.position = position;
        if (filter_pass(markov_candidate))
          sh_candidates.push_back(candidate);
        else
          count(C_CAND_DROP, 1, 1);
      end
    end
  endfunction

  // Free a slot; a requested slot's fill is then dropped, unless it was already written.
  function automatic void free_slot(input int slot, input longint t);
    if (sl_state[slot] != ST_FREE)
      trace(t, $sformatf("free slot %0d line %h state %0d", slot, slot_line(slot), sl_state[slot]));
    if (sl_state[slot] == ST_REQ) begin
      if (sl_filled[slot] < 0) begin
        id_slot[sl_id[slot]] = -2;
      end else if (t <= sl_filled[slot] + 1) begin
        count(C_FILL_DROP, 1, 1);
        cov_stale_drop++;
      end else if (t <= sl_filled[slot] + 9) begin
        count(C_FILL_DROP, 0, 1);
      end
    end
    sl_state[slot] = ST_FREE;
    sl_expect[slot] = 1'b0;
    sl_filled[slot] = -1;
    sl_error[slot] = ERR_NONE;
  endfunction

  // IDs that the engine may still hold in cycle x: those the L2 has not returned, and those returned
  // in the last 6 cycles.
  function automatic bit busy_view_full(input longint x);
    int busy;
    busy = ob_busy[ix(x)];
    for (longint y = x - 5; y <= x; y++)
      busy += ob_freed[ix(y)];
    return busy >= 32;
  endfunction

  function automatic bit stream_locked(input int stream);
    for (int k = 0; k < 8; k++)
      if (sl_lock[8 * stream + k])
        return 1'b1;
    return 1'b0;
  endfunction

  // Locked by a grant before cycle t
  function automatic bit stream_locked_before(input int stream, input longint t);
    for (int k = 0; k < 8; k++)
      if (sl_lock[8 * stream + k] && sl_lock_cycle[8 * stream + k] < t)
        return 1'b1;
    return 1'b0;
  endfunction

  // Place of a stream in the tie order, which starts at the victim pointer
  function automatic int tie_rank(input int stream);
    return (stream - sh_pointer + STREAMS) % STREAMS;
  endfunction

  function automatic int clamp_counter(input int value);
    return value < 0 ? 0 : value > 15 ? 15 : value;
  endfunction

  // Hits of the last cycle and a reallocation's decay at one edge. The net count, the hit first and
  // the decay first differ only at 0 and 15, so the range takes in all three.
  function automatic void count_hits_and_decay(input int stream, input int hits);
    int low;
    int high;
    low = sh_prio_low[stream];
    high = sh_prio_high[stream];
    sh_prio_low[stream] = clamp_counter(low + hits - 1);
    if (clamp_counter(clamp_counter(low + hits) - 1) < sh_prio_low[stream])
      sh_prio_low[stream] = clamp_counter(clamp_counter(low + hits) - 1);
    if (clamp_counter(clamp_counter(low - 1) + hits) < sh_prio_low[stream])
      sh_prio_low[stream] = clamp_counter(clamp_counter(low - 1) + hits);
    sh_prio_high[stream] = clamp_counter(high + hits - 1);
    if (clamp_counter(clamp_counter(high + hits) - 1) > sh_prio_high[stream])
      sh_prio_high[stream] = clamp_counter(clamp_counter(high + hits) - 1);
    if (clamp_counter(clamp_counter(high - 1) + hits) > sh_prio_high[stream])
      sh_prio_high[stream] = clamp_counter(clamp_counter(high - 1) + hits);
  endfunction

  // End of a shadow cycle: last cycle's hits reach the counters, this cycle's wait for the next.
  function automatic void count_hits();
    for (int s = 0; s < STREAMS; s++) begin
      sh_prio_low[s] = clamp_counter(sh_prio_low[s] + sh_hits_due[s]);
      sh_prio_high[s] = clamp_counter(sh_prio_high[s] + sh_hits_due[s]);
      sh_hits_due[s] = sh_hits_now[s];
      sh_hits_now[s] = 0;
    end
  endfunction

  // Streams that step 4 passes over for a lookup in LK2 in cycle t: the lookup of cycle t - 2 against the
  // bases held then, with the upper 32 bits equal to a base's or to that plus one. A change of CTRL.lookup_en
  // in flight leaves the stream open.
  function automatic void lookup_reach(input longint t, output bit sure [STREAMS], output bit maybe [STREAMS]);
    longint c;
    bit open;
    c = t - 2;
    for (int s = 0; s < STREAMS; s++) begin
      sure[s] = 1'b0;
      maybe[s] = 1'b0;
    end
    open = ctrl_hist_amb[ix(t)][2] || ctrl_hist_amb[ix(c)][2] || ctrl_hist_amb[ix(t - 1)][2];
    if (response_rule(c) == 0 || (!open && !ctrl_hist_value[ix(t)][2]))
      return;
    if (response_rule(c) == 2)
      open = 1'b1;
    for (int lane = 0; lane < 2; lane++) begin
      logic [31:0] high;
      if (!ob_lk_valid[lane][ix(c)])
        continue;
      high = ob_lk_line[lane][ix(c)][41:10];
      for (int s = 0; s < STREAMS; s++) begin
        if (live_hist[ix(c)][s] && (high == base_hist[ix(c)][s][41:10] || high == base_hist[ix(c)][s][41:10] + 32'd1)) begin
          if (open)
            maybe[s] = 1'b1;
          else
            sure[s] = 1'b1;
        end
      end
    end
  endfunction

  // Streams one of whose slots holds the line of a lookup in LK2 in cycle t, from the lookup of cycle
  // t - 2. Only full streams ask, and their slot lines have not changed since, so the shadow's own lines
  // serve. A change of CTRL.lookup_en in flight leaves the stream open.
  function automatic void lookup_named(input longint t, output bit sure [STREAMS], output bit maybe [STREAMS]);
    longint c;
    bit open;
    c = t - 2;
    for (int s = 0; s < STREAMS; s++) begin
      sure[s] = 1'b0;
      maybe[s] = 1'b0;
    end
    open = ctrl_hist_amb[ix(t)][2] || ctrl_hist_amb[ix(c)][2] || ctrl_hist_amb[ix(t - 1)][2];
    if (response_rule(c) == 0 || (!open && !ctrl_hist_value[ix(t)][2]))
      return;
    if (response_rule(c) == 2)
      open = 1'b1;
    for (int lane = 0; lane < 2; lane++) begin
      if (!ob_lk_valid[lane][ix(c)])
        continue;
      for (int i = 0; i < SLOTS; i++) begin
        if (sh_live[i / 8] && slot_line(i) == ob_lk_line[lane][ix(c)]) begin
          if (open)
            maybe[i / 8] = 1'b1;
          else
            sure[i / 8] = 1'b1;
        end
      end
    end
  endfunction

  // A stream whose eight slots were surely ready until a grant of this cycle freed some of them
  function automatic bit full_until_grant(input int stream, input longint t);
    bit granted;
    granted = 1'b0;
    for (int k = 0; k < 8; k++) begin
      int i;
      i = 8 * stream + k;
      if (sl_state[i] == ST_FREE && sl_lock[i] && sl_lock_cycle[i] == t)
        granted = 1'b1;
      else if (sl_state[i] != ST_REQ || sl_filled[i] < 0 || t < sl_filled[i] + 10)
        return 1'b0;
    end
    return granted;
  endfunction

  // Ready slots of a stream in cycle t: 0 if some slot is surely not ready, 2 if all eight surely are,
  // else 1. A filled slot may be ready from 2 cycles after its beat 1 was taken and surely is from 10.
  function automatic int stream_full(input int stream, input longint t);
    int full;
    full = 2;
    for (int k = 0; k < 8; k++) begin
      int i;
      i = 8 * stream + k;
      if (sl_state[i] != ST_REQ || sl_filled[i] < 0 || t <= sl_filled[i] + 1)
        return 0;
      if (t < sl_filled[i] + 10)
        full = 1;
    end
    return full;
  endfunction

  function automatic bit stream_holds(input int stream, input logic [41:0] line);
    return sh_live[stream] && 42'(line - sh_base[stream]) < 42'd1024;
  endfunction

  // Step 3 for a candidate that some range holds with no open slot in any of those streams: the
  // lowest-numbered of them whose eight slots are ready and none of whose lines a lookup in LK2 names, or
  // -1 for a drop. A lookup elsewhere in the stream's region keeps nothing. A stream that is only perhaps
  // full, or perhaps named, may be taken but beats no other, so the candidate's request then shows the
  // outcome. The shadow frees a slot at its grant before T5 of the same cycle, where the design still
  // sees it ready and passes the stream over for the lookup, so that case counts with the others.
  function automatic int reclaim_choice(input candidate_t candidate, input longint t);
    bit named [STREAMS];
    bit named_open [STREAMS];
    bit possible [STREAMS];
    int choice;
    int options;
    bit partial;
    lookup_named(t, named, named_open);
    choice = -1;
    options = 0;
    partial = 1'b0;
    possible = '{default: 1'b0};
    for (int s = 0; s < STREAMS && choice < 0; s++) begin
      int full;
      if (!stream_holds(s, candidate.line))
        continue;
      full = stream_full(s, t);
      if (full == 0) begin
        if (named[s] && full_until_grant(s, t)) begin
          cov_reclaim_lookup++;
          cov_reclaim_granted++;
          continue;
        end
        for (int k = 0; k < 8; k++)
          if (sl_state[8 * s + k] == ST_REQ && sl_filled[8 * s + k] >= 0 && t >= sl_filled[8 * s + k] + 10)
            partial = 1'b1;
        continue;
      end
      if (named[s]) begin
        if (full == 2)
          cov_reclaim_lookup++;
        continue;
      end
      possible[s] = 1'b1;
      options++;
      if (full == 2 && !named_open[s])
        choice = s;
    end
    if (options == 0 || (options == 1 && choice >= 0)) begin
      if (choice < 0 && partial)
        cov_reclaim_partial++;
      return choice;
    end

    begin
      bit requested;
      requested = 1'b0;
      for (longint x = t + 2; x < t + LAG && !requested; x++) begin
        if (new_request(x) && ob_rq_line[ix(x)] == candidate.line && int'(ob_rq_stream[ix(x)]) < STREAMS
            && possible[ob_rq_stream[ix(x)]]) begin
          requested = 1'b1;
          choice = int'(ob_rq_stream[ix(x)]);
        end
      end
      if (requested)
        return choice;
      if (choice >= 0) begin
        victims_unresolved++;
        return choice;
      end
      // Dropped. A reallocated stream holds no requested slot, so its candidate would have left two
      // cycles after T5 with an ID free, the port open and the throttle open.
      if ((!ob_rq_valid[ix(t + 1)] || ob_rq_ready[ix(t + 1)]) && !busy_view_full(t + 1)
          && throttle_gate(t + 1) == 1) begin
        count(C_CAND_DROP, 1, 1);
      end else begin
        victims_unresolved++;
        count(C_CAND_DROP, 0, 1);
      end
      return -2;
    end
  endfunction

  // Reallocation of allocation steps 3 and 4: the stream's base becomes the line, slot 0 pending at
  // offset 0, every other slot free, its counter 4 and every other counter one lower.
  function automatic void reallocate(input int victim, input logic [41:0] line, input longint t);
    if (FINAL && sh_live[victim] && (la_low[victim] != 8 || fb_issued[victim] > 0 || fb_unused_low[victim] > 0))
      cov_realloc_kept++;
    for (int k = 0; k < 8; k++) begin
      if (sl_state[8 * victim + k] != ST_FREE)
        realloc_freed.push_back(slot_line(8 * victim + k));
      free_slot(8 * victim + k, t);
    end
    sh_base[victim] = line;
    sh_base_valid[victim] = 1'b1;
    sh_live[victim] = 1'b1;
    for (int s = 0; s < STREAMS; s++) begin
      if (s == victim) begin
        sh_prio_low[s] = 4;
        sh_prio_high[s] = 4;
        sh_hits_due[s] = 0;
      end else if (sh_hits_due[s] > 0) begin
        count_hits_and_decay(s, sh_hits_due[s]);
        sh_hits_due[s] = 0;
      end else begin
        sh_prio_low[s] = clamp_counter(sh_prio_low[s] - 1);
        sh_prio_high[s] = clamp_counter(sh_prio_high[s] - 1);
      end
    end
    sh_pointer = (victim + 1) % STREAMS;
  endfunction

  // T5 of a candidate
  function automatic void shadow_t5(input candidate_t candidate, input longint t);
    int holder;
    int chosen;
    int victim;
    bit eligible [STREAMS];
    bit possible [STREAMS];
    bit reach [STREAMS];
    bit reach_open [STREAMS];
    bit open_drop;
    int possible_count;
    chosen = -1;
    // A slot granted to a lookup in this cycle still holds its line until the cycle ends.
    for (int i = 0; i < SLOTS; i++) begin
      if ((sl_state[i] != ST_FREE || (sl_lock[i] && sl_lock_cycle[i] == t)) && slot_line(i) == candidate.line) begin
        count(C_CAND_DROP, 1, 1);
        cov_dup_drop++;
        return;
      end
    end
    holder = 0;
    for (int s = 0; s < STREAMS && chosen < 0; s++) begin
      if (stream_holds(s, candidate.line)) begin
        holder = 1;
        for (int k = 0; k < 8; k++) begin
          if (sl_state[8 * s + k] == ST_FREE && !sl_lock[8 * s + k]) begin
            chosen = 8 * s + k;
            break;
          end
        end
      end
    end
    if (chosen < 0 && holder) begin
      victim = reclaim_choice(candidate, t);
      if (victim < 0) begin
        trace(t, $sformatf("T5 %h of miss %0d dropped, no open slot and no full stream", candidate.line,
                           candidate.number));
        if (victim == -1)
          count(C_CAND_DROP, 1, 1);
        if (in_premise(t))
          slot_drops.push_back(t);
        return;
      end
      trace(t, $sformatf("T5 %h of miss %0d reallocates full stream %0d", candidate.line, candidate.number, victim));
      cov_reclaim++;
      reallocate(victim, candidate.line, t);
      chosen = 8 * victim;
    end
    if (chosen < 0) begin
      // Victim: lowest priority counter among streams with no locked slot and none that a lookup in
      // LK2 may hit, ties to the first stream from the pointer on. A slot granted in this cycle is
      // locked here already, because LK2 of this cycle has run. A stream that a CTRL.lookup_en change
      // leaves open may be taken but beats no other.
      lookup_reach(t, reach, reach_open);
      open_drop = 1'b1;
      for (int s = 0; s < STREAMS; s++) begin
        eligible[s] = !stream_locked(s) && !reach[s];
        if (eligible[s] && !reach_open[s])
          open_drop = 1'b0;
      end
      for (int s = 0; s < STREAMS; s++) begin
        possible[s] = eligible[s];
        for (int u = 0; u < STREAMS && possible[s]; u++) begin
          if (u == s || !eligible[u] || reach_open[u])
            continue;
          if (tie_rank(u) < tie_rank(s) && !(sh_prio_low[s] < sh_prio_high[u]))
            possible[s] = 1'b0;
          if (tie_rank(u) > tie_rank(s) && !(sh_prio_low[s] <= sh_prio_high[u]))
            possible[s] = 1'b0;
        end
      end
      victim = -1;
      possible_count = 0;
      for (int rank = 0; rank < STREAMS; rank++) begin
        int s;
        s = (sh_pointer + rank) % STREAMS;
        if (possible[s]) begin
          possible_count++;
          if (victim < 0 || sh_prio_low[s] < sh_prio_low[victim])
            victim = s;
        end
      end
      // A refused stream that the rule would otherwise have taken
      for (int s = 0; s < STREAMS; s++) begin
        if (!eligible[s] && (victim < 0 || sh_prio_high[s] < sh_prio_low[victim]
                             || (sh_prio_high[s] == sh_prio_low[victim] && tie_rank(s) < tie_rank(victim)))) begin
          if (stream_locked_before(s, t))
            cov_victim_locked++;
          else if (stream_locked(s))
            cov_victim_granted++;
          else
            cov_victim_lookup++;
        end
      end
      if (victim < 0) begin
        count(C_CAND_DROP, 1, 1);
        return;
      end
      if (open_drop) begin
        // Every stream left is open, so the candidate may also have been dropped; its request shows
        // which.
        bit requested;
        requested = 1'b0;
        for (longint x = t + 2; x < t + LAG && !requested; x++)
          if (new_request(x) && ob_rq_line[ix(x)] == candidate.line && int'(ob_rq_stream[ix(x)]) < STREAMS
              && possible[ob_rq_stream[ix(x)]])
            requested = 1'b1;
        if (!requested) begin
          victims_unresolved++;
          count(C_CAND_DROP, 0, 1);
          return;
        end
      end
      if (possible_count > 1) begin
        // The counters are not known exactly; the candidate's request, if it comes within the
        // lookahead, shows the stream.
        bit resolved;
        resolved = 1'b0;
        for (longint x = t + 2; x < t + LAG && !resolved; x++) begin
          if (new_request(x) && ob_rq_line[ix(x)] == candidate.line && int'(ob_rq_stream[ix(x)]) < STREAMS) begin
            resolved = 1'b1;
            if (possible[ob_rq_stream[ix(x)]])
              victim = int'(ob_rq_stream[ix(x)]);
          end
        end
        if (!resolved)
          victims_unresolved++;
      end
      if (trace_shadow && t <= trace_until) begin
        string counters;
        counters = "";
        for (int u = 0; u < STREAMS; u++)
          counters = {counters, $sformatf(" %0d-%0d%s", sh_prio_low[u], sh_prio_high[u], eligible[u] ? "" : "L")};
        trace(t, $sformatf("victim stream %0d for %h, pointer %0d, counters%s", victim, candidate.line, sh_pointer,
                           counters));
      end
      reallocate(victim, candidate.line, t);
      chosen = 8 * victim;
    end
    trace(t, $sformatf("T5 %h of miss %0d to slot %0d expect %0d (busy %0d, port %b%b)", candidate.line,
                       candidate.number, chosen, (!ob_rq_valid[ix(t + 1)] || ob_rq_ready[ix(t + 1)])
                       && !busy_view_full(t + 1), ob_busy[ix(t + 1)], ob_rq_valid[ix(t + 1)], ob_rq_ready[ix(t + 1)]));
    sl_state[chosen] = ST_PEND;
    sl_offset[chosen] = 10'(candidate.line - sh_base[chosen / 8]);
    sl_alloc[chosen] = t;
    sl_miss[chosen] = candidate.number;
    sl_filled[chosen] = -1;
    sl_error[chosen] = ERR_NONE;
    // Issued at T6 when the request registers can load and an ID is free
    sl_expect[chosen] = (!ob_rq_valid[ix(t + 1)] || ob_rq_ready[ix(t + 1)]) && !busy_view_full(t + 1);
    if (sl_expect[chosen]) begin
      if (!miss_requested[candidate.number % 4096])
        miss_eligible[candidate.number % 4096] = 1'b1;
    end
  endfunction

  // The sustained rates hold while every candidate finds a free slot.
  longint premise_first = -1;
  longint premise_last = -1;
  longint slot_drops [$];

  function automatic bit in_premise(input longint t);
    return t >= premise_first && t <= premise_last;
  endfunction

  // State at the start of a shadow cycle, which is the state during that cycle
  function automatic void snapshot_pending(input longint t);
    pend_last = pend_now;
    prio_last_low = prio_now_low;
    prio_last_high = prio_now_high;
    pend_last_cycle = pend_now_cycle;
    for (int i = 0; i < SLOTS; i++)
      pend_now[i] = sl_state[i] == ST_PEND;
    prio_now_low = sh_prio_low;
    prio_now_high = sh_prio_high;
    pend_now_cycle = t;
    if (FINAL) begin
      gate_last = gate_now;
      for (int s = 0; s < STREAMS; s++) begin
        gate_now[s] = limit_gate(s, t);
        if (gate_now[s] == 0) begin
          for (int k = 0; k < 8; k++)
            if (sl_state[8 * s + k] == ST_PEND) begin
              cov_limit_block++;
              break;
            end
        end
      end
    end
  endfunction

  // A pending slot that loads the request registers in cycle t was chosen in cycle t - 1, from the
  // slots pending then, by the highest counter and then the lowest stream and slot. A slot that was
  // better then and is still pending now should have gone first. Slots in T6 in cycle t - 1 are left
  // out, because a direct candidate that could not load may or may not take part in that choice.
  function automatic void check_issue_order(input int issued, input longint t);
    int stream;
    bit contested;
    stream = issued / 8;
    contested = 1'b0;
    if (pend_last_cycle != t - 1 || !pend_last[issued])
      return;
    for (int i = 0; i < SLOTS; i++) begin
      int other;
      bit better;
      other = i / 8;
      if (i == issued || !pend_last[i] || sl_state[i] != ST_PEND || sl_alloc[i] >= t - 2)
        continue;
      if (other != stream && !contested) begin
        contested = 1'b1;
        cov_issue_choice++;
      end
      // A stream that may have been at its lookahead in the cycle of the choice was left out of it.
      if (FINAL && gate_last[other] != 1)
        continue;
      if (other == stream)
        better = i < issued;
      else
        better = prio_last_low[other] > prio_last_high[stream]
                 || (other < stream && prio_last_low[other] == prio_last_high[stream]
                     && prio_last_high[other] == prio_last_low[stream]);
      if (better) begin
        // One failure names the case, and the count of the others is printed at the end.
        if (issue_order_misses++ == 0)
          fail($sformatf("request in cycle %0d for slot %0d (stream %0d, counter %0d) ahead of slot %0d (stream %0d, counter %0d), which was pending in the cycle of the choice and still is",
                         t + 1, issued, stream, prio_last_low[stream], i, other, prio_last_low[other]));
        return;
      end
    end
  endfunction

  // BACKGROUND ISSUE PROGRESS
  // A choice made in cycle t - 1 from slots that all stay pending must load in cycle t when an ID is
  // free, the request registers can load and no candidate leaves T5. Without this a choice that names
  // no pending slot would stall the queue unseen, because the order check judges only requests made.
  int issue_stall_misses = 0;
  bit issue_pair_seen [2][STREAMS][STREAMS];   // back to back, first choice, second choice

  function automatic void check_background_issue(input longint t);
    int kept;
    int left;
    bit direct;
    bit open;
    bit made;
    int owed;
    int closed;
    if (pend_last_cycle != t - 1 || pend_now_cycle != t)
      return;
    made = new_request(t + 1);
    if (made)
      note_issue_pair(t);

    kept = 0;
    left = 0;
    direct = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (pend_last[i] && pend_now[i])
        kept++;
      if (pend_last[i] && !pend_now[i])
        left++;
      if (sl_alloc[i] == t - 1 || sl_alloc[i] == t - 2)
        direct = 1'b1;
    end
    open = (!ob_rq_valid[ix(t)] || ob_rq_ready[ix(t)]) && !busy_view_full(t - 1) && !busy_view_full(t);

    // The final drop owes the request only where the throttle surely lets the take through. The choice of
    // cycle t - 1 leaves out every stream surely at its lookahead then, so their slots are set aside. Every
    // other stream with a slot kept pending must be surely below its lookahead in both cycles, and at least
    // one such slot must remain.
    owed = 0;
    closed = 0;
    if (FINAL && kept > 0) begin
      if (throttle_gate(t) != 1) begin
        if (!made)
          cov_throttle_block++;
        open = 1'b0;
      end
      for (int i = 0; i < SLOTS; i++) begin
        if (!pend_last[i] || !pend_now[i])
          continue;
        if (gate_last[i / 8] == 0)
          closed++;
        else if (gate_last[i / 8] != 1 || gate_now[i / 8] != 1)
          open = 1'b0;
        else
          owed++;
      end
      if (owed == 0)
        open = 1'b0;
    end
    if (kept == 0 || left > int'(new_request(t)) || direct || !open)
      return;
    if (FINAL && closed > 0) begin
      cov_limit_owed++;
      if (new_request(t))
        cov_limit_owed_after_take++;
    end
    if (made)
      return;
    if (issue_stall_misses++ == 0)
      fail($sformatf("no request in cycle %0d, with %0d slots pending since cycle %0d or earlier, an ID free and the request registers open",
                     t + 1, FINAL ? owed : kept, t - 1));
  endfunction

  // First and second choice of a background request, where every counter involved is known exactly
  function automatic void note_issue_pair(input longint t);
    int issued;
    int first;
    int second;
    issued = -1;
    for (int i = 0; i < SLOTS; i++)
      if (pend_now[i] && sl_state[i] == ST_REQ)
        issued = i;
    if (issued < 0 || !pend_last[issued] || sl_alloc[issued] >= t - 2)
      return;
    first = issued / 8;
    second = -1;
    for (int i = 0; i < SLOTS; i++) begin
      int other;
      other = i / 8;
      if (other == first || !pend_last[i] || sl_state[i] != ST_PEND || sl_alloc[i] >= t - 2)
        continue;
      if (prio_last_low[other] != prio_last_high[other])
        return;
      if (second < 0 || prio_last_low[other] > prio_last_low[second])
        second = other;
    end
    if (second < 0 || prio_last_low[first] != prio_last_high[first])
      return;
    if (prio_last_low[first] > prio_last_low[second] || (prio_last_low[first] == prio_last_low[second] && first < second))
      issue_pair_seen[int'(new_request(t))][first][second] = 1'b1;
  endfunction

  function automatic int issue_pairs(input int back_to_back);
    int count;
    count = 0;
    for (int first = 0; first < STREAMS; first++)
      for (int second = 0; second < STREAMS; second++)
        count += int'(issue_pair_seen[back_to_back][first][second]);
    return count;
  endfunction

  // T6: a request appears on the port one cycle later
  function automatic void shadow_issue(input longint t);
    int expected;
    int found;
    logic [41:0] line;
    int stream;
    int id;
    expected = -1;
    for (int i = 0; i < SLOTS; i++) begin
      if (sl_expect[i] && sl_alloc[i] == t - 1 && sl_state[i] == ST_PEND)
        expected = i;
    end
    if (FINAL && expected >= 0) begin
      int limit;
      int throttle;
      limit = limit_gate(expected / 8, t);
      throttle = throttle_gate(t);
      if (limit != 1 || throttle != 1) begin
        // A candidate that the lookahead or the throttle may hold back waits as a pending slot, and its
        // latency is not bounded. Refused by its lookahead, it still holds the T6 cycle.
        if (limit == 0 && throttle == 1) begin
          cov_t6_hold++;
          if (new_request(t + 1))
            fail($sformatf("request for line %h in cycle %0d, although candidate %h of stream %0d left T5 at its lookahead and holds T6",
                           ob_rq_line[ix(t + 1)], t + 1, slot_line(expected), expected / 8));
        end
        if (!miss_requested[sl_miss[expected] % 4096])
          miss_eligible[sl_miss[expected] % 4096] = 1'b0;
        sl_expect[expected] = 1'b0;
        expected = -1;
      end
    end
    if (!new_request(t + 1)) begin
      // Judged at the end of the cycle: a reallocation or invalidation in this cycle may cancel it.
      issue_missed = expected;
      return;
    end
    line = ob_rq_line[ix(t + 1)];
    stream = int'(ob_rq_stream[ix(t + 1)]);
    id = int'(ob_rq_id[ix(t + 1)]);
    if (stream >= STREAMS) begin
      fail($sformatf("request for line %h names stream %0d of %0d", line, stream, STREAMS));
      return;
    end
    found = -1;
    if (expected >= 0) begin
      if (slot_line(expected) != line || expected / 8 != stream)
        fail($sformatf("request %h stream %0d, expected candidate %h stream %0d two cycles after its T5",
                       line, stream, slot_line(expected), expected / 8));
      else
        found = expected;
      exact_issues++;
    end
    if (found < 0) begin
      for (int k = 0; k < 8; k++) begin
        if (sl_state[8 * stream + k] == ST_PEND && slot_line(8 * stream + k) == line)
          found = 8 * stream + k;
      end
    end
    if (found < 0) begin
      fail($sformatf("request for line %h stream %0d that no slot holds as pending", line, stream));
      return;
    end
    if (expected < 0 && sl_alloc[found] != t - 1)
      check_issue_order(found, t);
    if (FINAL) begin
      int sure;
      int most;
      int level;
      slots_counted(stream, t, sure, most);
      level = int'(ob_mc[ix(t - 1)]);
      if (limit_gate(stream, t) == 0)
        fail($sformatf("request for line %h of stream %0d first on the port in cycle %0d, with %0d of its slots requested and lookahead %0d",
                       line, stream, t + 1, sure, la_high[stream]));
      if (throttle_gate(t) == 0)
        fail($sformatf("request for line %h first on the port in cycle %0d at pressure level %0d, %0d cycles after the last",
                       line, t + 1, level, t + 1 - fb_last_first));
      cov_level_takes[level]++;
      fb_last_first = t + 1;
    end
    trace(t, $sformatf("issue %h slot %0d id %0d", line, found, id));
    sl_state[found] = ST_REQ;
    sl_id[found] = id;
    sl_expect[found] = 1'b0;
    if (id_slot[id] >= 0)
      fail($sformatf("ID %0d issued again while its slot still waits for the fill", id));
    id_slot[id] = found;
    if (!miss_requested[sl_miss[found] % 4096]) begin
      miss_requested[sl_miss[found] % 4096] = 1'b1;
      if (miss_eligible[sl_miss[found] % 4096]) begin
        longint latency;
        latency = t + 1 - miss_accept[sl_miss[found] % 4096];
        if (latency > prefetch_latency_max)
          prefetch_latency_max = latency;
      end else begin
        prefetch_blocked++;
      end
    end
    for (int i = 0; i < SLOTS; i++) begin
      if (sl_expect[i] && sl_alloc[i] == t - 1)
        sl_expect[i] = 1'b0;
    end
  endfunction

  // Beat 1 of a fill taken
  function automatic void shadow_fill(input longint t);
    int id;
    int slot;
    if (!beat1_taken(t))
      return;
    id = int'(ob_fl_id[ix(t)]);
    slot = id_slot[id];
    trace(t, $sformatf("fill id %0d slot %0d", id, slot));
    id_slot[id] = -1;
    if (slot < 0) begin
      count(C_FILL_DROP, 1, 1);
      if (slot == -2)
        cov_stale_drop++;
      return;
    end
    sl_filled[slot] = t;
    sl_error[slot] = ERR_NONE;
    if (err_unsure) begin
      sl_error[slot] = ERR_NONE | ERR_SINGLE | ERR_DOUBLE;
    end else if (err_armed != 0) begin
      sl_error[slot] = err_armed == 1 ? ERR_SINGLE : ERR_DOUBLE;
      err_armed = 0;
    end
  endfunction

  // Invalidations as presented on the port, so ahead of the shadow
  function automatic bit inval_between(input logic [41:0] line, input longint low, input longint high);
    foreach (live_invals[n]) begin
      if (live_invals[n].line == line && live_invals[n].cycle >= low && live_invals[n].cycle <= high)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // LK2: lookups of cycle t - 2, answered in t + 1
  localparam int OUT_MISS = 0;
  localparam int OUT_HIT = 1;
  localparam int OUT_FREE = 2;

  function automatic void shadow_lookup(input longint t);
    longint c;
    int rule;
    int slot [2];
    int outcome [2];
    int waiting [2];
    bit valid [2];
    bit answer [2];
    int credits_low;
    int credits_high;
    int returns;
    bit same;
    c = t - 2;
    rule = response_rule(c);
    // A delivery returns its credit in D1, three cycles before its beat 1 leaves; whether a grant in
    // that same cycle can use it is open.
    returns = 0;
    if (ob_dv[ix(t + 3)] && ob_db[ix(t + 3)])
      returns++;
    credits_low = 8 - cr_out;
    credits_high = credits_low + returns;
    if (in_sweep(c) && (ob_lk_valid[0][ix(c)] || ob_lk_valid[1][ix(c)]) && rule == 1)
      cov_sweep_lookup++;
    for (int lane = 0; lane < 2; lane++) begin
      valid[lane] = ob_lk_valid[lane][ix(c)];
      answer[lane] = ob_rsp_hit[lane][ix(t + 1)];
      if (rule == 1 && valid[lane] && !ob_rsp_valid[lane][ix(t + 1)])
        fail($sformatf("lookup on lane %0d of line %h in cycle %0d got no response 3 cycles later", lane,
                       ob_lk_line[lane][ix(c)], c));
      if ((rule == 0 || !valid[lane]) && ob_rsp_valid[lane][ix(t + 1)])
        fail($sformatf("response on lane %0d in cycle %0d without a lookup 3 cycles before", lane, t + 1));
      if (rule != 1 || !valid[lane] || !ob_rsp_valid[lane][ix(t + 1)])
        valid[lane] = 1'b0;
    end
    if (!valid[0] && !valid[1])
      return;

    for (int lane = 0; lane < 2; lane++) begin
      logic [41:0] line;
      slot[lane] = -1;
      waiting[lane] = -1;
      outcome[lane] = OUT_MISS;
      if (!valid[lane])
        continue;
      line = ob_lk_line[lane][ix(c)];
      for (int i = 0; i < SLOTS; i++) begin
        if (sl_state[i] == ST_REQ && slot_line(i) == line)
          slot[lane] = i;
        if (slot_line(i) == line && (sl_state[i] == ST_PEND || (sl_state[i] == ST_REQ && sl_filled[i] < 0)))
          waiting[lane] = i;
      end
      if (slot[lane] >= 0) begin
        longint filled;
        filled = sl_filled[slot[lane]];
        if (filled >= 0 && c >= filled + 8)
          outcome[lane] = OUT_HIT;
        else if (filled >= 0 && c >= filled)
          outcome[lane] = OUT_FREE;
      end
      // An invalidation presented from this cycle to 3 cycles later leaves the answer open, also when
      // the shadow has already freed the slot.
      if (inval_between(line, c, c + 3) && outcome[lane] == OUT_HIT)
        outcome[lane] = OUT_FREE;
      foreach (sh_invals[n]) begin
        if (slot[lane] < 0 && sh_invals[n].line == line && sh_invals[n].cycle == c && sh_invals[n].slot >= 0
            && sh_invals[n].ready) begin
          slot[lane] = sh_invals[n].slot;
          outcome[lane] = OUT_FREE;
        end
      end
      if (ctrl_hist_amb[ix(t)][2] || ctrl_hist_amb[ix(c)][2] || ctrl_hist_amb[ix(t - 1)][2]) begin
        if (outcome[lane] == OUT_HIT)
          outcome[lane] = OUT_FREE;
      end else if (!ctrl_hist_value[ix(t)][2]) begin
        outcome[lane] = OUT_MISS;
      end else if (waiting[lane] >= 0 && outcome[lane] == OUT_MISS) begin
        cov_waiting_lookup[lane][sl_state[waiting[lane]] == ST_PEND ? 0 : 1][waiting[lane]]++;
      end
    end

    trace(t, $sformatf("LK2 of %0d: lanes %b%b lines %h %h slots %0d %0d outcome %0d %0d answer %b%b credits %0d-%0d",
                       c, valid[0], valid[1], ob_lk_line[0][ix(c)], ob_lk_line[1][ix(c)], slot[0], slot[1], outcome[0],
                       outcome[1], answer[0], answer[1], credits_low, credits_high));
    same = valid[0] && valid[1] && slot[0] >= 0 && slot[0] == slot[1];
    if (valid[0] && valid[1] && slot[0] < 0 && ob_lk_line[0][ix(c)] == ob_lk_line[1][ix(c)] && answer[0] != answer[1])
      fail($sformatf("lanes looking up one line %h in one cycle got different answers", ob_lk_line[0][ix(c)]));
    if (same && answer[0] != answer[1])
      fail($sformatf("lanes looking up one line %h in one cycle got different answers", ob_lk_line[0][ix(c)]));

    // Credits, lane 0 first
    for (int lane = 0; lane < 2; lane++) begin
      int needed;
      if (!valid[lane] || outcome[lane] == OUT_MISS)
        continue;
      needed = 1;
      if (lane == 1 && !same && answer[0] && valid[0])
        needed = 2;
      if (lane == 1 && same)
        continue;
      if (credits_high < needed) begin
        outcome[lane] = OUT_MISS;
        if (answer[lane] == 1'b0)
          cov_credit_miss++;
      end else if (credits_low < needed && outcome[lane] == OUT_HIT) begin
        outcome[lane] = OUT_FREE;
      end
    end
    if (same)
      outcome[1] = outcome[0];

    for (int lane = 0; lane < 2; lane++) begin
      if (!valid[lane])
        continue;
      if (outcome[lane] == OUT_HIT && !answer[lane])
        fail($sformatf("lookup on lane %0d of line %h in cycle %0d answered miss, expected hit (filled in %0d, credits %0d)",
                       lane, ob_lk_line[lane][ix(c)], c, slot[lane] >= 0 ? sl_filled[slot[lane]] : -1, credits_low));
      if (outcome[lane] == OUT_MISS && answer[lane] && waiting[lane] >= 0)
        fail($sformatf("lookup on lane %0d of line %h in cycle %0d answered hit, expected miss: slot %0d of stream %0d holds it %s",
                       lane, ob_lk_line[lane][ix(c)], c, waiting[lane] % 8, waiting[lane] / 8,
                       sl_state[waiting[lane]] == ST_PEND ? string'("pending") : string'("requested")));
      else if (outcome[lane] == OUT_MISS && answer[lane])
        fail($sformatf("lookup on lane %0d of line %h in cycle %0d answered hit, expected miss", lane,
                       ob_lk_line[lane][ix(c)], c));
    end

    // Grants, lane 0 first
    for (int lane = 0; lane < 2; lane++) begin
      delivery_t delivery;
      int stream;
      if (!valid[lane] || !answer[lane])
        continue;
      count(C_HIT, 1, 1);
      if (lane == 1 && same) begin
        cov_same_slot++;
        sh_hits_now[slot[0] / 8]++;
        continue;
      end
      if (slot[lane] < 0) begin
        // Both lanes on one line count once, also where the shadow lost its slot.
        if (!(lane == 1 && valid[0] && answer[0] && ob_lk_line[0][ix(c)] == ob_lk_line[1][ix(c)]))
          fb_hit(t + 1, -1);
        continue;
      end
      fb_hit(t + 1, slot[lane] / 8);
      delivery.line = ob_lk_line[lane][ix(c)];
      delivery.slot = slot[lane];
      delivery.lookup = c;
      delivery.grant = t;
      delivery.error = sl_error[slot[lane]];
      sh_deliveries.push_back(delivery);
      cr_out++;
      stream = slot[lane] / 8;
      sh_hits_now[stream]++;
      if (sl_state[slot[lane]] == ST_REQ || sl_state[slot[lane]] == ST_FREE) begin
        if (sl_state[slot[lane]] == ST_REQ && slot_line(slot[lane]) != delivery.line)
          delivery.slot = -1;
        else begin
          sl_state[slot[lane]] = ST_FREE;
          sl_filled[slot[lane]] = -1;
          sl_lock[slot[lane]] = 1'b1;
          sl_lock_cycle[slot[lane]] = t;
        end
      end else begin
        delivery.slot = -1;
      end
    end
    if (valid[0] && valid[1] && answer[0] && answer[1] && !same)
      cov_double_grant++;
  endfunction

  // I1: an invalidation of cycle t - 1 frees every slot holding the line
  function automatic void shadow_inval(input longint t);
    logic [41:0] line;
    bit freed;
    bit flagged_sure;
    bit flagged_maybe;
    inval_t record;
    if (!ob_iv_valid[ix(t - 1)])
      return;
    line = ob_iv_line[ix(t - 1)];
    record.line = line;
    record.cycle = t - 1;
    record.slot = -1;
    record.ready = 1'b0;
    freed = 1'b0;
    // I1 compares the slots as they stand in this cycle, so a slot that T5 writes at the same edge
    // keeps its new line.
    for (int i = 0; i < SLOTS; i++) begin
      if (sl_state[i] != ST_FREE && slot_line(i) == line && !(sl_state[i] == ST_PEND && sl_alloc[i] == t)) begin
        if (sl_state[i] == ST_PEND)
          cov_pending_killed++;
        record.slot = i;
        record.ready = sl_state[i] == ST_REQ && sl_filled[i] >= 0;
        free_slot(i, t);
        freed = 1'b1;
      end
    end
    sh_invals.push_back(record);
    // A queued delivery leaves beat 1 in t + 3 or later and must be flagged; one that already left
    // the queue may be.
    flagged_sure = 1'b0;
    flagged_maybe = 1'b0;
    foreach (sh_deliveries[n]) begin
      if (sh_deliveries[n].line == line)
        flagged_sure = 1'b1;
    end
    // A reallocation freeing the line in the same cycle: which of the two freed it is open.
    foreach (realloc_freed[n])
      if (realloc_freed[n] == line)
        flagged_maybe = 1'b1;
    foreach (sh_departed[n]) begin
      if (sh_departed[n].line == line && sh_departed[n].cycle >= t + 2)
        flagged_sure = 1'b1;
      else if (sh_departed[n].line == line && sh_departed[n].cycle >= t - 1)
        flagged_maybe = 1'b1;
    end
    if (freed || flagged_sure)
      count(C_INVAL_HIT, 1, 1);
    else if (flagged_maybe)
      count(C_INVAL_HIT, 0, 1);
    trace(t, $sformatf("invalidation of %h: freed %b queued %b departed %b, INVAL_HIT %0d to %0d", line, freed,
                       flagged_sure, flagged_maybe, cnt_low[C_INVAL_HIT], cnt_high[C_INVAL_HIT]));
  endfunction

  // Beats leaving the fill port: beat 0 in t + 2 and beat 1 in t + 3, so D1 is cycle t.
  function automatic void shadow_delivery(input longint t);
    longint b0;
    longint b1;
    delivery_t head;
    logic [41:0] line;
    b0 = t + 2;
    b1 = t + 3;
    if (ob_dv[ix(b0)] && ob_db[ix(b0)] && !(ob_dv[ix(b0 - 1)] && !ob_db[ix(b0 - 1)]) && ob_rst[ix(b0 - 2)])
      fail("fill beat 1 without beat 0 in the cycle before");
    if (!ob_dv[ix(b0)] || ob_db[ix(b0)]) begin
      if (sh_deliveries.size() > 0 && sh_deliveries[0].grant < t - 48) begin
        fail($sformatf("hit on line %h granted in cycle %0d was never delivered", sh_deliveries[0].line,
                       sh_deliveries[0].grant));
        void'(sh_deliveries.pop_front());
        cr_out--;
      end
      return;
    end
    line = ob_dl[ix(b0)];
    if (sh_deliveries.size() == 0) begin
      fail($sformatf("delivery of line %h without a hit", line));
      return;
    end
    head = sh_deliveries.pop_front();
    begin
      inval_t departed;
      departed.line = head.line;
      departed.cycle = b1;
      departed.slot = head.slot;
      departed.ready = 1'b0;
      sh_departed.push_back(departed);
      while (sh_departed.size() > 8)
        void'(sh_departed.pop_front());
    end
    if (line != head.line)
      fail($sformatf("delivery of line %h, expected %h (granted in %0d)", line, head.line, head.grant));
    if (!(ob_dv[ix(b1)] && ob_db[ix(b1)] && ob_dl[ix(b1)] == line)) begin
      if (ob_rst[ix(b0)] && ob_rst[ix(b0 - 1)])
        fail($sformatf("beat 1 of line %h does not follow beat 0", line));
    end

    for (int beat = 0; beat < 2; beat++) begin
      longint when;
      bit error;
      bit required;
      bit allowed;
      logic [255:0] data;
      when = beat == 0 ? b0 : b1;
      if (!(ob_dv[ix(when)] && ob_db[ix(when)] == beat))
        continue;
      error = ob_de[ix(when)];
      data = ob_dd[ix(when)];
      required = inval_between(head.line, head.lookup, when - 4);
      allowed = inval_between(head.line, head.lookup - 3, when - 1);
      if (required) begin
        cov_inval_flag++;
        if (when == b1 && inval_between(head.line, t - 1, t - 1))
          cov_inval_left_queue++;
      end
      if (beat == 0 && (head.error & ERR_DOUBLE) != 0)
        allowed = 1'b1;
      if (beat == 0 && head.error == ERR_DOUBLE)
        required = 1'b1;
      if (required && !error)
        fail($sformatf("beat %0d of line %h in cycle %0d lacks fill_error", beat, head.line, when));
      if (error && !allowed)
        fail($sformatf("beat %0d of line %h in cycle %0d carries fill_error without a cause", beat, head.line, when));
      if (!error && data != line_pattern(head.line, beat[0]))
        fail($sformatf("beat %0d of line %h carries wrong data %h", beat, head.line, data));
      if (beat == 0) begin
        if (head.error == ERR_SINGLE) begin
          count(C_ECC_CORR, 1, 1);
          cov_ecc_single++;
        end else if (head.error == ERR_DOUBLE) begin
          count(C_ECC_UNC, 1, 1);
          cov_ecc_double++;
        end else if (head.error != ERR_NONE) begin
          count(C_ECC_CORR, 0, 1);
          count(C_ECC_UNC, 0, 1);
        end
      end
    end
    unlock_slot = head.slot;
    unlock_due = 1'b1;
  endfunction

  // Register effects and read checks
  function automatic void shadow_axi(input longint t);
    for (int n = 0; n < AXI_LOG; n++) begin
      if (!axi_log[n].used || axi_log[n].checked)
        continue;
      if (axi_log[n].write) begin
        int counter;
        logic [31:0] merged;
        counter = reg_counter(axi_log[n].address);
        if (axi_log[n].accept == t && !caught_by_reset(axi_log[n].accept, t)) begin
          if (axi_log[n].address == REG_CTRL && axi_log[n].strobe[0])
            ctrl_amb |= ctrl_value ^ axi_log[n].data[2:0];
          if (axi_log[n].address == REG_ERR_INJECT && axi_log[n].strobe[0])
            err_unsure = 1'b1;
          if (FINAL)
            fb_write_accepted(n);
        end
        if (axi_log[n].aborted && axi_log[n].done >= 0 && axi_log[n].done <= t) begin
          // An AXI reset caught the write: the core may or may not have taken it.
          if (axi_log[n].accept >= 0) begin
            if (counter >= 0)
              cnt_known[counter] = 1'b0;
          end
          axi_log[n].checked = 1'b1;
          continue;
        end
        if (axi_log[n].first == t) begin
          if (FINAL)
            fb_write_answered(n, t, axi_log[n].resp == RESP_OKAY && reg_mapped(axi_log[n].address)
                                    && !caught_by_reset(axi_log[n].accept, axi_log[n].first));
          if (axi_log[n].resp == RESP_OKAY && reg_mapped(axi_log[n].address)
              && !caught_by_reset(axi_log[n].accept, axi_log[n].first)) begin
            if (axi_log[n].address == REG_CTRL) begin
              if (axi_log[n].strobe[0])
                ctrl_value = axi_log[n].data[2:0];
              ctrl_amb = 3'h0;
            end else if (axi_log[n].address == REG_ERR_INJECT) begin
              if (axi_log[n].strobe[0])
                err_armed = axi_log[n].data[1] ? 2 : axi_log[n].data[0] ? 1 : 0;
              err_unsure = 1'b0;
            end else if (counter >= 0) begin
              longint window_high;
              window_high = cnt_high[counter] - cnt_hist_high[counter][(axi_log[n].accept - 8) & 255];
              if (axi_log[n].strobe == 4'hF) begin
                cnt_low[counter] = longint'(axi_log[n].data);
                cnt_high[counter] = longint'(axi_log[n].data) + window_high;
                cnt_known[counter] = 1'b1;
              end else if (cnt_known[counter] && cnt_low[counter] == cnt_high[counter] && window_high == 0
                           && cnt_hist_low[counter][(axi_log[n].accept - 8) & 255] == cnt_low[counter]) begin
                merged = 32'(cnt_low[counter]);
                for (int b = 0; b < 4; b++)
                  if (axi_log[n].strobe[b])
                    merged[b*8 +: 8] = axi_log[n].data[b*8 +: 8];
                cnt_low[counter] = longint'(merged);
                cnt_high[counter] = longint'(merged);
              end else begin
                cnt_known[counter] = 1'b0;
              end
            end
          end else if (axi_log[n].address == REG_CTRL) begin
            ctrl_amb = 3'h0;
          end else if (axi_log[n].address == REG_ERR_INJECT) begin
            err_unsure = 1'b0;
          end
        end
        if (axi_log[n].done >= 0 && axi_log[n].first >= 0 && t >= axi_log[n].first + 8 && t >= axi_log[n].done) begin
          check_write_response(n);
          axi_log[n].checked = 1'b1;
        end
      end else begin
        if (axi_log[n].aborted && axi_log[n].done >= 0 && axi_log[n].done <= t) begin
          axi_log[n].checked = 1'b1;
          continue;
        end
        if (axi_log[n].done >= 0 && axi_log[n].first >= 0 && t >= axi_log[n].first + 8 && t >= axi_log[n].done) begin
          check_read(n, t);
          axi_log[n].checked = 1'b1;
        end
      end
    end
  endfunction

  // The AXI ready signals fall in the third cycle after rst_n is first sampled low, so the axi_clk edge
  // that ends the second cycle can still accept a request, which the reset then catches.
  function automatic bit caught_by_reset(input longint accept, input longint last);
    for (int n = 0; n < reset_r.size(); n++)
      if (reset_r[n] >= accept - 2 && reset_r[n] <= last)
        return 1'b1;
    return 1'b0;
  endfunction

  // 0 OKAY required, 1 SLVERR required, 2 either
  function automatic int reset_answer(input longint accept, input longint first);
    for (int n = 0; n < reset_r.size(); n++) begin
      if (reset_r[n] + 2 >= accept && reset_r[n] <= first) begin
        if (first >= reset_r[n] + 5)
          return 1;
        return 2;
      end
    end
    return 0;
  endfunction

  function automatic void check_write_response(input int n);
    int rule;
    rule = reset_answer(axi_log[n].accept, axi_log[n].first);
    if (!reg_mapped(axi_log[n].address)) begin
      if (axi_log[n].resp != RESP_SLVERR)
        fail($sformatf("write to unmapped address %h answered %0d, expected SLVERR", axi_log[n].address,
                       axi_log[n].resp));
      return;
    end
    if (axi_log[n].address == REG_ID || axi_log[n].address == REG_STATUS || axi_log[n].address == REG_FB_STATUS
        || axi_log[n].address >= REG_STREAM_COUNT) begin
      // The specification does not say how a write to a read-only register is answered.
      if (axi_log[n].resp != RESP_OKAY && axi_log[n].resp != RESP_SLVERR)
        fail("write to a read-only register answered neither OKAY nor SLVERR");
      return;
    end
    if (rule == 1 && axi_log[n].resp != RESP_SLVERR)
      fail($sformatf("write to %h caught by a core reset answered %0d, expected SLVERR", axi_log[n].address,
                     axi_log[n].resp));
    if (rule == 0 && axi_log[n].resp != RESP_OKAY)
      fail($sformatf("write to %h answered %0d, expected OKAY", axi_log[n].address, axi_log[n].resp));
    if (rule == 2 && axi_log[n].resp != RESP_OKAY && axi_log[n].resp != RESP_SLVERR)
      fail($sformatf("write to %h answered %0d", axi_log[n].address, axi_log[n].resp));
  endfunction

  function automatic void check_read(input int n, input longint t);
    int rule;
    logic [11:0] address;
    logic [31:0] data;
    longint low_cycle;
    longint high_cycle;
    address = axi_log[n].address;
    data = axi_log[n].rdata;
    rule = reset_answer(axi_log[n].accept, axi_log[n].first);
    if (!reg_mapped(address)) begin
      if (axi_log[n].resp != RESP_SLVERR || data != 0)
        fail($sformatf("read of unmapped address %h gave %h with response %0d, expected 0 and SLVERR", address,
                       data, axi_log[n].resp));
      return;
    end
    if (rule == 1) begin
      if (axi_log[n].resp != RESP_SLVERR)
        fail($sformatf("read of %h caught by a core reset answered %0d, expected SLVERR", address, axi_log[n].resp));
      return;
    end
    if (rule == 2 && axi_log[n].resp == RESP_SLVERR)
      return;
    if (axi_log[n].resp != RESP_OKAY) begin
      fail($sformatf("read of %h answered %0d, expected OKAY", address, axi_log[n].resp));
      return;
    end
    if (rule == 2 || !axi_check_reads)
      return;
    low_cycle = axi_log[n].accept - 8;
    high_cycle = axi_log[n].first + 8;
    if (high_cycle > t - 1)
      high_cycle = t - 1;
    for (int k = 0; k < reset_r.size(); k++)
      if (reset_r[k] > axi_log[n].accept - 8 && reset_r[k] <= high_cycle)
        return;
    case (address)
      REG_ID: begin
        if (data != ID_VALUE)
          fail($sformatf("ID reads %h", data));
      end
      REG_CTRL: begin
        bit steady;
        steady = 1'b1;
        for (longint x = axi_log[n].accept; x <= axi_log[n].first; x++)
          if (ctrl_hist_amb[ix(x)] != 0 || ctrl_hist_value[ix(x)] != ctrl_hist_value[ix(axi_log[n].first)])
            steady = 1'b0;
        if (steady && data[2:0] != ctrl_hist_value[ix(axi_log[n].first)])
          fail($sformatf("CTRL reads %h, expected %h", data, ctrl_hist_value[ix(axi_log[n].first)]));
      end
      REG_STATUS: begin
        int busy_low;
        int busy_high;
        int queued_high;
        bit sweeping;
        busy_low = 32;
        busy_high = 0;
        queued_high = 0;
        sweeping = 1'b0;
        for (longint x = low_cycle; x <= high_cycle; x++) begin
          int busy;
          busy = busy_hist[x & 255];
          if (busy < busy_low)
            busy_low = busy;
          for (longint y = x - 6; y <= x; y++)
            busy += freed_hist[y & 255];
          if (busy > busy_high)
            busy_high = busy;
          if (cr_hist[x & 255] > queued_high)
            queued_high = cr_hist[x & 255];
          sweeping |= sweep_hist[x & 255];
        end
        if (busy_high > 32)
          busy_high = 32;
        if (int'(data[5:0]) < busy_low - 1 || int'(data[5:0]) > busy_high + 1)
          fail($sformatf("STATUS shows %0d outstanding IDs, expected %0d to %0d", data[5:0], busy_low, busy_high));
        if (int'(data[11:8]) > queued_high || data[11:8] > 8)
          fail($sformatf("STATUS shows %0d queued deliveries, expected at most %0d", data[11:8], queued_high));
        if (!sweeping && data[16])
          fail("STATUS shows the sweep busy after it ended");
      end
      REG_ERR_INJECT: begin
        if (!err_unsure && data[1:0] != (err_armed == 2 ? 2'b10 : err_armed == 1 ? 2'b01 : 2'b00)
            && !(err_armed == 2 && data[1:0] == 2'b11))
          fail($sformatf("ERR_INJECT reads %h, expected %0d armed", data, err_armed));
      end
      default: begin
        int counter;
        longint low;
        longint high;
        if (FINAL && address >= REG_FB_CTRL) begin
          fb_check_read(n);
          return;
        end
        counter = reg_counter(address);
        // A write to the same counter while the read is in flight leaves either value possible.
        for (int w = 0; w < AXI_LOG; w++)
          if (axi_log[w].used && axi_log[w].write && axi_log[w].address == address && axi_log[w].accept >= 0
              && axi_log[w].accept <= high_cycle + 8 && (axi_log[w].first < 0 || axi_log[w].first >= low_cycle - 8))
            counter = -1;
        if (counter >= 0 && cnt_known[counter]) begin
          low = cnt_hist_low[counter][low_cycle & 255];
          high = cnt_hist_high[counter][high_cycle & 255];
          if (32'(longint'(data) - low) > 32'(high - low))
            fail($sformatf("counter at %h reads %0d, expected %0d to %0d", address, data, 32'(low), 32'(high)));
        end
      end
    endcase
  endfunction

  // One shadow cycle
  function automatic void shadow_step(input longint t);
    int h;
    h = int'(t & 255);

    // Bases as they stand during cycle t, for the lookups of that cycle
    for (int s = 0; s < STREAMS; s++) begin
      base_hist[ix(t)][s] = sh_base[s];
      live_hist[ix(t)][s] = sh_live[s];
    end

    // Reset: cycle t is the first with rst_n low. Nothing of it or later lands until the release.
    if (!ob_rst[ix(t)]) begin
      shadow_reset();
      ctrl_hist_value[ix(t)] = ctrl_value;
      ctrl_hist_amb[ix(t)] = ctrl_amb;
      busy_hist[h] = 0;
      freed_hist[h] = 0;
      cr_hist[h] = 8;
      sweep_hist[h] = 1'b1;
      for (int n = 0; n < COUNTERS; n++) begin
        cnt_hist_low[n][h] = 0;
        cnt_hist_high[n][h] = 0;
      end
      shadow_axi(t);
      fb_step_reset(t);
      return;
    end

    // Control register as seen in this cycle
    shadow_axi(t);
    ctrl_hist_value[ix(t)] = ctrl_value;
    ctrl_hist_amb[ix(t)] = ctrl_amb;

    if (!ob_rst[ix(t - 1)] || !ob_rst[ix(t - 2)] || (t >= 1 && outputs_held_low(t))) begin
      // First cycles after the release: the reset register still holds the core.
      busy_hist[h] = ob_busy[ix(t)];
      freed_hist[h] = 0;
      cr_hist[h] = 0;
      sweep_hist[h] = 1'b1;
      for (int n = 0; n < COUNTERS; n++) begin
        cnt_hist_low[n][h] = cnt_low[n];
        cnt_hist_high[n][h] = cnt_high[n];
      end
      shadow_lookup_rule_only(t);
      fb_step(t);
      return;
    end

    while (sh_invals.size() > 0 && sh_invals[0].cycle < t - 200)
      void'(sh_invals.pop_front());

    realloc_freed.delete();
    snapshot_pending(t);
    shadow_delivery(t);
    shadow_issue(t);
    check_background_issue(t);
    shadow_lookup(t);
    shadow_fill(t);
    while (sh_candidates.size() > 0 && sh_candidates[0].t5 < t)
      void'(sh_candidates.pop_front());
    while (sh_candidates.size() > 0 && sh_candidates[0].t5 == t) begin
      candidate_t candidate;
      candidate = sh_candidates.pop_front();
      shadow_t5(candidate, t);
    end
    shadow_inval(t);
    if (issue_missed >= 0) begin
      if (sl_state[issue_missed] == ST_PEND && sl_alloc[issue_missed] == t - 1)
        fail($sformatf("candidate %h of miss %0d was not requested 2 cycles after its T5 (ID free, port free)",
                       slot_line(issue_missed), sl_miss[issue_missed]));
      sl_expect[issue_missed] = 1'b0;
      issue_missed = -1;
    end
    if (unlock_due) begin
      if (unlock_slot >= 0)
        sl_lock[unlock_slot] = 1'b0;
      cr_out--;
      unlock_due = 1'b0;
    end
    count_hits();

    // T0 and T3 of misses
    if (ob_tr_valid[ix(t)] && ob_tr_ready[ix(t)]) begin
      miss_t miss;
      miss.number = sh_miss_count++;
      miss.accept = t;
      miss.line = ob_tr_line[ix(t)];
      miss.pc = ob_tr_pc[ix(t)];
      miss_accept[miss.number % 4096] = t;
      miss_eligible[miss.number % 4096] = 1'b0;
      miss_requested[miss.number % 4096] = 1'b0;
      sh_misses.push_back(miss);
      count(C_TRAIN, 1, 1);
    end
    while (sh_misses.size() > 0 && sh_misses[0].accept + 3 <= t) begin
      miss_t miss;
      miss = sh_misses.pop_front();
      if (miss.accept + 3 == t)
        shadow_t3(miss, t);
    end

    if (ob_rq_valid[ix(t)] && ob_rq_ready[ix(t)])
      count(C_ISSUE, 1, 1);
    fb_step(t);

    busy_hist[h] = ob_busy[ix(t)];
    freed_hist[h] = ob_freed[ix(t)];
    cr_hist[h] = cr_out;
    sweep_hist[h] = in_sweep(t);
    for (int n = 0; n < COUNTERS; n++) begin
      cnt_hist_low[n][h] = cnt_low[n];
      cnt_hist_high[n][h] = cnt_high[n];
    end
  endfunction

  function automatic void shadow_lookup_rule_only(input longint t);
    longint c;
    int rule;
    c = t - 2;
    rule = response_rule(c);
    for (int lane = 0; lane < 2; lane++) begin
      if (rule == 0 && ob_rsp_valid[lane][ix(t + 1)])
        fail($sformatf("response on lane %0d in cycle %0d to a lookup made while the core was in reset", lane, t + 1));
      if (rule == 1 && ob_lk_valid[lane][ix(c)]) begin
        if (!ob_rsp_valid[lane][ix(t + 1)])
          fail($sformatf("lookup on lane %0d in cycle %0d got no response", lane, c));
        else if (ob_rsp_hit[lane][ix(t + 1)])
          fail($sformatf("lookup on lane %0d in cycle %0d during the sweep answered hit", lane, c));
      end
    end
  endfunction

  bit trace_l2 = 1'b0;
  longint trace_from = 0;
  initial begin
    trace_l2 = $test$plusargs("trace_l2");
    void'($value$plusargs("trace_from=%d", trace_from));
  end

  // CLOCK DOMAIN MONITOR
  // At each falling edge the L2 model drives the values it chose for this cycle; a quarter period
  // later, once every driver has acted, the monitor samples the cycle.
  initial forever begin
    longint c;
    @(negedge clk);
    l2_drive();
    settle();
    c = cycle;
    sample(c);
    live_checks(c);
    l2_step(c);
    per_cycle_checks(c);
    if (trace_l2 && c >= trace_from && c < trace_from + 60)
      $display("l2 %0d: fill v%b r%b id%0d b%b | req v%b r%b id%0d | out v%b b%b %h e%b | train v%b r%b", c, l2_fill_valid,
               l2_fill_ready, l2_fill_id, l2_fill_beat, l2_req_valid, l2_req_ready, l2_req_id, fill_valid, fill_beat,
               fill_line, fill_error, train_valid, train_ready);
    if (c >= LAG)
      shadow_step(c - LAG);
  end

  // STIMULUS HELPERS
  // Every helper returns at a falling edge; what it drives then is on the ports for that cycle.
  task automatic tick(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  // Present one miss and wait until it is accepted.
  task automatic train(input logic [41:0] line, input logic [15:0] pc, output longint accepted);
    @(negedge clk);
    train_valid = 1'b1;
    train_line = line;
    train_pc = pc;
    forever begin
      settle();
      if (train_ready && rst_n) begin
        accepted = cycle;
        break;
      end
      @(negedge clk);
    end
    @(negedge clk);
    train_valid = 1'b0;
  endtask

  task automatic train_now(input logic [41:0] line, input logic [15:0] pc);
    longint accepted;
    train(line, pc, accepted);
  endtask

  // Lookups on both lanes for one cycle; lookup_hold leaves them on for back-to-back cycles.
  task automatic lookup_hold(input bit valid0, input logic [41:0] line0, input bit valid1, input logic [41:0] line1);
    @(negedge clk);
    lookup0_valid = valid0;
    lookup0_line = line0;
    lookup1_valid = valid1;
    lookup1_line = line1;
  endtask

  task automatic lookup_release();
    @(negedge clk);
    lookup0_valid = 1'b0;
    lookup1_valid = 1'b0;
  endtask

  task automatic lookup(input bit valid0, input logic [41:0] line0, input bit valid1, input logic [41:0] line1);
    lookup_hold(valid0, line0, valid1, line1);
    lookup_release();
  endtask

  task automatic invalidate(input logic [41:0] line);
    @(negedge clk);
    l2_inval_valid = 1'b1;
    l2_inval_line = line;
    @(negedge clk);
    l2_inval_valid = 1'b0;
  endtask

  // Core reset held low for a given number of clk cycles, then wait for the sweep to end.
  task automatic core_reset(input int length = 8, input bit wait_sweep = 1'b1);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    if (wait_sweep)
      wait_sweep_end();
  endtask

  task automatic wait_sweep_end();
    @(negedge clk);
    settle();
    while (!train_ready_seen) begin
      @(negedge clk);
      settle();
    end
  endtask

  // AXI reset held low for a given number of axi_clk cycles
  task automatic axi_reset(input int length = 4);
    axi_cycle();
    axi_rst_n = 1'b0;
    repeat (length) axi_cycle();
    axi_rst_n = 1'b1;
  endtask

  // Wait until nothing is in flight: no fill owed, nothing queued, the shadow caught up.
  task automatic wait_quiet(input int limit = 3000);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 30) begin
      @(negedge clk);
      settle();
      waited++;
      if (l2_busy == 0 && l2_state == 0 && !fill_valid && !l2_req_valid && sh_deliveries.size() == 0
          && l2_specials.size() == 0 && !train_valid)
        quiet++;
      else
        quiet = 0;
      if (waited > limit) begin
        fail("engine did not become idle");
        break;
      end
    end
  endtask

  // Expect a register value once the shadow has caught up; used where the test knows the value.
  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0] resp;
    bit aborted;
    axi_read(address, data, resp, aborted);
    if (aborted || resp != RESP_OKAY || data != expected)
      fail($sformatf("%s: register %h reads %h (response %0d), expected %h", what, address, data, resp, expected));
  endtask

  // Lines filled at least 8 cycles ago, for lookups that must hit
  filled_line_t last_pick;

  function automatic bit pick_filled(input int age, output logic [41:0] line);
    while (filled_lines.size() > 0 && filled_lines[0].filled < cycle - 4000)
      void'(filled_lines.pop_front());
    for (int n = 0; n < filled_lines.size(); n++) begin
      if (filled_lines[n].filled <= cycle - age) begin
        line = filled_lines[n].line;
        last_pick = filled_lines[n];
        filled_lines.delete(n);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A lookup of a filled line that was answered miss, for want of a credit or because it came before the
  // line was sure to hit, goes back on the list. Either lane may take a line off the list, and a line that
  // no lookup takes again stays ready and holds its slot until the stream is reallocated.
  typedef struct {
    filled_line_t entry;
    longint due;
    int lane;
  } retry_t;
  retry_t lookup_retries [$];

  // BACKGROUND TRAFFIC
  // Knobs that the tests set
  bit traffic_on = 1'b0;
  int traffic_train_percent = 100;
  int traffic_lookup_percent = 60;
  int traffic_random_lookup_percent = 20;
  int traffic_inval_percent = 0;
  int traffic_streams = 8;
  int traffic_stride_max = 1;
  int traffic_markov_percent = 0;
  int traffic_axi_period = 0;
  int traffic_lookup_age = 8;
  bit traffic_same_line = 1'b1;     // lane 1 may look up lane 0's line
  logic [41:0] traffic_region = 42'h0A8_0000_0000;
  logic [41:0] stream_next [16];
  logic [41:0] stream_start [16];
  int traffic_wrap = 0;             // lines after which a stream starts again from its first miss
  int stream_stride [16];
  logic [15:0] stream_pc [16];
  int stream_turn = 0;
  logic [41:0] chain [32];
  int chain_length = 0;
  int chain_position = 0;
  logic [41:0] recent_consumed [$];

  function automatic void traffic_setup(input int streams, input int stride_max);
    traffic_streams = streams;
    traffic_stride_max = stride_max;
    for (int s = 0; s < 16; s++) begin
      stream_next[s] = traffic_region + 42'(s) * 42'h10_0000 + 42'(rnd(4096)) + 42'h100;
      stream_stride[s] = 1 + rnd(stride_max);
      if (stride_max > 1 && chance(30))
        stream_stride[s] = -stream_stride[s];
      stream_pc[s] = 16'(16'h1000 + 16'h0111 * s + rnd(8) * 16'h1000);
      stream_pc[s][7:0] = 8'(s * 13 + 7);
      stream_start[s] = stream_next[s];
    end
    chain_length = 24;
    for (int n = 0; n < chain_length; n++)
      chain[n] = traffic_region + 42'h40_0000 + 42'(rnd(1 << 20));
    chain_position = 0;
  endfunction

  // The traffic drivers touch the ports only while traffic_on is set, so that directed tests can
  // drive the same ports when it is clear.
  task automatic traffic_train();
    bit holding;
    bit was_on;
    holding = 1'b0;
    was_on = 1'b0;
    forever begin
      @(negedge clk);
      if (!traffic_on || traffic_train_percent == 0) begin
        if (was_on)
          train_valid = 1'b0;
        was_on = 1'b0;
        holding = 1'b0;
        continue;
      end
      was_on = 1'b1;
      if (!holding) begin
        if (!rst_n || !chance(traffic_train_percent)) begin
          train_valid = 1'b0;
        end else if (chance(traffic_markov_percent)) begin
          train_valid = 1'b1;
          train_line = chain[chain_position];
          train_pc = 16'(16'h8000 + rnd(1 << 14));
          chain_position = (chain_position + 1) % chain_length;
          holding = 1'b1;
        end else begin
          int s;
          s = stream_turn;
          stream_turn = (stream_turn + 1) % traffic_streams;
          train_valid = 1'b1;
          train_line = stream_next[s];
          train_pc = stream_pc[s];
          stream_next[s] = stream_next[s] + 42'(longint'(stream_stride[s]));
          if (traffic_wrap > 0 && stream_next[s] - stream_start[s] >= 42'(traffic_wrap))
            stream_next[s] = stream_start[s];
          holding = 1'b1;
        end
      end
      settle();
      if (holding && train_ready && rst_n)
        holding = 1'b0;
    end
  endtask

  task automatic traffic_lookup();
    bit was_on;
    was_on = 1'b0;
    forever begin
      logic [41:0] line0;
      logic [41:0] line1;
      bit valid0;
      bit valid1;
      @(negedge clk);
      if (!traffic_on) begin
        if (was_on) begin
          lookup0_valid = 1'b0;
          lookup1_valid = 1'b0;
          l2_inval_valid = 1'b0;
        end
        was_on = 1'b0;
        continue;
      end
      was_on = 1'b1;
      while (lookup_retries.size() > 0 && lookup_retries[0].due <= cycle) begin
        retry_t retry;
        retry = lookup_retries.pop_front();
        if (retry.due == cycle && retry.entry.tries < 6
            && (retry.lane == 0 ? lookup0_resp_valid && !lookup0_resp_hit : lookup1_resp_valid && !lookup1_resp_hit)) begin
          retry.entry.tries++;
          filled_lines.push_front(retry.entry);
        end
      end
      valid0 = 1'b0;
      valid1 = 1'b0;
      if (chance(traffic_lookup_percent)) begin
        valid0 = pick_filled(traffic_lookup_age, line0);
        if (valid0) begin
          retry_t retry;
          retry.entry = last_pick;
          retry.due = cycle + 3;
          retry.lane = 0;
          lookup_retries.push_back(retry);
        end
      end
      if (chance(traffic_random_lookup_percent)) begin
        valid1 = 1'b1;
        case (rnd(4))
          0: line1 = random_line();
          1: line1 = valid0 && traffic_same_line ? line0 : random_line();
          2: line1 = recent_consumed.size() > 0 ? recent_consumed[rnd(recent_consumed.size())] : random_line();
          default: begin
            if (pick_filled(rnd(12), line1)) begin
              retry_t retry;
              retry.entry = last_pick;
              retry.due = cycle + 3;
              retry.lane = 1;
              lookup_retries.push_back(retry);
            end else begin
              line1 = random_line();
            end
          end
        endcase
      end
      if (valid0) begin
        recent_consumed.push_back(line0);
        if (recent_consumed.size() > 16)
          void'(recent_consumed.pop_front());
      end
      lookup0_valid = valid0;
      lookup0_line = line0;
      lookup1_valid = valid1;
      lookup1_line = line1;
      if (traffic_inval_percent > 0 && chance(traffic_inval_percent)) begin
        l2_inval_valid = 1'b1;
        case (rnd(3))
          0: l2_inval_line = random_line();
          1: l2_inval_line = filled_lines.size() > 0 ? filled_lines[rnd(filled_lines.size())].line : random_line();
          default: l2_inval_line = l2_req_line;
        endcase
      end else if (!fate_on) begin
        l2_inval_valid = 1'b0;
      end
    end
  endtask

  task automatic traffic_axi();
    logic [31:0] data;
    logic [11:0] address;
    forever begin
      if (traffic_axi_period == 0 || !traffic_on) begin
        @(negedge clk);
        continue;
      end
      repeat (traffic_axi_period / 2 + rnd(traffic_axi_period)) @(negedge clk);
      if (!traffic_on || !rst_n || !axi_rst_n)
        continue;
      address = 12'(4 * rnd(12));
      if (chance(10))
        address = 12'h030 + 12'(4 * rnd(16));
      reg_read(address, data);
    end
  endtask

  // FEEDBACK STIMULUS
  // Evictions are reported from a queue, at most one a cycle. A line that its stream's fate leaves unused
  // is invalidated once it is surely ready, and may be reported evicted some cycles later.
  typedef struct {
    int stream;
    longint at;
  } eviction_t;
  eviction_t evict_queue [$];
  int traffic_evict_percent = 0;
  int pressure_period = 0;
  int pressure_weights [4] = '{50, 20, 20, 10};

  function automatic void evict_later(input int stream, input longint at);
    eviction_t eviction;
    eviction.stream = stream;
    eviction.at = at;
    evict_queue.push_back(eviction);
  endfunction

  task automatic traffic_feedback();
    bit driving_inval;
    driving_inval = 1'b0;
    forever begin
      @(negedge clk);
      l2_evict_valid = 1'b0;
      foreach (evict_queue[n]) begin
        if (evict_queue[n].at <= cycle) begin
          l2_evict_valid = 1'b1;
          l2_evict_stream = 4'(evict_queue[n].stream);
          evict_queue.delete(n);
          break;
        end
      end
      if (!l2_evict_valid && traffic_on && traffic_evict_percent > 0 && chance(traffic_evict_percent)) begin
        l2_evict_valid = 1'b1;
        l2_evict_stream = 4'(rnd(16));
      end
      if (driving_inval) begin
        l2_inval_valid = 1'b0;
        driving_inval = 1'b0;
      end
      if (fate_on && unused_lines.size() > 0 && unused_lines[0].filled <= cycle - 12 && rst_n) begin
        filled_line_t entry;
        entry = unused_lines.pop_front();
        l2_inval_valid = 1'b1;
        l2_inval_line = entry.line;
        driving_inval = 1'b1;
        if (chance(fate_evict_percent[entry.stream]))
          evict_later(entry.stream, cycle + 20 + rnd(100));
      end
    end
  endtask

  task automatic traffic_pressure();
    forever begin
      int pick;
      if (pressure_period == 0 || !traffic_on) begin
        @(negedge clk);
        continue;
      end
      repeat (1 + rnd(pressure_period)) @(negedge clk);
      if (pressure_period == 0 || !traffic_on)
        continue;
      pick = rnd(100);
      for (int level = 0; level < 4; level++) begin
        if (pick < pressure_weights[level]) begin
          mc_pressure = 2'(level);
          break;
        end
        pick -= pressure_weights[level];
      end
    end
  endtask

  // FIGURES
  function automatic real interval(ref longint events [$], input longint first, input longint last);
    longint low;
    longint high;
    int n;
    n = 0;
    low = -1;
    high = -1;
    foreach (events[k]) begin
      if (events[k] >= first && events[k] <= last) begin
        if (low < 0)
          low = events[k];
        high = events[k];
        n++;
      end
    end
    if (n < 2)
      return 1.0e9;
    return real'(high - low) / real'(n - 1);
  endfunction

  bit test_done = 1'b0;              // the test ended with every ID free

  task automatic finish_run();
    // Let the shadow catch up with the ports before judging.
    repeat (LAG + 8) @(negedge clk);
    if (test_done)
      for (int i = 0; i < SLOTS; i++)
        if (sl_state[i] == ST_PEND)
          fail($sformatf("slot %0d holds line %h pending with every ID free: its request was lost", i, slot_line(i)));
    if (lookups_sent > 0)
      $display("FIGURE lookup_latency %0d", lookup_latency_max);
    else
      fail("no lookup was made, so lookup_latency was not measured");
    if (prefetch_latency_max > 0)
      $display("FIGURE prefetch_latency %0d", prefetch_latency_max);
    else
      fail("no miss was requested with an ID and the request port free, so prefetch_latency was not measured");
    test_requirements();
    if (lookup_latency_max != 3)
      fail($sformatf("lookup latency %0d, the specification fixes 3", lookup_latency_max));
    if (prefetch_latency_max > 8)
      fail($sformatf("prefetch latency %0d exceeds 8", prefetch_latency_max));
    $display("FIGURE cycles %0d", cycle);
    $display("note: lookups %0d, hits %0d, requests %0d, fills %0d, exact issues %0d, misses requested later %0d",
             lookups_sent, hit_responses, l2_requests_taken, l2_fills_done, exact_issues, prefetch_blocked);
    $display("note: coverage credit-miss %0d double-grant %0d same-slot %0d inval-flag %0d inval-after-pop %0d stale %0d",
             cov_credit_miss, cov_double_grant, cov_same_slot, cov_inval_flag, cov_inval_left_queue, cov_stale_drop);
    $display("note: coverage victim-locked %0d duplicate %0d ecc-single %0d ecc-double %0d pending-killed %0d",
             cov_victim_locked, cov_dup_drop, cov_ecc_single, cov_ecc_double, cov_pending_killed);
    $display("note: coverage victim-granted %0d victim-lookup %0d", cov_victim_granted, cov_victim_lookup);
    $display("note: coverage full streams reallocated %0d, passed over for a lookup %0d (granted %0d), drops beside ready slots %0d",
             cov_reclaim, cov_reclaim_lookup, cov_reclaim_granted, cov_reclaim_partial);
    $display("note: lookups during a sweep %0d, issue choices against another stream %0d", cov_sweep_lookup,
             cov_issue_choice);
    if (issue_order_misses > 0)
      $display("note: %0d requests in all were issued ahead of a pending slot that the choice ranks first",
               issue_order_misses);
    if (issue_stall_misses > 0)
      $display("note: %0d cycles in all owed a background request and made none", issue_stall_misses);
    $display("note: stream pairs met as first and second choice %0d one at a time, %0d back to back", issue_pairs(0),
             issue_pairs(1));
    if (FINAL) begin
      $display("note: feedback windows %0d, moves up %0d down %0d, held at 8 %0d at 1 %0d, few requests %0d", cov_windows,
               cov_up, cov_down, cov_held_high, cov_held_low, cov_small);
      $display("note: feedback lowered on unused %0d, kept with unused high %0d, saturated useful %0d issued %0d unused %0d",
               cov_evict_down, cov_evict_ignored, cov_useful_saturated, cov_issued_saturated, cov_unused_saturated);
      $display("note: evictions counted %0d, ignored for the stream %0d or evict_en %0d, two useful a cycle %0d",
               cov_evict_counted, cov_evict_ignored_stream, cov_evict_disabled, cov_double_useful);
      $display("note: cycles at a lookahead with slots pending %0d, T6 held %0d, throttled %0d, requests by level %0d %0d %0d %0d, reallocated with counts %0d",
               cov_limit_block, cov_t6_hold, cov_throttle_block, cov_level_takes[0], cov_level_takes[1],
               cov_level_takes[2], cov_level_takes[3], cov_realloc_kept);
      $display("note: background requests owed beside pending slots of a stream at its lookahead %0d, in the cycle after a take %0d",
               cov_limit_owed, cov_limit_owed_after_take);
    end
    if (victims_unresolved > 0)
      $display("note: %0d victim choices rested on a priority counter that the specification leaves open at its limits",
               victims_unresolved);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  function automatic void require(input bit condition, input string what);
    if (!condition)
      fail($sformatf("test did not reach its case: %s", what));
  endfunction

  function automatic int waiting_slots_looked_up();
    int covered;
    covered = 0;
    for (int lane = 0; lane < 2; lane++)
      for (int state = 0; state < 2; state++)
        for (int i = 0; i < SLOTS; i++)
          if (cov_waiting_lookup[lane][state][i] > 0)
            covered++;
    return covered;
  endfunction

  // Each directed test must have reached the cases it was written for.
  function automatic void test_requirements();
    case (test_name)
      "predict": require(predict_request_next > 200, "requests of the case");
      "ecc": require(cov_ecc_single >= 4 && cov_ecc_double >= 4, "corrected and uncorrectable deliveries");
      "ids": begin
        require(waiting_slots_looked_up() == 4 * SLOTS,
                $sformatf("lookups on both lanes of every slot's line while it is pending and while it is requested (%0d of %0d)",
                          waiting_slots_looked_up(), 4 * SLOTS));
        require(cov_issue_choice > 20, "requests chosen among pending slots of several streams");
        require(issue_pairs(0) == STREAMS * (STREAMS - 1) && issue_pairs(1) == STREAMS * (STREAMS - 1),
                "every ordered pair of streams as first and second choice, one request at a time and back to back");
      end
      "hitqueue": begin
        require(cov_credit_miss > 4, "lookups refused for want of a credit");
        require(cov_double_grant > 4, "two grants in one cycle");
        require(cov_same_slot > 2, "both lanes on one slot");
      end
      "stale": begin
        require(cov_reclaim >= 8 && cov_reclaim_granted > 0 && cov_reclaim_lookup > cov_reclaim_granted
                && cov_reclaim_partial > 0,
                "full streams reallocated, and passed over for a slot not yet ready or for a lookup in LK2 that names one of their lines, granted and refused");
        require(reclaim_requests > 8, "requests of a second stride in the range of a full stream");
        require(cov_stale_drop > 4, "stale fills dropped");
        require(cov_victim_locked > 4, "victims refused for a locked slot");
        require(cov_victim_granted > 0, "a victim refused for a grant in the same cycle");
        require(cov_victim_lookup > 0, "a victim refused for a lookup in LK2 that missed");
      end
      "inval": begin
        require(cov_inval_flag > 10, "deliveries flagged by an invalidation");
        require(cov_inval_left_queue > 0, "an invalidation after the delivery left the hit queue");
        require(cov_pending_killed >= 2, "pending slots freed by an invalidation");
      end
      "latency": require(exact_issues > 150, "requests issued 7 and 8 cycles after their miss");
      "reset_core", "reset_both": require(cov_sweep_lookup > 20, "lookups during the sweep");
      "fb_count": begin
        require(cov_double_useful > 0, "two hits of one stream in one cycle");
        require(cov_evict_counted > 50, "evictions counted");
        require(cov_evict_ignored_stream >= 8, "evictions naming streams 12 to 15");
        require(cov_evict_disabled >= 10, "evictions with evict_en clear");
        require(cov_unused_saturated > 0, "an unused count past 1,023");
        require(cov_useful_saturated > 0, "a sample on a saturated useful count");
        require(cov_issued_saturated > 0, "a sample on a saturated issued count");
      end
      "fb_sample": begin
        require(cov_up > 0 && cov_down > 0, "lookaheads moved up and down");
        require(cov_held_low > 0 && cov_held_high > 0, "lookaheads held at 1 and at 8");
        require(cov_evict_down > 0, "a stream lowered on its unused count");
        require(cov_evict_ignored > 0, "a stream kept whose unused count is high and hits at half or more");
        require(cov_small > 0, "a stream with fewer than 16 requests in a window");
        require(cov_windows >= 10, "ten windows");
      end
      "fb_throttle": begin
        require(cov_level_takes[1] > 20 && cov_level_takes[2] > 10, "requests at pressure levels 1 and 2");
        require(cov_level_takes[3] > 50, "requests at level 3 with throttle_en clear");
        require(cov_throttle_block > 100, "slots pending while the throttle held issue");
      end
      "fb_inflight": begin
        require(cov_reclaim >= 8 && cov_reclaim_granted > 0 && cov_reclaim_lookup > cov_reclaim_granted
                && cov_reclaim_partial > 0,
                "full streams reallocated, and passed over for a slot not yet ready or for a lookup in LK2 that names one of their lines, granted and refused");
        require(reclaim_requests > 16 && reclaim_at_limit == 8,
                "requests of a second stride in the range of a full stream, at lookaheads 8 and 1");
        require(cov_limit_block > 50, "slots pending in streams at their lookahead");
        require(cov_t6_hold > 0, "a candidate leaving T5 at its stream's lookahead");
        require(cov_pending_killed > 0, "a pending slot invalidated at pressure level 3");
        require(cov_limit_owed_after_take >= 4,
                "background requests owed in the cycle after a take, beside pending slots of a stream at its lookahead");
      end
      "fb_realloc": begin
        require(cov_realloc_kept > 0, "a stream reallocated with its lookahead and counts");
        require(cov_evict_ignored > 0, "a reallocated stream kept on old reports");
        require(cov_evict_down > 0, "a reallocated stream lowered by one on old reports");
      end
      "fb_reset": require(cov_windows >= 3, "windows closed before the resets");
      default: ;
    endcase
  endfunction

  // BACKGROUND PROCESSES
  initial traffic_train();
  initial traffic_lookup();
  initial traffic_axi();
  initial if (FINAL) traffic_feedback();
  initial if (FINAL) traffic_pressure();

  initial begin
    while (cycle < 200000 && errors < 30)
      tick(100);
    if (errors < 30)
      fail("watchdog: the test did not finish");
    finish_run();
  end

  // TESTS
  int live_miss_count = 0;
  longint live_miss_accept [4096];

  function automatic void per_cycle_checks(input longint c);
    if (train_valid && train_ready && rst_n)
      live_miss_accept[live_miss_count++ % 4096] = c;
    predict_check(c);
  endfunction

  // Lookup that checks its own answer 3 cycles later
  task automatic lookup_expect(input bit valid0, input logic [41:0] line0, input bit valid1, input logic [41:0] line1,
                               output bit hit0, output bit hit1);
    lookup(valid0, line0, valid1, line1);
    tick(2);
    settle();
    hit0 = lookup0_resp_valid && lookup0_resp_hit;
    hit1 = lookup1_resp_valid && lookup1_resp_hit;
  endtask

  // Present a miss so that it is accepted in cycle at, or in the next cycle if train_ready is low then.
  task automatic train_at(input logic [41:0] line, input logic [15:0] pc, input longint at, output longint accepted);
    while (cycle < at - 1)
      @(negedge clk);
    train(line, pc, accepted);
  endtask

  // Three misses of one PC at stride 1 prime its stride entry; the fourth yields line + 4.
  task automatic prime(input logic [15:0] pc, input logic [41:0] base);
    for (int step = 0; step < 3; step++)
      train_now(base + 42'(step), pc);
  endtask

  function automatic int l2_id_of(input logic [41:0] line);
    for (int id = 0; id < 32; id++)
      if (l2_out[id] && l2_line[id] == line)
        return id;
    return -1;
  endfunction

  task automatic wait_request(input logic [41:0] line, output int id);
    int waited;
    waited = 0;
    id = -1;
    while (id < 0 && waited < 400) begin
      @(negedge clk);
      settle();
      id = l2_id_of(line);
      waited++;
    end
    if (id < 0)
      fail($sformatf("no request for line %h", line));
  endtask

  task automatic wait_filled(input logic [41:0] line);
    int waited;
    bit found;
    waited = 0;
    found = 1'b0;
    while (!found && waited < 1000) begin
      @(negedge clk);
      settle();
      foreach (filled_lines[n])
        if (filled_lines[n].line == line)
          found = 1'b1;
      waited++;
    end
    if (!found)
      fail($sformatf("line %h was never filled", line));
    tick(10);
  endtask

  function automatic void forget_filled(input logic [41:0] line);
    for (int n = filled_lines.size() - 1; n >= 0; n--)
      if (filled_lines[n].line == line)
        filled_lines.delete(n);
  endfunction

  // SUSTAINED WORKLOAD
  task automatic test_workload();
    longint start;
    longint window_first;
    longint window_last;
    real train_figure;
    real issue_figure;
    real delivery_figure;
    // Five streams at most, because more new ranges at once make the victim rule evict a stream
    // before its next candidate arrives.
    l2_latency_min = 20;
    l2_latency_max = 20;
    l2_ready_percent = 100;
    traffic_region = 42'h0A8_0000_0000;
    traffic_setup(5, 1);
    traffic_lookup_age = 8;
    traffic_lookup_percent = 0;
    traffic_random_lookup_percent = 30;
    traffic_axi_period = 80;
    start = cycle;
    window_first = start + 500;
    window_last = start + 3500;
    premise_first = window_first;
    premise_last = window_last;
    traffic_on = 1'b1;
    // Lookups start a little late, so that a few ready lines wait in the slots and the hit queue
    // never runs dry. Lines arrive as fast as the fill port can deliver them, so this backlog
    // stays, and it must leave slots free for new candidates. A start at 100 cycles left about seven
    // of a stream's eight slots busy, and now and then a candidate found none free.
    while (cycle < start + 60)
      tick();
    traffic_lookup_percent = 100;
    while (cycle < window_last)
      tick();
    traffic_on = 1'b0;
    train_figure = interval(train_cycles, window_first, window_last);
    issue_figure = interval(issue_cycles, window_first, window_last);
    delivery_figure = interval(delivery_cycles, window_first, window_last);
    $display("FIGURE train_interval %0.3f", train_figure);
    $display("FIGURE issue_interval %0.3f", issue_figure);
    $display("FIGURE delivery_interval %0.3f", delivery_figure);
    if (train_figure > 2.0 || issue_figure > 2.0 || delivery_figure > 2.0)
      fail("a sustained interval is above 2 cycles");
    wait_quiet();
    while (cycle < window_last + LAG + 8)
      tick();
    if (slot_drops.size() > 0)
      fail($sformatf("test did not reach its case: a candidate found no free slot in cycle %0d, %0d in the window",
                     slot_drops[0], slot_drops.size()));
    traffic_lookup_percent = 100;
    traffic_random_lookup_percent = 0;
    traffic_train_percent = 0;
    traffic_on = 1'b1;
    tick(200);
    traffic_on = 1'b0;
    wait_quiet();
    for (int n = 0; n < 12; n++) begin
      logic [31:0] data;
      reg_read(12'(4 * n), data);
    end
    if (FINAL) begin
      expect_reg(REG_LOOKAHEAD_LO, 32'h8888_8888, "lookaheads after the workload");
      expect_reg(REG_LOOKAHEAD_HI, 32'h0000_8888, "lookaheads after the workload");
    end
  endtask

  // PREDICTIONS AGAINST THE REFERENCE MODEL
  logic [127:0] predict_ops [0:2047];
  logic [63:0] predict_requests [0:2047];
  logic [7:0] predict_responses [0:255];
  logic [47:0] predict_deliveries [0:255];
  bit predict_on = 1'b0;
  int predict_request_next = 0;
  int predict_delivery_next = 0;

  function automatic void predict_check(input longint cycle);
    if (predict_on && new_request(cycle) && rst_n) begin
      logic [63:0] expected;
      int number;
      longint due;
      expected = predict_requests[predict_request_next];
      if (expected == '1) begin
        fail($sformatf("request %h beyond the model's sequence", l2_req_line));
      end else begin
        number = int'(expected[63:48]);
        due = live_miss_accept[number % 4096] + 7 + longint'(expected[47]);
        if (l2_req_line != expected[41:0] || l2_req_stream != expected[45:42])
          fail($sformatf("request %0d is line %h stream %0d, the model gives line %h stream %0d (miss %0d)",
                         predict_request_next, l2_req_line, l2_req_stream, expected[41:0], expected[45:42], number));
        else if (cycle != due)
          fail($sformatf("request %0d for line %h came %0d cycles after its miss, expected %0d", predict_request_next,
                         l2_req_line, cycle - live_miss_accept[number % 4096], 7 + expected[47]));
        predict_request_next++;
      end
    end
    if (predict_on && fill_valid && !fill_beat) begin
      if (predict_deliveries[predict_delivery_next] == '1)
        fail($sformatf("delivery of %h beyond the model's sequence", fill_line));
      else if (fill_line != predict_deliveries[predict_delivery_next][41:0])
        fail($sformatf("delivery %0d is line %h, the model gives %h", predict_delivery_next, fill_line,
                       predict_deliveries[predict_delivery_next][41:0]));
      predict_delivery_next++;
    end
  endfunction

  task automatic test_predict();
    int op_next;
    int response_next;
    $readmemh("tests/cases/predict_ops.hex", predict_ops);
    $readmemh("tests/cases/predict_requests.hex", predict_requests);
    $readmemh("tests/cases/predict_responses.hex", predict_responses);
    $readmemh("tests/cases/predict_deliveries.hex", predict_deliveries);
    l2_latency_min = 6;
    l2_latency_max = 6;
    l2_ready_percent = 100;
    predict_on = 1'b1;
    op_next = 0;
    response_next = 0;
    forever begin
      logic [127:0] op;
      logic [7:0] code;
      logic [15:0] argument;
      logic [7:0] flags;
      logic [41:0] line_a;
      logic [41:0] line_b;
      op = predict_ops[op_next++];
      code = op[127:120];
      argument = op[119:104];
      flags = op[103:96];
      line_a = op[89:48];
      line_b = op[41:0];
      if (code == 8'hFF || $isunknown(code))
        break;
      case (code)
        8'h01: begin
          tick(int'(flags));
          train_now(line_a, argument);
        end
        8'h02: tick(int'(argument));
        8'h03: wait_quiet();
        8'h04: begin
          reg_write(REG_CTRL, 32'(argument));
          tick(4);
        end
        8'h05: begin
          bit hit0;
          bit hit1;
          lookup_expect(flags[0], line_a, flags[1], line_b, hit0, hit1);
          if ({hit1, hit0} != predict_responses[response_next][1:0])
            fail($sformatf("lookup %0d of %h, %h answered %b, the model gives %b", response_next, line_a, line_b,
                           {hit1, hit0}, predict_responses[response_next][1:0]));
          response_next++;
          tick(int'(argument) > 3 ? int'(argument) - 3 : 1);
        end
        8'h06: invalidate(line_a);
        8'h07: core_reset(8);
        8'h08: begin
          logic [31:0] data;
          reg_read(12'(argument), data);
          if (longint'(data) < longint'(line_a) || longint'(data) > longint'(line_b))
            fail($sformatf("register %h reads %0d, the model gives %0d to %0d", argument, data, line_a, line_b));
        end
        default: fail($sformatf("unknown case operation %h", code));
      endcase
    end
    wait_quiet();
    if (predict_requests[predict_request_next] != '1)
      fail($sformatf("only %0d of the model's requests were made", predict_request_next));
    if (predict_deliveries[predict_delivery_next] != '1)
      fail($sformatf("only %0d of the model's deliveries were made", predict_delivery_next));
    if (predict_responses[response_next] != 8'hFF)
      fail("the case has lookups left");
  endtask

  // DATA INTEGRITY, SEC-DED AND REGISTERS
  task automatic test_ecc();
    logic [31:0] data;
    logic [1:0] resp;
    bit aborted;
    logic [41:0] base;
    int singles;
    int doubles;
    l2_latency_min = 8;
    l2_latency_max = 8;

    // Reset values
    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(REG_CTRL, 32'h7, "CTRL after reset");
    expect_reg(REG_ERR_INJECT, 32'h0, "ERR_INJECT after reset");
    for (int n = 0; n < COUNTERS; n++)
      expect_reg(REG_HIT_COUNT + 12'(4 * n), 32'h0, "counter after reset");
    reg_read(REG_STATUS, data);
    if (data[5:0] != 0 || data[11:8] != 0 || data[16])
      fail($sformatf("STATUS after the sweep reads %h", data));

    // Unmapped addresses and read-only registers
    for (int n = 0; n < 5; n++) begin
      logic [11:0] address;
      address = n == 0 ? (FINAL ? 12'h03C : 12'h030) : n == 1 ? (FINAL ? 12'h048 : 12'h034) : n == 2 ? 12'h0FC
                : n == 3 ? 12'h400 : 12'hFFC;
      axi_read(address, data, resp, aborted);
      if (resp != RESP_SLVERR || data != 0)
        fail($sformatf("read of %h: %h response %0d", address, data, resp));
      axi_write(address, 32'hFFFF_FFFF, 4'hF, resp, aborted);
      if (resp != RESP_SLVERR)
        fail($sformatf("write to %h answered %0d", address, resp));
    end
    reg_write(REG_ID, 32'h0);
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_read(REG_STATUS, data);
    if (data[5:0] != 0 || data[11:8] != 0)
      fail($sformatf("STATUS after a write reads %h", data));

    // Byte strobes
    for (int n = 0; n < COUNTERS; n++) begin
      logic [11:0] address;
      address = REG_HIT_COUNT + 12'(4 * n);
      reg_write(address, 32'h1122_3344);
      expect_reg(address, 32'h1122_3344, "counter written");
      reg_write(address, 32'hAABB_CCDD, 4'b0101);
      expect_reg(address, 32'h11BB_33DD, "counter with strobes 0101");
      reg_write(address, 32'h5566_7788, 4'b1000);
      expect_reg(address, 32'h55BB_33DD, "counter with strobe 1000");
      reg_write(address, 32'h0);
    end
    reg_write(REG_CTRL, 32'h0, 4'h0);
    expect_reg(REG_CTRL, 32'h7, "CTRL after a write without strobes");
    reg_write(REG_ERR_INJECT, 32'h1);
    expect_reg(REG_ERR_INJECT, 32'h1, "ERR_INJECT armed");
    reg_write(REG_ERR_INJECT, 32'h0);
    expect_reg(REG_ERR_INJECT, 32'h0, "ERR_INJECT cleared by a write");

    // Counter wrap
    reg_write(REG_TRAIN_COUNT, 32'hFFFF_FFFE);
    for (int n = 0; n < 3; n++)
      train_now(42'h0B0_0000_0000 + 42'(n * 3000), 16'h7700 + 16'(n));
    tick(10);
    expect_reg(REG_TRAIN_COUNT, 32'h1, "TRAIN_COUNT after wrapping");
    wait_quiet();

    // Error injection, one line at a time
    base = 42'h0B1_0000_0040;
    prime(16'h0A5A, base);
    singles = 0;
    doubles = 0;
    for (int n = 0; n < 10; n++) begin
      logic [41:0] line;
      int kind;
      bit hit0;
      bit hit1;
      kind = n % 5 == 4 ? 0 : n % 5 == 3 ? 3 : n % 5 == 2 ? 2 : 1;
      wait_quiet();
      if (kind != 0)
        reg_write(REG_ERR_INJECT, 32'(kind));
      line = base + 42'(4 + n);
      train_now(base + 42'(3 + n), 16'h0A5A);
      wait_filled(line);
      expect_reg(REG_ERR_INJECT, 32'h0, "ERR_INJECT after the fill it applied to");
      lookup_expect(1'b1, line, 1'b0, '0, hit0, hit1);
      if (!hit0)
        fail($sformatf("line %h with an injected error was not hit", line));
      tick(12);
      if (kind == 1)
        singles++;
      if (kind >= 2)
        doubles++;
      expect_reg(REG_ECC_CORRECTED, 32'(singles), "ECC_CORRECTED");
      expect_reg(REG_ECC_UNCORRECTABLE, 32'(doubles), "ECC_UNCORRECTABLE");
    end

    // A counter write while the hardware counts: the write wins, later hits add to it
    traffic_region = 42'h0B4_0000_0000;
    traffic_setup(5, 3);
    traffic_lookup_percent = 80;
    traffic_axi_period = 0;
    traffic_on = 1'b1;
    tick(600);
    reg_write(REG_HIT_COUNT, 32'd100000);
    tick(300);
    reg_read(REG_HIT_COUNT, data);
    if (data < 100000 || data > 100000 + 600)
      fail($sformatf("HIT_COUNT after a write during hits reads %0d", data));

    // Random latencies and ready patterns for the data check
    l2_latency_min = 3;
    l2_latency_max = 50;
    l2_random_order = 1'b1;
    l2_ready_percent = 70;
    l2_gap_percent = 30;
    tick(1500);
    traffic_on = 1'b0;
    wait_quiet();
    for (int n = 0; n < 12; n++)
      reg_read(12'(4 * n), data);
  endtask

  // HIT QUEUE FULL WITH TWO HITS A CYCLE
  task automatic build_ready_lines(input logic [41:0] region, input int streams, ref logic [41:0] lines [$]);
    for (int s = 0; s < streams; s++)
      prime(16'h3000 + 16'(s * 16'h0101), region + 42'(s) * 42'h4_0000);
    for (int step = 0; step < 8; step++)
      for (int s = 0; s < streams; s++) begin
        train_now(region + 42'(s) * 42'h4_0000 + 42'(3 + step), 16'h3000 + 16'(s * 16'h0101));
        lines.push_back(region + 42'(s) * 42'h4_0000 + 42'(4 + step));
      end
    wait_quiet();
    foreach (lines[n])
      forget_filled(lines[n]);
  endtask

  task automatic test_hitqueue();
    logic [41:0] lines [$];
    bit hit0;
    bit hit1;
    l2_latency_min = 8;
    l2_latency_max = 8;
    for (int round = 0; round < 4; round++) begin
      core_reset(8);
      lines.delete();
      build_ready_lines(42'h0C0_0000_0000 + 42'(round) * 42'h100_0000, 4, lines);
      // Two hits a cycle, with one lane repeating the other's line in some cycles
      tick(round % 2);
      for (int n = 0; n < 12; n++) begin
        if (n == 5 + round)
          lookup_hold(1'b1, lines[2 * n], 1'b1, lines[2 * n]);
        else
          lookup_hold(1'b1, lines[2 * n], 1'b1, lines[2 * n + 1]);
      end
      lookup_release();
      tick(4);
      wait_quiet();
      // Lines refused for want of a credit are still ready.
      for (int n = 0; n < 24; n++) begin
        lookup(1'b1, lines[n], 1'b0, '0);
        tick(3);
      end
      wait_quiet();
      // Lookups turned off, on lines that are still ready
      reg_write(REG_CTRL, 32'h3);
      tick(4);
      for (int n = 24; n < 32; n++) begin
        lookup_expect(1'b1, lines[n], 1'b1, lines[n], hit0, hit1);
        if (hit0 || hit1)
          fail("a lookup hit with CTRL.lookup_en clear");
      end
      reg_write(REG_CTRL, 32'h7);
      tick(4);
      // Both lanes on one slot with credits left: both answered hit, one delivery
      for (int n = 24; n < 28; n++) begin
        lookup_expect(1'b1, lines[n], 1'b1, lines[n], hit0, hit1);
        if (!hit0 || !hit1)
          fail($sformatf("both lanes on ready line %h answered %b%b", lines[n], hit1, hit0));
      end
      // Back-to-back pairs, then a line consumed a cycle earlier
      for (int n = 28; n < 32; n += 2)
        lookup_hold(1'b1, lines[n], 1'b1, lines[n + 1]);
      lookup_hold(1'b1, lines[31], 1'b1, lines[28]);
      lookup_release();
      wait_quiet();
    end
  endtask

  // ALL 32 IDS AND A LONG L2 LATENCY
  task automatic test_ids();
    logic [31:0] data;
    longint first;
    longint last;
    real rate_figure;
    int held [$];
    l2_latency_min = 10;
    l2_latency_max = 10;
    l2_hold = 1'b1;
    traffic_region = 42'h0D0_0000_0000;
    traffic_setup(5, 1);
    traffic_lookup_percent = 0;
    traffic_random_lookup_percent = 0;
    traffic_on = 1'b1;
    while (l2_requests_taken < 32)
      tick();
    tick(80);
    traffic_on = 1'b0;
    tick(20);
    if (l2_busy != 32)
      fail($sformatf("%0d IDs outstanding with every fill held, expected 32", l2_busy));
    if (l2_req_valid && l2_out[l2_req_id])
      fail("a request is on the port with all 32 IDs outstanding");
    reg_read(REG_STATUS, data);
    if (data[5:0] != 6'd32)
      fail($sformatf("STATUS shows %0d outstanding IDs, expected 32", data[5:0]));

    // Release the fills out of order
    l2_hold = 1'b0;
    for (int id = 0; id < 32; id++)
      held.push_back(id);
    held.shuffle();
    foreach (held[n])
      l2_release(held[n], cycle + 10 + 3 * n);
    traffic_lookup_percent = 100;
    traffic_on = 1'b1;
    tick(400);
    traffic_on = 1'b0;
    wait_quiet();

    // Fills for IDs that are not outstanding
    for (int n = 0; n < 3; n++) begin
      special_fill_t bad;
      bad.id = 5'(rnd(32));
      bad.line = random_line();
      l2_specials.push_back(bad);
    end
    wait_quiet();
    reg_read(REG_FILL_DROP, data);

    // Long latency: 32 IDs limit the rate to 32 / (L + 4)
    l2_latency_min = 100;
    l2_latency_max = 100;
    traffic_lookup_percent = 100;
    traffic_random_lookup_percent = 10;
    traffic_on = 1'b1;
    first = cycle + 600;
    last = cycle + 3000;
    while (cycle < last)
      tick();
    traffic_on = 1'b0;
    rate_figure = interval(issue_cycles, first, last);
    $display("note: issue interval at L2 latency 100 is %0.3f cycles, the specification gives %0.3f", rate_figure,
             104.0 / 32.0);
    if (rate_figure > 104.0 / 32.0 * 1.02)
      fail($sformatf("issue interval %0.3f at L2 latency 100 is slower than 32/(L+4)", rate_figure));
    if (rate_figure < 100.0 / 32.0 * 0.98)
      fail($sformatf("issue interval %0.3f at L2 latency 100 is faster than 32 IDs allow", rate_figure));
    wait_quiet(6000);
    reg_read(REG_STATUS, data);

    // Issue order: with every ID held, thirteen new ranges leave pending slots in five streams whose
    // counters differ, and the IDs then come back one at a time, so that each request is a fresh
    // choice among them.
    core_reset(8);
    l2_latency_min = 10;
    l2_latency_max = 10;
    l2_hold = 1'b1;
    for (int s = 0; s <= STREAMS; s++) begin
      logic [41:0] start;
      start = 42'h0D8_0000_0000 + 42'(s) * 42'h1_0000;
      prime(16'(16'h2101 + s), start);
      for (int step = 0; step < 4; step++)
        train_now(start + 42'(3 + step), 16'(16'h2101 + s));
    end
    tick(40);
    held.delete();
    for (int id = 0; id < 32; id++)
      if (l2_out[id])
        held.push_back(id);
    held.shuffle();
    l2_hold = 1'b0;
    foreach (held[n])
      l2_release(held[n], cycle + 10 + 12 * n);
    wait_quiet(6000);

    // The same with a counter of s in stream s, set by hits, and pending slots in every stream
    core_reset(8);
    l2_latency_min = 10;
    l2_latency_max = 10;
    for (int s = 0; s < STREAMS; s++) begin
      prime(16'(16'h2201 + s), 42'h0DA_0000_0000 + 42'(s) * 42'h1_0000);
      for (int step = 0; step < 4; step++)
        train_now(42'h0DA_0000_0003 + 42'(s) * 42'h1_0000 + 42'(step), 16'(16'h2201 + s));
    end
    wait_quiet();
    for (int s = 0; s < STREAMS; s++) begin
      logic [41:0] line;
      int hits;
      bit hit0;
      bit hit1;
      // Twelve new ranges leave counters of 0 in streams 0 to 7 and 1 to 4 in streams 8 to 11.
      hits = s < 8 ? s : 7;
      line = 42'h0DA_0000_0004 + 42'(s) * 42'h1_0000;
      forget_filled(line);
      forget_filled(line + 42'd1);
      forget_filled(line + 42'd2);
      forget_filled(line + 42'd3);
      while (hits > 0) begin
        lookup_expect(1'b1, line, hits > 1, line, hit0, hit1);
        if (!hit0 || (hits > 1 && !hit1))
          fail($sformatf("ready line %h of stream %0d answered %b%b", line, s, hit1, hit0));
        hits -= hits > 1 ? 2 : 1;
        line += 42'd1;
      end
    end
    wait_quiet();
    l2_hold = 1'b1;
    for (int step = 0; step < 4; step++)
      for (int s = 0; s < STREAMS; s++)
        train_now(42'h0DA_0000_0007 + 42'(s) * 42'h1_0000 + 42'(step), 16'(16'h2201 + s));
    tick(40);
    held.delete();
    for (int id = 0; id < 32; id++)
      if (l2_out[id])
        held.push_back(id);
    held.shuffle();
    l2_hold = 1'b0;
    foreach (held[n])
      l2_release(held[n], cycle + 10 + 12 * n);
    wait_quiet(6000);

    waiting_lookups();
    issue_order_rounds();
  endtask

  // LOOKUPS OF SLOTS THAT ARE NOT READY
  // A first range takes the request registers while l2_req_ready is held low, and the twelfth new range
  // reallocates its stream, so that all 96 slots are pending when both lanes look their lines up.
  function automatic int held_ids();
    int count;
    count = 0;
    for (int id = 0; id < 32; id++)
      if (l2_out[id] && l2_hold_id[id] && l2_release_at[id] < 0)
        count++;
    return count;
  endfunction

  task automatic look_up_waiting(ref logic [41:0] lines [$]);
    int total;
    total = lines.size();
    for (int n = 0; n < total + 3; n++) begin
      @(negedge clk);
      lookup0_valid = n < total;
      lookup0_line = lines[n % total];
      lookup1_valid = n < total;
      lookup1_line = lines[(n + total / 2) % total];
      settle();
      if (n >= 3 && lookup0_resp_hit)
        fail($sformatf("lookup on lane 0 of line %h, which no fill has written, answered hit", lines[n - 3]));
      if (n >= 3 && lookup1_resp_hit)
        fail($sformatf("lookup on lane 1 of line %h, which no fill has written, answered hit",
                       lines[(n - 3 + total / 2) % total]));
    end
  endtask

  task automatic waiting_lookups();
    logic [41:0] lines [$];
    logic [41:0] waiting [$];
    int waited;
    // Pending
    core_reset(8);
    l2_latency_min = 10;
    l2_latency_max = 10;
    l2_hold = 1'b1;
    l2_ready_percent = 0;
    prime(16'h2501, 42'h0DE_00F0_0000);
    train_now(42'h0DE_00F0_0003, 16'h2501);
    for (int s = 0; s < STREAMS; s++) begin
      logic [41:0] start;
      start = 42'h0DE_0000_0000 + 42'(s) * 42'h1_0000;
      prime(16'(16'h2601 + s), start);
      for (int step = 0; step < 8; step++) begin
        train_now(start + 42'(3 + step), 16'(16'h2601 + s));
        lines.push_back(start + 42'(4 + step));
      end
    end
    tick(20);
    look_up_waiting(lines);

    // Requested, 32 at a time
    waiting = lines;
    l2_ready_percent = 100;
    while (waiting.size() > 0) begin
      waited = 0;
      while (held_ids() < (waiting.size() < 32 ? waiting.size() : 32) && waited < 1000) begin
        tick();
        waited++;
      end
      if (waited >= 1000)
        fail($sformatf("%0d IDs held with %0d lines waiting for their requests", held_ids(), waiting.size()));
      tick(10);
      look_up_waiting(waiting);
      for (int id = 0; id < 32; id++) begin
        if (l2_out[id] && l2_hold_id[id] && l2_release_at[id] < 0) begin
          for (int n = waiting.size() - 1; n >= 0; n--)
            if (waiting[n] == l2_line[id])
              waiting.delete(n);
        end
      end
      release_held(3);
      if (waited >= 1000)
        break;
    end
    l2_hold = 1'b0;
    wait_quiet();

    // Filled
    foreach (lines[n]) begin
      bit hit0;
      bit hit1;
      forget_filled(lines[n]);
      lookup_expect(n % 2 == 0, lines[n], n % 2 == 1, lines[n], hit0, hit1);
      if (!(hit0 || hit1))
        fail($sformatf("filled line %h answered miss", lines[n]));
    end
    wait_quiet();
  endtask

  // ISSUE ORDER OF EVERY PAIR OF STREAMS
  // Round r ranks the streams along one path through all twelve (one of six that together hold every
  // pair once, walked forward in rounds 0 to 5 and backward in rounds 6 to 11). Hits give the stream of
  // rank k a counter of 15 - k, and two slots a stream are then drained twice, first one request a
  // time and then back to back. Each stream thus meets the next one on its path as second choice.
  logic [41:0] order_next [STREAMS];

  function automatic int order_stream(input int round, input int rank);
    int path;
    int position;
    int step;
    path = round % (STREAMS / 2);
    position = round < STREAMS / 2 ? rank : STREAMS - 1 - rank;
    step = (position + 1) / 2;
    return position % 2 == 1 ? (path + step) % STREAMS : (path - step + STREAMS) % STREAMS;
  endfunction

  function automatic logic [15:0] order_pc(input int stream);
    return 16'(16'h2401 + stream);
  endfunction

  // l2_req_ready is held low, so the first candidate waits in the request registers and the rest stay
  // pending. Each single ready cycle then takes one request and loads the next choice.
  task automatic order_drain(input bit back_to_back);
    l2_ready_percent = 0;
    tick(2);
    for (int step = 0; step < 2; step++) begin
      for (int s = 0; s < STREAMS; s++) begin
        train_now(order_next[s], order_pc(s));
        order_next[s] += 42'd1;
      end
    end
    train_now(order_next[0], order_pc(0));
    order_next[0] += 42'd1;
    tick(12);

    if (!back_to_back) begin
      for (int n = 0; n < 2 * STREAMS + 1; n++) begin
        l2_ready_percent = 100;
        tick();
        l2_ready_percent = 0;
        tick(5);
      end
    end
    l2_ready_percent = 100;
    wait_quiet();
  endtask

  task automatic issue_order_rounds();
    int hits [STREAMS];
    l2_latency_min = 10;
    l2_latency_max = 10;
    l2_hold = 1'b0;
    l2_ready_percent = 100;
    for (int round = 0; round < STREAMS; round++) begin
      core_reset(8);

      // New ranges leave counters of 0 in streams 0 to 7 and 1 to 4 in streams 8 to 11.
      for (int rank = 0; rank < STREAMS; rank++) begin
        int stream;
        stream = order_stream(round, rank);
        hits[stream] = 15 - rank - (stream < 8 ? 0 : stream - 7);
      end
      for (int s = 0; s < STREAMS; s++) begin
        logic [41:0] start;
        int lines;
        start = 42'h0DC_0000_0000 + 42'(round) * 42'h10_0000 + 42'(s) * 42'h1_0000;
        lines = hits[s] > 0 ? (hits[s] + 1) / 2 : 1;
        prime(order_pc(s), start);
        for (int step = 0; step < lines; step++)
          train_now(start + 42'(3 + step), order_pc(s));
        order_next[s] = start + 42'(3 + lines);
      end
      wait_quiet();

      // Counters
      for (int s = 0; s < STREAMS; s++) begin
        logic [41:0] line;
        int left;
        bit hit0;
        bit hit1;
        line = 42'h0DC_0000_0004 + 42'(round) * 42'h10_0000 + 42'(s) * 42'h1_0000;
        left = hits[s];
        while (left > 0) begin
          forget_filled(line);
          lookup_expect(1'b1, line, left > 1, line, hit0, hit1);
          if (!hit0 || (left > 1 && !hit1))
            fail($sformatf("ready line %h of stream %0d answered %b%b", line, s, hit1, hit0));
          left -= left > 1 ? 2 : 1;
          line += 42'd1;
        end
      end
      wait_quiet();

      order_drain(1'b0);
      order_drain(1'b1);
    end

    // The end of the test looks for slots left pending in the shadow, which lags the ports.
    tick(LAG);
  endtask

  // FULL STREAMS OF LINES NEVER LOOKED UP
  // A candidate whose cycle on the port the plan fixes: its miss was accepted with an ID free and
  // l2_req_ready high, so it leaves 7 cycles later.
  longint due_at [logic [41:0]];
  int reclaim_requests = 0;         // requests of the second stride in the full-stream cases
  int reclaim_at_limit = 0;         // of those, at lookahead 1

  // Misses of one PC at start, start + stride, and so on, one in each cycle with train_ready high. The
  // fourth miss is the first whose stride entry predicts. With look set, lane 0 looks up the line of each
  // miss from the cycle in which the miss is presented until the next one is, as an L1 does whose loads go
  // on to a line that they have just missed.
  task automatic stride_misses(input logic [41:0] start, input int stride, input int misses, input logic [15:0] pc,
                               input bit look = 1'b0);
    if (look) begin
      // The next falling edge starts a cycle with train_ready high.
      @(negedge clk);
      settle();
      if (train_ready)
        @(negedge clk);
    end
    for (int n = 0; n < misses; n++) begin
      logic [41:0] line;
      longint accepted;
      line = start + 42'(longint'(n * stride));
      if (look) begin
        @(negedge clk);
        train_valid = 1'b1;
        train_line = line;
        train_pc = pc;
        lookup0_valid = 1'b1;
        lookup0_line = line;
        settle();
        while (!(train_ready && rst_n)) begin
          @(negedge clk);
          settle();
        end
        accepted = cycle;
        @(negedge clk);
        train_valid = 1'b0;
      end else begin
        train(line, pc, accepted);
      end
      if (n >= 3)
        due_at[line + 42'(longint'(stride))] = accepted + 7;
    end
    if (look) begin
      @(negedge clk);
      lookup0_valid = 1'b0;
    end
  endtask

  // Stream of the logged request for a line, or -1. With exact set the request must leave in its cycle.
  function automatic int logged_stream(input logic [41:0] line, input bit exact);
    foreach (request_log[n]) begin
      if (request_log[n].line != line)
        continue;
      if (exact && due_at.exists(line) && request_log[n].cycle != due_at[line])
        fail($sformatf("request for line %h first on the port in cycle %0d, 7 cycles after its miss is %0d", line,
                       request_log[n].cycle, due_at[line]));
      return request_log[n].stream;
    end
    return -1;
  endfunction

  // A first stride fills one stream with eight lines that are never looked up, and a second stride then
  // runs through its range. The first candidate of the second stride finds the stream full and
  // reallocates it, the next seven are placed in it, and the stream is reallocated again each time its
  // eight new lines are ready. At lookahead 8 every candidate placed leaves 7 cycles after its miss. At
  // lookahead 1 the eight slots are filled one after another, which outlasts the 27 candidates of 30
  // misses, so exactly eight leave. With look set, lane 0 looks up the line of each miss of the second
  // stride while it is the latest. Those lookups fall in the stream's region in nearly every cycle but
  // name none of its lines, since each is the line of a candidate still to come, so the outcome is the
  // same as without them.
  task automatic full_stream_case(input logic [41:0] base, input int misses, input bit at_limit, input bit look = 1'b0);
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    int stream;
    int requests;
    int reclaims;
    int least;
    longint first_due;
    longint last_due;
    longint previous;
    longint longest_gap;
    bit hit0;
    bit hit1;
    l2_latency_min = 14;
    l2_latency_max = 20;
    l2_ready_percent = 100;
    reg_read(REG_CAND_DROP, drops_before);
    due_at.delete();
    request_log.delete();
    log_requests = 1'b1;

    // First stride: B + 4 to B + 11 placed, B + 12 dropped
    stride_misses(base, 1, 12, 16'h1234);
    wait_quiet();
    stream = logged_stream(base + 42'd4, 1'b1);
    if (stream < 0)
      fail($sformatf("line %h of the first stride was not requested", base + 42'd4));
    for (int k = 5; k < 12; k++)
      if (logged_stream(base + 42'(k), !at_limit) != stream)
        fail($sformatf("line %h of the first stride was not requested for stream %0d", base + 42'(k), stream));
    if (logged_stream(base + 42'd12, 1'b0) >= 0)
      fail($sformatf("line %h requested, although its stream had no free slot and no ready line", base + 42'd12));
    expect_reg(REG_CAND_DROP, drops_before + 32'd1, "CAND_DROP after the first stride");

    // Second stride: B + 112, B + 115, ... in the range of the full stream
    request_log.delete();
    reclaims = cov_reclaim;
    stride_misses(base + 42'd100, 3, misses, 16'h5678, look);
    wait_quiet();
    tick(LAG);
    if (logged_stream(base + 42'd112, 1'b1) != stream)
      fail($sformatf("line %h, the first candidate in the range of full stream %0d, was not requested for it",
                     base + 42'd112, stream));
    requests = 0;
    foreach (request_log[n]) begin
      if (!due_at.exists(request_log[n].line) || request_log[n].line < base + 42'd112) begin
        fail($sformatf("request for line %h, which the second stride does not predict", request_log[n].line));
      end else begin
        requests++;
        void'(logged_stream(request_log[n].line, !at_limit));
      end
    end
    log_requests = 1'b0;
    note($sformatf("full stream at %h%s: %0d of %0d candidates requested, %0d reallocations of a full stream", base,
                   look ? string'(" with lookups of the misses") : string'(""), requests, misses - 3,
                   cov_reclaim - reclaims));
    if (at_limit && requests != 8)
      fail($sformatf("%0d candidates of the second stride requested at lookahead 1, expected 8", requests));

    // Lookahead 8: a stream's eight requests leave within 16 cycles of its reallocation, their fills within
    // 21 more, and the stream is surely full 10 cycles after the last fill, so the candidates of every 48
    // cycles put at least eight on the port, and no 48 cycles of the misses pass without a request.
    least = at_limit ? 8 : 8 * ((2 * (misses - 3)) / 48);
    if (!at_limit && requests < least)
      fail($sformatf("%0d of %0d candidates of the second stride requested at lookahead 8%s, expected at least %0d",
                     requests, misses - 3, look ? string'(" with lookups of the misses") : string'(""), least));
    if (!at_limit) begin
      first_due = due_at[base + 42'd112];
      last_due = due_at[base + 42'd100 + 42'(longint'(3 * misses))];
      previous = first_due;
      longest_gap = 0;
      foreach (request_log[n]) begin
        if (request_log[n].cycle > last_due)
          break;
        if (request_log[n].cycle - previous > longest_gap)
          longest_gap = request_log[n].cycle - previous;
        previous = request_log[n].cycle;
      end
      if (last_due - previous > longest_gap)
        longest_gap = last_due - previous;
      if (longest_gap >= 48)
        fail($sformatf("l2_req_valid low for %0d cycles while the second stride's misses went on (cycles %0d to %0d)",
                       longest_gap, first_due, last_due));
    end
    reg_read(REG_CAND_DROP, drops_after);
    if (drops_after - drops_before - 32'd1 > 32'(misses - 3 - least))
      fail($sformatf("CAND_DROP rose by %0d over the %0d candidates of the second stride, at most %0d expected",
                     drops_after - drops_before - 32'd1, misses - 3, misses - 3 - least));
    expect_reg(REG_CAND_DROP, drops_before + 32'(1 + misses - 3 - requests), "CAND_DROP after the second stride");
    lookup_expect(1'b1, base + 42'd4, 1'b1, base + 42'd11, hit0, hit1);
    if (hit0 || hit1)
      fail($sformatf("a line of the reallocated stream hit (%h %0d, %h %0d)", base + 42'd4, hit0, base + 42'd11, hit1));
    reclaim_requests += requests;
    if (at_limit)
      reclaim_at_limit += requests;
    wait_quiet();
  endtask

  // Stream A at base H + 4 and stream B below it at L + 4 hold eight ready lines each, and their ranges
  // overlap. A third stride's first candidate C lies in both: it reallocates A, the lower-numbered stream,
  // and the next seven go to A. Candidate C + 24 then finds A's new slots requested and reallocates B.
  // The region is a multiple of 1024 lines, so that A's and B's bases differ in their upper bits and a
  // lookup one block above A's base is in A's region alone. Two cycles before C's T5 the probe presents:
  //   0: no lookup
  //   1: on lane 0, a line in A's region that none of A's slots holds, which changes nothing
  //   2: on lane 0, A's line H + 11, which hits, so A is passed over and C reallocates B, and on lane 1 the
  //      line of probe 1
  //   3: as 2 with the lanes swapped
  //   4: on lane 1, A's line H + 11 with the hit queue full, so it misses and A stays full, and on lane 0
  //      a line of another stream
  // After 2 and 3 the candidates that follow C go to B and to A's granted slot, as the lock allows, and
  // none is dropped. After 4, A is passed over for C alone: the next seven go to B, and C + 24 reallocates
  // A.
  task automatic overlap_full_case(input logic [41:0] region, input int probe);
    logic [41:0] high;
    logic [41:0] low;
    logic [41:0] first;
    logic [41:0] named;
    logic [41:0] elsewhere;
    logic [41:0] ready [$];
    logic [31:0] drops_before;
    int stream_a;
    int stream_b;
    int first_stream;
    int later_stream;
    bit kept;
    bit hit0;
    bit hit1;
    high = region + 42'h100;
    low = region - 42'hF8;
    first = region + 42'h200;
    named = high + 42'd11;
    elsewhere = region + 42'h450;
    kept = probe == 2 || probe == 3;
    l2_latency_min = 14;
    l2_latency_max = 20;
    l2_ready_percent = 100;
    if (probe == 4)
      build_ready_lines(region + 42'h10_0000, 4, ready);
    reg_read(REG_CAND_DROP, drops_before);
    due_at.delete();
    request_log.delete();
    log_requests = 1'b1;
    stride_misses(high, 1, 12, 16'h2345);
    stride_misses(low, 1, 12, 16'h3456);
    wait_quiet();
    stream_a = logged_stream(high + 42'd4, 1'b1);
    stream_b = logged_stream(low + 42'd4, 1'b1);
    if (stream_a < 0 || stream_b < 0 || stream_a == stream_b)
      fail($sformatf("the two first strides were requested for streams %0d and %0d", stream_a, stream_b));
    first_stream = probe >= 2 ? stream_b : stream_a;
    later_stream = probe >= 2 ? stream_a : stream_b;
    request_log.delete();
    fork
      stride_misses(first - 42'd12, 3, 12, 16'h4567);
      if (probe > 0 && probe < 4) begin
        longint miss_at;
        while (!(train_valid && train_ready && rst_n && train_line == first - 42'd3)) begin
          @(negedge clk);
          settle();
        end
        miss_at = cycle;
        while (cycle < miss_at + 2)
          @(negedge clk);
        case (probe)
          1: lookup(1'b1, elsewhere, 1'b0, '0);
          2: lookup(1'b1, named, 1'b1, elsewhere);
          default: lookup(1'b1, elsewhere, 1'b1, named);
        endcase
        if (kept) begin
          tick(2);
          settle();
          if (!(probe == 2 ? lookup0_resp_hit : lookup1_resp_hit) || !lookup0_resp_valid || !lookup1_resp_valid)
            fail($sformatf("lookup of ready line %h on lane %0d was not answered hit", named, probe - 2));
        end
      end
      if (probe == 4) begin
        // Two hits a cycle from the third stride's first miss on fill the hit queue before the probe.
        longint miss_at;
        int next;
        while (!(train_valid && train_ready && rst_n && train_line == first - 42'd12)) begin
          @(negedge clk);
          settle();
        end
        miss_at = -1;
        next = 0;
        forever begin
          @(negedge clk);
          if (miss_at >= 0 && cycle == miss_at + 3)
            break;
          lookup0_valid = 1'b1;
          lookup0_line = ready[next];
          lookup1_valid = 1'b1;
          lookup1_line = ready[next + 1];
          next += 2;
          settle();
          if (train_valid && train_ready && rst_n && train_line == first - 42'd3)
            miss_at = cycle;
        end
        lookup0_line = ready[next];
        lookup1_line = named;
        lookup_release();
        tick(2);
        settle();
        if (!lookup1_resp_valid || lookup1_resp_hit)
          fail($sformatf("lookup of ready line %h on lane 1 with the hit queue full was not answered miss", named));
      end
    join
    wait_quiet();
    tick(LAG);
    if (logged_stream(first, 1'b1) != first_stream)
      fail($sformatf("line %h in the ranges of full streams %0d and %0d went to stream %0d%s", first, stream_a,
                     stream_b, logged_stream(first, 1'b0),
                     probe == 1 ? string'(", with a lookup elsewhere in the first stream's region")
                     : probe >= 2 ? string'(", with a lookup of one of the first stream's lines") : string'("")));
    if (!kept) begin
      for (int n = 1; n < 8; n++)
        if (logged_stream(first + 42'(3 * n), 1'b1) != first_stream)
          fail($sformatf("line %h did not follow line %h into its stream", first + 42'(3 * n), first));
      if (logged_stream(first + 42'd24, 1'b1) != later_stream)
        fail($sformatf("line %h did not reallocate the other full stream", first + 42'd24));
    end else begin
      for (int n = 1; n <= 8; n++) begin
        int stream;
        stream = logged_stream(first + 42'(3 * n), 1'b1);
        if (stream != stream_a && stream != stream_b)
          fail($sformatf("line %h was requested for stream %0d, not for %0d or %0d", first + 42'(3 * n), stream,
                         stream_a, stream_b));
      end
    end
    log_requests = 1'b0;
    expect_reg(REG_CAND_DROP, drops_before + 32'd2, "CAND_DROP after two full streams");
    lookup_expect(1'b1, high + 42'd4, 1'b1, low + 42'd4, hit0, hit1);
    if (hit0 != kept || hit1)
      fail($sformatf("line %h of the stream %s hit %0d, line %h of a reallocated stream hit %0d", high + 42'd4,
                     kept ? string'("that was kept") : string'("that was reallocated"), hit0, low + 42'd4, hit1));
    lookup_expect(1'b1, first, 1'b1, first + 42'd24, hit0, hit1);
    if (!hit0 || !hit1)
      fail($sformatf("a line placed by a reallocation missed (%h %0d, %h %0d)", first, hit0, first + 42'd24, hit1));
    wait_quiet();
    forget_filled(first);
    forget_filled(first + 42'd24);
    forget_filled(named);
    forget_filled(high + 42'd4);
  endtask

  // Each case starts from a core reset, the first from the one that the run starts with.
  task automatic full_stream_cases();
    full_stream_case(42'h0D4_0000_0300, 100, 1'b0);
    core_reset(8);
    full_stream_case(42'h0D3_0000_0100, 100, 1'b0, 1'b1);
    core_reset(8);
    for (int probe = 0; probe < 5; probe++) begin
      overlap_full_case(42'h0D5_0000_0400 + 42'(probe) * 42'h0_4000_0000, probe);
      core_reset(8);
    end
  endtask

  // STALE AND UNEXPECTED FILLS
  task automatic stale_fill_case(input int delta);
    logic [41:0] region;
    logic [41:0] x;
    logic [41:0] trigger;
    int id;
    longint due;
    longint at;
    longint accepted;
    bit hit0;
    bit hit1;
    core_reset(8);
    region = 42'h0E0_0000_0000 + 42'(delta + 16) * 42'h100_0000;
    l2_latency_min = 6;
    l2_latency_max = 6;
    x = region + 42'd4;
    l2_hold = 1'b1;
    prime(16'h0101, region);
    train_now(region + 42'd3, 16'h0101);
    wait_request(x, id);
    l2_hold = 1'b0;
    // Every other stream takes one victim, so that the pointer is back at stream 0, whose counter
    // has decayed to 0, and stream 0 is the victim after them.
    for (int s = 1; s < STREAMS; s++) begin
      prime(16'(16'h0101 * (s + 1)), region + 42'(s) * 42'h1_0000);
      train_now(region + 42'(s) * 42'h1_0000 + 42'd3, 16'(16'h0101 * (s + 1)));
    end
    prime(16'h0D0D, region + 42'h10_0000);
    tick(30);
    due = cycle + 30;
    l2_release(id, due - 1);
    at = due + delta - 5;
    trigger = region + 42'h10_0004;
    l2_hold = 1'b1;
    fork
      train_at(region + 42'h10_0003, 16'h0D0D, at, accepted);
      begin
        int trigger_id;
        wait_request(trigger, trigger_id);
        l2_hold = 1'b0;
        if (trigger_id >= 0)
          l2_release(trigger_id, cycle + 30);
      end
    join
    // Stale line and the new stream's slot 0 must both miss until the new fill lands.
    tick(3);
    for (int n = 0; n < 24; n++)
      lookup_hold(1'b1, trigger, 1'b1, x);
    lookup_release();
    wait_quiet();
    lookup_expect(1'b1, trigger, 1'b1, x, hit0, hit1);
    if (!hit0 || hit1)
      fail($sformatf("after the reallocation the new line hit %0d and the stale line hit %0d", hit0, hit1));
    wait_quiet();
  endtask

  task automatic queued_victim_case(input int offset, input bit refill);
    logic [41:0] region;
    logic [41:0] x;
    logic [41:0] fillers [$];
    longint grant_at;
    longint accepted;
    core_reset(8);
    region = 42'h0F0_0000_0000 + 42'(offset + 32 * refill) * 42'h100_0000;
    l2_latency_min = refill ? 2 : 6;
    l2_latency_max = l2_latency_min;
    x = region + 42'd4;
    prime(16'h0101, region);
    train_now(region + 42'd3, 16'h0101);
    if (refill) begin
      // Every slot of stream 0 held, so the locked slot is the only one a new candidate could take.
      for (int step = 1; step < 8; step++)
        train_now(region + 42'(3 + step), 16'h0101);
    end
    for (int s = 1; s <= 2; s++) begin
      prime(16'(16'h0101 * (s + 1)), region + 42'(s) * 42'h1_0000);
      for (int step = 0; step < 4; step++) begin
        train_now(region + 42'(s) * 42'h1_0000 + 42'(3 + step), 16'(16'h0101 * (s + 1)));
        fillers.push_back(region + 42'(s) * 42'h1_0000 + 42'(4 + step));
      end
    end
    if (!refill) begin
      // Streams 3 to 10 take the next victims, which leaves the pointer at stream 11 and every
      // counter of streams 0 to 6 at 0.
      for (int s = 3; s < STREAMS - 1; s++) begin
        prime(16'(16'h0101 * (s + 1)), region + 42'(s) * 42'h1_0000);
        train_now(region + 42'(s) * 42'h1_0000 + 42'd3, 16'(16'h0101 * (s + 1)));
      end
      prime(16'(16'h0101 * STREAMS), region + 42'(STREAMS - 1) * 42'h1_0000);
      prime(16'(16'h0101 * (STREAMS + 1)), region + 42'(STREAMS) * 42'h1_0000);
    end
    wait_quiet();
    foreach (fillers[n])
      forget_filled(fillers[n]);
    forget_filled(x);
    // Seven hits ahead of line x keep its delivery queued.
    grant_at = cycle + 6;
    fork
      begin
        for (int n = 0; n < 6; n += 2)
          lookup(1'b1, fillers[n], 1'b1, fillers[n + 1]);
        lookup(1'b1, fillers[6], 1'b1, x);
      end
      begin
        if (!refill) begin
          longint x_lookup;
          // Stream 11 is reallocated after the hit on line x has counted, which brings stream 0's
          // counter back to 0 and the pointer to stream 0. The next victim is stream 0 once its
          // delivery has read beat 1, and stream 3 before.
          while (!(lookup1_valid && lookup1_line == x)) begin
            @(negedge clk);
            settle();
          end
          x_lookup = cycle;
          train_at(region + 42'(STREAMS - 1) * 42'h1_0000 + 42'd3, 16'(16'h0101 * STREAMS), x_lookup + 1, accepted);
          train_at(region + 42'(STREAMS) * 42'h1_0000 + 42'd3, 16'(16'h0101 * (STREAMS + 1)), x_lookup + 4 + offset,
                   accepted);
        end else begin
          train_at(region + 42'(11), 16'h0101, grant_at + offset - 5, accepted);
        end
      end
    join
    tick(40);
    wait_quiet();
    if (refill) begin
      bit hit0;
      bit hit1;
      lookup_expect(1'b1, region + 42'(12), 1'b0, '0, hit0, hit1);
    end
    wait_quiet();
  endtask

  // Stream 0 is the next victim and holds line x ready. A lookup in stream 0's range reaches LK2 from
  // one cycle before to one cycle after the T5 that needs a victim. In that T5 cycle stream 0 must be
  // passed over, whether the lookup is granted (line x) or misses (the line after x).
  task automatic lookup_victim_case(input int offset, input bit hit);
    logic [41:0] region;
    logic [41:0] x;
    logic [41:0] probe;
    longint accepted;
    core_reset(8);
    region = 42'h0E8_0000_0000 + 42'(offset + 4 + 8 * hit) * 42'h100_0000;
    l2_latency_min = 6;
    l2_latency_max = 6;
    x = region + 42'd4;
    probe = hit ? x : x + 42'd1;
    prime(16'h0101, region);
    train_now(region + 42'd3, 16'h0101);
    for (int s = 1; s < STREAMS; s++) begin
      prime(16'(16'h0101 * (s + 1)), region + 42'(s) * 42'h1_0000);
      train_now(region + 42'(s) * 42'h1_0000 + 42'd3, 16'(16'h0101 * (s + 1)));
    end
    prime(16'h0D0D, region + 42'h10_0000);
    wait_quiet();
    fork
      train_now(region + 42'h10_0003, 16'h0D0D);
      begin
        longint miss_at;
        while (!(train_valid && train_ready && rst_n && train_line == region + 42'h10_0003)) begin
          @(negedge clk);
          settle();
        end
        miss_at = cycle;
        while (cycle < miss_at + 2 + offset)
          @(negedge clk);
        lookup(1'b1, probe, 1'b0, '0);
      end
    join
    tick(20);
    wait_quiet();
  endtask

  task automatic test_stale();
    logic [31:0] data;
    full_stream_cases();
    for (int offset = -1; offset <= 1; offset++) begin
      lookup_victim_case(offset, 1'b0);
      lookup_victim_case(offset, 1'b1);
    end
    for (int delta = -6; delta <= 12; delta++)
      stale_fill_case(delta);
    for (int offset = 0; offset <= 16; offset++)
      queued_victim_case(offset, 1'b0);
    for (int offset = 0; offset <= 20; offset++)
      queued_victim_case(offset, 1'b1);

    // Fills that arrive after a core reset for the requests it abandoned
    core_reset(8);
    l2_latency_min = 6;
    l2_latency_max = 6;
    l2_hold = 1'b1;
    traffic_region = 42'h0F8_0000_0000;
    traffic_setup(4, 1);
    traffic_lookup_percent = 0;
    traffic_random_lookup_percent = 0;
    traffic_on = 1'b1;
    while (l2_requests_taken < 6 || l2_busy < 6)
      tick();
    traffic_on = 1'b0;
    l2_keep_late = 1'b1;
    l2_hold = 1'b0;
    core_reset(8);
    wait_quiet();
    expect_reg(REG_FILL_DROP, 32'h4, "FILL_DROP after late fills");
    traffic_region = 42'h0F9_0000_0000;
    traffic_setup(4, 1);
    traffic_lookup_percent = 100;
    traffic_on = 1'b1;
    tick(600);
    traffic_on = 1'b0;
    wait_quiet();
    reg_read(REG_FILL_DROP, data);
  endtask

  // INVALIDATIONS
  task automatic test_inval();
    logic [41:0] lines [$];
    logic [41:0] fillers [$];
    logic [31:0] data;
    bit hit0;
    bit hit1;
    l2_latency_min = 8;
    l2_latency_max = 8;

    // Ready lines, with the lookup from 3 cycles before to 2 cycles after the invalidation
    lines.delete();
    build_ready_lines(42'h100_0000_0000, 4, lines);
    for (int offset = -3; offset <= 2; offset++) begin
      for (int repeat_case = 0; repeat_case < 2; repeat_case++) begin
        logic [41:0] line;
        line = lines.pop_front();
        fork
          begin
            tick(4);
            invalidate(line);
          end
          begin
            tick(4 + offset);
            lookup_expect(1'b1, line, 1'b0, '0, hit0, hit1);
            if (offset >= 1 && hit0)
              fail($sformatf("lookup %0d cycles after an invalidation hit", offset));
          end
        join
        tick(20);
      end
    end
    wait_quiet();

    // Queued and departing deliveries
    for (int offset = -3; offset <= 22; offset++) begin
      logic [41:0] line;
      core_reset(8);
      lines.delete();
      build_ready_lines(42'h101_0000_0000 + 42'(offset + 3) * 42'h10_0000, 2, lines);
      line = lines[7];
      fork
        begin
          for (int n = 0; n < 6; n += 2)
            lookup(1'b1, lines[8 + n], 1'b1, lines[9 + n]);
          lookup(1'b1, lines[14], 1'b1, line);
        end
        begin
          tick(3 + offset);
          invalidate(line);
        end
      join
      wait_quiet();
      lookup_expect(1'b1, line, 1'b0, '0, hit0, hit1);
      if (hit0)
        fail("an invalidated line hit again");
    end

    // Requested lines, invalidated around the cycle their fill lands
    for (int offset = -4; offset <= 10; offset++) begin
      logic [41:0] region;
      logic [41:0] line;
      int id;
      longint due;
      core_reset(8);
      region = 42'h102_0000_0000 + 42'(offset + 4) * 42'h10_0000;
      line = region + 42'd4;
      l2_hold = 1'b1;
      prime(16'h0909, region);
      train_now(region + 42'd3, 16'h0909);
      wait_request(line, id);
      l2_hold = 1'b0;
      due = cycle + 10;
      l2_release(id, due - 1);
      while (cycle < due + offset - 1)
        tick();
      invalidate(line);
      tick(12);
      for (int n = 0; n < 4; n++) begin
        lookup_expect(1'b1, line, 1'b0, '0, hit0, hit1);
        if (hit0)
          fail($sformatf("line invalidated %0d cycles after its fill hit", offset));
      end
      wait_quiet();
    end

    // Pending lines behind a request that the L2 does not take
    core_reset(8);
    l2_ready_percent = 0;
    lines.delete();
    prime(16'h0A0A, 42'h103_0000_0000);
    for (int step = 0; step < 6; step++) begin
      train_now(42'h103_0000_0003 + 42'(step), 16'h0A0A);
      lines.push_back(42'h103_0000_0004 + 42'(step));
    end
    tick(20);
    invalidate(lines[0]);
    invalidate(lines[2]);
    invalidate(lines[4]);
    tick(10);
    l2_ready_percent = 100;
    wait_quiet();
    for (int n = 0; n < 6; n++) begin
      lookup_expect(1'b1, lines[n], 1'b0, '0, hit0, hit1);
      if (hit0 == (n % 2 == 0))
        fail($sformatf("line %0d of the pending run: hit %0d", n, hit0));
    end

    // Lines that no slot holds
    for (int n = 0; n < 8; n++) begin
      invalidate(random_line());
      tick(3);
    end
    wait_quiet();
    for (int n = 0; n < 12; n++)
      reg_read(12'(4 * n), data);

    // Random traffic with invalidations
    traffic_region = 42'h104_0000_0000;
    traffic_setup(5, 2);
    traffic_lookup_percent = 70;
    traffic_random_lookup_percent = 20;
    traffic_inval_percent = 4;
    traffic_on = 1'b1;
    tick(2500);
    traffic_on = 1'b0;
    wait_quiet();
    for (int n = 0; n < 12; n++)
      reg_read(12'(4 * n), data);
  endtask

  // RANDOM READY PATTERNS ON EVERY HANDSHAKE
  task automatic test_random();
    logic [31:0] data;
    l2_latency_min = 3;
    l2_latency_max = 45;
    l2_random_order = 1'b1;
    l2_ready_percent = 55;
    l2_gap_percent = 35;
    axi_random_handshake = 1'b1;
    axi_ready_percent = 50;
    traffic_region = 42'h110_0000_0000;
    traffic_setup(5, 6);
    traffic_train_percent = 70;
    traffic_markov_percent = 20;
    traffic_lookup_percent = 60;
    traffic_random_lookup_percent = 40;
    traffic_inval_percent = 3;
    traffic_axi_period = 40;
    traffic_lookup_age = 4;
    if (FINAL) begin
      traffic_evict_percent = 3;
      pressure_period = 150;
      pressure_weights = '{70, 15, 10, 5};
    end
    traffic_on = 1'b1;
    for (int n = 0; n < 8; n++) begin
      tick(1000);
      reg_write(REG_FILL_DROP + 12'(4 * rnd(2)), random32());
      if (FINAL) begin
        reg_write(n % 2 == 0 ? REG_LOOKAHEAD_LO : REG_LOOKAHEAD_HI, random32(), 4'(rnd(16)));
        reg_write(REG_FB_CTRL, 32'(rnd(16)) | 32'h2);
      end
    end
    if (FINAL) begin
      pressure_period = 0;
      mc_pressure = 2'd0;
      reg_write(REG_FB_CTRL, 32'hF);
      set_all_lookaheads(8);
    end
    traffic_on = 1'b0;
    wait_quiet();
    traffic_lookup_percent = 100;
    traffic_random_lookup_percent = 0;
    traffic_train_percent = 0;
    traffic_inval_percent = 0;
    traffic_on = 1'b1;
    tick(300);
    traffic_on = 1'b0;
    wait_quiet();
    for (int n = 0; n < 12; n++)
      reg_read(12'(4 * n), data);
  endtask

  // BACK-TO-BACK MISSES WITH BOTH PREDICTORS
  task automatic test_latency();
    logic [31:0] data;
    l2_latency_min = 4;
    l2_latency_max = 12;
    l2_random_order = 1'b1;
    traffic_lookup_percent = 100;
    traffic_random_lookup_percent = 10;
    traffic_train_percent = 0;
    traffic_region = 42'h120_0000_0000;
    traffic_setup(1, 1);
    traffic_on = 1'b1;
    for (int round = 0; round < 6; round++) begin
      logic [41:0] base;
      logic [41:0] distance;
      logic [15:0] pc;
      base = 42'h121_0000_0000 + 42'(round) * 42'h100_0000 + 42'(rnd(1 << 16));
      distance = 42'h2_0000 + 42'(rnd(1 << 12)) + 42'd1;
      pc = 16'(16'h4000 + round * 16'h0111);
      // Teach the Markov table each line's successor, with PCs that never form a stride
      for (int step = 0; step < 20; step++) begin
        train_now(base + 42'(1023 * step), 16'(16'h5000 + rnd(1 << 12)));
        train_now(base + 42'(1023 * step) + distance, 16'(16'h5000 + rnd(1 << 12)));
      end
      tick(40);
      // Back-to-back misses, each with a stride and a Markov candidate
      for (int burst = 0; burst < 2; burst++) begin
        for (int step = 0; step < 10; step++)
          train_now(base + 42'(1023 * (burst * 10 + step)), pc);
        tick(60);
      end
    end
    traffic_on = 1'b0;
    wait_quiet();
    for (int n = 0; n < 12; n++)
      reg_read(12'(4 * n), data);
  endtask

  // CORE RESET ALONE
  task automatic reset_traffic(input logic [41:0] region);
    l2_latency_min = 4;
    l2_latency_max = 30;
    l2_random_order = 1'b1;
    l2_ready_percent = 80;
    traffic_region = region;
    traffic_setup(5, 3);
    traffic_train_percent = 80;
    traffic_markov_percent = 10;
    traffic_lookup_percent = 60;
    traffic_random_lookup_percent = 30;
    traffic_inval_percent = 1;
    traffic_lookup_age = 6;
  endtask

  // Called at the falling edge of the first cycle with rst_n high. A lookup in that cycle gets no
  // response and one a cycle later is answered; a miss and an AXI write are presented from it on.
  logic [41:0] before_reset [$];   // lines that were ready when the core reset came

  task automatic first_accesses_after_core_reset();
    logic [1:0] resp;
    bit aborted;
    longint accepted;
    lookup0_valid = 1'b1;
    lookup0_line = random_line();
    lookup1_valid = 1'b0;
    train_valid = 1'b1;
    train_line = random_line();
    train_pc = 16'(rnd(1 << 16));
    fork
      begin
        lookup_hold(1'b1, random_line(), 1'b1, random_line());
        lookup_release();
        // During the sweep every lookup is answered miss, also of lines that were ready before.
        while (!train_ready_seen && before_reset.size() > 0) begin
          tick(6);
          lookup(1'b1, before_reset.pop_front(), 1'b1, random_line());
        end
      end
      begin
        while (!(train_ready && rst_n)) begin
          @(negedge clk);
          settle();
        end
        @(negedge clk);
        train_valid = 1'b0;
      end
      begin
        axi_write(REG_CTRL, 32'h7, 4'hF, resp, aborted);
        accepted = axi_log[(axi_log_next + AXI_LOG - 1) % AXI_LOG].accept;
        if (!aborted && (sweep_end < 0 || accepted > sweep_end + 6))
          fail($sformatf("AXI write presented after a reset was taken %0d cycles after the sweep ended",
                         accepted - sweep_end));
      end
    join
  endtask

  // A reset of the core in mid-traffic. The traffic drivers stop two cycles before the release, so
  // that the first accesses after it are the test's own.
  task automatic core_reset_in_traffic(input int length);
    int lookup_percent;
    // Lookups pause for a while, so that lines are ready when the reset comes and the sweep has them to
    // look up. Otherwise the lookups often leave none older than 10 cycles.
    lookup_percent = traffic_lookup_percent;
    traffic_lookup_percent = 0;
    tick(60);
    traffic_lookup_percent = lookup_percent;
    @(negedge clk);
    rst_n = 1'b0;
    before_reset.delete();
    foreach (filled_lines[n])
      if (filled_lines[n].filled < cycle - 10 && before_reset.size() < 24)
        before_reset.push_back(filled_lines[n].line);
    repeat (length - 2) @(negedge clk);
    traffic_on = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    filled_lines.delete();
    first_accesses_after_core_reset();
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    logic [1:0] resp;
    bit aborted;
    longint duration;

    // Mid-traffic
    reset_traffic(42'h130_0000_0000);
    traffic_axi_period = 30;
    traffic_on = 1'b1;
    for (int n = 0; n < 4; n++) begin
      longint released;
      tick(500 + rnd(200));
      if (n == 1)
        l2_keep_late = 1'b1;
      core_reset_in_traffic(n < 2 ? 8 : 8 + rnd(6));
      // A candidate in the cycle of the reset may leave its base behind, so train elsewhere after it.
      traffic_region = traffic_region + 42'h100_0000;
      traffic_setup(5, 3);
      traffic_on = 1'b1;
    end
    traffic_on = 1'b0;
    wait_quiet();
    for (int n = 0; n < 12; n++)
      reg_read(12'(4 * n), data);

    // A write in each cycle between the clocks
    axi_write(REG_CTRL, 32'h7, 4'hF, resp, aborted);
    duration = axi_log[(axi_log_next + AXI_LOG - 1) % AXI_LOG].first - axi_log[(axi_log_next + AXI_LOG - 1) % AXI_LOG].accept;
    note($sformatf("an AXI write takes %0d clk cycles from acceptance to response", duration));
    for (int k = -4; k <= duration + 4; k++) begin
      for (int kind = 0; kind < 2; kind++) begin
        longint accepted;
        fork
          begin
            if (kind == 0)
              axi_write(REG_CTRL, 32'h3, 4'hF, resp, aborted);
            else
              axi_read(REG_HIT_COUNT, data, resp, aborted);
          end
          begin
            // The address is presented at the first drive point and taken at the end of that AXI cycle.
            axi_cycle();
            tick(4 + k);
            rst_n = 1'b0;
            tick(8);
            rst_n = 1'b1;
          end
        join
        wait_sweep_end();
        expect_reg(REG_CTRL, 32'h7, "CTRL after a core reset caught a write");
        expect_reg(REG_HIT_COUNT, 32'h0, "HIT_COUNT after a core reset");
      end
    end
  endtask

  // AXI RESET ALONE
  task automatic test_reset_axi();
    logic [31:0] data;
    logic [1:0] resp;
    bit aborted;
    longint duration;
    reset_traffic(42'h140_0000_0000);
    traffic_axi_period = 0;
    traffic_on = 1'b1;
    tick(300);
    axi_write(REG_CTRL, 32'h7, 4'hF, resp, aborted);
    duration = axi_log[(axi_log_next + AXI_LOG - 1) % AXI_LOG].done - axi_log[(axi_log_next + AXI_LOG - 1) % AXI_LOG].accept;
    for (int k = 0; k <= 2 * int'(duration) / 2 + 4; k++) begin
      for (int kind = 0; kind < 2; kind++) begin
        fork
          begin
            if (kind == 0)
              axi_write(REG_CTRL, 32'h3, 4'hF, resp, aborted);
            else
              axi_read(REG_ID, data, resp, aborted);
          end
          begin
            axi_cycle();
            repeat (k) axi_cycle();
            axi_rst_n = 1'b0;
            repeat (4) axi_cycle();
            axi_rst_n = 1'b1;
          end
        join
        // The first access after the release
        begin
          longint released;
          longint accepted;
          released = cycle;
          axi_write(REG_CTRL, 32'h7, 4'hF, resp, aborted);
          accepted = axi_log[(axi_log_next + AXI_LOG - 1) % AXI_LOG].accept;
          if (aborted || resp != RESP_OKAY)
            fail("the first AXI write after an AXI reset failed");
          if (accepted > released + 8)
            fail($sformatf("the first AXI write after an AXI reset was taken %0d cycles after the release",
                           accepted - released));
        end
        expect_reg(REG_CTRL, 32'h7, "CTRL after an AXI reset");
        expect_reg(REG_ID, ID_VALUE, "ID after an AXI reset");
        tick(20 + rnd(10));
      end
    end

    // No replay of an interrupted counter write
    traffic_on = 1'b0;
    wait_quiet();
    for (int k = 0; k < 12; k++) begin
      logic [31:0] previous;
      reg_read(REG_FILL_DROP, previous);
      fork
        axi_write(REG_FILL_DROP, 32'h0000_1000 * (k + 1), 4'hF, resp, aborted);
        begin
          axi_cycle();
          repeat (k) axi_cycle();
          axi_rst_n = 1'b0;
          repeat (4) axi_cycle();
          axi_rst_n = 1'b1;
        end
      join
      tick(20);
      begin
        special_fill_t bad;
        bad.id = 5'(rnd(32));
        bad.line = random_line();
        l2_specials.push_back(bad);
      end
      wait_quiet();
      reg_read(REG_FILL_DROP, data);
      if (data != previous + 1 && data != 32'h0000_1000 * (k + 1) + 1)
        fail($sformatf("FILL_DROP reads %h after an interrupted write, expected %h or %h", data, previous + 1,
                       32'h0000_1000 * (k + 1) + 1));
      reg_write(REG_FILL_DROP, data);
    end
  endtask

  // BOTH RESETS
  task automatic test_reset_both();
    logic [31:0] data;
    reset_traffic(42'h150_0000_0000);
    traffic_axi_period = 25;
    for (int n = 0; n < 8; n++) begin
      int skew;
      traffic_on = 1'b1;
      tick(400 + rnd(300));
      skew = n < 2 ? 0 : rnd(7) - 3;
      if (n == 3)
        l2_keep_late = 1'b1;
      fork
        begin
          axi_cycle();
          if (skew > 0)
            tick(skew);
          core_reset_in_traffic(8);
        end
        begin
          axi_cycle();
          if (skew < 0)
            tick(-skew);
          axi_reset(4);
        end
      join
      traffic_region = traffic_region + 42'h100_0000;
      traffic_setup(5, 3);
      if (n % 2 == 1) begin
        traffic_on = 1'b0;
        wait_quiet();
        expect_reg(REG_CTRL, 32'h7, "CTRL after both resets");
        expect_reg(REG_ERR_INJECT, 32'h0, "ERR_INJECT after both resets");
      end
    end
    traffic_on = 1'b0;
    wait_quiet();
    for (int n = 0; n < 12; n++)
      reg_read(12'(4 * n), data);
  endtask

  // FINAL DROP HELPERS
  int la_set [STREAMS];             // lookaheads as the test last wrote them

  task automatic write_lookaheads();
    logic [31:0] low;
    logic [31:0] high;
    low = '0;
    high = '0;
    for (int s = 0; s < 8; s++)
      low[4 * s +: 4] = 4'(la_set[s]);
    for (int s = 8; s < STREAMS; s++)
      high[4 * (s - 8) +: 4] = 4'(la_set[s]);
    reg_write(REG_LOOKAHEAD_LO, low);
    reg_write(REG_LOOKAHEAD_HI, high);
  endtask

  task automatic set_all_lookaheads(input int value);
    for (int s = 0; s < STREAMS; s++)
      la_set[s] = value;
    write_lookaheads();
  endtask

  function automatic int lookahead_field(input logic [31:0] low, input logic [31:0] high, input int stream);
    return stream < 8 ? int'(low[4 * stream +: 4]) : int'(high[4 * (stream - 8) +: 4]);
  endfunction

  task automatic wait_windows(input int count, input int limit = 20000);
    longint start;
    start = cycle;
    while (port_windows < count && cycle < start + limit)
      tick();
    if (port_windows < count)
      fail($sformatf("window %0d did not close within %0d cycles", count, limit));
  endtask

  // Wait until the window has its last handshake but one and the closing request waits on the port.
  task automatic wait_window_held(input int limit = 20000);
    longint start;
    start = cycle;
    settle();
    while (!(port_window == 1023 && l2_req_valid && !l2_req_ready) && cycle < start + limit) begin
      @(negedge clk);
      settle();
    end
    if (cycle >= start + limit)
      fail($sformatf("the window did not reach its last handshake (%0d handshakes in it, %0d windows)", port_window,
                     port_windows));
  endtask

  function automatic void swap_traffic_streams(input int a, input int b);
    logic [41:0] line;
    logic [15:0] pc;
    int stride;
    line = stream_next[a];
    stream_next[a] = stream_next[b];
    stream_next[b] = line;
    line = stream_start[a];
    stream_start[a] = stream_start[b];
    stream_start[b] = line;
    pc = stream_pc[a];
    stream_pc[a] = stream_pc[b];
    stream_pc[b] = pc;
    stride = stream_stride[a];
    stream_stride[a] = stream_stride[b];
    stream_stride[b] = stride;
  endfunction

  // One miss of a traffic stream, with the stream's next line, outside the traffic drivers
  task automatic train_stream(input int s);
    train_now(stream_next[s], stream_pc[s]);
    stream_next[s] = stream_next[s] + 42'(longint'(stream_stride[s]));
    if (traffic_wrap > 0 && stream_next[s] - stream_start[s] >= 42'(traffic_wrap))
      stream_next[s] = stream_start[s];
  endtask

  function automatic int outstanding_of(input int stream);
    int count;
    count = 0;
    for (int id = 0; id < 32; id++)
      if (l2_out[id] && int'(l2_stream[id]) == stream)
        count++;
    return count;
  endfunction

  function automatic void release_held(input int spacing);
    int held [$];
    for (int id = 0; id < 32; id++)
      if (l2_out[id] && l2_hold_id[id])
        held.push_back(id);
    foreach (held[n])
      l2_release(held[n], cycle + 10 + spacing * n);
  endfunction

  task automatic fate_defaults();
    for (int s = 0; s < 16; s++) begin
      fate_use_percent[s] = 100;
      fate_evict_percent[s] = 0;
      fate_evict_used_percent[s] = 0;
    end
  endtask

  // Streams of known use: each trains one range of 1000 lines over and over, so that it keeps its stream
  // buffer, and the Markov candidates are off, since they would leave the range.
  task automatic feedback_traffic(input logic [41:0] region, input int streams);
    reg_write(REG_CTRL, 32'h5);
    traffic_region = region;
    traffic_setup(streams, 1);
    traffic_wrap = 1000;
    traffic_markov_percent = 0;
    traffic_inval_percent = 0;
    traffic_lookup_percent = 100;
    traffic_random_lookup_percent = 10;
    traffic_lookup_age = 8;
    traffic_train_percent = 100;
  endtask

  // COUNTERS AND SATURATION
  task automatic test_fb_count();
    logic [31:0] data;
    logic [41:0] lines [$];
    filled_line_t saved [$];
    longint taken;
    bit hit0;
    bit hit1;

    // Streams of different use, most unused lines reported, the counters read as the traffic runs
    l2_latency_min = 6;
    l2_latency_max = 20;
    l2_random_order = 1'b1;
    feedback_traffic(42'h160_0000_0000, 6);
    fate_defaults();
    fate_use_percent[1] = 80;
    fate_use_percent[2] = 50;
    fate_use_percent[3] = 30;
    fate_use_percent[4] = 10;
    fate_use_percent[5] = 60;
    fate_evict_percent[1] = 50;
    fate_evict_percent[2] = 100;
    fate_evict_percent[3] = 100;
    fate_evict_percent[4] = 50;
    fate_evict_percent[5] = 100;
    fate_evict_used_percent[5] = 50;
    fate_on = 1'b1;
    traffic_on = 1'b1;
    for (int n = 0; n < 40; n++) begin
      tick(40 + rnd(60));
      reg_read(REG_STREAM_COUNT + 12'(4 * rnd(STREAMS)), data);
      if (n % 4 == 0)
        reg_read(REG_FB_STATUS, data);
    end

    // Reports that do not count: streams 12 to 15, and every stream with evict_en clear
    for (int n = 0; n < 8; n++)
      evict_later(12 + n % 4, cycle + n);
    tick(12);
    reg_write(REG_FB_CTRL, 32'hB);
    for (int n = 0; n < 12; n++)
      evict_later(n, cycle + n);
    tick(16);
    reg_write(REG_FB_CTRL, 32'hF);
    for (int n = 0; n < 20; n++) begin
      tick(30 + rnd(30));
      reg_read(REG_STREAM_COUNT + 12'(4 * rnd(STREAMS)), data);
    end
    traffic_on = 1'b0;
    while (unused_lines.size() > 0 || evict_queue.size() > 0)
      tick();
    fate_on = 1'b0;
    wait_quiet();
    for (int s = 0; s < STREAMS; s++)
      reg_read(REG_STREAM_COUNT + 12'(4 * s), data);

    // Two lanes on two slots of one stream count two, on one slot once
    lines.delete();
    build_ready_lines(42'h168_0000_0000, 1, lines);
    for (int n = 0; n < 6; n += 3) begin
      lookup_expect(1'b1, lines[n], 1'b1, lines[n + 1], hit0, hit1);
      if (!hit0 || !hit1)
        fail($sformatf("ready lines %h and %h of one stream answered %b%b", lines[n], lines[n + 1], hit1, hit0));
      lookup_expect(1'b1, lines[n + 2], 1'b1, lines[n + 2], hit0, hit1);
    end
    wait_quiet();
    for (int s = 0; s < STREAMS; s++)
      reg_read(REG_STREAM_COUNT + 12'(4 * s), data);

    // Saturation. Stream 0 takes 8 lines that wait ready into the second window, stream 1 closes the
    // first window, and stream 0 then takes the whole second window. The window is held open at its last
    // handshake, and the throttle closed, while every line is used and stream 3 is reported evicted 1,100
    // times. The closing request, which waits on the port, is taken at level 3.
    core_reset(8);
    filled_lines.delete();
    l2_latency_min = 6;
    l2_latency_max = 6;
    l2_random_order = 1'b0;
    feedback_traffic(42'h170_0000_0000, 2);
    traffic_random_lookup_percent = 0;
    traffic_streams = 1;
    traffic_lookup_percent = 0;
    // The fills wait until the candidates after the eighth have been dropped, since one that found all
    // eight lines ready would reallocate the stream.
    taken = l2_requests_taken;
    l2_hold = 1'b1;
    traffic_on = 1'b1;
    while (l2_requests_taken < taken + 8)
      tick();
    traffic_on = 1'b0;
    tick(20);
    l2_hold = 1'b0;
    release_held(2);
    wait_quiet();
    saved = filled_lines;
    filled_lines.delete();
    if (saved.size() != 8)
      fail($sformatf("%0d lines wait ready in stream 0, expected 8", saved.size()));

    swap_traffic_streams(0, 1);
    traffic_lookup_percent = 100;
    traffic_on = 1'b1;
    while (port_window < 900)
      tick();
    traffic_train_percent = 0;
    tick(200);
    while (port_windows == 0) begin
      train_stream(0);
      tick(14);
    end
    tick(100);

    swap_traffic_streams(0, 1);
    // The lookup driver forgets lines filled long ago, so the saved ones are put back as filled just now.
    foreach (saved[n]) begin
      saved[n].filled = cycle - 20;
      filled_lines.push_back(saved[n]);
    end
    l2_hold_at_window = 1023;
    traffic_train_percent = 100;
    wait_window_held();
    traffic_train_percent = 0;
    mc_pressure = 2'd3;
    tick(300);
    if (filled_lines.size() > 0)
      fail($sformatf("%0d lines of stream 0 were left unused in the held window", filled_lines.size()));
    for (int n = 0; n < 1100; n++)
      evict_later(3, cycle + n);
    for (int n = 0; n < 8; n++)
      evict_later(12 + n % 4, cycle + 200 + 100 * n);
    while (evict_queue.size() > 0)
      tick();
    tick(LAG + 8);
    require(fb_useful_low[0] >= 1024, "more than 1,023 hits of stream 0 in one window");
    expect_reg(REG_STREAM_COUNT, {2'b00, 10'd0, 10'd1023, 10'd1023}, "stream 0 with its issued and useful counts saturated");
    expect_reg(REG_STREAM_COUNT + 12'h00C, {2'b00, 10'd1023, 10'd0, 10'd0}, "stream 3 with its unused count saturated");
    la_set = '{default: 8};
    la_set[0] = 5;
    write_lookaheads();
    l2_hold_at_window = -1;
    traffic_on = 1'b0;
    wait_windows(2);
    mc_pressure = 2'd0;
    tick(10);
    // Issued and useful at 1,023 raise the lookahead, as would 1,024 and 1,031 unsaturated.
    expect_reg(REG_SAMPLES, 32'd2, "SAMPLES after two windows");
    expect_reg(REG_LOOKAHEAD_LO, 32'h8888_8886, "lookaheads after the saturated window");
    reg_read(REG_STREAM_COUNT, data);
    wait_quiet();
  endtask

  // SAMPLER
  // The lookaheads that a write sets and that the sample after it moves, over several windows
  task automatic test_fb_sample();
    logic [31:0] data;
    logic [31:0] before_low;
    logic [31:0] before_high;
    longint start;
    longint first;
    int delay;
    int written_seen;
    int moved_seen;

    // Cycle at whose end a write of LOOKAHEAD_LO takes effect, counted from the clk cycle before the
    // write's first AXI cycle. Stream 0 at lookahead 1 holds one request and has one more pending. The
    // background choice takes the pending slot in the first cycle with the new value, and its request is
    // on the port two cycles later.
    reg_write(REG_CTRL, 32'h5);
    set_all_lookaheads(8);
    la_set[0] = 1;
    write_lookaheads();
    l2_latency_min = 6;
    l2_latency_max = 6;
    l2_hold = 1'b1;
    prime(16'h6101, 42'h180_0000_0000);
    train_now(42'h180_0000_0003, 16'h6101);
    train_now(42'h180_0000_0004, 16'h6101);
    tick(20);
    if (outstanding_of(0) != 1)
      fail($sformatf("stream 0 at lookahead 1 has %0d requests outstanding", outstanding_of(0)));
    axi_cycle();
    start = cycle;
    la_set[0] = 2;
    fork
      write_lookaheads();
      begin
        first = -1;
        while (first < 0 && cycle < start + 200) begin
          @(negedge clk);
          settle();
          if (l2_req_valid && l2_req_line == 42'h180_0000_0005)
            first = cycle;
        end
      end
    join
    delay = int'(first - 3 - start);
    note($sformatf("a write of LOOKAHEAD_LO takes effect at the end of cycle %0d after its start", delay));
    if (first < 0 || delay < 4)
      fail("the pending request of stream 0 did not go once its lookahead was raised");
    l2_hold = 1'b0;
    release_held(2);
    wait_quiet();
    la_set[0] = 8;
    write_lookaheads();

    // Six streams: always used, mostly unused, used a third with every line reported, used 60% with every
    // line reported and starting at 5, and two that are used and start low
    l2_latency_min = 6;
    l2_latency_max = 16;
    l2_random_order = 1'b1;
    core_reset(8);
    feedback_traffic(42'h184_0000_0000, 6);
    fate_defaults();
    fate_use_percent[1] = 10;
    fate_use_percent[2] = 35;
    fate_use_percent[3] = 60;
    fate_evict_percent[2] = 100;
    fate_evict_used_percent[2] = 100;
    fate_evict_percent[3] = 100;
    fate_evict_used_percent[3] = 100;
    fate_on = 1'b1;
    la_set = '{default: 8};
    la_set[1] = 2;
    la_set[3] = 5;
    la_set[4] = 6;
    la_set[5] = 4;
    write_lookaheads();
    traffic_on = 1'b1;
    for (int window = 1; window <= 4; window++) begin
      if (window == 3)
        fate_use_percent[5] = 10;
      if (window == 2) begin
        // A seventh stream takes 10 requests in the window, too few to judge, and uses none.
        fate_use_percent[6] = 0;
        traffic_train_percent = 0;
        tick(4);
        prime(16'h6201, 42'h18F_0000_0000);
        for (int step = 0; step < 10; step++)
          train_now(42'h18F_0000_0003 + 42'(step), 16'h6201);
        traffic_train_percent = 100;
      end
      wait_windows(window);
      tick(10);
      reg_read(REG_LOOKAHEAD_LO, data);
      reg_read(REG_SAMPLES, data);
      for (int s = 0; s < 6; s++)
        reg_read(REG_STREAM_COUNT + 12'(4 * s), data);
    end

    // With adapt_en clear the windows close and the counts restart, but no lookahead moves, and software
    // sets the lookaheads.
    reg_write(REG_FB_CTRL, 32'hD);
    reg_read(REG_LOOKAHEAD_LO, before_low);
    reg_read(REG_LOOKAHEAD_HI, before_high);
    wait_windows(5);
    tick(10);
    expect_reg(REG_LOOKAHEAD_LO, before_low, "LOOKAHEAD_LO after a window with adapt_en clear");
    expect_reg(REG_LOOKAHEAD_HI, before_high, "LOOKAHEAD_HI after a window with adapt_en clear");
    expect_reg(REG_SAMPLES, 32'd5, "SAMPLES after a window with adapt_en clear");
    reg_write(REG_LOOKAHEAD_HI, 32'h0000_2357);
    reg_write(REG_LOOKAHEAD_LO, 32'h3871_2645);
    wait_windows(6);
    tick(10);
    expect_reg(REG_LOOKAHEAD_LO, 32'h3871_2645, "LOOKAHEAD_LO set by software with adapt_en clear");
    expect_reg(REG_LOOKAHEAD_HI, 32'h0000_2357, "LOOKAHEAD_HI set by software with adapt_en clear");
    reg_write(REG_FB_CTRL, 32'hF);

    // A write and a sample near one cycle. Stream 0, always used, moves up and stream 1, mostly unused,
    // moves down. The write sets both in byte 0, and stream 2 in byte 1 takes the sample's move alone.
    written_seen = 0;
    moved_seen = 0;
    for (int offset = -2; offset <= 1; offset++) begin
      logic [31:0] low;
      int stream0;
      int stream1;
      la_set = '{default: 8};
      la_set[0] = 3;
      la_set[1] = 6;
      la_set[2] = 7;
      write_lookaheads();
      l2_hold_at_window = 1023;
      wait_window_held();
      tick(20);
      axi_cycle();
      start = cycle;
      fork
        reg_write(REG_LOOKAHEAD_LO, 32'h8888_8855, 4'b0001);
        begin
          // Released at the end of cycle x, the closing handshake is in x + 1 and the sample at the end
          // of x + 3.
          while (cycle < start + longint'(delay + offset) - 3)
            tick();
          l2_hold_at_window = -1;
        end
      join
      wait_windows(7 + offset + 2);
      tick(10);
      reg_read(REG_LOOKAHEAD_LO, low);
      stream0 = int'(low[3:0]);
      stream1 = int'(low[7:4]);
      if (!((stream0 == 5 && stream1 == 5) || (stream0 == 6 && stream1 == 4)))
        fail($sformatf("lookaheads of streams 0 and 1 are %0d and %0d after a write of 5 and 5 and a sample %0d cycles from it, expected 5 and 5 or 6 and 4",
                       stream0, stream1, offset));
      if (offset <= 0 && !(stream0 == 5 && stream1 == 5))
        fail($sformatf("a sample %0d cycles from a write of LOOKAHEAD_LO left %0d and %0d, not the written 5 and 5", offset,
                       stream0, stream1));
      if (stream0 == 5)
        written_seen++;
      else
        moved_seen++;
      if (int'(low[11:8]) != 6)
        fail($sformatf("lookahead of stream 2 is %0d after a sample that moved it down from 7", low[11:8]));
    end
    require(written_seen > 0 && moved_seen > 0, "a write just after a sample and a sample just after a write");
    traffic_on = 1'b0;
    while (unused_lines.size() > 0 || evict_queue.size() > 0)
      tick();
    fate_on = 1'b0;
    wait_quiet();
  endtask

  // THROTTLE
  real throttle_interval [4];

  task automatic test_fb_throttle();
    int levels [12] = '{1, 2, 3, 0, 2, 1, 3, 1, 0, 2, 0, 1};
    logic [31:0] data;
    l2_latency_min = 4;
    l2_latency_max = 8;
    l2_random_order = 1'b1;
    feedback_traffic(42'h190_0000_0000, 6);
    throttle_interval = '{default: 0.0};
    traffic_on = 1'b1;
    tick(200);
    foreach (levels[n]) begin
      longint start;
      longint taken;
      real figure;
      mc_pressure = 2'(levels[n]);
      start = cycle;
      taken = l2_requests_taken;
      tick(levels[n] == 2 ? 500 : 200);
      reg_read(REG_FB_STATUS, data);
      figure = interval(issue_cycles, start + 20, cycle);
      if (levels[n] == 3 && l2_requests_taken > taken + 2)
        fail($sformatf("%0d requests taken at pressure level 3", l2_requests_taken - taken));
      if (levels[n] == 1 || levels[n] == 2) begin
        if (throttle_interval[levels[n]] == 0.0)
          throttle_interval[levels[n]] = figure;
        if (figure > (levels[n] == 1 ? 4.2 : 16.5))
          fail($sformatf("issue interval %0.3f at pressure level %0d with slots pending, the throttle allows %0d",
                         figure, levels[n], levels[n] == 1 ? 4 : 16));
      end
    end
    $display("FIGURE throttle_interval_1 %0.3f", throttle_interval[1]);
    $display("FIGURE throttle_interval_2 %0.3f", throttle_interval[2]);

    // Levels that change every few cycles, each take judged on the level of its own cycle
    pressure_period = 8;
    pressure_weights = '{40, 30, 20, 10};
    tick(2000);
    pressure_period = 1;
    tick(600);
    pressure_period = 0;

    // throttle_en clear: level 3 is ignored
    mc_pressure = 2'd3;
    reg_write(REG_FB_CTRL, 32'h7);
    begin
      longint taken;
      taken = l2_requests_taken;
      tick(300);
      if (l2_requests_taken < taken + 60)
        fail($sformatf("%0d requests in 300 cycles at level 3 with throttle_en clear", l2_requests_taken - taken));
    end
    reg_write(REG_FB_CTRL, 32'hF);
    mc_pressure = 2'd0;
    tick(50);

    // A request on the port when the level goes to 3 stays there until it is taken.
    for (int n = 0; n < 4; n++) begin
      longint taken;
      l2_ready_force = 0;
      tick();
      settle();
      while (!l2_req_valid) begin
        @(negedge clk);
        settle();
      end
      tick(n);
      mc_pressure = 2'd3;
      tick(20);
      taken = l2_requests_taken;
      l2_ready_force = -1;
      tick(3);
      if (l2_requests_taken != taken + 1)
        fail("a request waiting on the port was not taken once l2_req_ready rose at pressure level 3");
      tick(20);
      mc_pressure = 2'd0;
      tick(40);
    end
    traffic_on = 1'b0;
    wait_quiet();
  endtask

  // WORK IN FLIGHT
  task automatic test_fb_inflight();
    logic [41:0] lines [$];
    logic [41:0] pending [$];
    longint taken;
    longint fills;
    longint deliveries;
    bit hit0;
    bit hit1;
    int stream;
    bit streams_seen [STREAMS];
    int ranked;
    longint first;
    int below;
    int above;

    full_stream_cases();

    // Every slot of every stream counts. At lookahead 7 a stream holds seven requests and its eighth
    // candidate waits. Once its first line is filled and used, the eighth goes and a ninth candidate
    // waits in the freed slot 0 behind slots 1 to 7.
    reg_write(REG_CTRL, 32'h5);
    reg_write(REG_FB_CTRL, 32'hD);
    l2_latency_min = 8;
    l2_latency_max = 8;
    set_all_lookaheads(7);
    streams_seen = '{default: 1'b0};
    for (int round = 0; round < STREAMS; round++) begin
      logic [41:0] start;
      logic [15:0] pc;
      int id;
      start = 42'h1A6_0000_0000 + 42'(round) * 42'h1_0000;
      pc = 16'(16'h7501 + round);
      l2_hold = 1'b1;
      prime(pc, start);
      for (int step = 0; step < 8; step++)
        train_now(start + 42'(3 + step), pc);
      tick(20);
      id = l2_id_of(start + 42'd4);
      stream = id < 0 ? 0 : int'(l2_stream[id]);
      streams_seen[stream] = 1'b1;
      if (outstanding_of(stream) != 7)
        fail($sformatf("stream %0d at lookahead 7 has %0d requests outstanding with 8 candidates", stream,
                       outstanding_of(stream)));
      l2_release(id, cycle + 2);
      wait_filled(start + 42'd4);
      lookup_expect(1'b1, start + 42'd4, 1'b0, '0, hit0, hit1);
      if (!hit0)
        fail($sformatf("filled line %h answered miss", start + 42'd4));
      tick(20);
      if (outstanding_of(stream) != 7)
        fail($sformatf("stream %0d at lookahead 7 has %0d requests outstanding once its first line was used",
                       stream, outstanding_of(stream)));
      train_now(start + 42'd11, pc);
      tick(20);
      if (outstanding_of(stream) != 7)
        fail($sformatf("stream %0d at lookahead 7 took its ninth request with slots 1 to 7 requested", stream));
      l2_hold = 1'b0;
      release_held(2);
      wait_quiet();
      for (int step = 4; step <= 12; step++)
        forget_filled(start + 42'(step));
    end
    foreach (streams_seen[s])
      require(streams_seen[s], $sformatf("stream %0d at lookahead 7 with all its slots in use", s));
    set_all_lookaheads(8);
    core_reset(8);
    reg_write(REG_CTRL, 32'h5);
    reg_write(REG_FB_CTRL, 32'hD);

    // Level 3 with the hit queue full, fills returning, invalidations and slots pending
    l2_latency_min = 8;
    l2_latency_max = 8;
    build_ready_lines(42'h1A0_0000_0000, 4, lines);
    l2_hold = 1'b1;
    prime(16'h7101, 42'h1A1_0000_0000);
    for (int step = 0; step < 4; step++)
      train_now(42'h1A1_0000_0003 + 42'(step), 16'h7101);
    tick(20);
    mc_pressure = 2'd3;
    tick(4);
    taken = l2_requests_taken;
    fills = l2_fills_done;
    deliveries = delivery_cycles.size();
    for (int step = 4; step < 7; step++) begin
      train_now(42'h1A1_0000_0003 + 42'(step), 16'h7101);
      pending.push_back(42'h1A1_0000_0004 + 42'(step));
    end
    for (int n = 0; n < 12; n++)
      lookup_hold(1'b1, lines[2 * n], 1'b1, lines[2 * n + 1]);
    lookup_release();
    l2_hold = 1'b0;
    release_held(4);
    invalidate(lines[24]);
    invalidate(pending[0]);
    tick(60);
    for (int n = 0; n < 4; n++) begin
      lookup_expect(1'b1, 42'h1A1_0000_0004 + 42'(n), 1'b0, '0, hit0, hit1);
      if (!hit0)
        fail($sformatf("line %h filled at pressure level 3 answered miss", 42'h1A1_0000_0004 + 42'(n)));
    end
    for (int n = 0; n < 24; n++)
      lookup(1'b1, lines[n], 1'b0, '0);
    tick(60);
    if (l2_requests_taken != taken)
      fail($sformatf("%0d requests taken at pressure level 3", l2_requests_taken - taken));
    require(l2_fills_done >= fills + 4, "fills taken at pressure level 3");
    require(delivery_cycles.size() >= deliveries + 20, "deliveries at pressure level 3");
    require(cov_credit_miss > 0, "lookups refused for want of a credit at pressure level 3");
    mc_pressure = 2'd0;
    wait_quiet();
    foreach (lines[n])
      forget_filled(lines[n]);

    // A lookahead lowered below the requests in flight: nothing is cancelled, and the stream waits
    // until its count is below the new value.
    l2_hold = 1'b1;
    prime(16'h7201, 42'h1A2_0000_0000);
    for (int step = 0; step < 5; step++)
      train_now(42'h1A2_0000_0003 + 42'(step), 16'h7201);
    tick(12);
    l2_ready_force = 0;
    train_now(42'h1A2_0000_0008, 16'h7201);
    tick(10);
    stream = int'(l2_req_stream);
    if (!l2_req_valid || outstanding_of(stream) != 5)
      fail("the sixth request of the stream does not wait on the port");
    la_set = '{default: 8};
    la_set[stream] = 3;
    write_lookaheads();
    tick(10);
    l2_ready_force = -1;
    for (int step = 6; step < 8; step++)
      train_now(42'h1A2_0000_0003 + 42'(step), 16'h7201);
    tick(30);
    if (outstanding_of(stream) != 6)
      fail($sformatf("stream %0d has %0d requests outstanding after its lookahead fell to 3, expected the 6 it had", stream,
                     outstanding_of(stream)));
    l2_hold = 1'b0;
    release_held(40);
    wait_quiet();

    // Lookahead 1 with ready lines that are never looked up: the stream still issues as its fills return.
    set_all_lookaheads(1);
    taken = l2_requests_taken;
    lines.delete();
    prime(16'h7301, 42'h1A3_0000_0000);
    for (int step = 0; step < 8; step++) begin
      train_now(42'h1A3_0000_0003 + 42'(step), 16'h7301);
      lines.push_back(42'h1A3_0000_0004 + 42'(step));
    end
    tick(300);
    if (l2_requests_taken != taken + 8)
      fail($sformatf("%0d of 8 lines requested at lookahead 1 with the earlier lines left ready", l2_requests_taken - taken));
    wait_quiet();
    foreach (lines[n])
      forget_filled(lines[n]);

    // Fields written as 0 read 1. A full stream at lookahead 1 is reallocated as at lookahead 8.
    reg_write(REG_LOOKAHEAD_LO, 32'h0);
    reg_write(REG_LOOKAHEAD_HI, 32'h0);
    expect_reg(REG_LOOKAHEAD_LO, 32'h1111_1111, "lookaheads written as 0");
    expect_reg(REG_LOOKAHEAD_HI, 32'h0000_1111, "lookaheads written as 0");
    full_stream_case(42'h1A3_8000_0300, 30, 1'b1);

    // limit_en clear: lookahead 1 limits nothing. Set again, the stream waits, and a raised lookahead lets
    // its pending slots go.
    reg_write(REG_FB_CTRL, 32'hC);
    l2_hold = 1'b1;
    prime(16'h7401, 42'h1A4_0000_0000);
    for (int step = 0; step < 5; step++)
      train_now(42'h1A4_0000_0003 + 42'(step), 16'h7401);
    tick(20);
    stream = int'(l2_stream[l2_id_of(42'h1A4_0000_0004)]);
    if (outstanding_of(stream) != 5)
      fail($sformatf("stream %0d has %0d requests outstanding at lookahead 1 with limit_en clear, expected 5", stream,
                     outstanding_of(stream)));
    reg_write(REG_FB_CTRL, 32'hD);
    for (int step = 5; step < 8; step++)
      train_now(42'h1A4_0000_0003 + 42'(step), 16'h7401);
    tick(30);
    if (outstanding_of(stream) != 5)
      fail($sformatf("stream %0d took a request over its lookahead with limit_en set", stream));
    la_set[stream] = 8;
    write_lookaheads();
    tick(30);
    if (outstanding_of(stream) != 8)
      fail($sformatf("stream %0d has %0d requests outstanding after its lookahead rose to 8, expected 8", stream,
                     outstanding_of(stream)));
    l2_hold = 1'b0;
    release_held(3);
    wait_quiet();
    set_all_lookaheads(8);

    // A stream at its lookahead that ranks first in the background choice is left out of it, also in the
    // cycle of a take. The throttle holds issue while two streams collect six pending slots each. The
    // later one (counter 4, the other 3) gets lookahead 2, takes its two requests and stops, and the six
    // of the other stream then go out in six consecutive cycles with l2_req_ready high.
    l2_hold = 1'b1;
    mc_pressure = 2'd3;
    tick(4);
    prime(16'h7601, 42'h1A5_0000_0000);
    for (int step = 0; step < 6; step++)
      train_now(42'h1A5_0000_0003 + 42'(step), 16'h7601);
    prime(16'h7602, 42'h1A5_8000_0000);
    for (int step = 0; step < 6; step++)
      train_now(42'h1A5_8000_0003 + 42'(step), 16'h7602);
    tick(LAG + 20);
    stream = -1;
    ranked = -1;
    for (int s = 0; s < STREAMS; s++) begin
      if (stream_holds(s, 42'h1A5_0000_0004))
        stream = s;
      if (stream_holds(s, 42'h1A5_8000_0004))
        ranked = s;
    end
    if (stream < 0 || ranked < 0 || ranked == stream)
      fail("the two streams of the lookahead choice case were not allocated");
    la_set = '{default: 8};
    if (ranked >= 0)
      la_set[ranked] = 2;
    write_lookaheads();
    tick(4);
    request_log.delete();
    log_requests = 1'b1;
    mc_pressure = 2'd0;
    tick(40);
    log_requests = 1'b0;
    first = -1;
    below = 0;
    above = 0;
    foreach (request_log[n]) begin
      if (request_log[n].stream == ranked)
        above++;
      if (request_log[n].stream != stream)
        continue;
      if (first < 0)
        first = request_log[n].cycle;
      else if (request_log[n].cycle != first + below)
        fail($sformatf("request %0d of stream %0d first on the port in cycle %0d, %0d cycles after its first; stream %0d above it at its lookahead of 2",
                       below, stream, request_log[n].cycle, request_log[n].cycle - first, ranked));
      below++;
    end
    if (above != 2 || below != 6)
      fail($sformatf("%0d requests of stream %0d at lookahead 2 and %0d of stream %0d at lookahead 8, expected 2 and 6",
                     above, ranked, below, stream));
    l2_hold = 1'b0;
    release_held(3);
    wait_quiet();
    for (int step = 4; step < 10; step++) begin
      forget_filled(42'h1A5_0000_0000 + 42'(step));
      forget_filled(42'h1A5_8000_0000 + 42'(step));
    end
    set_all_lookaheads(8);
    reg_write(REG_FB_CTRL, 32'hF);

    // Lookups, so that the latency figure is measured
    traffic_region = 42'h1A8_0000_0000;
    traffic_setup(3, 1);
    traffic_lookup_percent = 100;
    traffic_on = 1'b1;
    tick(400);
    traffic_on = 1'b0;
    wait_quiet();
  endtask

  // EVICTIONS FOR A REALLOCATED STREAM
  // Stream 0 issues lines that are never used and all reported, then eleven new ranges go to streams 1 to
  // 11, and a twelfth takes stream 0 again, whose counts and lookahead stay. Its new lines are used 60%,
  // and the reports of its old lines go on.
  task automatic test_fb_realloc();
    logic [31:0] data;
    l2_latency_min = 6;
    l2_latency_max = 12;
    feedback_traffic(42'h1B0_0000_0000, 1);
    fate_defaults();
    fate_use_percent[0] = 0;
    fate_evict_percent[0] = 0;
    fate_on = 1'b1;
    la_set = '{default: 8};
    la_set[0] = 6;
    write_lookaheads();
    traffic_on = 1'b1;
    while (l2_requests_taken < 60)
      tick();
    traffic_on = 1'b0;
    while (unused_lines.size() > 0)
      tick();
    wait_quiet();
    for (int s = 1; s < STREAMS; s++)
      train_stream_once(42'h1B1_0000_0000 + 42'(s) * 42'h1_0000, 16'(16'h8100 + s));
    wait_quiet();
    reg_read(REG_STREAM_COUNT, data);

    traffic_region = 42'h1BC_0000_0000;
    traffic_setup(1, 1);
    fate_use_percent[0] = 60;
    for (int n = 0; n < 700; n++)
      evict_later(0, cycle + 40 + 2 * n);
    traffic_on = 1'b1;
    tick(200);
    reg_read(REG_LOOKAHEAD_LO, data);
    reg_read(REG_STREAM_COUNT, data);
    wait_windows(1);
    tick(10);
    reg_read(REG_LOOKAHEAD_LO, data);

    // Used a third, the new stream is lowered by one a sample on the old reports.
    fate_use_percent[0] = 35;
    for (int n = 0; n < 1000; n++)
      evict_later(0, cycle + 3 * n);
    wait_windows(2);
    tick(10);
    reg_read(REG_LOOKAHEAD_LO, data);
    traffic_on = 1'b0;
    evict_queue.delete();
    while (unused_lines.size() > 0)
      tick();
    fate_on = 1'b0;
    wait_quiet();
  endtask

  task automatic train_stream_once(input logic [41:0] start, input logic [15:0] pc);
    prime(pc, start);
    train_now(start + 42'd3, pc);
  endtask

  // SAMPLER AND THROTTLE ACROSS RESETS
  task automatic test_fb_reset();
    logic [31:0] data;
    longint release_at;

    // A core reset in each cycle around a window's close
    for (int offset = -1; offset <= 3; offset++) begin
      core_reset(8);
      reg_write(REG_FB_CTRL, 32'hB);
      l2_latency_min = 6;
      l2_latency_max = 10;
      feedback_traffic(42'h1C0_0000_0000 + 42'(offset + 1) * 42'h10_0000, 3);
      fate_defaults();
      fate_use_percent[0] = 10;
      fate_on = 1'b1;
      la_set = '{default: 8};
      la_set[1] = 5;
      write_lookaheads();
      l2_hold_at_window = 1023;
      traffic_on = 1'b1;
      wait_window_held();
      traffic_train_percent = 0;
      tick(40);
      // Released at the end of cycle x, the window closes in x + 1; rst_n is first sampled low in
      // x + offset.
      release_at = cycle;
      fork
        begin
          l2_hold_at_window = -1;
        end
        begin
          tick(offset + 1);
          rst_n = 1'b0;
          traffic_on = 1'b0;
          tick(8);
          rst_n = 1'b1;
        end
      join
      fate_on = 1'b0;
      unused_lines.delete();
      filled_lines.delete();
      wait_sweep_end();
      expect_reg(REG_LOOKAHEAD_LO, 32'h8888_8888, "LOOKAHEAD_LO after a core reset at a window's close");
      expect_reg(REG_LOOKAHEAD_HI, 32'h0000_8888, "LOOKAHEAD_HI after a core reset at a window's close");
      expect_reg(REG_SAMPLES, 32'h0, "SAMPLES after a core reset at a window's close");
      expect_reg(REG_FB_CTRL, 32'hF, "FB_CTRL after a core reset");
      expect_reg(REG_FB_STATUS, 32'h0, "FB_STATUS after a core reset");
      for (int s = 0; s < STREAMS; s++)
        expect_reg(REG_STREAM_COUNT + 12'(4 * s), 32'h0, "stream counts after a core reset");
      // The first window after the reset starts empty.
      prime(16'h9101, 42'h1C8_0000_0000);
      for (int step = 0; step < 5; step++)
        train_now(42'h1C8_0000_0003 + 42'(step), 16'h9101);
      wait_quiet();
      expect_reg(REG_FB_STATUS, 32'd5, "FB_STATUS after five requests in the first window after a core reset");
    end

    // Evictions while rst_n is low are not counted, one in the first cycle with rst_n high is.
    @(negedge clk);
    rst_n = 1'b0;
    for (int n = 1; n < 8; n++)
      evict_later(2, cycle + n);
    evict_later(3, cycle + 8);
    evict_later(4, cycle + 9);
    tick(8);
    rst_n = 1'b1;
    wait_sweep_end();
    expect_reg(REG_STREAM_COUNT + 12'h008, 32'h0, "stream 2 after reports while rst_n was low");
    expect_reg(REG_STREAM_COUNT + 12'h00C, 32'h0010_0000, "stream 3 after a report in the first cycle with rst_n high");
    expect_reg(REG_STREAM_COUNT + 12'h010, 32'h0010_0000, "stream 4 after a report in the second cycle with rst_n high");

    // Level 3 through a core reset: no request until the level falls, and the first one after the reset
    // is judged on the level alone.
    for (int level = 2; level <= 3; level++) begin
      mc_pressure = 2'd3;
      core_reset(8);
      prime(16'h9201, 42'h1C9_0000_0000 + 42'(level) * 42'h1_0000);
      for (int step = 0; step < 3; step++)
        train_now(42'h1C9_0000_0003 + 42'(level) * 42'h1_0000 + 42'(step), 16'h9201);
      tick(40);
      if (l2_requests_taken > 0 && l2_last_request > sweep_end)
        fail("a request went at pressure level 3 after a core reset");
      mc_pressure = 2'(level == 2 ? 2 : 1);
      tick(80);
      mc_pressure = 2'd0;
      wait_quiet();
    end
    mc_pressure = 2'd2;
    core_reset(8);
    prime(16'h9301, 42'h1CA_0000_0000);
    train_now(42'h1CA_0000_0003, 16'h9301);
    wait_quiet();
    mc_pressure = 2'd0;

    // An AXI reset alone keeps every register of the final drop.
    reg_write(REG_FB_CTRL, 32'hD);
    reg_write(REG_LOOKAHEAD_LO, 32'h1234_5678);
    reg_write(REG_LOOKAHEAD_HI, 32'h0000_8765);
    reg_write(REG_SAMPLES, 32'd77);
    evict_later(5, cycle);
    evict_later(5, cycle + 1);
    tick(10);
    axi_reset(4);
    tick(10);
    expect_reg(REG_FB_CTRL, 32'hD, "FB_CTRL after an AXI reset");
    expect_reg(REG_LOOKAHEAD_LO, 32'h1234_5678, "LOOKAHEAD_LO after an AXI reset");
    expect_reg(REG_LOOKAHEAD_HI, 32'h0000_8765, "LOOKAHEAD_HI after an AXI reset");
    expect_reg(REG_SAMPLES, 32'd77, "SAMPLES after an AXI reset");
    expect_reg(REG_STREAM_COUNT + 12'h014, 32'h0020_0000, "stream 5 after an AXI reset");

    // Some traffic, so that the latency figures are measured
    reg_write(REG_FB_CTRL, 32'hF);
    set_all_lookaheads(8);
    traffic_region = 42'h1CC_0000_0000;
    traffic_setup(3, 1);
    traffic_lookup_percent = 100;
    traffic_on = 1'b1;
    tick(400);
    traffic_on = 1'b0;
    wait_quiet();
  endtask

  // REGISTERS
  task automatic test_fb_regs();
    logic [31:0] data;
    logic [1:0] resp;
    bit aborted;
    logic [11:0] unmapped [9] = '{12'h03C, 12'h048, 12'h04C, 12'h0FC, 12'h130, 12'h134, 12'h200, 12'hFFC, 12'h032};

    expect_reg(REG_FB_CTRL, 32'hF, "FB_CTRL at reset");
    expect_reg(REG_FB_STATUS, 32'h0, "FB_STATUS at reset");
    expect_reg(REG_SAMPLES, 32'h0, "SAMPLES at reset");
    expect_reg(REG_LOOKAHEAD_LO, 32'h8888_8888, "LOOKAHEAD_LO at reset");
    expect_reg(REG_LOOKAHEAD_HI, 32'h0000_8888, "LOOKAHEAD_HI at reset");
    for (int s = 0; s < STREAMS; s++)
      expect_reg(REG_STREAM_COUNT + 12'(4 * s), 32'h0, "STREAM_COUNT at reset");

    // Fields, unnamed bits and byte strobes
    reg_write(REG_FB_CTRL, 32'hFFFF_FFF5);
    expect_reg(REG_FB_CTRL, 32'h5, "FB_CTRL after a write of FFFFFFF5");
    reg_write(REG_FB_CTRL, 32'h0000_000A, 4'b1110);
    expect_reg(REG_FB_CTRL, 32'h5, "FB_CTRL after a write without byte 0");
    reg_write(REG_FB_CTRL, 32'h0000_000A, 4'b0001);
    expect_reg(REG_FB_CTRL, 32'hA, "FB_CTRL after a write of byte 0");
    reg_write(REG_FB_CTRL, 32'hF);
    reg_write(REG_LOOKAHEAD_LO, 32'h0000_0000);
    expect_reg(REG_LOOKAHEAD_LO, 32'h1111_1111, "LOOKAHEAD_LO after a write of 0");
    reg_write(REG_LOOKAHEAD_LO, 32'hFEDC_BA98);
    expect_reg(REG_LOOKAHEAD_LO, 32'h8888_8888, "LOOKAHEAD_LO after a write of 9 to 15");
    reg_write(REG_LOOKAHEAD_LO, 32'h7654_3210);
    expect_reg(REG_LOOKAHEAD_LO, 32'h7654_3211, "LOOKAHEAD_LO after a write of 0 to 7");
    reg_write(REG_LOOKAHEAD_LO, 32'h2222_2222, 4'b0100);
    expect_reg(REG_LOOKAHEAD_LO, 32'h7622_3211, "LOOKAHEAD_LO after a write of byte 2");
    reg_write(REG_LOOKAHEAD_HI, 32'hFFFF_0F31);
    expect_reg(REG_LOOKAHEAD_HI, 32'h0000_1831, "LOOKAHEAD_HI after a write of FFFF0F31");
    reg_write(REG_LOOKAHEAD_HI, 32'h0000_5600, 4'b0010);
    expect_reg(REG_LOOKAHEAD_HI, 32'h0000_5631, "LOOKAHEAD_HI after a write of byte 1");
    reg_write(REG_SAMPLES, 32'hDEAD_BEEF);
    expect_reg(REG_SAMPLES, 32'hDEAD_BEEF, "SAMPLES after a write");
    reg_write(REG_SAMPLES, 32'h0000_0012, 4'b0001);
    expect_reg(REG_SAMPLES, 32'hDEAD_BE12, "SAMPLES after a write of byte 0");
    reg_write(REG_SAMPLES, 32'h0);
    set_all_lookaheads(8);

    // Read-only registers keep their values.
    axi_write(REG_FB_STATUS, 32'hFFFF_FFFF, 4'hF, resp, aborted);
    expect_reg(REG_FB_STATUS, 32'h0, "FB_STATUS after a write");
    for (int s = 0; s < STREAMS; s += 5) begin
      axi_write(REG_STREAM_COUNT + 12'(4 * s), 32'h1234_5678, 4'hF, resp, aborted);
      expect_reg(REG_STREAM_COUNT + 12'(4 * s), 32'h0, "STREAM_COUNT after a write");
    end

    // Offsets outside the map
    foreach (unmapped[n]) begin
      axi_read(unmapped[n], data, resp, aborted);
      if (resp != RESP_SLVERR || data != 0)
        fail($sformatf("read of %h gave %h with response %0d, expected 0 and SLVERR", unmapped[n], data, resp));
      axi_write(unmapped[n], 32'hFFFF_FFFF, 4'hF, resp, aborted);
      if (resp != RESP_SLVERR)
        fail($sformatf("write to %h answered %0d, expected SLVERR", unmapped[n], resp));
    end

    // Error injection still counts in the final revision: one corrected line and one uncorrectable.
    for (int kind = 1; kind <= 2; kind++) begin
      logic [41:0] line;
      bit hit0;
      bit hit1;
      line = 42'h1D8_0000_0004 + 42'(kind) * 42'h1_0000;
      reg_write(REG_ERR_INJECT, 32'(kind));
      prime(16'(16'hA100 + kind), line - 42'd4);
      train_now(line - 42'd1, 16'(16'hA100 + kind));
      wait_filled(line);
      forget_filled(line);
      lookup_expect(1'b1, line, 1'b0, '0, hit0, hit1);
      if (!hit0)
        fail($sformatf("filled line %h answered miss", line));
      wait_quiet();
    end
    expect_reg(REG_ECC_CORRECTED, 32'd1, "ECC_CORRECTED after one corrected line");
    expect_reg(REG_ECC_UNCORRECTABLE, 32'd1, "ECC_UNCORRECTABLE after one uncorrectable line");

    // Pressure as registered
    for (int level = 0; level < 4; level++) begin
      mc_pressure = 2'(level);
      tick(4);
      expect_reg(REG_FB_STATUS, {14'h0, 2'(level), 16'h2}, "FB_STATUS with the pressure held, after two requests");
    end
    mc_pressure = 2'd0;

    // Traffic with the enables changed as it runs; the bench's reference judges each count and read.
    l2_latency_min = 5;
    l2_latency_max = 15;
    l2_random_order = 1'b1;
    feedback_traffic(42'h1D0_0000_0000, 5);
    fate_defaults();
    fate_use_percent[1] = 20;
    fate_use_percent[2] = 50;
    fate_evict_percent[1] = 100;
    fate_evict_percent[2] = 100;
    fate_on = 1'b1;
    traffic_on = 1'b1;
    for (int n = 0; n < 16; n++) begin
      logic [3:0] enables;
      enables = 4'(rnd(16));
      enables[1] = n < 8;
      reg_write(REG_FB_CTRL, {28'h0, enables});
      mc_pressure = 2'(rnd(3));
      tick(200 + rnd(200));
      reg_read(REG_FB_CTRL, data);
      reg_read(REG_LOOKAHEAD_LO, data);
      reg_read(REG_SAMPLES, data);
    end
    reg_write(REG_FB_CTRL, 32'hF);
    mc_pressure = 2'd0;
    traffic_on = 1'b0;
    while (unused_lines.size() > 0 || evict_queue.size() > 0)
      tick();
    fate_on = 1'b0;
    wait_quiet();
    require(port_windows >= 1, "a window closed in the traffic");
  endtask

  // MAIN
  // Every array of the bench is set here, because a build may start variables at random values.
  function automatic void init_bench_state();
    ob_rst = '{default: 1'b0};
    ob_lk_valid = '{default: '{default: 1'b0}};
    ob_lk_line = '{default: '{default: '0}};
    ob_rsp_valid = '{default: '{default: 1'b0}};
    ob_rsp_hit = '{default: '{default: 1'b0}};
    ob_tr_valid = '{default: 1'b0};
    ob_tr_ready = '{default: 1'b0};
    ob_tr_line = '{default: '0};
    ob_tr_pc = '{default: '0};
    ob_rq_valid = '{default: 1'b0};
    ob_rq_ready = '{default: 1'b0};
    ob_rq_id = '{default: '0};
    ob_rq_line = '{default: '0};
    ob_rq_stream = '{default: '0};
    ob_fl_valid = '{default: 1'b0};
    ob_fl_ready = '{default: 1'b0};
    ob_fl_id = '{default: '0};
    ob_fl_beat = '{default: 1'b0};
    ob_iv_valid = '{default: 1'b0};
    ob_iv_line = '{default: '0};
    ob_dv = '{default: 1'b0};
    ob_db = '{default: 1'b0};
    ob_dl = '{default: '0};
    ob_dd = '{default: '0};
    ob_de = '{default: 1'b0};
    ob_busy = '{default: 0};
    ob_freed = '{default: 0};
    l2_out = '{default: 1'b0};
    l2_line = '{default: '0};
    l2_due = '{default: 0};
    l2_hold_id = '{default: 1'b0};
    l2_release_at = '{default: -1};
    issue_pair_seen = '{default: '{default: '{default: 1'b0}}};
    // Reset counts as held only once the bench has seen it low at two edges, since a netlist starts from
    // random flop states.
    axi_reset_sampled = '{default: 1'b1};
    for (int n = 0; n < AXI_LOG; n++) begin
      axi_log[n].used = 1'b0;
      axi_log[n].checked = 1'b1;
    end
    sh_base = '{default: '0};
    sl_offset = '{default: '0};
    sl_id = '{default: 0};
    sl_alloc = '{default: 0};
    sl_miss = '{default: 0};
    miss_accept = '{default: 0};
    miss_eligible = '{default: 1'b0};
    miss_requested = '{default: 1'b0};
    live_miss_accept = '{default: 0};
    ctrl_hist_value = '{default: 3'h7};
    ctrl_hist_amb = '{default: 3'h0};
    cnt_hist_low = '{default: '{default: 0}};
    cnt_hist_high = '{default: '{default: 0}};
    busy_hist = '{default: 0};
    freed_hist = '{default: 0};
    cr_hist = '{default: 0};
    sweep_hist = '{default: 1'b1};
    stream_next = '{default: '0};
    stream_stride = '{default: 1};
    stream_pc = '{default: '0};
    chain = '{default: '0};
    stream_start = '{default: '0};
    l2_stream = '{default: '0};
    fate_use_percent = '{default: 100};
    fate_evict_percent = '{default: 0};
    fate_evict_used_percent = '{default: 0};
    ob_ev_valid = '{default: 1'b0};
    ob_ev_stream = '{default: '0};
    ob_mc = '{default: '0};
    fb_useful_low_at = '{default: '{default: 0}};
    fb_useful_high_at = '{default: '{default: 0}};
    hs_valid = '{default: 1'b0};
    hs_fbc_value = '{default: 4'hF};
    hs_fbc_amb = '{default: 4'h0};
    cov_level_takes = '{default: 0};
    cov_waiting_lookup = '{default: '{default: '{default: 0}}};
    la_set = '{default: 8};
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (longint'(seed) * 64'h9E37_79B9_7F4A_7C15);
    void'(random32());
    init_bench_state();
    shadow_start();

    // Both resets at their minimum lengths, released together: axi_rst_n low for the axi_clk edges
    // that end cycles 0, 2, 4 and 6, and rst_n low for the clk edges that end cycles 0 to 7.
    repeat (4) axi_cycle();
    axi_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_sweep_end();

    case (test_name)
      "workload": test_workload();
      "predict": test_predict();
      "ecc": test_ecc();
      "hitqueue": test_hitqueue();
      "ids": test_ids();
      "stale": test_stale();
      "inval": test_inval();
      "random": test_random();
      "latency": test_latency();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_both": test_reset_both();
      "fb_count": test_fb_count();
      "fb_sample": test_fb_sample();
      "fb_throttle": test_fb_throttle();
      "fb_inflight": test_fb_inflight();
      "fb_realloc": test_fb_realloc();
      "fb_reset": test_fb_reset();
      "fb_regs": test_fb_regs();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    test_done = 1'b1;
    finish_run();
  end
endmodule
