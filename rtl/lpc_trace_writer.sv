module lpc_trace_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         trace_first,
  input  logic         trace_second,
  input  logic [63:0]  trace_data,
  input  logic [7:0]   trace_dmi,
  input  logic [7:0]   trace_par,
  input  logic [8:0]   trace_check,
  input  logic [15:0]  trace_flags,
  input  logic [47:0]  ts,

  input  logic [6:0]   cls,
  input  logic         ctx_valid,
  input  logic [10:0]  ctx,
  input  logic [1:0]   sync_state,

  input  logic         log,
  input  logic         trig,

  input  logic [7:0]   post_count,
  input  logic         cmd_restart,
  input  logic         cmd_stop,
  output logic [7:0]   wptr,
  output logic         wrap,
  output logic         stopped,
  output logic         triggered,

  input  logic         rb_req,
  input  logic [7:0]   rb_addr,
  output logic         rb_done,
  output logic [255:0] rb_data
);

  localparam int SLOTS = 3;
  localparam int HALF_WIDTH = 80;
  localparam int CHECK_WIDTH = 73;
  localparam int CLASS_WIDTH = 21;

  logic rst_q;

  logic [SLOTS-1:0] fill_slot;
  logic [SLOTS-1:0] check_slot;
  logic [SLOTS-1:0] class_slot;
  logic [SLOTS-1:0] decide_slot;
  logic [SLOTS-1:0] write_slot;
  logic             check_valid;
  logic             class_valid;
  logic             decide_valid;
  logic             write_cycle;
  logic             log_q;
  logic             trig_q;

  logic [SLOTS-1:0][HALF_WIDTH-1:0]  slot_first;
  logic [SLOTS-1:0][HALF_WIDTH-1:0]  slot_second;
  logic [SLOTS-1:0][CHECK_WIDTH-1:0] slot_check;
  logic [SLOTS-1:0][CLASS_WIDTH-1:0] slot_class;

  logic [HALF_WIDTH-1:0]  half_fields;
  logic [CHECK_WIDTH-1:0] check_fields;
  logic [CLASS_WIDTH-1:0] class_fields;
  logic [HALF_WIDTH-1:0]  first_half_word;
  logic [HALF_WIDTH-1:0]  second_half_word;
  logic [CHECK_WIDTH-1:0] check_word;
  logic [CLASS_WIDTH-1:0] class_word;
  logic [127:0]           data_word;
  logic [127:0]           side_word;

  logic       logged_write;
  logic       write_en;
  logic       trigger_hit;
  logic       post_last;
  logic       stop_hit;
  logic [7:0] post_left;

  logic       read_go;
  logic       macro_ce;
  logic       macro_we;
  logic [7:0] macro_addr;

  // asserted with rst_n, released at the next edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_q <= 1'b0;
    end else begin
      rst_q <= 1'b1;
    end
  end

  // slot of each burst through the pipeline
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      fill_slot <= SLOTS'(1);
    end else if (trace_second) begin
      fill_slot <= {fill_slot[SLOTS-2:0], fill_slot[SLOTS-1]};
    end
  end

  always_ff @(posedge clk) begin
    check_valid <= rst_q & trace_second;
    class_valid <= rst_q & check_valid;
    decide_valid <= rst_q & class_valid;
    write_cycle <= rst_q & decide_valid;
    log_q <= rst_q & log;
    trig_q <= rst_q & trig;
  end

  always_ff @(posedge clk) begin
    check_slot <= fill_slot;
    class_slot <= check_slot;
    decide_slot <= class_slot;
    write_slot <= decide_slot;
  end

  // burst slots, each field group loaded as it arrives
  // a lane sees at most one burst every second cycle, so a slot is loaded
  // again no sooner than the cycle after its burst is written, and three
  // slots are enough
  assign half_fields = {trace_par, trace_dmi, trace_data};
  assign check_fields = {ts, trace_flags, trace_check};
  assign class_fields = {sync_state, ctx_valid, ctx, cls};

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic first_clk;
    logic second_clk;
    logic check_clk;
    logic class_clk;

    lpc_clock_gate u_first_gate (
      .clk       (clk),
      .enable    (trace_first & fill_slot[s]),
      .test_mode (test_mode),
      .gated_clk (first_clk)
    );

    lpc_clock_gate u_second_gate (
      .clk       (clk),
      .enable    (trace_second & fill_slot[s]),
      .test_mode (test_mode),
      .gated_clk (second_clk)
    );

    lpc_clock_gate u_check_gate (
      .clk       (clk),
      .enable    (check_valid & check_slot[s]),
      .test_mode (test_mode),
      .gated_clk (check_clk)
    );

    lpc_clock_gate u_class_gate (
      .clk       (clk),
      .enable    (class_valid & class_slot[s]),
      .test_mode (test_mode),
      .gated_clk (class_clk)
    );

    logic [HALF_WIDTH-1:0]  first_q;
    logic [HALF_WIDTH-1:0]  second_q;
    logic [CHECK_WIDTH-1:0] check_q;
    logic [CLASS_WIDTH-1:0] class_q;

    always_ff @(posedge first_clk) begin
      first_q <= half_fields;
    end

    always_ff @(posedge second_clk) begin
      second_q <= half_fields;
    end

    always_ff @(posedge check_clk) begin
      check_q <= check_fields;
    end

    always_ff @(posedge class_clk) begin
      class_q <= class_fields;
    end

    assign slot_first[s] = first_q;
    assign slot_second[s] = second_q;
    assign slot_check[s] = check_q;
    assign slot_class[s] = class_q;
  end

  // words of the slot being written
  always_comb begin
    first_half_word = '0;
    second_half_word = '0;
    check_word = '0;
    class_word = '0;
    for (int s = 0; s < SLOTS; s++) begin
      first_half_word |= slot_first[s] & {HALF_WIDTH{write_slot[s]}};
      second_half_word |= slot_second[s] & {HALF_WIDTH{write_slot[s]}};
      check_word |= slot_check[s] & {CHECK_WIDTH{write_slot[s]}};
      class_word |= slot_class[s] & {CLASS_WIDTH{write_slot[s]}};
    end
  end

  assign data_word = {second_half_word[63:0], first_half_word[63:0]};
  assign side_word = {2'b00,
                      class_word,
                      check_word,
                      second_half_word[79:72],
                      first_half_word[79:72],
                      second_half_word[71:64],
                      first_half_word[71:64]};

  // write enable
  assign logged_write = log_q & ~stopped;
  assign write_en = logged_write;

  // trigger and post-trigger count
  assign trigger_hit = trig_q & ~stopped & ~triggered;
  assign post_last = logged_write & triggered & (post_left == 8'd1);
  assign stop_hit = (trigger_hit & (post_count == 8'd0)) | post_last;

  always_ff @(posedge clk) begin
    if (trigger_hit) begin
      post_left <= post_count;
    end else if (logged_write && triggered) begin
      post_left <= post_left - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      wptr <= '0;
      wrap <= 1'b0;
      triggered <= 1'b0;
      stopped <= 1'b0;
    end else if (cmd_restart) begin
      wptr <= '0;
      wrap <= 1'b0;
      triggered <= 1'b0;
      stopped <= cmd_stop;
    end else begin
      if (write_en) begin
        wptr <= wptr + 8'd1;
      end
      if (write_en && wptr == 8'hff) begin
        wrap <= 1'b1;
      end
      if (trigger_hit) begin
        triggered <= 1'b1;
      end
      if (cmd_stop || stop_hit) begin
        stopped <= 1'b1;
      end
    end
  end

  // readback takes the macros only outside the write cycle of a burst,
  // whether or not that burst is logged
  assign read_go = rb_req & ~write_cycle & ~rb_done;

  always_ff @(posedge clk) begin
    rb_done <= rst_q & read_go;
  end

  // the reset blocks the macros before its first edge
  assign macro_ce = rst_q & (write_en | read_go);
  assign macro_we = rst_q & write_en;
  assign macro_addr = write_cycle ? wptr : rb_addr;

  lpc_sram_256x128 u_data_ram (
    .clk   (clk),
    .test_mode (test_mode),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (data_word),
    .rdata (rb_data[127:0])
  );

  lpc_sram_256x128 u_side_ram (
    .clk   (clk),
    .test_mode (test_mode),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (side_word),
    .rdata (rb_data[255:128])
  );

endmodule
