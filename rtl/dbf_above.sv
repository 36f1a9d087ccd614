// Above-row store: luma rows, chroma rows and side information of each layer.
module dbf_above
  import dbf_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  // ABOVE ROWS
  input  logic         arow_rd_en,
  input  logic         arow_rd_layer,
  input  logic         arow_rd_chroma,
  input  logic [7:0]   arow_rd_addr,
  output logic [511:0] arow_rd_data,
  input  logic         arow_wr_en,
  input  logic         arow_wr_layer,
  input  logic         arow_wr_chroma,
  input  logic [7:0]   arow_wr_addr,
  input  logic [511:0] arow_wr_data,

  // SIDE INFORMATION
  input  logic         side_rd_en,
  input  logic         side_rd_layer,
  input  logic [7:0]   side_rd_addr,
  output logic [127:0] side_rd_data,
  input  logic         side_wr_en,
  input  logic         side_wr_layer,
  input  logic [7:0]   side_wr_addr,
  input  logic [127:0] side_wr_data
);

  // Every write is staged per group (one layer's luma, chroma or side
  // macros) and reaches the macros in the first cycle without a read to that
  // group. The staged data waits in the write data registers of the wrappers.
  // A group takes at most one write and one read per macroblock.

  logic [1:0]         luma_ce;
  logic [1:0]         luma_we;
  logic [1:0][7:0]    luma_addr;
  logic [1:0]         luma_load;
  logic [1:0][511:0]  luma_rdata;
  logic [1:0]         chroma_ce;
  logic [1:0]         chroma_we;
  logic [1:0][7:0]    chroma_addr;
  logic [1:0]         chroma_load;
  logic [1:0][255:0]  chroma_rdata;     // strip words 4 to 7
  logic [1:0]         side_ce;
  logic [1:0]         side_we;
  logic [1:0][7:0]    side_addr;
  logic [1:0]         side_load;
  logic [1:0][127:0]  side_rdata;

  // WRITE PIPELINE
  // With more than four lanes, the row write passes one more register on
  // its way along the band to the macros. Both layers' macros of one index
  // share a pin channel, so one copy of the data serves them.
  logic [1:0]   write_luma;
  logic [1:0]   write_chroma;
  logic [7:0]   write_addr;
  logic [511:0] write_data;

  if (LANES_DEFAULT > 4) begin : g_write_stage
    logic         gclk;
    logic [7:0]   addr;
    logic [511:0] data;

    for (genvar l = 0; l < 2; l++) begin : g_layer
      always_ff @(posedge clk) begin
        if (rst) begin
          write_luma[l]   <= 1'b0;
          write_chroma[l] <= 1'b0;
        end else begin
          write_luma[l]   <= arow_wr_en & ~arow_wr_chroma & (arow_wr_layer == 1'(l));
          write_chroma[l] <= arow_wr_en & arow_wr_chroma & (arow_wr_layer == 1'(l));
        end
      end
    end

    dbf_clock_gate u_gate (
      .clk     (clk),
      .en      (arow_wr_en | rst),
      .test_en (test_mode),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      addr <= arow_wr_addr;
      data <= arow_wr_data;
    end

    assign write_addr = addr;
    assign write_data = data;
  end else begin : g_write_direct
    for (genvar l = 0; l < 2; l++) begin : g_layer
      assign write_luma[l]   = arow_wr_en & ~arow_wr_chroma & (arow_wr_layer == 1'(l));
      assign write_chroma[l] = arow_wr_en & arow_wr_chroma & (arow_wr_layer == 1'(l));
    end
    assign write_addr = arow_wr_addr;
    assign write_data = arow_wr_data;
  end

  // WRITE STAGING AND REQUESTS
  for (genvar l = 0; l < 2; l++) begin : g_layer
    logic       luma_read;
    logic       luma_issue;
    logic       luma_pending;
    logic [7:0] luma_stage_addr;
    logic       luma_clk;
    logic       chroma_read;
    logic       chroma_issue;
    logic       chroma_pending;
    logic [7:0] chroma_stage_addr;
    logic       chroma_clk;
    logic       side_read;
    logic       side_issue;
    logic       side_pending;
    logic [7:0] side_stage_addr;
    logic       side_clk;

    assign luma_read = arow_rd_en & ~arow_rd_chroma & (arow_rd_layer == 1'(l));
    assign luma_load[l] = write_luma[l];
    assign luma_issue = luma_pending & ~luma_read;
    assign chroma_read = arow_rd_en & arow_rd_chroma & (arow_rd_layer == 1'(l));
    assign chroma_load[l] = write_chroma[l];
    assign chroma_issue = chroma_pending & ~chroma_read;
    assign side_read = side_rd_en & (side_rd_layer == 1'(l));
    assign side_load[l] = side_wr_en & (side_wr_layer == 1'(l));
    assign side_issue = side_pending & ~side_read;

    // STAGED ADDRESSES
    dbf_clock_gate u_luma_gate (
      .clk     (clk),
      .en      (luma_load[l]),
      .test_en (test_mode),
      .gclk    (luma_clk)
    );

    dbf_clock_gate u_chroma_gate (
      .clk     (clk),
      .en      (chroma_load[l]),
      .test_en (test_mode),
      .gclk    (chroma_clk)
    );

    dbf_clock_gate u_side_gate (
      .clk     (clk),
      .en      (side_load[l]),
      .test_en (test_mode),
      .gclk    (side_clk)
    );

    always_ff @(posedge luma_clk) begin
      luma_stage_addr <= write_addr;
    end

    always_ff @(posedge chroma_clk) begin
      chroma_stage_addr <= write_addr;
    end

    always_ff @(posedge side_clk) begin
      side_stage_addr <= side_wr_addr;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        luma_pending <= 1'b0;
        chroma_pending <= 1'b0;
        side_pending <= 1'b0;
      end else begin
        luma_pending <= luma_load[l] | (luma_pending & ~luma_issue);
        chroma_pending <= chroma_load[l] | (chroma_pending & ~chroma_issue);
        side_pending <= side_load[l] | (side_pending & ~side_issue);
      end
    end

    // MACRO REQUESTS
    assign luma_ce[l] = luma_read | luma_issue;
    assign luma_we[l] = luma_issue;
    assign luma_addr[l] = luma_read ? arow_rd_addr : luma_stage_addr;
    assign chroma_ce[l] = chroma_read | chroma_issue;
    assign chroma_we[l] = chroma_issue;
    assign chroma_addr[l] = chroma_read ? arow_rd_addr : chroma_stage_addr;
    assign side_ce[l] = side_read | side_issue;
    assign side_we[l] = side_issue;
    assign side_addr[l] = side_read ? side_rd_addr : side_stage_addr;

    // The wrappers write the data held since the staging cycle, one cycle
    // after the issue. A second write to a group while the first still waits,
    // even in its issue cycle, would replace that data and is not allowed.
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(luma_load[l] && luma_pending));
        assert (!(chroma_load[l] && chroma_pending));
        assert (!(side_load[l] && side_pending));
      end
    end
  end

  // LUMA MACROS
  // Macro m holds row 12 + m / 2, columns 8 (m mod 2) to 8 (m mod 2) + 7,
  // which is word m of the strip.
  for (genvar m = 0; m < 8; m++) begin : g_luma_base
    dbf_sram_256x64 #(
      .STAGED (1'b1)
    ) u_sram (
      .clk        (clk),
      .test_mode  (test_mode),
      .ce         (luma_ce[0]),
      .we         (luma_we[0]),
      .addr       (luma_addr[0]),
      .wdata      (write_data[64*m +: 64]),
      .wdata_load (luma_load[0]),
      .rdata      (luma_rdata[0][64*m +: 64])
    );
  end

  for (genvar m = 0; m < 8; m++) begin : g_luma_enh
    dbf_sram_256x64 #(
      .STAGED (1'b1)
    ) u_sram (
      .clk        (clk),
      .test_mode  (test_mode),
      .ce         (luma_ce[1]),
      .we         (luma_we[1]),
      .addr       (luma_addr[1]),
      .wdata      (write_data[64*m +: 64]),
      .wdata_load (luma_load[1]),
      .rdata      (luma_rdata[1][64*m +: 64])
    );
  end

  // CHROMA MACROS
  // Macros 0 to 3 hold Cb row 6, Cb row 7, Cr row 6 and Cr row 7, which are
  // strip words 4, 6, 5 and 7.
  localparam int CHROMA_WORD [4] = '{0, 2, 1, 3};

  for (genvar c = 0; c < 4; c++) begin : g_chroma_base
    dbf_sram_256x64 #(
      .STAGED (1'b1)
    ) u_sram (
      .clk        (clk),
      .test_mode  (test_mode),
      .ce         (chroma_ce[0]),
      .we         (chroma_we[0]),
      .addr       (chroma_addr[0]),
      .wdata      (write_data[256 + 64*CHROMA_WORD[c] +: 64]),
      .wdata_load (chroma_load[0]),
      .rdata      (chroma_rdata[0][64*CHROMA_WORD[c] +: 64])
    );
  end

  for (genvar c = 0; c < 4; c++) begin : g_chroma_enh
    dbf_sram_256x64 #(
      .STAGED (1'b1)
    ) u_sram (
      .clk        (clk),
      .test_mode  (test_mode),
      .ce         (chroma_ce[1]),
      .we         (chroma_we[1]),
      .addr       (chroma_addr[1]),
      .wdata      (write_data[256 + 64*CHROMA_WORD[c] +: 64]),
      .wdata_load (chroma_load[1]),
      .rdata      (chroma_rdata[1][64*CHROMA_WORD[c] +: 64])
    );
  end

  // SIDE INFORMATION MACROS
  for (genvar s = 0; s < 2; s++) begin : g_side_base
    dbf_sram_256x64 #(
      .STAGED (1'b1)
    ) u_sram (
      .clk        (clk),
      .test_mode  (test_mode),
      .ce         (side_ce[0]),
      .we         (side_we[0]),
      .addr       (side_addr[0]),
      .wdata      (side_wr_data[64*s +: 64]),
      .wdata_load (side_load[0]),
      .rdata      (side_rdata[0][64*s +: 64])
    );
  end

  for (genvar s = 0; s < 2; s++) begin : g_side_enh
    dbf_sram_256x64 #(
      .STAGED (1'b1)
    ) u_sram (
      .clk        (clk),
      .test_mode  (test_mode),
      .ce         (side_ce[1]),
      .we         (side_we[1]),
      .addr       (side_addr[1]),
      .wdata      (side_wr_data[64*s +: 64]),
      .wdata_load (side_load[1]),
      .rdata      (side_rdata[1][64*s +: 64])
    );
  end

  // READ DATA SELECT
  // The wrappers return data three cycles after the request and hold it, so
  // the select follows the request through three registers. The last one is
  // kept once per strip word and source, so that no select net spans the
  // macros of every group.
  logic [1:0]         rd_layer_delay;
  logic [1:0]         rd_chroma_delay;
  logic [2:0]         side_layer_delay;
  logic [7:0][1:0]    luma_select;
  logic [7:4][1:0]    chroma_select;

  always_ff @(posedge clk) begin
    rd_layer_delay <= {rd_layer_delay[0], arow_rd_layer};
    rd_chroma_delay <= {rd_chroma_delay[0], arow_rd_chroma};
    side_layer_delay <= {side_layer_delay[1:0], side_rd_layer};
  end

  for (genvar w = 0; w < 8; w++) begin : g_select
    always_ff @(posedge clk) begin
      luma_select[w][0] <= ~rd_chroma_delay[1] & ~rd_layer_delay[1];
      luma_select[w][1] <= ~rd_chroma_delay[1] & rd_layer_delay[1];
    end

    if (w < 4) begin : g_luma_only
      assign arow_rd_data[64*w +: 64] = ({64{luma_select[w][0]}} & luma_rdata[0][64*w +: 64])
                                      | ({64{luma_select[w][1]}} & luma_rdata[1][64*w +: 64]);
    end else begin : g_shared
      // Chroma strips carry rows 6 and 7 in strip rows 2 and 3, and zero above.
      always_ff @(posedge clk) begin
        chroma_select[w][0] <= rd_chroma_delay[1] & ~rd_layer_delay[1];
        chroma_select[w][1] <= rd_chroma_delay[1] & rd_layer_delay[1];
      end

      assign arow_rd_data[64*w +: 64] = ({64{luma_select[w][0]}} & luma_rdata[0][64*w +: 64])
                                      | ({64{luma_select[w][1]}} & luma_rdata[1][64*w +: 64])
                                      | ({64{chroma_select[w][0]}} & chroma_rdata[0][64*(w-4) +: 64])
                                      | ({64{chroma_select[w][1]}} & chroma_rdata[1][64*(w-4) +: 64]);
    end
  end

  assign side_rd_data = side_rdata[side_layer_delay[2]];

endmodule
