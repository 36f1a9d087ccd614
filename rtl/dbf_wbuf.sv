// Working buffer: vertical windows, transposer and horizontal windows of the four streams.
module dbf_wbuf
  import dbf_pkg::*;
#(
  parameter int LANES = LANES_DEFAULT
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,

  // SAMPLE BEATS
  input  logic                   smp_head_valid,
  input  logic [511:0]           smp_head_data,
  input  logic                   smp_open,
  input  logic                   smp_layer,
  input  logic [2:0]             smp_beat,
  output logic                   smp_take,

  // EDGE RECORDS
  input  dbf_edge_t              vrec_data [3],
  input  logic [2:0]             vrec_valid,
  output logic [2:0]             vrec_ready,
  input  dbf_edge_t              hrec_data [3],
  input  logic [2:0]             hrec_valid,
  output logic [2:0]             hrec_ready,

  // VERTICAL ENGINE
  output logic                          vrd_valid,
  output logic [LANES/4-1:0]            vrd_chroma,
  output logic [LANES/4-1:0][1:0]       vrd_pass,
  output logic [LANES/4-1:0][3:0][2:0]  vrd_bs,
  output logic [LANES/4-1:0][3:0][4:0]  vrd_tc0,
  output logic [LANES/4-1:0][7:0]       vrd_alpha,
  output logic [LANES/4-1:0][4:0]       vrd_beta,
  output logic [32*LANES-1:0]    vrd_p,
  output logic [32*LANES-1:0]    vrd_q,
  input  logic [32*LANES-1:0]    vres_p,
  input  logic [32*LANES-1:0]    vres_q,

  // HORIZONTAL ENGINE
  output logic                          hrd_valid,
  output logic [LANES/4-1:0]            hrd_chroma,
  output logic [LANES/4-1:0][1:0]       hrd_pass,
  output logic [LANES/4-1:0][3:0][2:0]  hrd_bs,
  output logic [LANES/4-1:0][3:0][4:0]  hrd_tc0,
  output logic [LANES/4-1:0][7:0]       hrd_alpha,
  output logic [LANES/4-1:0][4:0]       hrd_beta,
  output logic [32*LANES-1:0]    hrd_p,
  output logic [32*LANES-1:0]    hrd_q,
  input  logic [32*LANES-1:0]    hres_p,
  input  logic [32*LANES-1:0]    hres_q,

  // FILTERED STRIPS TO THE OUTPUT PORT
  output logic                   hout_valid,
  output logic                   hout_layer,
  output logic                   hout_chroma,
  output logic [1:0]             hout_k,
  output logic                   hout_last,
  output logic                   hout_bottom,
  output logic [7:0]             hout_mbx,
  output logic [7:0]             hout_mby,
  output logic [7:0]             hout_frame,
  output logic [511:0]           hout_p,
  output logic [511:0]           hout_q,
  input  logic                   hout_room,
  output logic                   hcoming_valid,
  output logic                   hcoming_chroma,
  output logic [1:0]             hcoming_k,
  output logic                   hcoming_last,
  output logic                   hcoming_bottom,

  // ABOVE-ROW STORE
  output logic                   arow_rd_en,
  output logic                   arow_rd_layer,
  output logic                   arow_rd_chroma,
  output logic [7:0]             arow_rd_addr,
  input  logic [511:0]           arow_rd_data,
  output logic                   arow_wr_en,
  output logic                   arow_wr_layer,
  output logic                   arow_wr_chroma,
  output logic [7:0]             arow_wr_addr,
  output logic [511:0]           arow_wr_data
);
  localparam int PASSES = 16 / LANES;
  localparam int GROUP = 32 * LANES;
  localparam int LANE_GROUPS = LANES / 4;

  // At 4 lanes the horizontal engine filters the corner segments, and a
  // horizontal edge takes three passes while its segment 3 columns travel
  // beside the engine. With more lanes the vertical engine filters them.
  localparam bit H_CORNERS = (LANES == 4);
  localparam bit V_CORNERS = !H_CORNERS;

  // Streams: 0 base luma, 1 enhancement luma, 2 base chroma, 3 enhancement
  // chroma. Slots 0, 1 and 2 serve base luma, enhancement luma and chroma.

  // SLOT COUNTER
  logic [1:0] slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 2'd0;
    end else if (slot == 2'd2) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // NEXT SLOT RECORDS
  // The head records of the coming slot are registered a cycle ahead, with
  // one-hot read selects, so that the wide selects start from flops. A head
  // only changes when its own slot takes it, so the copy is never stale, and
  // the live valid is still required in case a source withdraws a record.
  logic [1:0] slot_next;
  logic [1:0] slot_after;
  dbf_edge_t  vrec;
  dbf_edge_t  hrec;
  logic       vrec_present;
  logic       hrec_present;

  assign slot_next = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  assign slot_after = (slot == 2'd0) ? 2'd2 : slot - 2'd1;

  // Slot 3 never occurs; it repeats slot 2 so that every index is in range.
  dbf_edge_t  vrec_slot [4];
  dbf_edge_t  hrec_slot [4];
  logic [3:0] vrec_valid_slot;
  logic [3:0] hrec_valid_slot;

  assign vrec_slot[0] = vrec_data[0];
  assign vrec_slot[1] = vrec_data[1];
  assign vrec_slot[2] = vrec_data[2];
  assign vrec_slot[3] = vrec_data[2];
  assign hrec_slot[0] = hrec_data[0];
  assign hrec_slot[1] = hrec_data[1];
  assign hrec_slot[2] = hrec_data[2];
  assign hrec_slot[3] = hrec_data[2];
  assign vrec_valid_slot = {vrec_valid[2], vrec_valid};
  assign hrec_valid_slot = {hrec_valid[2], hrec_valid};

  always_ff @(posedge clk) begin
    vrec <= vrec_slot[slot_next];
    hrec <= hrec_slot[slot_next];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vrec_present <= 1'b0;
      hrec_present <= 1'b0;
    end else begin
      vrec_present <= vrec_valid_slot[slot_next];
      hrec_present <= hrec_valid_slot[slot_next];
    end
  end

  // LANE GROUP RECORDS
  // The record fields that the engine pins take, one copy per group.
  typedef struct packed {
    logic            chroma;
    logic [1:0]      pass;
    logic [3:0][2:0] bs;
    logic [3:0][4:0] tc0;
    logic [7:0]      alpha;
    logic [4:0]      beta;
  } pin_record_t;

  pin_record_t vrec_copy [LANE_GROUPS];
  pin_record_t hrec_copy [LANE_GROUPS];

  // LANE GROUP SLOTS
  // With more than four lanes, every group of four lanes counts the slots
  // itself, and its selects and record registers decode its own count.
  logic [1:0] group_slot [LANE_GROUPS];
  logic [1:0] group_slot_next [LANE_GROUPS];
  logic [1:0] group_slot_after [LANE_GROUPS];

  if (LANE_GROUPS == 1) begin : g_one_slot
    assign group_slot[0]       = slot;
    assign group_slot_next[0]  = slot_next;
    assign group_slot_after[0] = slot_after;
  end else begin : g_group_slot
    for (genvar g = 0; g < LANE_GROUPS; g++) begin : g_group
      always_ff @(posedge clk) begin
        if (rst) begin
          group_slot[g] <= 2'd0;
        end else if (group_slot[g] == 2'd2) begin
          group_slot[g] <= 2'd0;
        end else begin
          group_slot[g] <= group_slot[g] + 2'd1;
        end
      end

      assign group_slot_next[g]  = (group_slot[g] == 2'd2) ? 2'd0 : group_slot[g] + 2'd1;
      assign group_slot_after[g] = (group_slot[g] == 2'd0) ? 2'd2 : group_slot[g] - 2'd1;
    end

    always_ff @(posedge clk) begin
      if (!rst) begin
        for (int g = 0; g < LANE_GROUPS; g++) begin
          assert (group_slot[g] == slot);
        end
      end
    end
  end

  // SAMPLE INPUT SLOTS
  logic [511:0] luma_in [2][4];
  logic [511:0] chroma_in [2][2];          // plane 0 Cb, 1 Cr
  logic [3:0]   luma_in_valid [2];
  logic [1:0]   chroma_in_valid [2];
  logic         beat_room;

  always_comb begin
    if (smp_beat[2] == 1'b0) begin
      beat_room = ~luma_in_valid[smp_layer][smp_beat[1:0]];
    end else if (smp_beat[1] == 1'b0) begin
      beat_room = ~chroma_in_valid[smp_layer][smp_beat[0]];
    end else begin
      beat_room = 1'b0;
    end
  end

  assign smp_take = smp_open & smp_head_valid & beat_room;

  for (genvar layer = 0; layer < 2; layer++) begin : g_in_layer
    for (genvar k = 0; k < 4; k++) begin : g_luma
      logic gclk;
      logic load;

      assign load = smp_take & (smp_layer == 1'(layer)) & (smp_beat == 3'(k));

      dbf_clock_gate u_gate (
        .clk     (clk),
        .en      (load | rst),
        .test_en (test_mode),
        .gclk    (gclk)
      );

      logic [511:0] strip;

      always_ff @(posedge gclk) begin
        strip <= smp_head_data;
      end

      assign luma_in[layer][k] = strip;
    end

    for (genvar plane = 0; plane < 2; plane++) begin : g_chroma
      logic gclk;
      logic load;

      assign load = smp_take & (smp_layer == 1'(layer)) & (smp_beat == 3'(4 + plane));

      dbf_clock_gate u_gate (
        .clk     (clk),
        .en      (load | rst),
        .test_en (test_mode),
        .gclk    (gclk)
      );

      logic [511:0] beat;

      always_ff @(posedge gclk) begin
        beat <= smp_head_data;
      end

      assign chroma_in[layer][plane] = beat;
    end
  end

  // Chroma strip k holds Cb rows on lanes 0 to 7 and Cr rows on lanes 8 to 15.
  logic [511:0] chroma_strip [2][2];

  for (genvar layer = 0; layer < 2; layer++) begin : g_cstrip_layer
    for (genvar k = 0; k < 2; k++) begin : g_cstrip
      for (genvar lane = 0; lane < 16; lane++) begin : g_lane
        for (genvar c = 0; c < 4; c++) begin : g_column
          assign chroma_strip[layer][k][8*(4*lane+c) +: 8] =
            chroma_in[layer][lane / 8][8*(8*(lane % 8) + 4*k + c) +: 8];
        end
      end
    end
  end

  // VERTICAL ISSUE
  logic [1:0] vstream;
  logic       vchroma;
  logic       vlayer;
  logic       vcorner;
  logic       corner_above_ok;
  logic [3:0] above_fresh;
  logic [1:0] vpass [3];
  logic [1:0] vpass_slot [4];
  logic       vpass_last;
  logic       vq_present;
  logic [1:0] vcol_slot;
  logic       vcol_free;
  logic       vissue;
  logic [1:0] vnext_stream;
  logic [1:0] vnext_col_slot;
  logic [4:0] vnext_unit;
  logic       vfree_early;
  logic       vfree_same;
  logic [4:0] hunit [4];
  logic [1:0] hpending [4];               // macroblocks whose columns 0 to 11 wait for the horizontal engine
  logic [2:0] corners_done [4];
  logic [2:0] last_passes [4];
  logic       corner_clear;
  logic [3:0] hrow_valid;
  logic [3:0] fill_place;
  logic [3:0] collected;
  logic [3:0] own_collected;
  logic [3:0] collecting;
  logic       hissue;
  logic       hcorner;
  logic [1:0] hstream;

  assign vchroma = (slot == 2'd2);
  assign vlayer = vchroma ? vrec.layer : slot[0];
  assign vstream = {vchroma, vlayer};
  assign vpass_slot[0] = vpass[0];
  assign vpass_slot[1] = vpass[1];
  assign vpass_slot[2] = vpass[2];
  assign vpass_slot[3] = vpass[2];
  assign vcorner = V_CORNERS ? vrec.corner : 1'b0;
  assign vpass_last = (vpass_slot[slot] == 2'(PASSES - 1)) | vcorner;

  always_comb begin
    if (vrec.flush | vcorner) begin
      vq_present = 1'b1;
    end else if (vchroma) begin
      vq_present = &chroma_in_valid[vlayer];
    end else begin
      vq_present = luma_in_valid[vlayer][vrec.k];
    end
  end

  // The leaving P strip goes to the column of its strip in the shared
  // buffer, and a flush or a left edge sends the last strip of the previous
  // macroblock.
  always_comb begin
    if (vrec.flush | (vrec.k == 2'd0)) begin
      vcol_slot = vchroma ? 2'd1 : 2'd3;
    end else begin
      vcol_slot = vrec.k - 2'd1;
    end
  end

  // A column group is written over only after the horizontal engine has read
  // the row group that shares its tiles. In the steady state both issue in
  // the same cycle, so that exact horizontal issue also frees it. The check
  // is prepared a cycle ahead, with its own copy of the next slot, and folds
  // in a macroblock completing in between.
  logic [1:0] check_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_slot <= 2'd1;
    end else if (check_slot == 2'd2) begin
      check_slot <= 2'd0;
    end else begin
      check_slot <= check_slot + 2'd1;
    end
  end

  assign vnext_stream = (check_slot == 2'd2) ? {1'b1, vrec_data[2].layer} : {1'b0, check_slot[0]};

  always_comb begin
    if (vrec_slot[check_slot].flush | (vrec_slot[check_slot].k == 2'd0)) begin
      vnext_col_slot = (check_slot == 2'd2) ? 2'd1 : 2'd3;
    end else begin
      vnext_col_slot = vrec_slot[check_slot].k - 2'd1;
    end
  end

  assign vnext_unit = 5'(PASSES * vnext_col_slot) + 5'(vpass_slot[check_slot]);

  // With horizontal corner segments up to two macroblocks can wait for the
  // horizontal engine, and the unit count is that of the older one. A
  // column of the next macroblock lands in the rows of the one before it,
  // and the last column of a waiting macroblock in the rows of the
  // macroblock before that.
  logic [2:0] waiting;
  logic       last_column;
  logic       pending_free;

  assign waiting = {1'b0, hpending[vnext_stream]} + {2'b00, own_collected[vnext_stream]};
  assign last_column = vrec_slot[check_slot].flush | (vrec_slot[check_slot].k == 2'd0);
  assign pending_free = last_column ? ((waiting <= 3'd1) | (hunit[vnext_stream] > vnext_unit))
                                    : ((waiting == 3'd0) | ((waiting == 3'd1) & (hunit[vnext_stream] > vnext_unit)));

  always_ff @(posedge clk) begin
    vfree_early <= V_CORNERS ? (vrec_slot[check_slot].first
                                | ~(hrow_valid[vnext_stream] | collected[vnext_stream])
                                | (hunit[vnext_stream] > vnext_unit))
                             : (vrec_slot[check_slot].first | pending_free);
    vfree_same  <= V_CORNERS ? (hunit[vnext_stream] == vnext_unit) : 1'b0;
  end

  assign vcol_free = vfree_early | (hissue & (hstream == vstream) & vfree_same);
  // A corner segment takes no input strip and writes no shared tiles. Its
  // macroblock edge reads the above strip, which must already be this
  // macroblock's when the segment's operands are fetched.
  assign vissue = vrec_present & vrec_valid_slot[slot]
                & (vcorner ? ((vrec.k != 2'd0) | corner_above_ok)
                           : (V_CORNERS ? (vq_present & vcol_free) : (vq_present & vcol_free & corner_clear)));

  // CORNER ORDER
  // With horizontal corner segments, a left edge or flush pass waits for the
  // segments that write the P rows it reads, and each segment waits for the
  // last vertical edge's passes over its rows (see the horizontal issue).
  logic [2:0] corner_need;

  assign corner_need = vchroma ? 3'd2 : ((vpass_slot[slot] == 2'd0) ? 3'd2 : (vpass_slot[slot] == 2'd1) ? 3'd3 : 3'd4);
  assign corner_clear = vrec.first | ~(vrec.flush | (vrec.k == 2'd0)) | (corners_done[vstream] >= corner_need);

  // A record is taken in the cycle after its last pass issues, which keeps
  // the issue decision off the ready output. It leaves before the next copy
  // of its slot's head is made two cycles later.
  always_ff @(posedge clk) begin
    if (rst) begin
      vrec_ready <= 3'b000;
    end else begin
      vrec_ready <= 3'b000;
      vrec_ready[slot] <= vissue & vpass_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vpass[0] <= 2'd0;
      vpass[1] <= 2'd0;
      vpass[2] <= 2'd0;
    end else if (vissue) begin
      vpass[slot] <= vpass_last ? 2'd0 : vpass_slot[slot] + 2'd1;
    end
  end

  // FILL PLACEMENT
  // Macroblocks alternate between column and row placement in the shared
  // buffer. The placement flips when the last column group of a macroblock
  // issues, and the write carries the placement it issued with.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_place <= 4'd0;
    end else if (vissue & ~vrec.first & ~vcorner & vpass_last & (vcol_slot == (vchroma ? 2'd1 : 2'd3))) begin
      fill_place[vstream] <= ~fill_place[vstream];
    end
  end

  // Input slots empty once the last pass of their edge has read them.
  always_ff @(posedge clk) begin
    if (rst) begin
      luma_in_valid[0]   <= 4'd0;
      luma_in_valid[1]   <= 4'd0;
      chroma_in_valid[0] <= 2'd0;
      chroma_in_valid[1] <= 2'd0;
    end else begin
      if (smp_take & ~smp_beat[2]) begin
        luma_in_valid[smp_layer][smp_beat[1:0]] <= 1'b1;
      end
      if (smp_take & smp_beat[2]) begin
        chroma_in_valid[smp_layer][smp_beat[0]] <= 1'b1;
      end
      if (vissue & vpass_last & ~vrec.flush & ~vcorner & ~vchroma) begin
        luma_in_valid[vlayer][vrec.k] <= 1'b0;
      end
      if (vissue & vpass_last & ~vrec.flush & ~vcorner & vchroma & vrec.k[0]) begin
        chroma_in_valid[vlayer] <= 2'd0;
      end
    end
  end

  // VERTICAL READ SELECT
  // The Q strip of the coming slot is fetched into a register a cycle ahead,
  // so that the lanes' decisions start from flops. Its source kind and pass
  // are known two cycles ahead and narrow the sources to one candidate per
  // strip (chroma: layer and strip). The record picks among these a cycle
  // ahead, and a beat that lands in the picked strip in that same cycle is
  // taken straight from the sample head. The P strip keeps one-hot selects
  // per lane, decoded a cycle ahead with the pass folded in.
  logic [511:0]           p_strip [4];
  logic [511:0]           vq_source [3][4];     // luma base, luma enhancement, chroma; by strip
  logic [1:0]             vq_slot_after [LANE_GROUPS];
  logic [1:0]             vq_pass_after [LANE_GROUPS];
  logic [3*PASSES-1:0]    vq_kind_next [LANE_GROUPS];
  logic [PASSES-1:0]      vq_group_next [LANE_GROUPS];
  logic [3*PASSES-1:0]    vq_kind_pick [LANES][2];
  logic [PASSES-1:0]      vq_group [LANES];
  logic [3:0]             vq_strip [LANE_GROUPS];
  logic                   vq_luma_hit [LANE_GROUPS];
  logic [1:0]             vq_chroma_hit [LANE_GROUPS];
  logic [32*LANES-1:0]    vq_fetch;
  logic [3:0]             vp_next [LANE_GROUPS];
  logic [4*PASSES-1:0]    vp_pick [LANES];
  logic                   corner_next;          // the coming slot's record is a corner segment
  logic [1:0]             corner_k_next;
  logic [1:0]             corner_stream_next;
  logic [127:0]           corner_p_next;
  logic [127:0]           corner_q_next;
  logic [127:0]           corner_p;
  logic [LANES-1:0]       corner_use;

  for (genvar k = 0; k < 4; k++) begin : g_vsource
    assign vq_source[0][k] = luma_in[0][k];
    assign vq_source[1][k] = luma_in[1][k];
  end
  for (genvar layer = 0; layer < 2; layer++) begin : g_vsource_chroma
    for (genvar k = 0; k < 2; k++) begin : g_k
      assign vq_source[2][2*layer + k] = chroma_strip[layer][k];
    end
  end

  // Every group of four lanes decodes its own slot count.
  for (genvar group = 0; group < LANE_GROUPS; group++) begin : g_vdecode
    // Slot and pass two cycles on. A reset restarts the slots at 0 and the
    // passes at 0, as the slot counter and pass registers do.
    assign vq_slot_after[group] = rst ? 2'd1 : group_slot_after[group];
    assign vq_pass_after[group] = rst ? 2'd0 : vpass_slot[vq_slot_after[group]];

    always_comb begin
      for (int g = 0; g < PASSES; g++) begin
        vq_group_next[group][g]            = (vq_pass_after[group] == 2'(g));
        vq_kind_next[group][g]             = (vq_slot_after[group] == 2'd0) & vq_group_next[group][g];
        vq_kind_next[group][PASSES + g]    = (vq_slot_after[group] == 2'd1) & vq_group_next[group][g];
        vq_kind_next[group][2*PASSES + g]  = (vq_slot_after[group] == 2'd2) & vq_group_next[group][g];
      end
    end

    // Strip pick and head bypass, a cycle ahead
    always_comb begin
      vq_strip[group] = 4'd0;
      if (group_slot_next[group] == 2'd2) begin
        vq_strip[group][{vrec_data[2].layer, vrec_data[2].k[0]}] = 1'b1;
      end else begin
        vq_strip[group][vrec_slot[group_slot_next[group]].k] = 1'b1;
      end
    end

    // A beat is taken into the picked strip exactly when that strip is empty
    // and the head matches it. The room is looked up from the record, not
    // from the head, to keep the bypass short. A reset loads every input slot
    // from the head, as the clock gates do.
    assign vq_luma_hit[group] = (group_slot_next[group] != 2'd2)
                              & (rst | (smp_open & smp_head_valid & ~smp_beat[2]
                                        & (smp_layer == group_slot_next[group][0])
                                        & (smp_beat[1:0] == vrec_slot[group_slot_next[group]].k)
                                        & ~luma_in_valid[group_slot_next[group][0]][vrec_slot[group_slot_next[group]].k]));

    for (genvar plane = 0; plane < 2; plane++) begin : g_vq_hit
      assign vq_chroma_hit[group][plane] = (group_slot_next[group] == 2'd2)
                                         & (rst | (smp_open & smp_head_valid & (smp_beat == 3'(4 + plane))
                                                   & (smp_layer == vrec_data[2].layer)
                                                   & ~chroma_in_valid[vrec_data[2].layer][plane]));
    end

    always_comb begin
      vp_next[group] = 4'd0;
      if (V_CORNERS ? vrec_slot[group_slot_next[group]].corner : 1'b0) begin
        vp_next[group] = 4'd0;
      end else if (group_slot_next[group] == 2'd2) begin
        vp_next[group][2 + vrec_data[2].layer] = 1'b1;
      end else begin
        vp_next[group][{1'b0, group_slot_next[group][0]}] = 1'b1;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_vread
    localparam int LANE_GROUP = lane / 4;

    logic [3:0][31:0] candidate;
    logic [31:0]      head_luma;
    logic [31:0]      head_chroma;
    logic             chroma_hit;
    logic [31:0]      fetched;

    always_ff @(posedge clk) begin
      vq_kind_pick[lane][0] <= vq_kind_next[LANE_GROUP];
      vq_kind_pick[lane][1] <= vq_kind_next[LANE_GROUP];
      vq_group[lane]        <= vq_group_next[LANE_GROUP];
      for (int g = 0; g < PASSES; g++) begin
        vp_pick[lane][4*g +: 4] <= (vpass_slot[group_slot_next[LANE_GROUP]] == 2'(g)) ? vp_next[LANE_GROUP] : 4'd0;
      end
    end

    // Candidates by source kind and pass
    always_comb begin
      for (int j = 0; j < 4; j++) begin
        candidate[j] = '0;
        for (int g = 0; g < PASSES; g++) begin
          for (int kind = 0; kind < 3; kind++) begin
            candidate[j] = candidate[j]
                         | (vq_source[kind][j][32*(LANES*g+lane) +: 32] & {32{vq_kind_pick[lane][j/2][PASSES*kind+g]}});
          end
        end
      end
    end

    // Head bypass by pass
    always_comb begin
      head_luma   = '0;
      head_chroma = '0;
      chroma_hit  = 1'b0;
      for (int g = 0; g < PASSES; g++) begin
        head_luma   = head_luma
                    | (smp_head_data[32*(LANES*g+lane) +: 32] & {32{vq_group[lane][g]}});
        head_chroma = head_chroma
                    | (smp_head_data[8*(8*((LANES*g+lane)%8)+4*vrec_data[2].k[0]) +: 32] & {32{vq_group[lane][g]}});
        chroma_hit  = chroma_hit | (vq_chroma_hit[LANE_GROUP][(LANES*g+lane)/8] & vq_group[lane][g]);
      end
    end

    always_comb begin
      if ((lane < 4) && corner_next) begin
        fetched = corner_q_next[32*(lane%4) +: 32];
      end else if (vq_luma_hit[LANE_GROUP]) begin
        fetched = head_luma;
      end else if (chroma_hit) begin
        fetched = head_chroma;
      end else begin
        fetched = '0;
        for (int j = 0; j < 4; j++) begin
          fetched = fetched | (candidate[j] & {32{vq_strip[LANE_GROUP][j]}});
        end
      end
    end

    always_ff @(posedge clk) begin
      vq_fetch[32*lane +: 32] <= fetched;
    end

    // Kept registers are never trimmed, so the vertical corner operand
    // exists only where the vertical engine filters the segments.
    if (V_CORNERS) begin : g_corner_use
      always_ff @(posedge clk) begin
        corner_use[lane] <= (lane < 4) && corner_next;
      end
    end else begin : g_no_corner_use
      assign corner_use[lane] = 1'b0;
    end

    always_comb begin
      vrd_p[32*lane +: 32] = corner_p[32*(lane%4) +: 32] & {32{corner_use[lane]}};
      for (int g = 0; g < PASSES; g++) begin
        for (int stream = 0; stream < 4; stream++) begin
          vrd_p[32*lane +: 32] = vrd_p[32*lane +: 32]
                               | (p_strip[stream][32*(LANES*g+lane) +: 32] & {32{vp_pick[lane][4*g+stream]}});
        end
      end
    end
  end

  assign vrd_q = vq_fetch;

  assign vrd_valid  = vissue;

  if (LANE_GROUPS == 1) begin : g_vrecord_one
    assign vrd_chroma[0] = vchroma;
    assign vrd_pass[0]   = vpass_slot[slot];
    assign vrd_bs[0]     = vrec.bs;
    assign vrd_tc0[0]    = vrec.tc0;
    assign vrd_alpha[0]  = vrec.alpha;
    assign vrd_beta[0]   = vrec.beta;
  end else begin : g_vrecord_groups
    // Each group's copy is loaded with vrec, from the head of the coming
    // slot, and drives only that group's engine pins.
    for (genvar g = 0; g < LANE_GROUPS; g++) begin : g_group
      always_ff @(posedge clk) begin
        vrec_copy[g].chroma <= (group_slot_next[g] == 2'd2);
        vrec_copy[g].pass   <= vpass_slot[group_slot_next[g]];
        vrec_copy[g].bs     <= vrec_slot[group_slot_next[g]].bs;
        vrec_copy[g].tc0    <= vrec_slot[group_slot_next[g]].tc0;
        vrec_copy[g].alpha  <= vrec_slot[group_slot_next[g]].alpha;
        vrec_copy[g].beta   <= vrec_slot[group_slot_next[g]].beta;
      end

      assign vrd_chroma[g] = vrec_copy[g].chroma;
      assign vrd_pass[g]   = vrec_copy[g].pass;
      assign vrd_bs[g]     = vrec_copy[g].bs;
      assign vrd_tc0[g]    = vrec_copy[g].tc0;
      assign vrd_alpha[g]  = vrec_copy[g].alpha;
      assign vrd_beta[g]   = vrec_copy[g].beta;
    end

    // Every copy must hold the record of the edge that issues.
    always_ff @(posedge clk) begin
      if (!rst && vissue) begin
        for (int g = 0; g < LANE_GROUPS; g++) begin
          assert (vrec_copy[g] == {vchroma, vpass_slot[slot], vrec.bs, vrec.tc0, vrec.alpha, vrec.beta});
        end
      end
    end
  end

  // HORIZONTAL PIPELINE STAGES
  logic       h1_valid;
  logic [1:0] h1_slot;
  logic [1:0] h1_stream;
  logic [1:0] h1_pass;
  logic       h1_last;
  logic       h1_corner;
  logic [1:0] h1_k;
  logic       h1_last_edge;
  logic       h1_top;
  logic       h1_bottom;
  logic [7:0] h1_mbx;
  logic [7:0] h1_mby;
  logic [7:0] h1_frame;
  logic       h2_valid;
  logic [1:0] h2_slot;
  logic [1:0] h2_stream;
  logic [1:0] h2_pass;
  logic       h2_last;
  logic       h2_corner;
  logic [1:0] h2_k;
  logic       h2_last_edge;
  logic       h2_bottom;
  logic [7:0] h2_mbx;
  logic [7:0] h2_mby;
  logic [7:0] h2_frame;

  // VERTICAL PIPELINE
  logic       v1_valid;
  logic       v1_corner;
  logic [1:0] v1_k;
  logic [1:0] v1_stream;
  logic [1:0] v1_pass;
  logic       v1_last;
  logic       v1_write_p;
  logic       v1_push;
  logic [1:0] v1_col_slot;
  logic       v1_place;
  logic       v1_first_pass;
  logic       v1_second_strip;
  logic [7:0] v1_mbx;
  logic       v1_top_row;
  logic       v2_valid;
  logic       v2_corner;
  logic [1:0] v2_k;
  logic [1:0] v2_stream;
  logic [1:0] v2_pass;
  logic       v2_last;
  logic       v2_write_p;
  logic       v2_push;
  logic [1:0] v2_col_slot;
  logic       v2_place;

  always_ff @(posedge clk) begin
    if (rst) begin
      v1_valid <= 1'b0;
      v2_valid <= 1'b0;
    end else begin
      v1_valid <= vissue;
      v2_valid <= v1_valid;
    end
  end

  always_ff @(posedge clk) begin
    v1_corner   <= vcorner;
    v1_k        <= vrec.k;
    v1_stream   <= vstream;
    v1_pass     <= vpass_slot[slot];
    v1_last     <= vpass_last;
    v1_write_p  <= ~vrec.flush & ~vcorner;
    v1_push     <= ~vrec.first & ~vcorner;
    v1_col_slot <= vcol_slot;
    v1_place    <= fill_place[vstream];
    v1_first_pass   <= (vpass_slot[slot] == 2'd0);
    v1_second_strip <= ~vrec.flush & ~vcorner & (vrec.k == 2'd1);
    v1_mbx          <= vrec.mbx;
    v1_top_row      <= (vrec.mby == 8'd0);
    v2_corner   <= v1_corner;
    v2_k        <= v1_k;
    v2_stream   <= v1_stream;
    v2_pass     <= v1_pass;
    v2_last     <= v1_last;
    v2_write_p  <= v1_write_p;
    v2_push     <= v1_push;
    v2_col_slot <= v1_col_slot;
    v2_place    <= v1_place;
  end

  // VERTICAL WRITE SELECT
  // The P strip is held as four quads of four lanes, each with its own gate.
  // An edge loads its Q result into the quads of its pass. A corner segment
  // writes its P and Q results back across the rows it read, keeping the
  // chroma columns that it does not filter. The horizontal engine returns a
  // segment as rows of its four columns, the vertical engine as columns.
  for (genvar stream = 0; stream < 4; stream++) begin : g_vwrite
    localparam bit CHROMA = (stream >= 2);

    for (genvar quad = 0; quad < 4; quad++) begin : g_quad
      localparam int PASS = quad / (LANES / 4);
      localparam int OFFSET = quad % (LANES / 4);
      localparam int ROW_QUAD = CHROMA ? (quad % 2) : quad;

      logic         gclk;
      logic         edge_load;
      logic         corner_p_load;
      logic         corner_q_load;
      logic [127:0] corner_source;
      logic [127:0] data;
      logic [127:0] held;

      assign edge_load = v2_valid & v2_write_p & (v2_stream == 2'(stream)) & (v2_pass == 2'(PASS));

      assign corner_p_load = H_CORNERS ? (h2_valid & h2_corner & (h2_stream == 2'(stream)) & ({1'b0, h2_k} == 3'(ROW_QUAD + 1)))
                                       : (v2_valid & v2_corner & (v2_stream == 2'(stream)) & ({1'b0, v2_k} == 3'(ROW_QUAD + 1)));
      assign corner_q_load = H_CORNERS ? (h2_valid & h2_corner & (h2_stream == 2'(stream)) & (h2_k == 2'(ROW_QUAD)))
                                       : (v2_valid & v2_corner & (v2_stream == 2'(stream)) & (v2_k == 2'(ROW_QUAD)));
      assign corner_source = H_CORNERS ? (corner_p_load ? hres_p[127:0] : hres_q[127:0])
                                       : (corner_p_load ? vres_p[127:0] : vres_q[127:0]);

      if (H_CORNERS) begin : g_horizontal_corner
        always_ff @(posedge clk) begin
          if (!rst) begin
            assert (!(edge_load & (corner_p_load | corner_q_load)));
          end
        end
      end

      always_comb begin
        data = held;
        if (edge_load) begin
          data = vres_q[128*OFFSET +: 128];
        end else begin
          for (int row = 0; row < 4; row++) begin
            for (int c = 0; c < 4; c++) begin
              if (!CHROMA && H_CORNERS) begin
                data[32*row + 8*c +: 8] = corner_source[32*row + 8*c +: 8];
              end else if (!CHROMA) begin
                data[32*row + 8*c +: 8] = corner_source[32*c + 8*row +: 8];
              end else if ((c >= 2) && H_CORNERS) begin
                data[32*row + 8*c +: 8] = corner_source[32*row + 8*(2*(quad/2) + c - 2) +: 8];
              end else if (c >= 2) begin
                data[32*row + 8*c +: 8] = corner_source[32*(2*(quad/2) + c - 2) + 8*row +: 8];
              end
            end
          end
        end
      end

      dbf_clock_gate u_p_gate (
        .clk     (clk),
        .en      (edge_load | corner_p_load | corner_q_load | rst),
        .test_en (test_mode),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        held <= data;
      end

      assign p_strip[stream][128*quad +: 128] = held;
    end
  end

  // SHARED BUFFER
  // Each stream keeps one macroblock's worth of 4x4 tiles (plane, x, y), each
  // held as rows of four samples. In column placement column strip j fills
  // tiles (*, *, j) and row strip k reads tiles (*, k, *); in row placement
  // the two indices swap. The next macroblock takes the other placement, so
  // its column j lands exactly in the tiles of the row k = j just read.
  localparam int TILES_PER_GROUP = LANES / 4;

  logic [127:0] tile [4][2][4][4];

  for (genvar stream = 0; stream < 4; stream++) begin : g_buffer
    localparam int SIDE = (stream < 2) ? 4 : 2;
    localparam int PLANES = (stream < 2) ? 1 : 2;

    for (genvar plane = 0; plane < 2; plane++) begin : g_plane
      for (genvar x = 0; x < 4; x++) begin : g_x
        for (genvar y = 0; y < 4; y++) begin : g_y
          if ((plane < PLANES) && (x < SIDE) && (y < SIDE)) begin : g_tile
            // Vertical strip tile index when written as column y, or as column x.
            localparam int COLUMN_TILE = SIDE * plane + x;
            localparam int ROW_TILE = SIDE * plane + y;
            logic         gclk;
            logic         load;
            logic [127:0] data;
            logic [127:0] held;

            assign load = v2_valid & v2_push & (v2_stream == 2'(stream))
                        & ((~v2_place & (v2_col_slot == 2'(y)) & (v2_pass == 2'(COLUMN_TILE / TILES_PER_GROUP)))
                         | (v2_place & (v2_col_slot == 2'(x)) & (v2_pass == 2'(ROW_TILE / TILES_PER_GROUP))));

            if ((x == y) || (TILES_PER_GROUP == 1)) begin : g_direct
              assign data = vres_p[128*(COLUMN_TILE % TILES_PER_GROUP) +: 128];
            end else begin : g_select
              assign data = v2_place ? vres_p[128*(ROW_TILE % TILES_PER_GROUP) +: 128]
                                     : vres_p[128*(COLUMN_TILE % TILES_PER_GROUP) +: 128];
            end

            dbf_clock_gate u_gate (
              .clk     (clk),
              .en      (load | rst),
              .test_en (test_mode),
              .gclk    (gclk)
            );

            always_ff @(posedge gclk) begin
              held <= data;
            end

            assign tile[stream][plane][x][y] = held;
          end else begin : g_unused
            assign tile[stream][plane][x][y] = '0;
          end
        end
      end
    end
  end

  // Row k of a stream in either placement, as a horizontal strip. Part r of
  // the strip is row r of the tiles, and lane group q is tile column q.
  // With horizontal corner segments a chroma strip is held in engine order:
  // Cb columns 0 to 3, Cr columns 0 to 3, Cb and Cr columns 4 and 5, then
  // the corner columns, Cb and Cr 6 and 7. Segment 3 then fills lane group
  // 3 alone, as in luma, and so does the above-row store.
  localparam int ENGINE_COLUMN [16] = '{0, 1, 2, 3, 8, 9, 10, 11, 4, 5, 12, 13, 6, 7, 14, 15};

  logic [511:0] row_view [4][4][2];

  for (genvar stream = 0; stream < 4; stream++) begin : g_row_view
    localparam int SIDE = (stream < 2) ? 4 : 2;

    for (genvar k = 0; k < 4; k++) begin : g_k
      for (genvar row = 0; row < 4; row++) begin : g_line
        for (genvar q = 0; q < 4; q++) begin : g_quad
          localparam int PLANE = q / SIDE;
          localparam int COLUMN = q % SIDE;

          if ((k < SIDE) && (stream >= 2) && H_CORNERS) begin : g_engine_order
            for (genvar b = 0; b < 4; b++) begin : g_byte
              localparam int SOURCE = ENGINE_COLUMN[4*q + b];

              assign row_view[stream][k][0][8*(16*row+4*q+b) +: 8] = tile[stream][SOURCE/8][k][(SOURCE%8)/4][32*row + 8*(SOURCE%4) +: 8];
              assign row_view[stream][k][1][8*(16*row+4*q+b) +: 8] = tile[stream][SOURCE/8][(SOURCE%8)/4][k][32*row + 8*(SOURCE%4) +: 8];
            end
          end else if (k < SIDE) begin : g_used
            assign row_view[stream][k][0][8*(16*row+4*q) +: 32] = tile[stream][PLANE][k][COLUMN][32*row +: 32];
            assign row_view[stream][k][1][8*(16*row+4*q) +: 32] = tile[stream][PLANE][COLUMN][k][32*row +: 32];
          end else begin : g_unused
            assign row_view[stream][k][0][8*(16*row+4*q) +: 32] = '0;
            assign row_view[stream][k][1][8*(16*row+4*q) +: 32] = '0;
          end
        end
      end
    end
  end

  // BUFFER STATE
  // A macroblock is ready for the horizontal engine once its last column
  // group is written. The horizontal unit count of each stream (row times
  // passes plus pass) tells the vertical side which tiles are free, and
  // wraps to zero as the last row leaves.
  logic [3:0] hrow_release;
  logic [3:0] hunit_step;

  logic [2:0] hunit_add;
  logic [3:0] hplace;
  logic [2:0] last_columns [4];

  for (genvar stream = 0; stream < 4; stream++) begin : g_buffer_state
    localparam logic [1:0] LAST_COLUMN = (stream < 2) ? 2'd3 : 2'd1;
    localparam logic [1:0] OWN_LAST = (stream < 2) ? 2'd2 : 2'd0;
    localparam int UNITS = ((stream < 2) ? 4 : 2) * PASSES;

    assign collected[stream] = v2_valid & v2_push & v2_last
                             & (v2_stream == 2'(stream)) & (v2_col_slot == LAST_COLUMN);
    assign collecting[stream] = v1_valid & v1_push & v1_last
                              & (v1_stream == 2'(stream)) & (v1_col_slot == LAST_COLUMN);

    always_ff @(posedge clk) begin
      if (rst) begin
        hrow_valid[stream] <= 1'b0;
      end else if (collected[stream]) begin
        hrow_valid[stream] <= 1'b1;
      end else if (hrow_release[stream]) begin
        hrow_valid[stream] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        hunit[stream] <= 5'd0;
      end else if (hunit_step[stream]) begin
        hunit[stream] <= H_CORNERS ? (((hunit[stream] + {2'b00, hunit_add}) >= 5'(UNITS)) ? 5'd0 : hunit[stream] + {2'b00, hunit_add})
                                   : ((hunit[stream] == 5'(UNITS - 1)) ? 5'd0 : hunit[stream] + 5'd1);
      end
    end

    if (V_CORNERS) begin : g_whole
      assign own_collected[stream] = 1'b0;
      assign hpending[stream] = 2'd0;
      assign hplace[stream] = 1'b0;
      assign last_columns[stream] = 3'd0;
    end else begin : g_early
      // A macroblock waits for the horizontal engine from its last own
      // column on. Its segment 3 columns arrive with the next macroblock's
      // left edge, and are counted a cycle after their write so that the
      // engine's Q fetch, a cycle ahead of its issue, finds them.
      logic last_written;

      assign own_collected[stream] = v2_valid & v2_push & v2_last
                                   & (v2_stream == 2'(stream)) & (v2_col_slot == OWN_LAST);

      always_ff @(posedge clk) begin
        if (rst) begin
          hpending[stream] <= 2'd0;
          hplace[stream] <= 1'b0;
          last_written <= 1'b0;
          last_columns[stream] <= 3'd0;
        end else begin
          hpending[stream] <= hpending[stream] + {1'b0, own_collected[stream]} - {1'b0, hrow_release[stream]};
          hplace[stream] <= hplace[stream] ^ hrow_release[stream];
          last_written <= v2_valid & v2_push & (v2_stream == 2'(stream)) & (v2_col_slot == LAST_COLUMN);
          last_columns[stream] <= last_columns[stream] + {2'b00, last_written} - (hrow_release[stream] ? 3'd4 : 3'd0);
        end
      end

      always_ff @(posedge clk) begin
        if (!rst) begin
          assert (!(own_collected[stream] & (hpending[stream] == 2'd2)));
        end
      end
    end
  end

  // ABOVE-ROW PREFETCH
  // Each macroblock's column is queued a cycle after its vertical edge 1 and
  // read into the above register once the previous macroblock's edge 0 has
  // used it.
  logic [7:0]   above_mbx [4][2];
  logic         above_top [4][2];
  logic [1:0]   above_count [4];
  logic [3:0]   above_full;
  logic [3:0]   above_pending;
  logic [3:0]   above_push;
  logic [3:0]   above_pop;
  logic [3:0]   above_read;
  logic [3:0]   above_consume;
  logic [3:0]   above_ask;
  logic [2:0]   rd_valid_pipe;
  logic [1:0]   rd_stream_pipe [3];
  logic [511:0] above_luma [2];
  logic [255:0] above_chroma [2];

  for (genvar stream = 0; stream < 4; stream++) begin : g_above_queue
    assign above_push[stream] = v1_valid & v1_first_pass & v1_second_strip & (v1_stream == 2'(stream));
    assign above_ask[stream] = (above_count[stream] != 2'd0) & ~above_full[stream] & ~above_pending[stream];

    always_ff @(posedge clk) begin
      if (rst) begin
        above_count[stream] <= 2'd0;
      end else begin
        above_count[stream] <= above_count[stream] + {1'b0, above_push[stream]} - {1'b0, above_pop[stream]};
      end
    end

    always_ff @(posedge clk) begin
      if (above_pop[stream]) begin
        above_mbx[stream][0] <= above_mbx[stream][1];
        above_top[stream][0] <= above_top[stream][1];
      end
      if (above_push[stream] & (above_count[stream] == {1'b0, above_pop[stream]})) begin
        above_mbx[stream][0] <= v1_mbx;
        above_top[stream][0] <= v1_top_row;
      end
      if (above_push[stream]) begin
        above_mbx[stream][1] <= v1_mbx;
        above_top[stream][1] <= v1_top_row;
      end
    end
  end

  // One read per cycle, lowest stream first. A top macroblock reads nothing.
  always_comb begin
    above_pop  = 4'd0;
    above_read = 4'd0;
    for (int stream = 3; stream >= 0; stream--) begin
      if (above_ask[stream] & above_top[stream][0]) begin
        above_pop[stream] = 1'b1;
      end
    end
    for (int stream = 3; stream >= 0; stream--) begin
      if (above_ask[stream] & ~above_top[stream][0]) begin
        above_read = 4'd0;
        above_read[stream] = 1'b1;
      end
    end
    above_pop = above_pop | above_read;
  end

  always_comb begin
    arow_rd_en     = |above_read;
    arow_rd_layer  = above_read[1] | above_read[3];
    arow_rd_chroma = above_read[2] | above_read[3];
    arow_rd_addr   = 8'd0;
    for (int stream = 0; stream < 4; stream++) begin
      if (above_read[stream]) begin
        arow_rd_addr = above_mbx[stream][0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid_pipe <= 3'd0;
    end else begin
      rd_valid_pipe <= {rd_valid_pipe[1:0], arow_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    rd_stream_pipe[0] <= {arow_rd_chroma, arow_rd_layer};
    rd_stream_pipe[1] <= rd_stream_pipe[0];
    rd_stream_pipe[2] <= rd_stream_pipe[1];
  end

  // CORNER COLUMNS
  // At 16 lanes the corner columns of each above strip (luma columns 12 to
  // 15, chroma columns 6 and 7 of each plane) are held apart from the rest.
  // They are the only columns that the corner segments read and write, so
  // the rest of the above register has no path to or from the vertical
  // engine.
  logic [127:0] corner_above [4];       // corner columns by stream, as the segment reads them

  for (genvar stream = 0; stream < 4; stream++) begin : g_above_state
    logic returned;
    logic corner_load;

    assign returned = rd_valid_pipe[2] & (rd_stream_pipe[2] == 2'(stream));

    // The macroblock edge's corner segment writes its P result, the above
    // rows of its four columns, back into the above register, where the
    // horizontal engine reads them as they are.
    assign corner_load = H_CORNERS ? (h2_valid & h2_corner & (h2_stream == 2'(stream)) & (h2_k == 2'd0))
                                   : (v2_valid & v2_corner & (v2_stream == 2'(stream)) & (v2_k == 2'd0));

    if (LANE_GROUPS == 1) begin : g_corner_in_strip
      assign corner_above[stream] = '0;
    end else begin : g_corner_columns
      logic         columns_gclk;
      logic [127:0] columns_data;
      logic [127:0] columns;

      dbf_clock_gate u_columns_gate (
        .clk     (clk),
        .en      (returned | corner_load | rst),
        .test_en (test_mode),
        .gclk    (columns_gclk)
      );

      // Rows 0 and 1 of a chroma strip are constant zero, as in the rest.
      for (genvar c = 0; c < 4; c++) begin : g_column
        for (genvar row = 0; row < 4; row++) begin : g_row
          if (stream < 2) begin : g_luma_held
            assign columns_data[32*c + 8*row +: 8] = returned ? arow_rd_data[8*(16*row + 12 + c) +: 8]
                                                              : vres_p[32*c + 8*row +: 8];
          end else if (row >= 2) begin : g_chroma_held
            assign columns_data[32*c + 8*row +: 8] = returned ? arow_rd_data[256 + 8*(16*(row - 2) + 8*(c/2) + 6 + c%2) +: 8]
                                                              : vres_p[32*c + 8*row +: 8];
          end else begin : g_chroma_zero
            assign columns_data[32*c + 8*row +: 8] = 8'd0;
          end

          if ((stream < 2) || (row >= 2)) begin : g_flop
            always_ff @(posedge columns_gclk) begin
              columns[32*c + 8*row +: 8] <= columns_data[32*c + 8*row +: 8];
            end
          end else begin : g_constant
            assign columns[32*c + 8*row +: 8] = 8'd0;
          end
        end
      end

      assign corner_above[stream] = columns;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        above_fresh[stream] <= 1'b0;
      end else if (returned | (above_pop[stream] & ~above_read[stream])) begin
        above_fresh[stream] <= 1'b1;
      end else if (H_CORNERS ? (hissue & hcorner & (hrec.k == 2'd0) & (hstream == 2'(stream)))
                             : (vissue & vcorner & (vrec.k == 2'd0) & (vstream == 2'(stream)))) begin
        above_fresh[stream] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(returned & corner_load));
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        above_full[stream]    <= 1'b0;
        above_pending[stream] <= 1'b0;
      end else begin
        if (above_read[stream]) begin
          above_pending[stream] <= 1'b1;
        end else if (returned) begin
          above_pending[stream] <= 1'b0;
        end
        if (returned | (above_pop[stream] & ~above_read[stream])) begin
          above_full[stream] <= 1'b1;
        end else if (above_consume[stream]) begin
          above_full[stream] <= 1'b0;
        end
      end
    end

    logic above_gclk;

    dbf_clock_gate u_above_gate (
      .clk     (clk),
      .en      (returned | ((LANE_GROUPS == 1) & corner_load) | rst),
      .test_en (test_mode),
      .gclk    (above_gclk)
    );

    if (stream < 2) begin : g_luma
      logic [511:0] strip;
      logic [511:0] data;

      always_comb begin
        data = strip;
        if (returned) begin
          data = arow_rd_data;
        end else begin
          for (int row = 0; row < 4; row++) begin
            for (int c = 0; c < 4; c++) begin
              data[8*(16*row + 12 + c) +: 8] = H_CORNERS ? hres_p[32*row + 8*c +: 8] : vres_p[32*c + 8*row +: 8];
            end
          end
        end
      end

      always_ff @(posedge above_gclk) begin
        strip <= data;
      end

      logic [511:0] view;

      always_comb begin
        view = strip;
        if (LANE_GROUPS > 1) begin
          for (int row = 0; row < 4; row++) begin
            for (int c = 0; c < 4; c++) begin
              view[8*(16*row + 12 + c) +: 8] = corner_above[stream][32*c + 8*row +: 8];
            end
          end
        end
      end

      assign above_luma[stream] = view;
    end else begin : g_chroma
      // Only rows 2 and 3 of a chroma above strip are stored; rows 0 and 1 are zero.
      logic [255:0] half;
      logic [255:0] data;

      always_comb begin
        data = half;
        if (returned) begin
          data = arow_rd_data[511:256];
        end else begin
          for (int row = 2; row < 4; row++) begin
            for (int c = 0; c < 4; c++) begin
              if (H_CORNERS) begin
                data[8*(16*(row - 2) + 12 + c) +: 8] = hres_p[32*row + 8*c +: 8];
              end else begin
                data[8*(16*(row - 2) + 8*(c/2) + 6 + c%2) +: 8] = vres_p[32*c + 8*row +: 8];
              end
            end
          end
        end
      end

      always_ff @(posedge above_gclk) begin
        half <= data;
      end

      logic [255:0] view;

      always_comb begin
        view = half;
        if (LANE_GROUPS > 1) begin
          for (int row = 2; row < 4; row++) begin
            for (int c = 0; c < 4; c++) begin
              view[8*(16*(row - 2) + 8*(c/2) + 6 + c%2) +: 8] = corner_above[stream][32*c + 8*row +: 8];
            end
          end
        end
      end

      assign above_chroma[stream-2] = view;
    end
  end

  // HORIZONTAL ISSUE
  logic       hchroma;
  logic       hlayer;
  logic [1:0] hpass [3];
  logic [1:0] hpass_slot [4];
  logic       hpass_last;
  logic       hlast_edge;

  assign hchroma = (slot == 2'd2);
  assign hlayer = hchroma ? hrec.layer : slot[0];
  assign hstream = {hchroma, hlayer};
  assign hcorner = H_CORNERS ? hrec.corner : 1'b0;
  assign hpass_slot[0] = hpass[0];
  assign hpass_slot[1] = hpass[1];
  assign hpass_slot[2] = hpass[2];
  assign hpass_slot[3] = hpass[2];
  assign hpass_last = H_CORNERS ? (hcorner | (hpass_slot[slot] == 2'(PASSES - 2))) : (hpass_slot[slot] == 2'(PASSES - 1));
  assign hlast_edge = hchroma ? (hrec.k == 2'd1) : (hrec.k == 2'd3);

  logic hissue_corners;

  assign hissue = V_CORNERS ? (hrec_present
                               & hrec_valid_slot[slot]
                               & hrow_valid[hstream]
                               & ((hrec.k != 2'd0) | above_full[hstream])
                               & hout_room)
                            : hissue_corners;

  if (V_CORNERS) begin : g_hissue_whole
    assign hissue_corners = 1'b0;
    assign hunit_add = 3'd1;
  end else begin : g_hissue_corners
    // A segment and the last pass of an edge read the rows that the same
    // passes wrote: a segment the last vertical edge's, and an edge's
    // segment 3 columns the next macroblock's left edge's. Luma row group
    // k is pass k; chroma also needs Cr, two passes later.
    logic [2:0] rows_written;

    assign rows_written = {1'b0, hrec.k} + (hchroma ? 3'd3 : 3'd1);

    assign hissue_corners = hrec_present
                  & hrec_valid_slot[slot]
                  & (hcorner ? ((last_passes[hstream] >= rows_written) & ((hrec.k != 2'd0) | corner_above_ok))
                             : ((hpending[hstream] != 2'd0)
                                & ((hrec.k != 2'd0) | above_full[hstream])
                                & hout_room
                                & ((hpass_slot[slot] != 2'd2) | (last_columns[hstream] >= rows_written))));

    // The unit count moves past the tiles that each pass has read. Chroma
    // pass 1 reads Cr columns 0 to 3 ahead of Cb columns 4 to 7, which stay
    // in use until the last pass.
    always_comb begin
      if (hpass_slot[slot] == 2'd2) begin
        hunit_add = hchroma ? 3'd3 : 3'd2;
      end else if (hchroma & (hpass_slot[slot] == 2'd1)) begin
        hunit_add = 3'd0;
      end else begin
        hunit_add = 3'd1;
      end
    end

    for (genvar stream = 0; stream < 4; stream++) begin : g_corner_count
      localparam logic [1:0] LAST_K = (stream < 2) ? 2'd3 : 2'd1;
      logic moved;

      assign moved = vissue & vpass_last & (vrec.flush | (vrec.k == 2'd0)) & (vstream == 2'(stream));

      always_ff @(posedge clk) begin
        if (rst | moved) begin
          corners_done[stream] <= 3'd0;
          last_passes[stream]  <= 3'd0;
        end else begin
          if (hissue & hcorner & (hstream == 2'(stream))) begin
            corners_done[stream] <= corners_done[stream] + 3'd1;
          end
          if (vissue & ~vrec.flush & (vrec.k == LAST_K) & (vstream == 2'(stream))) begin
            last_passes[stream] <= last_passes[stream] + 3'd1;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (!rst) begin
          assert (!(moved & hissue & hcorner & (hstream == 2'(stream))));
        end
      end
    end
  end

  if (V_CORNERS) begin : g_no_corner_count
    for (genvar stream = 0; stream < 4; stream++) begin : g_stream
      assign corners_done[stream] = 3'd0;
      assign last_passes[stream]  = 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hrec_ready <= 3'b000;
    end else begin
      hrec_ready <= 3'b000;
      hrec_ready[slot] <= hissue & hpass_last;
    end
  end

  always_comb begin
    hrow_release  = 4'd0;
    hunit_step    = 4'd0;
    above_consume = 4'd0;
    hrow_release[hstream]  = H_CORNERS ? (hissue & ~hcorner & hpass_last & hlast_edge) : (hissue & hpass_last & hlast_edge);
    hunit_step[hstream]    = H_CORNERS ? (hissue & ~hcorner) : hissue;
    above_consume[hstream] = H_CORNERS ? (hissue & ~hcorner & hpass_last & (hrec.k == 2'd0)) : (hissue & hpass_last & (hrec.k == 2'd0));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hpass[0] <= 2'd0;
      hpass[1] <= 2'd0;
      hpass[2] <= 2'd0;
    end else if (hissue) begin
      hpass[slot] <= hpass_last ? 2'd0 : hpass_slot[slot] + 2'd1;
    end
  end

  // HORIZONTAL Q PREFETCH
  // The Q row of the coming slot is registered a cycle ahead, so that the
  // lane decisions start from flops. Its selects come from the unit count and
  // placement two cycles ahead. The chroma record may still change then, so
  // enhancement chroma has a register of its own, picked at the output.
  logic [1:0]       luma_after [LANE_GROUPS];
  logic [23:0]      first_select [4*LANE_GROUPS];   // stream 0 to 2, row and placement
  logic [3:0]       enh_select [4*LANE_GROUPS];     // enhancement chroma row and placement
  logic [1:0]       first_group;
  logic [1:0]       enh_group;
  logic [1:0]       next_row [4];
  logic [3:0]       next_place;
  logic [1:0]       next_group [4];
  logic [511:0]     first_row;
  logic [511:0]     enh_row;
  logic [GROUP-1:0] first_next;
  logic [GROUP-1:0] enh_next;
  logic [GROUP-1:0] q_first;
  logic [GROUP-1:0] q_enh_chroma;
  logic [31:0]      q_use_enh;
  logic             hcorner_next;     // the coming slot's horizontal record is a corner segment
  logic [1:0]       hcorner_stream_next;
  logic [127:0]     hcorner_p_next;
  logic [127:0]     hcorner_q_next;
  logic [127:0]     hcorner_p;
  logic [LANES-1:0] hcorner_pick;

  for (genvar group = 0; group < LANE_GROUPS; group++) begin : g_luma_after
    assign luma_after[group] = {1'b0, group_slot_after[group][0]};
  end

  for (genvar stream = 0; stream < 4; stream++) begin : g_qnext
    assign next_row[stream]   = 2'(hunit[stream] / PASSES);
    assign next_group[stream] = 2'(hunit[stream] % PASSES);
    assign next_place[stream] = H_CORNERS ? hplace[stream] : ~fill_place[stream];
  end

  // Each row has a copy of the selects for every group of four lanes, and
  // tile column q of a row is read by lane group q mod LANE_GROUPS.
  localparam int SLICES = (LANE_GROUPS == 1) ? 1 : 4;
  localparam int SLICE_BITS = 128 / SLICES;

  for (genvar part = 0; part < 4; part++) begin : g_qselect
    for (genvar group = 0; group < LANE_GROUPS; group++) begin : g_group
      localparam int COPY = LANE_GROUPS * part + group;

      always_ff @(posedge clk) begin
        first_select[COPY] <= 24'd0;
        enh_select[COPY]   <= 4'd0;
        if (group_slot_after[group] == 2'd2) begin
          first_select[COPY][16 + 2*next_row[2] + next_place[2]] <= 1'b1;
          enh_select[COPY][2*next_row[3] + next_place[3]] <= 1'b1;
        end else begin
          first_select[COPY][8*group_slot_after[group][0] + 2*next_row[luma_after[group]] + next_place[luma_after[group]]] <= 1'b1;
        end
      end
    end

    for (genvar q = 0; q < SLICES; q++) begin : g_slice
      localparam int COPY = LANE_GROUPS * part + q % LANE_GROUPS;
      localparam int BASE = 128 * part + SLICE_BITS * q;

      always_comb begin
        first_row[BASE +: SLICE_BITS] = '0;
        enh_row[BASE +: SLICE_BITS] = '0;
        for (int stream = 0; stream < 3; stream++) begin
          for (int k = 0; k < 4; k++) begin
            for (int place = 0; place < 2; place++) begin
              first_row[BASE +: SLICE_BITS] = first_row[BASE +: SLICE_BITS]
                                            | (row_view[stream][k][place][BASE +: SLICE_BITS] & {SLICE_BITS{first_select[COPY][8*stream+2*k+place]}});
            end
          end
        end
        for (int k = 0; k < 2; k++) begin
          for (int place = 0; place < 2; place++) begin
            enh_row[BASE +: SLICE_BITS] = enh_row[BASE +: SLICE_BITS]
                                        | (row_view[3][k][place][BASE +: SLICE_BITS] & {SLICE_BITS{enh_select[COPY][2*k+place]}});
          end
        end
      end
    end
  end

  // With horizontal corner segments the unit count skips the tiles that a
  // pass reads beside the engine, so the group is the slot's pass.
  always_ff @(posedge clk) begin
    if (slot_after == 2'd2) begin
      first_group <= H_CORNERS ? hpass_slot[2] : next_group[2];
    end else begin
      first_group <= H_CORNERS ? hpass_slot[slot_after] : next_group[luma_after[0]];
    end
    enh_group <= H_CORNERS ? hpass_slot[2] : next_group[3];
  end

  // With one pass, a macroblock completed in this cycle is read in the next,
  // so its last column is taken straight from the vertical result. It is
  // always row 0, whose last tile column holds tile row 0 of that column.
  // The choice is registered a cycle ahead from the stage before the write.
  for (genvar row = 0; row < 4; row++) begin : g_qgroup
    if (PASSES == 1) begin : g_whole
      logic luma_bypass;
      logic chroma_bypass_low;
      logic chroma_bypass_high;
      logic enh_bypass;

      // Tile columns 1 and 3 are lane groups 1 and 3.
      always_ff @(posedge clk) begin
        luma_bypass        <= (group_slot_after[3] != 2'd2) & collecting[luma_after[3]];
        chroma_bypass_low  <= (group_slot_after[1] == 2'd2) & collecting[2];
        chroma_bypass_high <= (group_slot_after[3] == 2'd2) & collecting[2];
        enh_bypass         <= collecting[3];
      end

      always_comb begin
        first_next[128*row +: 128] = first_row[128*row +: 128];
        enh_next[128*row +: 128]   = enh_row[128*row +: 128];
        if (luma_bypass) begin
          first_next[128*row + 96 +: 32] = vres_p[32*row +: 32];
        end
        if (chroma_bypass_low) begin
          first_next[128*row + 32 +: 32] = vres_p[32*row +: 32];
        end
        if (chroma_bypass_high) begin
          first_next[128*row + 96 +: 32] = vres_p[256 + 32*row +: 32];
        end
        if (enh_bypass) begin
          enh_next[128*row + 32 +: 32] = vres_p[32*row +: 32];
          enh_next[128*row + 96 +: 32] = vres_p[256 + 32*row +: 32];
        end
      end
    end else begin : g_group
      assign first_next[8*LANES*row +: 8*LANES] = first_row[8*(16*row+LANES*first_group) +: 8*LANES];
      assign enh_next[8*LANES*row +: 8*LANES]   = enh_row[8*(16*row+LANES*enh_group) +: 8*LANES];
    end
  end

  // A corner segment's Q rows come from the vertical window instead.
  always_ff @(posedge clk) begin
    q_first <= H_CORNERS ? (hcorner_next ? hcorner_q_next : first_next) : first_next;
  end

  // Each group of four lanes has a gate of its own, enabled from its own
  // slot count.
  logic [LANE_GROUPS-1:0] q_enh_gclk;

  dbf_clock_gate u_q_enh_gate (
    .clk     (clk),
    .en      ((group_slot_next[0] == 2'd2) | rst),
    .test_en (test_mode),
    .gclk    (q_enh_gclk[0])
  );

  if (LANE_GROUPS == 1) begin : g_q_enh_one
    always_ff @(posedge q_enh_gclk[0]) begin
      q_enh_chroma <= enh_next;
    end
  end else begin : g_q_enh_groups
    for (genvar group = 1; group < LANE_GROUPS; group++) begin : g_gate
      dbf_clock_gate u_q_enh_gate (
        .clk     (clk),
        .en      ((group_slot_next[group] == 2'd2) | rst),
        .test_en (test_mode),
        .gclk    (q_enh_gclk[group])
      );
    end

    for (genvar group = 0; group < LANE_GROUPS; group++) begin : g_group
      logic [3:0][31:0] held;

      always_ff @(posedge q_enh_gclk[group]) begin
        for (int row = 0; row < 4; row++) begin
          held[row] <= enh_next[8*(LANES*row+4*group) +: 32];
        end
      end

      for (genvar row = 0; row < 4; row++) begin : g_row
        assign q_enh_chroma[8*(LANES*row+4*group) +: 32] = held[row];
      end
    end
  end

  // Copies of the layer choice keep its fanout short. Each one serves lanes
  // of a single group and decodes that group's slot count.
  for (genvar part = 0; part < 32; part++) begin : g_qsecond
    localparam int LANE_GROUP = ((LANES * part / 8) % LANES) / 4;

    always_ff @(posedge clk) begin
      q_use_enh[part] <= H_CORNERS ? ((group_slot_next[LANE_GROUP] == 2'd2) & hrec_data[2].layer & ~hrec_data[2].corner)
                                   : ((group_slot_next[LANE_GROUP] == 2'd2) & hrec_data[2].layer);
    end

    assign hrd_q[LANES*part +: LANES] = q_use_enh[part] ? q_enh_chroma[LANES*part +: LANES]
                                                       : q_first[LANES*part +: LANES];
  end

  // HORIZONTAL READ SELECT
  // As on the vertical side, every lane has a one-hot copy of the selects
  // with the pass folded in.
  logic [511:0]         hp_strip [4];
  logic [511:0]         above_strip [4];
  logic [511:0]         hp_source [8];   // above strip, then P strip, of each stream
  logic [1:0]           hnext_stream [LANE_GROUPS];
  logic [7:0]           hp_next [LANE_GROUPS];
  logic [8*PASSES-1:0]  hp_pick [LANES];

  assign above_strip[0] = above_luma[0];
  assign above_strip[1] = above_luma[1];
  assign above_strip[2] = {above_chroma[0], 256'd0};
  assign above_strip[3] = {above_chroma[1], 256'd0};

  for (genvar stream = 0; stream < 4; stream++) begin : g_hsource
    assign hp_source[stream]     = above_strip[stream];
    assign hp_source[4 + stream] = hp_strip[stream];
  end

  // A top macroblock selects neither strip and reads a zero above strip.
  for (genvar group = 0; group < LANE_GROUPS; group++) begin : g_hdecode
    assign hnext_stream[group] = (group_slot_next[group] == 2'd2) ? {1'b1, hrec_data[2].layer}
                                                                  : {1'b0, group_slot_next[group][0]};

    always_comb begin
      hp_next[group] = 8'd0;
      if (hrec_slot[group_slot_next[group]].k != 2'd0) begin
        hp_next[group][4 + hnext_stream[group]] = 1'b1;
      end else if (~hrec_slot[group_slot_next[group]].top) begin
        hp_next[group][{1'b0, hnext_stream[group]}] = 1'b1;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hread
    localparam int LANE_GROUP = lane / 4;

    always_ff @(posedge clk) begin
      for (int g = 0; g < PASSES; g++) begin
        hp_pick[lane][8*g +: 8] <= (hpass_slot[group_slot_next[LANE_GROUP]] == 2'(g))
                                   ? (H_CORNERS ? (hp_next[LANE_GROUP] & {8{~hrec_slot[group_slot_next[LANE_GROUP]].corner}})
                                                : hp_next[LANE_GROUP])
                                   : 8'd0;
      end
    end

    if (H_CORNERS) begin : g_corner_pick
      always_ff @(posedge clk) begin
        hcorner_pick[lane] <= hrec_slot[group_slot_next[LANE_GROUP]].corner;
      end
    end else begin : g_no_corner_pick
      assign hcorner_pick[lane] = 1'b0;
    end

    for (genvar row = 0; row < 4; row++) begin : g_row
      always_comb begin
        hrd_p[8*(LANES*row+lane) +: 8] = H_CORNERS ? (hcorner_p[32*row + 8*lane +: 8] & {8{hcorner_pick[lane]}}) : '0;
        for (int g = 0; g < PASSES; g++) begin
          for (int source = 0; source < 8; source++) begin
            hrd_p[8*(LANES*row+lane) +: 8] = hrd_p[8*(LANES*row+lane) +: 8]
                                           | (hp_source[source][8*(16*row+LANES*g+lane) +: 8] & {8{hp_pick[lane][8*g+source]}});
          end
        end
      end
    end
  end

  assign hrd_valid  = hissue;

  if (H_CORNERS) begin : g_hrecord_engine_order
    // In engine order chroma pass 1 holds Cr columns 0 to 3, taken as the
    // engine's pass 2, and pass 2 holds segment 2 of both planes, taken as
    // pass 1 with segment 3 set to segment 2. A corner record has one bS
    // and tc0 in all four segments.
    logic merged;

    assign merged = hchroma & ~hcorner & (hpass_slot[slot] == 2'd2);

    always_comb begin
      if (hcorner) begin
        hrd_pass[0] = 2'd0;
      end else if (hchroma & (hpass_slot[slot] == 2'd1)) begin
        hrd_pass[0] = 2'd2;
      end else if (merged) begin
        hrd_pass[0] = 2'd1;
      end else begin
        hrd_pass[0] = hpass_slot[slot];
      end
    end

    assign hrd_chroma[0] = hchroma;
    assign hrd_bs[0]     = merged ? {hrec.bs[2], hrec.bs[2:0]} : hrec.bs;
    assign hrd_tc0[0]    = merged ? {hrec.tc0[2], hrec.tc0[2:0]} : hrec.tc0;
    assign hrd_alpha[0]  = hrec.alpha;
    assign hrd_beta[0]   = hrec.beta;
  end else if (LANE_GROUPS == 1) begin : g_hrecord_one
    assign hrd_chroma[0] = hchroma;
    assign hrd_pass[0]   = hpass_slot[slot];
    assign hrd_bs[0]     = hrec.bs;
    assign hrd_tc0[0]    = hrec.tc0;
    assign hrd_alpha[0]  = hrec.alpha;
    assign hrd_beta[0]   = hrec.beta;
  end else begin : g_hrecord_groups
    // Each group's copy is loaded with hrec, from the head of the coming
    // slot, and drives only that group's engine pins.
    for (genvar g = 0; g < LANE_GROUPS; g++) begin : g_group
      always_ff @(posedge clk) begin
        hrec_copy[g].chroma <= (group_slot_next[g] == 2'd2);
        hrec_copy[g].pass   <= hpass_slot[group_slot_next[g]];
        hrec_copy[g].bs     <= hrec_slot[group_slot_next[g]].bs;
        hrec_copy[g].tc0    <= hrec_slot[group_slot_next[g]].tc0;
        hrec_copy[g].alpha  <= hrec_slot[group_slot_next[g]].alpha;
        hrec_copy[g].beta   <= hrec_slot[group_slot_next[g]].beta;
      end

      assign hrd_chroma[g] = hrec_copy[g].chroma;
      assign hrd_pass[g]   = hrec_copy[g].pass;
      assign hrd_bs[g]     = hrec_copy[g].bs;
      assign hrd_tc0[g]    = hrec_copy[g].tc0;
      assign hrd_alpha[g]  = hrec_copy[g].alpha;
      assign hrd_beta[g]   = hrec_copy[g].beta;
    end

    // Every copy must hold the record of the edge that issues.
    always_ff @(posedge clk) begin
      if (!rst && hissue) begin
        for (int g = 0; g < LANE_GROUPS; g++) begin
          assert (hrec_copy[g] == {hchroma, hpass_slot[slot], hrec.bs, hrec.tc0, hrec.alpha, hrec.beta});
        end
      end
    end
  end

  // CORNER READ
  // A corner segment runs on lanes 0 to 3 of the vertical engine, lane c on
  // column c of its four, with the rows as p3 to p0 and q0 to q3. Both
  // operands are fetched a cycle ahead. A result still in the write stage
  // then is taken straight from the engine: the previous segment's Q rows
  // are this one's P rows, and at 16 lanes the last vertical edge's Q strip
  // holds the first segment's Q rows.
  logic [127:0] corner_p_view [4][4];   // stream, segment
  logic [127:0] corner_q_view [4][4];
  logic         corner_p_bypass;
  logic         corner_q_bypass;
  logic [127:0] corner_q_engine;

  for (genvar stream = 0; stream < 4; stream++) begin : g_corner_view
    localparam bit CHROMA = (stream >= 2);

    for (genvar k = 0; k < 4; k++) begin : g_k
      for (genvar c = 0; c < 4; c++) begin : g_column
        localparam int PLANE = c / 2;
        localparam int BYTE = CHROMA ? 2 + c % 2 : c;

        for (genvar row = 0; row < 4; row++) begin : g_row
          localparam int Q_LANE = CHROMA ? 8*PLANE + (4*k + row) % 8 : 4*k + row;
          localparam int P_LANE = CHROMA ? 8*PLANE + (4*k + 4 + row) % 8 : (4*k + 12 + row) % 16;
          localparam int ABOVE_COLUMN = CHROMA ? 8*PLANE + 6 + c % 2 : 12 + c;

          assign corner_q_view[stream][k][32*c + 8*row +: 8] = p_strip[stream][32*Q_LANE + 8*BYTE +: 8];
          if ((k == 0) && (LANE_GROUPS == 1)) begin : g_above
            assign corner_p_view[stream][k][32*c + 8*row +: 8] = above_strip[stream][8*(16*row + ABOVE_COLUMN) +: 8];
          end else if (k == 0) begin : g_above_copy
            assign corner_p_view[stream][k][32*c + 8*row +: 8] = corner_above[stream][32*c + 8*row +: 8];
          end else begin : g_strip
            assign corner_p_view[stream][k][32*c + 8*row +: 8] = p_strip[stream][32*P_LANE + 8*BYTE +: 8];
          end
        end
      end
    end
  end

  assign corner_stream_next = (group_slot_next[0] == 2'd2) ? {1'b1, vrec_data[2].layer} : {1'b0, group_slot_next[0][0]};
  assign corner_next = V_CORNERS ? vrec_slot[group_slot_next[0]].corner : 1'b0;
  assign corner_k_next = vrec_slot[group_slot_next[0]].k;

  assign corner_p_bypass = v2_valid & v2_corner & (v2_stream == corner_stream_next) & (corner_k_next != 2'd0);
  assign corner_q_bypass = v2_valid & v2_write_p & (v2_stream == corner_stream_next);

  if (PASSES == 1) begin : g_corner_engine
    for (genvar c = 0; c < 4; c++) begin : g_column
      for (genvar row = 0; row < 4; row++) begin : g_row
        always_comb begin
          if (corner_stream_next[1]) begin
            corner_q_engine[32*c + 8*row +: 8] = vres_q[32*(8*(c/2) + 4*corner_k_next[0] + row) + 8*(2 + c%2) +: 8];
          end else begin
            corner_q_engine[32*c + 8*row +: 8] = vres_q[32*(4*corner_k_next + row) + 8*c +: 8];
          end
        end
      end
    end
  end else begin : g_corner_no_engine
    // With passes, the last vertical edge writes the first segment's Q rows
    // three rounds before the segment issues.
    assign corner_q_engine = '0;

    always_ff @(posedge clk) begin
      if (!rst && corner_next && vrec_valid_slot[group_slot_next[0]]) begin
        assert (!(corner_q_bypass & (corner_stream_next[1] ? ((v2_pass == 2'(corner_k_next)) | (v2_pass == 2'(corner_k_next) + 2'd2))
                                                            : (v2_pass == corner_k_next))));
      end
    end
  end

  always_comb begin
    corner_p_next = corner_p_view[corner_stream_next][corner_k_next];
    corner_q_next = corner_q_view[corner_stream_next][corner_k_next];
    if (corner_p_bypass) begin
      corner_p_next = vres_q[127:0];
    end
    if (corner_q_bypass && (PASSES == 1)) begin
      corner_q_next = corner_q_engine;
    end
  end

  always_ff @(posedge clk) begin
    corner_above_ok <= H_CORNERS ? above_fresh[hcorner_stream_next] : above_fresh[corner_stream_next];
  end

  if (V_CORNERS) begin : g_corner_operand
    always_ff @(posedge clk) begin
      corner_p <= corner_p_next;
    end
  end else begin : g_no_corner_operand
    assign corner_p = '0;
  end

  // HORIZONTAL CORNER READ
  // At 4 lanes a corner segment runs on the horizontal engine, lane c on
  // column c of its four, with the rows as the engine's P and Q rows. Both
  // operands are fetched a cycle ahead: the Q rows from the vertical
  // window, or from the vertical engine when its last pass over them is
  // still in the write stage, and the P rows from the window, from the above
  // register for the macroblock edge, or from the previous segment's Q
  // result in the horizontal write stage.
  assign hcorner_next = H_CORNERS & hrec_slot[group_slot_next[0]].corner;
  assign hcorner_stream_next = (group_slot_next[0] == 2'd2) ? {1'b1, hrec_data[2].layer} : {1'b0, group_slot_next[0][0]};

  if (H_CORNERS) begin : g_hcorner_read
    logic [127:0] p_view [4][4];     // stream, segment; rows of the four columns
    logic [127:0] q_view [4][4];
    logic [1:0]   k_next;
    logic         p_bypass;

    for (genvar stream = 0; stream < 4; stream++) begin : g_view
      localparam bit CHROMA = (stream >= 2);

      for (genvar k = 0; k < 4; k++) begin : g_k
        for (genvar c = 0; c < 4; c++) begin : g_column
          localparam int PLANE = c / 2;
          localparam int BYTE = CHROMA ? 2 + c % 2 : c;

          for (genvar row = 0; row < 4; row++) begin : g_row
            localparam int Q_LANE = CHROMA ? 8*PLANE + (4*k + row) % 8 : 4*k + row;
            localparam int P_LANE = CHROMA ? 8*PLANE + (4*k + 4 + row) % 8 : (4*k + 12 + row) % 16;

            assign q_view[stream][k][32*row + 8*c +: 8] = p_strip[stream][32*Q_LANE + 8*BYTE +: 8];
            if (k == 0) begin : g_above
              assign p_view[stream][k][32*row + 8*c +: 8] = above_strip[stream][8*(16*row + 12 + c) +: 8];
            end else begin : g_strip
              assign p_view[stream][k][32*row + 8*c +: 8] = p_strip[stream][32*P_LANE + 8*BYTE +: 8];
            end
          end
        end
      end
    end

    assign k_next = hrec_slot[group_slot_next[0]].k;
    assign p_bypass = h2_valid & h2_corner & (h2_stream == hcorner_stream_next) & (k_next != 2'd0);

    always_comb begin
      hcorner_q_next = q_view[hcorner_stream_next][k_next];
      if (v2_valid & v2_write_p & (v2_stream == hcorner_stream_next)) begin
        for (int c = 0; c < 4; c++) begin
          for (int row = 0; row < 4; row++) begin
            if (!hcorner_stream_next[1] && (v2_pass == k_next)) begin
              hcorner_q_next[32*row + 8*c +: 8] = vres_q[32*row + 8*c +: 8];
            end else if (hcorner_stream_next[1] && (v2_pass == k_next + 2'(2*(c/2)))) begin
              hcorner_q_next[32*row + 8*c +: 8] = vres_q[32*row + 8*(2 + c%2) +: 8];
            end
          end
        end
      end
      hcorner_p_next = p_bypass ? hres_q[127:0] : p_view[hcorner_stream_next][k_next];
    end

    always_ff @(posedge clk) begin
      hcorner_p <= hcorner_p_next;
    end
  end else begin : g_no_hcorner_read
    assign hcorner_q_next = '0;
    assign hcorner_p_next = '0;
    assign hcorner_p = '0;
  end

  // HORIZONTAL PIPELINE

  always_ff @(posedge clk) begin
    if (rst) begin
      h1_valid <= 1'b0;
      h2_valid <= 1'b0;
    end else begin
      h1_valid <= hissue;
      h2_valid <= h1_valid;
    end
  end

  always_ff @(posedge clk) begin
    h1_slot      <= slot;
    h1_stream    <= hstream;
    h1_pass      <= hpass_slot[slot];
    h1_last      <= hpass_last;
    h1_k         <= hrec.k;
    h1_last_edge <= hlast_edge;
    h1_bottom    <= hrec.bottom;
    h1_mbx       <= hrec.mbx;
    h1_mby       <= hrec.mby;
    h1_frame     <= hrec.frame;
    h2_slot      <= h1_slot;
    h2_stream    <= h1_stream;
    h2_pass      <= h1_pass;
    h2_last      <= h1_last;
    h2_k         <= h1_k;
    h2_last_edge <= h1_last_edge;
    h2_bottom    <= h1_bottom;
    h2_mbx       <= h1_mbx;
    h2_mby       <= h1_mby;
    h2_frame     <= h1_frame;
  end

  if (H_CORNERS) begin : g_corner_stages
    always_ff @(posedge clk) begin
      h1_corner <= hcorner;
      h1_top    <= hrec.top;
      h2_corner <= h1_corner;
    end
  end else begin : g_no_corner_stages
    assign h1_corner = 1'b0;
    assign h1_top    = 1'b0;
    assign h2_corner = 1'b0;
  end

  // SEGMENT 3 COLUMNS
  // With horizontal corner segments an edge's segment 3 columns are final
  // before its passes, and pass beside the engine. The Q rows are read from
  // the shared buffer in the edge's last pass, whose unit count step keeps
  // those tiles until the write stage. The P rows are the previous edge's,
  // or the above register's corner columns, which the macroblock edge's
  // segment has filtered. A top macroblock reads a zero above strip.
  logic [127:0] column_q;           // Q rows of the columns, in the write stage
  logic [127:0] column_p;

  if (H_CORNERS) begin : g_columns
    logic [31:0]  q_pick;           // stream, row and placement
    logic [7:0]   p_pick;           // above strip, then P strip, of each stream
    logic [127:0] q_rows;
    logic         q_gclk;

    always_ff @(posedge clk) begin
      q_pick <= 32'd0;
      q_pick[8*hstream + 2*hrec.k + {1'b0, hplace[hstream]}] <= 1'b1;
      p_pick <= 8'd0;
      if (h1_k != 2'd0) begin
        p_pick[4 + h1_stream] <= 1'b1;
      end else if (~h1_top) begin
        p_pick[h1_stream] <= 1'b1;
      end
    end

    always_comb begin
      q_rows = '0;
      for (int stream = 0; stream < 4; stream++) begin
        for (int k = 0; k < 4; k++) begin
          for (int place = 0; place < 2; place++) begin
            for (int row = 0; row < 4; row++) begin
              q_rows[32*row +: 32] = q_rows[32*row +: 32]
                                   | (row_view[stream][k][place][8*(16*row + 12) +: 32] & {32{q_pick[8*stream + 2*k + place]}});
            end
          end
        end
      end
    end

    dbf_clock_gate u_q_gate (
      .clk     (clk),
      .en      ((h1_valid & h1_last & ~h1_corner) | rst),
      .test_en (test_mode),
      .gclk    (q_gclk)
    );

    always_ff @(posedge q_gclk) begin
      column_q <= q_rows;
    end

    always_comb begin
      column_p = '0;
      for (int stream = 0; stream < 4; stream++) begin
        for (int row = 0; row < 4; row++) begin
          column_p[32*row +: 32] = column_p[32*row +: 32]
                                 | (above_strip[stream][8*(16*row + 12) +: 32] & {32{p_pick[stream]}})
                                 | (hp_strip[stream][8*(16*row + 12) +: 32] & {32{p_pick[4 + stream]}});
        end
      end
    end
  end else begin : g_no_columns
    assign column_q = '0;
    assign column_p = '0;
  end

  // HORIZONTAL WRITE SELECT
  for (genvar stream = 0; stream < 4; stream++) begin : g_hwrite
    for (genvar g = 0; g < PASSES; g++) begin : g_group
      localparam bit BESIDE = H_CORNERS && (g == PASSES - 1);

      logic gclk;
      logic load;

      assign load = BESIDE ? (h2_valid & ~h2_corner & h2_last & (h2_stream == 2'(stream)))
                           : (H_CORNERS ? (h2_valid & ~h2_corner & (h2_stream == 2'(stream)) & (h2_pass == 2'(g)))
                                        : (h2_valid & (h2_stream == 2'(stream)) & (h2_pass == 2'(g))));

      dbf_clock_gate u_gate (
        .clk     (clk),
        .en      (load | rst),
        .test_en (test_mode),
        .gclk    (gclk)
      );

      logic [GROUP-1:0] hp_group;

      always_ff @(posedge gclk) begin
        hp_group <= BESIDE ? column_q : hres_q;
      end

      for (genvar row = 0; row < 4; row++) begin : g_row
        assign hp_strip[stream][8*(16*row+LANES*g) +: 8*LANES] = hp_group[8*LANES*row +: 8*LANES];
      end
    end
  end

  // FILTERED STRIPS
  // With fewer than 16 lanes, the earlier passes of the P strip wait in a
  // register per slot, and the Q strip's earlier passes are already in P.
  logic [511:0] out_p;
  logic [511:0] out_q;

  if (PASSES == 1) begin : g_out_whole
    assign out_p = hres_p;
    assign out_q = hres_q;
  end else begin : g_out_groups
    // With horizontal corner segments the engine's last pass is the one
    // before the segment 3 columns.
    localparam int ENGINE_PASSES = H_CORNERS ? PASSES - 1 : PASSES;

    logic [GROUP-1:0] held_p [3][PASSES-1];

    for (genvar ss = 0; ss < 3; ss++) begin : g_held
      for (genvar g = ENGINE_PASSES - 1; g < PASSES - 1; g++) begin : g_unused
        assign held_p[ss][g] = '0;
      end

      for (genvar g = 0; g < ENGINE_PASSES - 1; g++) begin : g_group
        logic gclk;
        logic load;

        assign load = H_CORNERS ? (h2_valid & ~h2_corner & (h2_slot == 2'(ss)) & (h2_pass == 2'(g)))
                                : (h2_valid & (h2_slot == 2'(ss)) & (h2_pass == 2'(g)));

        dbf_clock_gate u_gate (
          .clk     (clk),
          .en      (load | rst),
          .test_en (test_mode),
          .gclk    (gclk)
        );

        logic [GROUP-1:0] held;

        always_ff @(posedge gclk) begin
          held <= hres_p;
        end

        assign held_p[ss][g] = held;
      end
    end

    // Each row and group of the Q strip has its own one-hot copy of the
    // stream, which keeps the select short on the long way to the above-row
    // store.
    for (genvar row = 0; row < 4; row++) begin : g_row
      for (genvar g = 0; g < ENGINE_PASSES - 1; g++) begin : g_group
        logic [3:0]         q_stream;
        logic [8*LANES-1:0] q_part;

        always_ff @(posedge clk) begin
          q_stream <= 4'd1 << h1_stream;
        end

        always_comb begin
          q_part = '0;
          for (int stream = 0; stream < 4; stream++) begin
            q_part = q_part | (hp_strip[stream][8*(16*row+LANES*g) +: 8*LANES] & {8*LANES{q_stream[stream]}});
          end
        end

        assign out_p[8*(16*row+LANES*g) +: 8*LANES] = held_p[h2_slot][g][8*LANES*row +: 8*LANES];
        assign out_q[8*(16*row+LANES*g) +: 8*LANES] = q_part;
      end
      assign out_p[8*(16*row+LANES*(ENGINE_PASSES-1)) +: 8*LANES] = hres_p[8*LANES*row +: 8*LANES];
      assign out_q[8*(16*row+LANES*(ENGINE_PASSES-1)) +: 8*LANES] = hres_q[8*LANES*row +: 8*LANES];
      if (H_CORNERS) begin : g_beside
        assign out_p[8*(16*row+12) +: 32] = column_p[32*row +: 32];
        assign out_q[8*(16*row+12) +: 32] = column_q[32*row +: 32];
      end
    end
  end

  // The transfer that reaches the output port two cycles later through the
  // result copy, which the port counts against its room until it arrives.
  assign hcoming_valid  = H_CORNERS ? (h1_valid & h1_last & ~h1_corner) : (h1_valid & h1_last);
  assign hcoming_chroma = h1_stream[1];
  assign hcoming_k      = h1_k;
  assign hcoming_last   = h1_last_edge;
  assign hcoming_bottom = h1_bottom;

  if (LANE_GROUPS == 1) begin : g_out_direct
    assign hout_valid  = H_CORNERS ? (h2_valid & h2_last & ~h2_corner) : (h2_valid & h2_last);
    assign hout_layer  = h2_stream[0];
    assign hout_chroma = h2_stream[1];
    assign hout_k      = h2_k;
    assign hout_last   = h2_last_edge;
    assign hout_bottom = h2_bottom;
    assign hout_mbx    = h2_mbx;
    assign hout_mby    = h2_mby;
    assign hout_frame  = h2_frame;
    assign hout_p      = out_p;
    assign hout_q      = out_q;

    // ABOVE-ROW WRITE
    assign arow_wr_en     = H_CORNERS ? (h2_valid & h2_last & ~h2_corner & h2_last_edge) : (h2_valid & h2_last & h2_last_edge);
    assign arow_wr_layer  = h2_stream[0];
    assign arow_wr_chroma = h2_stream[1];
    assign arow_wr_addr   = h2_mbx;
    assign arow_wr_data   = out_q;
  end else begin : g_out_copy
    // RESULT COPY
    // The output port and the above-row store take the filtered strips a
    // cycle later from this copy, so that the engine's result pins feed the
    // write select alone.
    logic         h3_valid;
    logic [1:0]   h3_stream;
    logic [1:0]   h3_k;
    logic         h3_last_edge;
    logic         h3_bottom;
    logic [7:0]   h3_mbx;
    logic [7:0]   h3_mby;
    logic [7:0]   h3_frame;
    logic [511:0] h3_p;
    logic [511:0] h3_q;
    logic         h3_gclk;
    logic         h3_load;

    assign h3_load = h2_valid & h2_last;

    always_ff @(posedge clk) begin
      if (rst) begin
        h3_valid <= 1'b0;
      end else begin
        h3_valid <= h3_load;
      end
    end

    dbf_clock_gate u_h3_gate (
      .clk     (clk),
      .en      (h3_load | rst),
      .test_en (test_mode),
      .gclk    (h3_gclk)
    );

    always_ff @(posedge h3_gclk) begin
      h3_stream    <= h2_stream;
      h3_k         <= h2_k;
      h3_last_edge <= h2_last_edge;
      h3_bottom    <= h2_bottom;
      h3_mbx       <= h2_mbx;
      h3_mby       <= h2_mby;
      h3_frame     <= h2_frame;
      h3_p         <= out_p;
      h3_q         <= out_q;
    end

    assign hout_valid  = h3_valid;
    assign hout_layer  = h3_stream[0];
    assign hout_chroma = h3_stream[1];
    assign hout_k      = h3_k;
    assign hout_last   = h3_last_edge;
    assign hout_bottom = h3_bottom;
    assign hout_mbx    = h3_mbx;
    assign hout_mby    = h3_mby;
    assign hout_frame  = h3_frame;
    assign hout_p      = h3_p;
    assign hout_q      = h3_q;

    // ABOVE-ROW WRITE
    assign arow_wr_en     = h3_valid & h3_last_edge;
    assign arow_wr_layer  = h3_stream[0];
    assign arow_wr_chroma = h3_stream[1];
    assign arow_wr_addr   = h3_mbx;
    assign arow_wr_data   = h3_q;
  end

endmodule
