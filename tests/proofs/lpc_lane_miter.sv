module lpc_lane_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         cap_valid,
  input  logic         cap_first,
  input  logic [63:0]  cap_data,
  input  logic [7:0]   cap_dmi,
  input  logic [7:0]   cap_par,
  input  logic         inv_check_en,
  input  logic         ctx_valid,
  input  logic [10:0]  ctx,
  input  logic         no_cmd,
  input  logic [1:0]   sync_state,
  input  logic         log_hit,
  input  logic         trig_hit,
  input  logic [47:0]  ts,

  input  logic [7:0]   post_count,
  input  logic         cmd_restart,
  input  logic         cmd_stop,
  input  logic         rb_req,
  input  logic [7:0]   rb_addr,

  output logic         differ
);

  logic        trace_first;
  logic        trace_second;
  logic [63:0] trace_data;
  logic [7:0]  trace_dmi;
  logic [7:0]  trace_par;
  logic [8:0]  trace_check;
  logic [15:0] trace_flags;
  logic        cls_valid;
  logic [6:0]  cls;
  logic        out_ctx_valid;
  logic [10:0] out_ctx;
  logic [1:0]  out_sync_state;

  logic        qual_rst_q;
  logic        lane_log;
  logic        lane_trig;

  logic [7:0]   gold_wptr, gate_wptr;
  logic         gold_wrap, gate_wrap;
  logic         gold_stopped, gate_stopped;
  logic         gold_triggered, gate_triggered;
  logic         gold_rb_done, gate_rb_done;
  logic [255:0] gold_rb_data, gate_rb_data;

  lpc_lane_checker u_checker (
    .clk            (clk),
    .rst_n          (rst_n),
    .cap_valid      (cap_valid),
    .cap_first      (cap_first),
    .cap_data       (cap_data),
    .cap_dmi        (cap_dmi),
    .cap_par        (cap_par),
    .inv_check_en   (inv_check_en),
    .ctx_valid      (ctx_valid),
    .ctx            (ctx),
    .no_cmd         (no_cmd),
    .sync_state     (sync_state),
    .cls_valid      (cls_valid),
    .cls            (cls),
    .out_ctx_valid  (out_ctx_valid),
    .out_ctx        (out_ctx),
    .out_sync_state (out_sync_state),
    .trace_first    (trace_first),
    .trace_second   (trace_second),
    .trace_data     (trace_data),
    .trace_dmi      (trace_dmi),
    .trace_par      (trace_par),
    .trace_check    (trace_check),
    .trace_flags    (trace_flags)
  );

  // qualifier decision register
  // Free hit inputs stand for every table, gated and registered as the
  // qualifier gates and registers its decisions.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qual_rst_q <= 1'b0;
    end else begin
      qual_rst_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    lane_log <= qual_rst_q & cls_valid & log_hit;
    lane_trig <= qual_rst_q & cls_valid & trig_hit;
  end

  lpc_trace_writer u_gold (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .trace_first  (trace_first),
    .trace_second (trace_second),
    .trace_data   (trace_data),
    .trace_dmi    (trace_dmi),
    .trace_par    (trace_par),
    .trace_check  (trace_check),
    .trace_flags  (trace_flags),
    .ts           (ts),
    .cls          (cls),
    .ctx_valid    (out_ctx_valid),
    .ctx          (out_ctx),
    .sync_state   (out_sync_state),
    .log          (lane_log),
    .trig         (lane_trig),
    .post_count   (post_count),
    .cmd_restart  (cmd_restart),
    .cmd_stop     (cmd_stop),
    .wptr         (gold_wptr),
    .wrap         (gold_wrap),
    .stopped      (gold_stopped),
    .triggered    (gold_triggered),
    .rb_req       (rb_req),
    .rb_addr      (rb_addr),
    .rb_done      (gold_rb_done),
    .rb_data      (gold_rb_data)
  );

  lpc_trace_writer_mutant u_gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .trace_first  (trace_first),
    .trace_second (trace_second),
    .trace_data   (trace_data),
    .trace_dmi    (trace_dmi),
    .trace_par    (trace_par),
    .trace_check  (trace_check),
    .trace_flags  (trace_flags),
    .ts           (ts),
    .cls          (cls),
    .ctx_valid    (out_ctx_valid),
    .ctx          (out_ctx),
    .sync_state   (out_sync_state),
    .log          (lane_log),
    .trig         (lane_trig),
    .post_count   (post_count),
    .cmd_restart  (cmd_restart),
    .cmd_stop     (cmd_stop),
    .wptr         (gate_wptr),
    .wrap         (gate_wrap),
    .stopped      (gate_stopped),
    .triggered    (gate_triggered),
    .rb_req       (rb_req),
    .rb_addr      (rb_addr),
    .rb_done      (gate_rb_done),
    .rb_data      (gate_rb_data)
  );

  // every output of the writer and every pin of its macros
  assign differ = (gold_wptr != gate_wptr)
                | (gold_wrap != gate_wrap)
                | (gold_stopped != gate_stopped)
                | (gold_triggered != gate_triggered)
                | (gold_rb_done != gate_rb_done)
                | (gold_rb_data != gate_rb_data)
                | (u_gold.macro_ce != u_gate.macro_ce)
                | (u_gold.write_en != u_gate.write_en)
                | (u_gold.macro_addr != u_gate.macro_addr)
                | (u_gold.data_word != u_gate.data_word)
                | (u_gold.side_word != u_gate.side_word);

endmodule
