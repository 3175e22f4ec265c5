// ce and test_mode are sampled at the falling edge, where the gate's latch
// holds them for the next rising edge.
module lpc_gate_monitor (
  input logic clk,
  input logic ce,
  input logic test_mode,
  input logic macro_clk
);

  localparam int ShownViolations = 5;

  logic ce_q = 1'b0;
  logic test_mode_q = 1'b0;

  longint unsigned cycles = 0;
  longint unsigned ce_cycles = 0;
  longint unsigned test_mode_cycles = 0;
  longint unsigned pulses = 0;
  longint unsigned pulses_without_ce = 0;

  // the macro's path: this monitor's path without its own instance name
  function automatic string macro_path();
    string path;
    int cut;
    path = $sformatf("%m");
    // %m of a function names the function too: drop it and the monitor
    cut = -1;
    for (int i = 0; i < path.len(); i++)
      if (path[i] == ".") cut = i;
    path = path.substr(0, cut - 1);
    cut = -1;
    for (int i = 0; i < path.len(); i++)
      if (path[i] == ".") cut = i;
    return {path.substr(0, cut - 1), ".u_macro"};
  endfunction

  always @(negedge clk) begin
    ce_q <= ce;
    test_mode_q <= test_mode;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (ce_q) ce_cycles <= ce_cycles + 1;
    if (test_mode_q) test_mode_cycles <= test_mode_cycles + 1;
  end

  always @(posedge macro_clk) begin
    pulses <= pulses + 1;
    if (!ce_q && !test_mode_q) begin
      pulses_without_ce <= pulses_without_ce + 1;
      if (pulses_without_ce < ShownViolations)
        $display("GATE VIOLATION %0.3f ns: %s clock pin pulses without ce", $realtime, macro_path());
    end
  end

  final begin
    $display("GATE MACRO %s cycles %0d ce_cycles %0d pulses %0d pulses_without_ce %0d test_mode_cycles %0d",
             macro_path(), cycles, ce_cycles, pulses, pulses_without_ce, test_mode_cycles);
  end

endmodule
