module lpc_readback (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              readback_start,
  input  logic [3:0]        readback_source,
  input  logic [7:0]        readback_addr,
  output logic              readback_loaded,
  input  logic [2:0]        readback_word_index,
  output logic [31:0]       readback_word,

  output logic [7:0]        trace_rb_req,
  output logic [7:0][7:0]   trace_rb_addr,
  input  logic [7:0]        trace_rb_done,
  input  logic [7:0][255:0] trace_rb_data,

  output logic [3:0]        ring_rb_req,
  output logic [3:0][7:0]   ring_rb_addr,
  input  logic [3:0]        ring_rb_done,
  input  logic [3:0][63:0]  ring_rb_data
);

  logic              rst_q;
  logic [7:0]        trace_taken;
  logic [3:0]        ring_taken;
  logic              taken;
  logic              valid;

  logic [3:0]        group_load;
  logic [3:0]        group_clk;
  logic [3:0][255:0] group_data;
  logic [3:0][255:0] group_entry;
  logic              ring_load;
  logic              ring_clk;
  logic [63:0]       ring_data;
  logic [63:0]       ring_entry;

  logic [255:0]      trace_entry;
  logic [31:0]       trace_word;
  logic [31:0]       ring_word;

  // asserted with rst_n, released at the next edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_q <= 1'b0;
    end else begin
      rst_q <= 1'b1;
    end
  end

  // requests
  // the address comes straight from RB_CTRL, which cannot change before the
  // entry is loaded because the APB write that started the read is still open
  assign trace_taken = trace_rb_done & trace_rb_req;
  assign ring_taken = ring_rb_done & ring_rb_req;
  assign taken = (|trace_taken) | (|ring_taken);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      trace_rb_req <= '0;
      ring_rb_req <= '0;
    end else if (readback_start) begin
      for (int l = 0; l < 8; l++) begin
        trace_rb_req[l] <= readback_source == 4'(l);
      end
      for (int c = 0; c < 4; c++) begin
        ring_rb_req[c] <= readback_source == 4'(8 + c);
      end
    end else begin
      trace_rb_req <= trace_rb_req & ~trace_taken;
      ring_rb_req <= ring_rb_req & ~ring_taken;
    end
  end

  for (genvar l = 0; l < 8; l++) begin : g_trace_addr
    assign trace_rb_addr[l] = readback_addr;
  end

  for (genvar c = 0; c < 4; c++) begin : g_ring_addr
    assign ring_rb_addr[c] = readback_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      readback_loaded <= 1'b0;
      valid <= 1'b0;
    end else begin
      readback_loaded <= taken;
      valid <= valid | taken;
    end
  end

  // entry registers
  // each is clocked only on its own load, so the 1,088 entry bits carry no
  // recirculation mux and no idle clock load
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [255:0] entry;

    assign group_load[g] = trace_taken[2 * g] | trace_taken[2 * g + 1];
    assign group_data[g] = trace_rb_req[2 * g + 1] ? trace_rb_data[2 * g + 1] : trace_rb_data[2 * g];

    lpc_clock_gate u_gate (
      .clk       (clk),
      .enable    (group_load[g]),
      .test_mode (test_mode),
      .gated_clk (group_clk[g])
    );

    always_ff @(posedge group_clk[g]) begin
      entry <= group_data[g];
    end

    assign group_entry[g] = entry;
  end

  always_comb begin
    ring_data = '0;
    for (int c = 0; c < 4; c++) begin
      if (ring_rb_req[c]) begin
        ring_data = ring_rb_data[c];
      end
    end
  end

  assign ring_load = |ring_taken;

  lpc_clock_gate u_ring_gate (
    .clk       (clk),
    .enable    (ring_load),
    .test_mode (test_mode),
    .gated_clk (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    ring_entry <= ring_data;
  end

  // word select
  assign trace_entry = group_entry[readback_source[2:1]];
  assign trace_word = trace_entry[32 * readback_word_index +: 32];
  assign ring_word = readback_word_index[2:1] == 2'd0 ? ring_entry[32 * readback_word_index[0] +: 32] : 32'd0;

  always_ff @(posedge clk) begin
    if (!valid) begin
      readback_word <= '0;
    end else if (readback_source[3]) begin
      readback_word <= ring_word;
    end else begin
      readback_word <= trace_word;
    end
  end

endmodule
