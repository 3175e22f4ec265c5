module lpc_apb_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_ready,

  output logic        req,
  output logic        req_write,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err
);

  logic rst_q;
  logic ready_sync;
  logic ack_sync;
  logic busy;
  logic idle;
  logic start;
  logic respond;
  logic fail;
  logic finish;
  logic hold;

  // asserted with rst_n, released at the next edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_q <= 1'b0;
    end else begin
      rst_q <= 1'b1;
    end
  end

  // crossings from the core
  lpc_sync #(.WIDTH(1)) u_ready_sync (
    .clk (clk),
    .d   (core_ready),
    .q   (ready_sync)
  );

  lpc_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // transfer control
  assign idle = ~busy & ~apb_pready;
  assign start = rst_q & idle & apb_psel & ready_sync & ~req & ~ack_sync;
  assign respond = busy & ready_sync & ack_sync;
  assign fail = ~ready_sync & (busy | (idle & apb_psel));
  assign finish = respond | fail;
  assign hold = apb_pready & apb_psel & ~apb_penable;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  // pready stays up until the access phase takes it, so a transfer is never
  // completed in its setup phase and then started a second time
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= finish | hold;
      apb_pslverr <= finish ? (fail | ack_err) : (apb_pslverr & hold);
    end
  end

  always_ff @(posedge clk) begin
    if (respond) begin
      apb_prdata <= ack_rdata;
    end else if (fail) begin
      apb_prdata <= '0;
    end
  end

  // request
  // req has no reset, because an APB reset must not cut a request that the
  // core may already be serving. It falls on the acknowledge or on a core reset.
  always_ff @(posedge clk) begin
    if (start) begin
      req <= 1'b1;
    end else if (ack_sync || !ready_sync) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      req_write <= apb_pwrite;
      req_addr <= apb_paddr[15:2];
      req_wdata <= apb_pwdata;
      req_strb <= apb_pstrb;
    end
  end

endmodule
