`timescale 1ns/1ps

module lpc_xcheck_tb;

  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;

  logic [3:0]   cap_valid = '0;
  logic [3:0]   cap_first = '0;
  logic [127:0] cap_dq [4];
  logic [15:0]  cap_dmi [4];
  logic [15:0]  cap_par [4];
  logic [3:0]   ca_valid = '0;
  logic [13:0]  ca_bits [4];
  logic [47:0]  ts_value = '0;
  logic         xtrig_out;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [15:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  int           errors = 0;

  // On a layout netlist scan_out shows the last flop of each chain, which
  // holds data that no reset reaches, so it is left out there.
  bit           layout = 1'b0;
  initial layout = $test$plusargs("layout");

  always #0.46875 core_clk = ~core_clk;
  always #2.5 apb_clk = ~apb_clk;

  initial begin
    for (int c = 0; c < 4; c++) begin
      cap_dq[c] = '0;
      cap_dmi[c] = '0;
      cap_par[c] = '0;
      ca_bits[c] = '0;
    end
  end

  lpc dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .cap0_valid(cap_valid[0]), .cap0_first(cap_first[0]), .cap0_dq(cap_dq[0]), .cap0_dmi(cap_dmi[0]), .cap0_par(cap_par[0]),
    .cap1_valid(cap_valid[1]), .cap1_first(cap_first[1]), .cap1_dq(cap_dq[1]), .cap1_dmi(cap_dmi[1]), .cap1_par(cap_par[1]),
    .cap2_valid(cap_valid[2]), .cap2_first(cap_first[2]), .cap2_dq(cap_dq[2]), .cap2_dmi(cap_dmi[2]), .cap2_par(cap_par[2]),
    .cap3_valid(cap_valid[3]), .cap3_first(cap_first[3]), .cap3_dq(cap_dq[3]), .cap3_dmi(cap_dmi[3]), .cap3_par(cap_par[3]),
    .ca0_valid(ca_valid[0]), .ca0_bits(ca_bits[0]),
    .ca1_valid(ca_valid[1]), .ca1_bits(ca_bits[1]),
    .ca2_valid(ca_valid[2]), .ca2_bits(ca_bits[2]),
    .ca3_valid(ca_valid[3]), .ca3_bits(ca_bits[3]),
    .ts_value(ts_value), .xtrig_out(xtrig_out),
    .apb_clk(apb_clk), .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'h0000), .scan_out(scan_out)
  );

  // control outputs must be known once both resets have acted
  task automatic check_known(input string where);
    if ((^{xtrig_out, apb_pready, apb_pslverr, layout ? 16'h0000 : scan_out}) === 1'bx) begin
      if (errors < 5) begin
        $display("XCHECK FAIL %s: xtrig_out=%b apb_pready=%b apb_pslverr=%b scan_out=%h",
                 where, xtrig_out, apb_pready, apb_pslverr, scan_out);
      end
      errors++;
    end
  endtask

  task automatic apb_read(input logic [15:0] address);
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    apb_pwrite <= 1'b0;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do begin
      @(posedge apb_clk);
      check_known("apb transfer");
    end while (apb_pready !== 1'b1);
    if ((^{apb_prdata, apb_pslverr}) === 1'bx) begin
      $display("XCHECK FAIL read %h: prdata=%h pslverr=%b", address, apb_prdata, apb_pslverr);
      errors++;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // minimum reset lengths, then traffic-free cycles
  initial begin
    #24;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (8) @(posedge apb_clk);
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge core_clk);
      check_known("after reset");
    end
    apb_read(16'h0000);
    apb_read(16'h000C);
    apb_read(16'h0420);
    for (int cycle = 0; cycle < 50; cycle++) begin
      @(negedge core_clk);
      check_known("after reads");
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("XCHECK FAIL watchdog");
    $finish;
  end

endmodule
