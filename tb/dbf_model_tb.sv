// Self-test of the reference model against hand-computed cases.
module dbf_model_tb;
  import dbf_model_pkg::*;
  import dbf_stimulus_pkg::*;

  int errors = 0;
  int checks = 0;

  task automatic expect_value(string what, int actual, int expected);
    checks++;
    if (actual !== expected) begin
      errors++;
      $display("MODEL MISMATCH %s: got %0d, expected %0d", what, actual, expected);
    end
  endtask

  // LINE CASES
  task automatic line_case(string name, int p_in [4], int q_in [4], int bs, int alpha, int beta, int tc0, bit chroma,
                           int p_out [4], int q_out [4]);
    int p [4];
    int q [4];
    p = p_in;
    q = q_in;
    filter_line(p, q, bs, alpha, beta, tc0, chroma);
    for (int i = 0; i < 4; i++) begin
      expect_value($sformatf("%s p%0d", name, i), p[i], p_out[i]);
      expect_value($sformatf("%s q%0d", name, i), q[i], q_out[i]);
    end
  endtask

  // MACROBLOCK ORDER
  // H.264 order, each macroblock's vertical then horizontal edges, written apart from the model.
  class dbf_frame_mb_order extends dbf_frame;
    function void filter_mb_order(dbf_offset_set_t offsets);
      for (int layer = 0; layer < 2; layer++) begin
        for (int mby = 0; mby < height; mby++) begin
          for (int mbx = 0; mbx < width; mbx++) begin
            for (int e = 0; e < 4; e++) if (mbx > 0 || e > 0) filter_edge(layer, mbx, mby, 1, 0, e, offsets);
            for (int e = 0; e < 2; e++) if (mbx > 0 || e > 0) filter_edge(layer, mbx, mby, 1, 1, e, offsets);
            for (int e = 0; e < 4; e++) if (mby > 0 || e > 0) filter_edge(layer, mbx, mby, 0, 0, e, offsets);
            for (int e = 0; e < 2; e++) if (mby > 0 || e > 0) filter_edge(layer, mbx, mby, 0, 1, e, offsets);
          end
        end
      end
    endfunction
  endclass

  // Inter macroblocks with equal motion everywhere and one QP, so that bS comes only from what a case sets.
  function automatic void plain_frame(dbf_frame frame, int width, int height, int qp);
    frame.number = 1;
    frame.allocate(width, height);
    frame.region_count[0] = 0;
    frame.region_count[1] = 0;
    foreach (frame.qp[i]) frame.qp[i] = qp;
    foreach (frame.intra[i]) frame.intra[i] = 0;
    foreach (frame.coded[i]) frame.coded[i] = 0;
    foreach (frame.ref_index[i]) frame.ref_index[i] = 0;
    foreach (frame.motion_x[i]) frame.motion_x[i] = 0;
    foreach (frame.motion_y[i]) frame.motion_y[i] = 0;
  endfunction

  // Runs a frame through the port encoding and the model entry
  function automatic bit run_model(dbf_frame frame, dbf_offset_set_t offsets, ref logic [511:0] beats [int]);
    logic [127:0] parameter_beats [$];
    logic [511:0] sample_beats [$];
    string error;
    encode_parameters(frame, parameter_beats);
    encode_samples(frame, sample_beats);
    if (!filter_frame(parameter_beats, sample_beats, offsets, beats, error)) begin
      $display("MODEL MISMATCH entry refused a frame: %s", error);
      errors++;
      return 0;
    end
    return 1;
  endfunction

  function automatic int beat_byte(ref logic [511:0] beats [int], input int layer, int kind, int mbx, int mby, int b);
    return int'(beats[beat_key(layer, kind, mbx, mby)][8 * b +: 8]);
  endfunction

  initial begin
    dbf_offset_set_t zero_offsets;
    dbf_offset_set_t offsets;
    logic [511:0] beats [int];
    dbf_frame frame;
    dbf_frame_mb_order mb_frame;
    dbf_random random;
    dbf_frame_settings settings;
    int differences;
    zero_offsets = '0;

    // TABLES
    expect_value("ALPHA[16]", ALPHA_TABLE[16], 4);
    expect_value("ALPHA[50]", ALPHA_TABLE[50], 255);
    expect_value("BETA[26]", BETA_TABLE[26], 6);
    expect_value("BETA[51]", BETA_TABLE[51], 18);
    expect_value("TC0[17][3]", TC0_BS3[17], 1);
    expect_value("TC0[21][2]", TC0_BS2[21], 1);
    expect_value("TC0[23][1]", TC0_BS1[23], 1);
    expect_value("TC0[51][1]", TC0_BS1[51], 13);
    expect_value("TC0[51][2]", TC0_BS2[51], 17);
    expect_value("TC0[51][3]", TC0_BS3[51], 25);
    expect_value("QPC[29]", QPC_TABLE[29], 29);
    expect_value("QPC[30]", QPC_TABLE[30], 29);
    expect_value("QPC[34]", QPC_TABLE[34], 32);
    expect_value("QPC[51]", QPC_TABLE[51], 39);

    // LINE FILTER
    line_case("bs0", '{60, 61, 62, 63}, '{70, 69, 68, 67}, 0, 20, 6, 1, 0, '{60, 61, 62, 63}, '{70, 69, 68, 67});
    line_case("luma bs2", '{60, 61, 62, 63}, '{70, 69, 68, 67}, 2, 20, 6, 1, 0, '{63, 62, 62, 63}, '{67, 68, 68, 67});
    line_case("chroma bs1", '{60, 61, 62, 63}, '{70, 69, 68, 67}, 1, 20, 6, 1, 1, '{62, 61, 62, 63},
              '{68, 69, 68, 67});
    line_case("luma negative", '{70, 69, 68, 67}, '{60, 61, 62, 63}, 1, 20, 6, 5, 0, '{66, 66, 68, 67},
              '{64, 63, 62, 63});
    line_case("luma strong", '{83, 82, 81, 80}, '{86, 87, 88, 89}, 4, 40, 10, 0, 0, '{84, 83, 82, 80},
              '{85, 86, 87, 89});
    line_case("luma strong weak", '{83, 82, 81, 80}, '{86, 87, 88, 89}, 4, 4, 10, 0, 0, '{84, 82, 81, 80},
              '{86, 87, 88, 89});
    line_case("chroma strong", '{83, 82, 81, 80}, '{86, 87, 88, 89}, 4, 40, 10, 0, 1, '{84, 82, 81, 80},
              '{86, 87, 88, 89});
    line_case("alpha skip", '{60, 61, 62, 63}, '{80, 79, 78, 77}, 3, 20, 6, 9, 0, '{60, 61, 62, 63}, '{80, 79, 78, 77});
    line_case("beta skip", '{60, 66, 62, 63}, '{70, 69, 68, 67}, 3, 20, 6, 9, 0, '{60, 66, 62, 63}, '{70, 69, 68, 67});
    line_case("one side", '{60, 61, 68, 63}, '{70, 69, 68, 67}, 2, 20, 6, 1, 0, '{62, 61, 68, 63}, '{68, 68, 68, 67});

    // BEAT LAYOUT
    // Samples that encode their position, and no edge filtered, so every beat repeats its input.
    frame = new();
    plain_frame(frame, 4, 2, 36);
    for (int layer = 0; layer < 2; layer++) begin
      for (int row = 0; row < 32; row++)
        for (int column = 0; column < 64; column++)
          frame.write_sample(0, layer, row, column, (row * 7 + column * 3 + layer * 50) & 255);
      for (int row = 0; row < 16; row++)
        for (int column = 0; column < 32; column++) begin
          frame.write_sample(1, layer, row, column, (row * 5 + column + 11) & 255);
          frame.write_sample(2, layer, row, column, (row * 3 + column * 9 + 100) & 255);
        end
    end
    if (run_model(frame, zero_offsets, beats)) begin
      expect_value("beat count", beats.num(), 2 * (8 * 4 + 4 * 6));
      expect_value("kind 2 (1,1) byte 17", beat_byte(beats, 0, 2, 1, 1, 17), (21 * 7 + 17 * 3) & 255);
      expect_value("kind 0 (2,1) byte 63", beat_byte(beats, 1, 0, 2, 1, 63), (15 * 7 + 47 * 3 + 50) & 255);
      expect_value("kind 0 (0,0) byte 5", beat_byte(beats, 0, 0, 0, 0, 5), 0);
      expect_value("kind 6 (3,1) byte 40", beat_byte(beats, 0, 6, 3, 1, 40), (30 * 7 + 56 * 3) & 255);
      expect_value("kind 4 (1,1) byte 3", beat_byte(beats, 0, 4, 1, 1, 3), (6 * 5 + 11 + 11) & 255);
      expect_value("kind 5 (0,0) byte 20", beat_byte(beats, 1, 5, 0, 0, 20), (0 * 3 + 4 * 9 + 100) & 255);
      expect_value("kind 4 (0,0) byte 7", beat_byte(beats, 0, 4, 0, 0, 7), 0);
      expect_value("kind 7 (2,1) byte 9", beat_byte(beats, 0, 7, 2, 1, 9), (15 * 5 + 17 + 11) & 255);
      expect_value("kind 7 (2,1) byte 25", beat_byte(beats, 0, 7, 2, 1, 25), (15 * 3 + 17 * 9 + 100) & 255);
      expect_value("kind 7 (2,1) byte 40", beat_byte(beats, 0, 7, 2, 1, 40), 0);
      expect_value("kind 7 absent above the bottom row", beats.exists(beat_key(0, 7, 2, 0)), 0);
    end

    // VERTICAL MACROBLOCK EDGE, BS 2
    // Left macroblocks at 60, right at 70, every block coded, QP 36: alpha 50, beta 11, tc0 3, tc 5,
    // delta (40 - 10 + 4) >> 3 = 4.
    frame = new();
    plain_frame(frame, 4, 1, 36);
    foreach (frame.coded[i]) frame.coded[i] = 1;
    for (int layer = 0; layer < 2; layer++)
      for (int row = 0; row < 16; row++)
        for (int column = 0; column < 64; column++) begin
          frame.write_sample(0, layer, row, column, (column < 16) ? 60 : 70);
          if (row < 8 && column < 32) begin
            frame.write_sample(1, layer, row, column, (column < 8) ? 100 : 110);
            frame.write_sample(2, layer, row, column, 90);
          end
        end
    if (run_model(frame, zero_offsets, beats)) begin
      int expected [8] = '{60, 60, 62, 64, 66, 67, 68, 70};
      for (int c = 0; c < 8; c++) begin
        expect_value($sformatf("bs2 row 5 column %0d", 12 + c), beat_byte(beats, 0, 2, (12 + c) / 16, 0,
                     16 + (12 + c) % 16), expected[c]);
        expect_value($sformatf("bs2 enh row 14 column %0d", 12 + c), beat_byte(beats, 1, 6, (12 + c) / 16, 0,
                     32 + (12 + c) % 16), expected[c]);
      end
      // Chroma: QPc 34, alpha 40, beta 10, tc0 2, tc 3
      expect_value("bs2 Cb column 7", beat_byte(beats, 0, 4, 0, 0, 3 * 8 + 7), 103);
      expect_value("bs2 Cb column 8", beat_byte(beats, 0, 4, 1, 0, 3 * 8 + 0), 107);
      expect_value("bs2 Cb column 9", beat_byte(beats, 0, 4, 1, 0, 3 * 8 + 1), 110);
      expect_value("bs2 Cr column 8", beat_byte(beats, 0, 5, 1, 0, 3 * 8 + 0), 90);
    end

    // A class offset of -16 takes indexA to 20 (alpha 7), so the step of 10 stays
    frame.region_count[0] = 0;
    frame.region_count[1] = 0;
    add_region(frame, 0, 2, 1, 0, 1, 0);
    offsets = '0;
    offsets.class_offset[2][4:0] = 5'b10000;
    if (run_model(frame, offsets, beats)) begin
      expect_value("class offset base column 15", beat_byte(beats, 0, 2, 0, 0, 16 + 15), 60);
      expect_value("class offset base column 16", beat_byte(beats, 0, 2, 1, 0, 16), 70);
      expect_value("class offset enh column 15", beat_byte(beats, 1, 2, 0, 0, 16 + 15), 64);
    end

    // The same step with a layer offset on the enhancement layer only
    frame.region_count[0] = 0;
    frame.region_layer.delete();
    frame.region_class.delete();
    frame.region_x0.delete();
    frame.region_y0.delete();
    frame.region_x1.delete();
    frame.region_y1.delete();
    offsets = '0;
    offsets.enh_offset[4:0] = 5'(-16 + 32);
    offsets.enh_offset[12:8] = 5'(3);
    if (run_model(frame, offsets, beats)) begin
      // indexA 20 (alpha 7) blocks the step of 10 in luma
      expect_value("layer offset enh column 15", beat_byte(beats, 1, 2, 0, 0, 16 + 15), 60);
      expect_value("layer offset base column 15", beat_byte(beats, 0, 2, 0, 0, 16 + 15), 64);
    end

    // VERTICAL MACROBLOCK EDGE, BS 4
    frame = new();
    plain_frame(frame, 4, 1, 36);
    for (int layer = 0; layer < 2; layer++) frame.intra[frame.mb_index(layer, 1, 0)] = 1;
    for (int layer = 0; layer < 2; layer++)
      for (int row = 0; row < 16; row++)
        for (int column = 0; column < 64; column++) begin
          frame.write_sample(0, layer, row, column, (column < 16) ? 60 : 70);
          if (row < 8 && column < 32) begin
            frame.write_sample(1, layer, row, column, (column < 8) ? 100 : 110);
            frame.write_sample(2, layer, row, column, 90);
          end
        end
    if (run_model(frame, zero_offsets, beats)) begin
      int expected [6] = '{61, 63, 64, 66, 68, 69};
      for (int c = 0; c < 6; c++)
        expect_value($sformatf("bs4 row 0 column %0d", 13 + c), beat_byte(beats, 0, 1, (13 + c) / 16, 0,
                     (13 + c) % 16), expected[c]);
      // Chroma strong: p0 (2*100+100+110+2)>>2 = 103, q0 (2*110+110+100+2)>>2 = 108
      expect_value("bs4 Cb column 7", beat_byte(beats, 1, 4, 0, 0, 2 * 8 + 7), 103);
      expect_value("bs4 Cb column 8", beat_byte(beats, 1, 4, 1, 0, 2 * 8 + 0), 108);
    end

    // HORIZONTAL EDGE AFTER VERTICAL
    // Top macroblock row at 60, bottom at 70, bS 2 on both edges: the horizontal pass sees
    // the columns unchanged, and row 14 to 18 of column 5 follow the bs2 case.
    frame = new();
    plain_frame(frame, 4, 2, 36);
    foreach (frame.coded[i]) frame.coded[i] = 1;
    for (int layer = 0; layer < 2; layer++)
      for (int row = 0; row < 32; row++)
        for (int column = 0; column < 64; column++) frame.write_sample(0, layer, row, column, (row < 16) ? 60 : 70);
    if (run_model(frame, zero_offsets, beats)) begin
      int expected [8] = '{60, 60, 62, 64, 66, 67, 68, 70};
      for (int r = 0; r < 8; r++) begin
        int row;
        row = 12 + r;
        if (row < 16) expect_value($sformatf("horizontal row %0d", row), beat_byte(beats, 0, 0, 2, 1,
                                   (row - 12) * 16 + 5), expected[r]);
        else expect_value($sformatf("horizontal row %0d", row), beat_byte(beats, 0, 1, 2, 1, (row - 16) * 16 + 5),
                          expected[r]);
      end
    end

    // EDGE ORDER AT A MACROBLOCK CORNER
    // Macroblock n (2,0) has bS 2 on its row-4 and row-8 edges and n+1 (3,0) is intra, so that
    // picture order would differ near the corner. The model must give H.264's macroblock order.
    mb_frame = new();
    plain_frame(mb_frame, 4, 1, 40);
    for (int layer = 0; layer < 2; layer++) begin
      mb_frame.intra[mb_frame.mb_index(layer, 3, 0)] = 1;
      for (int s = 0; s < 4; s++) mb_frame.coded[mb_frame.mb_index(layer, 2, 0) * 16 + 4 + s] = 1;
      for (int row = 0; row < 16; row++)
        for (int column = 0; column < 64; column++)
          mb_frame.write_sample(0, layer, row, column, ((row < 4) ? 80 : 88) + ((column < 48) ? 0 : 6) +
                                ((row + column) % 3));
    end
    frame = new();
    frame.number = 1;
    frame.allocate(4, 1);
    frame.intra = mb_frame.intra;
    frame.qp = mb_frame.qp;
    frame.coded = mb_frame.coded;
    frame.ref_index = mb_frame.ref_index;
    frame.motion_x = mb_frame.motion_x;
    frame.motion_y = mb_frame.motion_y;
    frame.roi_class = mb_frame.roi_class;
    frame.luma = mb_frame.luma;
    frame.cb = mb_frame.cb;
    frame.cr = mb_frame.cr;
    frame.filter(zero_offsets);
    mb_frame.filter_mb_order(zero_offsets);
    differences = 0;
    for (int row = 0; row < 16; row++)
      for (int column = 0; column < 64; column++) begin
        if (frame.luma[frame.luma_index(0, row, column)] != mb_frame.luma[mb_frame.luma_index(0, row, column)])
          differences++;
        expect_value($sformatf("macroblock order at the corner, row %0d column %0d", row, column),
                     frame.luma[frame.luma_index(0, row, column)], mb_frame.luma[mb_frame.luma_index(0, row, column)]);
      end
    $display("corner case: %0d luma samples differ from macroblock order", differences);

    // PORT ROUND TRIP
    random = new(7);
    settings = new();
    settings.extreme_motion_percent = 20;
    frame = random_frame(200, 5, 3, random, settings);
    begin
      logic [127:0] parameter_beats [$];
      logic [511:0] sample_beats [$];
      dbf_frame decoded;
      decoded = new();
      encode_parameters(frame, parameter_beats);
      encode_samples(frame, sample_beats);
      expect_value("decode parameters", decoded.decode_parameters(parameter_beats), 1);
      expect_value("decode samples", decoded.decode_samples(sample_beats), 1);
      expect_value("number", decoded.number, 200);
      expect_value("slice alpha", decoded.slice_alpha, frame.slice_alpha);
      expect_value("chroma offset", decoded.chroma_offset, frame.chroma_offset);
      foreach (frame.motion_x[i]) begin
        if (decoded.motion_x[i] != frame.motion_x[i] || decoded.motion_y[i] != frame.motion_y[i] ||
            decoded.ref_index[i] != frame.ref_index[i] || decoded.coded[i] != frame.coded[i])
          expect_value($sformatf("block field %0d", i), 0, 1);
      end
      foreach (frame.luma[i]) if (decoded.luma[i] != frame.luma[i]) expect_value("luma", i, -1);
      foreach (frame.roi_class[i]) if (decoded.roi_class[i] != frame.roi_class[i]) expect_value("class", i, -1);
    end

    // ROI CLASSES
    // Overlapping regions, last one wins, an empty region, and classes across a 32-macroblock word.
    frame = new();
    plain_frame(frame, 40, 2, 30);
    add_region(frame, 0, 1, 0, 0, 39, 1);
    add_region(frame, 0, 2, 30, 0, 33, 1);
    add_region(frame, 0, 3, 31, 0, 30, 1);
    add_region(frame, 1, 3, 31, 0, 32, 0);
    frame.rasterize();
    expect_value("class (29,0)", frame.roi_class[frame.mb_index(0, 29, 0)], 1);
    expect_value("class (31,0)", frame.roi_class[frame.mb_index(0, 31, 0)], 2);
    expect_value("class (32,0)", frame.roi_class[frame.mb_index(0, 32, 0)], 2);
    expect_value("class (34,1)", frame.roi_class[frame.mb_index(0, 34, 1)], 1);
    expect_value("enh class (32,0)", frame.roi_class[frame.mb_index(1, 32, 0)], 3);
    expect_value("enh class (33,0)", frame.roi_class[frame.mb_index(1, 33, 0)], 0);

    // STRENGTH
    frame = new();
    plain_frame(frame, 4, 2, 30);
    frame.motion_x[frame.mb_index(0, 1, 0) * 16 + 0] = 8191;
    frame.motion_x[frame.mb_index(0, 0, 0) * 16 + 3] = 8188;
    frame.motion_y[frame.mb_index(0, 1, 1) * 16 + 0] = -2048;
    frame.motion_y[frame.mb_index(0, 1, 0) * 16 + 12] = -2045;
    frame.ref_index[frame.mb_index(0, 2, 1) * 16 + 1] = 7;
    expect_value("bS motion 3", frame.strength(0, frame.mb_index(0, 0, 0), 3, frame.mb_index(0, 1, 0), 0, 1), 0);
    frame.motion_x[frame.mb_index(0, 0, 0) * 16 + 3] = 8187;
    expect_value("bS motion 4", frame.strength(0, frame.mb_index(0, 0, 0), 3, frame.mb_index(0, 1, 0), 0, 1), 1);
    expect_value("bS vertical motion 3", frame.strength(0, frame.mb_index(0, 1, 0), 12, frame.mb_index(0, 1, 1), 0,
                 1), 0);
    frame.motion_y[frame.mb_index(0, 1, 0) * 16 + 12] = -2044;
    expect_value("bS vertical motion 4", frame.strength(0, frame.mb_index(0, 1, 0), 12, frame.mb_index(0, 1, 1), 0,
                 1), 1);
    expect_value("bS reference", frame.strength(0, frame.mb_index(0, 2, 0), 13, frame.mb_index(0, 2, 1), 1, 1), 1);
    frame.coded[frame.mb_index(0, 2, 0) * 16 + 13] = 1;
    expect_value("bS coded", frame.strength(0, frame.mb_index(0, 2, 0), 13, frame.mb_index(0, 2, 1), 1, 1), 2);
    frame.intra[frame.mb_index(0, 2, 1)] = 1;
    expect_value("bS intra edge", frame.strength(0, frame.mb_index(0, 2, 0), 13, frame.mb_index(0, 2, 1), 1, 1), 4);
    expect_value("bS intra inside", frame.strength(0, frame.mb_index(0, 2, 1), 1, frame.mb_index(0, 2, 1), 5, 0), 3);

    $display("model self-test: %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("MODEL PASS");
    else $display("MODEL FAIL");
    $finish;
  end

endmodule
