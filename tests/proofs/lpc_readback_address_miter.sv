module lpc_readback_address_miter #(
  parameter int LANE = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             cap_valid,
  input  logic             cap_first,
  input  logic [63:0]      cap_data,
  input  logic [7:0]       cap_dmi,
  input  logic [7:0]       cap_par,
  input  logic             ctx_valid,
  input  logic [10:0]      ctx,
  input  logic             no_cmd,
  input  logic [1:0]       sync_state,
  input  logic             log_hit,
  input  logic             trig_hit,
  input  logic [47:0]      ts,

  input  logic             req,
  input  logic             req_write,
  input  logic [15:2]      req_addr,
  input  logic [31:0]      req_wdata,
  input  logic [3:0]       req_strb,
  input  logic [3:0][1:0]  chan_status_sync_state,
  input  logic [3:0][4:0]  chan_queue_count,
  input  logic [3:0]       chan_settling,
  input  logic [3:0]       chan_overflow,
  input  logic [3:0][15:0] chan_missed,
  input  logic [3:0][7:0]  ring_wptr,
  input  logic [3:0]       ring_wrap,
  input  logic [3:0]       ring_stopped,
  input  logic [3:0]       ring_triggered,
  input  logic [7:0][7:0]  other_wptr,
  input  logic [7:0]       other_wrap,
  input  logic [7:0]       other_stopped,
  input  logic [7:0]       other_triggered,
  input  logic [7:0]       other_cls_valid,
  input  logic [7:0][6:0]  other_cls,
  input  logic [31:0]      tbl_rd_data,

  input  logic [7:0]       other_rb_done,
  input  logic [7:0][255:0] other_rb_data,
  input  logic [3:0]       ring_rb_done,
  input  logic [3:0][63:0] ring_rb_data,

  input  logic [7:0]       any_address,
  input  logic [127:0]     any_data_word,
  input  logic [127:0]     any_side_word,

  output logic             differ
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
  logic        inv_check_en;

  logic        qual_rst_q;
  logic        lane_log;
  logic        lane_trig;

  logic [7:0][7:0]  trace_post_count;
  logic [7:0]       trace_cmd_restart;
  logic [7:0]       trace_cmd_stop;
  logic [7:0][7:0]  trace_wptr;
  logic [7:0]       trace_wrap;
  logic [7:0]       trace_stopped;
  logic [7:0]       trace_triggered;
  logic [7:0]       lane_cls_valid;
  logic [7:0][6:0]  lane_cls;

  logic         held;
  logic [7:0]   held_address;
  logic [127:0] held_data_word;
  logic [127:0] held_side_word;
  logic [7:0]   address;
  logic [127:0] data_initial;
  logic [127:0] side_initial;
  logic         load;

  logic        readback_start;
  logic [3:0]  readback_source;
  logic [7:0]  readback_addr;
  logic [2:0]  readback_word_index;

  // gold and mutant sides
  logic [7:0]        gold_wptr, gate_wptr;
  logic              gold_wrap, gate_wrap;
  logic              gold_stopped, gate_stopped;
  logic              gold_triggered, gate_triggered;
  logic              gold_rb_done, gate_rb_done;
  logic [255:0]      gold_rb_data, gate_rb_data;
  logic [7:0]        gold_rb_req, gate_rb_req;
  logic [7:0][7:0]   gold_rb_addr, gate_rb_addr;
  logic [3:0]        gold_ring_req, gate_ring_req;
  logic [3:0][7:0]   gold_ring_addr, gate_ring_addr;
  logic              gold_loaded, gate_loaded;
  logic [31:0]       gold_word, gate_word;
  logic [7:0]        gold_done, gate_done;
  logic [7:0][255:0] gold_data, gate_data;

  // symbolic address and its first words
  // They are taken at the first edge and held through every reset, so the
  // macro models of both sides see one address and one content there.
  always_ff @(posedge clk) begin
    if (!held) begin
      held_address <= any_address;
      held_data_word <= any_data_word;
      held_side_word <= any_side_word;
    end
    held <= 1'b1;
  end

  assign address = held ? held_address : any_address;
  assign data_initial = held ? held_data_word : any_data_word;
  assign side_initial = held ? held_side_word : any_side_word;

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
    .post_count   (trace_post_count[LANE]),
    .cmd_restart  (trace_cmd_restart[LANE]),
    .cmd_stop     (trace_cmd_stop[LANE]),
    .wptr         (gold_wptr),
    .wrap         (gold_wrap),
    .stopped      (gold_stopped),
    .triggered    (gold_triggered),
    .rb_req       (gold_rb_req[LANE]),
    .rb_addr      (gold_rb_addr[LANE]),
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
    .post_count   (trace_post_count[LANE]),
    .cmd_restart  (trace_cmd_restart[LANE]),
    .cmd_stop     (trace_cmd_stop[LANE]),
    .wptr         (gate_wptr),
    .wrap         (gate_wrap),
    .stopped      (gate_stopped),
    .triggered    (gate_triggered),
    .rb_req       (gate_rb_req[LANE]),
    .rb_addr      (gate_rb_addr[LANE]),
    .rb_done      (gate_rb_done),
    .rb_data      (gate_rb_data)
  );

  // other lanes from free inputs
  always_comb begin
    trace_wptr = other_wptr;
    trace_wrap = other_wrap;
    trace_stopped = other_stopped;
    trace_triggered = other_triggered;
    lane_cls_valid = other_cls_valid;
    lane_cls = other_cls;
    gold_done = other_rb_done;
    gold_data = other_rb_data;
    gate_done = other_rb_done;
    gate_data = other_rb_data;
    trace_wptr[LANE] = gold_wptr;
    trace_wrap[LANE] = gold_wrap;
    trace_stopped[LANE] = gold_stopped;
    trace_triggered[LANE] = gold_triggered;
    lane_cls_valid[LANE] = cls_valid;
    lane_cls[LANE] = cls;
    gold_done[LANE] = gold_rb_done;
    gold_data[LANE] = gold_rb_data;
    gate_done[LANE] = gate_rb_done;
    gate_data[LANE] = gate_rb_data;
  end

  // one register file for both sides
  // It sees the gold side only. Until the first cycle in which the sides
  // differ, which ends the proof, the mutant side would give it the same
  // inputs, apart from the readback word, which it only returns on APB
  // reads.
  lpc_regfile #(
    .QUAL_ENTRIES (35)
  ) u_regfile (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .req                    (req),
    .req_write              (req_write),
    .req_addr               (req_addr),
    .req_wdata              (req_wdata),
    .req_strb               (req_strb),
    .ack                    (),
    .ack_rdata              (),
    .ack_err                (),
    .chan_rl                (),
    .chan_wl                (),
    .chan_pair_en           (),
    .chan_wck_pre           (),
    .chan_wck_idle          (),
    .clear_counters         (),
    .chan_status_sync_state (chan_status_sync_state),
    .chan_queue_count       (chan_queue_count),
    .chan_settling          (chan_settling),
    .chan_overflow          (chan_overflow),
    .chan_missed            (chan_missed),
    .ring_post_count        (),
    .ring_cmd_restart       (),
    .ring_cmd_stop          (),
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
    .tbl_wr_en              (),
    .tbl_wr_index           (),
    .tbl_wr_word            (),
    .tbl_wr_data            (),
    .tbl_wr_strb            (),
    .tbl_rd_index           (),
    .tbl_rd_word            (),
    .tbl_rd_data            (tbl_rd_data),
    .readback_start         (readback_start),
    .readback_source        (readback_source),
    .readback_addr          (readback_addr),
    .readback_loaded        (gold_loaded),
    .readback_word_index    (readback_word_index),
    .readback_word          (gold_word)
  );

  lpc_readback u_gold_readback (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .readback_start      (readback_start),
    .readback_source     (readback_source),
    .readback_addr       (readback_addr),
    .readback_loaded     (gold_loaded),
    .readback_word_index (readback_word_index),
    .readback_word       (gold_word),
    .trace_rb_req        (gold_rb_req),
    .trace_rb_addr       (gold_rb_addr),
    .trace_rb_done       (gold_done),
    .trace_rb_data       (gold_data),
    .ring_rb_req         (gold_ring_req),
    .ring_rb_addr        (gold_ring_addr),
    .ring_rb_done        (ring_rb_done),
    .ring_rb_data        (ring_rb_data)
  );

  lpc_readback u_gate_readback (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .readback_start      (readback_start),
    .readback_source     (readback_source),
    .readback_addr       (readback_addr),
    .readback_loaded     (gate_loaded),
    .readback_word_index (readback_word_index),
    .readback_word       (gate_word),
    .trace_rb_req        (gate_rb_req),
    .trace_rb_addr       (gate_rb_addr),
    .trace_rb_done       (gate_done),
    .trace_rb_data       (gate_data),
    .ring_rb_req         (gate_ring_req),
    .ring_rb_addr        (gate_ring_addr),
    .ring_rb_done        (ring_rb_done),
    .ring_rb_data        (ring_rb_data)
  );

  // everything that leaves the two sides, and the macros' write pins
  // The mutant side reads the macros in cycles where the design does not,
  // so rd_out and the entries may differ between loads. The data are
  // compared only as this lane's entry loads them, and only for a read of
  // the symbolic address.
  //
  // The address and its first words are free, so a pass holds for every
  // address and every content. Any load of the real pair of sides reads
  // some address, and the run here with that address, its first words and
  // the real data of every other read on each side is one of the runs
  // proved, so every load is equal. Outside test mode the entries change
  // only at loads, which are compared, so the entries and the word to the
  // register file are equal as well. In test mode the entries load in every
  // cycle, and the interface specification (Test mode) leaves what they
  // then hold undefined.
  assign load = gold_rb_done & gold_rb_req[LANE];

  assign differ = (gold_wptr != gate_wptr)
                | (gold_wrap != gate_wrap)
                | (gold_stopped != gate_stopped)
                | (gold_triggered != gate_triggered)
                | (gold_rb_done != gate_rb_done)
                | (gold_rb_req != gate_rb_req)
                | (gold_rb_addr != gate_rb_addr)
                | (gold_ring_req != gate_ring_req)
                | (gold_ring_addr != gate_ring_addr)
                | (gold_loaded != gate_loaded)
                | (u_gold_readback.group_load != u_gate_readback.group_load)
                | (u_gold_readback.ring_load != u_gate_readback.ring_load)
                | (u_gold_readback.valid != u_gate_readback.valid)
                | (load & (u_gold.u_data_ram.u_macro.at_address | u_gate.u_data_ram.u_macro.at_address)
                   & (gold_rb_data[127:0] != gate_rb_data[127:0]))
                | (load & (u_gold.u_side_ram.u_macro.at_address | u_gate.u_side_ram.u_macro.at_address)
                   & (gold_rb_data[255:128] != gate_rb_data[255:128]))
                | (u_gold.write_en != u_gate.write_en)
                | (u_gold.macro_we != u_gate.macro_we)
                | (u_gold.macro_addr != u_gate.macro_addr)
                | (u_gold.data_word != u_gate.data_word)
                | (u_gold.side_word != u_gate.side_word);

endmodule
