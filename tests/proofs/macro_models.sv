// proof models of the kit cells

// The read data is an undriven wire that the proof turns into one input for
// the macros of both sides, so it stands for any memory contents. A read of
// the address of the previous access, when that access was a read, keeps the
// data, as the macro does with no write in between. Any other read, or a
// write, takes new data, so a read that only one side makes can return
// different data.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
  logic [127:0] read_data;
  logic         take;
  logic         last_read;
  logic [7:0]   last_addr;

  assign take = ce_in & (we_in | !last_read | (addr_in != last_addr));

  always_ff @(posedge clk) begin
    if (take) begin
      rd_out <= read_data;
    end
    if (ce_in) begin
      last_read <= !we_in;
      last_addr <= addr_in;
    end
  end
endmodule

module ICGx1_ASAP7_75t_SL (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;
endmodule
