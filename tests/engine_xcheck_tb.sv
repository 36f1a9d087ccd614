// Four-state run of an edge engine's RTL from unknown registers, checking its results.
`timescale 1ns / 1ps
`ifndef DBF_ENGINE
`define DBF_ENGINE dbf_vedge
`endif

module engine_xcheck_tb;

  import dbf_pkg::*;

  localparam int LANES = LANES_DEFAULT;
  localparam int RESET_CYCLES = 4;
  localparam int TRAFFIC_CYCLES = 400;
  localparam int MIN_READS = 100;  // valid reads whose results are checked

  int errors = 0;
  bit checking = 1'b0;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // DUT PORTS
  logic                    rst = 1'b1;
  logic                    edge_valid = 1'b0;
  logic [LANES/4-1:0]            edge_chroma;
  logic [LANES/4-1:0][1:0]       edge_pass;
  logic [LANES/4-1:0][3:0][2:0]  edge_bs;
  logic [LANES/4-1:0][3:0][4:0]  edge_tc0;
  logic [LANES/4-1:0][7:0]       edge_alpha;
  logic [LANES/4-1:0][4:0]       edge_beta;
  logic [32*LANES-1:0]     edge_p;
  logic [32*LANES-1:0]     edge_q;
  logic [32*LANES-1:0]     result_p;
  logic [32*LANES-1:0]     result_q;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_out;

  `DBF_ENGINE dut (
    .clk, .rst,
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out,
    .edge_valid, .edge_chroma, .edge_pass, .edge_bs, .edge_tc0, .edge_alpha, .edge_beta,
    .edge_p, .edge_q, .result_p, .result_q
  );

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("XCHECK ERROR at %0t: %s", $realtime, message);
  endfunction

  // RESULT STAGE
  // The results of a read taken at edge k are held from edge k + 1, where
  // the top takes them one cycle later. A reset at the read drops it.
  logic [1:0] read_stage = 2'b00;
  int reads = 0;

  always @(posedge clk) begin
    read_stage <= {read_stage[0], edge_valid === 1'b1 && rst === 1'b0};
  end

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(scan_out)) fail("scan_out unknown");
      if (read_stage[1]) begin
        reads++;
        if ($isunknown(result_p)) fail("result_p unknown after a valid read");
        if ($isunknown(result_q)) fail("result_q unknown after a valid read");
      end
    end
  end

  // TRAFFIC
  // A read carries random known samples and a known edge record. Between
  // reads every sample and record input is unknown, as the top may leave
  // them.
  always @(negedge clk) begin
    bit valid;
    valid = ($urandom_range(0, 2) != 0);
    edge_valid <= valid;
    if (valid) begin
      for (int g = 0; g < LANES / 4; g++) begin
        edge_chroma[g] <= 1'($urandom());
        edge_pass[g] <= 2'($urandom());
        for (int s = 0; s < 4; s++) begin
          edge_bs[g][s] <= 3'($urandom_range(0, 4));
          edge_tc0[g][s] <= 5'($urandom_range(0, 25));
        end
        edge_alpha[g] <= 8'($urandom());
        edge_beta[g] <= 5'($urandom_range(0, 18));
      end
      for (int w = 0; w < LANES; w++) begin
        edge_p[32*w +: 32] <= $urandom();
        edge_q[32*w +: 32] <= $urandom();
      end
    end else begin
      edge_chroma <= 1'bx;
      edge_pass <= 'x;
      edge_bs <= 'x;
      edge_tc0 <= 'x;
      edge_alpha <= 'x;
      edge_beta <= 'x;
      edge_p <= 'x;
      edge_q <= 'x;
    end
  end

  // RESETS
  // Power-up from unknown registers, then a reset in mid-traffic. Checks
  // start at the first edge after the power-up reset ends and stay on
  // through the later reset.
  initial begin
    int seed;
    $timeformat(-9, 1, " ns", 12);
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    repeat (RESET_CYCLES) @(negedge clk);
    rst <= 1'b0;
    checking = 1'b1;
    repeat (TRAFFIC_CYCLES) @(negedge clk);

    rst <= 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst <= 1'b0;
    repeat (TRAFFIC_CYCLES) @(negedge clk);

    $display("XCHECK %0d valid reads checked at %0d lanes", reads, LANES);
    // A run with few reads leaves the result stage untested.
    if (reads < MIN_READS) fail($sformatf("only %0d valid reads", reads));
    if (errors != 0) $error("XCHECK FAIL: %0d unknown outputs", errors);
    else $display("XCHECK PASS");
    $finish;
  end

endmodule
