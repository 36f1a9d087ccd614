// Filtered beat assembly, beat queue and output register.
module dbf_out_port
  import dbf_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         test_mode,

  // HORIZONTAL ENGINE TRANSFERS
  input  logic         hout_valid,
  input  logic         hout_layer,
  input  logic         hout_chroma,
  input  logic [1:0]   hout_k,
  input  logic         hout_last,
  input  logic         hout_bottom,
  input  logic [7:0]   hout_mbx,
  input  logic [7:0]   hout_mby,
  input  logic [7:0]   hout_frame,
  input  logic [511:0] hout_p,
  input  logic [511:0] hout_q,
  output logic         hout_room,

  // TRANSFER TWO CYCLES AHEAD
  input  logic         hcoming_valid,
  input  logic         hcoming_chroma,
  input  logic [1:0]   hcoming_k,
  input  logic         hcoming_last,
  input  logic         hcoming_bottom,

  // FILTERED OUTPUT
  output logic [511:0] flt_out_data,
  output logic         flt_out_layer,
  output logic [2:0]   flt_out_kind,
  output logic [7:0]   flt_out_mbx,
  output logic [7:0]   flt_out_mby,
  output logic [7:0]   flt_out_frame,
  output logic         flt_out_valid,
  input  logic         flt_out_ready
);

  // A beat is {layer, kind, mbx, mby, frame, data}.
  localparam int BEAT_BITS = 540;
  localparam bit RESULT_COPY = LANES_DEFAULT > 4;
  localparam int DEPTH = RESULT_COPY ? 10 : 8;     // queue entries, even
  localparam int PTR_BITS = RESULT_COPY ? 4 : 3;

  // Room offered in cycle t covers the transfers of cycles t to t + 2. Three
  // transfers give at most 7 beats in the bottom row: kinds 3 and 6 of each
  // layer, and kinds 4, 5 and 7 of one chroma edge 1.
  localparam int ROOM_BEATS = 7;

  // TRANSFER DECODE
  logic luma_one;
  logic luma_two;
  logic chroma_first;
  logic chroma_second;

  assign luma_one = hout_valid & ~hout_chroma;
  assign luma_two = luma_one & hout_last & hout_bottom;
  assign chroma_first = hout_valid & hout_chroma & ~hout_k[0];
  assign chroma_second = hout_valid & hout_chroma & hout_k[0];

  // CHROMA ABOVE ROWS
  // Rows 2 and 3 of the strip from chroma edge 0 are rows -2 and -1.
  logic [255:0] held_rows;
  logic         held_clk;

  dbf_clock_gate u_held_gate (
    .clk     (clk),
    .en      (chroma_first),
    .test_en (test_mode),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_rows <= hout_p[511:256];
  end

  // CHROMA ASSEMBLY
  // At 4 lanes a chroma strip arrives in the horizontal engine's order: Cb
  // columns 0 to 3, Cr columns 0 to 3, Cb and Cr columns 4 and 5, then Cb
  // and Cr columns 6 and 7.
  localparam bit ENGINE_ORDER = LANES_DEFAULT == 4;
  localparam int CB_COLUMN [8] = ENGINE_ORDER ? '{0, 1, 2, 3, 8, 9, 12, 13} : '{0, 1, 2, 3, 4, 5, 6, 7};
  localparam int CR_COLUMN [8] = ENGINE_ORDER ? '{4, 5, 6, 7, 10, 11, 14, 15} : '{8, 9, 10, 11, 12, 13, 14, 15};

  logic [511:0] cb_beat;
  logic [511:0] cr_beat;
  logic [255:0] bottom_chroma;

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      for (int col = 0; col < 8; col++) begin
        if (row < 2) begin
          cb_beat[8*(8*row+col) +: 8] = held_rows[8*(16*row+CB_COLUMN[col]) +: 8];
          cr_beat[8*(8*row+col) +: 8] = held_rows[8*(16*row+CR_COLUMN[col]) +: 8];
        end else if (row < 6) begin
          cb_beat[8*(8*row+col) +: 8] = hout_p[8*(16*(row-2)+CB_COLUMN[col]) +: 8];
          cr_beat[8*(8*row+col) +: 8] = hout_p[8*(16*(row-2)+CR_COLUMN[col]) +: 8];
        end else begin
          cb_beat[8*(8*row+col) +: 8] = hout_q[8*(16*(row-6)+CB_COLUMN[col]) +: 8];
          cr_beat[8*(8*row+col) +: 8] = hout_q[8*(16*(row-6)+CR_COLUMN[col]) +: 8];
        end
      end
    end
    for (int row = 0; row < 2; row++) begin
      for (int col = 0; col < 8; col++) begin
        bottom_chroma[8*(8*row+col) +: 8] = hout_q[8*(16*(row+2)+CB_COLUMN[col]) +: 8];
        bottom_chroma[128+8*(8*row+col) +: 8] = hout_q[8*(16*(row+2)+CR_COLUMN[col]) +: 8];
      end
    end
  end

  // PENDING CHROMA BOTTOM BEAT
  // Kind 7 is written a cycle or more after kinds 4 and 5, in the first cycle
  // that brings at most one other beat. The next chroma edge 0 brings none,
  // so it always leaves before the next kind 4.
  logic [283:0] pending;            // {layer, kind, mbx, mby, frame, bytes 0 to 31}
  logic         pending_valid;
  logic         pending_clk;
  logic         pending_load;
  logic         pending_flush;
  logic         pending_valid_next;

  assign pending_load = chroma_second & hout_bottom;
  assign pending_flush = pending_valid & ~luma_two & ~chroma_second;
  assign pending_valid_next = pending_load | (pending_valid & ~pending_flush);

  dbf_clock_gate u_pending_gate (
    .clk     (clk),
    .en      (pending_load),
    .test_en (test_mode),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending <= {hout_layer, 3'd7, hout_mbx, hout_mby, hout_frame, bottom_chroma};
  end

  // BEATS OF THIS CYCLE
  // Up to two beats are written per cycle, the first in transfer order.
  logic [BEAT_BITS-1:0]  pending_beat;
  logic [BEAT_BITS-1:0]  first_beat;
  logic [BEAT_BITS-1:0]  second_beat;
  logic                  first_valid;
  logic                  second_valid;

  assign pending_beat = {pending[283:256], 256'd0, pending[255:0]};

  always_comb begin
    first_beat = pending_beat;
    if (chroma_second) begin
      first_beat = {hout_layer, 3'd4, hout_mbx, hout_mby, hout_frame, cb_beat};
    end else if (luma_one) begin
      first_beat = {hout_layer, 1'b0, hout_k, hout_mbx, hout_mby, hout_frame, hout_p};
    end
  end

  always_comb begin
    second_beat = pending_beat;
    if (chroma_second) begin
      second_beat = {hout_layer, 3'd5, hout_mbx, hout_mby, hout_frame, cr_beat};
    end else if (luma_two) begin
      second_beat = {hout_layer, 3'd6, hout_mbx, hout_mby, hout_frame, hout_q};
    end
  end

  assign first_valid = luma_one | chroma_second | pending_flush;
  assign second_valid = luma_two | chroma_second | (pending_flush & luma_one);

  // QUEUE
  logic [BEAT_BITS-1:0] entry [DEPTH];
  logic [DEPTH-1:0]     entry_clk;
  logic [DEPTH-1:0]     entry_load;
  logic [PTR_BITS-1:0]  write_ptr;
  logic [PTR_BITS-1:0]  read_ptr;
  logic [PTR_BITS:0]    count;
  logic [PTR_BITS:0]    count_next;
  logic                 room_next;
  logic [PTR_BITS-1:0]  write_ptr_plus_one;
  logic [PTR_BITS-1:0]  write_ptr_plus_two;
  logic [PTR_BITS-1:0]  write_ptr_next;
  logic [PTR_BITS-1:0]  read_ptr_next;
  logic [BEAT_BITS-1:0] even_beat;
  logic [BEAT_BITS-1:0] odd_beat;
  logic [BEAT_BITS-1:0] head;
  logic                 queue_empty;
  logic                 skid_ready;
  logic                 bypass;
  logic                 pop;
  logic [1:0]           written;

  // The queue sees only the registered ready of the output skid, so that
  // flt_out_ready reaches no pointer, count or clock gate enable.
  assign queue_empty = count == '0;
  assign pop = skid_ready & ~queue_empty;
  assign bypass = skid_ready & queue_empty & first_valid;
  assign written = bypass ? {1'b0, second_valid} : {1'b0, first_valid} + {1'b0, second_valid};
  assign count_next = count + (PTR_BITS+1)'(written) - (PTR_BITS+1)'(pop);

  // With more than four lanes a transfer reaches the port a cycle later,
  // through the result copy, so the room also counts the transfer entering
  // the copy, and two more entries keep room in every steady-state cycle.
  // Its beats are decoded two cycles ahead, so that the room comes from
  // registers of this port alone.
  if (RESULT_COPY) begin : g_room_copy
    logic [1:0] coming_beats;
    logic       coming_writes;
    logic [1:0] flight_beats;     // transfer entering the result copy
    logic       flight_writes;
    logic [1:0] copy_beats;       // transfer in the result copy, at the port now
    logic       copy_writes;
    logic       leaving;

    always_comb begin
      coming_beats = 2'd0;
      if (hcoming_valid & ~hcoming_chroma) begin
        coming_beats = (hcoming_last & hcoming_bottom) ? 2'd2 : 2'd1;
      end else if (hcoming_valid & hcoming_k[0]) begin
        coming_beats = hcoming_bottom ? 2'd3 : 2'd2;
      end
    end

    assign coming_writes = hcoming_valid & (~hcoming_chroma | hcoming_k[0]);

    always_ff @(posedge clk) begin
      if (rst) begin
        flight_beats  <= 2'd0;
        flight_writes <= 1'b0;
        copy_beats    <= 2'd0;
        copy_writes   <= 1'b0;
      end else begin
        flight_beats  <= coming_beats;
        flight_writes <= coming_writes;
        copy_beats    <= flight_beats;
        copy_writes   <= flight_writes;
      end
    end

    assign leaving = skid_ready & (~queue_empty | copy_writes | pending_valid);

    assign room_next = count + (PTR_BITS+1)'(pending_valid) + (PTR_BITS+1)'(copy_beats) + (PTR_BITS+1)'(flight_beats)
                     - (PTR_BITS+1)'(leaving) <= (PTR_BITS+1)'(DEPTH - ROOM_BEATS);

    // The registered decode must match the transfer at the port, and the
    // beats that it counts must match the queue's own update.
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (copy_writes == (luma_one | chroma_second));
        assert (leaving == (pop | bypass));
        assert (count_next + (PTR_BITS+1)'(pending_valid_next)
                == count + (PTR_BITS+1)'(pending_valid) + (PTR_BITS+1)'(copy_beats) - (PTR_BITS+1)'(leaving));
      end
    end
  end else begin : g_room
    assign room_next = count_next + (PTR_BITS+1)'(pending_valid_next) <= (PTR_BITS+1)'(DEPTH - ROOM_BEATS);
  end

  assign write_ptr_plus_one = write_ptr == PTR_BITS'(DEPTH - 1) ? '0 : write_ptr + PTR_BITS'(1);
  assign write_ptr_plus_two = write_ptr >= PTR_BITS'(DEPTH - 2) ? write_ptr - PTR_BITS'(DEPTH - 2) : write_ptr + PTR_BITS'(2);
  assign write_ptr_next = written == 2'd2 ? write_ptr_plus_two : written == 2'd1 ? write_ptr_plus_one : write_ptr;
  assign read_ptr_next = !pop ? read_ptr : read_ptr == PTR_BITS'(DEPTH - 1) ? '0 : read_ptr + PTR_BITS'(1);

  // Entries alternate between an even and an odd input, so that the two
  // beats of one cycle never need the same input.
  assign even_beat = (~write_ptr[0] & ~bypass) ? first_beat : second_beat;
  assign odd_beat = (write_ptr[0] & ~bypass) ? first_beat : second_beat;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [BEAT_BITS-1:0] value;

    assign entry_load[i] = (written != 2'd0 && write_ptr == PTR_BITS'(i))
                         | (written == 2'd2 && write_ptr_plus_one == PTR_BITS'(i));

    dbf_clock_gate u_gate (
      .clk     (clk),
      .en      (entry_load[i]),
      .test_en (test_mode),
      .gclk    (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      value <= (i % 2 == 0) ? even_beat : odd_beat;
    end

    assign entry[i] = value;
  end

  assign head = entry[read_ptr];

  // Transfers beyond the room offered, or a chroma edge 1 while kind 7 of
  // the previous one waits, break the order or overflow the queue.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (count_next <= (PTR_BITS+1)'(DEPTH));
      assert (!(pending_valid && chroma_second));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      pending_valid <= 1'b0;
      hout_room <= 1'b0;
    end else begin
      count <= count_next;
      write_ptr <= write_ptr_next;
      read_ptr <= read_ptr_next;
      pending_valid <= pending_valid_next;
      hout_room <= room_next;
    end
  end

  // OUTPUT SKID
  // The skid beat loads whenever it is empty, and becomes valid only when
  // the output register stalls.
  logic [BEAT_BITS-1:0] next_beat;
  logic                 next_valid;
  logic [BEAT_BITS-1:0] skid_beat;
  logic                 skid_valid;
  logic                 skid_clk;

  assign next_beat = queue_empty ? first_beat : head;
  assign next_valid = skid_ready & (~queue_empty | first_valid);
  assign skid_ready = ~skid_valid;

  dbf_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_ready),
    .test_en (test_mode),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= next_beat;
  end

  // OUTPUT REGISTER
  // flt_out_ready selects between hold and load in every bit of the
  // register as data, through its own buffer tree. A clock gate would check
  // it too early in the cycle.
  logic [BEAT_BITS-1:0] out_beat;
  logic                 out_valid;
  logic                 out_load;

  assign out_load = flt_out_ready | ~out_valid;

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_beat <= skid_valid ? skid_beat : next_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= skid_valid | next_valid;
      end
      skid_valid <= out_load ? 1'b0 : skid_valid | next_valid;
    end
  end

  assign flt_out_valid = out_valid & ~port_rst;
  assign {flt_out_layer, flt_out_kind, flt_out_mbx, flt_out_mby, flt_out_frame, flt_out_data} = out_beat;

endmodule
