`timescale 1ns / 1ps

// revision of the design under test: 1 base, 2 ECO
`ifndef LPC_REVISION
`define LPC_REVISION 1
`endif

module lpc_tb;

  localparam int Revision = `LPC_REVISION;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0] dmi;
    logic [15:0] par;
  } lane_burst_t;

  // ports
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic [3:0] cap_valid = '0;
  logic [3:0] cap_first = '0;
  logic [3:0][127:0] cap_dq = '0;
  logic [3:0][15:0] cap_dmi = '0;
  logic [3:0][15:0] cap_par = '0;
  logic [3:0] ca_valid = '0;
  logic [3:0][13:0] ca_bits = '0;
  logic [47:0] ts_value = '0;
  logic xtrig_out;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  lpc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cap0_valid(cap_valid[0]),
    .cap0_first(cap_first[0]),
    .cap0_dq(cap_dq[0]),
    .cap0_dmi(cap_dmi[0]),
    .cap0_par(cap_par[0]),
    .cap1_valid(cap_valid[1]),
    .cap1_first(cap_first[1]),
    .cap1_dq(cap_dq[1]),
    .cap1_dmi(cap_dmi[1]),
    .cap1_par(cap_par[1]),
    .cap2_valid(cap_valid[2]),
    .cap2_first(cap_first[2]),
    .cap2_dq(cap_dq[2]),
    .cap2_dmi(cap_dmi[2]),
    .cap2_par(cap_par[2]),
    .cap3_valid(cap_valid[3]),
    .cap3_first(cap_first[3]),
    .cap3_dq(cap_dq[3]),
    .cap3_dmi(cap_dmi[3]),
    .cap3_par(cap_par[3]),
    .ca0_valid(ca_valid[0]),
    .ca0_bits(ca_bits[0]),
    .ca1_valid(ca_valid[1]),
    .ca1_bits(ca_bits[1]),
    .ca2_valid(ca_valid[2]),
    .ca2_bits(ca_bits[2]),
    .ca3_valid(ca_valid[3]),
    .ca3_bits(ca_bits[3]),
    .ts_value(ts_value),
    .xtrig_out(xtrig_out),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_list = "workload";
  string test_names [$];
  string test_name;
  int seed = 1;
  int errors = 0;
  int test_errors = 0;
  int checks = 0;
  real core_period = 0.9375;
  real apb_period = 5.0;
  longint test_start_ps = 0;
  real core_next_edge = 0.0;

  // $realtime is copied first, because Verilator 5 reads it as an integer inside a product
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // Time since the start of the test, from whole picoseconds so that it carries
  // no rounding error of the absolute time. The clock edges are placed by it.
  function automatic real test_time();
    return real'(now_ps() - test_start_ps) / 1000.0;
  endfunction

  function automatic void fail(string message);
    errors++;
    test_errors++;
    if (test_errors <= 40)
      $display("MISMATCH %0.3f ns cycle %0d: %s", test_time(), cyc, message);
  endfunction

  function automatic void expect_eq(string what, logic [255:0] seen, logic [255:0] expected);
    checks++;
    if (seen !== expected)
      fail($sformatf("%s: expected %h, seen %h", what, expected, seen));
  endfunction

  // clocks
  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      core_next_edge = core_next_edge + core_period / 2.0;
      #(core_next_edge - test_time());
      core_clk = ~core_clk;
    end
  end

  // the 1.3 ns offset keeps apb edges at least 50 ps from core edges
  initial begin : apb_clock
    #1.3;
    forever begin
      #(apb_period / 2.0);
      apb_clk = ~apb_clk;
    end
  end

  // 400 us for each test of a run
  initial begin : watchdog
    while (test_time() < 400000.0)
      #(400000.0 - test_time());
    $display("MISMATCH watchdog expired in %s", test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // link code
  logic [8:0] column [144];
  bit is_column [512];
  logic [143:0] check_mask [9];
  logic [8:0] unused_weight5 [66];

  function automatic void init_code();
    int j;
    int u;
    j = 0;
    u = 0;
    for (int v = 0; v < 512; v++) begin
      is_column[v] = 1'b0;
      if ($countones(9'(v)) == 3) begin
        column[j] = 9'(v);
        j++;
      end
    end
    for (int v = 0; v < 512; v++) begin
      if ($countones(9'(v)) == 5) begin
        if (j < 144) begin
          column[j] = 9'(v);
          j++;
        end else begin
          unused_weight5[u] = 9'(v);
          u++;
        end
      end
    end
    for (int i = 0; i < 9; i++) begin
      check_mask[i] = '0;
      for (int k = 0; k < 144; k++)
        check_mask[i][k] = column[k][i];
    end
    for (int k = 0; k < 144; k++)
      is_column[column[k]] = 1'b1;
  endfunction

  function automatic logic [8:0] check_of(logic [127:0] data, logic [15:0] dmi);
    logic [143:0] message;
    logic [8:0] check;
    message = {dmi, data};
    for (int i = 0; i < 9; i++)
      check[i] = ^(message & check_mask[i]);
    return check;
  endfunction

  function automatic logic [15:0] flags_of(logic [127:0] data, logic [15:0] dmi);
    logic [15:0] flags;
    for (int beat = 0; beat < 16; beat++)
      flags[beat] = $countones(data[8*beat +: 8] ^ {8{dmi[beat]}}) > 4;
    return flags;
  endfunction

  // class bits 4:0 of a lane burst
  function automatic logic [4:0] link_class(lane_burst_t burst, bit inv_check_en);
    logic [8:0] syndrome;
    logic [4:0] cls;
    syndrome = burst.par[8:0] ^ check_of(burst.data, burst.dmi);
    cls = '0;
    if (syndrome != 0) begin
      if ($countones(syndrome) == 1)
        cls[1] = 1'b1;
      else if (is_column[syndrome])
        cls[0] = 1'b1;
      else
        cls[2] = 1'b1;
    end
    cls[3] = |burst.par[15:9];
    cls[4] = inv_check_en && (flags_of(burst.data, burst.dmi) != burst.dmi);
    return cls;
  endfunction

  function automatic lane_burst_t clean_burst();
    lane_burst_t burst;
    logic [7:0] value;
    for (int beat = 0; beat < 16; beat++) begin
      value = 8'($urandom);
      if ($countones(value) > 4) begin
        burst.data[8*beat +: 8] = ~value;
        burst.dmi[beat] = 1'b1;
      end else begin
        burst.data[8*beat +: 8] = value;
        burst.dmi[beat] = 1'b0;
      end
    end
    burst.par = {7'b0, check_of(burst.data, burst.dmi)};
    return burst;
  endfunction

  function automatic lane_burst_t inject_error(lane_burst_t burst, int kind);
    int a;
    int b;
    case (kind)
      0: begin
        a = $urandom_range(127);
        burst.data[a] = !burst.data[a];
      end
      1: begin
        a = $urandom_range(8);
        burst.par[a] = !burst.par[a];
      end
      2: begin
        a = $urandom_range(143);
        b = (a + 1 + $urandom_range(141)) % 144;
        if (a < 128) burst.data[a] ^= 1'b1; else burst.dmi[a - 128] ^= 1'b1;
        if (b < 128) burst.data[b] ^= 1'b1; else burst.dmi[b - 128] ^= 1'b1;
      end
      3: begin
        a = 9 + $urandom_range(6);
        burst.par[a] = 1'b1;
      end
      4: begin
        a = $urandom_range(15);
        burst.data[8*a +: 8] = 8'hFE;
        burst.dmi[a] = 1'b0;
        burst.par[8:0] = check_of(burst.data, burst.dmi);
      end
      default: burst.par[8:0] ^= unused_weight5[$urandom_range(65)];
    endcase
    return burst;
  endfunction

  // model state, core side
  int cyc = 0;
  int rel_edges = 0;
  logic [47:0] ts_base = 48'h0000_0003_FFFF_F000;

  bit m_inv_check_en;
  logic [6:0] m_rl [4];
  logic [6:0] m_wl [4];
  bit m_pair_en [4];
  logic [7:0] m_wck_pre [4];
  logic [7:0] m_wck_idle [4];
  logic [7:0] m_ring_post [4];
  logic [7:0] m_post_count [8];
  logic [15:0] m_rb_ctrl;
  logic [31:0] m_entry [8];
  bit m_entry_known;
  int qual_entries = 32;
  logic [21:0] m_qmatch [48];
  logic [17:0] m_qaction [48];

  logic [1:0] m_sync [4];
  int m_timer [4];
  int m_idle [4];
  logic [7:0] q_due [4][16];
  logic [10:0] q_ctx [4][16];
  int q_count [4];
  int m_settle_end [4];
  logic [15:0] m_missed [4];
  bit m_overflow [4];

  bit fh_held [4];
  logic [127:0] fh_dq [4];
  logic [15:0] fh_dmi [4];
  logic [15:0] fh_par [4];
  bit fh_ctx_valid [4];
  logic [10:0] fh_ctx [4];
  bit fh_no_cmd [4];
  logic [1:0] fh_sync [4];

  logic [31:0] m_checked [8];
  logic [31:0] m_failed [8];
  int bursts_seen [8];

  int tr_wptr [8];
  bit tr_wrap [8];
  bit tr_stopped [8];
  bit tr_triggered [8];
  int tr_post_left [8];
  bit tr_follow [8];
  bit tr_stop_next [8];
  bit tr_after_unlogged [8];
  logic [255:0] tr_mem [8][256];
  logic [255:0] tr_prev [8][256];
  bit tr_known [8][256];
  bit tr_prev_known [8][256];
  int tr_wcyc [8][256];

  int rg_wptr [4];
  bit rg_wrap [4];
  bit rg_stopped [4];
  bit rg_triggered [4];
  int rg_post_left [4];
  int rg_trig_n [4];
  bit rg_open [4];
  logic [13:0] rg_slot0 [4];
  logic [33:0] rg_ts [4];
  logic [63:0] rg_mem [4][256];
  logic [63:0] rg_prev [4][256];
  bit rg_known [4][256];
  bit rg_prev_known [4][256];
  int rg_wcyc [4][256];

  bit xt_pred [16];
  bit xt_trig_at [16];
  bit xt_seen [16];
  int xt_mask_until = 1 << 30;
  int xt_latency_checked = 0;
  int trig_bursts = 0;
  bit watch_channel0 = 1'b0;
  bit watch_clean_context = 1'b0;
  int eco_written = 0;
  int eco_counted = 0;
  int eco_chained = 0;
  int eco_trigger_deferred = 0;

  // register reset values
  function automatic void model_regs_reset();
    m_inv_check_en = 1'b1;
    m_rb_ctrl = '0;
    for (int k = 0; k < 8; k++) m_entry[k] = '0;
    m_entry_known = 1'b1;
    for (int c = 0; c < 4; c++) begin
      m_rl[c] = '0;
      m_wl[c] = '0;
      m_pair_en[c] = 1'b0;
      m_wck_pre[c] = 8'h02;
      m_wck_idle[c] = 8'h40;
      m_ring_post[c] = '0;
    end
    for (int l = 0; l < 8; l++) m_post_count[l] = '0;
    for (int e = 0; e < 48; e++) begin
      m_qmatch[e] = '0;
      m_qaction[e] = '0;
    end
  endfunction

  // entries written shortly before a reset may or may not reach the macro
  function automatic void model_core_reset();
    model_regs_reset();
    for (int c = 0; c < 4; c++) begin
      m_sync[c] = 2'd0;
      m_timer[c] = 0;
      m_idle[c] = int'(m_wck_idle[c]) + int'(m_wck_pre[c]) + 1;
      q_count[c] = 0;
      m_settle_end[c] = 0;
      m_missed[c] = '0;
      m_overflow[c] = 1'b0;
      fh_held[c] = 1'b0;
      rg_wptr[c] = 0;
      rg_wrap[c] = 1'b0;
      rg_stopped[c] = 1'b0;
      rg_triggered[c] = 1'b0;
      rg_post_left[c] = 0;
      rg_open[c] = 1'b0;
      for (int a = 0; a < 256; a++)
        if (rg_wcyc[c][a] > cyc - 12) begin
          rg_known[c][a] = 1'b0;
          rg_prev_known[c][a] = 1'b0;
        end
    end
    for (int l = 0; l < 8; l++) begin
      m_checked[l] = '0;
      m_failed[l] = '0;
      tr_wptr[l] = 0;
      tr_wrap[l] = 1'b0;
      tr_stopped[l] = 1'b0;
      tr_triggered[l] = 1'b0;
      tr_post_left[l] = 0;
      tr_follow[l] = 1'b0;
      tr_stop_next[l] = 1'b0;
      tr_after_unlogged[l] = 1'b0;
      for (int a = 0; a < 256; a++)
        if (tr_wcyc[l][a] > cyc - 12) begin
          tr_known[l][a] = 1'b0;
          tr_prev_known[l][a] = 1'b0;
        end
    end
    for (int k = 0; k < 16; k++) begin
      xt_pred[k] = 1'b0;
      xt_trig_at[k] = 1'b0;
    end
    xt_mask_until = cyc + 8;
  endfunction

  function automatic void model_power_up();
    for (int l = 0; l < 8; l++)
      for (int a = 0; a < 256; a++) begin
        tr_known[l][a] = 1'b0;
        tr_prev_known[l][a] = 1'b0;
        tr_wcyc[l][a] = -100;
        tr_mem[l][a] = '0;
        tr_prev[l][a] = '0;
      end
    for (int c = 0; c < 4; c++)
      for (int a = 0; a < 256; a++) begin
        rg_known[c][a] = 1'b0;
        rg_prev_known[c][a] = 1'b0;
        rg_wcyc[c][a] = -100;
        rg_mem[c][a] = '0;
        rg_prev[c][a] = '0;
      end
    for (int l = 0; l < 8; l++) bursts_seen[l] = 0;
    model_core_reset();
  endfunction

  // tracker
  function automatic void tracker_step(int c, int t, bit ca_v, logic [13:0] bits, bit first_half,
                                       output bit ctx_valid, output logic [10:0] ctx,
                                       output bit no_cmd, output logic [1:0] sync_before);
    logic [6:0] rise;
    logic [6:0] fall;
    bit rd;
    bit wr;
    bit cas;
    bit stop;
    bit sync;
    bit activity;
    int late;
    rise = bits[6:0];
    fall = bits[13:7];
    rd = ca_v && rise[2:0] == 3'b011;
    wr = ca_v && rise[2:0] == 3'b010;
    cas = ca_v && rise[2:0] == 3'b001;
    stop = cas && fall[3];
    sync = cas && (|fall[2:0]) && !stop;
    sync_before = m_sync[c];
    ctx_valid = 1'b0;
    ctx = '0;
    no_cmd = 1'b0;

    // head of the queue
    if (q_count[c] > 0) begin
      late = (t - int'(q_due[c][0])) & 255;
      if (late == 0 && first_half) begin
        ctx_valid = 1'b1;
        ctx = q_ctx[c][0];
        queue_pop(c);
      end else if (late >= 1 && late <= 127) begin
        queue_pop(c);
        m_missed[c] = m_missed[c] + 16'd1;
      end
    end

    if (m_pair_en[c] && (rd || wr)) begin
      if (q_count[c] == 16) begin
        m_overflow[c] = 1'b1;
      end else begin
        q_due[c][q_count[c]] = 8'((t + (rd ? int'(m_rl[c]) : int'(m_wl[c]))) & 255);
        q_ctx[c][q_count[c]] = {fall[5:0], rise[6:3], wr};
        q_count[c]++;
      end
    end

    // sync state
    activity = rd || wr || first_half;
    if (stop) begin
      m_sync[c] = 2'd1;
    end else if (m_sync[c] == 2'd0) begin
      if (sync)
        m_idle[c] = int'(m_wck_idle[c]) + int'(m_wck_pre[c]) + 1;
      else if (activity)
        m_idle[c] = (m_idle[c] > int'(m_wck_idle[c])) ? m_idle[c] : int'(m_wck_idle[c]);
      else if (m_idle[c] == 0)
        m_sync[c] = 2'd1;
      else
        m_idle[c]--;
    end else if (sync) begin
      if (m_sync[c] == 2'd3) begin
        m_idle[c] = m_wck_idle[c];
      end else begin
        m_sync[c] = 2'd2;
        m_timer[c] = m_wck_pre[c];
      end
    end else if (m_sync[c] == 2'd2) begin
      if (m_timer[c] == 0) begin
        m_sync[c] = 2'd3;
        m_idle[c] = m_wck_idle[c];
      end else begin
        m_timer[c]--;
      end
    end else if (m_sync[c] == 2'd3) begin
      if (activity)
        m_idle[c] = m_wck_idle[c];
      else if (m_idle[c] == 0)
        m_sync[c] = 2'd1;
      else
        m_idle[c]--;
    end

    if (first_half && !ctx_valid)
      no_cmd = m_pair_en[c] && !(t < m_settle_end[c]);
  endfunction

  function automatic void queue_pop(int c);
    for (int k = 0; k < 15; k++) begin
      q_due[c][k] = q_due[c][k + 1];
      q_ctx[c][k] = q_ctx[c][k + 1];
    end
    q_count[c]--;
  endfunction

  // qualifier
  function automatic void qualify(int lane, logic [6:0] cls, bit ctx_valid, logic [10:0] ctx,
                                  output bit log, output bit trig);
    logic [21:0] match;
    logic [17:0] action;
    bit compares;
    log = 1'b0;
    trig = 1'b0;
    for (int e = 0; e < qual_entries; e++) begin
      match = m_qmatch[e];
      action = m_qaction[e];
      if (!action[8 + lane]) continue;
      if (action[6:0] != 0 && (action[6:0] & cls) == 0) continue;
      compares = !(match[20] && match[21]) || match[7:4] != 0 || match[19:14] != 0;
      if (compares) begin
        if (!ctx_valid) continue;
        if (!(ctx[0] ? match[21] : match[20])) continue;
        if (((ctx[4:1] ^ match[3:0]) & match[7:4]) != 0) continue;
        if (((ctx[10:5] ^ match[13:8]) & match[19:14]) != 0) continue;
      end
      log |= action[16];
      trig |= action[17];
    end
  endfunction

  // trace writer
  function automatic void trace_write(int lane, logic [255:0] entry, int n);
    int a;
    a = tr_wptr[lane];
    tr_prev[lane][a] = tr_mem[lane][a];
    tr_prev_known[lane][a] = tr_known[lane][a];
    tr_mem[lane][a] = entry;
    tr_known[lane][a] = 1'b1;
    tr_wcyc[lane][a] = n;
    tr_wptr[lane] = (a + 1) & 255;
    if (a == 255) tr_wrap[lane] = 1'b1;
  endfunction

  // In the ECO revision the burst after a logged error is written too. The
  // eco_ counts give how often a run meets each rule of that revision.
  function automatic void trace_burst(int lane, bit log, bit trig, logic [6:0] cls, logic [255:0] entry, int n);
    bit following;
    bit expired;
    following = tr_follow[lane];
    tr_follow[lane] = 1'b0;
    if (tr_stopped[lane]) begin
      tr_after_unlogged[lane] = 1'b0;
      return;
    end
    if (log || following) trace_write(lane, entry, n);
    if (following && !log) eco_written++;
    if (following && log && tr_triggered[lane]) eco_counted++;
    if (tr_after_unlogged[lane] && !following && !log) eco_chained++;
    tr_after_unlogged[lane] = following && !log && cls != 0;
    if (tr_stop_next[lane]) begin
      tr_stop_next[lane] = 1'b0;
      tr_stopped[lane] = 1'b1;
      return;
    end
    tr_follow[lane] = Revision == 2 && log && cls != 0;
    expired = 1'b0;
    if (trig && !tr_triggered[lane]) begin
      tr_triggered[lane] = 1'b1;
      tr_post_left[lane] = m_post_count[lane];
      expired = tr_post_left[lane] == 0;
      if (expired && tr_follow[lane]) eco_trigger_deferred++;
    end else if (log && tr_triggered[lane]) begin
      tr_post_left[lane]--;
      expired = tr_post_left[lane] == 0;
    end
    if (expired && tr_follow[lane])
      tr_stop_next[lane] = 1'b1;
    else if (expired)
      tr_stopped[lane] = 1'b1;
  endfunction

  // command ring
  function automatic void ring_trigger(int c, int n);
    if (rg_stopped[c] || rg_triggered[c]) return;
    rg_triggered[c] = 1'b1;
    rg_trig_n[c] = n;
    rg_post_left[c] = m_ring_post[c];
  endfunction

  function automatic void ring_step(int c, int t, bit ca_v, logic [13:0] bits, logic [47:0] ts);
    bit counted;
    logic [63:0] word;
    int a;
    counted = rg_triggered[c] && t >= rg_trig_n[c] + 5;
    if (!rg_stopped[c] && counted && rg_post_left[c] == 0)
      rg_stopped[c] = 1'b1;
    if (rg_open[c]) begin
      rg_open[c] = 1'b0;
      word = {rg_ts[c], ca_v, ca_v ? bits : 14'd0, 1'b1, rg_slot0[c]};
      if (rg_stopped[c]) return;
      a = rg_wptr[c];
      rg_prev[c][a] = rg_mem[c][a];
      rg_prev_known[c][a] = rg_known[c][a];
      rg_mem[c][a] = word;
      rg_known[c][a] = 1'b1;
      rg_wcyc[c][a] = t;
      rg_wptr[c] = (a + 1) & 255;
      if (a == 255) rg_wrap[c] = 1'b1;
      if (counted) begin
        rg_post_left[c]--;
        if (rg_post_left[c] == 0) rg_stopped[c] = 1'b1;
      end
    end else if (ca_v) begin
      rg_open[c] = 1'b1;
      rg_slot0[c] = bits;
      rg_ts[c] = ts[33:0];
    end
  endfunction

  // burst completion at cycle n
  function automatic lane_burst_t assemble(int c, int k);
    lane_burst_t burst;
    for (int b = 0; b < 8; b++) begin
      burst.data[8*b +: 8] = fh_dq[c][16*b + 8*k +: 8];
      burst.data[8*(b + 8) +: 8] = cap_dq[c][16*b + 8*k +: 8];
      burst.dmi[b] = fh_dmi[c][2*b + k];
      burst.dmi[b + 8] = cap_dmi[c][2*b + k];
      burst.par[b] = fh_par[c][2*b + k];
      burst.par[b + 8] = cap_par[c][2*b + k];
    end
    return burst;
  endfunction

  function automatic logic [127:0] sideband_of(lane_burst_t burst, logic [47:0] ts, logic [6:0] cls,
                                               bit ctx_valid, logic [10:0] ctx, logic [1:0] sync);
    logic [127:0] word;
    if (!ctx_valid) ctx = '0;
    word = '0;
    word[15:0] = burst.dmi;
    word[31:16] = burst.par;
    word[40:32] = check_of(burst.data, burst.dmi);
    word[56:41] = flags_of(burst.data, burst.dmi);
    word[104:57] = ts;
    word[111:105] = cls;
    word[112] = ctx[0];
    word[116:113] = ctx[4:1];
    word[122:117] = ctx[10:5];
    word[123] = ctx_valid;
    word[125:124] = sync;
    return word;
  endfunction

  function automatic void complete_burst(int c, int n, logic [47:0] ts);
    lane_burst_t burst;
    logic [6:0] cls;
    bit log;
    bit trig;
    bit channel_trig;
    int lane;
    channel_trig = 1'b0;
    for (int k = 0; k < 2; k++) begin
      lane = 2 * c + k;
      burst = assemble(c, k);
      cls = {fh_sync[c] == 2'd1 || fh_sync[c] == 2'd2, fh_no_cmd[c], link_class(burst, m_inv_check_en)};
      qualify(lane, cls, fh_ctx_valid[c], fh_ctx[c], log, trig);
      m_checked[lane]++;
      bursts_seen[lane]++;
      if (watch_channel0 && c == 0 && cls[6:5] != 0)
        fail($sformatf("scenario error: burst N=%0d of channel 0 classed %b", n, cls));
      if (watch_clean_context && cls[6:5] != 0)
        fail($sformatf("scenario error: burst N=%0d of lane %0d classed %b", n, lane, cls));
      if (cls != 0) m_failed[lane]++;
      trace_burst(lane, log, trig, cls,
                  {sideband_of(burst, ts, cls, fh_ctx_valid[c], fh_ctx[c], fh_sync[c]), burst.data}, n);
      if (trig) begin
        channel_trig = 1'b1;
        trig_bursts++;
      end
    end
    if (channel_trig) begin
      xt_pred[(n + 6) % 16] = 1'b1;
      xt_trig_at[n % 16] = 1'b1;
      ring_trigger(c, n);
    end
  endfunction

  // one core cycle of the model, on the values at the pins
  function automatic void model_cycle(int t);
    bit first_half;
    bit second_half;
    bit ctx_valid;
    logic [10:0] ctx;
    bit no_cmd;
    logic [1:0] sync_before;
    logic [47:0] ts;
    ts = ts_value;
    if (!(core_rst_n && rel_edges >= 3)) begin
      for (int c = 0; c < 4; c++) fh_held[c] = 1'b0;
      return;
    end
    for (int c = 0; c < 4; c++) begin
      first_half = cap_valid[c] && cap_first[c];
      second_half = cap_valid[c] && !cap_first[c];
      if (second_half && fh_held[c])
        complete_burst(c, t, ts);
      fh_held[c] = 1'b0;
      tracker_step(c, t, ca_valid[c], ca_bits[c], first_half, ctx_valid, ctx, no_cmd, sync_before);
      if (first_half) begin
        fh_held[c] = 1'b1;
        fh_dq[c] = cap_dq[c];
        fh_dmi[c] = cap_dmi[c];
        fh_par[c] = cap_par[c];
        fh_ctx_valid[c] = ctx_valid;
        fh_ctx[c] = ctx;
        fh_no_cmd[c] = no_cmd;
        fh_sync[c] = sync_before;
      end
      ring_step(c, t, ca_valid[c], ca_bits[c], ts);
    end
  endfunction

  // stimulus
  int gen_mode [4];
  int gen_gap [4];
  int gen_rd_pct [4];
  int gen_rl [4];
  int gen_wl [4];
  int gen_err_permille [4];
  int gen_err_kinds [4];
  bit gen_ctx_quiet [4];
  bit gen_junk = 1'b1;
  int gen_next [4];
  int gen_slots [4];
  bit sched [4][512];
  int sched_count [4];
  int last_first [4];
  bit second_due [4];
  lane_burst_t cur [4][2];
  logic [14:0] ca_plan [4][int];
  bit burst_plan [4][int];
  logic [1:0] half_plan [4][int];
  int kind_plan [8][int];
  int force_kind [8];

  lane_burst_t vectors [1024];
  logic [255:0] vector_raw [1024];
  int vector_count = 0;
  int vector_next [8];

  function automatic void gen_reset();
    for (int c = 0; c < 4; c++) begin
      gen_mode[c] = 0;
      gen_gap[c] = 2;
      gen_rd_pct[c] = 50;
      gen_rl[c] = 16;
      gen_wl[c] = 16;
      gen_err_permille[c] = 0;
      gen_err_kinds[c] = 6;
      gen_ctx_quiet[c] = 1'b0;
      gen_next[c] = 0;
      gen_slots[c] = 0;
      sched_count[c] = 0;
      last_first[c] = -10;
      second_due[c] = 1'b0;
      for (int k = 0; k < 512; k++) sched[c][k] = 1'b0;
    end
    for (int l = 0; l < 8; l++) begin
      force_kind[l] = -1;
      vector_next[l] = l;
    end
  endfunction

  function automatic logic [13:0] command_bits(bit write, logic [3:0] bank, logic [5:0] col);
    return {1'b0, col, bank, write ? 3'b010 : 3'b011};
  endfunction

  function automatic logic [13:0] cas_bits(logic [3:0] flags);
    return {3'b000, flags, 4'b0000, 3'b001};
  endfunction

  function automatic lane_burst_t make_lane_burst(int c, int k);
    lane_burst_t burst;
    int lane;
    lane = 2 * c + k;
    if (gen_mode[c] == 3 && vector_next[lane] < vector_count) begin
      burst = vectors[vector_next[lane]];
      vector_next[lane] += 8;
      return burst;
    end
    burst = clean_burst();
    if (force_kind[lane] >= 0) begin
      burst = inject_error(burst, force_kind[lane]);
      force_kind[lane] = -1;
    end else if (gen_err_permille[c] > 0 && $urandom_range(999) < gen_err_permille[c]) begin
      burst = inject_error(burst, $urandom_range(gen_err_kinds[c] - 1));
    end
    return burst;
  endfunction

  function automatic void drive_half(int c, bit second);
    int beat;
    cap_valid[c] = 1'b1;
    cap_first[c] = !second;
    for (int b = 0; b < 8; b++) begin
      beat = second ? b + 8 : b;
      for (int k = 0; k < 2; k++) begin
        cap_dq[c][16*b + 8*k +: 8] = cur[c][k].data[8*beat +: 8];
        cap_dmi[c][2*b + k] = cur[c][k].dmi[beat];
        cap_par[c][2*b + k] = cur[c][k].par[beat];
      end
    end
  endfunction

  function automatic bit slot_free(int c, int f);
    return !sched[c][(f - 1) & 511] && !sched[c][f & 511] && !sched[c][(f + 1) & 511] && f > last_first[c] + 1;
  endfunction

  function automatic void drive_cycle(int t);
    bit write;
    int f;
    logic [3:0] bank;
    logic [5:0] col;
    for (int c = 0; c < 4; c++) begin
      // command-address
      ca_valid[c] = 1'b0;
      ca_bits[c] = gen_junk ? 14'($urandom) : 14'd0;
      if (ca_plan[c].exists(t)) begin
        ca_valid[c] = ca_plan[c][t][14];
        ca_bits[c] = ca_plan[c][t][13:0];
        ca_plan[c].delete(t);
      end else if (gen_mode[c] == 1 && t >= gen_next[c]) begin
        write = $urandom_range(99) >= gen_rd_pct[c];
        f = t + (write ? gen_wl[c] : gen_rl[c]);
        if (slot_free(c, f)) begin
          bank = 4'($urandom);
          col = 6'($urandom);
          if (gen_ctx_quiet[c]) col[5] = 1'b0;
          ca_valid[c] = 1'b1;
          ca_bits[c] = command_bits(write, bank, col);
          sched[c][f & 511] = 1'b1;
          sched_count[c]++;
          last_first[c] = f;
          gen_next[c] = t + gen_gap[c];
        end
      end

      // capture
      cap_valid[c] = 1'b0;
      cap_first[c] = gen_junk ? 1'($urandom) : 1'b0;
      if (gen_junk) begin
        cap_dq[c] = {$urandom, $urandom, $urandom, $urandom};
        cap_dmi[c] = 16'($urandom);
        cap_par[c] = 16'($urandom);
      end
      if (half_plan[c].exists(t) && !second_due[c]) begin
        cur[c][0] = clean_burst();
        cur[c][1] = clean_burst();
        drive_half(c, half_plan[c][t] == 2'd2);
        half_plan[c].delete(t);
      end else if (second_due[c]) begin
        drive_half(c, 1'b1);
        second_due[c] = 1'b0;
        if (burst_plan[c].exists(t)) begin
          fail($sformatf("planned burst of channel %0d at cycle %0d overlaps the one before", c, t));
          burst_plan[c].delete(t);
        end
      end else if (sched[c][t & 511] || burst_plan[c].exists(t)
                   || ((gen_mode[c] == 2 || gen_mode[c] == 3) && t >= gen_next[c])) begin
        if (sched[c][t & 511]) begin
          sched[c][t & 511] = 1'b0;
          sched_count[c]--;
        end
        if (burst_plan[c].exists(t)) burst_plan[c].delete(t);
        if (gen_mode[c] == 2 || gen_mode[c] == 3) gen_next[c] = t + gen_gap[c];
        for (int k = 0; k < 2; k++)
          if (kind_plan[2 * c + k].exists(t)) begin
            force_kind[2 * c + k] = kind_plan[2 * c + k][t];
            kind_plan[2 * c + k].delete(t);
          end
        cur[c][0] = make_lane_burst(c, 0);
        cur[c][1] = make_lane_burst(c, 1);
        drive_half(c, 1'b0);
        second_due[c] = 1'b1;
        gen_slots[c]++;
      end
    end
    ts_value = ts_base + 48'(t);
  endfunction

  // cross-trigger checks
  function automatic void check_xtrig(int t);
    bit any;
    xt_seen[t % 16] = xtrig_out === 1'b1;
    if (t >= xt_mask_until) begin
      checks++;
      if (xtrig_out !== xt_pred[t % 16])
        fail($sformatf("xtrig_out in cycle %0d: expected %0d, seen %b", t, xt_pred[t % 16], xtrig_out));
    end
    xt_pred[t % 16] = 1'b0;
    if (t >= 7 && xt_trig_at[(t - 7) % 16]) begin
      any = 1'b0;
      for (int d = 1; d <= 7; d++) any |= xt_seen[(t - 7 + d) % 16];
      if (t - 7 >= xt_mask_until) begin
        xt_latency_checked++;
        if (!any) fail($sformatf("no xtrig_out within 7 cycles of triggering burst N=%0d", t - 7));
      end
      xt_trig_at[(t - 7) % 16] = 1'b0;
    end
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (rel_edges < 1000) rel_edges++;
    end else begin
      rel_edges = 0;
    end
  end

  bit run_model = 1'b0;

  always @(negedge core_rst_n)
    if (run_model) model_core_reset();

  // pready stays low while the apb reset is held
  // A reset held from power-up has no falling edge, so its synchronizer
  // clears only at the first clock edge and pready one edge later.
  int apb_reset_edges = 0;
  bit apb_reset_fell = 1'b0;

  always @(negedge apb_rst_n) apb_reset_fell = 1'b1;

  always @(posedge apb_clk) begin
    if (apb_rst_n) apb_reset_edges = 0;
    else if (apb_reset_edges < 100) apb_reset_edges++;
  end

  always @(negedge apb_clk) begin
    if (run_model && apb_reset_edges >= (apb_reset_fell ? 1 : 2) && apb_pready === 1'b1)
      fail("apb_pready high during the APB reset");
  end

  always @(negedge core_clk) begin
    if (run_model) begin
      check_xtrig(cyc);
      drive_cycle(cyc);
      model_cycle(cyc);
    end
    cyc++;
  end

  // register model
  function automatic bit reg_mapped(logic [15:0] addr);
    int off;
    off = addr & 16'h1F;
    if (addr == 16'h0000 || addr == 16'h0004 || addr == 16'h0008 || addr == 16'h000C || addr == 16'h0400)
      return 1'b1;
    if (addr >= 16'h0100 && addr < 16'h0180 && off <= 16'h18) return 1'b1;
    if (addr >= 16'h0200 && addr < 16'h0300 && off <= 16'h10) return 1'b1;
    if (addr >= 16'h0420 && addr <= 16'h043C) return 1'b1;
    if (addr >= 16'h1000 && addr < 16'h1000 + 16'(8 * qual_entries)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] strobe_merge(logic [31:0] old, logic [31:0] data, logic [3:0] strb);
    for (int b = 0; b < 4; b++)
      if (strb[b]) old[8*b +: 8] = data[8*b +: 8];
    return old;
  endfunction

  function automatic bit write_error(logic [15:0] addr, logic [31:0] data, logic [3:0] strb);
    logic [31:0] value;
    addr[1:0] = 2'b00;
    if (!reg_mapped(addr)) return 1'b1;
    if (addr == 16'h0400) begin
      value = strobe_merge({16'd0, m_rb_ctrl}, data, strb);
      return value[3:0] > 4'd11;
    end
    return 1'b0;
  endfunction

  function automatic void load_entry(int source, int a);
    logic [255:0] entry;
    if (source < 8) begin
      entry = tr_mem[source][a];
      m_entry_known = tr_known[source][a];
    end else begin
      entry = {192'd0, rg_mem[source - 8][a]};
      m_entry_known = rg_known[source - 8][a];
    end
    for (int k = 0; k < 8; k++) m_entry[k] = entry[32*k +: 32];
  endfunction

  function automatic void model_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb);
    logic [31:0] value;
    int c;
    int l;
    int e;
    int off;
    logic [31:0] mask;
    addr[1:0] = 2'b00;
    mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
    off = addr & 16'h1F;
    if (addr == 16'h0004) begin
      value = strobe_merge({31'd0, m_inv_check_en}, data, strb);
      m_inv_check_en = value[0];
    end else if (addr == 16'h0008) begin
      if ((data & mask) & 32'h1) begin
        for (int k = 0; k < 8; k++) begin
          m_checked[k] = '0;
          m_failed[k] = '0;
        end
        for (int k = 0; k < 4; k++) begin
          m_missed[k] = '0;
          m_overflow[k] = 1'b0;
        end
      end
    end else if (addr >= 16'h0100 && addr < 16'h0180) begin
      c = (addr - 16'h0100) >> 5;
      if (off == 16'h00) begin
        value = strobe_merge({15'd0, m_pair_en[c], 1'b0, m_wl[c], 1'b0, m_rl[c]}, data, strb);
        m_rl[c] = value[6:0];
        m_wl[c] = value[14:8];
        if (value[16] && !m_pair_en[c])
          m_settle_end[c] = cyc + ((m_rl[c] > m_wl[c]) ? int'(m_rl[c]) : int'(m_wl[c])) + 2;
        if (value[16] != m_pair_en[c]) q_count[c] = 0;
        m_pair_en[c] = value[16];
      end else if (off == 16'h04) begin
        value = strobe_merge({16'd0, m_wck_idle[c], m_wck_pre[c]}, data, strb);
        m_wck_pre[c] = value[7:0];
        m_wck_idle[c] = value[15:8];
      end else if (off == 16'h10) begin
        value = strobe_merge({24'd0, m_ring_post[c]}, data, strb);
        m_ring_post[c] = value[7:0];
      end else if (off == 16'h18) begin
        if ((data & mask) & 32'h1) begin
          rg_wptr[c] = 0;
          rg_wrap[c] = 1'b0;
          rg_stopped[c] = 1'b0;
          rg_triggered[c] = 1'b0;
        end
        if ((data & mask) & 32'h2) rg_stopped[c] = 1'b1;
      end
    end else if (addr >= 16'h0200 && addr < 16'h0300) begin
      l = (addr - 16'h0200) >> 5;
      if (off == 16'h08) begin
        value = strobe_merge({24'd0, m_post_count[l]}, data, strb);
        m_post_count[l] = value[7:0];
      end else if (off == 16'h10) begin
        if ((data & mask) & 32'h1) begin
          tr_wptr[l] = 0;
          tr_wrap[l] = 1'b0;
          tr_stopped[l] = 1'b0;
          tr_triggered[l] = 1'b0;
          tr_stop_next[l] = 1'b0;
          tr_follow[l] = 1'b0;
        end
        if ((data & mask) & 32'h2) tr_stopped[l] = 1'b1;
      end
    end else if (addr == 16'h0400) begin
      value = strobe_merge({16'd0, m_rb_ctrl}, data, strb);
      if (value[3:0] <= 4'd11) begin
        m_rb_ctrl = {value[15:8], 4'd0, value[3:0]};
        load_entry(value[3:0], value[15:8]);
      end
    end else if (addr >= 16'h1000 && addr < 16'h1000 + 16'(8 * qual_entries)) begin
      e = (addr - 16'h1000) >> 3;
      if (addr[2]) begin
        value = strobe_merge({14'd0, m_qaction[e]}, data, strb);
        m_qaction[e] = {value[17:8], 1'b0, value[6:0]};
      end else begin
        value = strobe_merge({10'd0, m_qmatch[e]}, data, strb);
        m_qmatch[e] = value[21:0];
      end
    end
  endfunction

  // expected read data, with 'known' cleared where the model cannot tell
  function automatic logic [31:0] model_read(logic [15:0] addr, output bit err, output bit known);
    int c;
    int l;
    int e;
    int off;
    logic [31:0] value;
    addr[1:0] = 2'b00;
    err = !reg_mapped(addr);
    known = 1'b1;
    value = '0;
    off = addr & 16'h1F;
    if (err) return '0;
    if (addr == 16'h0000) begin
      value = {16'h4C50, 8'(qual_entries), 8'(Revision)};
    end else if (addr == 16'h0004) begin
      value = {31'd0, m_inv_check_en};
    end else if (addr == 16'h000C) begin
      for (int k = 0; k < 8; k++) value[k] = tr_stopped[k];
      for (int k = 0; k < 4; k++) value[8 + k] = rg_stopped[k];
    end else if (addr >= 16'h0100 && addr < 16'h0180) begin
      c = (addr - 16'h0100) >> 5;
      case (off)
        16'h00: value = {15'd0, m_pair_en[c], 1'b0, m_wl[c], 1'b0, m_rl[c]};
        16'h04: value = {16'd0, m_wck_idle[c], m_wck_pre[c]};
        16'h08: begin
          value[1:0] = m_sync[c];
          value[6:2] = 5'(q_count[c]);
          value[8] = m_pair_en[c] && cyc < m_settle_end[c];
          value[9] = m_overflow[c];
        end
        16'h0C: value = {16'd0, m_missed[c]};
        16'h10: value = {24'd0, m_ring_post[c]};
        16'h14: value = {21'd0, rg_triggered[c], rg_stopped[c], rg_wrap[c], 8'(rg_wptr[c])};
        default: value = '0;
      endcase
    end else if (addr >= 16'h0200 && addr < 16'h0300) begin
      l = (addr - 16'h0200) >> 5;
      case (off)
        16'h00: value = m_checked[l];
        16'h04: value = m_failed[l];
        16'h08: value = {24'd0, m_post_count[l]};
        16'h0C: value = {21'd0, tr_triggered[l], tr_stopped[l], tr_wrap[l], 8'(tr_wptr[l])};
        default: value = '0;
      endcase
    end else if (addr == 16'h0400) begin
      value = {16'd0, m_rb_ctrl};
    end else if (addr >= 16'h0420 && addr <= 16'h043C) begin
      value = m_entry[(addr - 16'h0420) >> 2];
      known = m_entry_known;
    end else if (addr >= 16'h1000) begin
      e = (addr - 16'h1000) >> 3;
      value = addr[2] ? {14'd0, m_qaction[e]} : {10'd0, m_qmatch[e]};
    end
    return value;
  endfunction

  // apb master
  real last_reset_ns = 0.0;
  int wait_states_min = 1000;
  int wait_states_max = 0;

  always @(negedge core_rst_n or negedge apb_rst_n or posedge core_rst_n or posedge apb_rst_n)
    last_reset_ns = $realtime;

  // one process drives the bus, so that the tasks which call it stay small
  int xfer_kind;
  bit xfer_write;
  logic [31:0] xfer_care;
  logic [15:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic [3:0] xfer_strb;
  logic [31:0] xfer_rdata;
  bit xfer_err;
  bit xfer_done;
  int xfer_requested = 0;
  int xfer_served = 0;

  // kind 0 is a bare transfer, 1 a checked write, 2 a checked read and 3 a read
  // that must complete. A read is compared with the model before and after the
  // transfer, since the value is taken at an unknown core edge in between.
  initial begin : apb_master
    int waited;
    logic [31:0] prior;
    logic [31:0] later;
    logic [31:0] seen;
    bit expected_err;
    bit known;
    forever begin
      wait (xfer_requested != xfer_served);
      if (xfer_kind == 1) expected_err = write_error(xfer_addr, xfer_wdata, xfer_strb);
      if (xfer_kind == 2) prior = model_read(xfer_addr, expected_err, known);
      waited = 0;
      xfer_done = 1'b0;
      xfer_err = 1'b0;
      xfer_rdata = '0;
      @(posedge apb_clk);
      while (!apb_rst_n) @(posedge apb_clk);
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= xfer_write;
      apb_paddr <= xfer_addr;
      apb_pwdata <= xfer_write ? xfer_wdata : $urandom;
      apb_pstrb <= xfer_write ? xfer_strb : 4'b0000;
      @(posedge apb_clk);
      apb_penable <= 1'b1;
      forever begin
        @(negedge apb_clk);
        if (!apb_rst_n) break;
        if (apb_pready === 1'b1) begin
          xfer_rdata = apb_prdata;
          xfer_err = apb_pslverr === 1'b1;
          xfer_done = 1'b1;
          // wait states of a transfer away from any reset
          if (!xfer_err && $realtime > last_reset_ns + 100.0) begin
            if (waited < wait_states_min) wait_states_min = waited;
            if (waited > wait_states_max) wait_states_max = waited;
            checks++;
            if (waited < 3 || waited > ((xfer_write && xfer_addr[15:2] == 14'h0100) ? 7 : 5))
              fail($sformatf("%s %h took %0d wait states", xfer_write ? "write" : "read", xfer_addr, waited));
          end
          break;
        end
        waited++;
        if (waited > 200) begin
          fail($sformatf("APB transfer to %h never completed", xfer_addr));
          break;
        end
      end
      @(posedge apb_clk);
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      seen = xfer_rdata;
      if (xfer_kind == 1) begin
        checks++;
        if (!xfer_done)
          fail($sformatf("write %h aborted", xfer_addr));
        else if (xfer_err != expected_err)
          fail($sformatf("write %h data %h: PSLVERR %0d, expected %0d", xfer_addr, xfer_wdata, xfer_err, expected_err));
        if (xfer_done && !xfer_err) model_write(xfer_addr, xfer_wdata, xfer_strb);
      end else if (xfer_kind == 2) begin
        later = model_read(xfer_addr, expected_err, known);
        checks++;
        if (!xfer_done)
          fail($sformatf("read %h aborted", xfer_addr));
        else if (xfer_err != expected_err)
          fail($sformatf("read %h: PSLVERR %0d, expected %0d", xfer_addr, xfer_err, expected_err));
        else if (xfer_err && seen !== '0)
          fail($sformatf("read %h with PSLVERR returned %h", xfer_addr, seen));
        else if (known && (seen & xfer_care) !== (prior & xfer_care) && (seen & xfer_care) !== (later & xfer_care))
          fail($sformatf("read %h: expected %h, seen %h", xfer_addr, later & xfer_care, seen & xfer_care));
      end else if (xfer_kind == 3) begin
        if (!xfer_done || xfer_err) fail($sformatf("read %h failed", xfer_addr));
      end
      xfer_served = xfer_requested;
    end
  end

  task automatic apb_request(int kind, bit write, logic [15:0] addr, logic [31:0] wdata,
                             logic [3:0] strb, logic [31:0] care);
    xfer_kind = kind;
    xfer_write = write;
    xfer_addr = addr;
    xfer_wdata = wdata;
    xfer_strb = strb;
    xfer_care = care;
    xfer_requested++;
    wait (xfer_served == xfer_requested);
  endtask

  task automatic apb_xfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                          input logic [3:0] strb, output logic [31:0] rdata, output bit err,
                          output bit done);
    apb_request(0, write, addr, wdata, strb, '0);
    rdata = xfer_rdata;
    err = xfer_err;
    done = xfer_done;
  endtask

  task automatic write_reg(logic [15:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    apb_request(1, 1'b1, addr, data, strb, '0);
  endtask

  task automatic check_reg(logic [15:0] addr, logic [31:0] care = '1);
    apb_request(2, 1'b0, addr, '0, 4'h0, care);
  endtask

  task automatic read_reg(logic [15:0] addr, output logic [31:0] rdata);
    apb_request(3, 1'b0, addr, '0, 4'h0, '0);
    rdata = xfer_rdata;
  endtask

  // test steps
  task automatic wait_cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic stop_traffic();
    for (int c = 0; c < 4; c++) gen_mode[c] = 0;
  endtask

  task automatic drain();
    int busy;
    stop_traffic();
    do begin
      wait_cycles(1);
      busy = 0;
      for (int c = 0; c < 4; c++)
        busy += sched_count[c] + int'(second_due[c]) + ca_plan[c].num() + burst_plan[c].num()
                + half_plan[c].num();
    end while (busy != 0);
    wait_cycles(16);
  endtask

  task automatic check_status();
    check_reg(16'h000C);
    for (int c = 0; c < 4; c++) begin
      check_reg(16'h0100 + 16'(32 * c));
      check_reg(16'h0108 + 16'(32 * c), 32'h0000_02FF);
      check_reg(16'h010C + 16'(32 * c));
      check_reg(16'h0114 + 16'(32 * c));
    end
    for (int l = 0; l < 8; l++) begin
      check_reg(16'h0200 + 16'(32 * l));
      check_reg(16'h0204 + 16'(32 * l));
      check_reg(16'h020C + 16'(32 * l));
    end
  endtask

  task automatic check_entry(int source, int a, int words = 8);
    write_reg(16'h0400, {16'd0, 8'(a), 4'd0, 4'(source)});
    for (int k = 0; k < words; k++)
      check_reg(16'h0420 + 16'(4 * k));
  endtask

  task automatic check_trace(int lane, int first, int count, int words = 8);
    for (int k = 0; k < count; k++)
      check_entry(lane, (first + k) & 255, words);
  endtask

  task automatic check_ring(int c, int first, int count);
    for (int k = 0; k < count; k++)
      check_entry(8 + c, (first + k) & 255, 2);
  endtask

  function automatic logic [31:0] entry_action(logic [7:0] lanes, logic [6:0] classes, bit log, bit trig);
    return {14'd0, trig, log, lanes, 1'b0, classes};
  endfunction

  function automatic logic [31:0] entry_match(bit rd, bit wr, logic [3:0] bank, logic [3:0] bank_care,
                                              logic [5:0] col, logic [5:0] col_care);
    return {10'd0, wr, rd, col_care, col, bank_care, bank};
  endfunction

  task automatic set_entry(int e, logic [31:0] match, logic [31:0] action);
    write_reg(16'h1000 + 16'(8 * e), match);
    write_reg(16'h1004 + 16'(8 * e), action);
  endtask

  task automatic clear_table();
    for (int e = 0; e < qual_entries; e++)
      if (m_qaction[e] != 0) write_reg(16'h1004 + 16'(8 * e), 32'd0);
  endtask

  task automatic sync_channel(int c, int at);
    ca_plan[c][cyc + at] = {1'b1, cas_bits(4'b0010)};
  endtask

  task automatic core_reset_pulse(real length_ns);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(real length_ns);
    apb_rst_n = 1'b0;
    #(length_ns);
    apb_rst_n = 1'b1;
  endtask

  // three core and three apb cycles for the end of reset to reach the slave
  task automatic wait_core_ready();
    #(3.0 * core_period + 4.0 * apb_period);
    @(posedge apb_clk);
  endtask

  // the entry count is a parameter of the design, read from ID
  task automatic learn_id();
    logic [31:0] id;
    read_reg(16'h0000, id);
    checks++;
    if (id[31:16] !== 16'h4C50 || id[15:8] < 8'd16 || id[15:8] > 8'd48)
      fail($sformatf("ID reads %h", id));
    else
      qual_entries = id[15:8];
    if (id[7:0] !== 8'(Revision))
      fail($sformatf("ID reads revision %0d, the testbench expects %0d", id[7:0], Revision));
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    model_power_up();
    gen_reset();
    run_model = 1'b1;
    #60.0;
    @(posedge apb_clk);
    #1.0;
    apb_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_core_ready();
    learn_id();
  endtask

  task automatic start_paired(int c, int rl, int wl, int gap, int rd_pct, int err_permille);
    gen_rl[c] = rl;
    gen_wl[c] = wl;
    gen_gap[c] = gap;
    gen_rd_pct[c] = rd_pct;
    gen_err_permille[c] = err_permille;
    gen_next[c] = cyc + 1;
    gen_mode[c] = 1;
  endtask

  task automatic start_bursts(int c, int gap, int err_permille);
    gen_gap[c] = gap;
    gen_err_permille[c] = err_permille;
    gen_next[c] = cyc + 1;
    gen_mode[c] = 2;
  endtask

  task automatic wait_settled(int c);
    while (cyc < m_settle_end[c] + 2) wait_cycles(1);
  endtask

  task automatic configure_channel(int c, int rl, int wl);
    write_reg(16'h0100 + 16'(32 * c), {15'd0, 1'b1, 1'b0, 7'(wl), 1'b0, 7'(rl)});
  endtask

  // directed link-code bursts from tests/cases/link_vectors.hex
  task automatic load_vectors();
    lane_burst_t burst;
    logic [4:0] cls;
    for (int v = 0; v < 1024; v++) vector_raw[v] = '0;
    $readmemh("tests/cases/link_vectors.hex", vector_raw);
    vector_count = 0;
    while (vector_count < 1024 && vector_raw[vector_count][47:40] == 8'hA5) begin
      burst.data = vector_raw[vector_count][255:128];
      burst.dmi = vector_raw[vector_count][127:112];
      burst.par = vector_raw[vector_count][111:96];
      vectors[vector_count] = burst;
      cls = link_class(burst, 1'b1);
      expect_eq($sformatf("vector %0d check bits", vector_count), 256'(check_of(burst.data, burst.dmi)),
                256'(vector_raw[vector_count][88:80]));
      expect_eq($sformatf("vector %0d flags", vector_count), 256'(flags_of(burst.data, burst.dmi)),
                256'(vector_raw[vector_count][79:64]));
      expect_eq($sformatf("vector %0d class", vector_count), 256'(cls), 256'(vector_raw[vector_count][60:56]));
      vector_count++;
    end
    if (vector_count < 300) fail($sformatf("only %0d link vectors loaded", vector_count));
  endtask

  task automatic run_vectors();
    int busy;
    for (int l = 0; l < 8; l++) vector_next[l] = l;
    for (int c = 0; c < 4; c++) begin
      gen_gap[c] = 2;
      gen_next[c] = cyc + 1;
      gen_mode[c] = 3;
    end
    do begin
      wait_cycles(1);
      busy = 0;
      for (int l = 0; l < 8; l++) if (vector_next[l] < vector_count) busy++;
    end while (busy != 0);
    drain();
  endtask

  task automatic test_link();
    int t;
    power_up();
    load_vectors();
    set_entry(0, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'hFF, 7'h00, 1'b1, 1'b0));
    set_entry(1, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'hFF, 7'h04, 1'b0, 1'b1));
    for (int l = 0; l < 8; l++) write_reg(16'h0208 + 16'(32 * l), 32'd255);
    run_vectors();
    check_status();

    // vector v sits in lane v % 8 at address v / 8
    for (int v = 0; v < vector_count; v++)
      if (v % 4 == 0) begin
        check_entry(v % 8, v / 8);
      end else begin
        write_reg(16'h0400, {16'd0, 8'(v / 8), 4'd0, 4'(v % 8)});
        for (int k = 4; k < 8; k++) check_reg(16'h0420 + 16'(4 * k));
      end

    // halves that do not make a burst are neither counted nor logged
    t = cyc + 10;
    for (int c = 0; c < 4; c++) begin
      half_plan[c][t] = 2'd2;
      half_plan[c][t + 3] = 2'd1;
      half_plan[c][t + 6 + c % 2] = 2'd1;
      burst_plan[c][t + 7 + c % 2] = 1'b1;
      half_plan[c][t + 12] = 2'd1;
      half_plan[c][t + 13] = 2'd1;
      half_plan[c][t + 16] = 2'd2;
      half_plan[c][t + 17] = 2'd2;
    end
    drain();
    check_status();
    check_trace(0, tr_wptr[0] - 1, 1);

    // flags are still stored with the inversion check off
    write_reg(16'h0004, 32'd0);
    for (int l = 0; l < 8; l++) write_reg(16'h0210 + 16'(32 * l), 32'd1);
    run_vectors();
    check_status();
    for (int v = 0; v < vector_count; v++)
      if (vector_raw[v][55:48] == 8'd7 || vector_raw[v][55:48] == 8'd9 || v % 37 == 0)
        check_entry(v % 8, v / 8);
  endtask

  task automatic test_workload();
    int slots;
    int start [4];
    int done;
    logic [31:0] value;
    real bits;
    real gbps;
    slots = 2000;
    void'($value$plusargs("slots=%d", slots));
    power_up();
    for (int c = 0; c < 4; c++) configure_channel(c, 18 + 2 * c, 18 + 2 * c);
    set_entry(0, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'hFF, 7'h1F, 1'b1, 1'b0));
    set_entry(1, entry_match(1, 0, 4'd3, 4'hF, 0, 0), entry_action(8'hFF, 7'h04, 1'b1, 1'b1));
    set_entry(2, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'h20, 7'h08, 1'b0, 1'b1));
    set_entry(3, entry_match(0, 1, 4'd7, 4'hF, 6'h01, 6'h01), entry_action(8'hFF, 7'h00, 1'b1, 1'b0));
    for (int l = 0; l < 8; l++) write_reg(16'h0208 + 16'(32 * l), 32'd200);
    for (int c = 0; c < 4; c++) write_reg(16'h0110 + 16'(32 * c), 32'd64);
    for (int c = 0; c < 4; c++) sync_channel(c, 2);
    wait_cycles(30);
    for (int c = 0; c < 4; c++) wait_settled(c);
    write_reg(16'h0008, 32'd1);

    // every lane a burst every two cycles
    for (int c = 0; c < 4; c++) begin
      start[c] = gen_slots[c];
      start_paired(c, 18 + 2 * c, 18 + 2 * c, 2, 50, 30);
    end
    do begin
      wait_cycles(1);
      done = 0;
      for (int c = 0; c < 4; c++) begin
        if (gen_mode[c] == 1 && sched_count[c] + gen_slots[c] - start[c] >= slots) gen_mode[c] = 0;
        if (gen_mode[c] == 0) done++;
      end
    end while (done != 4);
    drain();
    check_status();

    bits = 0.0;
    for (int l = 0; l < 8; l++) begin
      read_reg(16'h0200 + 16'(32 * l), value);
      bits += 128.0 * value;
    end
    gbps = bits / (2.0 * slots * core_period);
    $display("lpc_tb: %0d burst slots a lane, %0.0f bits checked", slots, bits);
    $display("FIGURE throughput_gbps %0.1f", gbps);
    if (gbps < 546.0) fail($sformatf("throughput %0.1f Gb/s", gbps));

    for (int l = 0; l < 8; l++) check_trace(l, 0, 3);
    for (int c = 0; c < 4; c++) check_ring(c, rg_wptr[c] - 3, 3);
  endtask

  task automatic wait_channel_idle(int c);
    gen_mode[c] = 0;
    while (sched_count[c] != 0 || second_due[c]) wait_cycles(1);
    wait_cycles(4);
  endtask

  task automatic test_core_reset();
    int t0;
    power_up();
    configure_channel(0, 32, 32);
    configure_channel(1, 12, 12);
    configure_channel(2, 10, 14);
    // entries that compare context use column bit 5 so that the window around a PAIR_EN write can avoid them
    set_entry(0, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'h03, 7'h60, 1'b0, 1'b1));
    set_entry(1, entry_match(1, 0, 0, 0, 6'h20, 6'h20), entry_action(8'h03, 7'h00, 1'b1, 1'b0));
    set_entry(2, entry_match(1, 0, 4'd5, 4'hF, 6'h20, 6'h20), entry_action(8'h03, 7'h00, 1'b0, 1'b1));
    set_entry(3, entry_match(0, 1, 4'd2, 4'hF, 6'h20, 6'h20), entry_action(8'h3C, 7'h00, 1'b1, 1'b1));
    for (int l = 0; l < 6; l++) write_reg(16'h0208 + 16'(32 * l), 32'd255);
    for (int c = 0; c < 3; c++) sync_channel(c, 2);
    wait_cycles(10);
    for (int c = 0; c < 3; c++) wait_settled(c);
    start_paired(0, 32, 32, 2, 100, 10);
    start_paired(1, 12, 12, 2, 0, 10);
    start_paired(2, 10, 14, 3, 50, 10);
    wait_cycles(400);

    // core reset in mid-traffic, with 16 reads in flight on channel 0
    $display("lpc_tb: core reset in mid-traffic at cycle %0d, channel 0 queue %0d", cyc, q_count[0]);
    core_reset_pulse(30.0);
    watch_channel0 = 1'b1;
    wait_core_ready();

    // no burst has a context now, so entries that compare it can be written during traffic
    set_entry(0, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'h03, 7'h60, 1'b0, 1'b1));
    set_entry(1, entry_match(1, 0, 0, 0, 6'h20, 6'h20), entry_action(8'h03, 7'h00, 1'b1, 1'b0));
    set_entry(2, entry_match(1, 0, 4'd5, 4'hF, 6'h20, 6'h20), entry_action(8'h03, 7'h00, 1'b0, 1'b1));
    set_entry(3, entry_match(0, 1, 4'd2, 4'hF, 6'h20, 6'h20), entry_action(8'h3C, 7'h00, 1'b1, 1'b1));
    for (int l = 0; l < 6; l++) write_reg(16'h0208 + 16'(32 * l), 32'd255);

    // channel 1 bursts are logged whole, before RL and WL are programmed
    wait_channel_idle(1);
    set_entry(5, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'h0C, 7'h00, 1'b1, 1'b0));
    start_paired(1, 12, 12, 8, 0, 0);
    wait_cycles(160);
    write_reg(16'h0100, {16'd0, 1'b0, 7'd32, 1'b0, 7'd32});
    write_reg(16'h0120, {16'd0, 1'b0, 7'd12, 1'b0, 7'd12});
    write_reg(16'h0140, {16'd0, 1'b0, 7'd14, 1'b0, 7'd10});
    wait_cycles(100);
    wait_channel_idle(1);
    for (int k = 0; k < tr_wptr[2]; k++) begin
      if (k < 3) check_entry(2, k);
      write_reg(16'h0400, {16'd0, 8'(k), 8'd2});
      check_reg(16'h043C);
      write_reg(16'h0400, {16'd0, 8'(k), 8'd3});
      check_reg(16'h043C);
    end
    write_reg(16'h1004 + 16'(8 * 5), 32'd0);
    configure_channel(1, 12, 12);
    check_reg(16'h0128, 32'h0000_02FF);
    wait_settled(1);
    start_paired(1, 12, 12, 2, 0, 10);

    // PAIR_EN on the running channels, commands in the write's window avoid column bit 5
    gen_ctx_quiet[0] = 1'b1;
    configure_channel(0, 32, 32);
    gen_ctx_quiet[0] = 1'b0;
    check_reg(16'h0108, 32'h0000_0003);
    gen_ctx_quiet[2] = 1'b1;
    configure_channel(2, 10, 14);
    gen_ctx_quiet[2] = 1'b0;
    wait_cycles(700);
    drain();
    watch_channel0 = 1'b0;
    check_status();
    check_trace(0, 0, 12);
    check_trace(1, tr_wptr[1] - 12, 12);
    check_trace(4, tr_wptr[4] - 4, 4);

    // channel 3: no command, overflow at the seventeenth read, an early burst, a write without burst
    write_reg(16'h0164, {16'd0, 8'd120, 8'd2});
    configure_channel(3, 100, 100);
    check_reg(16'h0168, 32'h0000_0100);
    set_entry(6, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'hC0, 7'h20, 1'b1, 1'b1));
    write_reg(16'h02C8, 32'd255);
    write_reg(16'h02E8, 32'd255);
    wait_settled(3);
    t0 = cyc + 10;
    burst_plan[3][t0] = 1'b1;
    for (int i = 0; i < 17; i++) begin
      ca_plan[3][t0 + 4 + 2 * i] = {1'b1, command_bits(1'b0, 4'(i), 6'(3 * i))};
      burst_plan[3][t0 + 104 + 2 * i] = 1'b1;
    end
    ca_plan[3][t0 + 200] = {1'b1, command_bits(1'b0, 4'd9, 6'd9)};
    burst_plan[3][t0 + 299] = 1'b1;
    ca_plan[3][t0 + 310] = {1'b1, command_bits(1'b1, 4'd1, 6'd2)};
    // a first half without its second half still takes its entry, so no miss
    ca_plan[3][t0 + 330] = {1'b1, command_bits(1'b0, 4'd3, 6'd4)};
    half_plan[3][t0 + 430] = 2'd1;
    ca_plan[3][t0 + 332] = {1'b1, command_bits(1'b0, 4'd5, 6'd6)};
    burst_plan[3][t0 + 432] = 1'b1;
    while (cyc < t0 + 50) wait_cycles(1);
    check_reg(16'h0168, 32'h0000_027F);
    while (cyc < t0 + 480) wait_cycles(1);
    drain();
    check_status();
    check_trace(6, 0, tr_wptr[6]);
    check_trace(7, 0, 2);
    write_reg(16'h0008, 32'd1);
    check_status();

    // On every channel a burst without a command inside the settling window is not
    // classed and one after it is NO_CMD. Both sit 30 cycles clear of the window's
    // ends, because the write takes effect at an unknown edge of its transfer.
    set_entry(7, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'hFF, 7'h20, 1'b1, 1'b0));
    for (int c = 0; c < 4; c++) begin
      write_reg(16'h0100 + 16'(32 * c), 32'd0);
      configure_channel(c, 100, 100);
      burst_plan[c][cyc + 30] = 1'b1;
      burst_plan[c][cyc + 160] = 1'b1;
      check_reg(16'h0108 + 16'(32 * c), 32'h0000_0100);
      drain();
      check_reg(16'h0108 + 16'(32 * c), 32'h0000_0100);
    end
    check_status();
    for (int l = 0; l < 8; l++) check_trace(l, tr_wptr[l] - 1, 1);
  endtask

  task automatic test_sync();
    int base [4];
    int s;
    int pre;
    int idle;
    power_up();
    set_entry(0, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'hFF, 7'h00, 1'b1, 1'b0));
    set_entry(1, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'hFF, 7'h40, 1'b0, 1'b1));
    write_reg(16'h0104, {16'd0, 8'd20, 8'd2});
    write_reg(16'h0124, {16'd0, 8'd5, 8'd0});
    write_reg(16'h0144, {16'd0, 8'd0, 8'd7});
    write_reg(16'h0164, {16'd0, 8'd9, 8'd3});
    for (int l = 0; l < 8; l++) write_reg(16'h0208 + 16'(32 * l), 32'd255);
    check_reg(16'h0108);

    for (int c = 0; c < 4; c++) begin
      pre = m_wck_pre[c];
      idle = m_wck_idle[c];
      s = cyc + 20;
      ca_plan[c][s - 4] = {1'b1, cas_bits(4'b1000)};
      // a burst k cycles after a sync, then a stop
      for (int k = 1; k <= pre + 3; k++) begin
        ca_plan[c][s] = {1'b1, cas_bits(4'(1 << (k % 3)))};
        burst_plan[c][s + k] = 1'b1;
        ca_plan[c][s + k + 2] = {1'b1, cas_bits(4'b1000)};
        s = s + k + 5;
      end
      // idle expiry: the burst one cycle after the last idle cycle still sees SYNCED
      ca_plan[c][s] = {1'b1, cas_bits(4'b0100)};
      s = s + pre + 2;
      ca_plan[c][s] = {1'b1, command_bits(1'b0, 4'd1, 6'd1)};
      burst_plan[c][s + idle + 1] = 1'b1;
      s = s + idle + 1;
      burst_plan[c][s + idle + 2] = 1'b1;
      s = s + idle + 6;
      // sync and stop together stop, a CAS without flags and unknown codes do nothing
      ca_plan[c][s] = {1'b1, cas_bits(4'b0001)};
      s = s + pre + 2;
      ca_plan[c][s] = {1'b1, cas_bits(4'b1001)};
      burst_plan[c][s + 2] = 1'b1;
      ca_plan[c][s + 5] = {1'b1, cas_bits(4'b0000)};
      ca_plan[c][s + 6] = {1'b1, 14'h3FFC};
      ca_plan[c][s + 7] = {1'b1, 14'h2AA8};
      burst_plan[c][s + 8] = 1'b1;
      s = s + 12;
      // a sync while SYNCED only restarts the idle count
      ca_plan[c][s] = {1'b1, cas_bits(4'b0010)};
      s = s + pre + 2;
      burst_plan[c][s] = 1'b1;
      ca_plan[c][s + idle] = {1'b1, cas_bits(4'b0010)};
      burst_plan[c][s + ((idle > 0) ? 2 * idle + 1 : 2)] = 1'b1;
      s = s + 2 * idle + 5;
      base[c] = s;
    end
    while (cyc < base[0] + 10 || cyc < base[1] + 10 || cyc < base[2] + 10 || cyc < base[3] + 10)
      wait_cycles(1);
    drain();
    check_status();
    for (int l = 0; l < 8; l++)
      for (int a = 0; a < tr_wptr[l]; a++) begin
        write_reg(16'h0400, {16'd0, 8'(a), 4'd0, 4'(l)});
        check_reg(16'h0430);
        check_reg(16'h043C);
      end

    // sustained traffic keeps SYNCED, then idle expiry and the OFF state in status
    for (int c = 0; c < 4; c++) begin
      sync_channel(c, 2);
      start_bursts(c, 4, 20);
    end
    wait_cycles(300);
    for (int c = 0; c < 4; c++) check_reg(16'h0108 + 16'(32 * c), 32'h3);
    drain();
    wait_cycles(300);
    for (int c = 0; c < 4; c++) check_reg(16'h0108 + 16'(32 * c), 32'h3);
    for (int c = 0; c < 4; c++) start_bursts(c, 6, 20);
    wait_cycles(100);
    drain();
    check_status();
    check_trace(0, tr_wptr[0] - 4, 4);

    // after a core reset, UNKNOWN holds through activity and a sync, and expires to OFF
    core_reset_pulse(30.0);
    s = cyc;
    for (int k = 0; k < 12; k++) burst_plan[1][s + 20 + 50 * k] = 1'b1;
    ca_plan[1][s + 300] = {1'b1, cas_bits(4'b0001)};
    burst_plan[2][s + 200] = 1'b1;
    ca_plan[3][s + 40] = {1'b1, cas_bits(4'b0100)};
    burst_plan[3][s + 50] = 1'b1;
    burst_plan[3][s + 140] = 1'b1;
    wait_core_ready();
    check_reg(16'h0108, 32'h3);
    while (cyc < s + 700) wait_cycles(1);
    drain();
    check_status();
  endtask

  task automatic test_qualifier();
    logic [31:0] match;
    logic [31:0] action;
    power_up();
    configure_channel(0, 16, 16);
    configure_channel(2, 20, 20);
    configure_channel(3, 12, 12);
    for (int c = 0; c < 4; c++) sync_channel(c, 2);
    for (int l = 0; l < 8; l++) write_reg(16'h0208 + 16'(32 * l), 32'd255);
    set_entry(0, entry_match(1, 1, 0, 0, 6'h00, 6'h01), entry_action(8'h0C, 7'h00, 1'b0, 1'b1));
    set_entry(1, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'h0C, 7'h1F, 1'b0, 1'b1));
    set_entry(2, entry_match(1, 0, 0, 0, 0, 0), entry_action(8'h30, 7'h20, 1'b1, 1'b0));
    set_entry(3, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'h30, 7'h20, 1'b1, 1'b0));
    set_entry(4, entry_match(1, 0, 4'b1010, 4'b1110, 0, 0), entry_action(8'h01, 7'h00, 1'b0, 1'b1));
    set_entry(5, entry_match(0, 1, 0, 0, 6'h20, 6'h21), entry_action(8'h02, 7'h07, 1'b1, 1'b0));
    set_entry(6, entry_match(0, 0, 0, 0, 0, 0), entry_action(8'hC0, 7'h00, 1'b1, 1'b1));
    set_entry(7, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'h80, 7'h10, 1'b0, 1'b1));
    set_entry(8, entry_match(1, 1, 4'd6, 4'hF, 0, 0), entry_action(8'hFF, 7'h00, 1'b1, 1'b0));
    set_entry(9, entry_match(0, 1, 4'd6, 4'hF, 0, 0), entry_action(8'hC0, 7'h00, 1'b1, 1'b0));
    wait_cycles(30);
    for (int c = 0; c < 4; c++) wait_settled(c);
    start_paired(0, 16, 16, 2, 50, 200);
    start_bursts(1, 4, 200);
    start_bursts(2, 6, 100);
    start_paired(3, 12, 12, 4, 50, 100);
    wait_cycles(600);
    drain();
    check_status();
    for (int l = 0; l < 8; l++) check_trace(l, tr_wptr[l] - 2, 2);

    // random tables
    for (int round = 0; round < 2; round++) begin
      clear_table();
      for (int l = 0; l < 8; l++) write_reg(16'h0210 + 16'(32 * l), 32'd1);
      for (int e = 0; e < qual_entries; e++) begin
        match = $urandom;
        if ($urandom_range(2) == 0) match[21:20] = 2'b11;
        if ($urandom_range(1) == 0) match[7:4] = 4'h0;
        if ($urandom_range(1) == 0) match[19:14] = 6'h00;
        action = $urandom;
        action[16] = $urandom_range(2) == 0;
        action[17] = $urandom_range(5) == 0;
        if ($urandom_range(2) == 0) action[6:0] = 7'h00;
        set_entry(e, match, action);
      end
      start_paired(0, 16, 16, 2, 50, 200);
      start_bursts(1, 4, 200);
      start_bursts(2, 6, 100);
      start_paired(3, 12, 12, 2, 50, 100);
      wait_cycles(500);
      drain();
      check_status();
      for (int l = 0; l < 8; l++) check_trace(l, tr_wptr[l] - 1, 1);
    end
    for (int e = 0; e < qual_entries; e += 5) begin
      check_reg(16'h1000 + 16'(8 * e));
      check_reg(16'h1004 + 16'(8 * e));
    end
    sweep_entries();
  endtask

  // bursts that match an entry exactly and that differ from it in one context bit
  task automatic probe_contexts(bit write, logic [3:0] bank, logic [5:0] col);
    logic [10:0] ctx [12];
    int first;
    int latency;
    ctx[0] = {col, bank, write};
    ctx[1] = {col, bank, !write};
    for (int k = 0; k < 10; k++) ctx[2 + k] = ctx[0] ^ (11'd2 << k);

    // channels two cycles apart, so that xtrig_out shows one channel at a time
    first = cyc + 40;
    for (int n = 0; n < 12; n++)
      for (int c = 0; c < 4; c++) begin
        latency = ctx[n][0] ? int'(m_wl[c]) : int'(m_rl[c]);
        ca_plan[c][first + 8 * n + 2 * c - latency] = {1'b1, command_bits(ctx[n][0], ctx[n][4:1], ctx[n][10:5])};
        burst_plan[c][first + 8 * n + 2 * c] = 1'b1;
      end
    drain();
  endtask

  // Every entry in turn is the only one with a nonzero action. Each lane sees
  // every bank and column bit once as a care bit and once as a don't-care bit.
  task automatic sweep_entries();
    logic [3:0] bank;
    logic [5:0] col;
    logic [9:0] care;
    logic [7:0] lanes;
    int first;
    clear_table();
    for (int c = 0; c < 4; c++) begin
      write_reg(16'h0100 + 16'(32 * c), 32'd0);
      configure_channel(c, 16 + c, 19 - c);
    end
    for (int c = 0; c < 4; c++) wait_settled(c);

    for (int e = 0; e < qual_entries; e++) begin
      // restart the traces before TRIGGERED and POST_COUNT can stop them
      if (e % 8 == 0)
        for (int l = 0; l < 8; l++) write_reg(16'h0210 + 16'(32 * l), 32'd1);
      bank = 4'($urandom);
      col = 6'($urandom);
      care = 10'($urandom);
      lanes = '0;
      for (int c = 0; c < 4; c++) lanes[2 * c + $urandom_range(1)] = 1'b1;

      // log only, reads
      for (int half = 0; half < 2; half++) begin
        set_entry(e, entry_match(1, 0, bank, half ? ~care[3:0] : care[3:0], col, half ? ~care[9:4] : care[9:4]),
                  entry_action(half ? ~lanes : lanes, 7'h00, 1'b1, 1'b0));
        probe_contexts(1'b0, bank, col);
      end

      // trigger only, writes, bank, column and care bits inverted
      for (int half = 0; half < 2; half++) begin
        set_entry(e, entry_match(0, 1, ~bank, half ? care[3:0] : ~care[3:0], ~col, half ? care[9:4] : ~care[9:4]),
                  entry_action(half ? ~lanes : lanes, 7'h00, 1'b0, 1'b1));
        probe_contexts(1'b1, ~bank, ~col);
      end

      // no context compared, bursts without a command
      set_entry(e, entry_match(1, 1, bank, 4'h0, col, 6'h00), entry_action(8'hFF, 7'h00, 1'b0, 1'b1));
      first = cyc + 10;
      for (int c = 0; c < 4; c++) burst_plan[c][first + 2 * c] = 1'b1;
      drain();
      write_reg(16'h1004 + 16'(8 * e), 32'd0);
      for (int l = 0; l < 8; l++) check_reg(16'h020C + 16'(32 * l));
    end
    check_status();
    for (int l = 0; l < 8; l++) check_trace(l, tr_wptr[l] - 1, 1);
  endtask

  task automatic test_trace();
    power_up();
    for (int c = 0; c < 4; c++) configure_channel(c, 16, 16);
    for (int c = 0; c < 4; c++) sync_channel(c, 2);
    set_entry(0, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'hFF, 7'h00, 1'b1, 1'b0));
    set_entry(1, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'hFF, 7'h08, 1'b0, 1'b1));
    write_reg(16'h0208, 32'd100);
    write_reg(16'h0228, 32'd0);
    write_reg(16'h0248, 32'd255);
    write_reg(16'h0268, 32'd1);
    for (int l = 4; l < 8; l++) write_reg(16'h0208 + 16'(32 * l), 32'd37);
    write_reg(16'h0110, 32'd20);
    write_reg(16'h0130, 32'd0);
    write_reg(16'h0150, 32'd255);
    write_reg(16'h0170, 32'd3);
    wait_cycles(30);
    for (int c = 0; c < 4; c++) wait_settled(c);

    // full-rate logging, then one unused-parity burst a lane as its trigger
    for (int c = 0; c < 4; c++) begin
      gen_err_kinds[c] = 3;
      start_paired(c, 16, 16, 2, 50, 20);
    end
    wait_cycles(700);
    for (int l = 0; l < 8; l++) begin
      force_kind[l] = 3;
      wait_cycles(8);
    end
    wait_cycles(400);
    drain();
    check_status();

    // every entry of a stopped trace and ring
    check_trace(0, 0, 256);
    check_ring(0, 0, 256);
    for (int k = 1; k <= 4; k++) begin
      check_entry(9, (rg_wptr[1] - k) & 255);
      check_entry(11, (rg_wptr[3] - k) & 255);
    end
    for (int l = 1; l < 8; l++) check_trace(l, tr_wptr[l] - 2, 2);

    // STOP on a running trace and ring, then RESTART of all
    write_reg(16'h0250, 32'd2);
    write_reg(16'h0158, 32'd2);
    for (int c = 0; c < 4; c++) start_paired(c, 16, 16, 2, 50, 20);
    wait_cycles(100);
    drain();
    check_status();
    write_reg(16'h0210, 32'd1, 4'b1110);
    write_reg(16'h0118, 32'd1, 4'b1110);
    check_status();
    for (int l = 0; l < 8; l++) write_reg(16'h0210 + 16'(32 * l), 32'd1);
    for (int c = 0; c < 4; c++) write_reg(16'h0118 + 16'(32 * c), 32'd1);
    check_status();
    for (int c = 0; c < 4; c++) start_paired(c, 16, 16, 2, 50, 20);
    wait_cycles(100);
    drain();
    check_status();
    for (int l = 0; l < 8; l++) check_trace(l, 0, 1);
    for (int c = 0; c < 4; c++) check_ring(c, 0, 1);
  endtask

  // the eight words must be one whole entry, old or new
  task automatic live_entry(int source, int a);
    logic [255:0] seen;
    logic [255:0] now;
    logic [255:0] prior;
    bit now_known;
    bit old_known;
    logic [31:0] word;
    write_reg(16'h0400, {16'd0, 8'(a), 4'd0, 4'(source)});
    if (source < 8) begin
      now = tr_mem[source][a];
      prior = tr_prev[source][a];
      now_known = tr_known[source][a];
      old_known = tr_prev_known[source][a];
    end else begin
      now = {192'd0, rg_mem[source - 8][a]};
      prior = {192'd0, rg_prev[source - 8][a]};
      now_known = rg_known[source - 8][a];
      old_known = rg_prev_known[source - 8][a];
    end
    for (int k = 0; k < 8; k++) begin
      read_reg(16'h0420 + 16'(4 * k), word);
      seen[32*k +: 32] = word;
    end
    checks++;
    if (!(now_known && seen == now) && !(old_known && seen == prior))
      fail($sformatf("entry %0d of source %0d mixes bursts or is wrong: %h (new %h, old %h)",
                     a, source, seen, now, prior));
  endtask

  task automatic test_readback_live();
    int offset;
    power_up();
    configure_channel(0, 16, 16);
    configure_channel(1, 16, 16);
    for (int c = 0; c < 4; c++) sync_channel(c, 2);
    set_entry(0, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'h0F, 7'h00, 1'b1, 1'b0));
    set_entry(1, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'h80, 7'h08, 1'b0, 1'b1));
    wait_cycles(30);
    wait_settled(0);
    wait_settled(1);
    start_paired(0, 16, 16, 2, 50, 20);
    start_paired(1, 16, 16, 2, 50, 20);
    start_bursts(3, 10, 0);
    wait_cycles(300);
    for (int n = 0; n < 40; n++) begin
      if (n % 4 == 0) force_kind[7] = 3;
      offset = int'($urandom_range(3)) - 1;
      live_entry(n % 4, (tr_wptr[n % 4] + offset) & 255);
      if (n % 5 == 0) live_entry(8 + n % 2, (rg_wptr[n % 2] + offset) & 255);
    end
    write_reg(16'h0400, 32'h0000_050C);
    write_reg(16'h0400, 32'h0000_050F);
    write_reg(16'h0400, 32'h0000_0701);
    check_reg(16'h0400);
    drain();
    check_status();
    check_trace(0, tr_wptr[0] - 2, 2);
  endtask

  // apb accesses next to resets
  task automatic first_access(string what);
    logic [31:0] rdata;
    bit err;
    bit done;
    apb_xfer(1'b0, 16'h0000, '0, 4'h0, rdata, err, done);
    checks++;
    if (!done)
      fail($sformatf("first access after %s aborted", what));
    else if (err && rdata !== '0)
      fail($sformatf("first access after %s: PSLVERR with data %h", what, rdata));
    else if (!err && (rdata[31:16] !== 16'h4C50 || rdata[7:0] !== 8'(Revision)))
      fail($sformatf("first access after %s read %h", what, rdata));
    $display("lpc_tb: first access after %s: %s", what, err ? "PSLVERR" : "completed");
  endtask

  task automatic table_for_resets();
    set_entry(0, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'hFF, 7'h1F, 1'b1, 1'b0));
    set_entry(1, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'hFF, 7'h04, 1'b0, 1'b1));
    for (int l = 0; l < 8; l++) write_reg(16'h0208 + 16'(32 * l), 32'd255);
  endtask

  task automatic traffic_for_resets();
    for (int c = 0; c < 4; c++) start_bursts(c, 2 + c, 60);
  endtask

  // a reset of one or both domains, asserted in cycle k of a transfer
  task automatic reset_in_transfer(int kind, int k, bit write);
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit err;
    bit done;
    real asserted;
    real completed;
    old_value = {24'd0, m_ring_post[3]};
    new_value = {24'd0, ~m_ring_post[3]};
    asserted = 0.0;
    completed = 0.0;
    fork
      begin
        if (kind == 0)
          apb_xfer(write, write ? 16'h0144 : 16'h0000, 32'h0000_1234, 4'hF, rdata, err, done);
        else
          apb_xfer(write, write ? 16'h0170 : 16'h0000, new_value, 4'hF, rdata, err, done);
        completed = $realtime;
      end
      begin
        @(posedge apb_clk);
        repeat (k) @(posedge apb_clk);
        #0.7;
        asserted = $realtime;
        if (kind != 1) core_rst_n = 1'b0;
        if (kind != 0) apb_rst_n = 1'b0;
        #20.0;
        apb_rst_n = 1'b1;
        #4.0;
        core_rst_n = 1'b1;
      end
    join
    checks++;
    if (kind != 1 && done && !err && completed > asserted + 4.0 * apb_period && asserted > 0.0)
      fail($sformatf("transfer completed without PSLVERR %0.1f ns into a core reset (k=%0d)",
                     completed - asserted, k));
    if (done && err && rdata !== '0) fail("PSLVERR with read data");
    if (done && !err && !write && rdata !== {16'h4C50, 8'(qual_entries), 8'(Revision)})
      fail($sformatf("read during reset gave %h", rdata));
    wait_core_ready();
    if (kind == 0) begin
      check_reg(16'h0144);
    end else begin
      read_reg(16'h0170, value);
      checks++;
      if (kind == 1 && write) begin
        if (done && !err && value !== new_value) fail("completed write lost by an APB reset");
        if (value !== old_value && value !== new_value)
          fail($sformatf("write cut by an APB reset left %h", value));
        m_ring_post[3] = value[7:0];
      end
      check_reg(16'h0170);
    end
  endtask

  task automatic test_resets();
    // both resets at minimum length from a random start
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    model_power_up();
    gen_reset();
    run_model = 1'b1;
    #20.0;
    apb_rst_n = 1'b1;
    #4.0;
    core_rst_n = 1'b1;
    first_access("both resets");
    wait_core_ready();
    learn_id();
    check_status();

    // errors before the table is written: no log, no trigger
    traffic_for_resets();
    wait_cycles(300);
    drain();
    check_status();

    table_for_resets();
    write_reg(16'h0100, {15'd0, 1'b1, 1'b0, 7'd16, 1'b0, 7'd16});
    wait_settled(0);
    start_paired(0, 16, 16, 2, 50, 60);
    for (int c = 1; c < 4; c++) start_bursts(c, 2 + c, 60);
    wait_cycles(200);

    // core reset alone in mid-traffic, four release phases
    for (int n = 0; n < 4; n++) begin
      #(0.23 * n);
      core_reset_pulse(24.0);
      first_access("core reset");
      wait_core_ready();
      check_reg(16'h0004);
      wait_cycles(40 + n);
      drain();
      check_status();
      table_for_resets();
      traffic_for_resets();
      wait_cycles(100);
    end

    // apb reset alone in mid-traffic
    apb_reset_pulse(20.0);
    first_access("APB reset");
    wait_cycles(100);

    // both together in mid-traffic
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #20.0;
    apb_rst_n = 1'b1;
    #4.0;
    core_rst_n = 1'b1;
    first_access("both resets in traffic");
    wait_core_ready();
    drain();
    check_status();

    // resets in every cycle of a transfer
    write_reg(16'h0170, 32'h0000_0033);
    for (int kind = 0; kind < 3; kind++)
      for (int k = 0; k < 10; k++) begin
        reset_in_transfer(kind, k, 1'b1);
        reset_in_transfer(kind, k, 1'b0);
        if (kind != 1) write_reg(16'h0170, 32'h0000_0033);
      end

    table_for_resets();
    traffic_for_resets();
    wait_cycles(200);
    drain();
    check_status();
    for (int l = 0; l < 8; l++) check_trace(l, tr_wptr[l] - 1, 1);
  endtask

  // command rings and resets at the ports

  // ca_valid in every cycle, with bits that decode to no command
  task automatic plan_commands(int c, int first, int count);
    for (int t = first; t < first + count; t++)
      ca_plan[c][t] = {1'b1, 14'($urandom) | 14'h0004};
  endtask

  task automatic expect_reg(string what, logic [15:0] addr, logic [31:0] expected, logic [31:0] care = '1);
    logic [31:0] value;
    read_reg(addr, value);
    checks++;
    if ((value & care) !== (expected & care))
      fail($sformatf("%s: read %h expected %h, seen %h", what, addr, expected & care, value & care));
  endtask

  function automatic void forget_ring_words(int c, int first);
    for (int a = 0; a < 256; a++)
      if (rg_wcyc[c][a] >= first) begin
        rg_known[c][a] = 1'b0;
        rg_prev_known[c][a] = 1'b0;
      end
  endfunction

  task automatic test_ring_command();
    int first;
    power_up();

    // ring 0 runs from reset
    plan_commands(0, cyc + 4, 20);
    drain();
    expect_reg("RING_STATUS of channel 0 after 20 CA cycles", 16'h0114, 32'h0000_000A);
    write_reg(16'h0118, 32'd3);
    expect_reg("RING_STATUS of channel 0 after RING_CMD with RESTART and STOP", 16'h0114, 32'h0000_0200);
    plan_commands(0, cyc + 4, 6);
    drain();
    expect_reg("RING_STATUS of channel 0 six CA cycles after RESTART and STOP", 16'h0114, 32'h0000_0200);
    plan_commands(0, cyc + 4, 120);
    drain();
    expect_reg("RING_STATUS of channel 0 120 CA cycles after RESTART and STOP", 16'h0114, 32'h0000_0200);
    check_reg(16'h000C);
    check_ring(0, 0, 12);
    write_reg(16'h0118, 32'd1);
    plan_commands(0, cyc + 4, 10);
    drain();
    expect_reg("RING_STATUS of channel 0 after RESTART and ten CA cycles", 16'h0114, 32'h0000_0005);
    check_ring(0, 0, 6);

    // ring 1 wrapped and triggered, commanded while its CA traffic goes on
    set_entry(0, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'h0C, 7'h00, 1'b0, 1'b1));
    write_reg(16'h0130, 32'd255);
    first = cyc + 4;
    plan_commands(1, first, 900);
    while (cyc < first + 560) wait_cycles(1);
    burst_plan[1][cyc + 4] = 1'b1;
    wait_cycles(40);
    check_reg(16'h0134, 32'h0000_0700);
    first = cyc;
    write_reg(16'h0138, 32'd3);
    // the model wrote on until the end of the transfer
    forget_ring_words(1, first - 2);
    expect_reg("RING_STATUS of channel 1 after RESTART and STOP under CA traffic", 16'h0134, 32'h0000_0200);
    wait_cycles(60);
    expect_reg("RING_STATUS of channel 1 60 cycles later", 16'h0134, 32'h0000_0200);
    check_reg(16'h000C);
    drain();
    expect_reg("RING_STATUS of channel 1 after its CA traffic", 16'h0134, 32'h0000_0200);
    check_status();
    write_reg(16'h0138, 32'd1);
    plan_commands(1, cyc + 4, 16);
    drain();
    expect_reg("RING_STATUS of channel 1 after RESTART and 16 CA cycles", 16'h0134, 32'h0000_0008);
    check_ring(1, 0, 8);

    // a trace takes both bits the same way
    set_entry(1, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'h01, 7'h00, 1'b1, 1'b0));
    for (int i = 0; i < 6; i++) burst_plan[0][cyc + 10 + 4 * i] = 1'b1;
    drain();
    check_reg(16'h020C);
    write_reg(16'h0210, 32'd3);
    expect_reg("TRACE_STATUS of lane 0 after TRACE_CMD with RESTART and STOP", 16'h020C, 32'h0000_0200);
    for (int i = 0; i < 6; i++) burst_plan[0][cyc + 10 + 4 * i] = 1'b1;
    drain();
    expect_reg("TRACE_STATUS of lane 0 six bursts later", 16'h020C, 32'h0000_0200);
    check_status();
    check_trace(0, 0, 6);
  endtask

  // Entries around each write pointer at the fall of core_rst_n. Sources 0 to 7
  // are the traces and 8 to 11 the rings. Rule 0 means the entry must hold the
  // write of the model, 1 either that or the old value, 2 the old value.
  int rs_count [12];
  int rs_addr [12][16];
  int rs_cycle [12][16];
  int rs_rule [12][16];
  logic [255:0] rs_new [12][16];
  logic [255:0] rs_old [12][16];
  bit rs_new_known [12][16];
  bit rs_old_known [12][16];
  int rs_compared = 0;
  int rs_kept = 0;
  int rs_in_flight = 0;
  int rs_xtrig_bad = 0;

  function automatic string source_name(int s);
    return s < 8 ? $sformatf("trace %0d", s) : $sformatf("ring %0d", s - 8);
  endfunction

  // A logged burst is qualified in cycle N + 3, so its write cannot come before
  // the edge that ends that cycle, and it is in the macro by the end of N + 8.
  // A ring word cannot be written before its slot 1 is sampled. Ring words are
  // taken as written twelve cycles after slot 1, as elsewhere in this bench.
  function automatic void snapshot_entries(int k);
    int a;
    int n;
    int addr;
    int written;
    for (int s = 0; s < 12; s++) begin
      a = s < 8 ? tr_wptr[s] : rg_wptr[s - 8];
      n = 0;
      while (n < 10 && (s < 8 ? tr_wcyc[s][(a - n - 1) & 255] : rg_wcyc[s - 8][(a - n - 1) & 255]) >= k - 13)
        n++;
      rs_count[s] = n + 2;
      for (int i = 0; i < n + 2; i++) begin
        addr = (a - n + i) & 255;
        rs_addr[s][i] = addr;
        if (s < 8) begin
          rs_new[s][i] = tr_mem[s][addr];
          rs_new_known[s][i] = tr_known[s][addr];
          rs_old[s][i] = tr_prev[s][addr];
          rs_old_known[s][i] = tr_prev_known[s][addr];
          written = tr_wcyc[s][addr];
        end else begin
          rs_new[s][i] = {192'd0, rg_mem[s - 8][addr]};
          rs_new_known[s][i] = rg_known[s - 8][addr];
          rs_old[s][i] = {192'd0, rg_prev[s - 8][addr]};
          rs_old_known[s][i] = rg_prev_known[s - 8][addr];
          written = rg_wcyc[s - 8][addr];
        end
        if (i >= n) begin
          rs_cycle[s][i] = -1;
          rs_rule[s][i] = 2;
          rs_old[s][i] = rs_new[s][i];
          rs_old_known[s][i] = rs_new_known[s][i];
        end else begin
          rs_cycle[s][i] = written;
          if (s < 8)
            rs_rule[s][i] = written >= k - 3 ? 2 : (written <= k - 9 ? 0 : 1);
          else
            rs_rule[s][i] = written >= k ? 2 : (written <= k - 12 ? 0 : 1);
        end
      end
    end
  endfunction

  // word 0 of each entry read back and compared, then the model takes what the macro holds
  task automatic compare_entries(int r, int k);
    logic [31:0] word;
    bit new_match;
    bit old_match;
    bit gap;
    int addr;
    string what;
    for (int s = 0; s < 12; s++) begin
      gap = 1'b0;
      for (int i = 0; i < rs_count[s]; i++) begin
        addr = rs_addr[s][i];
        write_reg(16'h0400, {16'd0, 8'(addr), 4'd0, 4'(s)});
        read_reg(16'h0420, word);
        new_match = rs_new_known[s][i] && word === rs_new[s][i][31:0];
        old_match = rs_old_known[s][i] && word === rs_old[s][i][31:0];
        what = $sformatf("core reset %0d, fall in cycle %0d: %s entry %0d", r, k, source_name(s), addr);
        if (rs_cycle[s][i] >= 0 && s < 8)
          what = $sformatf("%s (burst of cycle %0d)", what, rs_cycle[s][i]);
        else if (rs_cycle[s][i] >= 0)
          what = $sformatf("%s (word of cycle %0d)", what, rs_cycle[s][i]);
        else
          what = $sformatf("%s (%0d past the write pointer)", what, i - rs_count[s] + 2);
        case (rs_rule[s][i])
          0: if (rs_new_known[s][i]) begin
            checks++;
            rs_compared++;
            if (!new_match)
              fail($sformatf("%s was not written before the fall: word 0 reads %h, expected %h",
                             what, word, rs_new[s][i][31:0]));
          end
          1: if (rs_new_known[s][i] && rs_old_known[s][i]) begin
            checks++;
            rs_compared++;
            if (!new_match && !old_match)
              fail($sformatf("%s: word 0 reads %h, expected %h or the old %h",
                             what, word, rs_new[s][i][31:0], rs_old[s][i][31:0]));
          end
          default: if (rs_old_known[s][i]) begin
            checks++;
            rs_compared++;
            rs_kept++;
            if (rs_cycle[s][i] >= 0) rs_in_flight++;
            if (!old_match)
              fail($sformatf("%s was written from the fall of core_rst_n on: word 0 reads %h, held %h before the reset",
                             what, word, rs_old[s][i][31:0]));
          end
        endcase
        if (rs_cycle[s][i] >= 0) begin
          checks++;
          if (gap && new_match && !old_match)
            fail($sformatf("%s holds its burst, but an older entry does not", what));
          if (old_match && !new_match) gap = 1'b1;
        end
        if (s < 8) begin
          if (old_match && !new_match) tr_mem[s][addr] = rs_old[s][i];
          tr_known[s][addr] = new_match || old_match;
        end else begin
          if (old_match && !new_match) rg_mem[s - 8][addr] = rs_old[s][i][63:0];
          rg_known[s - 8][addr] = new_match || old_match;
        end
      end
    end
  endtask

  // xtrig_out 1 ps after the fall and after every rising edge until twelve after the release
  task automatic watch_xtrig(int r, int k);
    int edges;
    int after;
    bit seen;
    seen = 1'b0;
    edges = 0;
    after = 0;
    #0.001;
    checks++;
    if (xtrig_out !== 1'b0) begin
      fail($sformatf("core reset %0d: xtrig_out is %b 1 ps after core_rst_n fell in cycle %0d", r, xtrig_out, k));
      seen = 1'b1;
    end
    while (!core_rst_n || after < 12) begin
      @(posedge core_clk);
      #0.001;
      edges++;
      if (core_rst_n) after++;
      checks++;
      if (xtrig_out !== 1'b0 && !seen) begin
        fail($sformatf("core reset %0d: xtrig_out is %b after rising edge %0d of core_clk since core_rst_n fell in cycle %0d%s",
                       r, xtrig_out, edges, k, core_rst_n ? ", after the release" : ""));
        seen = 1'b1;
      end
    end
    if (seen) rs_xtrig_bad++;
  endtask

  task automatic reset_phase_table(bit trig);
    set_entry(0, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'hFF, 7'h00, 1'b1, 1'b0));
    if (trig) begin
      set_entry(1, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'hF0, 7'h00, 1'b0, 1'b1));
      for (int l = 4; l < 8; l++) write_reg(16'h0208 + 16'(32 * l), 32'd255);
      write_reg(16'h0150, 32'd255);
      write_reg(16'h0170, 32'd255);
    end
  endtask

  // Core resets at random phases in full traffic. Every lane logs every burst,
  // channels 2 and 3 trigger on alternate cycles, and every channel has a CA
  // cycle in every cycle until just after the fall. The first round wraps
  // every trace and ring without a trigger.
  task automatic test_core_reset_phase();
    int resets;
    int length;
    int first;
    int offset;
    int k;
    real hold;
    resets = 20;
    void'($value$plusargs("resets=%d", resets));
    power_up();
    for (int r = 0; r < resets; r++) begin
      reset_phase_table(r > 0);
      for (int c = 0; c < 4; c++) start_bursts(c, 2, 0);
      gen_next[3] = cyc + 2;
      length = r == 0 ? 600 : 100 + $urandom_range(160);
      first = cyc + 2;
      for (int c = 0; c < 4; c++) plan_commands(c, first + c % 2, length + 8);
      wait_cycles(length);

      // the posedge comes 468 or 469 ps after the negedge, so the fall stays 6 ps clear of both
      do offset = 6 + $urandom_range(925); while (offset > 462 && offset < 475);
      #(0.001 * offset);
      k = core_clk ? cyc : cyc - 1;
      snapshot_entries(k);
      hold = r % 2 ? 24.0 + 0.001 * $urandom_range(16000) : 24.0;
      core_rst_n = 1'b0;
      fork
        begin
          #(hold);
          core_rst_n = 1'b1;
        end
        watch_xtrig(r, k);
      join
      wait_core_ready();
      drain();
      compare_entries(r, k);
    end
    check_status();
    $display("lpc_tb: %0d core resets, %0d entries compared, %0d kept, %0d of them with a write in flight at the fall, xtrig_out high in %0d resets",
             resets, rs_compared, rs_kept, rs_in_flight, rs_xtrig_bad);
    checks++;
    if (rs_in_flight < 8 * resets)
      fail($sformatf("only %0d entries with a write in flight at the fall were compared", rs_in_flight));
  endtask

  // A write raised at the third rising edge of apb_clk in an APB reset and
  // held through it. The bursts of channel 0 stop quiet_ns after the fall when
  // that is positive.
  task automatic held_write(logic [15:0] addr, logic [31:0] data, real low_ns, real quiet_ns,
                            output int release_cycle, output bit done, output bit err);
    int waited;
    done = 1'b0;
    err = 1'b0;
    release_cycle = 0;
    @(posedge apb_clk);
    #0.7;
    apb_rst_n = 1'b0;
    fork
      begin
        #(low_ns);
        apb_rst_n = 1'b1;
        release_cycle = cyc;
      end
      begin
        if (quiet_ns > 0.0) begin
          #(quiet_ns);
          gen_mode[0] = 0;
        end
      end
      begin
        repeat (3) @(posedge apb_clk);
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= 1'b1;
        apb_paddr <= addr;
        apb_pwdata <= data;
        apb_pstrb <= 4'hF;
        @(posedge apb_clk);
        apb_penable <= 1'b1;
        waited = 0;
        while (!done && waited < 200) begin
          @(negedge apb_clk);
          waited++;
          if (apb_pready === 1'b1) begin
            done = 1'b1;
            err = apb_pslverr === 1'b1;
            if (!apb_rst_n) fail($sformatf("write %h completed during the APB reset", addr));
          end
        end
        @(posedge apb_clk);
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
      end
    join
    checks++;
    if (!done)
      fail($sformatf("write %h held through an APB reset never completed", addr));
    else if (err)
      fail($sformatf("write %h held through an APB reset completed with PSLVERR", addr));
  endtask

  task automatic test_apb_reset_hold();
    logic [31:0] status;
    logic [31:0] word;
    int release_cycle;
    int logged;
    int by_release;
    bit done;
    bit err;
    power_up();
    set_entry(0, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'hFF, 7'h00, 1'b1, 1'b0));
    set_entry(1, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'h80, 7'h00, 1'b0, 1'b1));
    write_reg(16'h0210, 32'd1);

    // STOP held through the reset while lane 0 logs at full rate
    start_bursts(0, 2, 0);
    burst_plan[3][cyc + 20] = 1'b1;
    wait_cycles(40);
    held_write(16'h0210, 32'd2, 68.0, -1.0, release_cycle, done, err);
    logged = tr_wptr[0];
    by_release = 0;
    for (int a = 0; a < logged; a++)
      if (tr_wcyc[0][a] <= release_cycle - 10) by_release++;
    if (done && !err) model_write(16'h0210, 32'd2, 4'hF);
    read_reg(16'h020C, status);
    $display("lpc_tb: STOP held through an APB reset: TRACE_STATUS %h, %0d bursts logged by the release, %0d by the end of the write",
             status, by_release, logged);
    checks++;
    if (tr_wrap[0])
      fail("scenario error: lane 0 wrapped before the STOP");
    else if (status[9] !== 1'b1)
      fail($sformatf("TRACE_STATUS of lane 0 reads %h after a STOP held through an APB reset: not stopped", status));
    else if (int'(status[7:0]) < by_release)
      fail($sformatf("TRACE_STATUS of lane 0 reads %h after a STOP held through an APB reset: WPTR %0d, but %0d bursts were logged before the release, so the STOP acted during the reset",
                     status, status[7:0], by_release));
    else if (int'(status[7:0]) > logged)
      fail($sformatf("TRACE_STATUS of lane 0 reads %h after a STOP held through an APB reset: WPTR %0d, more than the %0d bursts logged by the end of the write",
                     status, status[7:0], logged));

    // the hardware stopped inside the transfer, the model at its end
    if (status[9] === 1'b1 && int'(status[7:0]) <= logged) begin
      for (int a = status[7:0]; a < logged; a++) begin
        tr_mem[0][a] = tr_prev[0][a];
        tr_known[0][a] = tr_prev_known[0][a];
      end
      tr_wptr[0] = status[7:0];
    end
    drain();
    check_status();

    // RESTART held through the reset of the stopped trace, bursts only until 15 ns before the release
    start_bursts(0, 2, 0);
    wait_cycles(10);
    held_write(16'h0210, 32'd1, 68.0, 53.0, release_cycle, done, err);
    if (done && !err) model_write(16'h0210, 32'd1, 4'hF);
    drain();
    expect_reg("TRACE_STATUS of lane 0 after a RESTART held through an APB reset", 16'h020C, 32'h0000_0000);
    for (int a = 0; a < 8; a++) begin
      write_reg(16'h0400, {16'd0, 8'(a), 8'd0});
      read_reg(16'h0420, word);
      checks++;
      if (tr_known[0][a] && word !== tr_mem[0][a][31:0])
        fail($sformatf("lane 0 entry %0d was written while an APB reset held a RESTART of the stopped trace: word 0 reads %h, held %h",
                       a, word, tr_mem[0][a][31:0]));
    end
    check_status();
    check_trace(0, 0, 4);
  endtask

  // RESTART held through an APB reset

  // the trace of the lane before the transfer, and the bursts it logs from then on
  logic [255:0] before_mem [256];
  bit before_known [256];
  int before_cycle [256];
  int before_wptr;
  int before_seen;
  logic [255:0] logged_mem [256];
  int logged_cycle [256];
  int logged_count;

  function automatic void keep_trace(int lane);
    for (int a = 0; a < 256; a++) begin
      before_mem[a] = tr_mem[lane][a];
      before_known[a] = tr_known[lane][a];
      before_cycle[a] = tr_wcyc[lane][a];
    end
    before_wptr = tr_wptr[lane];
    before_seen = bursts_seen[lane];
  endfunction

  // the model has gone on logging without the RESTART, so the lane's bursts
  // since keep_trace sit in order from the old pointer
  function automatic void collect_logged(int lane);
    int a;
    logged_count = bursts_seen[lane] - before_seen;
    if (logged_count > 200 || ((before_wptr + logged_count) & 255) != tr_wptr[lane]) begin
      fail($sformatf("scenario error: lane %0d logged %0d bursts, its pointer moved from %0d to %0d",
                     lane, logged_count, before_wptr, tr_wptr[lane]));
      logged_count = 0;
    end
    for (int i = 0; i < logged_count; i++) begin
      a = (before_wptr + i) & 255;
      logged_mem[i] = tr_mem[lane][a];
      logged_cycle[i] = tr_wcyc[lane][a];
    end
  endfunction

  // the trace after one RESTART between logged bursts j - 1 and j
  function automatic void restart_between(int lane, int j);
    int a;
    for (int k = 0; k < 256; k++) begin
      tr_mem[lane][k] = before_mem[k];
      tr_known[lane][k] = before_known[k];
      tr_wcyc[lane][k] = before_cycle[k];
    end
    for (int i = 0; i < logged_count; i++) begin
      a = i < j ? (before_wptr + i) & 255 : i - j;
      tr_mem[lane][a] = logged_mem[i];
      tr_known[lane][a] = 1'b1;
      tr_wcyc[lane][a] = logged_cycle[i];
    end
    for (int k = 0; k < 256; k++) begin
      tr_prev[lane][k] = tr_mem[lane][k];
      tr_prev_known[lane][k] = tr_known[lane][k];
    end
    tr_wptr[lane] = logged_count - j;
    tr_wrap[lane] = 1'b0;
    tr_stopped[lane] = 1'b0;
    tr_triggered[lane] = 1'b0;
    if (j == logged_count) tr_follow[lane] = 1'b0;
  endfunction

  function automatic string cycle_from_fall(int cycle, int fell);
    return cycle >= fell ? $sformatf("cycle %0d, %0d after the fall of apb_rst_n", cycle, cycle - fell)
                         : $sformatf("cycle %0d, %0d before the fall of apb_rst_n", cycle, fell - cycle);
  endfunction

  // the burst of the lane whose data word 0 reads word
  function automatic string burst_of_word(logic [31:0] word, int fell);
    for (int i = logged_count - 1; i >= 0; i--)
      if (logged_mem[i][31:0] === word)
        return $sformatf("the burst of %s", cycle_from_fall(logged_cycle[i], fell));
    for (int a = 0; a < 256; a++)
      if (before_known[a] && before_mem[a][31:0] === word)
        return $sformatf("the burst of %s", cycle_from_fall(before_cycle[a], fell));
    return "no burst of the lane";
  endfunction

  // TRACE_CMD of the lane with RESTART, its setup phase at the next rising
  // edge of apb_clk. apb_rst_n falls offset_ns into the given cycle of the
  // transfer (0 is the setup cycle) while the master holds the transfer, and
  // the bursts stop when it completes.
  task automatic held_restart(int lane, int phase, real offset_ns, real low_ns, output int opened, output int fell,
                              output int released, output int completed, output bit done, output bit err);
    int waited;
    done = 1'b0;
    err = 1'b0;
    fell = 0;
    released = 0;
    @(posedge apb_clk);
    opened = cyc;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b1;
    apb_paddr <= 16'h0210 + 16'(32 * lane);
    apb_pwdata <= 32'd1;
    apb_pstrb <= 4'hF;
    fork
      begin
        repeat (phase) @(posedge apb_clk);
        #(offset_ns);
        fell = cyc;
        apb_rst_n = 1'b0;
        #(low_ns);
        apb_rst_n = 1'b1;
        released = cyc;
      end
      begin
        @(posedge apb_clk);
        apb_penable <= 1'b1;
        waited = 0;
        while (!done && waited < 200) begin
          @(negedge apb_clk);
          waited++;
          if (apb_pready === 1'b1) begin
            done = 1'b1;
            err = apb_pslverr === 1'b1;
            stop_traffic();
          end
        end
        @(posedge apb_clk);
        completed = cyc;
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
      end
    join
  endtask

  // A RESTART held through an APB reset, with the reset falling in each cycle
  // of the transfer, while every lane logs at full rate. A second performance
  // after the release sets WPTR back to 0 once more, so the entries just past
  // the final WPTR then hold bursts logged after the first performance, where
  // one RESTART leaves bursts logged before it.
  task automatic test_apb_reset_repeat();
    int phases [6];
    real offsets [6];
    real lengths [3];
    int lanes [2];
    int lane;
    int phase;
    int opened;
    int fell;
    int released;
    int completed;
    bit done;
    bit err;
    logic [31:0] status;
    logic [31:0] word;
    int wptr;
    int earliest;
    int latest;
    int acted_from;
    int acted_to;
    int before_fall;
    int in_reset;
    int after_release;
    int addresses [$];
    int differing;
    string first_report;
    string what;
    int cases;
    int compared;
    int wptr_min;
    int wptr_max;
    // the early fall in the first access cycle lets the core take the write during the reset
    phases = '{0, 1, 1, 2, 3, 4};
    offsets = '{2.0, 0.3, 2.0, 2.0, 2.0, 2.0};
    lengths = '{100.0, 163.4, 200.0};
    lanes = '{3, 6};
    cases = 0;
    before_fall = 0;
    in_reset = 0;
    after_release = 0;
    compared = 0;
    wptr_min = 256;
    wptr_max = 0;
    power_up();
    set_entry(0, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'hFF, 7'h00, 1'b1, 1'b0));
    set_entry(1, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'h01, 7'h00, 1'b0, 1'b1));

    for (int p = 0; p < 6; p++)
      for (int n = 0; n < 3; n++)
        for (int m = 0; m < 2; m++) begin
          lane = lanes[m];
          phase = phases[p];
          what = $sformatf("RESTART of lane %0d held through an APB reset of %0.1f ns, %0.1f ns into cycle %0d of the transfer",
                           lane, lengths[n], offsets[p], phase);

          // 160 entries before the transfer
          write_reg(16'h0210 + 16'(32 * lane), 32'd1);
          for (int c = 0; c < 4; c++) start_bursts(c, 2, 0);
          wait_cycles(320);
          keep_trace(lane);
          held_restart(lane, phase, offsets[p], lengths[n], opened, fell, released, completed, done, err);
          drain();
          collect_logged(lane);
          cases++;
          checks++;
          if (!done)
            fail($sformatf("%s: the write never completed", what));
          else if (err)
            fail($sformatf("%s: the write completed with PSLVERR", what));

          // The RESTART can act at any core edge from the setup phase to the
          // completion. A burst is written between cycles N + 3 and N + 8.
          earliest = 0;
          latest = 0;
          for (int i = 0; i < logged_count; i++) begin
            if (logged_cycle[i] < opened - 9) earliest++;
            if (logged_cycle[i] <= completed + 1) latest++;
          end
          read_reg(16'h020C + 16'(32 * lane), status);
          wptr = status[7:0];
          checks++;
          if (status[31:8] !== '0 || wptr > logged_count - earliest || wptr < logged_count - latest) begin
            fail($sformatf("%s: TRACE_STATUS reads %h, one RESTART in the transfer leaves WPTR %0d to %0d and WRAP, STOPPED and TRIGGERED at 0",
                           what, status, logged_count - latest, logged_count - earliest));
            restart_between(lane, logged_count);
            for (int a = 0; a < 256; a++) tr_known[lane][a] = 1'b0;
            tr_wptr[lane] = wptr;
            tr_wrap[lane] = status[8];
            continue;
          end
          restart_between(lane, logged_count - wptr);
          if (wptr < wptr_min) wptr_min = wptr;
          if (wptr > wptr_max) wptr_max = wptr;

          // where the RESTART acted, for the summary
          acted_from = wptr < logged_count ? logged_cycle[logged_count - wptr - 1] + 3 : opened;
          acted_to = wptr > 0 ? logged_cycle[logged_count - wptr] + 8 : completed;
          if (acted_to <= fell) before_fall++;
          else if (acted_from >= fell && acted_to <= released) in_reset++;
          else if (acted_from >= released) after_release++;

          // first and last entry since the RESTART, and eight past WPTR, with one report a case
          addresses.delete();
          if (wptr >= 1) addresses.push_back(0);
          if (wptr >= 2) addresses.push_back(wptr - 1);
          for (int i = 0; i < 8; i++) addresses.push_back(wptr + i);
          differing = 0;
          first_report = "";
          foreach (addresses[i]) begin
            write_reg(16'h0400, {16'd0, 8'(addresses[i]), 4'd0, 4'(lane)});
            read_reg(16'h0420, word);
            if (!tr_known[lane][addresses[i]]) continue;
            checks++;
            compared++;
            if (word !== tr_mem[lane][addresses[i]][31:0]) begin
              if (differing == 0)
                first_report = $sformatf("entry %0d word 0 reads %h, %s, where one RESTART leaves %h, the burst of %s",
                                         addresses[i], word, burst_of_word(word, fell), tr_mem[lane][addresses[i]][31:0],
                                         cycle_from_fall(tr_wcyc[lane][addresses[i]], fell));
              differing++;
              tr_known[lane][addresses[i]] = 1'b0;
            end
          end
          if (differing > 0)
            fail($sformatf("%s: WPTR %0d, %0d of %0d entries read back differ from one RESTART, first %s",
                           what, wptr, differing, addresses.size(), first_report));
        end

    check_status();
    for (int m = 0; m < 2; m++) check_trace(lanes[m], tr_wptr[lanes[m]] - 1, 2);
    $display("lpc_tb: %0d RESTARTs held through APB resets, WPTR %0d to %0d after them, %0d entries compared",
             cases, wptr_min, wptr_max, compared);
    $display("lpc_tb: RESTART acted before the fall of apb_rst_n in %0d, during the reset in %0d, after the release in %0d, across the fall or the release in %0d",
             before_fall, in_reset, after_release, cases - before_fall - in_reset - after_release);
  endtask

  // ECO revision cases

  // one character a burst on each lane, '-' clean or an error kind of inject_error
  function automatic void plan_sequence(int c, int start, int gap, string lane0, string lane1);
    int t;
    string mark;
    ca_plan[c][start - 8] = {1'b1, cas_bits(4'b0010)};
    for (int i = 0; i < lane0.len(); i++) begin
      t = start + gap * i;
      burst_plan[c][t] = 1'b1;
      mark = lane0.substr(i, i);
      if (mark != "-") kind_plan[2 * c][t] = mark.atoi();
      mark = lane1.substr(i, i);
      if (mark != "-") kind_plan[2 * c + 1][t] = mark.atoi();
    end
  endfunction

  // the model must agree with the case before the design is compared with it
  function automatic void expect_lane(string what, int lane, int written, bit stopped);
    expect_eq($sformatf("%s, lane %0d entries", what, lane), 256'(tr_wptr[lane]), 256'(written));
    expect_eq($sformatf("%s, lane %0d stopped", what, lane), 256'(tr_stopped[lane]), 256'(stopped));
  endfunction

  task automatic restart_traces(int post_count);
    for (int l = 0; l < 8; l++) begin
      write_reg(16'h0208 + 16'(32 * l), post_count);
      write_reg(16'h0210 + 16'(32 * l), 32'd1);
    end
  endtask

  task automatic test_eco();
    int first;
    int written;
    string pattern;
    bit eco;
    eco = Revision == 2;
    power_up();
    check_reg(16'h0000);
    for (int c = 0; c < 4; c++) begin
      write_reg(16'h0104 + 16'(32 * c), {16'd0, 8'(255 - c), 8'(c + 1)});
      check_reg(16'h0104 + 16'(32 * c));
    end
    set_entry(0, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'hFF, 7'h1F, 1'b1, 1'b0));
    set_entry(1, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'hFF, 7'h00, 1'b0, 1'b1));
    restart_traces(2);
    watch_clean_context = 1'b1;

    // STOP of a running ring acts only with byte strobe 0
    for (int c = 0; c < 4; c++) begin
      write_reg(16'h0118 + 16'(32 * c), 32'd2, 4'b1110);
      check_reg(16'h0114 + 16'(32 * c));
      write_reg(16'h0118 + 16'(32 * c), 32'd2, 4'b0001);
    end
    check_reg(16'h000C);

    // an error and a clean follower that no entry logs, with a lone first half between them
    first = cyc + 20;
    for (int c = 0; c < 4; c++) begin
      plan_sequence(c, first + 2 * c, 8, $sformatf("-%0d--", c), "----");
      half_plan[c][first + 2 * c + 12] = 2'd1;
    end
    drain();
    check_status();
    for (int c = 0; c < 4; c++) begin
      expect_lane("follower", 2 * c, eco ? 2 : 1, 1'b0);
      expect_lane("follower", 2 * c + 1, 0, 1'b0);
    end

    // the count expires on an error, so STOPPED waits for the follower, which
    // is written even when it is a logged error itself
    first = cyc + 20;
    for (int c = 0; c < 4; c++) plan_sequence(c, first + 2 * c, 8, $sformatf("%0d", 5 - c), $sformatf("%0d", c + 2));
    drain();
    check_status();
    for (int c = 0; c < 4; c++) begin
      expect_lane("count expired on an error", 2 * c, eco ? 3 : 2, !eco);
      expect_lane("count expired on an error", 2 * c + 1, 1, 1'b0);
    end
    first = cyc + 20;
    for (int c = 0; c < 4; c++) plan_sequence(c, first + 2 * c, 2, $sformatf("%0d---", c), $sformatf("-%0d--", 4 - c));
    drain();
    check_status();
    for (int c = 0; c < 4; c++) begin
      expect_lane("follower written, then stopped", 2 * c, eco ? 4 : 2, 1'b1);
      expect_lane("follower written, then stopped", 2 * c + 1, eco ? 4 : 2, 1'b1);
    end
    for (int l = 0; l < 8; l++) check_trace(l, 0, 4);

    // POST_COUNT of 0 and a triggering error: the follower is written before the stop
    set_entry(1, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'hFF, 7'h1F, 1'b0, 1'b1));
    restart_traces(0);
    first = cyc + 20;
    for (int c = 0; c < 4; c++) plan_sequence(c, first + 2 * c, 6, $sformatf("--%0d%0d-", c, 5 - c), $sformatf("-%0d-%0d-", c + 1, c));
    drain();
    check_status();
    for (int c = 0; c < 4; c++) begin
      expect_lane("trigger on an error", 2 * c, eco ? 2 : 1, 1'b1);
      expect_lane("trigger on an error", 2 * c + 1, eco ? 2 : 1, 1'b1);
    end
    for (int l = 0; l < 8; l++) check_trace(l, 0, 2);

    // errors in a row: each is written once, and so is the burst after the last
    write_reg(16'h1004 + 16'(8 * 1), 32'd0);
    restart_traces(255);
    first = cyc + 20;
    for (int c = 0; c < 4; c++) plan_sequence(c, first + 2 * c, 2, $sformatf("%0d%0d--%0d--", c, c + 1, 5 - c), "-045---");
    drain();
    check_status();
    for (int c = 0; c < 4; c++) begin
      expect_lane("errors in a row", 2 * c, eco ? 5 : 3, 1'b0);
      expect_lane("errors in a row", 2 * c + 1, eco ? 4 : 3, 1'b0);
    end
    first = cyc + 20;
    for (int c = 0; c < 4; c++) plan_sequence(c, first + 3 * c, 12, "--3--", $sformatf("%0d%0d%0d--", c, c + 2, 1));
    drain();
    check_status();
    for (int c = 0; c < 4; c++) begin
      expect_lane("errors in a row", 2 * c, eco ? 7 : 4, 1'b0);
      expect_lane("errors in a row", 2 * c + 1, eco ? 8 : 6, 1'b0);
    end
    for (int l = 0; l < 8; l++) check_trace(l, 0, tr_wptr[l]);

    // STOP between an error and its follower, on lanes 0, 3, 4 and 7, and
    // without byte strobe 0 first
    first = cyc + 20;
    for (int c = 0; c < 4; c++) plan_sequence(c, first + 2 * c, 2, "2", "3");
    drain();
    for (int l = 0; l < 8; l += 4) begin
      write_reg(16'h0210 + 16'(32 * l), 32'd2, 4'b1110);
      check_reg(16'h020C + 16'(32 * l));
      write_reg(16'h0210 + 16'(32 * l), 32'd2);
      write_reg(16'h0210 + 16'(32 * (l + 3)), 32'd2);
    end
    first = cyc + 20;
    for (int c = 0; c < 4; c++) plan_sequence(c, first + 2 * c, 2, "--", "--");
    drain();
    check_status();
    for (int l = 0; l < 8; l++) begin
      written = l % 2 ? (eco ? 9 : 7) : (eco ? 8 : 5);
      if (l % 4 == 0 || l % 4 == 3) expect_lane("STOP before the follower", l, written, 1'b1);
      else expect_lane("STOP before the follower", l, written + int'(eco), 1'b0);
    end
    for (int l = 0; l < 8; l++) check_trace(l, tr_wptr[l] - 2, 2);

    // STOP while the stop waits for the follower
    set_entry(1, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'hFF, 7'h1F, 1'b0, 1'b1));
    restart_traces(1);
    first = cyc + 20;
    for (int c = 0; c < 4; c++) plan_sequence(c, first + 2 * c, 4, $sformatf("%0d-%0d", c, c + 1), $sformatf("%0d-%0d", 5 - c, 4 - c));
    drain();
    for (int l = 0; l < 8; l += 4) begin
      write_reg(16'h0210 + 16'(32 * l), 32'd2);
      write_reg(16'h0210 + 16'(32 * (l + 3)), 32'd2);
    end
    first = cyc + 20;
    for (int c = 0; c < 4; c++) plan_sequence(c, first + 2 * c, 2, "--", "--");
    drain();
    check_status();
    for (int l = 0; l < 8; l++) begin
      if (l % 4 == 0 || l % 4 == 3) expect_lane("STOP before a deferred stop", l, eco ? 3 : 2, 1'b1);
      else expect_lane("STOP before a deferred stop", l, eco ? 4 : 2, 1'b1);
    end
    for (int l = 0; l < 8; l++) check_trace(l, 0, tr_wptr[l]);

    // RESTART clears a pending follower and a stop that waits for one
    restart_traces(1);
    first = cyc + 20;
    for (int c = 0; c < 4; c++) plan_sequence(c, first + 2 * c, 4, $sformatf("%0d-%0d", 3 - c, c + 2), $sformatf("%0d", c + 1));
    drain();
    check_status();
    restart_traces(1);
    first = cyc + 20;
    for (int c = 0; c < 4; c++) plan_sequence(c, first + 2 * c, 2, "--", "--");
    drain();
    check_status();
    for (int l = 0; l < 8; l++) expect_lane("RESTART with a follower pending", l, 0, 1'b0);

    // a follower at address 255 wraps like any other write
    write_reg(16'h1004 + 16'(8 * 1), 32'd0);
    set_entry(2, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'hFF, 7'h00, 1'b1, 1'b0));
    restart_traces(255);
    pattern = "";
    for (int i = 0; i < 254; i++) pattern = {pattern, "-"};
    first = cyc + 20;
    for (int c = 0; c < 4; c++) plan_sequence(c, first + 2 * c, 2, pattern, pattern);
    drain();
    write_reg(16'h1004 + 16'(8 * 2), 32'd0);
    first = cyc + 20;
    for (int c = 0; c < 4; c++) plan_sequence(c, first + 2 * c, 2, $sformatf("%0d--", c), $sformatf("-%0d--", 5 - c));
    drain();
    check_status();
    for (int l = 0; l < 8; l++) begin
      expect_lane("follower at the last address", l, eco ? 0 : 255, 1'b0);
      expect_eq($sformatf("follower at the last address, lane %0d wrap", l), 256'(tr_wrap[l]), 256'(eco));
      check_trace(l, 253, 4);
    end
    watch_clean_context = 1'b0;
  endtask

  task automatic test_regs();
    logic [15:0] unmapped [12];
    logic [31:0] data;
    logic [15:0] addr;
    logic [3:0] strb;
    power_up();

    // reset values of the whole map
    check_reg(16'h0000);
    check_reg(16'h0001);
    check_reg(16'h0003);
    for (int a = 16'h0004; a <= 16'h000C; a += 4) check_reg(16'(a));
    for (int c = 0; c < 4; c++)
      for (int off = 0; off <= 16'h18; off += 4) check_reg(16'h0100 + 16'(32 * c + off));
    for (int l = 0; l < 8; l++)
      for (int off = 0; off <= 16'h10; off += 4) check_reg(16'h0200 + 16'(32 * l + off));
    for (int a = 16'h0400; a <= 16'h043C; a += 4) if (a == 16'h0400 || a >= 16'h0420) check_reg(16'(a));
    for (int e = 0; e < qual_entries; e++) begin
      check_reg(16'h1000 + 16'(8 * e));
      check_reg(16'h1004 + 16'(8 * e));
    end

    // unmapped addresses
    unmapped = '{16'h0010, 16'h00FC, 16'h011C, 16'h0180, 16'h0214, 16'h021C, 16'h0300, 16'h0404,
                 16'h041C, 16'h0440, 16'h1000 + 16'(8 * qual_entries), 16'hFFFC};
    for (int k = 0; k < 12; k++) begin
      check_reg(unmapped[k]);
      write_reg(unmapped[k], 32'hFFFF_FFFF);
    end

    // writable fields with byte strobes
    for (int n = 0; n < 120; n++) begin
      case (n % 8)
        0: addr = 16'h0004;
        1: addr = 16'h0100 + 16'(32 * $urandom_range(3));
        2: addr = 16'h0104 + 16'(32 * $urandom_range(3));
        3: addr = 16'h0110 + 16'(32 * $urandom_range(3));
        4: addr = 16'h0208 + 16'(32 * $urandom_range(7));
        5: addr = 16'h0400;
        default: addr = 16'h1000 + 16'(4 * $urandom_range(63));
      endcase
      data = $urandom;
      strb = 4'($urandom);
      if (addr == 16'h0400 && write_error(addr, data, strb)) begin
        write_reg(addr, data, strb);
        write_reg(addr, 32'h0000_1207);
      end else begin
        write_reg(addr, data, strb);
      end
      check_reg(addr);
    end
    for (int c = 0; c < 4; c++) write_reg(16'h0100 + 16'(32 * c), 32'd0);

    // read-only registers ignore writes, write-only ones read 0
    for (int c = 0; c < 4; c++) begin
      write_reg(16'h0108 + 16'(32 * c), 32'hFFFF_FFFF);
      write_reg(16'h010C + 16'(32 * c), 32'hFFFF_FFFF);
      write_reg(16'h0114 + 16'(32 * c), 32'hFFFF_FFFF);
    end
    for (int l = 0; l < 8; l++) begin
      write_reg(16'h0200 + 16'(32 * l), 32'hFFFF_FFFF);
      write_reg(16'h0204 + 16'(32 * l), 32'hFFFF_FFFF);
      write_reg(16'h020C + 16'(32 * l), 32'hFFFF_FFFF);
    end
    write_reg(16'h0000, 32'hFFFF_FFFF);
    write_reg(16'h000C, 32'hFFFF_FFFF);
    write_reg(16'h0424, 32'hFFFF_FFFF);
    check_status();
    check_reg(16'h0000);
    check_reg(16'h0424);

    // counters, CLEAR_COUNTERS and its strobe, OVERFLOW and MISSED
    write_reg(16'h0004, 32'd1);
    set_entry(0, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'hFF, 7'h06, 1'b1, 1'b1));
    for (int l = 0; l < 8; l++) write_reg(16'h0208 + 16'(32 * l), 32'd255);
    configure_channel(0, 100, 100);
    wait_settled(0);
    for (int i = 0; i < 17; i++) ca_plan[0][cyc + 10 + 2 * i] = {1'b1, command_bits(1'b0, 4'(i), 6'(i))};
    for (int c = 1; c < 4; c++) start_bursts(c, 2, 100);
    wait_cycles(300);
    drain();
    check_status();
    write_reg(16'h0008, 32'h0000_0001, 4'b1110);
    check_status();
    write_reg(16'h0008, 32'h0000_0001, 4'b0001);
    check_status();
    for (int l = 0; l < 8; l++) check_trace(l, 0, 1);
    for (int k = 12; k < 16; k++) write_reg(16'h0400, {16'h0007, 4'd0, 4'(k)});

    // writes next to TRACE_CMD and RING_CMD, with bits 1:0 set, leave running traces and rings alone
    for (int l = 0; l < 8; l++) write_reg(16'h0210 + 16'(32 * l), 32'd1);
    for (int c = 0; c < 4; c++) write_reg(16'h0118 + 16'(32 * c), 32'd1);
    set_entry(1, entry_match(1, 1, 0, 0, 0, 0), entry_action(8'hFF, 7'h00, 1'b1, 1'b0));
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 6; i++) ca_plan[c][cyc + 10 + 2 * i] = {1'b1, 14'h3F00};
      start_bursts(c, 2, 0);
    end
    wait_cycles(60);
    drain();
    check_status();
    write_reg(16'h0100, 32'd0);
    for (int c = 0; c < 4; c++) begin
      write_reg(16'h0100 + 16'(32 * c), 32'h0000_0B0B);
      write_reg(16'h0104 + 16'(32 * c), 32'h0000_4003);
      for (int off = 8; off <= 16'h14; off += 4) write_reg(16'h0100 + 16'(32 * c + off), 32'hFFFF_FF03);
    end
    for (int l = 0; l < 8; l++)
      for (int off = 0; off <= 16'h0C; off += 4) write_reg(16'h0200 + 16'(32 * l + off), 32'hFFFF_FF03);
    write_reg(16'h0004, 32'hFFFF_FF03);
    write_reg(16'h000C, 32'hFFFF_FF03);
    check_status();
  endtask

  // runs of several tests

  function automatic void split_tests(string list);
    int from;
    from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        test_names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
  endfunction

  // both clocks are back in their phase of time 0 after a whole number of apb cycles
  function automatic real joint_period();
    real cycles;
    for (int k = 1; k <= 64; k++) begin
      cycles = k * apb_period / core_period;
      if (cycles - $floor(cycles + 0.5) < 1.0e-9 && $floor(cycles + 0.5) - cycles < 1.0e-9)
        return k * apb_period;
    end
    return apb_period;
  endfunction

  task automatic idle_ports();
    cap_valid = '0;
    cap_first = '0;
    cap_dq = '0;
    cap_dmi = '0;
    cap_par = '0;
    ca_valid = '0;
    ca_bits = '0;
    ts_value = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
  endtask

  // A later test starts 100 ps after both clocks return to their phase of time
  // 0, with the counters of cycles and time and the random seed as at time 0,
  // so that it draws the same stimulus as alone. Its own power-up applies both
  // resets. With a core period that shares no short cycle with apb_clk the
  // clock phases, and so the draws, can differ.
  task automatic next_test();
    longint period;
    longint start;
    run_model = 1'b0;
    idle_ports();
    period = longint'(joint_period() * 1000.0);
    start = (now_ps() / period + 1) * period;
    #(real'(start - now_ps()) / 1000.0 + 0.1);
    core_next_edge = core_next_edge - real'(start - test_start_ps) / 1000.0;
    test_start_ps = start;
    cyc = 0;
    test_errors = 0;
    void'($urandom(seed));
    for (int c = 0; c < 4; c++) begin
      ca_plan[c].delete();
      burst_plan[c].delete();
      half_plan[c].delete();
    end
    for (int l = 0; l < 8; l++) kind_plan[l].delete();
    for (int t = 0; t < 16; t++) xt_seen[t] = 1'b0;
    xt_mask_until = 1 << 30;
    watch_channel0 = 1'b0;
    watch_clean_context = 1'b0;
    vector_count = 0;
    rs_compared = 0;
    rs_kept = 0;
    rs_in_flight = 0;
    rs_xtrig_bad = 0;
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "link": test_link();
      "core_reset": test_core_reset();
      "sync": test_sync();
      "qualifier": test_qualifier();
      "trace": test_trace();
      "readback_live": test_readback_live();
      "resets": test_resets();
      "regs": test_regs();
      "eco": test_eco();
      "ring_command": test_ring_command();
      "core_reset_phase": test_core_reset_phase();
      "apb_reset_hold": test_apb_reset_hold();
      "apb_reset_repeat": test_apb_reset_repeat();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Tests separated by commas run in turn, each from its own power-up, and
  // the verdict covers them all.
  initial begin : main
    int latency_before;
    int checks_before;
    int written_before;
    int latency [$];
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    split_tests(test_list);
    init_code();
    gen_reset();
    foreach (test_names[i]) begin
      if (i > 0) next_test();
      test_name = test_names[i];
      latency_before = xt_latency_checked;
      checks_before = checks;
      written_before = eco_written;
      $display("lpc_tb: test %s, seed %0d, core period %0.4f ns", test_name, seed, core_period);
      // the resets test needs the random start of the simulation
      if (i > 0 && test_name == "resets")
        fail("test resets must come first in a run, since it starts from the power-up state of the simulation");
      else
        run_test(test_name);
      latency.push_back(xt_latency_checked - latency_before);
      if (test_names.size() > 1)
        $display("lpc_tb: test %s done, %0d checks, %0d mismatches%s", test_name, checks - checks_before, test_errors,
                 Revision == 2 ? $sformatf(", %0d bursts written only as followers", eco_written - written_before) : "");
    end
    $display("lpc_tb: %0d qualifier entries, revision %0d", qual_entries, Revision);
    if (Revision == 2)
      $display("lpc_tb: %0d bursts written only as followers, %0d logged followers counted, %0d bursts after an unlogged follower, %0d stops on a triggering error",
               eco_written, eco_counted, eco_chained, eco_trigger_deferred);
    $display("lpc_tb: %0d checks, %0d triggering bursts, xtrig latency checked on %0d, %0d to %0d wait states",
             checks, trig_bursts, xt_latency_checked, wait_states_min, wait_states_max);
    foreach (latency[i])
      if (latency[i] == 0)
        fail(test_names.size() > 1 ? $sformatf("no triggering burst was checked in %s", test_names[i])
                                   : "no triggering burst was checked");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
