module lpc #(
  parameter int QUAL_ENTRIES = 35
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         cap0_valid,
  input  logic         cap0_first,
  input  logic [127:0] cap0_dq,
  input  logic [15:0]  cap0_dmi,
  input  logic [15:0]  cap0_par,
  input  logic         cap1_valid,
  input  logic         cap1_first,
  input  logic [127:0] cap1_dq,
  input  logic [15:0]  cap1_dmi,
  input  logic [15:0]  cap1_par,
  input  logic         cap2_valid,
  input  logic         cap2_first,
  input  logic [127:0] cap2_dq,
  input  logic [15:0]  cap2_dmi,
  input  logic [15:0]  cap2_par,
  input  logic         cap3_valid,
  input  logic         cap3_first,
  input  logic [127:0] cap3_dq,
  input  logic [15:0]  cap3_dmi,
  input  logic [15:0]  cap3_par,

  input  logic         ca0_valid,
  input  logic [13:0]  ca0_bits,
  input  logic         ca1_valid,
  input  logic [13:0]  ca1_bits,
  input  logic         ca2_valid,
  input  logic [13:0]  ca2_bits,
  input  logic         ca3_valid,
  input  logic [13:0]  ca3_bits,

  input  logic [47:0]  ts_value,
  output logic         xtrig_out,

  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         test_mode,
  output logic [15:0]  scan_out
);

  logic core_rst_sync_n;
  logic apb_rst_sync_n;

  // channel buses
  logic [3:0]             cap_valid;
  logic [3:0]             cap_first;
  logic [3:0][127:0]      cap_dq;
  logic [3:0][15:0]       cap_dmi;
  logic [3:0][15:0]       cap_par;
  logic [3:0]             ca_valid;
  logic [3:0][13:0]       ca_bits;

  // tracker to lanes
  logic [3:0]             chan_ctx_valid;
  logic [3:0][10:0]       chan_ctx;
  logic [3:0]             chan_no_cmd;
  logic [3:0][1:0]        chan_sync_state;

  // tracker configuration and status
  logic [3:0][6:0]        chan_rl;
  logic [3:0][6:0]        chan_wl;
  logic [3:0]             chan_pair_en;
  logic [3:0][7:0]        chan_wck_pre;
  logic [3:0][7:0]        chan_wck_idle;
  logic                   clear_counters;
  logic [3:0][1:0]        chan_status_sync_state;
  logic [3:0][4:0]        chan_queue_count;
  logic [3:0]             chan_settling;
  logic [3:0]             chan_overflow;
  logic [3:0][15:0]       chan_missed;

  // lane results
  logic [7:0]             lane_cls_valid;
  logic [7:0][6:0]        lane_cls;
  logic [7:0]             lane_ctx_valid;
  logic [7:0][10:0]       lane_ctx;
  logic [7:0][1:0]        lane_sync_state;
  logic [7:0]             lane_log;
  logic [7:0]             lane_trig;
  logic                   inv_check_en;

  // timestamps
  logic [47:0]            ts_q;
  logic [47:0]            ts_trace;

  // trace control, status and readback
  logic [7:0][7:0]        trace_post_count;
  logic [7:0]             trace_cmd_restart;
  logic [7:0]             trace_cmd_stop;
  logic [7:0][7:0]        trace_wptr;
  logic [7:0]             trace_wrap;
  logic [7:0]             trace_stopped;
  logic [7:0]             trace_triggered;
  logic [7:0]             trace_rb_req;
  logic [7:0][7:0]        trace_rb_addr;
  logic [7:0]             trace_rb_done;
  logic [7:0][255:0]      trace_rb_data;

  // ring control, status and readback
  logic [3:0][7:0]        ring_post_count;
  logic [3:0]             ring_cmd_restart;
  logic [3:0]             ring_cmd_stop;
  logic [3:0][7:0]        ring_wptr;
  logic [3:0]             ring_wrap;
  logic [3:0]             ring_stopped;
  logic [3:0]             ring_triggered;
  logic [3:0]             ring_rb_req;
  logic [3:0][7:0]        ring_rb_addr;
  logic [3:0]             ring_rb_done;
  logic [3:0][63:0]       ring_rb_data;

  // qualifier table port
  logic                   tbl_wr_en;
  logic [5:0]             tbl_wr_index;
  logic                   tbl_wr_word;
  logic [31:0]            tbl_wr_data;
  logic [3:0]             tbl_wr_strb;
  logic [5:0]             tbl_rd_index;
  logic                   tbl_rd_word;
  logic [31:0]            tbl_rd_data;

  // register access across the clock crossing
  logic                   req;
  logic                   req_write;
  logic [15:2]            req_addr;
  logic [31:0]            req_wdata;
  logic [3:0]             req_strb;
  logic                   ack;
  logic [31:0]            ack_rdata;
  logic                   ack_err;

  logic                   readback_start;
  logic [3:0]             readback_source;
  logic [7:0]             readback_addr;
  logic                   readback_loaded;
  logic [2:0]             readback_word_index;
  logic [31:0]            readback_word;

  assign scan_out = '0;

  // resets
  lpc_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  lpc_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_sync_n)
  );

  // capture and command buses by channel
  assign cap_valid = {cap3_valid, cap2_valid, cap1_valid, cap0_valid};
  assign cap_first = {cap3_first, cap2_first, cap1_first, cap0_first};
  assign cap_dq = {cap3_dq, cap2_dq, cap1_dq, cap0_dq};
  assign cap_dmi = {cap3_dmi, cap2_dmi, cap1_dmi, cap0_dmi};
  assign cap_par = {cap3_par, cap2_par, cap1_par, cap0_par};
  assign ca_valid = {ca3_valid, ca2_valid, ca1_valid, ca0_valid};
  assign ca_bits = {ca3_bits, ca2_bits, ca1_bits, ca0_bits};

  lpc_timebase u_timebase (
    .clk      (core_clk),
    .ts_value (ts_value),
    .ts_q     (ts_q),
    .ts_trace (ts_trace)
  );

  // channels
  for (genvar c = 0; c < 4; c++) begin : g_chan
    lpc_cmd_tracker u_tracker (
      .clk               (core_clk),
      .rst_n             (core_rst_sync_n),
      .test_mode         (test_mode),
      .cap_valid         (cap_valid[c]),
      .cap_first         (cap_first[c]),
      .ca_valid          (ca_valid[c]),
      .ca_bits           (ca_bits[c]),
      .rl                (chan_rl[c]),
      .wl                (chan_wl[c]),
      .pair_en           (chan_pair_en[c]),
      .wck_pre           (chan_wck_pre[c]),
      .wck_idle          (chan_wck_idle[c]),
      .clear_counters    (clear_counters),
      .ctx_valid         (chan_ctx_valid[c]),
      .ctx               (chan_ctx[c]),
      .no_cmd            (chan_no_cmd[c]),
      .sync_state        (chan_sync_state[c]),
      .status_sync_state (chan_status_sync_state[c]),
      .queue_count       (chan_queue_count[c]),
      .settling          (chan_settling[c]),
      .overflow          (chan_overflow[c]),
      .missed            (chan_missed[c])
    );

    lpc_cmd_ring u_ring (
      .clk         (core_clk),
      .rst_n       (core_rst_sync_n),
      .test_mode   (test_mode),
      .ca_valid    (ca_valid[c]),
      .ca_bits     (ca_bits[c]),
      .ts_q        (ts_q),
      .trig        (lane_trig[2 * c] | lane_trig[2 * c + 1]),
      .post_count  (ring_post_count[c]),
      .cmd_restart (ring_cmd_restart[c]),
      .cmd_stop    (ring_cmd_stop[c]),
      .wptr        (ring_wptr[c]),
      .wrap        (ring_wrap[c]),
      .stopped     (ring_stopped[c]),
      .triggered   (ring_triggered[c]),
      .rb_req      (ring_rb_req[c]),
      .rb_addr     (ring_rb_addr[c]),
      .rb_done     (ring_rb_done[c]),
      .rb_data     (ring_rb_data[c])
    );
  end

  // byte lanes, lane 2c + k on byte k of every beat of channel c
  for (genvar l = 0; l < 8; l++) begin : g_lane
    localparam int C = l / 2;
    localparam int K = l % 2;

    logic [63:0] lane_data;
    logic [7:0]  lane_dmi;
    logic [7:0]  lane_par;

    logic        trace_first;
    logic        trace_second;
    logic [63:0] trace_data;
    logic [7:0]  trace_dmi;
    logic [7:0]  trace_par;
    logic [8:0]  trace_check;
    logic [15:0] trace_flags;

    for (genvar b = 0; b < 8; b++) begin : g_beat
      assign lane_data[8 * b +: 8] = cap_dq[C][16 * b + 8 * K +: 8];
      assign lane_dmi[b] = cap_dmi[C][2 * b + K];
      assign lane_par[b] = cap_par[C][2 * b + K];
    end

    lpc_lane_checker u_checker (
      .clk            (core_clk),
      .rst_n          (core_rst_sync_n),
      .cap_valid      (cap_valid[C]),
      .cap_first      (cap_first[C]),
      .cap_data       (lane_data),
      .cap_dmi        (lane_dmi),
      .cap_par        (lane_par),
      .inv_check_en   (inv_check_en),
      .ctx_valid      (chan_ctx_valid[C]),
      .ctx            (chan_ctx[C]),
      .no_cmd         (chan_no_cmd[C]),
      .sync_state     (chan_sync_state[C]),
      .cls_valid      (lane_cls_valid[l]),
      .cls            (lane_cls[l]),
      .out_ctx_valid  (lane_ctx_valid[l]),
      .out_ctx        (lane_ctx[l]),
      .out_sync_state (lane_sync_state[l]),
      .trace_first    (trace_first),
      .trace_second   (trace_second),
      .trace_data     (trace_data),
      .trace_dmi      (trace_dmi),
      .trace_par      (trace_par),
      .trace_check    (trace_check),
      .trace_flags    (trace_flags)
    );

    lpc_trace_writer u_trace (
      .clk          (core_clk),
      .rst_n        (core_rst_sync_n),
      .test_mode    (test_mode),
      .trace_first  (trace_first),
      .trace_second (trace_second),
      .trace_data   (trace_data),
      .trace_dmi    (trace_dmi),
      .trace_par    (trace_par),
      .trace_check  (trace_check),
      .trace_flags  (trace_flags),
      .ts           (ts_trace),
      .cls          (lane_cls[l]),
      .ctx_valid    (lane_ctx_valid[l]),
      .ctx          (lane_ctx[l]),
      .sync_state   (lane_sync_state[l]),
      .log          (lane_log[l]),
      .trig         (lane_trig[l]),
      .post_count   (trace_post_count[l]),
      .cmd_restart  (trace_cmd_restart[l]),
      .cmd_stop     (trace_cmd_stop[l]),
      .wptr         (trace_wptr[l]),
      .wrap         (trace_wrap[l]),
      .stopped      (trace_stopped[l]),
      .triggered    (trace_triggered[l]),
      .rb_req       (trace_rb_req[l]),
      .rb_addr      (trace_rb_addr[l]),
      .rb_done      (trace_rb_done[l]),
      .rb_data      (trace_rb_data[l])
    );
  end

  lpc_trigger_qualifier #(
    .ENTRIES (QUAL_ENTRIES)
  ) u_qualifier (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_mode    (test_mode),
    .cls_valid    (lane_cls_valid),
    .cls          (lane_cls),
    .ctx_valid    (lane_ctx_valid),
    .ctx          (lane_ctx),
    .tbl_wr_en    (tbl_wr_en),
    .tbl_wr_index (tbl_wr_index),
    .tbl_wr_word  (tbl_wr_word),
    .tbl_wr_data  (tbl_wr_data),
    .tbl_wr_strb  (tbl_wr_strb),
    .tbl_rd_index (tbl_rd_index),
    .tbl_rd_word  (tbl_rd_word),
    .tbl_rd_data  (tbl_rd_data),
    .lane_log     (lane_log),
    .lane_trig    (lane_trig),
    .xtrig_out    (xtrig_out)
  );

  // register access
  lpc_apb_slave u_apb (
    .clk         (apb_clk),
    .rst_n       (apb_rst_sync_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .core_ready  (core_rst_sync_n),
    .req         (req),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_strb    (req_strb),
    .ack         (ack),
    .ack_rdata   (ack_rdata),
    .ack_err     (ack_err)
  );

  lpc_regfile #(
    .QUAL_ENTRIES (QUAL_ENTRIES)
  ) u_regfile (
    .clk                    (core_clk),
    .rst_n                  (core_rst_sync_n),
    .req                    (req),
    .req_write              (req_write),
    .req_addr               (req_addr),
    .req_wdata              (req_wdata),
    .req_strb               (req_strb),
    .ack                    (ack),
    .ack_rdata              (ack_rdata),
    .ack_err                (ack_err),
    .chan_rl                (chan_rl),
    .chan_wl                (chan_wl),
    .chan_pair_en           (chan_pair_en),
    .chan_wck_pre           (chan_wck_pre),
    .chan_wck_idle          (chan_wck_idle),
    .clear_counters         (clear_counters),
    .chan_status_sync_state (chan_status_sync_state),
    .chan_queue_count       (chan_queue_count),
    .chan_settling          (chan_settling),
    .chan_overflow          (chan_overflow),
    .chan_missed            (chan_missed),
    .ring_post_count        (ring_post_count),
    .ring_cmd_restart       (ring_cmd_restart),
    .ring_cmd_stop          (ring_cmd_stop),
    .ring_wptr              (ring_wptr),
    .ring_wrap              (ring_wrap),
    .ring_stopped           (ring_stopped),
    .ring_triggered         (ring_triggered),
    .trace_post_count       (trace_post_count),
    .trace_cmd_restart      (trace_cmd_restart),
    .trace_cmd_stop         (trace_cmd_stop),
    .trace_wptr             (trace_wptr),
    .trace_wrap             (trace_wrap),
    .trace_stopped          (trace_stopped),
    .trace_triggered        (trace_triggered),
    .lane_cls_valid         (lane_cls_valid),
    .lane_cls               (lane_cls),
    .inv_check_en           (inv_check_en),
    .tbl_wr_en              (tbl_wr_en),
    .tbl_wr_index           (tbl_wr_index),
    .tbl_wr_word            (tbl_wr_word),
    .tbl_wr_data            (tbl_wr_data),
    .tbl_wr_strb            (tbl_wr_strb),
    .tbl_rd_index           (tbl_rd_index),
    .tbl_rd_word            (tbl_rd_word),
    .tbl_rd_data            (tbl_rd_data),
    .readback_start         (readback_start),
    .readback_source        (readback_source),
    .readback_addr          (readback_addr),
    .readback_loaded        (readback_loaded),
    .readback_word_index    (readback_word_index),
    .readback_word          (readback_word)
  );

  lpc_readback u_readback (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .test_mode           (test_mode),
    .readback_start      (readback_start),
    .readback_source     (readback_source),
    .readback_addr       (readback_addr),
    .readback_loaded     (readback_loaded),
    .readback_word_index (readback_word_index),
    .readback_word       (readback_word),
    .trace_rb_req        (trace_rb_req),
    .trace_rb_addr       (trace_rb_addr),
    .trace_rb_done       (trace_rb_done),
    .trace_rb_data       (trace_rb_data),
    .ring_rb_req         (ring_rb_req),
    .ring_rb_addr        (ring_rb_addr),
    .ring_rb_done        (ring_rb_done),
    .ring_rb_data        (ring_rb_data)
  );

endmodule
