// One line of the deblocking filter across an edge, with its decisions a stage early.
module dbf_filter (
  // DECISION, READ STAGE
  input  logic            early_active,    // bS of the line is not 0
  input  logic [7:0]      early_alpha,
  input  logic [4:0]      early_beta,
  input  logic [3:0][7:0] early_p,         // p[0] next to the edge
  input  logic [3:0][7:0] early_q,
  output logic [3:0]      early_decision,

  // FILTER, NEXT STAGE
  input  logic [3:0]      decision,        // early_decision, registered
  input  logic            chroma,
  input  logic            strong_edge,     // bS 4
  input  logic [4:0]      tc0,
  input  logic [3:0][7:0] p,
  input  logic [3:0][7:0] q,
  output logic [3:0][7:0] p_out,
  output logic [3:0][7:0] q_out,

  // P0 AND Q0 IN TWO PARTS
  output logic [7:0]      p0_other,        // p_out[0] unless take_normal
  output logic [7:0]      q0_other,
  output logic [7:0]      p0_normal,
  output logic [7:0]      q0_normal,
  output logic            take_normal
);

  // EDGE DECISIONS
  // Each |a - b| < t is taken as a < b + t and b < a + t, side by side. A
  // side adds b, t and the complement of a in carry-save form and takes the
  // carry out of a prefix tree, because a rippled compare was too slow here.
  function automatic logic below(input logic [7:0] a, input logic [7:0] b, input logic [7:0] t);
    logic [7:0] inverse;
    logic [7:0] sum;
    logic [7:0] carry;
    logic [7:0] shifted;
    logic [7:0] gen;
    logic [7:0] prop;
    inverse = ~a;
    sum     = b ^ t ^ inverse;
    carry   = (b & t) | (b & inverse) | (t & inverse);
    shifted = {carry[6:0], 1'b0};
    gen     = sum & shifted;
    prop    = sum | shifted;
    for (int step = 1; step < 8; step = step * 2) begin
      for (int i = 7; i >= step; i--) begin
        gen[i]  = gen[i] | (prop[i] & gen[i-step]);
        prop[i] = prop[i] & prop[i-step];
      end
    end
    return carry[7] | gen[7];
  endfunction

  function automatic logic near(input logic [7:0] a, input logic [7:0] b, input logic [7:0] t);
    return below(a, b, t) & below(b, a, t);
  endfunction

  logic [7:0] beta_wide;
  logic [7:0] close_limit;

  assign beta_wide = {3'b000, early_beta};
  assign close_limit = {2'b00, early_alpha[7:2]} + 8'd2;

  assign early_decision[3] = early_active
                           & near(early_p[0], early_q[0], early_alpha)
                           & near(early_p[1], early_p[0], beta_wide)
                           & near(early_q[1], early_q[0], beta_wide);
  assign early_decision[2] = near(early_p[2], early_p[0], beta_wide);
  assign early_decision[1] = near(early_q[2], early_q[0], beta_wide);
  assign early_decision[0] = near(early_p[0], early_q[0], close_limit);

  logic filter_line;
  logic ap_small;
  logic aq_small;
  logic close_edge;

  assign filter_line = decision[3];
  assign ap_small = decision[2];
  assign aq_small = decision[1];
  assign close_edge = decision[0];

  // Samples are widened to signed 12 bits, enough for every sum below.
  logic signed [11:0] p0, p1, p2, p3;
  logic signed [11:0] q0, q1, q2, q3;

  assign p0 = {4'd0, p[0]};
  assign p1 = {4'd0, p[1]};
  assign p2 = {4'd0, p[2]};
  assign p3 = {4'd0, p[3]};
  assign q0 = {4'd0, q[0]};
  assign q1 = {4'd0, q[1]};
  assign q2 = {4'd0, q[2]};
  assign q3 = {4'd0, q[3]};

  // NORMAL FILTER
  // Every candidate sum is formed and clipped to the sample range before
  // the clip to +-tc picks one. The two compares of delta against tc are
  // the signs of their own sums, so that they run beside delta, not after.
  function automatic logic [7:0] clip_sample(input logic signed [12:0] value);
    return value[12] ? 8'd0 : value[8] ? 8'd255 : value[7:0];
  endfunction

  logic signed [12:0] tc0_wide;
  logic signed [12:0] tc;
  logic signed [12:0] delta_scaled;        // 8 * delta + 0..7
  logic signed [12:0] delta_over;
  logic signed [12:0] delta_under;
  logic               delta_high;          // delta > tc
  logic               delta_low;           // delta < -tc
  logic signed [12:0] p0_moved;
  logic signed [12:0] q0_moved;
  logic [7:0]         p0_up;
  logic [7:0]         p0_down;
  logic [7:0]         p0_delta;
  logic [7:0]         q0_up;
  logic [7:0]         q0_down;
  logic [7:0]         q0_delta;

  assign tc0_wide = {8'd0, tc0};
  assign tc = chroma ? tc0_wide + 13'sd1 : tc0_wide + {12'd0, ap_small} + {12'd0, aq_small};
  assign delta_scaled = 13'(((q0 - p0) <<< 2) + (p1 - q1) + 12'sd4);
  assign delta_over  = delta_scaled - (tc <<< 3) - 13'sd8;
  assign delta_under = delta_scaled + (tc <<< 3);
  assign delta_high = ~delta_over[12];
  assign delta_low  = delta_under[12];

  assign p0_moved = ((p0 + q0) <<< 2) + p1 - q1 + 12'sd4;
  assign q0_moved = ((p0 + q0) <<< 2) - p1 + q1 + 12'sd3;
  assign p0_up    = clip_sample(13'(p0) + tc);
  assign p0_down  = clip_sample(13'(p0) - tc);
  assign p0_delta = clip_sample(p0_moved >>> 3);
  assign q0_up    = clip_sample(13'(q0) + tc);
  assign q0_down  = clip_sample(13'(q0) - tc);
  assign q0_delta = clip_sample(q0_moved >>> 3);

  assign p0_normal = delta_high ? p0_up : delta_low ? p0_down : p0_delta;
  assign q0_normal = delta_high ? q0_down : delta_low ? q0_up : q0_delta;

  // LUMA SECOND SAMPLES
  // Twice the step is p2 + p0 + q0 - 2 p1 plus the rounding bit of the
  // average, so the compares against tc0 again need no step first. The sum
  // without the clip is exactly (p2 + average) / 2 and stays in range.
  logic               average_round;
  logic signed [12:0] average;
  logic signed [12:0] p1_twice;
  logic signed [12:0] q1_twice;
  logic signed [12:0] p1_over;
  logic signed [12:0] p1_under;
  logic signed [12:0] q1_over;
  logic signed [12:0] q1_under;
  logic [7:0]         p1_sum;
  logic [7:0]         q1_sum;

  assign average_round = p[0][0] ^ q[0][0];
  assign average = 13'((p0 + q0 + 12'sd1) >>> 1);
  assign p1_twice = 13'((p2 <<< 1) + p0 + q0 - (p1 <<< 2)) + {12'd0, average_round};
  assign q1_twice = 13'((q2 <<< 1) + p0 + q0 - (q1 <<< 2)) + {12'd0, average_round};
  assign p1_over  = p1_twice - (tc0_wide <<< 2) - 13'sd4;
  assign p1_under = p1_twice + (tc0_wide <<< 2);
  assign q1_over  = q1_twice - (tc0_wide <<< 2) - 13'sd4;
  assign q1_under = q1_twice + (tc0_wide <<< 2);

  assign p1_sum = ~p1_over[12] ? 8'(p1 + 12'(tc0_wide))
                : p1_under[12] ? 8'(p1 - 12'(tc0_wide))
                : 8'((p2 + 12'(average)) >>> 1);
  assign q1_sum = ~q1_over[12] ? 8'(q1 + 12'(tc0_wide))
                : q1_under[12] ? 8'(q1 - 12'(tc0_wide))
                : 8'((q2 + 12'(average)) >>> 1);

  // STRONG FILTER
  logic signed [11:0] centre;
  logic signed [11:0] p0_strong;
  logic signed [11:0] p1_strong;
  logic signed [11:0] p2_strong;
  logic signed [11:0] q0_strong;
  logic signed [11:0] q1_strong;
  logic signed [11:0] q2_strong;
  logic signed [11:0] p0_weak;
  logic signed [11:0] q0_weak;

  assign centre = p0 + q0;
  assign p0_strong = (p2 + (p1 <<< 1) + (centre <<< 1) + q1 + 12'sd4) >>> 3;
  assign p1_strong = (p2 + p1 + centre + 12'sd2) >>> 2;
  assign p2_strong = ((p3 <<< 1) + p2 + (p2 <<< 1) + p1 + centre + 12'sd4) >>> 3;
  assign q0_strong = (q2 + (q1 <<< 1) + (centre <<< 1) + p1 + 12'sd4) >>> 3;
  assign q1_strong = (q2 + q1 + centre + 12'sd2) >>> 2;
  assign q2_strong = ((q3 <<< 1) + q2 + (q2 <<< 1) + q1 + centre + 12'sd4) >>> 3;
  assign p0_weak = ((p1 <<< 1) + p0 + q1 + 12'sd2) >>> 2;
  assign q0_weak = ((q1 <<< 1) + q0 + p1 + 12'sd2) >>> 2;

  // OUTPUT SELECT
  logic p_strong_side;
  logic q_strong_side;

  assign p_strong_side = ~chroma & ap_small & close_edge;
  assign q_strong_side = ~chroma & aq_small & close_edge;

  // The engines take p0 and q0 in two parts and pick after their result
  // register, to keep the normal filter's clip off the last select.
  logic [3:0][7:0] p_other;
  logic [3:0][7:0] q_other;

  assign take_normal = filter_line & ~strong_edge;
  assign p0_other = p_other[0];
  assign q0_other = q_other[0];

  always_comb begin
    p_out = p_other;
    q_out = q_other;
    if (take_normal) begin
      p_out[0] = p0_normal;
      q_out[0] = q0_normal;
    end
  end

  always_comb begin
    p_other = p;
    q_other = q;
    if (filter_line) begin
      if (strong_edge) begin
        if (p_strong_side) begin
          p_other[0] = p0_strong[7:0];
          p_other[1] = p1_strong[7:0];
          p_other[2] = p2_strong[7:0];
        end else begin
          p_other[0] = p0_weak[7:0];
        end
        if (q_strong_side) begin
          q_other[0] = q0_strong[7:0];
          q_other[1] = q1_strong[7:0];
          q_other[2] = q2_strong[7:0];
        end else begin
          q_other[0] = q0_weak[7:0];
        end
      end else begin
        if (~chroma & ap_small) begin
          p_other[1] = p1_sum;
        end
        if (~chroma & aq_small) begin
          q_other[1] = q1_sum;
        end
      end
    end
  end

endmodule
