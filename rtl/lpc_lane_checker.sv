module lpc_lane_checker (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cap_valid,
  input  logic        cap_first,
  input  logic [63:0] cap_data,
  input  logic [7:0]  cap_dmi,
  input  logic [7:0]  cap_par,

  input  logic        inv_check_en,

  input  logic        ctx_valid,
  input  logic [10:0] ctx,
  input  logic        no_cmd,
  input  logic [1:0]  sync_state,

  output logic        cls_valid,
  output logic [6:0]  cls,
  output logic        out_ctx_valid,
  output logic [10:0] out_ctx,
  output logic [1:0]  out_sync_state,

  // trace writer port, one half a cycle and then the check results
  output logic        trace_first,
  output logic        trace_second,
  output logic [63:0] trace_data,
  output logic [7:0]  trace_dmi,
  output logic [7:0]  trace_par,
  output logic [8:0]  trace_check,
  output logic [15:0] trace_flags
);

  localparam int MESSAGE_BITS = 144;
  localparam int HALF_BITS = 72;

  typedef logic [MESSAGE_BITS-1:0][8:0] column_table_t;
  typedef logic [8:0][HALF_BITS-1:0] half_rows_t;

  function automatic int ones(input logic [8:0] value);
    int count;
    count = 0;
    for (int b = 0; b < 9; b++) begin
      count += int'(value[b]);
    end
    return count;
  endfunction

  // hsiao columns, weight 3 in increasing order and then the first 60 of weight 5
  function automatic column_table_t hsiao_columns();
    column_table_t table_value;
    int index;
    table_value = '0;
    index = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 512; value++) begin
        if (ones(9'(value)) == weight && index < MESSAGE_BITS) begin
          table_value[index] = 9'(value);
          index++;
        end
      end
    end
    return table_value;
  endfunction

  localparam column_table_t COLUMN = hsiao_columns();

  // check matrix rows over one half, its data bits and then its dmi bits
  function automatic half_rows_t half_rows(input int half);
    half_rows_t rows;
    rows = '0;
    for (int i = 0; i < 9; i++) begin
      for (int b = 0; b < 64; b++) begin
        rows[i][b] = COLUMN[64 * half + b][i];
      end
      for (int b = 0; b < 8; b++) begin
        rows[i][64 + b] = COLUMN[128 + 8 * half + b][i];
      end
    end
    return rows;
  endfunction

  localparam half_rows_t FIRST_ROWS = half_rows(0);
  localparam half_rows_t SECOND_ROWS = half_rows(1);

  logic        rst_q;

  logic        in_first;
  logic        in_second;
  logic [63:0] in_data;
  logic [7:0]  in_dmi;
  logic [7:0]  in_par;
  logic [71:0] in_message;
  logic [8:0]  in_partial;

  logic [7:0]  in_flags;
  logic [7:0]  in_mismatch;
  logic [7:0]  at_least_four;
  logic [7:0]  at_least_five;
  logic [8:0]  first_partial;
  logic [7:0]  first_par;
  logic [7:0]  first_flags;
  logic [7:0]  first_mismatch;

  logic [8:0]  second_partial;
  logic [8:0]  check_next;

  logic        result_valid;
  logic [8:0]  check;
  logic [8:0]  syndrome;
  logic [15:0] flags;
  logic [15:0] flag_mismatch;
  logic        par_unused;

  logic        ce_data;
  logic        ce_check;
  logic        syndrome_nonzero;

  // asserted with rst_n, released at the next edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_q <= 1'b0;
    end else begin
      rst_q <= 1'b1;
    end
  end

  // input registers
  always_ff @(posedge clk) begin
    in_first <= rst_q & cap_valid & cap_first;
    in_second <= rst_q & cap_valid & ~cap_first & in_first;
  end

  always_ff @(posedge clk) begin
    in_data <= cap_data;
    in_dmi <= cap_dmi;
    in_par <= cap_par;
  end

  // regenerated inversion flags of the half in the input register
  // A byte sent inverted has at most three ones on the bus and one sent plain
  // at most four, so both the flag and its mismatch follow from two thresholds
  // of the captured byte, without inverting it first.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      at_least_four[b] = ones({1'b0, in_data[8*b +: 8]}) >= 4;
      at_least_five[b] = ones({1'b0, in_data[8*b +: 8]}) >= 5;
      in_mismatch[b] = in_dmi[b] ? at_least_four[b] : at_least_five[b];
      in_flags[b] = in_dmi[b] ^ in_mismatch[b];
    end
  end

  // first half hold and its partial check bits
  assign in_message = {in_dmi, in_data};

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      in_partial[i] = ^(in_message & FIRST_ROWS[i]);
    end
  end

  always_ff @(posedge clk) begin
    first_partial <= in_partial;
    first_par <= in_par;
    first_flags <= in_flags;
    first_mismatch <= in_mismatch;
  end

  // second half and syndrome
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      second_partial[i] = ^(in_message & SECOND_ROWS[i]);
    end
  end

  assign check_next = first_partial ^ second_partial;

  always_ff @(posedge clk) begin
    result_valid <= rst_q & in_second;
  end

  always_ff @(posedge clk) begin
    check <= check_next;
    syndrome <= check_next ^ {in_par[0], first_par};
    flags <= {in_flags, first_flags};
    flag_mismatch <= {in_mismatch, first_mismatch};
    par_unused <= |in_par[7:1];
  end

  // syndrome decode
  always_comb begin
    ce_data = 1'b0;
    for (int j = 0; j < MESSAGE_BITS; j++) begin
      ce_data = ce_data | (syndrome == COLUMN[j]);
    end
  end

  always_comb begin
    ce_check = 1'b0;
    for (int i = 0; i < 9; i++) begin
      ce_check = ce_check | (syndrome == 9'(1 << i));
    end
  end

  assign syndrome_nonzero = |syndrome;

  // class vector
  always_ff @(posedge clk) begin
    cls_valid <= rst_q & result_valid;
  end

  always_ff @(posedge clk) begin
    cls[0] <= ce_data;
    cls[1] <= ce_check;
    cls[2] <= syndrome_nonzero & ~ce_data & ~ce_check;
    cls[3] <= par_unused;
    cls[4] <= (|flag_mismatch) & inv_check_en;
    cls[5] <= no_cmd;
    cls[6] <= sync_state == 2'd1 || sync_state == 2'd2;
    out_ctx_valid <= ctx_valid;
    out_ctx <= ctx;
    out_sync_state <= sync_state;
  end

  assign trace_first = in_first;
  assign trace_second = in_second;
  assign trace_data = in_data;
  assign trace_dmi = in_dmi;
  assign trace_par = in_par;
  assign trace_check = check;
  assign trace_flags = flags;

endmodule
