module lpc_trigger_qualifier #(
  parameter int ENTRIES = 32
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  input  logic [7:0]      cls_valid,
  input  logic [7:0][6:0] cls,
  input  logic [7:0]      ctx_valid,
  input  logic [7:0][10:0] ctx,

  input  logic            tbl_wr_en,
  input  logic [5:0]      tbl_wr_index,
  input  logic            tbl_wr_word,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]     tbl_wr_data,
  input  logic [3:0]      tbl_wr_strb,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [5:0]      tbl_rd_index,
  input  logic            tbl_rd_word,
  output logic [31:0]     tbl_rd_data,

  output logic [7:0]      lane_log,
  output logic [7:0]      lane_trig,
  output logic            xtrig_out
);

  logic        rst_q;

  logic        wr_en;
  logic [5:0]  wr_index;
  logic [21:0] wr_data;
  logic [2:0]  match_byte;
  logic [2:0]  action_byte;

  logic [ENTRIES-1:0][3:0] bank;
  logic [ENTRIES-1:0][3:0] bank_care;
  logic [ENTRIES-1:0][5:0] col;
  logic [ENTRIES-1:0][5:0] col_care;
  logic [ENTRIES-1:0]      match_rd;
  logic [ENTRIES-1:0]      match_wr;
  logic [ENTRIES-1:0][6:0] class_mask;
  logic [ENTRIES-1:0][7:0] lane_mask;
  logic [ENTRIES-1:0]      log;
  logic [ENTRIES-1:0]      trig;

  logic [ENTRIES-1:0]      any_class;
  logic [ENTRIES-1:0]      any_context;

  logic [7:0]  log_next;
  logic [7:0]  trig_next;
  logic        lane_trig_any;

  // asserted with rst_n, released at the next edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_q <= 1'b0;
    end else begin
      rst_q <= 1'b1;
    end
  end

  // table write port, registered to cover the path from the register file
  always_ff @(posedge clk) begin
    wr_en <= rst_q & tbl_wr_en;
  end

  always_ff @(posedge clk) begin
    wr_index <= tbl_wr_index;
    wr_data <= tbl_wr_data[21:0];
    match_byte <= {3{~tbl_wr_word}} & tbl_wr_strb[2:0];
    action_byte <= {3{tbl_wr_word}} & tbl_wr_strb[2:0];
  end

  // table entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_enable;
    logic entry_clk;

    // the reset opens the gate so that the table clears with no write
    assign entry_enable = ~rst_q | (wr_en & (wr_index == 6'(e)));

    lpc_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    logic [3:0] entry_bank;
    logic [3:0] entry_bank_care;
    logic [5:0] entry_col;
    logic [5:0] entry_col_care;
    logic       entry_match_rd;
    logic       entry_match_wr;
    logic [6:0] entry_class_mask;
    logic [7:0] entry_lane_mask;
    logic       entry_log;
    logic       entry_trig;

    always_ff @(posedge entry_clk) begin
      if (!rst_q) begin
        entry_bank <= '0;
        entry_bank_care <= '0;
        entry_col <= '0;
        entry_col_care <= '0;
        entry_match_rd <= 1'b0;
        entry_match_wr <= 1'b0;
        entry_class_mask <= '0;
        entry_lane_mask <= '0;
        entry_log <= 1'b0;
        entry_trig <= 1'b0;
      end else begin
        if (match_byte[0]) begin
          entry_bank <= wr_data[3:0];
          entry_bank_care <= wr_data[7:4];
        end
        if (match_byte[1]) begin
          entry_col <= wr_data[13:8];
          entry_col_care[1:0] <= wr_data[15:14];
        end
        if (match_byte[2]) begin
          entry_col_care[5:2] <= wr_data[19:16];
          entry_match_rd <= wr_data[20];
          entry_match_wr <= wr_data[21];
        end
        if (action_byte[0]) begin
          entry_class_mask <= wr_data[6:0];
        end
        if (action_byte[1]) begin
          entry_lane_mask <= wr_data[15:8];
        end
        if (action_byte[2]) begin
          entry_log <= wr_data[16];
          entry_trig <= wr_data[17];
        end
      end
    end

    assign bank[e] = entry_bank;
    assign bank_care[e] = entry_bank_care;
    assign col[e] = entry_col;
    assign col_care[e] = entry_col_care;
    assign match_rd[e] = entry_match_rd;
    assign match_wr[e] = entry_match_wr;
    assign class_mask[e] = entry_class_mask;
    assign lane_mask[e] = entry_lane_mask;
    assign log[e] = entry_log;
    assign trig[e] = entry_trig;

    assign any_class[e] = class_mask[e] == '0;
    assign any_context[e] = match_rd[e] & match_wr[e] & (bank_care[e] == '0) & (col_care[e] == '0);
  end

  // table read
  always_comb begin
    tbl_rd_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (tbl_rd_index == 6'(e)) begin
        if (tbl_rd_word) begin
          tbl_rd_data = {14'd0, trig[e], log[e], lane_mask[e], 1'b0, class_mask[e]};
        end else begin
          tbl_rd_data = {10'd0, match_wr[e], match_rd[e], col_care[e], col[e], bank_care[e], bank[e]};
        end
      end
    end
  end

  // match of every entry against every lane
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      logic [ENTRIES-1:0] hit;
      for (int e = 0; e < ENTRIES; e++) begin
        logic class_hit;
        logic context_hit;
        logic direction_hit;
        class_hit = any_class[e] | (|(class_mask[e] & cls[l]));
        direction_hit = ctx[l][0] ? match_wr[e] : match_rd[e];
        context_hit = any_context[e]
                    | (ctx_valid[l]
                       & direction_hit
                       & ~|((ctx[l][4:1] ^ bank[e]) & bank_care[e])
                       & ~|((ctx[l][10:5] ^ col[e]) & col_care[e]));
        hit[e] = lane_mask[e][l] & class_hit & context_hit;
      end
      log_next[l] = cls_valid[l] & |(hit & log);
      trig_next[l] = cls_valid[l] & |(hit & trig);
    end
  end

  // decisions and cross-trigger
  always_ff @(posedge clk) begin
    lane_log <= {8{rst_q}} & log_next;
    lane_trig <= {8{rst_q}} & trig_next;
    lane_trig_any <= rst_q & (|lane_trig);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xtrig_out <= 1'b0;
    end else begin
      xtrig_out <= rst_q & lane_trig_any;
    end
  end

endmodule
