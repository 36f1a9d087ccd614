// Shifts a random pattern through every scan chain of a hardened engine's routed netlist.
`ifndef DBF_ENGINE
`define DBF_ENGINE dbf_vedge
`endif

module engine_scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int LANES = 16;
  localparam int MAX_LENGTH = 1500;
  localparam int PATTERN = 200;  // bits compared per chain
  localparam real HALF_PERIOD = 5.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit sent [CHAINS][MAX_LENGTH + PATTERN];
  logic seen [CHAINS][MAX_LENGTH + PATTERN];

  always #(HALF_PERIOD) clk = ~clk;

  // DUT
  // Shift mode: scan muxes select the chain and the result gate is open.
  // The engine's reset is a synchronous data input and rests low with the
  // other functional inputs.
  `DBF_ENGINE dut (
    .clk         (clk),
    .rst         (1'b0),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .edge_valid  (1'b0),
    .edge_chroma ('0),
    .edge_pass   ('0),
    .edge_bs     ('0),
    .edge_tc0    ('0),
    .edge_alpha  ('0),
    .edge_beta   ('0),
    .edge_p      ({32*LANES{1'b0}}),
    .edge_q      ({32*LANES{1'b0}}),
    .result_p    (),
    .result_q    ()
  );

  // CHAIN LIST
  task automatic read_chains();
    string path;
    int file;
    int chain;
    int chain_length;
    int listed;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan-shift: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan-shift: cannot open %s", path);
    foreach (length[i]) length[i] = 0;
    listed = 0;
    while ($fscanf(file, "%d %d\n", chain, chain_length) == 2) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length > MAX_LENGTH)
        $fatal(1, "scan-shift: bad line '%0d %0d' in %s", chain, chain_length, path);
      length[chain] = chain_length;
      listed++;
    end
    $fclose(file);
    foreach (length[i])
      if (length[i] == 0) $fatal(1, "scan-shift: chain %0d missing from %s", i, path);
    if (listed != CHAINS) $fatal(1, "scan-shift: %0d lines in %s, expected %0d", listed, path, CHAINS);
  endtask

  // SHIFT
  // A bit driven before edge c leaves scan_out before edge c + length.
  initial begin
    int seed;
    int longest;
    int failures;
    bit inverted;
    int wrong;
    read_chains();
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    longest = 0;
    foreach (length[i]) longest = (length[i] > longest) ? length[i] : longest;
    foreach (sent[i, c]) sent[i][c] = 1'($urandom());

    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        seen[i][cycle] = scan_out[i];
        scan_in[i] = sent[i][cycle];
      end
    end

    // CHECK
    // Each link may invert, so a chain passes if its output equals the
    // pattern or its complement throughout.
    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      inverted = (seen[i][length[i]] !== sent[i][0]);
      wrong = 0;
      for (int c = 0; c < PATTERN; c++)
        if (seen[i][c + length[i]] !== (sent[i][c] ^ inverted)) wrong++;
      if (wrong != 0) begin
        $display("scan-shift: chain %0d length %0d FAIL, %0d of %0d bits wrong", i, length[i], wrong, PATTERN);
        failures++;
      end else begin
        $display("scan-shift: chain %0d length %0d pass%s", i, length[i], inverted ? ", inverted" : "");
      end
    end
    if (failures != 0) $error("scan-shift: %0d of %0d chains failed", failures, CHAINS);
    else $display("scan-shift: all %0d chains pass", CHAINS);
    $finish;
  end

endmodule
