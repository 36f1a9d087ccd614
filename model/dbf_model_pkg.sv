// Reference model of the deblocking filter, in the edge order of H.264.
package dbf_model_pkg;

  // OFFSET SET
  // Register images of the six offset registers, as the core copies them.
  typedef struct packed {
    logic [31:0] base_offset;
    logic [31:0] enh_offset;
    logic [3:0][31:0] class_offset;
  } dbf_offset_set_t;

  // THRESHOLD TABLES
  localparam byte unsigned ALPHA_TABLE [52] = '{
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    4, 4, 5, 6, 7, 8, 9, 10, 12, 13, 15, 17, 20, 22, 25, 28,
    32, 36, 40, 45, 50, 56, 63, 71, 80, 90, 101, 113, 127, 144, 162, 182,
    203, 226, 255, 255
  };

  localparam byte unsigned BETA_TABLE [52] = '{
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 6, 6, 7, 7, 8, 8,
    9, 9, 10, 10, 11, 11, 12, 12, 13, 13, 14, 14, 15, 15, 16, 16,
    17, 17, 18, 18
  };

  localparam byte unsigned TC0_BS1 [52] = '{
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1,
    1, 2, 2, 2, 2, 3, 3, 3, 4, 4, 4, 5, 6, 6, 7, 8,
    9, 10, 11, 13
  };

  localparam byte unsigned TC0_BS2 [52] = '{
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 2,
    2, 2, 2, 3, 3, 3, 4, 4, 5, 5, 6, 7, 8, 8, 10, 11,
    12, 13, 15, 17
  };

  localparam byte unsigned TC0_BS3 [52] = '{
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 2, 2, 2, 3,
    3, 3, 4, 4, 4, 5, 6, 6, 7, 8, 9, 10, 11, 13, 14, 16,
    18, 20, 23, 25
  };

  localparam byte unsigned QPC_TABLE [52] = '{
    0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15,
    16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 29, 30,
    31, 32, 32, 33, 34, 34, 35, 35, 36, 36, 37, 37, 37, 38, 38, 38,
    39, 39, 39, 39
  };

  // BEAT KINDS
  localparam int KIND_LUMA_ABOVE = 0;
  localparam int KIND_LUMA_BOTTOM = 6;
  localparam int KIND_CHROMA_BOTTOM = 7;

  function automatic int clip3(int low, int high, int value);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int abs_int(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int sext5(logic [4:0] field);
    return int'($signed(field));
  endfunction

  // Output beats are keyed by sidebands, frame number left out.
  function automatic int beat_key(int layer, int kind, int mbx, int mby);
    return (layer << 24) | (kind << 16) | (mbx << 8) | mby;
  endfunction

  // Beat kinds of a macroblock in their order, luma then chroma.
  function automatic bit kind_is_chroma(int kind);
    return (kind == 4) || (kind == 5) || (kind == 7);
  endfunction

  // LINE FILTER
  // Filters one line p3..p0 | q0..q3 in place; p[0] is p0 and q[0] is q0.
  function automatic void filter_line(ref int p [4], ref int q [4], input int bs, input int alpha,
                                      input int beta, input int tc0, input bit chroma);
    int p0, p1, p2, p3, q0, q1, q2, q3;
    int ap, aq, tc, delta;
    p0 = p[0];
    p1 = p[1];
    p2 = p[2];
    p3 = p[3];
    q0 = q[0];
    q1 = q[1];
    q2 = q[2];
    q3 = q[3];
    if (bs == 0) return;
    if (!(abs_int(p0 - q0) < alpha && abs_int(p1 - p0) < beta && abs_int(q1 - q0) < beta)) return;
    ap = abs_int(p2 - p0);
    aq = abs_int(q2 - q0);

    // Normal filter
    if (bs < 4) begin
      tc = chroma ? tc0 + 1 : tc0 + int'(ap < beta) + int'(aq < beta);
      delta = clip3(-tc, tc, (((q0 - p0) <<< 2) + (p1 - q1) + 4) >>> 3);
      p[0] = clip3(0, 255, p0 + delta);
      q[0] = clip3(0, 255, q0 - delta);
      if (!chroma) begin
        if (ap < beta) p[1] = p1 + clip3(-tc0, tc0, (p2 + ((p0 + q0 + 1) >>> 1) - (p1 <<< 1)) >>> 1);
        if (aq < beta) q[1] = q1 + clip3(-tc0, tc0, (q2 + ((p0 + q0 + 1) >>> 1) - (q1 <<< 1)) >>> 1);
      end
      return;
    end

    // Strong filter
    if (chroma) begin
      p[0] = (2 * p1 + p0 + q1 + 2) >>> 2;
      q[0] = (2 * q1 + q0 + p1 + 2) >>> 2;
      return;
    end
    if (ap < beta && abs_int(p0 - q0) < ((alpha >>> 2) + 2)) begin
      p[0] = (p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1 + 4) >>> 3;
      p[1] = (p2 + p1 + p0 + q0 + 2) >>> 2;
      p[2] = (2 * p3 + 3 * p2 + p1 + p0 + q0 + 4) >>> 3;
    end else begin
      p[0] = (2 * p1 + p0 + q1 + 2) >>> 2;
    end
    if (aq < beta && abs_int(p0 - q0) < ((alpha >>> 2) + 2)) begin
      q[0] = (q2 + 2 * q1 + 2 * q0 + 2 * p0 + p1 + 4) >>> 3;
      q[1] = (q2 + q1 + q0 + p0 + 2) >>> 2;
      q[2] = (2 * q3 + 3 * q2 + q1 + q0 + p0 + 4) >>> 3;
    end else begin
      q[0] = (2 * q1 + q0 + p1 + 2) >>> 2;
    end
  endfunction

  // FRAME
  // One frame of both layers as the ports deliver it, and its filtered pictures.
  class dbf_frame;
    int number;
    int width;
    int height;
    int slice_alpha;
    int slice_beta;
    int chroma_offset;
    int region_count [2];
    int region_layer [$];
    int region_class [$];
    int region_x0 [$];
    int region_y0 [$];
    int region_x1 [$];
    int region_y1 [$];

    // Macroblock fields, index (layer * height + mby) * width + mbx
    bit intra [];
    int qp [];
    int roi_class [];
    bit coded [];          // times 16, plus block
    int ref_index [];      // times 16, plus block
    int motion_x [];       // times 16, plus block
    int motion_y [];       // times 16, plus block

    // Pictures, index (layer * rows + row) * columns + column
    byte unsigned luma [];
    byte unsigned cb [];
    byte unsigned cr [];

    string error;

    function void allocate(int frame_width, int frame_height);
      int mbs;
      width = frame_width;
      height = frame_height;
      mbs = 2 * width * height;
      intra = new[mbs];
      qp = new[mbs];
      roi_class = new[mbs];
      coded = new[mbs * 16];
      ref_index = new[mbs * 16];
      motion_x = new[mbs * 16];
      motion_y = new[mbs * 16];
      luma = new[mbs * 256];
      cb = new[mbs * 64];
      cr = new[mbs * 64];
    endfunction

    function int mb_index(int layer, int mbx, int mby);
      return (layer * height + mby) * width + mbx;
    endfunction

    function int luma_index(int layer, int row, int column);
      return (layer * height * 16 + row) * width * 16 + column;
    endfunction

    function int chroma_index(int layer, int row, int column);
      return (layer * height * 8 + row) * width * 8 + column;
    endfunction

    // Classes from the region list, last containing region of the layer wins
    function void rasterize();
      foreach (roi_class[i]) roi_class[i] = 0;
      foreach (region_layer[r]) begin
        for (int y = region_y0[r]; y <= region_y1[r]; y++) begin
          for (int x = region_x0[r]; x <= region_x1[r]; x++) begin
            if (x < width && y < height) roi_class[mb_index(region_layer[r], x, y)] = region_class[r];
          end
        end
      end
    endfunction

    // HEADER AND DESCRIPTOR DECODE
    function bit decode_header(logic [127:0] beat);
      if (beat[1:0] != 2'd0) begin
        error = "first parameter beat is not a frame header";
        return 0;
      end
      number = int'(beat[9:2]);
      slice_alpha = sext5(beat[30:26]);
      slice_beta = sext5(beat[35:31]);
      chroma_offset = sext5(beat[40:36]);
      region_count[0] = int'(beat[44:41]);
      region_count[1] = int'(beat[48:45]);
      allocate(int'(beat[17:10]), int'(beat[25:18]));
      return 1;
    endfunction

    function int parameter_beats();
      return 1 + region_count[0] + region_count[1] + 8 * width * height;
    endfunction

    function int sample_beats();
      return 12 * width * height;
    endfunction

    function bit decode_parameters(input logic [127:0] beats [$]);
      int position;
      logic [503:0] payload;
      if (beats.size() == 0 || !decode_header(beats[0])) return 0;
      if (beats.size() != parameter_beats()) begin
        error = $sformatf("frame %0d has %0d parameter beats, expected %0d", number, beats.size(), parameter_beats());
        return 0;
      end
      region_layer.delete();
      region_class.delete();
      region_x0.delete();
      region_y0.delete();
      region_x1.delete();
      region_y1.delete();
      position = 1;

      // Regions
      for (int r = 0; r < region_count[0] + region_count[1]; r++) begin
        if (beats[position][1:0] != 2'd1) begin
          error = $sformatf("frame %0d beat %0d is not a region", number, position);
          return 0;
        end
        region_layer.push_back(int'(beats[position][2]));
        region_class.push_back(int'(beats[position][4:3]));
        region_x0.push_back(int'(beats[position][12:5]));
        region_y0.push_back(int'(beats[position][20:13]));
        region_x1.push_back(int'(beats[position][28:21]));
        region_y1.push_back(int'(beats[position][36:29]));
        position++;
      end
      rasterize();

      // Descriptors
      for (int m = 0; m < width * height; m++) begin
        for (int layer = 0; layer < 2; layer++) begin
          int index;
          index = mb_index(layer, m % width, m / width);
          for (int b = 0; b < 4; b++) begin
            if (beats[position + b][1:0] != ((b == 0) ? 2'd2 : 2'd3)) begin
              error = $sformatf("frame %0d beat %0d has the wrong descriptor type", number, position + b);
              return 0;
            end
            payload[126 * b +: 126] = beats[position + b][127:2];
          end
          position += 4;
          intra[index] = payload[480];
          qp[index] = int'(payload[486:481]);
          for (int j = 0; j < 16; j++) begin
            coded[index * 16 + j] = payload[30 * j];
            ref_index[index * 16 + j] = int'(payload[30 * j + 1 +: 3]);
            motion_x[index * 16 + j] = int'($signed(payload[30 * j + 4 +: 14]));
            motion_y[index * 16 + j] = int'($signed(payload[30 * j + 18 +: 12]));
          end
        end
      end
      return 1;
    endfunction

    // SAMPLE DECODE
    function bit decode_samples(input logic [511:0] beats [$]);
      int position;
      if (beats.size() != sample_beats()) begin
        error = $sformatf("frame %0d has %0d sample beats, expected %0d", number, beats.size(), sample_beats());
        return 0;
      end
      position = 0;
      for (int m = 0; m < width * height; m++) begin
        int mbx, mby;
        mbx = m % width;
        mby = m / width;
        for (int layer = 0; layer < 2; layer++) begin
          for (int beat = 0; beat < 6; beat++) begin
            for (int b = 0; b < 64; b++) begin
              byte unsigned value;
              value = beats[position][8 * b +: 8];
              if (beat < 4)
                luma[luma_index(layer, mby * 16 + b / 4, mbx * 16 + 4 * beat + b % 4)] = value;
              else if (beat == 4)
                cb[chroma_index(layer, mby * 8 + b / 8, mbx * 8 + b % 8)] = value;
              else
                cr[chroma_index(layer, mby * 8 + b / 8, mbx * 8 + b % 8)] = value;
            end
            position++;
          end
        end
      end
      return 1;
    endfunction

    // BOUNDARY STRENGTH
    function int strength(int layer, int p_mb, int p_block, int q_mb, int q_block, bit mb_edge);
      int p, q;
      if (intra[p_mb] || intra[q_mb]) return mb_edge ? 4 : 3;
      p = p_mb * 16 + p_block;
      q = q_mb * 16 + q_block;
      if (coded[p] || coded[q]) return 2;
      if (ref_index[p] != ref_index[q]) return 1;
      if (abs_int(motion_x[p] - motion_x[q]) >= 4) return 1;
      if (abs_int(motion_y[p] - motion_y[q]) >= 4) return 1;
      return 0;
    endfunction

    // THRESHOLDS
    // Gives indexA and indexB of an edge between macroblocks p_mb and q_mb.
    function void edge_indexes(int layer, int p_mb, int q_mb, bit chroma, dbf_offset_set_t offsets,
                               output int index_a, output int index_b);
      int average, offset_a, offset_b;
      logic [31:0] layer_register, class_register;
      if (chroma) begin
        average = (QPC_TABLE[clip3(0, 51, qp[p_mb] + chroma_offset)] +
                   QPC_TABLE[clip3(0, 51, qp[q_mb] + chroma_offset)] + 1) >>> 1;
      end else begin
        average = (qp[p_mb] + qp[q_mb] + 1) >>> 1;
      end
      layer_register = (layer == 0) ? offsets.base_offset : offsets.enh_offset;
      class_register = offsets.class_offset[roi_class[q_mb]];
      offset_a = slice_alpha + sext5(layer_register[4:0]) + sext5(class_register[4:0]);
      offset_b = slice_beta + sext5(layer_register[12:8]) + sext5(class_register[12:8]);
      index_a = clip3(0, 51, average + offset_a);
      index_b = clip3(0, 51, average + offset_b);
    endfunction

    function int tc0_of(int index_a, int bs);
      case (bs)
        1: return TC0_BS1[index_a];
        2: return TC0_BS2[index_a];
        3: return TC0_BS3[index_a];
        default: return 0;
      endcase
    endfunction

    // PLANE ACCESS
    function int read_sample(int plane, int layer, int row, int column);
      if (plane == 0) return luma[luma_index(layer, row, column)];
      if (plane == 1) return cb[chroma_index(layer, row, column)];
      return cr[chroma_index(layer, row, column)];
    endfunction

    function void write_sample(int plane, int layer, int row, int column, int value);
      if (plane == 0) luma[luma_index(layer, row, column)] = byte'(value);
      else if (plane == 1) cb[chroma_index(layer, row, column)] = byte'(value);
      else cr[chroma_index(layer, row, column)] = byte'(value);
    endfunction

    // Filters one line across an edge at (row, column), vertical or horizontal
    function void edge_line(int plane, int layer, int row, int column, bit vertical, int bs, int alpha,
                            int beta, int tc0);
      int p [4];
      int q [4];
      for (int i = 0; i < 4; i++) begin
        if (vertical) begin
          p[i] = read_sample(plane, layer, row, column - 1 - i);
          q[i] = read_sample(plane, layer, row, column + i);
        end else begin
          p[i] = read_sample(plane, layer, row - 1 - i, column);
          q[i] = read_sample(plane, layer, row + i, column);
        end
      end
      filter_line(p, q, bs, alpha, beta, tc0, plane != 0);
      for (int i = 0; i < 4; i++) begin
        if (vertical) begin
          write_sample(plane, layer, row, column - 1 - i, p[i]);
          write_sample(plane, layer, row, column + i, q[i]);
        end else begin
          write_sample(plane, layer, row - 1 - i, column, p[i]);
          write_sample(plane, layer, row + i, column, q[i]);
        end
      end
    endfunction

    // One edge of a macroblock, luma edge 0 to 3 or chroma edge 0 to 1
    function void filter_edge(int layer, int mbx, int mby, bit vertical, bit chroma, int edge_number,
                              dbf_offset_set_t offsets);
      int q_mb, p_mb, luma_edge, index_a, index_b, alpha, beta;
      int bs [4];
      q_mb = mb_index(layer, mbx, mby);
      luma_edge = chroma ? 2 * edge_number : edge_number;
      if (luma_edge == 0) p_mb = vertical ? mb_index(layer, mbx - 1, mby) : mb_index(layer, mbx, mby - 1);
      else p_mb = q_mb;

      // Segment strengths
      for (int s = 0; s < 4; s++) begin
        int q_block, p_block;
        q_block = vertical ? 4 * s + luma_edge : 4 * luma_edge + s;
        if (luma_edge != 0) p_block = vertical ? q_block - 1 : q_block - 4;
        else p_block = vertical ? q_block + 3 : q_block + 12;
        bs[s] = strength(layer, p_mb, p_block, q_mb, q_block, luma_edge == 0);
      end

      edge_indexes(layer, p_mb, q_mb, chroma, offsets, index_a, index_b);
      alpha = ALPHA_TABLE[index_a];
      beta = BETA_TABLE[index_b];

      if (!chroma) begin
        for (int line = 0; line < 16; line++) begin
          int segment_bs;
          segment_bs = bs[line / 4];
          if (vertical) edge_line(0, layer, mby * 16 + line, mbx * 16 + 4 * edge_number, 1, segment_bs, alpha,
                                  beta, tc0_of(index_a, segment_bs));
          else edge_line(0, layer, mby * 16 + 4 * edge_number, mbx * 16 + line, 0, segment_bs, alpha, beta,
                         tc0_of(index_a, segment_bs));
        end
      end else begin
        for (int plane = 1; plane < 3; plane++) begin
          for (int line = 0; line < 8; line++) begin
            int segment_bs;
            segment_bs = bs[line / 2];
            if (vertical) edge_line(plane, layer, mby * 8 + line, mbx * 8 + 4 * edge_number, 1, segment_bs, alpha,
                                    beta, tc0_of(index_a, segment_bs));
            else edge_line(plane, layer, mby * 8 + 4 * edge_number, mbx * 8 + line, 0, segment_bs, alpha, beta,
                           tc0_of(index_a, segment_bs));
          end
        end
      end
    endfunction

    // MACROBLOCK ORDER FILTER
    // Macroblocks in raster order, each its luma vertical then horizontal edges, then chroma likewise.
    // Every edge reads the samples that earlier edges wrote, those of earlier macroblocks included.
    function void filter(dbf_offset_set_t offsets);
      for (int layer = 0; layer < 2; layer++) begin
        for (int mby = 0; mby < height; mby++) begin
          for (int mbx = 0; mbx < width; mbx++) begin
            for (int e = 0; e < 4; e++) if (mbx > 0 || e > 0) filter_edge(layer, mbx, mby, 1, 0, e, offsets);
            for (int e = 0; e < 4; e++) if (mby > 0 || e > 0) filter_edge(layer, mbx, mby, 0, 0, e, offsets);
            for (int e = 0; e < 2; e++) if (mbx > 0 || e > 0) filter_edge(layer, mbx, mby, 1, 1, e, offsets);
            for (int e = 0; e < 2; e++) if (mby > 0 || e > 0) filter_edge(layer, mbx, mby, 0, 1, e, offsets);
          end
        end
      end
    endfunction

    // FILTERED BEATS
    function logic [511:0] output_beat(int layer, int kind, int mbx, int mby);
      logic [511:0] beat;
      int row, column;
      beat = '0;
      for (int b = 0; b < 64; b++) begin
        byte unsigned value;
        value = 0;
        case (kind)
          0, 1, 2, 3, 6: begin
            row = mby * 16 + b / 16 + ((kind == 6) ? 12 : 4 * (kind - 1));
            column = mbx * 16 + b % 16;
            if (row >= 0) value = luma[luma_index(layer, row, column)];
          end
          4, 5: begin
            row = mby * 8 + b / 8 - 2;
            column = mbx * 8 + b % 8;
            if (row >= 0) value = (kind == 4) ? cb[chroma_index(layer, row, column)] : cr[chroma_index(layer, row, column)];
          end
          7: begin
            if (b < 32) begin
              row = mby * 8 + (b % 16) / 8 + 6;
              column = mbx * 8 + b % 8;
              value = (b < 16) ? cb[chroma_index(layer, row, column)] : cr[chroma_index(layer, row, column)];
            end
          end
          default: ;
        endcase
        beat[8 * b +: 8] = value;
      end
      return beat;
    endfunction

    // Keys of one layer's luma or chroma beats, in the order that the output keeps
    function void beat_order(int layer, bit chroma, ref int keys [$]);
      keys.delete();
      for (int mby = 0; mby < height; mby++) begin
        for (int mbx = 0; mbx < width; mbx++) begin
          if (chroma) begin
            keys.push_back(beat_key(layer, 4, mbx, mby));
            keys.push_back(beat_key(layer, 5, mbx, mby));
            if (mby == height - 1) keys.push_back(beat_key(layer, 7, mbx, mby));
          end else begin
            for (int kind = 0; kind < 4; kind++) keys.push_back(beat_key(layer, kind, mbx, mby));
            if (mby == height - 1) keys.push_back(beat_key(layer, 6, mbx, mby));
          end
        end
      end
    endfunction

    function void output_beats(output logic [511:0] beats [int]);
      int keys [$];
      beats.delete();
      for (int layer = 0; layer < 2; layer++) begin
        for (int chroma = 0; chroma < 2; chroma++) begin
          beat_order(layer, chroma[0], keys);
          foreach (keys[i]) begin
            beats[keys[i]] = output_beat(layer, (keys[i] >> 16) & 255, (keys[i] >> 8) & 255, keys[i] & 255);
          end
        end
      end
    endfunction
  endclass

  // MODEL ENTRY
  // Gives every filtered beat of one frame from its port beats and committed offsets.
  // Returns 0 with the reason in error when the beats do not form one frame.
  function automatic bit filter_frame(input logic [127:0] parameter_beats [$], input logic [511:0] sample_beats [$],
                                      input dbf_offset_set_t offsets, output logic [511:0] beats [int],
                                      output string error);
    dbf_frame frame;
    frame = new();
    error = "";
    if (!frame.decode_parameters(parameter_beats) || !frame.decode_samples(sample_beats)) begin
      error = frame.error;
      return 0;
    end
    frame.filter(offsets);
    frame.output_beats(beats);
    return 1;
  endfunction

endpackage
