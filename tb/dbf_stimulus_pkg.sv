// Frame generation and port beat encoding for the testbench.
package dbf_stimulus_pkg;
  import dbf_model_pkg::*;

  // RANDOM SOURCE
  // A seeded generator of its own, so that a run repeats on every simulator.
  class dbf_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return int'(state >> 16);
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // FRAME SETTINGS
  class dbf_frame_settings;
    int qp_low = 20;
    int qp_high = 45;
    int intra_percent = 15;
    int coded_percent = 25;
    int motion_step = 6;             // motion spread around the macroblock's vector
    int extreme_motion_percent = 0;
    int step_size = 12;              // sample step between macroblocks
    int noise = 2;
    int flat_percent = 20;
    int region_count_max = 4;
    bit slice_offsets = 1;
  endclass

  // BEAT ENCODING
  function automatic logic [127:0] header_beat(dbf_frame frame);
    logic [127:0] beat;
    beat = '0;
    beat[9:2] = 8'(frame.number);
    beat[17:10] = 8'(frame.width);
    beat[25:18] = 8'(frame.height);
    beat[30:26] = 5'(frame.slice_alpha);
    beat[35:31] = 5'(frame.slice_beta);
    beat[40:36] = 5'(frame.chroma_offset);
    beat[44:41] = 4'(frame.region_count[0]);
    beat[48:45] = 4'(frame.region_count[1]);
    return beat;
  endfunction

  function automatic logic [127:0] region_beat(dbf_frame frame, int r);
    logic [127:0] beat;
    beat = '0;
    beat[1:0] = 2'd1;
    beat[2] = frame.region_layer[r][0];
    beat[4:3] = 2'(frame.region_class[r]);
    beat[12:5] = 8'(frame.region_x0[r]);
    beat[20:13] = 8'(frame.region_y0[r]);
    beat[28:21] = 8'(frame.region_x1[r]);
    beat[36:29] = 8'(frame.region_y1[r]);
    return beat;
  endfunction

  function automatic void encode_parameters(dbf_frame frame, ref logic [127:0] beats [$]);
    logic [503:0] payload;
    logic [127:0] beat;
    beats.delete();
    beats.push_back(header_beat(frame));
    foreach (frame.region_layer[r]) beats.push_back(region_beat(frame, r));
    for (int m = 0; m < frame.width * frame.height; m++) begin
      for (int layer = 0; layer < 2; layer++) begin
        int index;
        index = frame.mb_index(layer, m % frame.width, m / frame.width);
        payload = '0;
        for (int j = 0; j < 16; j++) begin
          payload[30 * j] = frame.coded[index * 16 + j];
          payload[30 * j + 1 +: 3] = 3'(frame.ref_index[index * 16 + j]);
          payload[30 * j + 4 +: 14] = 14'(frame.motion_x[index * 16 + j]);
          payload[30 * j + 18 +: 12] = 12'(frame.motion_y[index * 16 + j]);
        end
        payload[480] = frame.intra[index];
        payload[486:481] = 6'(frame.qp[index]);
        for (int b = 0; b < 4; b++) begin
          beat = {payload[126 * b +: 126], (b == 0) ? 2'd2 : 2'd3};
          beats.push_back(beat);
        end
      end
    end
  endfunction

  function automatic void encode_samples(dbf_frame frame, ref logic [511:0] beats [$]);
    logic [511:0] beat;
    beats.delete();
    for (int m = 0; m < frame.width * frame.height; m++) begin
      int mbx, mby;
      mbx = m % frame.width;
      mby = m / frame.width;
      for (int layer = 0; layer < 2; layer++) begin
        for (int k = 0; k < 6; k++) begin
          for (int b = 0; b < 64; b++) begin
            if (k < 4)
              beat[8 * b +: 8] = frame.luma[frame.luma_index(layer, mby * 16 + b / 4, mbx * 16 + 4 * k + b % 4)];
            else if (k == 4)
              beat[8 * b +: 8] = frame.cb[frame.chroma_index(layer, mby * 8 + b / 8, mbx * 8 + b % 8)];
            else
              beat[8 * b +: 8] = frame.cr[frame.chroma_index(layer, mby * 8 + b / 8, mbx * 8 + b % 8)];
          end
          beats.push_back(beat);
        end
      end
    end
  endfunction

  // RANDOM FRAMES
  function automatic void add_region(dbf_frame frame, int layer, int region_class, int x0, int y0, int x1, int y1);
    frame.region_layer.push_back(layer);
    frame.region_class.push_back(region_class);
    frame.region_x0.push_back(x0);
    frame.region_y0.push_back(y0);
    frame.region_x1.push_back(x1);
    frame.region_y1.push_back(y1);
    frame.region_count[layer]++;
  endfunction

  function automatic void clear_regions(dbf_frame frame);
    frame.region_layer.delete();
    frame.region_class.delete();
    frame.region_x0.delete();
    frame.region_y0.delete();
    frame.region_x1.delete();
    frame.region_y1.delete();
    frame.region_count[0] = 0;
    frame.region_count[1] = 0;
  endfunction

  function automatic void random_regions(dbf_frame frame, dbf_random random, int count_max);
    frame.region_count[0] = 0;
    frame.region_count[1] = 0;
    for (int layer = 0; layer < 2; layer++) begin
      int count;
      count = random.range(0, count_max);
      for (int r = 0; r < count; r++) begin
        int x0, y0;
        x0 = random.range(0, frame.width - 1);
        y0 = random.range(0, frame.height - 1);
        // An empty region now and then
        if (random.chance(10))
          add_region(frame, layer, random.range(0, 3), x0, y0, x0 - 1, random.range(y0, frame.height - 1));
        else
          add_region(frame, layer, random.range(0, 3), x0, y0, random.range(x0, frame.width - 1),
                     random.range(y0, frame.height - 1));
      end
    end
  endfunction

  function automatic void random_descriptors(dbf_frame frame, dbf_random random, dbf_frame_settings settings);
    for (int index = 0; index < 2 * frame.width * frame.height; index++) begin
      int base_x, base_y, base_ref;
      frame.intra[index] = random.chance(settings.intra_percent);
      frame.qp[index] = random.range(settings.qp_low, settings.qp_high);
      base_x = random.range(-64, 64);
      base_y = random.range(-64, 64);
      base_ref = random.range(0, 7);
      for (int j = 0; j < 16; j++) begin
        int slot;
        slot = index * 16 + j;
        frame.coded[slot] = random.chance(settings.coded_percent);
        frame.ref_index[slot] = random.chance(80) ? base_ref : random.range(0, 7);
        frame.motion_x[slot] = base_x + random.range(-settings.motion_step, settings.motion_step);
        frame.motion_y[slot] = base_y + random.range(-settings.motion_step, settings.motion_step);
        if (random.chance(settings.extreme_motion_percent)) begin
          frame.motion_x[slot] = random.chance(50) ? -8192 : 8191;
          frame.motion_y[slot] = random.chance(50) ? -2048 : 2047;
        end
      end
    end
  endfunction

  // Smooth pictures with steps at block edges, so that most edges pass the alpha and beta tests.
  function automatic void random_samples(dbf_frame frame, dbf_random random, dbf_frame_settings settings);
    for (int layer = 0; layer < 2; layer++) begin
      for (int plane = 0; plane < 3; plane++) begin
        int size, rows, columns, level;
        int block_level [];
        size = (plane == 0) ? 4 : 2;
        rows = frame.height * ((plane == 0) ? 16 : 8);
        columns = frame.width * ((plane == 0) ? 16 : 8);
        block_level = new[(rows / size) * (columns / size)];
        level = random.range(40, 200);
        foreach (block_level[i]) begin
          level += random.range(-settings.step_size, settings.step_size);
          if (random.chance(3)) level = random.range(0, 255);
          level = clip3(0, 255, level);
          block_level[i] = level;
        end
        for (int row = 0; row < rows; row++) begin
          for (int column = 0; column < columns; column++) begin
            int value, block;
            block = (row / size) * (columns / size) + column / size;
            value = block_level[block];
            if (!random.chance(settings.flat_percent)) value += random.range(-settings.noise, settings.noise);
            if (random.chance(1)) value = random.chance(50) ? 0 : 255;
            frame.write_sample(plane, layer, row, column, clip3(0, 255, value));
          end
        end
      end
    end
  endfunction

  function automatic dbf_frame random_frame(int number, int width, int height, dbf_random random,
                                            dbf_frame_settings settings);
    dbf_frame frame;
    frame = new();
    frame.number = number & 255;
    frame.allocate(width, height);
    if (settings.slice_offsets) begin
      frame.slice_alpha = random.range(-12, 12);
      frame.slice_beta = random.range(-12, 12);
      frame.chroma_offset = random.range(-12, 12);
    end
    random_regions(frame, random, settings.region_count_max);
    frame.rasterize();
    random_descriptors(frame, random, settings);
    random_samples(frame, random, settings);
    return frame;
  endfunction

endpackage
