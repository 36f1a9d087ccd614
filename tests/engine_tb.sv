// Edge engine driven at its own ports, against a line filter model in the bench.
`timescale 1ns / 1ps

// DBF_HEDGE selects the horizontal engine and its row layout.
`ifdef DBF_HEDGE
`define DBF_ENGINE dbf_hedge
`else
`define DBF_ENGINE dbf_vedge
`endif

module engine_tb;

  import dbf_pkg::*;

  localparam int LANES = LANES_DEFAULT;
  localparam int PASSES = 16 / LANES;
`ifdef DBF_HEDGE
  localparam bit ROWS = 1'b1;
`else
  localparam bit ROWS = 1'b0;
`endif
  localparam int TRAFFIC_CYCLES = 500;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int MIN_READS = 1000;
  localparam int MIN_CLIPPED = 4;    // lines of each clip case in each lane

  // Clip cases, one bit each in a line's flags
  localparam int P0_HIGH = 0;
  localparam int P0_LOW = 1;
  localparam int Q0_HIGH = 2;
  localparam int Q0_LOW = 3;
  localparam int CASES = 4;

  int errors = 0;
  int reads = 0;
  int corrupt_read = -1;
  int clipped [LANES][CASES];        // clip to 0..255 where delta was within +-tc
  int clipped_tc [CASES];            // clip to 0..255 of p0 +- tc or q0 -+ tc

  real period_ns = 0.712;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DUT PORTS
  logic                    rst = 1'b1;
  logic                    edge_valid = 1'b0;
  logic                    edge_chroma = 1'b0;
  logic [1:0]              edge_pass = '0;
  logic [3:0][2:0]         edge_bs = '0;
  logic [3:0][4:0]         edge_tc0 = '0;
  logic [7:0]              edge_alpha = '0;
  logic [4:0]              edge_beta = '0;
  logic [32*LANES-1:0]     edge_p = '0;
  logic [32*LANES-1:0]     edge_q = '0;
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
    if (errors <= 20) $display("ENGINE ERROR at %0t: %s", $realtime, message);
  endfunction

  // LINE FILTER MODEL
  function automatic int absolute(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int clip3(int low, int high, int value);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  // Filters p[0..3] and q[0..3] (p[0] and q[0] next to the edge) and sets a
  // flag for each clip case that the line reaches.
  function automatic void filter_line(
    input  logic [3:0][7:0] p_in,
    input  logic [3:0][7:0] q_in,
    input  int              bs,
    input  int              alpha,
    input  int              beta,
    input  int              tc0,
    input  bit              chroma,
    output logic [3:0][7:0] p_out,
    output logic [3:0][7:0] q_out,
    output bit [CASES-1:0]  flags,
    output bit              delta_inside
  );
    int p0, p1, p2, p3, q0, q1, q2, q3;
    int ap, aq, tc, raw, delta, p0_sum, q0_sum;
    bit close;
    p0 = p_in[0];
    p1 = p_in[1];
    p2 = p_in[2];
    p3 = p_in[3];
    q0 = q_in[0];
    q1 = q_in[1];
    q2 = q_in[2];
    q3 = q_in[3];
    p_out = p_in;
    q_out = q_in;
    flags = '0;
    delta_inside = 1'b0;
    if (bs == 0 || absolute(p0 - q0) >= alpha || absolute(p1 - p0) >= beta || absolute(q1 - q0) >= beta) return;
    ap = absolute(p2 - p0);
    aq = absolute(q2 - q0);

    if (bs < 4) begin
      tc = chroma ? tc0 + 1 : tc0 + int'(ap < beta) + int'(aq < beta);
      raw = (((q0 - p0) <<< 2) + (p1 - q1) + 4) >>> 3;
      delta = clip3(-tc, tc, raw);
      delta_inside = (delta == raw);
      p0_sum = p0 + delta;
      q0_sum = q0 - delta;
      flags[P0_HIGH] = (p0_sum > 255);
      flags[P0_LOW] = (p0_sum < 0);
      flags[Q0_HIGH] = (q0_sum > 255);
      flags[Q0_LOW] = (q0_sum < 0);
      p_out[0] = 8'(clip3(0, 255, p0_sum));
      q_out[0] = 8'(clip3(0, 255, q0_sum));
      if (!chroma && ap < beta) p_out[1] = 8'(p1 + clip3(-tc0, tc0, (p2 + ((p0 + q0 + 1) >>> 1) - (p1 <<< 1)) >>> 1));
      if (!chroma && aq < beta) q_out[1] = 8'(q1 + clip3(-tc0, tc0, (q2 + ((p0 + q0 + 1) >>> 1) - (q1 <<< 1)) >>> 1));
    end else if (chroma) begin
      p_out[0] = 8'((2 * p1 + p0 + q1 + 2) >>> 2);
      q_out[0] = 8'((2 * q1 + q0 + p1 + 2) >>> 2);
    end else begin
      close = absolute(p0 - q0) < ((alpha >>> 2) + 2);
      if (ap < beta && close) begin
        p_out[0] = 8'((p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1 + 4) >>> 3);
        p_out[1] = 8'((p2 + p1 + p0 + q0 + 2) >>> 2);
        p_out[2] = 8'((2 * p3 + 3 * p2 + p1 + p0 + q0 + 4) >>> 3);
      end else begin
        p_out[0] = 8'((2 * p1 + p0 + q1 + 2) >>> 2);
      end
      if (aq < beta && close) begin
        q_out[0] = 8'((q2 + 2 * q1 + 2 * q0 + 2 * p0 + p1 + 4) >>> 3);
        q_out[1] = 8'((q2 + q1 + q0 + p0 + 2) >>> 2);
        q_out[2] = 8'((2 * q3 + 3 * q2 + q1 + q0 + p0 + 4) >>> 3);
      end else begin
        q_out[0] = 8'((2 * q1 + q0 + p1 + 2) >>> 2);
      end
    end
  endfunction

  // STRIP LAYOUT
  // Position 0 of a strip is its first column (vertical) or row
  // (horizontal), so P's position 3 and Q's position 0 touch the edge.
  function automatic int byte_index(int lane, int position);
    return ROWS ? LANES * position + lane : 4 * lane + position;
  endfunction

  function automatic int segment_of(int line, bit chroma);
    return chroma ? (line % 8) / 2 : line / 4;
  endfunction

  // EDGE STIMULUS
  // The lines of the next edge, before they are packed onto the ports
  logic [LANES-1:0][3:0][7:0] line_p;
  logic [LANES-1:0][3:0][7:0] line_q;

  function automatic logic [7:0] near_bound(bit high, int span);
    int offset;
    offset = $urandom_range(0, span);
    return high ? 8'(255 - offset) : 8'(offset);
  endfunction

  function automatic logic [7:0] near_value(int base, int span);
    return 8'(clip3(0, 255, base + $urandom_range(0, 2 * span) - span));
  endfunction

  // Kind 0 is any sample, 1 a smooth line, 2 a line near a bound of the
  // sample range.
  function automatic void random_line(int lane, int kind);
    int base;
    int span;
    bit high;
    base = $urandom_range(0, 255);
    span = $urandom_range(0, 12);
    high = 1'($urandom());
    for (int k = 0; k < 4; k++) begin
      case (kind)
        0: begin
          line_p[lane][k] = 8'($urandom());
          line_q[lane][k] = 8'($urandom());
        end
        1: begin
          line_p[lane][k] = near_value(base, span);
          line_q[lane][k] = near_value(base, span);
        end
        default: begin
          line_p[lane][k] = near_bound(high, 2 * span);
          line_q[lane][k] = near_bound(high, 2 * span);
        end
      endcase
    end
  endfunction

  function automatic void random_record(bit chroma);
    edge_chroma = chroma;
    edge_pass = 2'($urandom_range(0, PASSES - 1));
    for (int s = 0; s < 4; s++) begin
      edge_bs[s] = 3'($urandom_range(0, 4));
      edge_tc0[s] = 5'($urandom_range(0, 25));
    end
    edge_alpha = ($urandom_range(0, 3) == 0) ? 8'($urandom()) : 8'($urandom_range(128, 255));
    edge_beta = 5'($urandom_range(0, 18));
  endfunction

  function automatic void pack_lines();
    for (int i = 0; i < LANES; i++) begin
      for (int position = 0; position < 4; position++) begin
        edge_p[8 * byte_index(i, position) +: 8] = line_p[i][3 - position];
        edge_q[8 * byte_index(i, position) +: 8] = line_q[i][position];
      end
    end
  endfunction

  // Every lane of a clip edge gets a line that reaches the wanted case,
  // with delta within +-tc where unclipped is set.
  function automatic void clip_lines(int wanted, bit unclipped);
    int line;
    int segment;
    logic [3:0][7:0] p_out;
    logic [3:0][7:0] q_out;
    bit [CASES-1:0] flags;
    bit delta_inside;
    bit found;
    bit high;
    high = (wanted == P0_HIGH || wanted == Q0_HIGH);
    for (int i = 0; i < LANES; i++) begin
      line = int'(edge_pass) * LANES + i;
      segment = segment_of(line, edge_chroma);
      found = 1'b0;
      for (int attempt = 0; attempt < 4000 && !found; attempt++) begin
        line_p[i][0] = near_bound(high, 2);
        line_q[i][0] = near_bound(high, 2);
        line_p[i][1] = near_bound(high, 17);
        line_q[i][1] = near_bound(high, 17);
        for (int k = 2; k < 4; k++) begin
          line_p[i][k] = near_bound(high, 24);
          line_q[i][k] = near_bound(high, 24);
        end
        filter_line(line_p[i], line_q[i], int'(edge_bs[segment]), int'(edge_alpha), int'(edge_beta),
                    int'(edge_tc0[segment]), edge_chroma, p_out, q_out, flags, delta_inside);
        found = flags[wanted] && (delta_inside == unclipped);
      end
    end
  endfunction

  // Drives one cycle's inputs at the falling edge.
  task automatic drive_cycle(bit valid, bit reset, int clip_case = -1, bit unclipped = 1'b1);
    @(negedge clk);
    rst = reset;
    edge_valid = valid;
    random_record(1'($urandom()));
    for (int i = 0; i < LANES; i++) random_line(i, $urandom_range(0, 2));
    if (clip_case >= 0) begin
      edge_alpha = 8'($urandom_range(64, 255));
      edge_beta = 5'($urandom_range(12, 18));
      for (int s = 0; s < 4; s++) begin
        edge_bs[s] = 3'($urandom_range(1, 3));
        edge_tc0[s] = unclipped ? 5'($urandom_range(4, 25)) : 5'($urandom_range(0, 3));
      end
      clip_lines(clip_case, unclipped);
    end
    pack_lines();
  endtask

  // EXPECTED RESULTS
  // A read at edge k is checked between edges k + 1 and k + 2. Reset at
  // either edge clears the engine's pipeline, and the read is not checked.
  logic [32*LANES-1:0] expect_p [2];
  logic [32*LANES-1:0] expect_q [2];
  bit [1:0] pending = '0;
  bit [CASES-1:0] line_flags [2][LANES];
  bit line_inside [2][LANES];

  always @(posedge clk) begin
    int line;
    int segment;
    logic [3:0][7:0] p_in;
    logic [3:0][7:0] q_in;
    logic [3:0][7:0] p_out;
    logic [3:0][7:0] q_out;
    bit [CASES-1:0] flags;
    bit delta_inside;

    pending[1] <= pending[0] && !rst;
    expect_p[1] <= expect_p[0];
    expect_q[1] <= expect_q[0];
    line_flags[1] <= line_flags[0];
    line_inside[1] <= line_inside[0];

    pending[0] <= edge_valid && !rst;
    for (int i = 0; i < LANES; i++) begin
      line = int'(edge_pass) * LANES + i;
      segment = segment_of(line, edge_chroma);
      for (int position = 0; position < 4; position++) begin
        p_in[3 - position] = edge_p[8 * byte_index(i, position) +: 8];
        q_in[position] = edge_q[8 * byte_index(i, position) +: 8];
      end
      filter_line(p_in, q_in, int'(edge_bs[segment]), int'(edge_alpha), int'(edge_beta),
                  int'(edge_tc0[segment]), edge_chroma, p_out, q_out, flags, delta_inside);
      line_flags[0][i] <= flags;
      line_inside[0][i] <= delta_inside;
      for (int position = 0; position < 4; position++) begin
        expect_p[0][8 * byte_index(i, position) +: 8] <= p_out[3 - position];
        expect_q[0][8 * byte_index(i, position) +: 8] <= q_out[position];
      end
    end
  end

  always @(negedge clk) begin
    logic [32*LANES-1:0] wanted_p;
    if (pending[1]) begin
      wanted_p = expect_p[1];
      if (reads == corrupt_read) wanted_p[0] = ~wanted_p[0];
      for (int i = 0; i < LANES; i++) begin
        for (int position = 0; position < 4; position++) begin
          int b;
          b = byte_index(i, position);
          if (result_p[8 * b +: 8] !== wanted_p[8 * b +: 8])
            fail($sformatf("read %0d lane %0d P position %0d: %0d, expected %0d",
                           reads, i, position, result_p[8 * b +: 8], wanted_p[8 * b +: 8]));
          if (result_q[8 * b +: 8] !== expect_q[1][8 * b +: 8])
            fail($sformatf("read %0d lane %0d Q position %0d: %0d, expected %0d",
                           reads, i, position, result_q[8 * b +: 8], expect_q[1][8 * b +: 8]));
        end
        for (int c = 0; c < CASES; c++) begin
          if (line_flags[1][i][c] && line_inside[1][i]) clipped[i][c]++;
          if (line_flags[1][i][c] && !line_inside[1][i]) clipped_tc[c]++;
        end
      end
      reads++;
    end
  end

  // RESULTS BETWEEN READS
  // The results load only at an edge at which the read stage holds a valid
  // read or reset is asserted, and keep their values at every other edge.
  logic [32*LANES-1:0] held_p;
  logic [32*LANES-1:0] held_q;
  bit hold_due = 1'b0;
  int held_cycles = 0;

  always @(posedge clk) begin
    hold_due <= !(pending[0] || rst);
    held_p <= result_p;
    held_q <= result_q;
  end

  always @(negedge clk) begin
    if (hold_due) begin
      if (result_p !== held_p || result_q !== held_q)
        fail($sformatf("results changed at an edge without a valid read or reset (after read %0d)", reads));
      held_cycles++;
    end
  end

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

  // SEQUENCE
  task automatic traffic(int cycles);
    for (int n = 0; n < cycles; n++) drive_cycle($urandom_range(0, 3) != 0, 1'b0);
  endtask

  // A reset of the given length in mid-traffic, with reads offered while
  // it is asserted and a read in the first cycle after it ends.
  task automatic mid_reset(int cycles);
    for (int n = 0; n < cycles; n++) drive_cycle(1'($urandom()), 1'b1);
    drive_cycle(1'b1, 1'b0);
    traffic(TRAFFIC_CYCLES / 4);
  endtask

  initial begin
    int seed;
    $timeformat(-9, 3, " ns", 12);
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("corrupt_read=%d", corrupt_read));
    for (int c = 0; c < CASES; c++) begin
      for (int i = 0; i < LANES; i++) clipped[i][c] = 0;
      clipped_tc[c] = 0;
    end

    // Power-up reset, then a read in its first cycle
    for (int n = 0; n < 4; n++) drive_cycle(1'($urandom()), 1'b1);
    drive_cycle(1'b1, 1'b0);

    // Clip cases, every lane in each, luma and chroma
    for (int round = 0; round < 4; round++) begin
      for (int c = 0; c < CASES; c++) begin
        drive_cycle(1'b1, 1'b0, c, 1'b1);
        drive_cycle(1'b1, 1'b0, c, 1'b0);
        if ($urandom_range(0, 1) == 0) drive_cycle(1'b0, 1'b0);
      end
    end

    traffic(TRAFFIC_CYCLES);

    // Back-to-back reads, a reset in the cycle after a read, and short
    // and long resets
    for (int n = 0; n < 20; n++) drive_cycle(1'b1, 1'b0);
    mid_reset(1);
    for (int n = 0; n < 4; n++) drive_cycle(1'b1, 1'b0, n, 1'b1);
    mid_reset(4);
    mid_reset($urandom_range(2, 6));
    for (int n = 0; n < 8; n++) drive_cycle(1'b1, 1'b0, n % CASES, 1'(n / CASES));
    traffic(TRAFFIC_CYCLES);
    drive_cycle(1'b0, 1'b0);
    drive_cycle(1'b0, 1'b0);
    drive_cycle(1'b0, 1'b0);

    $display("ENGINE %s: %0d reads checked at %0d lanes", ROWS ? "dbf_hedge" : "dbf_vedge", reads, LANES);
    for (int c = 0; c < CASES; c++) begin
      int fewest;
      fewest = clipped[0][c];
      for (int i = 1; i < LANES; i++) fewest = (clipped[i][c] < fewest) ? clipped[i][c] : fewest;
      $display("ENGINE clip case %s: at least %0d lines in every lane, %0d more at +-tc",
               (c == P0_HIGH) ? "p0 over 255" : (c == P0_LOW) ? "p0 below 0" : (c == Q0_HIGH) ? "q0 over 255" : "q0 below 0",
               fewest, clipped_tc[c]);
      if (fewest < MIN_CLIPPED) fail($sformatf("clip case %0d reached by only %0d lines in a lane", c, fewest));
    end
    if (reads < MIN_READS) fail($sformatf("only %0d reads checked", reads));
    if (held_cycles < 100) fail($sformatf("only %0d cycles without a read checked", held_cycles));
    $display("ENGINE %0d reads and %0d cycles without a read checked", reads, held_cycles);
    if (errors != 0) $display("BENCH FAIL: %0d errors", errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
