module lpc_timebase (
  input  logic        clk,
  input  logic [47:0] ts_value,
  output logic [47:0] ts_q,
  output logic [47:0] ts_trace
);

  // ts_trace carries the value at the pins two cycles earlier, which is
  // cycle N of a burst when its check results reach the trace writer
  always_ff @(posedge clk) begin
    ts_q <= ts_value;
    ts_trace <= ts_q;
  end

endmodule
