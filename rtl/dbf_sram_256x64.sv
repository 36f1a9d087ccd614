// One 256x64 single-port SRAM with its request and read data registered beside it.
module dbf_sram_256x64 #(
  parameter bit STAGED = 1'b0       // write data loads on wdata_load only
) (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic        wdata_load = 1'b0,
  output logic [63:0] rdata
);

  logic        request_clk;
  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic        read_return;
  logic [63:0] macro_out;
  logic        macro_clk;
  logic        rdata_clk;

  // REQUEST REGISTERS
  // Address, write enable and direct write data load only with a request,
  // since the macro reads them only in the cycle that ce_q marks.
  dbf_clock_gate u_request_gate (
    .clk     (clk),
    .en      (ce),
    .test_en (test_mode),
    .gclk    (request_clk)
  );

  always_ff @(posedge clk) begin
    ce_q <= ce;
    read_return <= ce_q & ~we_q;
  end

  always_ff @(posedge request_clk) begin
    we_q <= we;
    addr_q <= addr;
  end

  // WRITE DATA
  // A staged wrapper takes its write data when the write is staged and holds
  // it until the macro cycle of that write, which comes later on we alone.
  if (STAGED) begin : g_staged
    logic wdata_clk;

    dbf_clock_gate u_wdata_gate (
      .clk     (clk),
      .en      (wdata_load),
      .test_en (test_mode),
      .gclk    (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      wdata_q <= wdata;
    end
  end else begin : g_direct
    always_ff @(posedge request_clk) begin
      wdata_q <= wdata;
    end
  end

  // MACRO CLOCK
  // The macro is charged for every clock edge, enabled or not, so it sees an
  // edge only in a cycle that reads or writes. The enable is the request
  // register itself, which settles one register delay after the previous
  // edge, long before the gate's latch closes.
  dbf_clock_gate u_macro_gate (
    .clk     (clk),
    .en      (ce_q),
    .test_en (test_mode),
    .gclk    (macro_clk)
  );

  // MACRO
  fakeram_256x64 u_macro (
    .rd_out  (macro_out),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (wdata_q),
    .clk     (macro_clk),
    .ce_in   (ce_q)
  );

  // READ DATA
  // The macro output is unknown after any cycle without a read, so the
  // register loads only in the cycle after the macro performed one.
  dbf_clock_gate u_rdata_gate (
    .clk     (clk),
    .en      (read_return),
    .test_en (test_mode),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= macro_out;
  end

endmodule
