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
  output logic [3:0][7:0] q_out
);

  // SAMPLE DIFFERENCES
  logic [7:0] diff_p0q0;
  logic [7:0] diff_p1p0;
  logic [7:0] diff_q1q0;
  logic [7:0] diff_p2p0;
  logic [7:0] diff_q2q0;

  assign diff_p0q0 = (early_p[0] > early_q[0]) ? early_p[0] - early_q[0] : early_q[0] - early_p[0];
  assign diff_p1p0 = (early_p[1] > early_p[0]) ? early_p[1] - early_p[0] : early_p[0] - early_p[1];
  assign diff_q1q0 = (early_q[1] > early_q[0]) ? early_q[1] - early_q[0] : early_q[0] - early_q[1];
  assign diff_p2p0 = (early_p[2] > early_p[0]) ? early_p[2] - early_p[0] : early_p[0] - early_p[2];
  assign diff_q2q0 = (early_q[2] > early_q[0]) ? early_q[2] - early_q[0] : early_q[0] - early_q[2];

  // EDGE DECISIONS
  assign early_decision[3] = early_active
                           & (diff_p0q0 < early_alpha)
                           & (diff_p1p0 < {3'b000, early_beta})
                           & (diff_q1q0 < {3'b000, early_beta});
  assign early_decision[2] = diff_p2p0 < {3'b000, early_beta};
  assign early_decision[1] = diff_q2q0 < {3'b000, early_beta};
  assign early_decision[0] = diff_p0q0 < ({2'b00, early_alpha[7:2]} + 8'd2);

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
  // p0 + delta and q0 - delta are formed before the clip to +-tc, and the
  // clip then picks one of three sums, to keep the adders off the clip path.
  logic signed [11:0] tc0_wide;
  logic signed [11:0] tc;
  logic signed [11:0] delta_raw;
  logic signed [12:0] p0_moved;
  logic signed [12:0] q0_moved;
  logic signed [11:0] p0_sum;
  logic signed [11:0] q0_sum;
  logic [7:0]         p0_normal;
  logic [7:0]         q0_normal;

  assign tc0_wide = {7'd0, tc0};
  assign tc = chroma ? tc0_wide + 12'sd1 : tc0_wide + {11'd0, ap_small} + {11'd0, aq_small};
  assign delta_raw = (((q0 - p0) <<< 2) + (p1 - q1) + 12'sd4) >>> 3;
  assign p0_moved = ((p0 + q0) <<< 2) + p1 - q1 + 12'sd4;
  assign q0_moved = ((p0 + q0) <<< 2) - p1 + q1 + 12'sd3;
  assign p0_sum = (delta_raw > tc) ? p0 + tc
                : (delta_raw < -tc) ? p0 - tc
                : 12'(p0_moved >>> 3);
  assign q0_sum = (delta_raw > tc) ? q0 - tc
                : (delta_raw < -tc) ? q0 + tc
                : 12'(q0_moved >>> 3);
  assign p0_normal = p0_sum[11] ? 8'd0 : p0_sum[8] ? 8'd255 : p0_sum[7:0];
  assign q0_normal = q0_sum[11] ? 8'd0 : q0_sum[8] ? 8'd255 : q0_sum[7:0];

  // LUMA SECOND SAMPLES
  logic signed [11:0] average;
  logic signed [11:0] p1_step_raw;
  logic signed [11:0] q1_step_raw;
  logic signed [11:0] p1_step;
  logic signed [11:0] q1_step;
  logic signed [11:0] p1_sum;
  logic signed [11:0] q1_sum;

  assign average = (p0 + q0 + 12'sd1) >>> 1;
  assign p1_step_raw = (p2 + average - (p1 <<< 1)) >>> 1;
  assign q1_step_raw = (q2 + average - (q1 <<< 1)) >>> 1;
  assign p1_step = (p1_step_raw > tc0_wide) ? tc0_wide
                 : (p1_step_raw < -tc0_wide) ? -tc0_wide
                 : p1_step_raw;
  assign q1_step = (q1_step_raw > tc0_wide) ? tc0_wide
                 : (q1_step_raw < -tc0_wide) ? -tc0_wide
                 : q1_step_raw;
  assign p1_sum = p1 + p1_step;
  assign q1_sum = q1 + q1_step;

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

  always_comb begin
    p_out = p;
    q_out = q;
    if (filter_line) begin
      if (strong_edge) begin
        if (p_strong_side) begin
          p_out[0] = p0_strong[7:0];
          p_out[1] = p1_strong[7:0];
          p_out[2] = p2_strong[7:0];
        end else begin
          p_out[0] = p0_weak[7:0];
        end
        if (q_strong_side) begin
          q_out[0] = q0_strong[7:0];
          q_out[1] = q1_strong[7:0];
          q_out[2] = q2_strong[7:0];
        end else begin
          q_out[0] = q0_weak[7:0];
        end
      end else begin
        p_out[0] = p0_normal;
        q_out[0] = q0_normal;
        if (~chroma & ap_small) begin
          p_out[1] = p1_sum[7:0];
        end
        if (~chroma & aq_small) begin
          q_out[1] = q1_sum[7:0];
        end
      end
    end
  end

endmodule
