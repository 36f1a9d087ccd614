// ROI class map of both layers, rasterized from the region list at frame start.
module dbf_roi (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,

  // FRAME
  input  logic             frame_start,
  input  logic [7:0]       frame_last_x,
  input  logic [7:0]       frame_last_y,

  // REGIONS
  input  logic             region_valid,
  input  logic             region_layer,
  input  logic [1:0]       region_class,
  input  logic [7:0]       region_x0,
  input  logic [7:0]       region_y0,
  input  logic [7:0]       region_x1,
  input  logic [7:0]       region_y1,
  input  logic             region_done,

  // CLASS READ PORT
  output logic [1:0]       class_valid,
  output logic [1:0][1:0]  class_data,
  input  logic [1:0]       class_pop
);

  typedef struct packed {
    logic [1:0] roi_class;
    logic [7:0] x0;
    logic [7:0] y0;
    logic [7:0] x1;
    logic [7:0] y1;
  } region_t;

  region_t     incoming;

  // SRAM PORTS
  logic [1:0][3:0]       bank_ce;
  logic [1:0][3:0]       bank_we;
  logic [1:0][3:0][7:0]  bank_addr;
  logic [1:0][63:0]      bank_wdata;
  logic [1:0][3:0][63:0] bank_rdata;

  assign incoming = {region_class, region_x0, region_y0, region_x1, region_y1};

  for (genvar l = 0; l < 2; l++) begin : g_layer

    // REGION LIST
    // Regions shift in at slot 0, so the lowest slot that contains a
    // macroblock is the last region of the list that does.
    region_t [7:0] regions;
    logic [7:0]    region_used;
    logic          shift;
    logic          region_en;
    logic          region_clk;

    assign shift = region_valid & (region_layer == 1'(l));
    assign region_en = shift | rst;

    dbf_clock_gate u_region_gate (
      .clk     (clk),
      .en      (region_en),
      .test_en (test_mode),
      .gclk    (region_clk)
    );

    always_ff @(posedge region_clk) begin
      regions <= {regions[6:0], incoming};
    end

    // The first region can arrive with the frame start pulse.
    always_ff @(posedge clk) begin
      if (rst) begin
        region_used <= '0;
      end else if (frame_start | shift) begin
        region_used <= {region_used[6:0] & {7{~frame_start}}, shift};
      end
    end

    // RASTER WALK
    // An empty region list ends with the frame start pulse itself.
    logic        running;
    logic        padding;
    logic [7:0]  x;
    logic [7:0]  y;
    logic [4:0]  slot;
    logic [7:0]  hit;

    for (genvar r = 0; r < 8; r++) begin : g_hit
      assign hit[r] = region_used[r] & ~padding
                    & (x >= regions[r].x0) & (x <= regions[r].x1)
                    & (y >= regions[r].y0) & (y <= regions[r].y1);
    end

    always_ff @(posedge clk) begin
      if (rst | frame_start) begin
        running <= region_done & ~rst;
        padding <= 1'b0;
        x <= '0;
        y <= '0;
        slot <= '0;
      end else if (region_done & ~running) begin
        running <= 1'b1;
      end else if (running) begin
        slot <= slot + 5'd1;
        if (padding) begin
          running <= slot != 5'd31;
        end else if ((x == frame_last_x) & (y == frame_last_y)) begin
          running <= slot != 5'd31;
          padding <= 1'b1;
        end else if (x == frame_last_x) begin
          x <= '0;
          y <= y + 8'd1;
        end else begin
          x <= x + 8'd1;
        end
      end
    end

    // CLASS WORD
    logic        hit_valid;
    logic [4:0]  hit_slot;
    logic [7:0]  hit_q;
    logic [1:0]  winner;
    logic [61:0] word;
    logic [63:0] word_next;
    logic        word_en;
    logic        word_clk;
    logic        write;
    logic [9:0]  write_word;

    always_ff @(posedge clk) begin
      if (rst | frame_start) begin
        hit_valid <= 1'b0;
      end else begin
        hit_valid <= running;
      end
    end

    always_ff @(posedge clk) begin
      hit_q <= hit;
      hit_slot <= slot;
    end

    always_comb begin
      winner = 2'd0;
      for (int r = 7; r >= 0; r--) begin
        if (hit_q[r]) begin
          winner = regions[r].roi_class;
        end
      end
    end

    assign word_next = {winner, word};
    assign word_en = hit_valid | rst;

    dbf_clock_gate u_word_gate (
      .clk     (clk),
      .en      (word_en),
      .test_en (test_mode),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= word_next[63:2];
    end

    assign write = hit_valid & (hit_slot == 5'd31);

    always_ff @(posedge clk) begin
      if (rst | frame_start) begin
        write_word <= '0;
      end else if (write) begin
        write_word <= write_word + 10'd1;
      end
    end

    // WORD FETCH
    // A word is fetched only once the rasterizer has written it. The
    // wrapper holds its read data, so a fetched word can wait there until
    // the current word is used up.
    logic [9:0]  read_word;
    logic [2:0]  pending;
    logic [1:0]  fetch_bank;
    logic        fetched;
    logic        fetch;
    logic        load;
    logic        current_valid;
    logic [4:0]  index;
    logic [63:0] current;
    logic        current_en;
    logic        current_clk;

    assign fetch = (pending == 3'd0) & ~fetched & (read_word != write_word)
                 & ~(write & (write_word[1:0] == read_word[1:0]));
    assign load = fetched & (~current_valid | (class_pop[l] & (index == 5'd31)));

    always_ff @(posedge clk) begin
      if (rst | frame_start) begin
        read_word <= '0;
        pending <= '0;
        fetched <= 1'b0;
        current_valid <= 1'b0;
        index <= '0;
      end else begin
        pending <= {pending[1:0], fetch};
        if (fetch) begin
          read_word <= read_word + 10'd1;
          fetch_bank <= read_word[1:0];
        end
        if (pending[2]) begin
          fetched <= 1'b1;
        end else if (load) begin
          fetched <= 1'b0;
        end
        if (load) begin
          current_valid <= 1'b1;
          index <= '0;
        end else if (class_pop[l]) begin
          current_valid <= index != 5'd31;
          index <= index + 5'd1;
        end
      end
    end

    assign current_en = load | rst;

    dbf_clock_gate u_current_gate (
      .clk     (clk),
      .en      (current_en),
      .test_en (test_mode),
      .gclk    (current_clk)
    );

    always_ff @(posedge current_clk) begin
      current <= bank_rdata[l][fetch_bank];
    end

    assign class_valid[l] = current_valid;
    assign class_data[l] = current[2*index +: 2];

    // BANK REQUESTS
    for (genvar b = 0; b < 4; b++) begin : g_request
      logic write_here;
      logic read_here;

      assign write_here = write & (write_word[1:0] == 2'(b));
      assign read_here = fetch & (read_word[1:0] == 2'(b));
      assign bank_ce[l][b] = write_here | read_here;
      assign bank_we[l][b] = write_here;
      assign bank_addr[l][b] = write_here ? write_word[9:2] : read_word[9:2];
    end

    assign bank_wdata[l] = word_next;
  end

  // MAP SRAMS
  dbf_sram_256x64 u_roi_base_0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (bank_ce[0][0]),
    .we        (bank_we[0][0]),
    .addr      (bank_addr[0][0]),
    .wdata     (bank_wdata[0]),
    .rdata     (bank_rdata[0][0])
  );

  dbf_sram_256x64 u_roi_base_1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (bank_ce[0][1]),
    .we        (bank_we[0][1]),
    .addr      (bank_addr[0][1]),
    .wdata     (bank_wdata[0]),
    .rdata     (bank_rdata[0][1])
  );

  dbf_sram_256x64 u_roi_base_2 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (bank_ce[0][2]),
    .we        (bank_we[0][2]),
    .addr      (bank_addr[0][2]),
    .wdata     (bank_wdata[0]),
    .rdata     (bank_rdata[0][2])
  );

  dbf_sram_256x64 u_roi_base_3 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (bank_ce[0][3]),
    .we        (bank_we[0][3]),
    .addr      (bank_addr[0][3]),
    .wdata     (bank_wdata[0]),
    .rdata     (bank_rdata[0][3])
  );

  dbf_sram_256x64 u_roi_enh_0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (bank_ce[1][0]),
    .we        (bank_we[1][0]),
    .addr      (bank_addr[1][0]),
    .wdata     (bank_wdata[1]),
    .rdata     (bank_rdata[1][0])
  );

  dbf_sram_256x64 u_roi_enh_1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (bank_ce[1][1]),
    .we        (bank_we[1][1]),
    .addr      (bank_addr[1][1]),
    .wdata     (bank_wdata[1]),
    .rdata     (bank_rdata[1][1])
  );

  dbf_sram_256x64 u_roi_enh_2 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (bank_ce[1][2]),
    .we        (bank_we[1][2]),
    .addr      (bank_addr[1][2]),
    .wdata     (bank_wdata[1]),
    .rdata     (bank_rdata[1][2])
  );

  dbf_sram_256x64 u_roi_enh_3 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (bank_ce[1][3]),
    .we        (bank_we[1][3]),
    .addr      (bank_addr[1][3]),
    .wdata     (bank_wdata[1]),
    .rdata     (bank_rdata[1][3])
  );

endmodule
