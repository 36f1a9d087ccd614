`timescale 1ns / 1ps
module burbot_dbf_tb;
  import dbf_model_pkg::*;
  import dbf_stimulus_pkg::*;

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.712;
  int errors = 0;
  int error_prints = 0;
  longint core_cycle = 0;
  bit settings_read = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    settings_read = 1'b1;
  end

  function automatic void fail(string message);
    errors++;
    if (error_prints < 40) $display("BENCH ERROR at %0t ns (core cycle %0d): %s", $realtime, core_cycle, message);
    error_prints++;
  endfunction

  // CLOCKS
  // axi_clk toggles on every core_clk rising edge, so their rising edges stay aligned.
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    wait (settings_read);
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // DUT PORTS
  logic         core_rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic [511:0] smp_in_data = '0;
  logic         smp_in_sof = 1'b0;
  logic [7:0]   smp_in_frame = '0;
  logic         smp_in_valid = 1'b0;
  logic         smp_in_ready;
  logic [127:0] prm_in_data = '0;
  logic         prm_in_valid = 1'b0;
  logic         prm_in_ready;
  logic [511:0] flt_out_data;
  logic         flt_out_layer;
  logic [2:0]   flt_out_kind;
  logic [7:0]   flt_out_mbx;
  logic [7:0]   flt_out_mby;
  logic [7:0]   flt_out_frame;
  logic         flt_out_valid;
  logic         flt_out_ready = 1'b0;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  scan_out;

  burbot_dbf dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .smp_in_data   (smp_in_data),
    .smp_in_sof    (smp_in_sof),
    .smp_in_frame  (smp_in_frame),
    .smp_in_valid  (smp_in_valid),
    .smp_in_ready  (smp_in_ready),
    .prm_in_data   (prm_in_data),
    .prm_in_valid  (prm_in_valid),
    .prm_in_ready  (prm_in_ready),
    .flt_out_data  (flt_out_data),
    .flt_out_layer (flt_out_layer),
    .flt_out_kind  (flt_out_kind),
    .flt_out_mbx   (flt_out_mbx),
    .flt_out_mby   (flt_out_mby),
    .flt_out_frame (flt_out_frame),
    .flt_out_valid (flt_out_valid),
    .flt_out_ready (flt_out_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (32'd0),
    .scan_out      (scan_out)
  );

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_FRAMES = 12'h008;
  localparam logic [11:0] ADDR_BASE_OFFSET = 12'h010;
  localparam logic [11:0] ADDR_ENH_OFFSET = 12'h014;
  localparam logic [11:0] ADDR_CLASS_OFFSET = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h4442_4631;
  localparam logic [31:0] OFFSET_MASK = 32'h0000_1F1F;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [11:0] UNUSED_ADDRESSES [6] = '{12'h00C, 12'h018, 12'h01C, 12'h030, 12'h100, 12'hFFC};

  dbf_random traffic_random = new(64'd1);

  // RESET WINDOWS
  // A port may not complete a transfer from the third rising edge after its reset pin
  // falls up to and including the third after it rises.
  int core_low_edges = 0;
  int core_high_edges = 100;
  int axi_low_edges = 0;
  int axi_high_edges = 100;
  bit core_started = 1'b0;           // the power-up reset has acted
  bit axi_started = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      if (core_high_edges == 3) core_started <= 1'b1;
      core_high_edges <= (core_high_edges < 100) ? core_high_edges + 1 : core_high_edges;
      core_low_edges <= 0;
    end
  end

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_low_edges <= axi_low_edges + 1;
      axi_high_edges <= 0;
    end else begin
      if (axi_high_edges == 3) axi_started <= 1'b1;
      axi_high_edges <= (axi_high_edges < 100) ? axi_high_edges + 1 : axi_high_edges;
      axi_low_edges <= 0;
    end
  end

  // The edge counters above update after this edge, so the edge itself is numbered +1
  function automatic bit core_edge_blocked();
    return !core_rst_n ? (core_low_edges + 1 >= 3) : (core_high_edges + 1 <= 3);
  endfunction

  function automatic bit axi_edge_blocked();
    return !axi_rst_n ? (axi_low_edges + 1 >= 3) : (axi_high_edges + 1 <= 3);
  endfunction

  // OFFSET HISTORY
  // Each committed set is one generation. A frame may use any generation that was current
  // between the acceptance of its frame start and its first filtered beat.
  dbf_offset_set_t set_history [$];
  int confirmed_generation = 0;
  int frames_since_axi_reset = 0;
  int max_generation_used = 0;

  // SCOREBOARD FRAME
  class sb_frame;
    int number;
    int width;
    int height;
    logic [127:0] parameter_beats [$];
    logic [511:0] sample_beats [$];
    int parameter_total;
    bit paired;
    bit seen_output;
    bit modeled;
    bit failed;
    bit abandoned;
    bit aborted;                     // a parameter beat of the wrong type, so the values are not specified
    int generation_low;
    int generation_high;
    int candidates;
    bit alive [4];
    logic [511:0] results [int];
    logic [511:0] received [int];
    int beats_total;
    int beats_received;
    longint first_output_cycle;

    function new(int frame_number);
      number = frame_number;
    endfunction

    function bit inputs_complete();
      return paired && parameter_beats.size() == parameter_total && sample_beats.size() == 12 * width * height;
    endfunction
  endclass

  sb_frame parameter_starts [$];
  sb_frame sample_starts [$];
  sb_frame parameter_current;
  sb_frame sample_current;
  sb_frame started_frames [$];
  int expected_keys [4][$];
  sb_frame expected_owner [4][$];
  int frames_paired = 0;
  int frames_checked = 0;
  longint last_output_cycle = 0;
  logic [31:0] sample_accept_cycle [$];
  int track_sample_cycles = 0;

  function automatic bit number_behind(int a, int b);
    int distance;
    distance = (b - a) & 255;
    return distance >= 1 && distance <= 127;
  endfunction

  // MODEL RUN
  function automatic void check_beat(sb_frame frame, int key, logic [511:0] data);
    int any_alive;
    any_alive = 0;
    for (int c = 0; c < frame.candidates; c++) begin
      if (frame.alive[c] && frame.results[(c << 28) | key] !== data) frame.alive[c] = 1'b0;
      if (frame.alive[c]) any_alive++;
    end
    if (any_alive == 0 && !frame.failed) begin
      logic [511:0] expected;
      int shown;
      frame.failed = 1'b1;
      expected = frame.results[key];
      fail($sformatf("frame %0d beat layer %0d kind %0d mb (%0d,%0d) differs from the model", frame.number,
                     (key >> 24) & 1, (key >> 16) & 7, (key >> 8) & 255, key & 255));
      shown = 0;
      for (int b = 0; b < 64 && shown < 6; b++) begin
        if (data[8 * b +: 8] !== expected[8 * b +: 8]) begin
          $display("  byte %0d: got %0d, expected %0d (generation %0d)", b, data[8 * b +: 8], expected[8 * b +: 8],
                   frame.generation_low);
          shown++;
        end
      end
    end
  endfunction

  function automatic void finish_frame(sb_frame frame);
    int used;
    used = -1;
    for (int c = 0; c < frame.candidates; c++) if (frame.alive[c]) used = (used == -1) ? c : -2;
    if (used >= 0) begin
      if (frame.generation_low + used < max_generation_used)
        fail($sformatf("frame %0d used an offset set older than an earlier frame", frame.number));
      else max_generation_used = frame.generation_low + used;
    end
    frames_checked++;
  endfunction

  function automatic void run_model(sb_frame frame);
    logic [511:0] beats [int];
    string reason;
    if (frame.aborted || frame.modeled || !frame.seen_output || !frame.inputs_complete()) return;
    frame.modeled = 1'b1;
    frame.candidates = frame.generation_high - frame.generation_low + 1;
    if (frame.candidates > 4) frame.candidates = 4;
    for (int c = 0; c < frame.candidates; c++) begin
      frame.alive[c] = 1'b1;
      if (!filter_frame(frame.parameter_beats, frame.sample_beats, set_history[frame.generation_low + c], beats,
                        reason)) begin
        fail($sformatf("the model refused frame %0d: %s", frame.number, reason));
        frame.failed = 1'b1;
        return;
      end
      foreach (beats[key]) frame.results[(c << 28) | key] = beats[key];
    end
    foreach (frame.received[key]) check_beat(frame, key, frame.received[key]);
    frame.received.delete();
    if (frame.beats_received == frame.beats_total) finish_frame(frame);
  endfunction

  // FRAME ALIGNMENT
  function automatic void start_frame(sb_frame parameters, sb_frame samples);
    int keys [$];
    dbf_frame shape;
    parameters.paired = 1'b1;
    parameters.sample_beats = samples.sample_beats;
    if (sample_current == samples) sample_current = parameters;
    parameters.generation_low = confirmed_generation;
    parameters.beats_total = 2 * parameters.width * parameters.height * 6 + 2 * parameters.width * 2;
    shape = new();
    shape.width = parameters.width;
    shape.height = parameters.height;
    for (int stream = 0; stream < 4; stream++) begin
      shape.beat_order(stream / 2, stream % 2, keys);
      foreach (keys[i]) begin
        expected_keys[stream].push_back(keys[i]);
        expected_owner[stream].push_back(parameters);
      end
    end
    started_frames.push_back(parameters);
    frames_paired++;
    frames_since_axi_reset++;
    if (parameters.sample_beats.size() >= 12 * parameters.width * parameters.height && sample_current == parameters)
      sample_current = null;
    run_model(parameters);
  endfunction

  function automatic void try_pairing();
    while (parameter_starts.size() > 0 && sample_starts.size() > 0) begin
      sb_frame parameters, samples;
      parameters = parameter_starts[0];
      samples = sample_starts[0];
      if (parameters.number == samples.number) begin
        void'(parameter_starts.pop_front());
        void'(sample_starts.pop_front());
        start_frame(parameters, samples);
      end else if (number_behind(parameters.number, samples.number)) begin
        void'(parameter_starts.pop_front());
        if (parameter_current == parameters) parameter_current = null;
      end else if (number_behind(samples.number, parameters.number)) begin
        void'(sample_starts.pop_front());
        if (sample_current == samples) sample_current = null;
      end else begin
        fail($sformatf("frame numbers %0d and %0d are 128 apart", parameters.number, samples.number));
        void'(parameter_starts.pop_front());
        void'(sample_starts.pop_front());
      end
    end
  endfunction

  function automatic void accept_parameter(logic [127:0] beat);
    if (parameter_current == null) begin
      if (beat[1:0] == 2'd0) begin
        sb_frame frame;
        frame = new(int'(beat[9:2]));
        frame.width = int'(beat[17:10]);
        frame.height = int'(beat[25:18]);
        frame.parameter_total = 1 + int'(beat[44:41]) + int'(beat[48:45]) + 8 * frame.width * frame.height;
        frame.parameter_beats.push_back(beat);
        parameter_current = frame;
        parameter_starts.push_back(frame);
        try_pairing();
      end
    end else begin
      int position, regions;
      logic [1:0] expected;

      // A beat of the wrong type is discarded and the rest of the frame up to the next header with it
      position = parameter_current.parameter_beats.size();
      regions = parameter_current.parameter_total - 1 - 8 * parameter_current.width * parameter_current.height;
      if (position <= regions) expected = 2'd1;
      else expected = ((position - 1 - regions) % 4 == 0) ? 2'd2 : 2'd3;
      if (beat[1:0] != expected) begin
        parameter_current.aborted = 1'b1;
        parameter_current = null;
        return;
      end

      parameter_current.parameter_beats.push_back(beat);
      if (parameter_current.parameter_beats.size() == parameter_current.parameter_total) begin
        sb_frame frame;
        frame = parameter_current;
        parameter_current = null;
        run_model(frame);
      end
    end
  endfunction

  function automatic void accept_sample(logic [511:0] beat, logic sof, logic [7:0] number);
    if (sof) begin
      sb_frame frame;
      if (sample_current != null && sample_current.paired)
        fail($sformatf("bench stimulus: frame start inside frame %0d", sample_current.number));
      frame = new(int'(number));
      frame.sample_beats.push_back(beat);
      sample_current = frame;
      sample_starts.push_back(frame);
      try_pairing();
    end else if (sample_current != null) begin
      sample_current.sample_beats.push_back(beat);
      if (sample_current.paired && sample_current.sample_beats.size() == 12 * sample_current.width *
          sample_current.height) begin
        sb_frame frame;
        frame = sample_current;
        sample_current = null;
        run_model(frame);
      end
    end
  endfunction

  // A core reset abandons every frame that has not left in full, and both inputs
  // wait for their next frame start.
  function automatic void abandon_frames();
    for (int stream = 0; stream < 4; stream++) begin
      expected_keys[stream].delete();
      expected_owner[stream].delete();
    end
    foreach (started_frames[i]) started_frames[i].abandoned = 1'b1;
    started_frames.delete();
    parameter_starts.delete();
    sample_starts.delete();
    parameter_current = null;
    sample_current = null;
  endfunction

  function automatic void accept_output(logic [511:0] data, int layer, int kind, int mbx, int mby, int number);
    int stream, key;
    sb_frame frame;
    stream = layer * 2 + int'(kind_is_chroma(kind));
    key = beat_key(layer, kind, mbx, mby);
    last_output_cycle = core_cycle;
    if (expected_keys[stream].size() == 0) begin
      fail($sformatf("unexpected beat: frame %0d layer %0d kind %0d mb (%0d,%0d)", number, layer, kind, mbx, mby));
      return;
    end
    frame = expected_owner[stream][0];
    if (frame.number != number || expected_keys[stream][0] != key) begin
      fail($sformatf("beat out of order: got frame %0d layer %0d kind %0d mb (%0d,%0d), expected frame %0d kind %0d mb (%0d,%0d)",
                     number, layer, kind, mbx, mby, frame.number, (expected_keys[stream][0] >> 16) & 7,
                     (expected_keys[stream][0] >> 8) & 255, expected_keys[stream][0] & 255));
      return;
    end
    void'(expected_keys[stream].pop_front());
    void'(expected_owner[stream].pop_front());
    frame.beats_received++;
    if (!frame.seen_output) begin
      frame.seen_output = 1'b1;
      frame.first_output_cycle = core_cycle;
      frame.generation_high = set_history.size() - 1;
    end
    if (frame.aborted) begin
      frame.received.delete();
    end else if (frame.modeled) begin
      check_beat(frame, key, data);
      if (frame.beats_received == frame.beats_total) finish_frame(frame);
    end else begin
      frame.received[key] = data;
      run_model(frame);
    end
    if (frame.beats_received == frame.beats_total) begin
      foreach (started_frames[i]) if (started_frames[i] == frame) begin
        started_frames.delete(i);
        break;
      end
    end
  endfunction

  function automatic int beats_outstanding();
    return expected_keys[0].size() + expected_keys[1].size() + expected_keys[2].size() + expected_keys[3].size();
  endfunction

  // CORE PORT MONITOR
  logic         stall_valid = 1'b0;
  logic [539:0] stall_beat = '0;

  always @(posedge core_clk) begin
    bit blocked;
    blocked = core_edge_blocked();

    // No transfer while the core is in reset
    if (blocked && core_started) begin
      if (smp_in_valid && smp_in_ready) fail("sample beat accepted during core reset");
      if (prm_in_valid && prm_in_ready) fail("parameter beat accepted during core reset");
      if (flt_out_valid && flt_out_ready) fail("filtered beat sent during core reset");
    end else if (core_started) begin
      if ($isunknown({smp_in_ready, prm_in_ready, flt_out_valid})) fail("a ready or valid output is unknown");
      if (flt_out_valid && $isunknown({flt_out_layer, flt_out_kind, flt_out_mbx, flt_out_mby, flt_out_frame}))
        fail("filtered beat sidebands unknown");
      if (smp_in_valid && smp_in_ready) begin
        accept_sample(smp_in_data, smp_in_sof, smp_in_frame);
        if (track_sample_cycles > 0) sample_accept_cycle.push_back(32'(core_cycle));
      end
      if (prm_in_valid && prm_in_ready) accept_parameter(prm_in_data);
      if (flt_out_valid && flt_out_ready)
        accept_output(flt_out_data, int'(flt_out_layer), int'(flt_out_kind), int'(flt_out_mbx), int'(flt_out_mby),
                      int'(flt_out_frame));
    end

    // Filtered beat held until accepted
    if (stall_valid && core_rst_n && !blocked) begin
      if (!flt_out_valid) fail("flt_out_valid fell before the beat was accepted");
      else if ({flt_out_data, flt_out_layer, flt_out_kind, flt_out_mbx, flt_out_mby, flt_out_frame} !== stall_beat)
        fail("filtered beat changed before it was accepted");
    end
    stall_valid <= core_started && core_rst_n && !blocked && flt_out_valid && !flt_out_ready;
    stall_beat <= {flt_out_data, flt_out_layer, flt_out_kind, flt_out_mbx, flt_out_mby, flt_out_frame};

    // The reset takes hold on its third edge
    if (!core_rst_n && core_low_edges + 1 == 3) abandon_frames();
  end

  // SAMPLE DRIVER
  logic [511:0] sample_queue [$];
  bit           sample_queue_sof [$];
  logic [7:0]   sample_queue_number [$];
  int           sample_gap_percent = 0;
  bit           sample_hold = 1'b0;

  always @(posedge core_clk) begin
    bit accepted;
    accepted = smp_in_valid && smp_in_ready && !core_edge_blocked();
    if (accepted) begin
      void'(sample_queue.pop_front());
      void'(sample_queue_sof.pop_front());
      void'(sample_queue_number.pop_front());
    end
    if (!smp_in_valid || accepted) begin
      if (sample_queue.size() > 0 && !sample_hold && !traffic_random.chance(sample_gap_percent)) begin
        smp_in_valid <= 1'b1;
        smp_in_data <= sample_queue[0];
        smp_in_sof <= sample_queue_sof[0];
        smp_in_frame <= sample_queue_sof[0] ? sample_queue_number[0] : 8'(traffic_random.next());
      end else begin
        smp_in_valid <= 1'b0;
        smp_in_sof <= 1'b0;
      end
    end
  end

  // PARAMETER DRIVER
  logic [127:0] parameter_queue [$];
  int           parameter_gap_percent = 0;
  bit           parameter_hold = 1'b0;

  always @(posedge core_clk) begin
    bit accepted;
    accepted = prm_in_valid && prm_in_ready && !core_edge_blocked();
    if (accepted) void'(parameter_queue.pop_front());
    if (!prm_in_valid || accepted) begin
      if (parameter_queue.size() > 0 && !parameter_hold && !traffic_random.chance(parameter_gap_percent)) begin
        prm_in_valid <= 1'b1;
        prm_in_data <= parameter_queue[0];
      end else begin
        prm_in_valid <= 1'b0;
      end
    end
  end

  // OUTPUT READY
  int output_stall_percent = 0;
  bit output_hold = 1'b1;

  always @(posedge core_clk) begin
    flt_out_ready <= !output_hold && !traffic_random.chance(output_stall_percent);
  end

  // STALL BURSTS
  // Holds one port for up to a few hundred cycles at a time. Pins change at a falling edge.
  bit burst_stalls = 1'b0;

  initial begin
    wait (settings_read);
    forever begin
      @(negedge core_clk);
      if (burst_stalls) begin
        int port, length;
        repeat (traffic_random.range(20, 300)) @(negedge core_clk);
        port = traffic_random.range(0, 2);
        length = traffic_random.range(10, 400);
        if (port == 0) output_hold = 1'b1;
        else if (port == 1) sample_hold = 1'b1;
        else parameter_hold = 1'b1;
        repeat (length) @(negedge core_clk);
        output_hold = 1'b0;
        sample_hold = 1'b0;
        parameter_hold = 1'b0;
      end
    end
  end

  // AXI MASTER
  // One write and one read engine, each with a queue of requests. A request waiting at
  // reset release is offered in the first cycle after the reset ends.
  logic [11:0] write_request_address [$];
  logic [31:0] write_request_data [$];
  logic [11:0] read_request_address [$];
  int write_issued = 0;
  int write_finished = 0;
  int read_issued = 0;
  int read_finished = 0;
  int write_response [int];           // 2-bit response, or -1 when a reset dropped it
  logic [31:0] read_value [int];
  int read_response [int];
  int write_state = 0;                // 0 idle, 1 address and data, 2 response
  int read_state = 0;
  bit write_address_done = 1'b0;
  bit write_data_done = 1'b0;
  int write_delay = 0;
  int read_delay = 0;
  int axi_delay_percent = 0;
  int axi_skew_percent = 0;
  int address_wait = 0;
  int data_wait = 0;
  int writes_outstanding = 0;
  int reads_outstanding = 0;

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_bready <= 1'b0;
      if (write_state != 0) begin
        write_response[write_finished] = -1;
        write_finished++;
        write_state = 0;
      end
    end else begin
      case (write_state)
        0: if (write_request_address.size() > 0) begin
          s_axi_awaddr <= write_request_address.pop_front();
          s_axi_wdata <= write_request_data.pop_front();
          s_axi_wstrb <= 4'(traffic_random.next());
          address_wait = 0;
          data_wait = 0;
          if (axi_skew_percent > 0 && traffic_random.chance(axi_skew_percent)) begin
            if (traffic_random.chance(50)) address_wait = traffic_random.range(1, 4);
            else data_wait = traffic_random.range(1, 4);
          end
          s_axi_awvalid <= (address_wait == 0);
          s_axi_wvalid <= (data_wait == 0);
          write_address_done = 1'b0;
          write_data_done = 1'b0;
          write_state = 1;
        end
        1: begin
          // Address or data offered late, so that the slave holds the other one
          if (address_wait > 0) begin
            address_wait--;
            if (address_wait == 0) s_axi_awvalid <= 1'b1;
          end
          if (data_wait > 0) begin
            data_wait--;
            if (data_wait == 0) s_axi_wvalid <= 1'b1;
          end
          if (s_axi_awvalid && s_axi_awready) begin
            s_axi_awvalid <= 1'b0;
            write_address_done = 1'b1;
          end
          if (s_axi_wvalid && s_axi_wready) begin
            s_axi_wvalid <= 1'b0;
            write_data_done = 1'b1;
          end
          if (write_address_done && write_data_done) begin
            write_delay = traffic_random.chance(axi_delay_percent) ? traffic_random.range(1, 3) : 0;
            s_axi_bready <= (write_delay == 0);
            write_state = 2;
          end
        end
        default: begin
          if (s_axi_bvalid && s_axi_bready) begin
            write_response[write_finished] = int'(s_axi_bresp);
            write_finished++;
            s_axi_bready <= 1'b0;
            write_state = 0;
          end else begin
            if (write_delay > 0) write_delay--;
            s_axi_bready <= (write_delay == 0);
          end
        end
      endcase
    end
  end

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_arvalid <= 1'b0;
      s_axi_rready <= 1'b0;
      if (read_state != 0) begin
        read_response[read_finished] = -1;
        read_value[read_finished] = '0;
        read_finished++;
        read_state = 0;
      end
    end else begin
      case (read_state)
        0: if (read_request_address.size() > 0) begin
          s_axi_araddr <= read_request_address.pop_front();
          s_axi_arvalid <= 1'b1;
          read_state = 1;
        end
        1: if (s_axi_arvalid && s_axi_arready) begin
          s_axi_arvalid <= 1'b0;
          read_delay = traffic_random.chance(axi_delay_percent) ? traffic_random.range(1, 3) : 0;
          s_axi_rready <= (read_delay == 0);
          read_state = 2;
        end
        default: begin
          if (s_axi_rvalid && s_axi_rready) begin
            read_response[read_finished] = int'(s_axi_rresp);
            read_value[read_finished] = s_axi_rdata;
            read_finished++;
            s_axi_rready <= 1'b0;
            read_state = 0;
          end else begin
            if (read_delay > 0) read_delay--;
            s_axi_rready <= (read_delay == 0);
          end
        end
      endcase
    end
  end

  // AXI PORT MONITOR
  logic b_stall = 1'b0;
  logic [1:0] b_stall_resp = '0;
  logic r_stall = 1'b0;
  logic [33:0] r_stall_beat = '0;

  always @(posedge axi_clk) begin
    bit blocked;
    blocked = axi_edge_blocked();
    if (blocked && axi_started) begin
      if (s_axi_awvalid && s_axi_awready) fail("AXI write address accepted during AXI reset");
      if (s_axi_wvalid && s_axi_wready) fail("AXI write data accepted during AXI reset");
      if (s_axi_bvalid && s_axi_bready) fail("AXI write response during AXI reset");
      if (s_axi_arvalid && s_axi_arready) fail("AXI read address accepted during AXI reset");
      if (s_axi_rvalid && s_axi_rready) fail("AXI read data during AXI reset");
    end
    if (axi_started && !blocked) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        fail("an AXI ready or valid output is unknown");
      if (b_stall && axi_rst_n && (!s_axi_bvalid || s_axi_bresp !== b_stall_resp))
        fail("write response changed before it was accepted");
      if (r_stall && axi_rst_n && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} !== r_stall_beat))
        fail("read response changed before it was accepted");

      // One transaction of each kind in flight
      if (s_axi_awvalid && s_axi_awready) begin
        if (writes_outstanding > 0) fail("write address taken before the previous response was accepted");
        writes_outstanding <= writes_outstanding + 1;
      end
      if (s_axi_bvalid && s_axi_bready) writes_outstanding <= 0;
      if (s_axi_arvalid && s_axi_arready) begin
        if (reads_outstanding > 0) fail("read address taken before the previous response was accepted");
        reads_outstanding <= reads_outstanding + 1;
      end
      if (s_axi_rvalid && s_axi_rready) reads_outstanding <= 0;
    end
    if (!axi_rst_n) begin
      writes_outstanding <= 0;
      reads_outstanding <= 0;
    end
    b_stall <= axi_started && axi_rst_n && !blocked && s_axi_bvalid && !s_axi_bready;
    b_stall_resp <= s_axi_bresp;
    r_stall <= axi_started && axi_rst_n && !blocked && s_axi_rvalid && !s_axi_rready;
    r_stall_beat <= {s_axi_rresp, s_axi_rdata};

    // Registers return to their defaults when the reset takes hold
    if (!axi_rst_n && axi_low_edges + 1 == 3) frames_since_axi_reset = 0;
  end

  // AXI TASKS
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output int response);
    int ticket;
    ticket = write_issued++;
    write_request_address.push_back(address);
    write_request_data.push_back(data);
    wait (write_finished > ticket);
    response = write_response[ticket];
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output int response);
    int ticket;
    ticket = read_issued++;
    read_request_address.push_back(address);
    wait (read_finished > ticket);
    data = read_value[ticket];
    response = read_response[ticket];
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] data, int response);
    int actual;
    axi_write(address, data, actual);
    if (actual != response)
      fail($sformatf("write 0x%03h = 0x%08h: response %0d, expected %0d", address, data, actual, response));
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    int response;
    axi_read(address, data, response);
    if (response != OKAY) fail($sformatf("read 0x%03h: response %0d, expected OKAY", address, response));
    else if (data !== value) fail($sformatf("read 0x%03h: 0x%08h, expected 0x%08h", address, data, value));
  endtask

  // A write and a read offered in the same cycle
  task automatic write_read_together(logic [11:0] address, logic [31:0] data, int write_expected,
                                     logic [31:0] read_expected);
    int write_ticket, read_ticket;
    int skew_percent;
    skew_percent = axi_skew_percent;
    axi_skew_percent = 0;
    @(negedge axi_clk);
    wait (write_state == 0 && read_state == 0);
    @(negedge axi_clk);
    write_ticket = write_issued++;
    read_ticket = read_issued++;
    write_request_address.push_back(address);
    write_request_data.push_back(data);
    read_request_address.push_back(address);
    wait (write_finished > write_ticket && read_finished > read_ticket);
    if (write_response[write_ticket] != write_expected)
      fail($sformatf("same-cycle write 0x%03h: response %0d, expected %0d", address, write_response[write_ticket],
                     write_expected));
    if (read_value[read_ticket] !== read_expected || read_response[read_ticket] != OKAY)
      fail($sformatf("same-cycle read 0x%03h: 0x%08h, expected 0x%08h", address, read_value[read_ticket],
                     read_expected));
    axi_skew_percent = skew_percent;
  endtask

  // OFFSET SETS
  function automatic logic [31:0] offset_word(int alpha, int beta);
    return {19'd0, 5'(beta), 3'd0, 5'(alpha)};
  endfunction

  function automatic dbf_offset_set_t random_offsets();
    dbf_offset_set_t set;
    set.base_offset = offset_word(traffic_random.range(-16, 15), traffic_random.range(-16, 15));
    set.enh_offset = offset_word(traffic_random.range(-16, 15), traffic_random.range(-16, 15));
    for (int c = 0; c < 4; c++)
      set.class_offset[c] = offset_word(traffic_random.range(-12, 12), traffic_random.range(-12, 12));
    return set;
  endfunction

  task automatic write_offsets(dbf_offset_set_t set, int response);
    expect_write(ADDR_BASE_OFFSET, set.base_offset, response);
    expect_write(ADDR_ENH_OFFSET, set.enh_offset, response);
    for (int c = 0; c < 4; c++) expect_write(ADDR_CLASS_OFFSET + 12'(4 * c), set.class_offset[c], response);
  endtask

  // Commits a set while frames may be in flight; frames near the commit may use either set.
  task automatic commit_offsets(dbf_offset_set_t set, bit wait_done);
    write_offsets(set, OKAY);
    set_history.push_back(set);
    expect_write(ADDR_CTRL, 32'd1, OKAY);
    if (wait_done) wait_commit();
  endtask

  task automatic wait_commit();
    logic [31:0] data;
    int response;
    for (int poll = 0; poll < 2000; poll++) begin
      axi_read(ADDR_CTRL, data, response);
      if (response == OKAY && data == 32'd0) begin
        confirmed_generation = set_history.size() - 1;
        return;
      end
      repeat (8) @(posedge axi_clk);
    end
    fail("CTRL.commit never cleared");
  endtask

  // Commits a set with no frame in flight, so the next frame must use exactly the new set.
  task automatic commit_offsets_idle(dbf_offset_set_t set);
    write_offsets(set, OKAY);
    set_history.push_back(set);
    expect_write(ADDR_CTRL, 32'd1, OKAY);
    confirmed_generation = set_history.size() - 1;
  endtask

  // STIMULUS
  int next_number = 1;
  dbf_random frame_random;
  dbf_frame_settings settings;

  task automatic queue_parameters(dbf_frame frame);
    logic [127:0] beats [$];
    encode_parameters(frame, beats);
    foreach (beats[i]) parameter_queue.push_back(beats[i]);
  endtask

  task automatic queue_samples(dbf_frame frame);
    logic [511:0] beats [$];
    encode_samples(frame, beats);
    foreach (beats[i]) begin
      sample_queue.push_back(beats[i]);
      sample_queue_sof.push_back(i == 0);
      sample_queue_number.push_back(8'(frame.number));
    end
  endtask

  task automatic send_frame(dbf_frame frame);
    queue_parameters(frame);
    queue_samples(frame);
  endtask

  function automatic dbf_frame new_frame(int width, int height);
    dbf_frame frame;
    frame = random_frame(next_number, width, height, frame_random, settings);
    next_number = (next_number + 1) & 255;
    return frame;
  endfunction

  task automatic send_random(int width, int height);
    send_frame(new_frame(width, height));
  endtask

  // Waits until every queued beat has been sent and every expected beat received
  task automatic drain(int limit_cycles);
    int waited;
    waited = 0;
    while ((sample_queue.size() > 0 || parameter_queue.size() > 0 || beats_outstanding() > 0 ||
            smp_in_valid || prm_in_valid) && waited < limit_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit_cycles)
      fail($sformatf("traffic did not drain: %0d sample and %0d parameter beats queued, %0d filtered beats missing",
                     sample_queue.size(), parameter_queue.size(), beats_outstanding()));
    repeat (4) @(posedge core_clk);
  endtask

  // RESET PULSES
  // Pins change at a falling core_clk edge. phase 0 starts the pulse in a core cycle that
  // begins with an axi_clk rising edge, phase 1 in the other.
  task automatic align_phase(int phase);
    @(posedge core_clk);
    if (axi_clk != (phase == 0)) @(posedge core_clk);
    @(negedge core_clk);
  endtask

  task automatic pulse_core_reset(int cycles, int phase);
    align_phase(phase);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_axi_reset(int axi_cycles, int phase);
    align_phase(phase);
    axi_rst_n = 1'b0;
    repeat (2 * axi_cycles) @(negedge core_clk);
    axi_rst_n = 1'b1;
  endtask

  // Both pins fall together, and the core pin may rise later than the AXI pin
  task automatic pulse_both_resets(int axi_cycles, int core_extra, int phase);
    align_phase(phase);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (2 * axi_cycles) @(negedge core_clk);
    axi_rst_n = 1'b1;
    repeat (core_extra) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_core_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Waits until the sample input has accepted the given number of beats of the current queue
  task automatic wait_samples_left(int left, int limit_cycles);
    int waited;
    waited = 0;
    while (sample_queue.size() > left && waited < limit_cycles) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  task automatic check_register_defaults();
    expect_read(ADDR_ID, ID_VALUE);
    expect_read(ADDR_CTRL, 32'd0);
    expect_read(ADDR_FRAMES, 32'd0);
    expect_read(ADDR_BASE_OFFSET, 32'd0);
    expect_read(ADDR_ENH_OFFSET, 32'd0);
    for (int c = 0; c < 4; c++) expect_read(ADDR_CLASS_OFFSET + 12'(4 * c), 32'd0);
  endtask

  // TESTS
  task automatic test_workload();
    localparam int WIDTH = 60;
    localparam int HEIGHT = 5;
    localparam int FRAME_BEATS = 12 * WIDTH * HEIGHT;
    localparam int ROW_BEATS = 12 * WIDTH;
    int first, last, next_frame;
    real pair_cycles, frame_pair_cycles;
    settings.region_count_max = 2;
    commit_offsets_idle(random_offsets());
    track_sample_cycles = 1;
    for (int f = 0; f < 3; f++) send_random(WIDTH, HEIGHT);
    drain(60000);

    // Steady-state window over rows 1 to HEIGHT-2 of the middle frame, from accepted sample beats.
    // The top and bottom rows are left out because the frame start and the two extra output beats
    // per macroblock of the bottom row set the pace there, not the engines.
    first = FRAME_BEATS + ROW_BEATS;
    last = FRAME_BEATS + (HEIGHT - 1) * ROW_BEATS;
    next_frame = 2 * FRAME_BEATS;
    if (sample_accept_cycle.size() != 3 * FRAME_BEATS) begin
      fail($sformatf("workload: %0d sample beats recorded, expected %0d", sample_accept_cycle.size(),
                     3 * FRAME_BEATS));
    end else begin
      pair_cycles = real'(sample_accept_cycle[last] - sample_accept_cycle[first]) / (real'(last - first) / 12.0);
      frame_pair_cycles = real'(sample_accept_cycle[next_frame] - sample_accept_cycle[FRAME_BEATS]) /
                          real'(WIDTH * HEIGHT);
      $display("FIGURE pair_cycles %0.2f", pair_cycles);
      $display("FIGURE frame_pair_cycles %0.2f", frame_pair_cycles);
      $display("FIGURE workload_start_ns %0.1f", real'(sample_accept_cycle[first] * period_ns));
      $display("FIGURE workload_end_ns %0.1f", real'(sample_accept_cycle[last] * period_ns));
    end
    $display("FIGURE lanes %0d", dbf_pkg::LANES_DEFAULT);
    expect_read(ADDR_FRAMES, 32'd3);
  endtask

  task automatic test_stress();
    sample_gap_percent = 30;
    parameter_gap_percent = 40;
    output_stall_percent = 35;
    axi_delay_percent = 40;
    axi_skew_percent = 40;
    for (int f = 0; f < 14; f++) begin
      int width, height;
      width = (f % 4 == 0) ? 4 : frame_random.range(4, 20);
      height = (f % 5 == 0) ? 1 : frame_random.range(1, 4);
      send_random(width, height);
      if (f % 3 == 1) commit_offsets(random_offsets(), 0);
      if (f % 3 == 2) wait_commit();
      wait_core_cycles(frame_random.range(0, 200));
    end
    drain(60000);

    // Bursts with no gaps after stalls
    sample_gap_percent = 0;
    parameter_gap_percent = 0;
    output_stall_percent = 60;
    for (int f = 0; f < 3; f++) send_random(frame_random.range(4, 9), frame_random.range(1, 3));
    drain(30000);

    // Long holds on each port in turn, so that every queue and window fills and empties mid-row
    output_stall_percent = 10;
    burst_stalls = 1'b1;
    for (int f = 0; f < 6; f++) send_random(frame_random.range(5, 16), frame_random.range(2, 4));
    drain(100000);
    burst_stalls = 1'b0;

    // Frame sizes at the limits: every column bit and ROI word of the widest row, or every row bit.
    // Eight regions per layer and class offsets far apart make every ROI map word visible.
    begin
      dbf_frame frame;
      dbf_offset_set_t set;
      set.base_offset = offset_word(0, 0);
      set.enh_offset = offset_word(0, 0);
      set.class_offset[0] = offset_word(0, 0);
      set.class_offset[1] = offset_word(-15, -15);
      set.class_offset[2] = offset_word(8, 6);
      set.class_offset[3] = offset_word(15, 15);
      commit_offsets_idle(set);
      settings.qp_low = 30;
      frame = (seed % 2) ? new_frame(4, 135) : new_frame(240, 2);
      frame.slice_alpha = 0;
      frame.slice_beta = 0;
      clear_regions(frame);
      // Each pair of regions has a band of its own along the long side, so that no region hides another
      for (int r = 0; r < 16; r++) begin
        int x0, y0, x1, y1;
        if (frame.height > frame.width) begin
          x0 = frame_random.range(0, frame.width - 1);
          x1 = frame_random.range(x0, frame.width - 1);
          y0 = 16 * (r / 2) + frame_random.range(0, 4);
          y1 = y0 + frame_random.range(2, 11);
        end else begin
          x0 = 30 * (r / 2) + frame_random.range(0, 4);
          x1 = x0 + frame_random.range(2, 25);
          y0 = frame_random.range(0, frame.height - 1);
          y1 = frame_random.range(y0, frame.height - 1);
        end
        add_region(frame, r % 2, 1 + r % 3, x0, y0, x1, y1);
      end
      frame.rasterize();
      send_frame(frame);
      drain(100000);
    end
    expect_read(ADDR_FRAMES, 32'(frames_since_axi_reset));
  endtask

  task automatic test_filter();
    localparam int ROI_FETCH_PAUSE = 96;
    dbf_frame frame;
    dbf_offset_set_t set;

    // Class offsets far apart, so that each class filters differently
    set.base_offset = offset_word(2, -1);
    set.enh_offset = offset_word(-3, 2);
    set.class_offset[0] = offset_word(0, 0);
    set.class_offset[1] = offset_word(-15, -15);
    set.class_offset[2] = offset_word(8, 6);
    set.class_offset[3] = offset_word(15, 15);
    commit_offsets_idle(set);
    output_stall_percent = 20;

    // Macroblock corner: n with bS 2 on its row-4 edge, n+1 intra
    settings.noise = 1;
    settings.step_size = 6;
    frame = new_frame(6, 2);
    for (int layer = 0; layer < 2; layer++) begin
      for (int i = 0; i < 2 * 6 * 2; i++) frame.qp[i] = 38;
      for (int mby = 0; mby < 2; mby++) begin
        for (int mbx = 0; mbx < 6; mbx++) begin
          int index;
          index = frame.mb_index(layer, mbx, mby);
          frame.intra[index] = (mbx == 3);
          for (int j = 0; j < 16; j++) begin
            frame.coded[index * 16 + j] = (mbx == 2) && (j / 4 == 1);
            frame.ref_index[index * 16 + j] = 0;
            frame.motion_x[index * 16 + j] = 0;
            frame.motion_y[index * 16 + j] = 0;
          end
        end
      end
    end
    send_frame(frame);

    // Extreme motion and every reference index across a macroblock row boundary
    settings.extreme_motion_percent = 60;
    frame = new_frame(5, 3);
    for (int index = 0; index < 2 * 5 * 3; index++) begin
      frame.intra[index] = 0;
      for (int j = 0; j < 16; j++) begin
        int slot;
        slot = index * 16 + j;
        frame.coded[slot] = 0;
        frame.ref_index[slot] = (index + j) % 8;
        case ((index + j) % 6)
          0: begin
            frame.motion_x[slot] = -8192;
            frame.motion_y[slot] = -2048;
          end
          1: begin
            frame.motion_x[slot] = 8191;
            frame.motion_y[slot] = 2047;
          end
          2: begin
            frame.motion_x[slot] = 8188;
            frame.motion_y[slot] = 2044;
          end
          3: begin
            frame.motion_x[slot] = 8187;
            frame.motion_y[slot] = -2045;
          end
          default: ;
        endcase
      end
    end
    send_frame(frame);
    frame = new_frame(4, 3);
    for (int index = 0; index < 2 * 4 * 3; index++) begin
      frame.intra[index] = 0;
      for (int j = 0; j < 16; j++) begin
        frame.coded[index * 16 + j] = 0;
        frame.ref_index[index * 16 + j] = (j < 4) ? (index % 8) : ((j >= 12) ? ((index + 3) % 8) : 0);
        frame.motion_x[index * 16 + j] = (j % 2) ? 8191 : -8192;
        frame.motion_y[index * 16 + j] = (j < 4) ? 2047 : -2048;
      end
    end
    send_frame(frame);
    settings.extreme_motion_percent = 0;

    // All intra, all coded, QP at both ends, offsets at their limits
    frame = new_frame(4, 2);
    foreach (frame.intra[i]) frame.intra[i] = 1;
    foreach (frame.qp[i]) frame.qp[i] = 51;
    frame.slice_alpha = 12;
    frame.slice_beta = 12;
    frame.chroma_offset = 12;
    send_frame(frame);
    frame = new_frame(4, 1);
    foreach (frame.coded[i]) frame.coded[i] = 1;
    foreach (frame.qp[i]) frame.qp[i] = (i % 2) ? 0 : 51;
    frame.slice_alpha = -12;
    frame.slice_beta = -12;
    frame.chroma_offset = -12;
    send_frame(frame);

    // Flat pictures for the strong filter
    settings.noise = 0;
    settings.flat_percent = 100;
    settings.intra_percent = 50;
    settings.step_size = 3;
    send_random(7, 2);
    settings.flat_percent = 20;
    settings.noise = 2;
    settings.step_size = 12;
    settings.intra_percent = 15;

    // ROI classes: overlapping regions and classes at 32-macroblock word boundaries
    frame = new_frame(40, 2);
    clear_regions(frame);
    add_region(frame, 0, 1, 0, 0, 39, 1);
    add_region(frame, 0, 2, 30, 0, 33, 1);
    add_region(frame, 0, 3, 31, 0, 31, 0);
    add_region(frame, 0, 3, 24, 1, 24, 1);
    add_region(frame, 0, 0, 32, 0, 32, 0);
    add_region(frame, 0, 2, 10, 0, 9, 1);
    add_region(frame, 0, 3, 38, 1, 39, 1);
    add_region(frame, 0, 1, 23, 1, 25, 1);
    add_region(frame, 1, 3, 31, 0, 32, 1);
    add_region(frame, 1, 2, 0, 0, 31, 0);
    add_region(frame, 1, 1, 32, 0, 39, 0);
    add_region(frame, 1, 3, 16, 1, 15, 1);
    add_region(frame, 1, 0, 31, 1, 31, 1);
    add_region(frame, 1, 2, 0, 1, 0, 1);
    add_region(frame, 1, 1, 39, 0, 39, 1);
    add_region(frame, 1, 3, 5, 0, 200, 100);
    frame.rasterize();
    send_frame(frame);
    for (int f = 0; f < 4; f++) send_random(frame_random.range(30, 70), 1);
    drain(40000);

    // Class word fetch meeting a map write
    // The enhancement layer fetches its third class word while the map of this large frame is still
    // being written. With the start aligned to the slot and axi_clk phases, the sample pause after
    // eight pairs puts that fetch in the cycle in which word 47 goes to the bank that also holds
    // word 3. The pause was traced on the RTL. The frame before leaves class 0 in word 3, where
    // this frame has class 3.
    output_stall_percent = 0;
    frame = new_frame(4, 32);
    clear_regions(frame);
    frame.rasterize();
    send_frame(frame);
    drain(20000);
    frame = new_frame(240, 7);
    clear_regions(frame);
    add_region(frame, 1, 3, 96, 0, 127, 0);
    frame.rasterize();
    while (core_cycle % 6 != 0) @(posedge core_clk);
    send_frame(frame);
    wait_samples_left(12 * (240 * 7 - 8), 10000);
    sample_hold = 1'b1;
    wait_core_cycles(ROI_FETCH_PAUSE);
    sample_hold = 1'b0;
    drain(100000);
  endtask

  task automatic test_registers();
    dbf_offset_set_t set;
    dbf_offset_set_t rejected;
    logic [31:0] data;
    int response;
    check_register_defaults();
    axi_skew_percent = 40;

    // Every register written and read back, unused bits dropped, strobes ignored
    expect_write(ADDR_ID, 32'hFFFF_FFFF, OKAY);
    expect_read(ADDR_ID, ID_VALUE);
    expect_write(ADDR_FRAMES, 32'h1234, OKAY);
    expect_read(ADDR_FRAMES, 32'd0);
    for (int r = 0; r < 6; r++) begin
      logic [11:0] address;
      address = (r < 2) ? ADDR_BASE_OFFSET + 12'(4 * r) : ADDR_CLASS_OFFSET + 12'(4 * (r - 2));
      expect_write(address, 32'hFFFF_FFFF, OKAY);
      expect_read(address, OFFSET_MASK);
      expect_write(address, 32'(32'h0000_0A05 + r), OKAY);
      expect_read(address, 32'(32'h0000_0A05 + r));
    end
    expect_write(ADDR_CTRL, 32'd0, OKAY);
    expect_read(ADDR_CTRL, 32'd0);
    expect_write(ADDR_CTRL, 32'hFFFF_FFFE, OKAY);
    expect_read(ADDR_CTRL, 32'd0);
    for (int i = 0; i < 6; i++) begin
      expect_write(UNUSED_ADDRESSES[i], 32'hDEAD_BEEF, OKAY);
      expect_read(UNUSED_ADDRESSES[i], 32'd0);
    end
    // Address bits 1:0 are not decoded
    expect_read(ADDR_ID | 12'h003, ID_VALUE);

    // Write and read waiting in the same cycle
    write_read_together(ADDR_ENH_OFFSET, 32'h0000_1B07, OKAY, 32'h0000_1B07);
    write_read_together(ADDR_CLASS_OFFSET + 12'd12, 32'h0000_0310, OKAY, 32'h0000_0310);

    // Commit, then offset and CTRL writes while it is pending
    set = random_offsets();
    write_offsets(set, OKAY);
    set_history.push_back(set);
    expect_write(ADDR_CTRL, 32'd1, OKAY);
    confirmed_generation = set_history.size() - 1;
    expect_read(ADDR_CTRL, 32'd1);
    rejected = random_offsets();
    write_offsets(rejected, SLVERR);
    expect_write(ADDR_CTRL, 32'd1, SLVERR);
    expect_write(ADDR_CTRL, 32'd0, SLVERR);
    write_read_together(ADDR_BASE_OFFSET, rejected.base_offset ^ 32'h0000_0101, SLVERR, set.base_offset);
    expect_write(12'h018, 32'd5, OKAY);
    expect_read(ADDR_BASE_OFFSET, set.base_offset);
    expect_read(ADDR_ENH_OFFSET, set.enh_offset);
    for (int c = 0; c < 4; c++) expect_read(ADDR_CLASS_OFFSET + 12'(4 * c), set.class_offset[c]);
    expect_read(ADDR_CTRL, 32'd1);
    send_random(5, 2);
    drain(20000);
    expect_read(ADDR_CTRL, 32'd0);
    expect_read(ADDR_FRAMES, 32'd1);

    // A strict commit before each frame, frame starts spread over both axi_clk phases
    output_stall_percent = 10;
    for (int f = 0; f < 8; f++) begin
      commit_offsets_idle(random_offsets());
      @(posedge core_clk);
      if (f % 2) @(posedge core_clk);
      send_random(4, 1);
      drain(20000);
      expect_read(ADDR_CTRL, 32'd0);
    end
    expect_read(ADDR_FRAMES, 32'd9);

    // Commits across frame starts while traffic flows
    sample_gap_percent = 10;
    for (int f = 0; f < 12; f++) begin
      send_random(frame_random.range(4, 6), 1);
      if (f % 2 == 0) begin
        wait_core_cycles(frame_random.range(20, 120));
        commit_offsets(random_offsets(), 0);
      end else begin
        wait_commit();
      end
    end
    drain(40000);
    expect_read(ADDR_FRAMES, 32'd21);

    // Frames started count every frame at either phase
    for (int f = 0; f < 6; f++) begin
      wait_core_cycles(f % 3);
      send_random(4, 1);
    end
    drain(20000);
    expect_read(ADDR_FRAMES, 32'd27);
    axi_read(ADDR_FRAMES, data, response);
  endtask

  task automatic test_core_reset();
    dbf_offset_set_t set;
    set = random_offsets();
    set.base_offset = offset_word(-7, 5);
    commit_offsets_idle(set);
    sample_gap_percent = 10;
    output_stall_percent = 20;

    // Mid-frame core resets of minimum length at both phases; the decoder keeps sending
    for (int r = 0; r < 4; r++) begin
      for (int f = 0; f < 3; f++) send_random(6, 2);
      wait_core_cycles(150 + 37 * r);
      pulse_core_reset(4 + (r / 2), r % 2);
      drain(30000);
    end

    // Output held back through the reset, so a waiting beat must be dropped
    for (int f = 0; f < 2; f++) send_random(5, 2);
    wait_core_cycles(120);
    output_hold = 1'b1;
    wait_core_cycles(20);
    pulse_core_reset(4, 0);
    wait_core_cycles(3);
    output_hold = 1'b0;
    drain(30000);

    // Parameters run ahead into the next frame while samples are in the last macroblock
    begin
      dbf_frame first, second;
      int reached;
      first = new_frame(4, 2);
      second = new_frame(4, 2);
      queue_parameters(first);
      queue_parameters(second);
      queue_samples(first);
      wait_samples_left(6, 4000);
      sample_hold = 1'b1;
      reached = 0;
      for (int waited = 0; waited < 400 && !reached; waited++) begin
        @(posedge core_clk);
        if (parameter_starts.size() > 0 && parameter_starts[0].number == second.number) reached = 1;
        if (parameter_current != null && parameter_current.number == second.number) reached = 1;
      end
      if (!reached) $display("NOTE parameters did not run ahead into frame %0d before the core reset", second.number);
      pulse_core_reset(4, 1);
      sample_hold = 1'b0;
      queue_samples(second);
      for (int f = 0; f < 3; f++) send_random(4, 2);
      drain(30000);
    end

    // A frame start offered in the first cycle after the reset ends
    for (int phase = 0; phase < 2; phase++) begin
      pulse_core_reset(4, phase);
      send_random(4, 1);
      drain(20000);
    end

    // Core reset in each cycle around a commit crossing; the committed set survives
    for (int k = 0; k < 4; k++) begin
      send_random(4, 2);
      send_random(4, 2);
      wait_core_cycles(60);
      fork
        commit_offsets(random_offsets(), 0);
        begin
          wait (write_issued > write_finished && write_request_address.size() == 0 && s_axi_awaddr == ADDR_CTRL);
          wait_core_cycles(k);
          pulse_core_reset(4, k % 2);
        end
      join
      send_random(4, 1);
      wait_commit();
      drain(30000);
    end
    send_random(6, 2);
    drain(20000);
  endtask

  task automatic test_axi_reset();
    dbf_offset_set_t set;
    set = random_offsets();
    set.enh_offset = offset_word(9, -4);
    commit_offsets_idle(set);
    sample_gap_percent = 10;
    output_stall_percent = 15;

    // Mid-traffic AXI resets with a transaction in each cycle of its transfer
    for (int k = 0; k < 6; k++) begin
      int started;
      for (int f = 0; f < 2; f++) send_random(6, 2);
      wait_core_cycles(80);
      started = frames_since_axi_reset;
      fork
        begin
          int response;
          logic [31:0] data;
          if (k % 2) axi_write(ADDR_BASE_OFFSET, 32'h0000_0303, response);
          else axi_read(ADDR_ID, data, response);
        end
        begin
          wait (write_state != 0 || read_state != 0);
          repeat (k / 2) @(posedge axi_clk);
          pulse_axi_reset(4, k % 2);
        end
      join

      // Accesses offered in the first cycle after the reset ends
      expect_read(ADDR_BASE_OFFSET, 32'd0);
      expect_read(ADDR_CTRL, 32'd0);
      expect_write(ADDR_CLASS_OFFSET, 32'h0000_0102, OKAY);
      expect_read(ADDR_CLASS_OFFSET, 32'h0000_0102);
      expect_write(ADDR_CLASS_OFFSET, 32'd0, OKAY);
      drain(30000);
      expect_read(ADDR_ENH_OFFSET, 32'd0);
    end

    // With traffic stopped, FRAMES counts from the reset
    pulse_axi_reset(4, 0);
    check_register_defaults();
    for (int f = 0; f < 3; f++) send_random(4, 1);
    drain(20000);
    expect_read(ADDR_FRAMES, 32'd3);
  endtask

  task automatic test_both_resets();
    dbf_offset_set_t set;
    dbf_offset_set_t zero;
    zero = '0;
    set = random_offsets();
    set.base_offset = offset_word(-12, 11);
    commit_offsets_idle(set);
    sample_gap_percent = 15;
    output_stall_percent = 15;
    for (int r = 0; r < 4; r++) begin
      for (int f = 0; f < 2; f++) send_random(5, 2);
      wait_core_cycles(100 + 13 * r);
      pulse_both_resets(4, (r >= 2) ? r : 0, r % 2);
      set_history.push_back(zero);
      confirmed_generation = set_history.size() - 1;
      expect_read(ADDR_CTRL, 32'd0);
      send_random(4, 2);
      drain(30000);
      commit_offsets_idle(random_offsets());
    end
    check_commit_consumed();
  endtask

  task automatic check_commit_consumed();
    expect_read(ADDR_ID, ID_VALUE);
    expect_read(ADDR_CTRL, 32'd1);
    send_random(4, 1);
    drain(20000);
    expect_read(ADDR_CTRL, 32'd0);
  endtask

  task automatic test_alignment();
    dbf_frame frames [8];  // numbers 250 to 255, 0 and 1
    logic [127:0] junk;
    output_stall_percent = 10;
    next_number = 250;
    for (int f = 0; f < 8; f++) frames[f] = new_frame(4, 1 + f % 2);

    // Parameters carry a frame that the samples skip
    queue_parameters(frames[0]);
    queue_parameters(frames[1]);
    queue_parameters(frames[2]);
    queue_samples(frames[0]);
    queue_samples(frames[2]);
    drain(30000);

    // Each input skips a frame, across the number wrap (254 behind 255, 255 behind 0)
    queue_samples(frames[3]);
    queue_samples(frames[5]);
    queue_samples(frames[6]);
    queue_parameters(frames[3]);
    queue_parameters(frames[4]);
    queue_parameters(frames[6]);
    drain(30000);

    // Stray beats before a frame start are discarded
    junk = '1;
    junk[1:0] = 2'd3;
    parameter_queue.push_back(junk);
    junk[1:0] = 2'd1;
    parameter_queue.push_back(junk);
    sample_queue.push_back({16{32'hA5A5_5A5A}});
    sample_queue_sof.push_back(1'b0);
    sample_queue_number.push_back(8'(frames[7].number));
    send_frame(frames[7]);
    drain(30000);

    // Wrong beat types inside a frame: a descriptor out of step, a descriptor among the regions and a
    // header among the descriptors. Each frame still leaves whole, and the frame after them is checked.
    for (int k = 0; k < 3; k++) begin
      dbf_frame broken;
      logic [127:0] beats [$];
      int regions;
      broken = new_frame(4 + k, 2);
      add_region(broken, k % 2, 3, 1, 0, 2, 1);
      broken.rasterize();
      encode_parameters(broken, beats);
      regions = broken.region_count[0] + broken.region_count[1];
      case (k)
        0: beats[1 + regions + 8 * 3][1:0] = 2'd3;
        1: beats[regions][1:0] = 2'd2;
        default: beats[1 + regions + 8 * 5 + 2] = header_beat(broken);
      endcase
      foreach (beats[i]) parameter_queue.push_back(beats[i]);
      queue_samples(broken);
    end
    send_random(5, 2);
    drain(30000);
    if (frames_paired != 9) fail($sformatf("alignment: %0d frames filtered, expected 9", frames_paired));
  endtask

  // WATCHDOG
  longint watchdog_cycles = 400000;

  always @(posedge core_clk) begin
    if (core_cycle > watchdog_cycles) begin
      $display("BENCH FAIL: watchdog after %0d core cycles in test %s", core_cycle, test_name);
      $finish;
    end
  end

  // MAIN
  initial begin
    wait (settings_read);
    traffic_random = new(64'(seed) + 64'd1000);
    frame_random = new(64'(seed));
    settings = new();
    set_history.push_back('0);
    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);

    // Power-up: both resets together for 6 axi_clk cycles
    repeat (12) @(negedge core_clk);
    axi_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait (core_started && axi_started);
    output_hold = 1'b0;

    case (test_name)
      "workload": test_workload();
      "stress": test_stress();
      "filter": test_filter();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "both_resets": test_both_resets();
      "alignment": test_alignment();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain(20000);
    foreach (started_frames[i]) fail($sformatf("frame %0d did not leave in full", started_frames[i].number));
    $display("test %s: %0d frames filtered, %0d checked against the model, %0d core cycles, %0d errors", test_name,
             frames_paired, frames_checked, core_cycle, errors);
    if (frames_checked == 0) fail("no frame was checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
