module lpc_regfile #(
  parameter int QUAL_ENTRIES = 32
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             req,
  input  logic             req_write,
  input  logic [15:2]      req_addr,
  input  logic [31:0]      req_wdata,
  input  logic [3:0]       req_strb,
  output logic             ack,
  output logic [31:0]      ack_rdata,
  output logic             ack_err,

  output logic [3:0][6:0]  chan_rl,
  output logic [3:0][6:0]  chan_wl,
  output logic [3:0]       chan_pair_en,
  output logic [3:0][7:0]  chan_wck_pre,
  output logic [3:0][7:0]  chan_wck_idle,
  output logic             clear_counters,
  input  logic [3:0][1:0]  chan_status_sync_state,
  input  logic [3:0][4:0]  chan_queue_count,
  input  logic [3:0]       chan_settling,
  input  logic [3:0]       chan_overflow,
  input  logic [3:0][15:0] chan_missed,

  output logic [3:0][7:0]  ring_post_count,
  output logic [3:0]       ring_cmd_restart,
  output logic [3:0]       ring_cmd_stop,
  input  logic [3:0][7:0]  ring_wptr,
  input  logic [3:0]       ring_wrap,
  input  logic [3:0]       ring_stopped,
  input  logic [3:0]       ring_triggered,

  output logic [7:0][7:0]  trace_post_count,
  output logic [7:0]       trace_cmd_restart,
  output logic [7:0]       trace_cmd_stop,
  input  logic [7:0][7:0]  trace_wptr,
  input  logic [7:0]       trace_wrap,
  input  logic [7:0]       trace_stopped,
  input  logic [7:0]       trace_triggered,

  input  logic [7:0]       lane_cls_valid,
  input  logic [7:0][6:0]  lane_cls,
  output logic             inv_check_en,

  output logic             tbl_wr_en,
  output logic [5:0]       tbl_wr_index,
  output logic             tbl_wr_word,
  output logic [31:0]      tbl_wr_data,
  output logic [3:0]       tbl_wr_strb,
  output logic [5:0]       tbl_rd_index,
  output logic             tbl_rd_word,
  input  logic [31:0]      tbl_rd_data,

  output logic             readback_start,
  output logic [3:0]       readback_source,
  output logic [7:0]       readback_addr,
  input  logic             readback_loaded,
  output logic [2:0]       readback_word_index,
  input  logic [31:0]      readback_word
);

  localparam logic [7:0] REVISION = 8'd1;
  localparam logic [6:0] ENTRY_LIMIT = 7'(QUAL_ENTRIES);
  localparam logic [31:0] ID_VALUE = {16'h4C50, 8'(QUAL_ENTRIES), REVISION};

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    RESPOND,
    HOLD
  } step_t;

  logic             rst_q;
  logic             req_sync;
  logic             armed;
  step_t            step;
  logic             accept;

  logic             access_write;
  logic [15:2]      access_addr;
  logic [31:0]      access_wdata;
  logic [3:0]       access_strb;

  logic             in_global;
  logic             in_chan;
  logic             in_lane;
  logic             in_readback;
  logic             in_table;
  logic [2:0]       offset;
  logic [1:0]       chan_index;
  logic [2:0]       lane_index;
  logic             rb_ctrl_hit;
  logic             rb_data_hit;
  logic             table_hit;
  logic             mapped;
  logic [3:0]       new_source;
  logic [7:0]       new_entry_addr;
  logic             source_bad;
  logic             access_err;
  logic             write_go;
  logic [3:0]       chan_write;
  logic [7:0]       lane_write;

  logic [31:0]      global_word;
  logic [31:0]      chan_word;
  logic [31:0]      lane_word;
  logic [31:0]      local_word;

  logic [31:0]      local_rdata;
  logic [31:0]      table_rdata;
  logic             use_table;
  logic             use_readback;
  logic             use_zero;
  logic             wait_loaded;
  logic             err_q;

  logic [7:0]       burst_done;
  logic [7:0]       burst_failed;
  logic [7:0][31:0] checked_count;
  logic [7:0][31:0] failed_count;

  // asserted with rst_n, released at the next edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_q <= 1'b0;
    end else begin
      rst_q <= 1'b1;
    end
  end

  // request crossing
  // the synchronizer has no reset, so it shows a request that is still open
  // when the core leaves reset, and armed then keeps that request out
  lpc_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      armed <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
    end
  end

  assign accept = (step == IDLE) & armed & req_sync;

  always_ff @(posedge clk) begin
    if (accept) begin
      access_write <= req_write;
      access_addr <= req_addr;
      access_wdata <= req_wdata;
      access_strb <= req_strb;
    end
  end

  // handshake sequence
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      step <= IDLE;
      ack <= 1'b0;
    end else begin
      case (step)
        IDLE: begin
          if (accept) begin
            step <= DECODE;
          end
        end
        DECODE: begin
          step <= RESPOND;
        end
        RESPOND: begin
          if (!wait_loaded || readback_loaded) begin
            step <= HOLD;
            ack <= 1'b1;
          end
        end
        default: begin
          if (!req_sync) begin
            step <= IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // address decode
  assign in_global = access_addr[15:4] == 12'h000;
  assign in_chan = access_addr[15:7] == 9'h002;
  assign in_lane = access_addr[15:8] == 8'h02;
  assign in_readback = access_addr[15:6] == 10'h010;
  assign in_table = access_addr[15:9] == 7'h08;
  assign offset = access_addr[4:2];
  assign chan_index = access_addr[6:5];
  assign lane_index = access_addr[7:5];

  assign rb_ctrl_hit = in_readback & (access_addr[5:2] == 4'd0);
  assign rb_data_hit = in_readback & access_addr[5];
  assign table_hit = in_table & ({1'b0, access_addr[8:3]} < ENTRY_LIMIT);

  assign mapped = in_global
                | (in_chan & (offset != 3'd7))
                | (in_lane & (offset < 3'd5))
                | rb_ctrl_hit
                | rb_data_hit
                | table_hit;

  // a source above 11 is refused, also when the old source is kept by the strobes
  assign new_source = access_strb[0] ? access_wdata[3:0] : readback_source;
  assign new_entry_addr = access_strb[1] ? access_wdata[15:8] : readback_addr;
  assign source_bad = rb_ctrl_hit & access_write & (new_source > 4'd11);
  assign access_err = ~mapped | source_bad;

  assign write_go = (step == DECODE) & access_write & ~access_err;

  always_comb begin
    chan_write = '0;
    lane_write = '0;
    chan_write[chan_index] = write_go & in_chan;
    lane_write[lane_index] = write_go & in_lane;
  end

  // global registers
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      inv_check_en <= 1'b1;
    end else if (write_go && in_global && offset == 3'd1 && access_strb[0]) begin
      inv_check_en <= access_wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      clear_counters <= 1'b0;
    end else begin
      clear_counters <= write_go & in_global & (offset == 3'd2) & access_strb[0] & access_wdata[0];
    end
  end

  // channel registers
  for (genvar c = 0; c < 4; c++) begin : g_chan
    always_ff @(posedge clk) begin
      if (!rst_q) begin
        chan_rl[c] <= '0;
        chan_wl[c] <= '0;
        chan_pair_en[c] <= 1'b0;
      end else if (chan_write[c] && offset == 3'd0) begin
        if (access_strb[0]) begin
          chan_rl[c] <= access_wdata[6:0];
        end
        if (access_strb[1]) begin
          chan_wl[c] <= access_wdata[14:8];
        end
        if (access_strb[2]) begin
          chan_pair_en[c] <= access_wdata[16];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        chan_wck_pre[c] <= 8'h02;
        chan_wck_idle[c] <= 8'h40;
      end else if (chan_write[c] && offset == 3'd1) begin
        if (access_strb[0]) begin
          chan_wck_pre[c] <= access_wdata[7:0];
        end
        if (access_strb[1]) begin
          chan_wck_idle[c] <= access_wdata[15:8];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        ring_post_count[c] <= '0;
      end else if (chan_write[c] && offset == 3'd4 && access_strb[0]) begin
        ring_post_count[c] <= access_wdata[7:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        ring_cmd_restart[c] <= 1'b0;
        ring_cmd_stop[c] <= 1'b0;
      end else begin
        ring_cmd_restart[c] <= chan_write[c] & (offset == 3'd6) & access_strb[0] & access_wdata[0];
        ring_cmd_stop[c] <= chan_write[c] & (offset == 3'd6) & access_strb[0] & access_wdata[1];
      end
    end
  end

  // lane registers
  for (genvar l = 0; l < 8; l++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!rst_q) begin
        trace_post_count[l] <= '0;
      end else if (lane_write[l] && offset == 3'd2 && access_strb[0]) begin
        trace_post_count[l] <= access_wdata[7:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        trace_cmd_restart[l] <= 1'b0;
        trace_cmd_stop[l] <= 1'b0;
      end else begin
        trace_cmd_restart[l] <= lane_write[l] & (offset == 3'd4) & access_strb[0] & access_wdata[0];
        trace_cmd_stop[l] <= lane_write[l] & (offset == 3'd4) & access_strb[0] & access_wdata[1];
      end
    end
  end

  // burst counters
  // the class arrives from the west edge, so it is registered before the adders
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      burst_done <= '0;
      burst_failed <= '0;
    end else begin
      for (int l = 0; l < 8; l++) begin
        burst_done[l] <= lane_cls_valid[l];
        burst_failed[l] <= lane_cls_valid[l] & (lane_cls[l] != 7'd0);
      end
    end
  end

  for (genvar l = 0; l < 8; l++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_q || clear_counters) begin
        checked_count[l] <= '0;
      end else if (burst_done[l]) begin
        checked_count[l] <= checked_count[l] + 32'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_q || clear_counters) begin
        failed_count[l] <= '0;
      end else if (burst_failed[l]) begin
        failed_count[l] <= failed_count[l] + 32'd1;
      end
    end
  end

  // readback control
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      readback_source <= '0;
      readback_addr <= '0;
      readback_start <= 1'b0;
    end else begin
      readback_start <= write_go & rb_ctrl_hit;
      if (write_go && rb_ctrl_hit) begin
        readback_source <= new_source;
        readback_addr <= new_entry_addr;
      end
    end
  end

  assign readback_word_index = access_addr[4:2];

  // qualifier table
  assign tbl_wr_index = access_addr[8:3];
  assign tbl_wr_word = access_addr[2];
  assign tbl_wr_data = access_wdata;
  assign tbl_wr_strb = access_strb;
  assign tbl_rd_index = access_addr[8:3];
  assign tbl_rd_word = access_addr[2];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      tbl_wr_en <= 1'b0;
    end else begin
      tbl_wr_en <= write_go & table_hit;
    end
  end

  // read words
  always_comb begin
    case (access_addr[3:2])
      2'd0: global_word = ID_VALUE;
      2'd1: global_word = {31'd0, inv_check_en};
      2'd2: global_word = '0;
      default: global_word = {20'd0, ring_stopped, trace_stopped};
    endcase
  end

  always_comb begin
    case (offset)
      3'd0: chan_word = {15'd0, chan_pair_en[chan_index], 1'b0, chan_wl[chan_index], 1'b0, chan_rl[chan_index]};
      3'd1: chan_word = {16'd0, chan_wck_idle[chan_index], chan_wck_pre[chan_index]};
      3'd2: chan_word = {22'd0, chan_overflow[chan_index], chan_settling[chan_index], 1'b0, chan_queue_count[chan_index], chan_status_sync_state[chan_index]};
      3'd3: chan_word = {16'd0, chan_missed[chan_index]};
      3'd4: chan_word = {24'd0, ring_post_count[chan_index]};
      3'd5: chan_word = {21'd0, ring_triggered[chan_index], ring_stopped[chan_index], ring_wrap[chan_index], ring_wptr[chan_index]};
      default: chan_word = '0;
    endcase
  end

  always_comb begin
    case (offset)
      3'd0: lane_word = checked_count[lane_index];
      3'd1: lane_word = failed_count[lane_index];
      3'd2: lane_word = {24'd0, trace_post_count[lane_index]};
      3'd3: lane_word = {21'd0, trace_triggered[lane_index], trace_stopped[lane_index], trace_wrap[lane_index], trace_wptr[lane_index]};
      default: lane_word = '0;
    endcase
  end

  always_comb begin
    local_word = '0;
    if (in_global) begin
      local_word = global_word;
    end else if (in_chan) begin
      local_word = chan_word;
    end else if (in_lane) begin
      local_word = lane_word;
    end else if (rb_ctrl_hit) begin
      local_word = {16'd0, readback_addr, 4'd0, readback_source};
    end
  end

  // read pipeline
  // the table read crosses the block to the qualifier and back, so it is
  // registered apart from the local words
  always_ff @(posedge clk) begin
    if (step == DECODE) begin
      local_rdata <= local_word;
      table_rdata <= tbl_rd_data;
      use_table <= table_hit;
      use_readback <= rb_data_hit;
      use_zero <= access_write | access_err;
      wait_loaded <= write_go & rb_ctrl_hit;
      err_q <= access_err;
    end
  end

  always_ff @(posedge clk) begin
    if (step == RESPOND) begin
      ack_err <= err_q;
      if (use_zero) begin
        ack_rdata <= '0;
      end else if (use_table) begin
        ack_rdata <= table_rdata;
      end else if (use_readback) begin
        ack_rdata <= readback_word;
      end else begin
        ack_rdata <= local_rdata;
      end
    end
  end

endmodule
