// Four-state run of the RTL from unknown registers, checking the control outputs.
`timescale 1ns / 1ps
module xcheck_tb;

  localparam int RESET_CYCLES = 8;  // 4 axi_clk cycles
  localparam int TRAFFIC_CYCLES = 400;

  int errors = 0;
  bit checking = 1'b0;

  // CLOCKS
  // axi_clk toggles on every core_clk rising edge, so their rising edges stay aligned.
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;

  always begin
    #5 core_clk = 1'b1;
    axi_clk = ~axi_clk;
    #5 core_clk = 1'b0;
  end

  // DUT PORTS
  logic         core_rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic [511:0] smp_in_data = '0;
  logic         smp_in_sof = 1'b0;
  logic [7:0]   smp_in_frame = '0;
  logic         smp_in_valid = 1'b0;
  logic         smp_in_ready;
  logic [127:0] prm_in_data = '0;
  logic         prm_in_valid = 1'b0;
  logic         prm_in_ready;
  logic [511:0] flt_out_data;
  logic         flt_out_layer;
  logic [2:0]   flt_out_kind;
  logic [7:0]   flt_out_mbx;
  logic [7:0]   flt_out_mby;
  logic [7:0]   flt_out_frame;
  logic         flt_out_valid;
  logic         flt_out_ready = 1'b0;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  scan_out;

  burbot_dbf dut (
    .core_clk, .axi_clk, .core_rst_n, .axi_rst_n,
    .smp_in_data, .smp_in_sof, .smp_in_frame, .smp_in_valid, .smp_in_ready,
    .prm_in_data, .prm_in_valid, .prm_in_ready,
    .flt_out_data, .flt_out_layer, .flt_out_kind, .flt_out_mbx, .flt_out_mby, .flt_out_frame,
    .flt_out_valid, .flt_out_ready,
    .s_axi_awaddr, .s_axi_awvalid, .s_axi_awready, .s_axi_wdata, .s_axi_wstrb, .s_axi_wvalid, .s_axi_wready,
    .s_axi_bresp, .s_axi_bvalid, .s_axi_bready,
    .s_axi_araddr, .s_axi_arvalid, .s_axi_arready, .s_axi_rdata, .s_axi_rresp, .s_axi_rvalid, .s_axi_rready,
    .scan_en (1'b0),
    .test_mode (1'b0),
    .scan_in ('0),
    .scan_out
  );

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("XCHECK ERROR at %0t: %s", $realtime, message);
  endfunction

  // CONTROL OUTPUTS
  // Sample data and read data may be unknown. Sidebands and responses must
  // be known whenever their valid is 1.
  always @(posedge core_clk) begin
    if (checking) begin
      if ($isunknown(smp_in_ready)) fail("smp_in_ready unknown");
      if ($isunknown(prm_in_ready)) fail("prm_in_ready unknown");
      if ($isunknown(flt_out_valid)) fail("flt_out_valid unknown");
      if (flt_out_valid === 1'b1 && $isunknown({flt_out_layer, flt_out_kind, flt_out_mbx, flt_out_mby, flt_out_frame}))
        fail("filtered beat sidebands unknown while flt_out_valid is 1");
      if ($isunknown(scan_out)) fail("scan_out unknown");
    end
  end

  always @(posedge axi_clk) begin
    if (checking) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready})) fail("an AXI ready output is unknown");
      if ($isunknown({s_axi_bvalid, s_axi_rvalid})) fail("an AXI valid output is unknown");
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) fail("s_axi_bresp unknown while s_axi_bvalid is 1");
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp)) fail("s_axi_rresp unknown while s_axi_rvalid is 1");
    end
  end

  // HANDSHAKES
  int samples = 0;
  int parameters = 0;
  int filtered = 0;
  int writes = 0;
  int reads = 0;

  always @(posedge core_clk) begin
    if (checking && smp_in_valid && smp_in_ready === 1'b1) samples++;
    if (checking && prm_in_valid && prm_in_ready === 1'b1) parameters++;
    if (checking && flt_out_ready && flt_out_valid === 1'b1) filtered++;
  end

  always @(posedge axi_clk) begin
    if (checking && s_axi_bready && s_axi_bvalid === 1'b1) writes++;
    if (checking && s_axi_rready && s_axi_rvalid === 1'b1) reads++;
  end

  // TRAFFIC
  // Each source holds its beat until it is taken. Values are random but known.
  always @(negedge core_clk) begin
    if (!smp_in_valid || smp_in_ready === 1'b1) begin
      smp_in_valid <= 1'($urandom_range(0, 1));
      smp_in_data <= {16{$urandom()}};
      smp_in_sof <= ($urandom_range(0, 15) == 0);
      smp_in_frame <= 8'($urandom());
    end
    if (!prm_in_valid || prm_in_ready === 1'b1) begin
      prm_in_valid <= 1'($urandom_range(0, 1));
      prm_in_data <= {4{$urandom()}};
    end
    flt_out_ready <= 1'($urandom_range(0, 1));
  end

  always @(negedge axi_clk) begin
    if (!s_axi_awvalid || s_axi_awready === 1'b1) begin
      s_axi_awvalid <= ($urandom_range(0, 3) == 0);
      s_axi_awaddr <= 12'($urandom_range(0, 63) << 2);
    end
    if (!s_axi_wvalid || s_axi_wready === 1'b1) begin
      s_axi_wvalid <= ($urandom_range(0, 3) == 0);
      s_axi_wdata <= $urandom();
      s_axi_wstrb <= 4'($urandom());
    end
    if (!s_axi_arvalid || s_axi_arready === 1'b1) begin
      s_axi_arvalid <= ($urandom_range(0, 3) == 0);
      s_axi_araddr <= 12'($urandom_range(0, 63) << 2);
    end
    s_axi_bready <= 1'($urandom_range(0, 1));
    s_axi_rready <= 1'($urandom_range(0, 1));
  end

  // RESETS
  // Power-up with both resets low together, then each reset alone in
  // mid-traffic. Checks start at the first edge after the power-up reset
  // ends and stay on through the later resets.
  initial begin
    int seed;
    $timeformat(-9, 1, " ns", 12);
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    checking = 1'b1;
    repeat (TRAFFIC_CYCLES) @(negedge core_clk);

    core_rst_n = 1'b0;
    repeat (RESET_CYCLES / 2) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (TRAFFIC_CYCLES) @(negedge core_clk);

    @(negedge axi_clk);
    axi_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    axi_rst_n = 1'b1;
    repeat (TRAFFIC_CYCLES) @(negedge core_clk);

    $display("XCHECK handshakes: %0d sample, %0d parameter, %0d filtered, %0d write, %0d read",
             samples, parameters, filtered, writes, reads);
    // A run in which a port never completes a transfer leaves its outputs untested.
    if (samples == 0 || parameters == 0 || writes == 0 || reads == 0) fail("a port completed no transfer");
    if (errors != 0) $error("XCHECK FAIL: %0d unknown control outputs", errors);
    else $display("XCHECK PASS");
    $finish;
  end

endmodule
