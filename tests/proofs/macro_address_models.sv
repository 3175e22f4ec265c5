// proof models of the kit cells, with one symbolic address

// The macro keeps only its word at address, which the proof fixes for the
// run. Before the first write there the word is initial_word, the same for
// both sides. A write elsewhere changes nothing kept, and a write or a read
// of any other address leaves free data (other_data, an input of its own on
// each side) at rd_out. at_address is set while rd_out holds the kept word.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
  logic [7:0]   address;
  logic [127:0] initial_word;
  logic [127:0] other_data;
  logic         written;
  logic [127:0] stored;
  logic [127:0] word;
  logic         hit;
  logic         at_address;

  assign hit = addr_in == address;
  assign word = written ? stored : initial_word;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      at_address <= !we_in & hit;
      rd_out <= (!we_in & hit) ? word : other_data;
    end
    if (ce_in & we_in & hit) begin
      stored <= wd_in;
      written <= 1'b1;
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
