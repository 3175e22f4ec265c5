module lpc_cmd_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        ca_valid,
  input  logic [13:0] ca_bits,
  // a ring word keeps ts_value[33:0]
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] ts_q,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        trig,
  input  logic [7:0]  post_count,
  input  logic        cmd_restart,
  input  logic        cmd_stop,

  output logic [7:0]  wptr,
  output logic        wrap,
  output logic        stopped,
  output logic        triggered,

  input  logic        rb_req,
  input  logic [7:0]  rb_addr,
  output logic        rb_done,
  output logic [63:0] rb_data
);

  logic        reset_q;

  logic        in_valid;
  logic [13:0] in_bits;

  logic        word_open;
  logic        word_start;
  logic        word_clk;
  logic [13:0] slot0_bits;
  logic [33:0] slot0_stamp;
  logic [63:0] word;
  logic        write;

  logic        restart;
  logic        trigger_take;
  logic        armed;
  logic [7:0]  remaining;
  logic        stop_now;

  logic        read_go;
  logic        ram_ce;
  logic [7:0]  ram_addr;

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
    end else begin
      in_valid <= ca_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_bits <= ca_bits;
  end

  // word packing: slot 0 opens a word, the next cycle is slot 1
  assign word_start = in_valid & ~word_open;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      word_open <= 1'b0;
    end else begin
      word_open <= word_start;
    end
  end

  lpc_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_start),
    .test_mode (test_mode),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    slot0_bits <= in_bits;
    slot0_stamp <= ts_q[33:0];
  end

  assign word = {slot0_stamp, in_valid, in_valid ? in_bits : 14'd0, 1'b1, slot0_bits};
  assign write = reset_q & word_open & ~stopped;

  // trigger and stop
  assign restart = ~reset_q | cmd_restart;
  assign trigger_take = trig & ~stopped & ~triggered;
  assign stop_now = cmd_stop | (triggered & ~armed & remaining == 8'd0) | (armed & write & remaining == 8'd1);

  // counting starts one cycle after the trigger, so the word whose slot 1
  // was at the pins in cycle N + 4 is written but not counted
  always_ff @(posedge clk) begin
    if (restart) begin
      triggered <= 1'b0;
      armed <= 1'b0;
    end else begin
      if (trigger_take) begin
        triggered <= 1'b1;
      end
      armed <= triggered;
    end
  end

  always_ff @(posedge clk) begin
    if (trigger_take) begin
      remaining <= post_count;
    end else if (armed && write && remaining != 8'd0) begin
      remaining <= remaining - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      stopped <= 1'b0;
    end else if (cmd_restart) begin
      stopped <= cmd_stop;
    end else if (stop_now) begin
      stopped <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      wptr <= 8'd0;
      wrap <= 1'b0;
    end else if (write) begin
      wptr <= wptr + 8'd1;
      if (wptr == 8'hFF) begin
        wrap <= 1'b1;
      end
    end
  end

  // readback in a cycle without a write
  assign read_go = rb_req & ~rb_done & ~write;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      rb_done <= 1'b0;
    end else begin
      rb_done <= read_go;
    end
  end

  assign ram_ce = write | read_go;
  assign ram_addr = write ? wptr : rb_addr;

  lpc_sram_256x64 u_ram (
    .clk   (clk),
    .test_mode (test_mode),
    .ce    (ram_ce),
    .we    (write),
    .addr  (ram_addr),
    .wdata (word),
    .rdata (rb_data)
  );

endmodule
