// Frame alignment, parameter decode and sample beat tags.
module dbf_seq (
  input  logic              clk,
  input  logic              rst,
  input  logic              axi_rst,
  input  logic              test_mode,

  // PARAMETER HEAD
  input  logic              prm_head_valid,
  input  logic [127:0]      prm_head_data,
  output logic              prm_head_pop,

  // SAMPLE HEAD
  input  logic              smp_head_valid,
  input  logic              smp_head_sof,
  input  logic [7:0]        smp_head_frame,
  input  logic              smp_take,
  output logic              smp_open,
  output logic              smp_layer,
  output logic [2:0]        smp_beat,
  output logic              smp_drop,

  // REGISTER SLAVE
  input  logic              reg_commit,
  input  logic [9:0]        reg_base_offset,
  input  logic [9:0]        reg_enh_offset,
  input  logic [3:0][9:0]   reg_class_offset,
  output logic              evt_commit_done,
  output logic              evt_frame_start,

  // FRAME
  input  logic              bs_idle,
  output logic              frame_start,
  output logic [7:0]        frame_number,
  output logic [7:0]        frame_last_x,
  output logic [7:0]        frame_last_y,
  output logic [4:0]        slice_alpha_offset,
  output logic [4:0]        slice_beta_offset,
  output logic [4:0]        chroma_qp_offset,
  output logic [9:0]        base_offset,
  output logic [9:0]        enh_offset,
  output logic [3:0][9:0]   class_offset,

  // REGIONS
  output logic              region_valid,
  output logic              region_layer,
  output logic [1:0]        region_class,
  output logic [7:0]        region_x0,
  output logic [7:0]        region_y0,
  output logic [7:0]        region_x1,
  output logic [7:0]        region_y1,
  output logic              region_done,

  // DESCRIPTORS
  output logic              desc_valid,
  output logic [486:0]      desc_data,
  input  logic              desc_take
);

  localparam logic [1:0] BEAT_HEADER = 2'd0;
  localparam logic [1:0] BEAT_REGION = 2'd1;
  localparam logic [1:0] BEAT_DESC_FIRST = 2'd2;
  localparam logic [1:0] BEAT_DESC_NEXT = 2'd3;

  typedef enum logic [1:0] {
    PRM_CLOSED,
    PRM_REGION,
    PRM_DESC,
    PRM_ABORT
  } prm_state_t;

  prm_state_t  prm_state;
  logic [1:0]  prm_type;
  logic        prm_header;
  logic [7:0]  header_frame;
  logic [4:0]  header_regions;
  logic        prm_at_start;
  logic        smp_at_start;
  logic        both_at_start;
  logic [7:0]  frame_gap;
  logic        heads_held;
  logic        gap_zero;
  logic        gap_negative;
  logic        prm_behind;
  logic        smp_behind;
  logic        start;

  logic        smp_open_q;
  logic        smp_layer_q;
  logic [2:0]  smp_beat_q;
  logic [7:0]  smp_x;
  logic [7:0]  smp_y;
  logic        smp_last;

  logic [4:0]  region_count;
  logic [4:0]  region_total;
  logic        region_take;
  logic        region_last;
  logic        region_wrong;

  logic [1:0]  desc_beat;
  logic        desc_layer;
  logic [7:0]  desc_x;
  logic [7:0]  desc_y;
  logic        desc_last;
  logic [1:0]  desc_expected;
  logic        desc_match;
  logic        desc_wrong;
  logic        desc_capture;
  logic        desc_done;
  logic        desc_full;
  logic [3:0]  capture_en;
  logic [3:0]  capture_clk;
  logic [125:0] assembly [4];
  logic [108:0] desc_head;

  logic        both_rst;
  logic [1:0]  frame_start_hold;
  logic [1:0]  commit_hold;

  // HEAD DECODE
  assign prm_type = prm_head_data[1:0];
  assign prm_header = prm_type == BEAT_HEADER;
  assign header_frame = prm_head_data[9:2];
  assign header_regions = {1'b0, prm_head_data[44:41]} + {1'b0, prm_head_data[48:45]};

  // FRAME START AND ALIGNMENT
  // The frame numbers are compared one cycle after both heads reach a frame
  // start. Heads that were not popped are still the same beats, so the
  // decision comes from registers and the subtraction stays off the pop
  // paths. A gap of exactly 128 puts neither input behind, so the samples
  // give way there to avoid a deadlock between the two inputs.
  assign prm_at_start = (prm_state == PRM_CLOSED) & prm_head_valid & prm_header;
  assign smp_at_start = ~smp_open_q & smp_head_valid & smp_head_sof;
  assign both_at_start = prm_at_start & smp_at_start;
  assign prm_behind = heads_held & ~gap_zero & ~gap_negative;
  assign smp_behind = heads_held & gap_negative;
  assign start = heads_held & gap_zero & bs_idle;
  assign frame_gap = smp_head_frame - header_frame;

  always_ff @(posedge clk) begin
    gap_zero <= frame_gap == 8'd0;
    gap_negative <= frame_gap[7];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      heads_held <= 1'b0;
    end else begin
      heads_held <= both_at_start & ~prm_head_pop & ~smp_drop;
    end
  end

  // FRAME HEADER
  always_ff @(posedge clk) begin
    if (start) begin
      frame_number <= header_frame;
      frame_last_x <= prm_head_data[17:10] - 8'd1;
      frame_last_y <= prm_head_data[25:18] - 8'd1;
      slice_alpha_offset <= prm_head_data[30:26];
      slice_beta_offset <= prm_head_data[35:31];
      chroma_qp_offset <= prm_head_data[40:36];
      region_total <= header_regions;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= start;
    end
  end

  // SHADOW OFFSET SET
  // The set survives a core reset alone, so it clears only under both
  // resets. Their coincidence is registered first, since the register
  // slave's reset arrives late from the other clock's tree.
  always_ff @(posedge clk) begin
    both_rst <= rst & axi_rst;
  end

  always_ff @(posedge clk) begin
    if (both_rst) begin
      base_offset <= '0;
      enh_offset <= '0;
      class_offset <= '0;
    end else if (start & reg_commit) begin
      base_offset <= reg_base_offset;
      enh_offset <= reg_enh_offset;
      class_offset <= reg_class_offset;
    end
  end

  // REGISTER EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start_hold <= 2'b00;
      commit_hold <= 2'b00;
    end else begin
      frame_start_hold <= start ? 2'b11 : {1'b0, frame_start_hold[1]};
      commit_hold <= (start & reg_commit) ? 2'b11 : {1'b0, commit_hold[1]};
    end
  end

  assign evt_frame_start = frame_start_hold[0];
  assign evt_commit_done = commit_hold[0];

  // REGION BEATS
  assign region_take = (prm_state == PRM_REGION) & prm_head_valid & (prm_type == BEAT_REGION);
  assign region_wrong = (prm_state == PRM_REGION) & prm_head_valid & (prm_type != BEAT_REGION);
  assign region_last = region_count == region_total - 5'd1;

  assign region_valid = region_take;
  assign region_layer = prm_head_data[2];
  assign region_class = prm_head_data[4:3];
  assign region_x0 = prm_head_data[12:5];
  assign region_y0 = prm_head_data[20:13];
  assign region_x1 = prm_head_data[28:21];
  assign region_y1 = prm_head_data[36:29];

  always_ff @(posedge clk) begin
    if (rst) begin
      region_done <= 1'b0;
    end else begin
      region_done <= (start & (header_regions == 5'd0)) | (region_take & region_last) | region_wrong;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      region_count <= '0;
    end else if (region_take) begin
      region_count <= region_count + 5'd1;
    end
  end

  // DESCRIPTOR BEATS
  // All four beats are registered, so the strength unit sees a descriptor
  // from flops only, and the next descriptor waits until this one is taken.
  assign desc_expected = (desc_beat == 2'd0) ? BEAT_DESC_FIRST : BEAT_DESC_NEXT;
  assign desc_match = (prm_state == PRM_DESC) & ~desc_full & prm_head_valid & (prm_type == desc_expected);
  assign desc_wrong = (prm_state == PRM_DESC) & ~desc_full & prm_head_valid & (prm_type != desc_expected);
  assign desc_capture = desc_match;
  assign desc_last = desc_layer & (desc_x == frame_last_x) & (desc_y == frame_last_y);
  assign desc_done = desc_take & desc_last;

  assign desc_valid = desc_full | (prm_state == PRM_ABORT);

  always_ff @(posedge clk) begin
    if (rst | start) begin
      desc_full <= 1'b0;
    end else if (desc_capture & (desc_beat == 2'd3)) begin
      desc_full <= 1'b1;
    end else if (desc_take) begin
      desc_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      desc_beat <= 2'd0;
    end else if (desc_capture) begin
      desc_beat <= desc_beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      desc_layer <= 1'b0;
      desc_x <= '0;
      desc_y <= '0;
    end else if (desc_take) begin
      desc_layer <= ~desc_layer;
      if (desc_layer) begin
        if (desc_x == frame_last_x) begin
          desc_x <= '0;
          desc_y <= desc_y + 8'd1;
        end else begin
          desc_x <= desc_x + 8'd1;
        end
      end
    end
  end

  // DESCRIPTOR ASSEMBLY
  // Bits above the QP in the last beat are zero and are not kept.
  for (genvar b = 0; b < 4; b++) begin : g_assembly
    localparam int WIDTH = (b == 3) ? 109 : 126;

    logic [WIDTH-1:0] beat;

    assign capture_en[b] = (desc_capture & (desc_beat == 2'(b))) | rst;

    dbf_clock_gate u_gate (
      .clk     (clk),
      .en      (capture_en[b]),
      .test_en (test_mode),
      .gclk    (capture_clk[b])
    );

    always_ff @(posedge capture_clk[b]) begin
      beat <= prm_head_data[WIDTH+1:2];
    end

    assign assembly[b] = 126'(beat);
  end

  // An abandoned parameter frame still feeds the strength unit, so the
  // samples drain, with intra set and QP 0 to make every strength defined.
  always_comb begin
    desc_head = assembly[3][108:0];
    if (prm_state == PRM_ABORT) begin
      desc_head[108:102] = 7'b0000001;
    end
  end

  assign desc_data = {desc_head, assembly[2], assembly[1], assembly[0]};

  // PARAMETER STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      prm_state <= PRM_CLOSED;
    end else begin
      case (prm_state)
        PRM_CLOSED: begin
          if (start) begin
            prm_state <= (header_regions == 5'd0) ? PRM_DESC : PRM_REGION;
          end
        end
        PRM_REGION: begin
          if (region_wrong) begin
            prm_state <= PRM_ABORT;
          end else if (region_take & region_last) begin
            prm_state <= PRM_DESC;
          end
        end
        PRM_DESC: begin
          if (desc_wrong) begin
            prm_state <= PRM_ABORT;
          end else if (desc_done) begin
            prm_state <= PRM_CLOSED;
          end
        end
        default: begin
          if (desc_done) begin
            prm_state <= PRM_CLOSED;
          end
        end
      endcase
    end
  end

  // PARAMETER POP
  always_comb begin
    case (prm_state)
      PRM_CLOSED: prm_head_pop = prm_head_valid & (~prm_header | start | prm_behind);
      PRM_REGION: prm_head_pop = prm_head_valid;
      PRM_DESC:   prm_head_pop = desc_wrong | desc_capture;
      default:    prm_head_pop = prm_head_valid & ~prm_header;
    endcase
  end

  // SAMPLE TAGS
  assign smp_last = smp_layer_q & (smp_beat_q == 3'd5) & (smp_x == frame_last_x) & (smp_y == frame_last_y);

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_open_q <= 1'b0;
    end else if (start) begin
      smp_open_q <= 1'b1;
    end else if (smp_take & smp_last) begin
      smp_open_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      smp_beat_q <= 3'd0;
      smp_layer_q <= 1'b0;
      smp_x <= '0;
      smp_y <= '0;
    end else if (smp_take) begin
      if (smp_beat_q == 3'd5) begin
        smp_beat_q <= 3'd0;
        smp_layer_q <= ~smp_layer_q;
        if (smp_layer_q) begin
          if (smp_x == frame_last_x) begin
            smp_x <= '0;
            smp_y <= smp_y + 8'd1;
          end else begin
            smp_x <= smp_x + 8'd1;
          end
        end
      end else begin
        smp_beat_q <= smp_beat_q + 3'd1;
      end
    end
  end

  assign smp_open = smp_open_q;
  assign smp_layer = smp_layer_q;
  assign smp_beat = smp_beat_q;
  assign smp_drop = ~smp_open_q & smp_head_valid & (~smp_head_sof | smp_behind);

endmodule
