`ifdef DBF_LANES

// The checks meet in this package. Every item is pushed at least two cycles
// before another check takes it, so the order of processes within a cycle
// does not matter.
package dbf_x16_check_pkg;

  typedef struct packed {
    logic [2:0]   kind;
    logic [7:0]   mbx;
    logic [7:0]   mby;
    logic [7:0]   frame;
    logic [511:0] data;
  } beat_t;

  typedef struct packed {
    logic [7:0] mbx;
    logic [7:0] mby;
    logic [7:0] frame;
  } position_t;

  typedef struct packed {
    logic [7:0] addr;
    logic [7:0] mby;
    logic [7:0] frame;
    longint     cycle;
  } row_write_t;

  beat_t      expected_beats [2][2][$];     // layer, chroma
  position_t  row_readers [4][$];           // stream: 2 chroma + layer
  row_write_t row_writes [2][2][$];         // layer, chroma
  logic [7:0] frame_width [256];
  longint     beats_in = 0;
  longint     beats_dropped = 0;

  function automatic string least(longint cycles);
    return (cycles < 0) ? "none" : $sformatf("%0d", cycles);
  endfunction

endpackage

// RECORDS, RESULT COPY AND ROW OWNERS
module dbf_wbuf_checks
  import dbf_pkg::*;
  import dbf_x16_check_pkg::*;
#(
  parameter int LANES = LANES_DEFAULT
) (
  input  logic                          clk,
  input  logic                          rst,

  // EDGE RECORDS
  input  logic [1:0]                    slot,
  input  logic [1:0]                    group_slot [LANES/4],
  input  dbf_edge_t                     vrec,
  input  dbf_edge_t                     hrec,
  input  dbf_edge_t                     vrec_data [3],
  input  logic [2:0]                    vrec_valid,
  input  dbf_edge_t                     hrec_data [3],
  input  logic [2:0]                    hrec_valid,

  // ENGINE READ PORTS
  input  logic                          v_valid,
  input  logic [LANES/4-1:0]            v_chroma,
  input  logic [LANES/4-1:0][1:0]       v_pass,
  input  logic [LANES/4-1:0][3:0][2:0]  v_bs,
  input  logic [LANES/4-1:0][3:0][4:0]  v_tc0,
  input  logic [LANES/4-1:0][7:0]       v_alpha,
  input  logic [LANES/4-1:0][4:0]       v_beta,
  input  logic [32*LANES-1:0]           v_q,
  input  logic                          h_valid,
  input  logic [LANES/4-1:0]            h_chroma,
  input  logic [LANES/4-1:0][1:0]       h_pass,
  input  logic [LANES/4-1:0][3:0][2:0]  h_bs,
  input  logic [LANES/4-1:0][3:0][4:0]  h_tc0,
  input  logic [LANES/4-1:0][7:0]       h_alpha,
  input  logic [LANES/4-1:0][4:0]       h_beta,
  input  logic [32*LANES-1:0]           h_p,

  // SAMPLE BEATS
  input  logic                          smp_take,
  input  logic                          smp_layer,
  input  logic [2:0]                    smp_beat,
  input  logic [511:0]                  smp_head_data,

  // RESULT COPY INPUT
  input  logic                          copy_load,
  input  logic [1:0]                    copy_stream,
  input  logic [1:0]                    copy_k,
  input  logic                          copy_last_edge,
  input  logic                          copy_bottom,
  input  logic [7:0]                    copy_mbx,
  input  logic [7:0]                    copy_mby,
  input  logic [7:0]                    copy_frame,
  input  logic [511:0]                  copy_p,
  input  logic [511:0]                  copy_q,

  // ABOVE-ROW WRITE
  input  logic                          arow_wr_en,
  input  logic                          arow_wr_layer,
  input  logic                          arow_wr_chroma,
  input  logic [7:0]                    arow_wr_addr,
  input  logic [7:0]                    arow_wr_mby,
  input  logic [7:0]                    arow_wr_frame
);

  localparam int GROUPS = LANES / 4;
  localparam int PASSES = 16 / LANES;

  typedef struct packed {
    logic            chroma;
    logic [1:0]      pass;
    logic [3:0][2:0] bs;
    logic [3:0][4:0] tc0;
    logic [7:0]      alpha;
    logic [4:0]      beta;
  } pin_record_t;

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Nothing is judged before the first core reset has acted.
  logic reset_seen = 1'b0;

  always @(posedge clk) if (rst) reset_seen <= 1'b1;

  function automatic pin_record_t issued(dbf_edge_t record, logic chroma, logic [1:0] pass);
    pin_record_t value;
    value.chroma = chroma;
    value.pass   = pass;
    value.bs     = record.bs;
    value.tc0    = record.tc0;
    value.alpha  = record.alpha;
    value.beta   = record.beta;
    return value;
  endfunction

  // RECORD COPIES AT THE ENGINE PINS
  pin_record_t v_port [GROUPS];
  pin_record_t h_port [GROUPS];
  logic [1:0]  v_pass_count [3];
  logic [1:0]  h_pass_count [3];
  longint      v_records = 0;
  longint      h_records = 0;

  for (genvar g = 0; g < GROUPS; g++) begin : g_port
    assign v_port[g] = {v_chroma[g], v_pass[g], v_bs[g], v_tc0[g], v_alpha[g], v_beta[g]};
    assign h_port[g] = {h_chroma[g], h_pass[g], h_bs[g], h_tc0[g], h_alpha[g], h_beta[g]};
  end

  // Each slot's pass is counted here from the issues themselves.
  always @(posedge clk) begin
    if (rst) begin
      v_pass_count <= '{default: '0};
      h_pass_count <= '{default: '0};
    end else begin
      if (v_valid) v_pass_count[slot] <= ((v_pass_count[slot] == 2'(PASSES - 1)) || vrec.corner) ? 2'd0 : v_pass_count[slot] + 2'd1;
      if (h_valid) h_pass_count[slot] <= (h_pass_count[slot] == 2'(PASSES - 1)) ? 2'd0 : h_pass_count[slot] + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && !rst) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (group_slot[g] !== slot)
          $error("lane group %0d counts slot %0d, the window buffer slot %0d", g, group_slot[g], slot);
      end

      if (v_valid) begin
        pin_record_t expected;
        expected = issued(vrec, slot == 2'd2, v_pass_count[slot]);
        if (!vrec_valid[slot])
          $error("vertical edge issued in slot %0d with no record at the head", slot);
        if (vrec !== vrec_data[slot])
          $error("vertical edge issued in slot %0d with a record other than the head", slot);
        for (int g = 0; g < GROUPS; g++) begin
          if (v_port[g] !== v_port[0])
            $error("vertical record of lane group %0d is %h, group 0 has %h", g, v_port[g], v_port[0]);
          if (v_port[g] !== expected)
            $error("vertical record of lane group %0d is %h, the issued edge (slot %0d, mb %0d,%0d k %0d) has %h",
                   g, v_port[g], slot, vrec.mbx, vrec.mby, vrec.k, expected);
        end
        v_records++;
      end

      if (h_valid) begin
        pin_record_t expected;
        expected = issued(hrec, slot == 2'd2, h_pass_count[slot]);
        if (!hrec_valid[slot])
          $error("horizontal edge issued in slot %0d with no record at the head", slot);
        if (hrec !== hrec_data[slot])
          $error("horizontal edge issued in slot %0d with a record other than the head", slot);
        for (int g = 0; g < GROUPS; g++) begin
          if (h_port[g] !== h_port[0])
            $error("horizontal record of lane group %0d is %h, group 0 has %h", g, h_port[g], h_port[0]);
          if (h_port[g] !== expected)
            $error("horizontal record of lane group %0d is %h, the issued edge (slot %0d, mb %0d,%0d k %0d) has %h",
                   g, h_port[g], slot, hrec.mbx, hrec.mby, hrec.k, expected);
        end
        h_records++;
      end
    end
  end

  // RECORDS AGAINST THEIR SAMPLES
  // A vertical edge's Q strip is the input beat that its record names, and
  // edge 0 of a top macroblock reads a zero P strip.
  logic [511:0] sample_beat [2][6];

  always @(posedge clk) begin
    if (!rst && smp_take && smp_beat < 3'd6) sample_beat[smp_layer][smp_beat] <= smp_head_data;
  end

  function automatic logic [32*LANES-1:0] vertical_q(dbf_edge_t record, logic chroma, logic layer, int pass);
    logic [32*LANES-1:0] value;
    for (int lane = 0; lane < LANES; lane++) begin
      int line;
      line = LANES * pass + lane;
      if (!chroma) begin
        value[32*lane +: 32] = sample_beat[layer][record.k][32*line +: 32];
      end else begin
        value[32*lane +: 32] = sample_beat[layer][4 + line / 8][8*(8*(line % 8) + 4*record.k[0]) +: 32];
      end
    end
    return value;
  endfunction

  always @(posedge clk) begin
    if (reset_seen && !rst && v_valid && !vrec.flush && !vrec.corner) begin
      logic layer;
      layer = (slot == 2'd2) ? vrec.layer : slot[0];
      if (slot != 2'd2 && vrec.layer !== slot[0])
        $error("vertical luma slot %0d issued a record of layer %0d", slot, vrec.layer);
      if (v_q !== vertical_q(vrec, slot == 2'd2, layer, int'(v_pass_count[slot])))
        $error("vertical Q strip is not the input beat of its record (slot %0d, layer %0d, mb %0d,%0d k %0d)",
               slot, layer, vrec.mbx, vrec.mby, vrec.k);
    end
    if (reset_seen && !rst && h_valid && hrec.k == 2'd0 && hrec.top && h_p !== '0)
      $error("horizontal edge 0 of top macroblock %0d (slot %0d) has a nonzero P strip", hrec.mbx, slot);
  end

  // BEATS FROM THE RESULT COPY
  // Every transfer into the copy gives the beats that the output must send,
  // kept in order per layer for luma and for chroma.
  logic [255:0] held_rows [2];

  function automatic beat_t chroma_beat(logic [2:0] kind, logic [7:0] mbx, logic [7:0] mby, logic [7:0] frame,
                                        logic [255:0] above, logic [511:0] p, logic [511:0] q);
    beat_t beat;
    beat.kind  = kind;
    beat.mbx   = mbx;
    beat.mby   = mby;
    beat.frame = frame;
    beat.data  = '0;
    for (int b = 0; b < 64; b++) begin
      int row, lane;
      if (kind == 3'd7) begin
        if (b < 32) begin
          row = (b % 16) / 8 + 6;
          lane = (b / 16) * 8 + b % 8;
          beat.data[8*b +: 8] = q[8*(16*(row - 4) + lane) +: 8];
        end
      end else begin
        row = b / 8 - 2;
        lane = (kind == 3'd5) ? b % 8 + 8 : b % 8;
        if (row < 0) beat.data[8*b +: 8] = above[8*(16*(row + 2) + lane) +: 8];
        else if (row < 4) beat.data[8*b +: 8] = p[8*(16*row + lane) +: 8];
        else beat.data[8*b +: 8] = q[8*(16*(row - 4) + lane) +: 8];
      end
    end
    return beat;
  endfunction

  always @(posedge clk) begin
    if (reset_seen && !rst && copy_load) begin
      logic  layer;
      beat_t beat;
      layer = copy_stream[0];
      beat.mbx = copy_mbx;
      beat.mby = copy_mby;
      beat.frame = copy_frame;
      if (!copy_stream[1]) begin
        beat.kind = {1'b0, copy_k};
        beat.data = copy_p;
        expected_beats[layer][0].push_back(beat);
        beats_in++;
        if (copy_last_edge && copy_bottom) begin
          beat.kind = 3'd6;
          beat.data = copy_q;
          expected_beats[layer][0].push_back(beat);
          beats_in++;
        end
      end else if (!copy_k[0]) begin
        held_rows[layer] = copy_p[511:256];
      end else begin
        expected_beats[layer][1].push_back(chroma_beat(3'd4, copy_mbx, copy_mby, copy_frame, held_rows[layer], copy_p, copy_q));
        expected_beats[layer][1].push_back(chroma_beat(3'd5, copy_mbx, copy_mby, copy_frame, held_rows[layer], copy_p, copy_q));
        beats_in += 2;
        if (copy_bottom) begin
          expected_beats[layer][1].push_back(chroma_beat(3'd7, copy_mbx, copy_mby, copy_frame, held_rows[layer], copy_p, copy_q));
          beats_in++;
        end
      end
    end
  end

  // ROW OWNERS
  // Macroblocks below the top row read the row above at their vertical edge
  // 1, in order per stream, and each row write carries the macroblock that
  // made it.
  always @(posedge clk) begin
    if (rst) begin
      for (int stream = 0; stream < 4; stream++) row_readers[stream].delete();
      for (int layer = 0; layer < 2; layer++) begin
        row_writes[layer][0].delete();
        row_writes[layer][1].delete();
      end
    end else if (reset_seen) begin
      if (v_valid && !vrec.flush && !vrec.corner && vrec.k == 2'd1 && v_pass_count[slot] == 2'd0 && vrec.mby != 8'd0) begin
        position_t reader;
        reader = '{mbx: vrec.mbx, mby: vrec.mby, frame: vrec.frame};
        row_readers[(slot == 2'd2) ? 2 + int'(vrec.layer) : int'(slot[0])].push_back(reader);
      end
      if (arow_wr_en) begin
        row_write_t write;
        write = '{addr: arow_wr_addr, mby: arow_wr_mby, frame: arow_wr_frame, cycle: cycle};
        row_writes[arow_wr_layer][arow_wr_chroma].push_back(write);
      end
    end
  end

  final begin
    $display("NOTE x16 checks: %0d vertical and %0d horizontal records checked at every lane group", v_records, h_records);
  end

endmodule

// OUTPUT PORT SCOREBOARD
module dbf_out_port_checks
  import dbf_x16_check_pkg::*;
#(
  parameter int DEPTH = 10
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [4:0]   queue_count,
  input  logic [1:0]   queue_written,
  input  logic         queue_pop,
  input  logic         hout_room,
  input  logic [511:0] flt_out_data,
  input  logic         flt_out_layer,
  input  logic [2:0]   flt_out_kind,
  input  logic [7:0]   flt_out_mbx,
  input  logic [7:0]   flt_out_mby,
  input  logic [7:0]   flt_out_frame,
  input  logic         flt_out_valid,
  input  logic         flt_out_ready
);

  longint beats_out = 0;
  longint stall_cycles = 0;
  longint roomless_cycles = 0;
  int     queue_peak = 0;
  logic   reset_seen = 1'b0;

  always @(posedge clk) if (rst) reset_seen <= 1'b1;

  always @(posedge clk) begin
    if (rst) begin
      for (int layer = 0; layer < 2; layer++) begin
        beats_dropped += expected_beats[layer][0].size() + expected_beats[layer][1].size();
        expected_beats[layer][0].delete();
        expected_beats[layer][1].delete();
      end
    end else if (reset_seen) begin
      if (flt_out_valid && flt_out_ready) begin
        logic  chroma;
        beat_t beat;
        chroma = flt_out_kind inside {3'd4, 3'd5, 3'd7};
        beat = {flt_out_kind, flt_out_mbx, flt_out_mby, flt_out_frame, flt_out_data};
        if (expected_beats[flt_out_layer][chroma].size() == 0) begin
          $error("output beat kind %0d of mb %0d,%0d frame %0d layer %0d left with none of its stream in the port",
                 flt_out_kind, flt_out_mbx, flt_out_mby, flt_out_frame, flt_out_layer);
        end else begin
          beat_t head;
          head = expected_beats[flt_out_layer][chroma].pop_front();
          if ({beat.kind, beat.mbx, beat.mby, beat.frame} !== {head.kind, head.mbx, head.mby, head.frame})
            $error("output beat kind %0d of mb %0d,%0d frame %0d layer %0d left where kind %0d of mb %0d,%0d frame %0d is next",
                   flt_out_kind, flt_out_mbx, flt_out_mby, flt_out_frame, flt_out_layer,
                   head.kind, head.mbx, head.mby, head.frame);
          else if (beat.data !== head.data)
            $error("output beat kind %0d of mb %0d,%0d frame %0d layer %0d differs from the transfer that entered the copy",
                   flt_out_kind, flt_out_mbx, flt_out_mby, flt_out_frame, flt_out_layer);
        end
        beats_out++;
      end

      // Queue bounds
      if (queue_pop && queue_count == '0)
        $error("output queue read while empty");
      if (int'(queue_count) + int'(queue_written) - int'(queue_pop) > DEPTH)
        $error("output queue overflows: %0d entries, %0d written and %0d read in this cycle, depth %0d",
               queue_count, queue_written, queue_pop, DEPTH);
      if (int'(queue_count) > queue_peak) queue_peak = int'(queue_count);
      if (flt_out_valid && !flt_out_ready) stall_cycles++;
      if (!hout_room) roomless_cycles++;
    end
  end

  final begin
    for (int layer = 0; layer < 2; layer++) begin
      for (int chroma = 0; chroma < 2; chroma++) begin
        if (expected_beats[layer][chroma].size() != 0)
          $error("%0d %s beats of layer %0d entered the result copy and never left",
                 expected_beats[layer][chroma].size(), chroma ? "chroma" : "luma", layer);
      end
    end
    $display("NOTE x16 checks: %0d beats entered the result copy, %0d left, %0d dropped by a core reset; %0d cycles with flt_out_ready low under a valid beat, %0d without room, queue peak %0d of %0d",
             beats_in, beats_out, beats_dropped, stall_cycles, roomless_cycles, queue_peak, DEPTH);
  end

endmodule

// ABOVE-ROW WRITE BEFORE READ
// One flag per layer, plane kind and address, set by the SRAM write and
// taken by the read of the row below.
module dbf_above_checks
  import dbf_x16_check_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic [1:0]     luma_ce,
  input  logic [1:0]     luma_we,
  input  logic [1:0][7:0] luma_addr,
  input  logic [1:0]     chroma_ce,
  input  logic [1:0]     chroma_we,
  input  logic [1:0][7:0] chroma_addr
);

  typedef struct packed {
    logic       valid;
    logic [7:0] mby;
    logic [7:0] frame;
    longint     cycle;         // SRAM write request
    longint     input_cycle;   // write at the store's input
  } row_flag_t;

  row_flag_t row_flag [2][2][256];
  longint    cycle = 0;
  longint    reads_checked = 0;
  longint    reads_at_four = 0;
  longint    least_distance = -1;
  longint    least_at_four = -1;
  longint    least_input_distance = -1;
  position_t least_reader = '0;
  logic      reset_seen = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) if (rst) reset_seen <= 1'b1;

  function automatic string plane(int chroma);
    return chroma ? "chroma" : "luma";
  endfunction

  task automatic row_write(int layer, int chroma, logic [7:0] addr);
    row_write_t write;
    if (row_writes[layer][chroma].size() == 0) begin
      $error("above-row %s write of layer %0d to address %0d with no write staged", plane(chroma), layer, addr);
      return;
    end
    write = row_writes[layer][chroma].pop_front();
    if (write.addr !== addr)
      $error("above-row %s write of layer %0d goes to address %0d, the staged write is for %0d",
             plane(chroma), layer, addr, write.addr);
    row_flag[layer][chroma][addr] = '{valid: 1'b1, mby: write.mby, frame: write.frame, cycle: cycle,
                                      input_cycle: write.cycle};
  endtask

  task automatic row_read(int layer, int chroma, logic [7:0] addr);
    row_flag_t flag;
    position_t reader;
    longint    distance;
    flag = row_flag[layer][chroma][addr];
    row_flag[layer][chroma][addr].valid = 1'b0;
    reads_checked++;
    if (row_readers[2*chroma + layer].size() == 0) begin
      $error("above-row %s read of layer %0d at address %0d with no macroblock below the top row waiting",
             plane(chroma), layer, addr);
      return;
    end
    reader = row_readers[2*chroma + layer].pop_front();
    if (reader.mbx !== addr)
      $error("above-row %s read of layer %0d at address %0d for macroblock %0d,%0d",
             plane(chroma), layer, addr, reader.mbx, reader.mby);
    if (!flag.valid) begin
      $error("above-row %s read of layer %0d at address %0d (mb %0d,%0d frame %0d) before its row was written",
             plane(chroma), layer, addr, reader.mbx, reader.mby, reader.frame);
    end else if (flag.frame !== reader.frame || flag.mby + 8'd1 !== reader.mby) begin
      $error("above-row %s read of layer %0d at address %0d (mb %0d,%0d frame %0d) finds the write of row %0d frame %0d",
             plane(chroma), layer, addr, reader.mbx, reader.mby, reader.frame, flag.mby, flag.frame);
    end else begin
      distance = cycle - flag.cycle;
      if (least_distance < 0 || distance < least_distance) begin
        least_distance = distance;
        least_reader = reader;
      end
      if (least_input_distance < 0 || cycle - flag.input_cycle < least_input_distance)
        least_input_distance = cycle - flag.input_cycle;
      if (frame_width[reader.frame] == 8'd4) begin
        reads_at_four++;
        if (least_at_four < 0 || distance < least_at_four) least_at_four = distance;
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      for (int layer = 0; layer < 2; layer++) begin
        for (int chroma = 0; chroma < 2; chroma++) begin
          for (int addr = 0; addr < 256; addr++) row_flag[layer][chroma][addr].valid = 1'b0;
        end
      end
    end else if (reset_seen) begin
      for (int layer = 0; layer < 2; layer++) begin
        if (luma_ce[layer] && luma_we[layer]) row_write(layer, 0, luma_addr[layer]);
        if (luma_ce[layer] && !luma_we[layer]) row_read(layer, 0, luma_addr[layer]);
        if (chroma_ce[layer] && chroma_we[layer]) row_write(layer, 1, chroma_addr[layer]);
        if (chroma_ce[layer] && !chroma_we[layer]) row_read(layer, 1, chroma_addr[layer]);
      end
    end
  end

  final begin
    $display("NOTE x16 checks: %0d above-row reads checked, %0d in frames four macroblocks wide; least write-to-read distance %s cycles (mb %0d,%0d frame %0d), %s at four wide, %s from the store input",
             reads_checked, reads_at_four, least(least_distance), least_reader.mbx, least_reader.mby, least_reader.frame,
             least(least_at_four), least(least_input_distance));
  end

endmodule

// FRAME WIDTHS
module dbf_seq_checks
  import dbf_x16_check_pkg::*;
(
  input  logic       clk,
  input  logic       frame_start,
  input  logic [7:0] frame_number,
  input  logic [7:0] frame_last_x
);

  always @(posedge clk) begin
    if (frame_start) frame_width[frame_number] <= frame_last_x + 8'd1;
  end

endmodule

// BINDS
// Each check binds into its own module type rather than the top, so that a
// bench built on a flattened top still compiles, with no check in it.
bind dbf_wbuf dbf_wbuf_checks u_x16_checks (
  .clk            (clk),
  .rst            (rst),
  .slot           (slot),
  .group_slot     (group_slot),
  .vrec           (vrec),
  .hrec           (hrec),
  .vrec_data      (vrec_data),
  .vrec_valid     (vrec_valid),
  .hrec_data      (hrec_data),
  .hrec_valid     (hrec_valid),
  .v_valid        (vrd_valid),
  .v_chroma       (vrd_chroma),
  .v_pass         (vrd_pass),
  .v_bs           (vrd_bs),
  .v_tc0          (vrd_tc0),
  .v_alpha        (vrd_alpha),
  .v_beta         (vrd_beta),
  .v_q            (vrd_q),
  .h_valid        (hrd_valid),
  .h_chroma       (hrd_chroma),
  .h_pass         (hrd_pass),
  .h_bs           (hrd_bs),
  .h_tc0          (hrd_tc0),
  .h_alpha        (hrd_alpha),
  .h_beta         (hrd_beta),
  .h_p            (hrd_p),
  .smp_take       (smp_take),
  .smp_layer      (smp_layer),
  .smp_beat       (smp_beat),
  .smp_head_data  (smp_head_data),
  .copy_load      (g_out_copy.h3_load),
  .copy_stream    (h2_stream),
  .copy_k         (h2_k),
  .copy_last_edge (h2_last_edge),
  .copy_bottom    (h2_bottom),
  .copy_mbx       (h2_mbx),
  .copy_mby       (h2_mby),
  .copy_frame     (h2_frame),
  .copy_p         (out_p),
  .copy_q         (out_q),
  .arow_wr_en     (arow_wr_en),
  .arow_wr_layer  (arow_wr_layer),
  .arow_wr_chroma (arow_wr_chroma),
  .arow_wr_addr   (arow_wr_addr),
  .arow_wr_mby    (g_out_copy.h3_mby),
  .arow_wr_frame  (g_out_copy.h3_frame)
);

bind dbf_out_port dbf_out_port_checks #(
  .DEPTH (DEPTH)
) u_x16_checks (
  .clk           (clk),
  .rst           (rst),
  .queue_count   (count),
  .queue_written (written),
  .queue_pop     (pop),
  .hout_room     (hout_room),
  .flt_out_data  (flt_out_data),
  .flt_out_layer (flt_out_layer),
  .flt_out_kind  (flt_out_kind),
  .flt_out_mbx   (flt_out_mbx),
  .flt_out_mby   (flt_out_mby),
  .flt_out_frame (flt_out_frame),
  .flt_out_valid (flt_out_valid),
  .flt_out_ready (flt_out_ready)
);

bind dbf_above dbf_above_checks u_x16_checks (
  .clk         (clk),
  .rst         (rst),
  .luma_ce     (luma_ce),
  .luma_we     (luma_we),
  .luma_addr   (luma_addr),
  .chroma_ce   (chroma_ce),
  .chroma_we   (chroma_we),
  .chroma_addr (chroma_addr)
);

bind dbf_seq dbf_seq_checks u_x16_checks (
  .clk          (clk),
  .frame_start  (frame_start),
  .frame_number (frame_number),
  .frame_last_x (frame_last_x)
);

`endif
