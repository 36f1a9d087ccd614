// Edge engine driven at its own ports, against the line filter of the reference model.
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
  localparam int GROUPS = LANES / 4;
  localparam int PASSES = 16 / LANES;
`ifdef DBF_HEDGE
  localparam bit ROWS = 1'b1;
`else
  localparam bit ROWS = 1'b0;
`endif
  localparam int TRAFFIC_CYCLES = 500;
  localparam int THRESHOLD_CYCLES = 1000;
  localparam int WORKLOAD_CYCLES = 2000;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int MIN_READS = 1000;
  localparam int MIN_CLIPPED = 4;    // lines of each clip case in each lane
  localparam int MIN_RESET_LOADS = 8;

  // Clip cases, one bit each in a line's flags
  localparam int P0_HIGH = 0;
  localparam int P0_LOW = 1;
  localparam int Q0_HIGH = 2;
  localparam int Q0_LOW = 3;
  localparam int CASES = 4;

  // Distances of a step line that sit near their thresholds
  localparam int NEAR_ALPHA = 0;     // p0 to q0, against alpha
  localparam int NEAR_P1 = 1;        // p1 to p0, against beta
  localparam int NEAR_Q1 = 2;
  localparam int NEAR_SIDES = 3;     // p0 to q0 against alpha / 4 + 2, p2 and q2 against beta

  // Record copies of the lane groups
  localparam int SAME_RECORDS = 0;   // every group gets the record of group 0
  localparam int OWN_RECORDS = 1;    // every group gets a record of its own
  localparam int ONE_CHANGED = 2;    // as SAME_RECORDS, with one field of one group changed

  string test = "mixed";
  int errors = 0;
  int reads = 0;
  int reset_loads = 0;
  int split_reads = 0;               // reads whose groups did not all carry one record
  int same_reads = 0;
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
  logic                          rst = 1'b1;
  logic                          edge_valid = 1'b0;
  logic [GROUPS-1:0]             edge_chroma = '0;
  logic [GROUPS-1:0][1:0]        edge_pass = '0;
  logic [GROUPS-1:0][3:0][2:0]   edge_bs = '0;
  logic [GROUPS-1:0][3:0][4:0]   edge_tc0 = '0;
  logic [GROUPS-1:0][7:0]        edge_alpha = '0;
  logic [GROUPS-1:0][4:0]        edge_beta = '0;
  logic [32*LANES-1:0]           edge_p = '0;
  logic [32*LANES-1:0]           edge_q = '0;
  logic [32*LANES-1:0]           result_p;
  logic [32*LANES-1:0]           result_q;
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

  function automatic int absolute(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int clip3(int low, int high, int value);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  // STRIP LAYOUT
  // Position 0 of a strip is its first column (vertical) or row
  // (horizontal), so P's position 3 and Q's position 0 touch the edge.
  function automatic int byte_index(int lane, int position);
    return ROWS ? LANES * position + lane : 4 * lane + position;
  endfunction

  // Line of the edge that a lane filters, and the segment of that line
  function automatic int line_of(int lane);
    return (PASSES == 1) ? lane : int'(edge_pass[lane / 4]) * LANES + lane;
  endfunction

  function automatic int segment_of(int lane);
    int line;
    line = line_of(lane);
    return edge_chroma[lane / 4] ? (line % 8) / 2 : line / 4;
  endfunction

  // LANE MODEL
  // One lane's line as the ports carry it, through the model's filter with
  // the record copy of the lane's group.
  function automatic void model_lane(
    input  int              lane,
    input  logic [3:0][7:0] p_in,
    input  logic [3:0][7:0] q_in,
    output logic [3:0][7:0] p_out,
    output logic [3:0][7:0] q_out
  );
    int p [4];
    int q [4];
    int group;
    int segment;
    group = lane / 4;
    segment = segment_of(lane);
    for (int k = 0; k < 4; k++) begin
      p[k] = int'(p_in[k]);
      q[k] = int'(q_in[k]);
    end
    dbf_model_pkg::filter_line(p, q, int'(edge_bs[group][segment]), int'(edge_alpha[group]),
                               int'(edge_beta[group]), int'(edge_tc0[group][segment]), edge_chroma[group]);
    for (int k = 0; k < 4; k++) begin
      p_out[k] = 8'(p[k]);
      q_out[k] = 8'(q[k]);
    end
  endfunction

  // CLIP CASES
  // Which clips to the sample range a normal-filter line reaches, and
  // whether its delta stayed within +-tc. It only steers and counts the
  // stimulus, and the results are checked against the model alone.
  function automatic void clip_flags(
    input  logic [3:0][7:0] p_in,
    input  logic [3:0][7:0] q_in,
    input  int              bs,
    input  int              alpha,
    input  int              beta,
    input  int              tc0,
    input  bit              chroma,
    output bit [CASES-1:0]  flags,
    output bit              delta_inside
  );
    int p0, p1, p2, q0, q1, q2;
    int tc, raw, delta;
    p0 = p_in[0];
    p1 = p_in[1];
    p2 = p_in[2];
    q0 = q_in[0];
    q1 = q_in[1];
    q2 = q_in[2];
    flags = '0;
    delta_inside = 1'b0;
    if (bs == 0 || bs == 4) return;
    if (absolute(p0 - q0) >= alpha || absolute(p1 - p0) >= beta || absolute(q1 - q0) >= beta) return;
    tc = chroma ? tc0 + 1 : tc0 + int'(absolute(p2 - p0) < beta) + int'(absolute(q2 - q0) < beta);
    raw = (((q0 - p0) <<< 2) + (p1 - q1) + 4) >>> 3;
    delta = clip3(-tc, tc, raw);
    delta_inside = (delta == raw);
    flags[P0_HIGH] = (p0 + delta > 255);
    flags[P0_LOW] = (p0 + delta < 0);
    flags[Q0_HIGH] = (q0 - delta > 255);
    flags[Q0_LOW] = (q0 - delta < 0);
  endfunction

  // EDGE STIMULUS
  // The lines of the next edge, p[0] and q[0] next to the edge, before
  // they are packed onto the ports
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

  // A distance at a threshold or one either side of it, a few above it,
  // within 64 below or above it, or anywhere in the sample range. The
  // compares' carries run furthest near the threshold, and some of their
  // faults show only at distances of 64 and more.
  function automatic int near_threshold(int threshold);
    case ($urandom_range(0, 6))
      0: return (threshold > 0) ? threshold - 1 : 0;
      1: return threshold;
      2: return threshold + 1;
      3: return threshold + $urandom_range(2, 8);
      4: return $urandom_range((threshold > 64) ? threshold - 64 : 0, threshold);
      5: return threshold + $urandom_range(0, 64);
      default: return $urandom_range(0, 255);
    endcase
  endfunction

  function automatic int below_threshold(int threshold);
    return (threshold > 0) ? $urandom_range(0, threshold - 1) : 0;
  endfunction

  // A sample at the given distance from base, on the side that stays in
  // the sample range where only one does
  function automatic logic [7:0] step_from(int base, int distance);
    bit up;
    up = 1'($urandom());
    if (base + distance > 255) up = 1'b0;
    if (base - distance < 0) up = 1'b1;
    return 8'(clip3(0, 255, up ? base + distance : base - distance));
  endfunction

  // A step across the edge. For an edge target, that one distance of
  // the edge decision sits near its threshold from the lane's record and
  // the others lie below theirs. For the side target, the edge decision
  // holds while p0 to q0 sits near the close limit and p2 and q2 near beta.
  function automatic void step_line(int lane, int target);
    int alpha;
    int beta;
    int p0;
    int q0;
    int distance;
    alpha = int'(edge_alpha[lane / 4]);
    beta = int'(edge_beta[lane / 4]);
    p0 = $urandom_range(0, 255);
    case (target)
      NEAR_ALPHA: distance = near_threshold(alpha);
      NEAR_SIDES: begin
        distance = near_threshold((alpha >>> 2) + 2);
        if (alpha > 0 && distance >= alpha) distance = alpha - 1;
      end
      default: distance = below_threshold(alpha);
    endcase
    q0 = int'(step_from(p0, distance));
    line_p[lane][0] = 8'(p0);
    line_q[lane][0] = 8'(q0);
    line_p[lane][1] = step_from(p0, (target == NEAR_P1) ? near_threshold(beta) : below_threshold(beta));
    line_q[lane][1] = step_from(q0, (target == NEAR_Q1) ? near_threshold(beta) : below_threshold(beta));
    line_p[lane][2] = step_from(p0, (target == NEAR_SIDES) ? near_threshold(beta) : below_threshold(beta));
    line_q[lane][2] = step_from(q0, (target == NEAR_SIDES) ? near_threshold(beta) : below_threshold(beta));
    line_p[lane][3] = near_value(int'(line_p[lane][2]), 8);
    line_q[lane][3] = near_value(int'(line_q[lane][2]), 8);
  endfunction

  // The side target holds three of the six compares, so it takes half
  // of the step lines.
  function automatic int pick_target();
    int draw;
    draw = $urandom_range(0, 5);
    return (draw < NEAR_SIDES) ? draw : NEAR_SIDES;
  endfunction

  // Kind 0 is any sample, 1 a smooth line, 2 a line near a bound of the
  // sample range, 3 a step across the edge near the record's thresholds.
  function automatic void random_line(int lane, int kind);
    int base;
    int span;
    bit high;
    base = $urandom_range(0, 255);
    span = $urandom_range(0, 12);
    high = 1'($urandom());
    if (kind == 3) begin
      step_line(lane, pick_target());
      return;
    end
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

  // A clip record keeps every segment in the normal filter, with tc0
  // large enough (unclipped) or small enough that delta is clipped to +-tc.
  // A threshold record spreads alpha over its whole range and takes the
  // strong filter in half of its segments.
  function automatic void random_record(int group, int clip_case, bit unclipped, bit thresholds);
    edge_chroma[group] = 1'($urandom());
    edge_pass[group] = 2'($urandom_range(0, PASSES - 1));
    if (thresholds) begin
      for (int s = 0; s < 4; s++) begin
        edge_bs[group][s] = $urandom_range(0, 1) ? 3'd4 : 3'($urandom_range(1, 3));
        edge_tc0[group][s] = 5'($urandom_range(0, 25));
      end
      edge_alpha[group] = 8'($urandom());
      edge_beta[group] = 5'($urandom_range(1, 18));
      return;
    end
    for (int s = 0; s < 4; s++) begin
      if (clip_case < 0) begin
        edge_bs[group][s] = 3'($urandom_range(0, 4));
        edge_tc0[group][s] = 5'($urandom_range(0, 25));
      end else begin
        edge_bs[group][s] = 3'($urandom_range(1, 3));
        edge_tc0[group][s] = unclipped ? 5'($urandom_range(4, 25)) : 5'($urandom_range(0, 3));
      end
    end
    if (clip_case < 0) begin
      edge_alpha[group] = ($urandom_range(0, 3) == 0) ? 8'($urandom()) : 8'($urandom_range(128, 255));
      edge_beta[group] = 5'($urandom_range(0, 18));
    end else begin
      edge_alpha[group] = 8'($urandom_range(64, 255));
      edge_beta[group] = 5'($urandom_range(12, 18));
    end
  endfunction

  function automatic void copy_record(int group);
    edge_chroma[group] = edge_chroma[0];
    edge_pass[group] = edge_pass[0];
    edge_bs[group] = edge_bs[0];
    edge_tc0[group] = edge_tc0[0];
    edge_alpha[group] = edge_alpha[0];
    edge_beta[group] = edge_beta[0];
  endfunction

  // Changes one field of one group's record, so that only a lane that
  // reads another group's copy of that field goes wrong.
  function automatic void change_field(int group);
    int segment;
    segment = $urandom_range(0, 3);
    case ($urandom_range(0, 5))
      0: edge_chroma[group] = ~edge_chroma[group];
      1: edge_bs[group][segment] = 3'((int'(edge_bs[group][segment]) + $urandom_range(1, 4)) % 5);
      2: edge_tc0[group][segment] = edge_tc0[group][segment] ^ 5'($urandom_range(1, 31));
      3: edge_alpha[group] = edge_alpha[group] ^ 8'($urandom_range(1, 255));
      4: edge_beta[group] = edge_beta[group] ^ 5'($urandom_range(1, 31));
      default: edge_pass[group] = 2'($urandom_range(0, PASSES - 1));
    endcase
  endfunction

  function automatic int record_mode();
    if (GROUPS == 1 || test == "same") return SAME_RECORDS;
    if (test == "own") return OWN_RECORDS;
    if (test == "workload") return SAME_RECORDS;
    return $urandom_range(0, 2);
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
    int group;
    int segment;
    bit [CASES-1:0] flags;
    bit delta_inside;
    bit found;
    bit high;
    high = (wanted == P0_HIGH || wanted == Q0_HIGH);
    for (int i = 0; i < LANES; i++) begin
      group = i / 4;
      segment = segment_of(i);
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
        clip_flags(line_p[i], line_q[i], int'(edge_bs[group][segment]), int'(edge_alpha[group]),
                   int'(edge_beta[group]), int'(edge_tc0[group][segment]), edge_chroma[group],
                   flags, delta_inside);
        found = flags[wanted] && (delta_inside == unclipped);
      end
    end
  endfunction

  // Drives one cycle's inputs at the falling edge.
  task automatic drive_cycle(bit valid, bit reset, int clip_case = -1, bit unclipped = 1'b1, bit thresholds = 1'b0);
    int mode;
    @(negedge clk);
    rst = reset;
    edge_valid = valid;
    mode = record_mode();
    random_record(0, clip_case, unclipped, thresholds);
    for (int g = 1; g < GROUPS; g++) begin
      if (mode == OWN_RECORDS) random_record(g, clip_case, unclipped, thresholds);
      else copy_record(g);
    end
    if (mode == ONE_CHANGED) change_field($urandom_range(1, GROUPS - 1));
    for (int i = 0; i < LANES; i++) begin
      if (thresholds) step_line(i, pick_target());
      else random_line(i, (test == "workload") ? 1 : $urandom_range(0, 3));
    end
    if (clip_case >= 0) clip_lines(clip_case, unclipped);
    pack_lines();
  endtask

  // EXPECTED RESULTS
  // The result registers load at an edge at which the read stage holds a
  // valid read or reset is asserted, from the lines that the read stage
  // took one edge earlier. The read stage loads its lines at every edge,
  // even in reset, so a load in reset gives the filter of the last lines
  // offered and never an older result.
  logic [32*LANES-1:0] expect_p [2];
  logic [32*LANES-1:0] expect_q [2];
  bit [CASES-1:0] line_flags [2][LANES];
  bit line_inside [2][LANES];
  bit split_record [2];
  bit read_held = 1'b0;             // the read stage holds a valid read
  bit primed = 1'b0;                // the read stage holds lines that the bench drove
  bit check_due = 1'b0;
  bit check_reset = 1'b0;

  function automatic bit records_differ();
    for (int g = 1; g < GROUPS; g++) begin
      if (edge_chroma[g] != edge_chroma[0] || edge_bs[g] != edge_bs[0] || edge_tc0[g] != edge_tc0[0] ||
          edge_alpha[g] != edge_alpha[0] || edge_beta[g] != edge_beta[0])
        return 1'b1;
      if (PASSES > 1 && edge_pass[g] != edge_pass[0]) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    int group;
    int segment;
    logic [3:0][7:0] p_in;
    logic [3:0][7:0] q_in;
    logic [3:0][7:0] p_out;
    logic [3:0][7:0] q_out;
    bit [CASES-1:0] flags;
    bit delta_inside;

    check_due <= (read_held || rst) && primed;
    check_reset <= rst && !read_held;
    expect_p[1] <= expect_p[0];
    expect_q[1] <= expect_q[0];
    line_flags[1] <= line_flags[0];
    line_inside[1] <= line_inside[0];
    split_record[1] <= split_record[0];

    read_held <= edge_valid && !rst;
    primed <= 1'b1;
    split_record[0] <= records_differ();
    for (int i = 0; i < LANES; i++) begin
      group = i / 4;
      segment = segment_of(i);
      for (int position = 0; position < 4; position++) begin
        p_in[3 - position] = edge_p[8 * byte_index(i, position) +: 8];
        q_in[position] = edge_q[8 * byte_index(i, position) +: 8];
      end
      model_lane(i, p_in, q_in, p_out, q_out);
      clip_flags(p_in, q_in, int'(edge_bs[group][segment]), int'(edge_alpha[group]), int'(edge_beta[group]),
                 int'(edge_tc0[group][segment]), edge_chroma[group], flags, delta_inside);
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
    string what;
    if (check_due) begin
      wanted_p = expect_p[1];
      if (reads + reset_loads == corrupt_read) wanted_p[0] = ~wanted_p[0];
      what = check_reset ? $sformatf("load in reset after read %0d", reads) : $sformatf("read %0d", reads);
      for (int i = 0; i < LANES; i++) begin
        for (int position = 0; position < 4; position++) begin
          int b;
          b = byte_index(i, position);
          if (result_p[8 * b +: 8] !== wanted_p[8 * b +: 8])
            fail($sformatf("%s lane %0d (group %0d) P position %0d: %0d, expected %0d",
                           what, i, i / 4, position, result_p[8 * b +: 8], wanted_p[8 * b +: 8]));
          if (result_q[8 * b +: 8] !== expect_q[1][8 * b +: 8])
            fail($sformatf("%s lane %0d (group %0d) Q position %0d: %0d, expected %0d",
                           what, i, i / 4, position, result_q[8 * b +: 8], expect_q[1][8 * b +: 8]));
        end
        for (int c = 0; c < CASES; c++) begin
          if (line_flags[1][i][c] && line_inside[1][i]) clipped[i][c]++;
          if (line_flags[1][i][c] && !line_inside[1][i]) clipped_tc[c]++;
        end
      end
      if (check_reset) begin
        reset_loads++;
      end else begin
        reads++;
        if (split_record[1]) split_reads++;
        else same_reads++;
      end
    end
  end

  // RESULTS BETWEEN READS
  // At every other rising edge the results keep their values, and they
  // never change between a falling edge and the next rising edge.
  logic [32*LANES-1:0] held_p;
  logic [32*LANES-1:0] held_q;
  logic [32*LANES-1:0] seen_p;
  logic [32*LANES-1:0] seen_q;
  bit hold_due = 1'b0;
  bit seen = 1'b0;
  int held_cycles = 0;

  always @(posedge clk) begin
    if (seen && (result_p !== seen_p || result_q !== seen_q))
      fail($sformatf("results changed between a falling and a rising edge (after read %0d)", reads));
    hold_due <= !(read_held || rst);
    held_p <= result_p;
    held_q <= result_q;
  end

  always @(negedge clk) begin
    if (hold_due) begin
      if (result_p !== held_p || result_q !== held_q)
        fail($sformatf("results changed at an edge without a valid read or reset (after read %0d)", reads));
      held_cycles++;
    end
    seen <= primed;
    seen_p <= result_p;
    seen_q <= result_q;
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
  // it is asserted and a read in the first cycle after it ends. A read
  // offered in the last cycle of reset must be dropped.
  task automatic mid_reset(int cycles, bit last_valid);
    for (int n = 0; n < cycles - 1; n++) drive_cycle(1'($urandom()), 1'b1);
    drive_cycle(last_valid, 1'b1);
    drive_cycle(1'b1, 1'b0);
    traffic(TRAFFIC_CYCLES / 4);
  endtask

  task automatic power_up();
    for (int n = 0; n < 3; n++) drive_cycle(1'($urandom()), 1'b1);
    drive_cycle(1'b1, 1'b1);
    drive_cycle(1'b1, 1'b0);
  endtask

  // Clip cases, every lane in each, luma and chroma
  task automatic clip_rounds(int rounds);
    for (int round = 0; round < rounds; round++) begin
      for (int c = 0; c < CASES; c++) begin
        drive_cycle(1'b1, 1'b0, c, 1'b1);
        drive_cycle(1'b1, 1'b0, c, 1'b0);
        if ($urandom_range(0, 1) == 0) drive_cycle(1'b0, 1'b0);
      end
    end
  endtask

  initial begin
    int seed;
    $timeformat(-9, 3, " ns", 12);
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("corrupt_read=%d", corrupt_read));
    for (int c = 0; c < CASES; c++) begin
      for (int i = 0; i < LANES; i++) clipped[i][c] = 0;
      clipped_tc[c] = 0;
    end

    power_up();
    if (test == "workload") begin
      // Sustained reads in every cycle, as at 16 lanes in the steady state
      for (int n = 0; n < WORKLOAD_CYCLES; n++) drive_cycle(1'b1, 1'b0);
    end else begin
      clip_rounds(4);
      for (int n = 0; n < THRESHOLD_CYCLES; n++) drive_cycle($urandom_range(0, 7) != 0, 1'b0, -1, 1'b1, 1'b1);
      traffic(TRAFFIC_CYCLES);

      // Back-to-back reads, a reset in the cycle after a read, and short
      // and long resets
      for (int n = 0; n < 20; n++) drive_cycle(1'b1, 1'b0);
      mid_reset(1, 1'b1);
      for (int n = 0; n < 4; n++) drive_cycle(1'b1, 1'b0, n, 1'b1);
      mid_reset(4, 1'b1);
      mid_reset($urandom_range(2, 6), 1'($urandom()));
      for (int n = 0; n < 8; n++) drive_cycle(1'b1, 1'b0, n % CASES, 1'(n / CASES));
      traffic(TRAFFIC_CYCLES);
    end
    drive_cycle(1'b0, 1'b0);
    drive_cycle(1'b0, 1'b0);
    drive_cycle(1'b0, 1'b0);

    $display("ENGINE %s, test %s: %0d reads checked at %0d lanes in %0d groups, %0d of them with records that differ by group",
             ROWS ? "dbf_hedge" : "dbf_vedge", test, reads, LANES, GROUPS, split_reads);
    if (test != "workload") begin
      for (int c = 0; c < CASES; c++) begin
        int fewest;
        fewest = clipped[0][c];
        for (int i = 1; i < LANES; i++) fewest = (clipped[i][c] < fewest) ? clipped[i][c] : fewest;
        $display("ENGINE clip case %s: at least %0d lines in every lane, %0d more at +-tc",
                 (c == P0_HIGH) ? "p0 over 255" : (c == P0_LOW) ? "p0 below 0" : (c == Q0_HIGH) ? "q0 over 255" : "q0 below 0",
                 fewest, clipped_tc[c]);
        if (fewest < MIN_CLIPPED) fail($sformatf("clip case %0d reached by only %0d lines in a lane", c, fewest));
      end
      if (reset_loads < MIN_RESET_LOADS) fail($sformatf("only %0d loads in reset checked", reset_loads));
    end
    if (GROUPS > 1 && test != "same" && test != "workload" && split_reads < MIN_READS / 4)
      fail($sformatf("only %0d reads with records that differ by group", split_reads));
    if (test != "own" && same_reads < MIN_READS / 4)
      fail($sformatf("only %0d reads with one record for every group", same_reads));
    if (reads < MIN_READS) fail($sformatf("only %0d reads checked", reads));
    if (test != "workload" && held_cycles < 100) fail($sformatf("only %0d cycles without a read checked", held_cycles));
    $display("ENGINE %0d reads, %0d loads in reset and %0d cycles without a read checked", reads, reset_loads, held_cycles);
    if (errors != 0) $display("BENCH FAIL: %0d errors", errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
