// Boundary strength and filter thresholds for every edge of both layers.
module dbf_bs
  import dbf_pkg::*;
#(
  parameter int LANES = LANES_DEFAULT
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,

  // FRAME
  input  logic              frame_start,
  input  logic [7:0]        frame_number,
  input  logic [7:0]        frame_last_x,
  input  logic [7:0]        frame_last_y,
  input  logic [4:0]        slice_alpha_offset,
  input  logic [4:0]        slice_beta_offset,
  input  logic [4:0]        chroma_qp_offset,
  input  logic [9:0]        base_offset,
  input  logic [9:0]        enh_offset,
  input  logic [3:0][9:0]   class_offset,
  output logic              idle,

  // DESCRIPTORS
  input  logic              desc_valid,
  input  logic [486:0]      desc_data,
  output logic              desc_take,

  // ROI CLASSES
  input  logic [1:0]        class_valid,
  input  logic [1:0][1:0]   class_data,
  output logic [1:0]        class_pop,

  // SIDE INFORMATION
  output logic              side_rd_en,
  output logic              side_rd_layer,
  output logic [7:0]        side_rd_addr,
  input  logic [127:0]      side_rd_data,
  output logic              side_wr_en,
  output logic              side_wr_layer,
  output logic [7:0]        side_wr_addr,
  output logic [127:0]      side_wr_data,

  // EDGE RECORDS
  output dbf_edge_t         vrec_data [3],
  output logic [2:0]        vrec_valid,
  input  logic [2:0]        vrec_ready,
  output dbf_edge_t         hrec_data [3],
  output logic [2:0]        hrec_valid,
  input  logic [2:0]        hrec_ready
);

  // THRESHOLD TABLES
  localparam logic [7:0] ALPHA [52] = '{
    8'd0,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0,
    8'd0,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0,
    8'd4,   8'd4,   8'd5,   8'd6,   8'd7,   8'd8,   8'd9,   8'd10,
    8'd12,  8'd13,  8'd15,  8'd17,  8'd20,  8'd22,  8'd25,  8'd28,
    8'd32,  8'd36,  8'd40,  8'd45,  8'd50,  8'd56,  8'd63,  8'd71,
    8'd80,  8'd90,  8'd101, 8'd113, 8'd127, 8'd144, 8'd162, 8'd182,
    8'd203, 8'd226, 8'd255, 8'd255
  };

  localparam logic [4:0] BETA [52] = '{
    5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd0,
    5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd0,
    5'd2,  5'd2,  5'd2,  5'd3,  5'd3,  5'd3,  5'd3,  5'd4,
    5'd4,  5'd4,  5'd6,  5'd6,  5'd7,  5'd7,  5'd8,  5'd8,
    5'd9,  5'd9,  5'd10, 5'd10, 5'd11, 5'd11, 5'd12, 5'd12,
    5'd13, 5'd13, 5'd14, 5'd14, 5'd15, 5'd15, 5'd16, 5'd16,
    5'd17, 5'd17, 5'd18, 5'd18
  };

  // tc0 for bS 3, 2 and 1
  localparam logic [14:0] TC0 [52] = '{
    {5'd0,  5'd0,  5'd0},  {5'd0,  5'd0,  5'd0},  {5'd0,  5'd0,  5'd0},  {5'd0,  5'd0,  5'd0},
    {5'd0,  5'd0,  5'd0},  {5'd0,  5'd0,  5'd0},  {5'd0,  5'd0,  5'd0},  {5'd0,  5'd0,  5'd0},
    {5'd0,  5'd0,  5'd0},  {5'd0,  5'd0,  5'd0},  {5'd0,  5'd0,  5'd0},  {5'd0,  5'd0,  5'd0},
    {5'd0,  5'd0,  5'd0},  {5'd0,  5'd0,  5'd0},  {5'd0,  5'd0,  5'd0},  {5'd0,  5'd0,  5'd0},
    {5'd0,  5'd0,  5'd0},  {5'd1,  5'd0,  5'd0},  {5'd1,  5'd0,  5'd0},  {5'd1,  5'd0,  5'd0},
    {5'd1,  5'd0,  5'd0},  {5'd1,  5'd1,  5'd0},  {5'd1,  5'd1,  5'd0},  {5'd1,  5'd1,  5'd1},
    {5'd1,  5'd1,  5'd1},  {5'd1,  5'd1,  5'd1},  {5'd1,  5'd1,  5'd1},  {5'd2,  5'd1,  5'd1},
    {5'd2,  5'd1,  5'd1},  {5'd2,  5'd1,  5'd1},  {5'd2,  5'd1,  5'd1},  {5'd3,  5'd2,  5'd1},
    {5'd3,  5'd2,  5'd1},  {5'd3,  5'd2,  5'd2},  {5'd4,  5'd2,  5'd2},  {5'd4,  5'd3,  5'd2},
    {5'd4,  5'd3,  5'd2},  {5'd5,  5'd3,  5'd3},  {5'd6,  5'd4,  5'd3},  {5'd6,  5'd4,  5'd3},
    {5'd7,  5'd5,  5'd4},  {5'd8,  5'd5,  5'd4},  {5'd9,  5'd6,  5'd4},  {5'd10, 5'd7,  5'd5},
    {5'd11, 5'd8,  5'd6},  {5'd13, 5'd8,  5'd6},  {5'd14, 5'd10, 5'd7},  {5'd16, 5'd11, 5'd8},
    {5'd18, 5'd12, 5'd9},  {5'd20, 5'd13, 5'd10}, {5'd23, 5'd15, 5'd11}, {5'd25, 5'd17, 5'd13}
  };

  localparam logic [5:0] QPC [52] = '{
    6'd0,  6'd1,  6'd2,  6'd3,  6'd4,  6'd5,  6'd6,  6'd7,
    6'd8,  6'd9,  6'd10, 6'd11, 6'd12, 6'd13, 6'd14, 6'd15,
    6'd16, 6'd17, 6'd18, 6'd19, 6'd20, 6'd21, 6'd22, 6'd23,
    6'd24, 6'd25, 6'd26, 6'd27, 6'd28, 6'd29, 6'd29, 6'd30,
    6'd31, 6'd32, 6'd32, 6'd33, 6'd34, 6'd34, 6'd35, 6'd35,
    6'd36, 6'd36, 6'd37, 6'd37, 6'd37, 6'd38, 6'd38, 6'd38,
    6'd39, 6'd39, 6'd39, 6'd39
  };

  // 4x4 BLOCK AND RESULT TYPES
  typedef struct packed {
    logic [11:0] mvy;
    logic [13:0] mvx;
    logic [2:0]  ref_index;
    logic        coded;
  } block_t;

  typedef struct packed {
    logic [5:0] a;
    logic [5:0] b;
  } index_pair_t;

  // One macroblock's edges on one side, the edge at k = 0 being the left or
  // top macroblock edge.
  typedef struct packed {
    logic [7:0]            mbx;
    logic [7:0]            mby;
    logic [3:0][3:0][2:0]  bs;
    index_pair_t           luma_edge;
    index_pair_t           luma_inner;
    index_pair_t           chroma_edge;
    index_pair_t           chroma_inner;
  } mb_result_t;

  // HELPERS
  // x is y + 1 when x and y differ exactly in the bits that an increment of
  // y flips, and y is not all ones.
  function automatic logic follows(input logic [11:0] x, input logic [11:0] y);
    logic [11:0] low;
    follows = ~&y;
    for (int i = 0; i < 12; i++) begin
      low = 12'((1 << i) - 1);
      follows &= (x[i] ^ y[i]) == &(y | ~low);
    end
  endfunction

  // Two motion components are near when they differ by less than a whole
  // sample. The whole-sample parts are compared for equal or adjacent
  // instead of subtracted, which would put a carry chain on the path.
  function automatic logic far_apart(input logic [13:0] p, input logic [13:0] q);
    logic [11:0] p_whole;
    logic [11:0] q_whole;
    logic        near;
    p_whole = {~p[13], p[12:2]};
    q_whole = {~q[13], q[12:2]};
    near = (p_whole == q_whole)
         | (follows(p_whole, q_whole) & (p[1:0] < q[1:0]))
         | (follows(q_whole, p_whole) & (p[1:0] > q[1:0]));
    far_apart = ~near;
  endfunction

  function automatic logic [2:0] segment_strength(input block_t p, input block_t q, input logic intra, input logic mb_edge);
    if (intra) begin
      segment_strength = mb_edge ? 3'd4 : 3'd3;
    end else if (p.coded | q.coded) begin
      segment_strength = 3'd2;
    end else if ((p.ref_index != q.ref_index) | far_apart(p.mvx, q.mvx) | far_apart({{2{p.mvy[11]}}, p.mvy}, {{2{q.mvy[11]}}, q.mvy})) begin
      segment_strength = 3'd1;
    end else begin
      segment_strength = 3'd0;
    end
  endfunction

  function automatic logic [5:0] chroma_qp(input logic [5:0] qp, input logic [4:0] offset);
    logic signed [7:0] sum;
    sum = $signed({2'b00, qp}) + $signed({{3{offset[4]}}, offset});
    if (sum < 0) begin
      chroma_qp = QPC[0];
    end else if (sum > 51) begin
      chroma_qp = QPC[51];
    end else begin
      chroma_qp = QPC[sum[5:0]];
    end
  endfunction

  function automatic logic [5:0] clip_index(input logic [5:0] qp_p, input logic [5:0] qp_q, input logic [6:0] offset);
    logic [6:0] average;
    logic signed [8:0] sum;
    average = ({1'b0, qp_p} + {1'b0, qp_q} + 7'd1) >> 1;
    sum = $signed({2'b00, average}) + $signed({{2{offset[6]}}, offset});
    if (sum < 0) begin
      clip_index = 6'd0;
    end else if (sum > 51) begin
      clip_index = 6'd51;
    end else begin
      clip_index = sum[5:0];
    end
  endfunction

  function automatic logic [6:0] offset_sum(input logic [4:0] slice, input logic [4:0] layer, input logic [4:0] roi);
    offset_sum = {{2{slice[4]}}, slice} + {{2{layer[4]}}, layer} + {{2{roi[4]}}, roi};
  endfunction

  // FRAME STATE
  logic        active;
  logic [7:0]  last_x;
  logic [7:0]  last_y;

  assign last_x = frame_last_x;
  assign last_y = frame_last_y;

  // TAKE POSITION
  logic        take;
  logic        taken_all;
  logic [7:0]  take_x;
  logic [7:0]  take_y;
  logic        take_layer;
  logic        take_left_edge;
  logic        take_top_edge;
  logic [1:0]  queue_full_v;
  logic [1:0]  queue_full_h;

  // ABOVE RECORD FETCH
  logic        fetched_all;
  logic [7:0]  fetch_x;
  logic [7:0]  fetch_y;
  logic        fetch_layer;
  logic        fetch_go;
  logic [2:0]  fetch_pending;
  logic        above_valid;
  logic [126:0] above;
  logic        above_en;
  logic        above_clk;

  assign fetch_go = active & ~fetched_all & ~above_valid & (fetch_pending == 3'd0);
  assign side_rd_en = fetch_go & (fetch_y != 8'd0);
  assign side_rd_layer = fetch_layer;
  assign side_rd_addr = fetch_x;

  always_ff @(posedge clk) begin
    if (rst | frame_start) begin
      fetch_pending <= 3'd0;
      above_valid <= 1'b0;
      fetched_all <= 1'b0;
      fetch_x <= '0;
      fetch_y <= '0;
      fetch_layer <= 1'b0;
    end else begin
      fetch_pending <= {fetch_pending[1:0], side_rd_en};
      if (take) begin
        above_valid <= 1'b0;
      end else if ((fetch_go & (fetch_y == 8'd0)) | fetch_pending[2]) begin
        above_valid <= 1'b1;
      end
      if (fetch_go) begin
        fetch_layer <= ~fetch_layer;
        if (fetch_layer) begin
          if (fetch_x == last_x) begin
            fetch_x <= '0;
            fetch_y <= fetch_y + 8'd1;
            fetched_all <= fetch_y == last_y;
          end else begin
            fetch_x <= fetch_x + 8'd1;
          end
        end
      end
    end
  end

  assign above_en = fetch_pending[2] | rst;

  dbf_clock_gate u_above_gate (
    .clk     (clk),
    .en      (above_en),
    .test_en (test_mode),
    .gclk    (above_clk)
  );

  always_ff @(posedge above_clk) begin
    above <= side_rd_data[126:0];
  end

  // MACROBLOCK TAKE
  assign desc_take = active & ~taken_all & desc_valid & above_valid & class_valid[take_layer] & ~queue_full_v[take_layer] & ~queue_full_h[take_layer];
  assign class_pop[0] = desc_take & ~take_layer;
  assign class_pop[1] = desc_take & take_layer;
  assign take = desc_take;

  always_ff @(posedge clk) begin
    if (rst | frame_start) begin
      taken_all <= 1'b0;
      take_x <= '0;
      take_y <= '0;
      take_layer <= 1'b0;
      take_left_edge <= 1'b1;
      take_top_edge <= 1'b1;
    end else if (take) begin
      take_layer <= ~take_layer;
      if (take_layer) begin
        if (take_x == last_x) begin
          take_x <= '0;
          take_y <= take_y + 8'd1;
          taken_all <= take_y == last_y;
          take_left_edge <= 1'b1;
          take_top_edge <= 1'b0;
        end else begin
          take_x <= take_x + 8'd1;
          take_left_edge <= 1'b0;
        end
      end
    end
  end

  // CURRENT MACROBLOCK FIELDS
  block_t [15:0] current;
  logic          current_intra;
  logic [5:0]    current_qp;
  logic [5:0]    current_qpc;
  block_t [3:0]  above_blocks;
  logic          above_intra;
  logic [5:0]    above_qp;
  logic [5:0]    above_qpc;
  logic [1:0]    current_class;
  logic [1:0][9:0] layer_offset;

  assign current = desc_data[479:0];
  assign current_intra = desc_data[480];
  assign current_qp = desc_data[486:481];
  assign current_qpc = chroma_qp(current_qp, chroma_qp_offset);
  assign above_blocks = above[119:0];
  assign above_intra = above[120];
  assign above_qp = above[126:121];
  assign above_qpc = chroma_qp(above_qp, chroma_qp_offset);
  assign current_class = class_data[take_layer];

  // OFFSET SUMS
  // A sum is registered for every layer and class, so the class read from
  // the map only selects one. The offsets change only with a frame start,
  // two cycles or more ahead of the frame's first take.
  logic [1:0][3:0][6:0] sum_a;
  logic [1:0][3:0][6:0] sum_b;

  for (genvar l = 0; l < 2; l++) begin : g_offset_layer
    assign layer_offset[l] = (l == 0) ? base_offset : enh_offset;

    for (genvar c = 0; c < 4; c++) begin : g_offset_class
      always_ff @(posedge clk) begin
        sum_a[l][c] <= offset_sum(slice_alpha_offset, layer_offset[l][4:0], class_offset[c][4:0]);
        sum_b[l][c] <= offset_sum(slice_beta_offset, layer_offset[l][9:5], class_offset[c][9:5]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && take) begin
      assert (sum_a[take_layer][current_class] == offset_sum(slice_alpha_offset, layer_offset[take_layer][4:0], class_offset[current_class][4:0]));
      assert (sum_b[take_layer][current_class] == offset_sum(slice_beta_offset, layer_offset[take_layer][9:5], class_offset[current_class][9:5]));
    end
  end

  // LEFT MACROBLOCK COLUMNS
  // Takes alternate between the layers, so the column that the next take
  // needs is always the one taken two takes back. A two-deep shift keeps it
  // ready without a layer select in front of the strength logic.
  typedef struct packed {
    block_t [3:0] blocks;
    logic         intra;
    logic [5:0]   qp;
    logic [5:0]   qpc;
  } column_t;

  column_t left;
  column_t left_next;
  logic    left_en;
  logic    left_clk;

  assign left_en = take | rst;

  dbf_clock_gate u_left_gate (
    .clk     (clk),
    .en      (left_en),
    .test_en (test_mode),
    .gclk    (left_clk)
  );

  always_ff @(posedge left_clk) begin
    left <= left_next;
    left_next.blocks <= {current[15], current[11], current[7], current[3]};
    left_next.intra <= current_intra;
    left_next.qp <= current_qp;
    left_next.qpc <= current_qpc;
  end

  // SEGMENT STRENGTHS
  logic [3:0][3:0][2:0] strength_v;
  logic [3:0][3:0][2:0] strength_h;

  for (genvar s = 0; s < 4; s++) begin : g_segment
    assign strength_v[0][s] = take_left_edge ? 3'd0 : segment_strength(left.blocks[s], current[4*s], current_intra | left.intra, 1'b1);
    assign strength_h[0][s] = take_top_edge ? 3'd0 : segment_strength(above_blocks[s], current[s], current_intra | above_intra, 1'b1);

    for (genvar k = 1; k < 4; k++) begin : g_inner
      assign strength_v[k][s] = segment_strength(current[4*s+k-1], current[4*s+k], current_intra, 1'b0);
      assign strength_h[k][s] = segment_strength(current[4*k+s-4], current[4*k+s], current_intra, 1'b0);
    end
  end

  // STAGE 0 REGISTERS
  // At a picture edge the neighbour's QP is replaced by the macroblock's own,
  // so that records of unfiltered edges still carry defined thresholds.
  logic                 stage_valid;
  logic                 stage_layer;
  logic [7:0]           stage_x;
  logic [7:0]           stage_y;
  logic [3:0][3:0][2:0] stage_bs_v;
  logic [3:0][3:0][2:0] stage_bs_h;
  logic [5:0]           stage_qp;
  logic [5:0]           stage_qp_left;
  logic [5:0]           stage_qp_above;
  logic [5:0]           stage_qpc;
  logic [5:0]           stage_qpc_left;
  logic [5:0]           stage_qpc_above;
  logic [6:0]           stage_offset_a;
  logic [6:0]           stage_offset_b;
  logic                 stage_en;
  logic                 stage_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= take;
    end
  end

  assign stage_en = take | rst;

  dbf_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (stage_en),
    .test_en (test_mode),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_layer <= take_layer;
    stage_x <= take_x;
    stage_y <= take_y;
    stage_bs_v <= strength_v;
    stage_bs_h <= strength_h;
    stage_qp <= current_qp;
    stage_qp_left <= take_left_edge ? current_qp : left.qp;
    stage_qp_above <= take_top_edge ? current_qp : above_qp;
    stage_qpc <= current_qpc;
    stage_qpc_left <= take_left_edge ? current_qpc : left.qpc;
    stage_qpc_above <= take_top_edge ? current_qpc : above_qpc;
    stage_offset_a <= sum_a[take_layer][current_class];
    stage_offset_b <= sum_b[take_layer][current_class];
  end

  // SIDE RECORD WRITE
  logic side_wr_en_clk;
  logic side_wr_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      side_wr_en <= 1'b0;
    end else begin
      side_wr_en <= take;
    end
  end

  assign side_wr_en_clk = take | rst;

  dbf_clock_gate u_side_gate (
    .clk     (clk),
    .en      (side_wr_en_clk),
    .test_en (test_mode),
    .gclk    (side_wr_clk)
  );

  always_ff @(posedge side_wr_clk) begin
    side_wr_layer <= take_layer;
    side_wr_addr <= take_x;
    side_wr_data[126:0] <= {current_qp, current_intra, current[15:12]};
  end

  assign side_wr_data[127] = 1'b0;

  // STAGE 1 INDEXES
  mb_result_t result [2];

  always_comb begin
    result[0].mbx = stage_x;
    result[0].mby = stage_y;
    result[0].bs = stage_bs_v;
    result[0].luma_edge.a = clip_index(stage_qp_left, stage_qp, stage_offset_a);
    result[0].luma_edge.b = clip_index(stage_qp_left, stage_qp, stage_offset_b);
    result[0].chroma_edge.a = clip_index(stage_qpc_left, stage_qpc, stage_offset_a);
    result[0].chroma_edge.b = clip_index(stage_qpc_left, stage_qpc, stage_offset_b);
    result[0].luma_inner.a = clip_index(stage_qp, stage_qp, stage_offset_a);
    result[0].luma_inner.b = clip_index(stage_qp, stage_qp, stage_offset_b);
    result[0].chroma_inner.a = clip_index(stage_qpc, stage_qpc, stage_offset_a);
    result[0].chroma_inner.b = clip_index(stage_qpc, stage_qpc, stage_offset_b);
    result[1] = result[0];
    result[1].bs = stage_bs_h;
    result[1].luma_edge.a = clip_index(stage_qp_above, stage_qp, stage_offset_a);
    result[1].luma_edge.b = clip_index(stage_qp_above, stage_qp, stage_offset_b);
    result[1].chroma_edge.a = clip_index(stage_qpc_above, stage_qpc, stage_offset_a);
    result[1].chroma_edge.b = clip_index(stage_qpc_above, stage_qpc, stage_offset_b);
    for (int k = 0; k < 4; k++) begin
      result[1].bs[k][3] = 3'd0;
    end
  end

  // CORNER SEGMENTS
  // Segment 3 of each horizontal edge (luma columns 12 to 15, chroma columns
  // 6 and 7) is filtered on the last column strip, before the next
  // macroblock's left edge reads that strip, and the horizontal edge records
  // carry bS 0 there. At 4 lanes the horizontal engine filters the segments,
  // so they travel ahead of the macroblock's horizontal edges. With more
  // lanes the vertical engine filters them after the vertical edges.
  localparam int CORNER_SIDE = (LANES == 4) ? 1 : 0;

  typedef struct packed {
    logic [3:0][2:0] bs;
    index_pair_t     luma_edge;
    index_pair_t     chroma_edge;
  } corner_t;

  corner_t corner_result;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      corner_result.bs[k] = stage_bs_h[k][3];
    end
    corner_result.luma_edge.a = clip_index(stage_qp_above, stage_qp, stage_offset_a);
    corner_result.luma_edge.b = clip_index(stage_qp_above, stage_qp, stage_offset_b);
    corner_result.chroma_edge.a = clip_index(stage_qpc_above, stage_qpc, stage_offset_a);
    corner_result.chroma_edge.b = clip_index(stage_qpc_above, stage_qpc, stage_offset_b);
  end

  // RECORD QUEUES AND EMITTERS
  // Side 0 is vertical and side 1 horizontal. The horizontal queue is deeper
  // because a macroblock's horizontal edges wait for the next macroblock's
  // left edge.
  dbf_edge_t  record [2][3];
  logic [2:0] record_valid [2];
  logic [2:0] record_ready [2];
  logic [2:0] emitter_done [2];

  assign record_ready[0] = vrec_ready;
  assign record_ready[1] = hrec_ready;
  assign vrec_valid = record_valid[0];
  assign hrec_valid = record_valid[1];

  for (genvar i = 0; i < 3; i++) begin : g_port
    assign vrec_data[i] = record[0][i];
    assign hrec_data[i] = record[1][i];
  end

  for (genvar side = 0; side < 2; side++) begin : g_side
    localparam int DEPTH = (side == 0) ? 2 : 4;
    localparam int AW = (side == 0) ? 1 : 2;
    localparam bit HAS_CORNERS = (side == CORNER_SIDE);
    localparam bit CORNERS_FIRST = HAS_CORNERS & (side == 1);

    mb_result_t      entry [2][DEPTH];
    corner_t         corner_entry [2][DEPTH];
    logic [AW:0]     write_ptr [2];
    logic [AW:0]     luma_ptr [2];
    logic [AW:0]     chroma_ptr [2];
    logic [1:0]      full;

    // QUEUE WRITE
    for (genvar l = 0; l < 2; l++) begin : g_layer
      logic [AW:0] luma_used;
      logic [AW:0] chroma_used;

      assign luma_used = write_ptr[l] - luma_ptr[l];
      assign chroma_used = write_ptr[l] - chroma_ptr[l];
      assign full[l] = (luma_used == (AW+1)'(DEPTH)) | (chroma_used == (AW+1)'(DEPTH));

      always_ff @(posedge clk) begin
        if (rst | frame_start) begin
          write_ptr[l] <= '0;
        end else if (stage_valid & (stage_layer == 1'(l))) begin
          write_ptr[l] <= write_ptr[l] + 1'b1;
        end
      end

      for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        logic       entry_en;
        logic       entry_clk;
        mb_result_t stored;

        assign entry_en = (stage_valid & (stage_layer == 1'(l)) & (write_ptr[l][AW-1:0] == AW'(e))) | rst;

        dbf_clock_gate u_gate (
          .clk     (clk),
          .en      (entry_en),
          .test_en (test_mode),
          .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          stored <= result[side];
        end

        assign entry[l][e] = stored;

        if (CORNERS_FIRST) begin : g_corner_bs
          // A horizontal corner record takes the horizontal edge's
          // thresholds, so only the segment 3 strengths are held.
          logic [3:0][2:0] corner_bs;

          always_ff @(posedge entry_clk) begin
            corner_bs <= corner_result.bs;
          end

          assign corner_entry[l][e] = '{bs: corner_bs, default: '0};
        end else if (side == CORNER_SIDE) begin : g_corner
          corner_t corner_stored;

          always_ff @(posedge entry_clk) begin
            corner_stored <= corner_result;
          end

          assign corner_entry[l][e] = corner_stored;
        end else begin : g_no_corner
          assign corner_entry[l][e] = '0;
        end
      end
    end

    if (side == 0) begin : g_full_v
      assign queue_full_v = full;
    end else begin : g_full_h
      assign queue_full_h = full;
    end

    // LUMA EMITTERS
    // The next record loads in the cycle the engine takes the current one,
    // because the engine wants it a cycle ahead of the stream's next slot.
    // The engines' ready comes from a flop.
    for (genvar l = 0; l < 2; l++) begin : g_luma
      mb_result_t  head;
      corner_t     corner_head;
      logic        available;
      logic        issue;
      logic        issue_flush;
      logic        free;
      logic        flush_due;
      logic        last_mb;
      logic        valid;
      logic        done;
      logic        record_en;
      logic        record_clk;
      logic [1:0]  k;
      logic        corner;
      index_pair_t index;
      logic [3:0][2:0] bs;
      logic [14:0] tc0_row;
      dbf_edge_t   outgoing;
      dbf_edge_t   record_q;

      assign head = entry[l][luma_ptr[l][AW-1:0]];
      assign corner_head = corner_entry[l][luma_ptr[l][AW-1:0]];
      assign available = luma_ptr[l] != write_ptr[l];
      assign free = ~valid | record_ready[side][l];
      assign issue = active & available & free & ~done & ~flush_due;
      assign issue_flush = flush_due & free;
      // A macroblock ends with its vertical corner segments, or with its
      // horizontal edges, which follow the horizontal corner segments.
      assign last_mb = (head.mbx == last_x) & (head.mby == last_y) & (k == 2'd3) & (CORNERS_FIRST ? ~corner : (corner | (side != CORNER_SIDE)));

      // A corner record takes the thresholds of the macroblock's horizontal
      // edge, which a horizontal entry holds itself.
      always_comb begin
        if (k != 2'd0) begin
          index = head.luma_inner;
        end else if (corner) begin
          index = CORNERS_FIRST ? head.luma_edge : corner_head.luma_edge;
        end else begin
          index = head.luma_edge;
        end
        bs = corner ? {4{corner_head.bs[k]}} : head.bs[k];
      end
      assign tc0_row = TC0[index.a];

      always_comb begin
        outgoing.layer = 1'(l);
        outgoing.chroma = 1'b0;
        outgoing.mbx = head.mbx;
        outgoing.mby = head.mby;
        outgoing.k = k;
        outgoing.flush = 1'b0;
        outgoing.corner = corner;
        outgoing.first = (side == 0) & ~corner & (head.mbx == 8'd0) & (head.mby == 8'd0) & (k == 2'd0);
        outgoing.top = (side == 1) & (head.mby == 8'd0);
        outgoing.bottom = (side == 1) & (head.mby == last_y);
        outgoing.frame = frame_number;
        outgoing.bs = bs;
        outgoing.alpha = ALPHA[index.a];
        outgoing.beta = BETA[index.b];
        for (int s = 0; s < 4; s++) begin
          case (bs[s])
            3'd1: outgoing.tc0[s] = tc0_row[4:0];
            3'd2: outgoing.tc0[s] = tc0_row[9:5];
            3'd3: outgoing.tc0[s] = tc0_row[14:10];
            default: outgoing.tc0[s] = 5'd0;
          endcase
        end
        if (issue_flush) begin
          outgoing = '0;
          outgoing.layer = 1'(l);
          outgoing.mbx = last_x;
          outgoing.mby = last_y;
          outgoing.k = 2'd3;
          outgoing.flush = 1'b1;
          outgoing.frame = frame_number;
        end
      end

      always_ff @(posedge clk) begin
        if (rst | frame_start) begin
          luma_ptr[l] <= '0;
          k <= 2'd0;
          corner <= CORNERS_FIRST;
          flush_due <= 1'b0;
          done <= 1'b0;
          valid <= 1'b0;
        end else begin
          valid <= issue | issue_flush | (valid & ~record_ready[side][l]);
          if (issue) begin
            k <= k + 2'd1;
            if (k == 2'd3) begin
              corner <= HAS_CORNERS & ~corner;
              if (CORNERS_FIRST ? ~corner : (corner | (side != CORNER_SIDE))) begin
                luma_ptr[l] <= luma_ptr[l] + 1'b1;
              end
            end
            if (last_mb) begin
              flush_due <= side == 0;
              done <= side == 1;
            end
          end
          if (issue_flush) begin
            flush_due <= 1'b0;
            done <= 1'b1;
          end
        end
      end

      assign record_valid[side][l] = valid;
      assign emitter_done[side][l] = done;
      assign record_en = issue | issue_flush | rst;

      dbf_clock_gate u_gate (
        .clk     (clk),
        .en      (record_en),
        .test_en (test_mode),
        .gclk    (record_clk)
      );

      always_ff @(posedge record_clk) begin
        record_q <= outgoing;
      end

      assign record[side][l] = record_q;
    end

    // CHROMA EMITTER
    // Base and enhancement chroma share one stream, two edges per macroblock
    // each, and a flush record for each layer at frame end. With horizontal
    // corner segments each layer sends a macroblock's edges and the next
    // macroblock's segments in one turn, so that the base segments of n
    // come between the horizontal edges of n-1 of both layers, as the
    // vertical engine frees them.
    begin : g_chroma
      mb_result_t  head;
      corner_t     corner_head;
      logic        layer;
      logic        k;
      logic        corner;
      logic        available;
      logic        issue;
      logic        issue_flush;
      logic        free;
      logic        flush_due;
      logic        flush_layer;
      logic        last_mb;
      logic [1:0]  pending;
      logic        valid;
      logic        done;
      logic        record_en;
      logic        record_clk;
      index_pair_t index;
      logic [3:0][2:0] bs;
      logic [14:0] tc0_row;
      dbf_edge_t   outgoing;
      dbf_edge_t   record_q;

      assign head = entry[layer][chroma_ptr[layer][AW-1:0]];
      assign corner_head = corner_entry[layer][chroma_ptr[layer][AW-1:0]];
      assign available = chroma_ptr[layer] != write_ptr[layer];
      assign free = ~valid | record_ready[side][2];
      assign issue = active & available & free & ~done & ~flush_due;
      assign issue_flush = flush_due & free;
      assign last_mb = (head.mbx == last_x) & (head.mby == last_y) & layer & k & (CORNERS_FIRST ? ~corner : (corner | (side != CORNER_SIDE)));

      // Vertical corner segments follow both layers' vertical edges, so that
      // a macroblock edge's segment finds its above strip already read.
      always_comb begin
        if (k) begin
          index = head.chroma_inner;
        end else if (corner) begin
          index = CORNERS_FIRST ? head.chroma_edge : corner_head.chroma_edge;
        end else begin
          index = head.chroma_edge;
        end
        if (corner) begin
          bs = {4{k ? corner_head.bs[2] : corner_head.bs[0]}};
        end else begin
          bs = k ? head.bs[2] : head.bs[0];
        end
      end
      assign tc0_row = TC0[index.a];

      always_comb begin
        outgoing.layer = layer;
        outgoing.chroma = 1'b1;
        outgoing.mbx = head.mbx;
        outgoing.mby = head.mby;
        outgoing.k = {1'b0, k};
        outgoing.flush = 1'b0;
        outgoing.corner = corner;
        outgoing.first = (side == 0) & ~corner & (head.mbx == 8'd0) & (head.mby == 8'd0) & ~k;
        outgoing.top = (side == 1) & (head.mby == 8'd0);
        outgoing.bottom = (side == 1) & (head.mby == last_y);
        outgoing.frame = frame_number;
        outgoing.bs = bs;
        outgoing.alpha = ALPHA[index.a];
        outgoing.beta = BETA[index.b];
        for (int s = 0; s < 4; s++) begin
          case (bs[s])
            3'd1: outgoing.tc0[s] = tc0_row[4:0];
            3'd2: outgoing.tc0[s] = tc0_row[9:5];
            3'd3: outgoing.tc0[s] = tc0_row[14:10];
            default: outgoing.tc0[s] = 5'd0;
          endcase
        end
        if (issue_flush) begin
          outgoing = '0;
          outgoing.layer = flush_layer;
          outgoing.chroma = 1'b1;
          outgoing.mbx = last_x;
          outgoing.mby = last_y;
          outgoing.k = 2'd1;
          outgoing.flush = 1'b1;
          outgoing.frame = frame_number;
        end
      end

      always_ff @(posedge clk) begin
        if (rst | frame_start) begin
          chroma_ptr[0] <= '0;
          chroma_ptr[1] <= '0;
          layer <= 1'b0;
          k <= 1'b0;
          corner <= CORNERS_FIRST;
          pending <= 2'b00;
          flush_due <= 1'b0;
          flush_layer <= 1'b0;
          done <= 1'b0;
          valid <= 1'b0;
        end else begin
          valid <= issue | issue_flush | (valid & ~record_ready[side][2]);
          if (issue) begin
            k <= ~k;
            if (k) begin
              layer <= ~layer;
              if (((side == CORNER_SIDE) && !CORNERS_FIRST) & layer) begin
                corner <= ~corner;
              end
              if (CORNERS_FIRST ? ~corner : (corner | (side != CORNER_SIDE))) begin
                chroma_ptr[layer] <= chroma_ptr[layer] + 1'b1;
              end
            end
            if (k & CORNERS_FIRST) begin
              if (corner) begin
                pending[layer] <= 1'b1;
                corner <= ~pending[~layer];
              end else begin
                pending[layer] <= 1'b0;
                if ((head.mbx != last_x) | (head.mby != last_y)) begin
                  layer <= layer;
                  corner <= 1'b1;
                end else begin
                  corner <= ~pending[~layer];
                end
              end
            end
            if (last_mb) begin
              flush_due <= side == 0;
              done <= side == 1;
            end
          end
          if (issue_flush) begin
            flush_layer <= 1'b1;
            flush_due <= ~flush_layer;
            done <= flush_layer;
          end
        end
      end

      assign record_valid[side][2] = valid;
      assign emitter_done[side][2] = done;
      assign record_en = issue | issue_flush | rst;

      dbf_clock_gate u_gate (
        .clk     (clk),
        .en      (record_en),
        .test_en (test_mode),
        .gclk    (record_clk)
      );

      always_ff @(posedge record_clk) begin
        record_q <= outgoing;
      end

      assign record[side][2] = record_q;
    end
  end

  // FRAME ACTIVITY
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (frame_start) begin
      active <= 1'b1;
    end else if ((emitter_done[0] == 3'b111) & (emitter_done[1] == 3'b111) & (record_valid[0] == 3'b000) & (record_valid[1] == 3'b000)) begin
      active <= 1'b0;
    end
  end

  assign idle = ~active;

endmodule
