module lpc_cmd_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        cap_valid,
  input  logic        cap_first,
  input  logic        ca_valid,
  input  logic [13:0] ca_bits,

  input  logic [6:0]  rl,
  input  logic [6:0]  wl,
  input  logic        pair_en,
  input  logic [7:0]  wck_pre,
  input  logic [7:0]  wck_idle,
  input  logic        clear_counters,

  output logic        ctx_valid,
  output logic [10:0] ctx,
  output logic        no_cmd,
  output logic [1:0]  sync_state,

  output logic [1:0]  status_sync_state,
  output logic [4:0]  queue_count,
  output logic        settling,
  output logic        overflow,
  output logic [15:0] missed
);

  localparam int DEPTH = 16;

  localparam logic [1:0] UNKNOWN = 2'd0;
  localparam logic [1:0] OFF = 2'd1;
  localparam logic [1:0] STARTING = 2'd2;
  localparam logic [1:0] SYNCED = 2'd3;

  logic                    reset_q;

  logic                    in_valid;
  // the tracker decodes no command from F[6]
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0]             in_bits;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    in_first;
  logic                    in_pair;
  logic [6:0]              in_rl;
  logic [6:0]              in_wl;
  logic [7:0]              in_pre;
  logic [7:0]              in_idle;

  logic                    is_read;
  logic                    is_write;
  logic                    is_cas;
  logic                    is_stop;
  logic                    is_sync;
  logic                    is_access;
  logic                    activity;

  logic [1:0]              sync_q;
  logic [8:0]              sync_count;
  logic [1:0]              sync_next;
  logic [8:0]              count_next;
  logic [8:0]              unknown_hold;

  logic [7:0]              cycle;
  logic                    pair_last;
  logic [7:0]              settle_count;
  logic [6:0]              latency_max;
  logic                    rise;
  logic                    settling_now;

  logic                    queue_clk;
  logic                    queue_enable;
  logic [DEPTH-1:0]        entry_valid;
  logic [DEPTH-1:0][7:0]   entry_due;
  logic [DEPTH-1:0][10:0]  entry_context;
  logic [DEPTH-1:0]        shifted_valid;
  logic [DEPTH-1:0]        valid_next;
  logic [DEPTH-1:0][7:0]   due_next;
  logic [DEPTH-1:0][10:0]  context_next;
  logic [DEPTH-1:0]        load;

  logic                    head_valid;
  logic [7:0]              head_age;
  logic                    head_due;
  logic                    head_passed;
  logic                    pair;
  logic                    drop;
  logic                    pop;
  logic                    push;
  logic                    accept;
  logic [7:0]              fresh_due;
  logic [10:0]             fresh_context;
  logic [4:0]              valid_count;

  logic                    stage_ctx_valid;
  logic [10:0]             stage_context;
  logic                    stage_no_cmd;
  logic [1:0]              stage_sync;

  // asserted with rst_n, released at the next edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_q <= 1'b0;
    end else begin
      reset_q <= 1'b1;
    end
  end

  // input registers
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_pair <= 1'b0;
    end else begin
      in_valid <= ca_valid;
      in_first <= cap_valid & cap_first;
      in_pair <= pair_en;
    end
  end

  always_ff @(posedge clk) begin
    in_bits <= ca_bits;
    in_rl <= rl;
    in_wl <= wl;
    in_pre <= wck_pre;
    in_idle <= wck_idle;
  end

  assign unknown_hold = {1'b0, in_idle} + {1'b0, in_pre} + 9'd1;

  // command decode
  assign is_read = in_valid && in_bits[2:0] == 3'b011;
  assign is_write = in_valid && in_bits[2:0] == 3'b010;
  assign is_cas = in_valid && in_bits[2:0] == 3'b001;
  assign is_stop = is_cas & in_bits[10];
  assign is_sync = is_cas & (|in_bits[9:7]);
  assign is_access = is_read | is_write;
  assign activity = is_access | in_first;

  // wck sync state
  always_comb begin
    sync_next = sync_q;
    count_next = sync_count;
    if (is_stop) begin
      sync_next = OFF;
    end else if (sync_q == UNKNOWN) begin
      if (is_sync) begin
        count_next = unknown_hold;
      end else if (activity) begin
        if (sync_count < {1'b0, in_idle}) begin
          count_next = {1'b0, in_idle};
        end
      end else if (sync_count == 9'd0) begin
        sync_next = OFF;
      end else begin
        count_next = sync_count - 9'd1;
      end
    end else if (is_sync) begin
      if (sync_q == SYNCED) begin
        count_next = {1'b0, in_idle};
      end else begin
        sync_next = STARTING;
        count_next = {1'b0, in_pre};
      end
    end else if (sync_q == STARTING) begin
      if (sync_count == 9'd0) begin
        sync_next = SYNCED;
        count_next = {1'b0, in_idle};
      end else begin
        count_next = sync_count - 9'd1;
      end
    end else if (sync_q == SYNCED) begin
      if (activity) begin
        count_next = {1'b0, in_idle};
      end else if (sync_count == 9'd0) begin
        sync_next = OFF;
      end else begin
        count_next = sync_count - 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      sync_q <= UNKNOWN;
    end else begin
      sync_q <= sync_next;
    end
  end

  // after a reset the link may still run wck, so the state stays unknown until
  // a whole sync and idle period has passed without activity
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      sync_count <= unknown_hold;
    end else begin
      sync_count <= count_next;
    end
  end

  // settling window
  assign rise = in_pair & ~pair_last;
  assign settling_now = in_pair & (rise | (settle_count != 8'd0));
  assign latency_max = in_rl > in_wl ? in_rl : in_wl;

  always_ff @(posedge clk) begin
    if (!reset_q || !in_pair) begin
      settle_count <= 8'd0;
    end else if (rise) begin
      settle_count <= {1'b0, latency_max} + 8'd1;
    end else if (settle_count != 8'd0) begin
      settle_count <= settle_count - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      pair_last <= 1'b0;
      cycle <= 8'd0;
    end else begin
      pair_last <= in_pair;
      cycle <= cycle + 8'd1;
    end
  end

  // head examination
  assign head_valid = entry_valid[0] & in_pair;
  assign head_age = cycle - entry_due[0];
  assign head_due = entry_due[0] == cycle;
  assign head_passed = head_age < 8'd128 && !head_due;
  assign pair = head_valid & head_due & in_first;
  assign drop = head_valid & head_passed;
  assign pop = pair | drop;

  // queue write, after the head has left
  assign push = in_pair & is_access;
  assign accept = push & (~entry_valid[DEPTH-1] | pop);
  assign fresh_due = cycle + {1'b0, is_write ? in_wl : in_rl};
  assign fresh_context = {in_bits[12:7], in_bits[6:3], is_write};
  assign shifted_valid = pop ? {1'b0, entry_valid[DEPTH-1:1]} : entry_valid;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        load[i] = accept & ~shifted_valid[i];
      end else begin
        load[i] = accept & ~shifted_valid[i] & shifted_valid[i-1];
      end
      valid_next[i] = in_pair & (shifted_valid[i] | load[i]);
      if (load[i]) begin
        due_next[i] = fresh_due;
        context_next[i] = fresh_context;
      end else if (pop && i < DEPTH - 1) begin
        due_next[i] = entry_due[(i + 1) % DEPTH];
        context_next[i] = entry_context[(i + 1) % DEPTH];
      end else begin
        due_next[i] = entry_due[i];
        context_next[i] = entry_context[i];
      end
    end
  end

  // the reset is in the enable, so the queue empties with the gate shut
  assign queue_enable = ~reset_q | pop | accept | (~in_pair & entry_valid[0]);

  lpc_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (queue_enable),
    .test_mode (test_mode),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (!reset_q) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= valid_next;
    end
  end

  always_ff @(posedge queue_clk) begin
    entry_due <= due_next;
    entry_context <= context_next;
  end

  // burst results
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      stage_ctx_valid <= 1'b0;
      stage_no_cmd <= 1'b0;
      stage_sync <= UNKNOWN;
    end else begin
      stage_ctx_valid <= pair;
      stage_no_cmd <= in_first & ~pair & in_pair & ~settling_now;
      stage_sync <= sync_q;
    end
  end

  always_ff @(posedge clk) begin
    stage_context <= entry_context[0];
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      ctx_valid <= 1'b0;
      ctx <= '0;
      no_cmd <= 1'b0;
      sync_state <= UNKNOWN;
    end else begin
      ctx_valid <= stage_ctx_valid;
      ctx <= stage_ctx_valid ? stage_context : 11'd0;
      no_cmd <= stage_no_cmd;
      sync_state <= stage_sync;
    end
  end

  // status
  always_comb begin
    valid_count = 5'd0;
    for (int i = 0; i < DEPTH; i++) begin
      valid_count = valid_count + {4'd0, entry_valid[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      queue_count <= 5'd0;
      settling <= 1'b0;
    end else begin
      queue_count <= valid_count;
      settling <= settling_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q || clear_counters) begin
      overflow <= 1'b0;
      missed <= 16'd0;
    end else begin
      if (push && !accept) begin
        overflow <= 1'b1;
      end
      if (drop) begin
        missed <= missed + 16'd1;
      end
    end
  end

  assign status_sync_state = sync_q;

endmodule
