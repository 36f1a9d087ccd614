// Deblocking filter for base and ROI enhancement layers.
module burbot_dbf
  import dbf_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,

  // SAMPLE INPUT
  input  logic [511:0] smp_in_data,
  input  logic         smp_in_sof,
  input  logic [7:0]   smp_in_frame,
  input  logic         smp_in_valid,
  output logic         smp_in_ready,

  // PARAMETER INPUT
  input  logic [127:0] prm_in_data,
  input  logic         prm_in_valid,
  output logic         prm_in_ready,

  // FILTERED OUTPUT
  output logic [511:0] flt_out_data,
  output logic         flt_out_layer,
  output logic [2:0]   flt_out_kind,
  output logic [7:0]   flt_out_mbx,
  output logic [7:0]   flt_out_mby,
  output logic [7:0]   flt_out_frame,
  output logic         flt_out_valid,
  input  logic         flt_out_ready,

  // AXI4-LITE
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // Lanes of each edge engine, from the package. The engines and the window
  // buffer take the same default with no parameter override, as hardened
  // engines require.
  localparam int LANES = LANES_DEFAULT;

  // RESETS
  logic core_rst;
  logic core_port_rst;
  logic axi_rst;

  dbf_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst),
    .port_rst  (core_port_rst)
  );

  dbf_reset_sync u_axi_rst_sync (
    .clk       (axi_clk),
    .rst_n     (axi_rst_n),
    .test_mode (test_mode),
    .rst       (axi_rst),
    .port_rst  ()
  );

  // Scan chains are stitched in the layout, so the RTL only ties them off.
  assign scan_out = '0;

  // INPUT PORTS
  logic         smp_head_valid;
  logic [511:0] smp_head_data;
  logic         smp_head_sof;
  logic [7:0]   smp_head_frame;
  logic         smp_head_pop;
  logic         prm_head_valid;
  logic [127:0] prm_head_data;
  logic         prm_head_pop;

  dbf_in_port u_in_port (
    .clk            (core_clk),
    .rst            (core_rst),
    .port_rst       (core_port_rst),
    .test_mode      (test_mode),
    .smp_in_data    (smp_in_data),
    .smp_in_sof     (smp_in_sof),
    .smp_in_frame   (smp_in_frame),
    .smp_in_valid   (smp_in_valid),
    .smp_in_ready   (smp_in_ready),
    .prm_in_data    (prm_in_data),
    .prm_in_valid   (prm_in_valid),
    .prm_in_ready   (prm_in_ready),
    .smp_head_valid (smp_head_valid),
    .smp_head_data  (smp_head_data),
    .smp_head_sof   (smp_head_sof),
    .smp_head_frame (smp_head_frame),
    .smp_head_pop   (smp_head_pop),
    .prm_head_valid (prm_head_valid),
    .prm_head_data  (prm_head_data),
    .prm_head_pop   (prm_head_pop)
  );

  // SEQUENCER
  logic              smp_open;
  logic              smp_layer;
  logic [2:0]        smp_beat;
  logic              smp_drop;
  logic              smp_take;
  logic              reg_commit;
  logic [9:0]        reg_base_offset;
  logic [9:0]        reg_enh_offset;
  logic [3:0][9:0]   reg_class_offset;
  logic              evt_commit_done;
  logic              evt_frame_start;
  logic              bs_idle;
  logic              frame_start;
  logic [7:0]        frame_number;
  logic [7:0]        frame_last_x;
  logic [7:0]        frame_last_y;
  logic [4:0]        slice_alpha_offset;
  logic [4:0]        slice_beta_offset;
  logic [4:0]        chroma_qp_offset;
  logic [9:0]        base_offset;
  logic [9:0]        enh_offset;
  logic [3:0][9:0]   class_offset;
  logic              region_valid;
  logic              region_layer;
  logic [1:0]        region_class;
  logic [7:0]        region_x0;
  logic [7:0]        region_y0;
  logic [7:0]        region_x1;
  logic [7:0]        region_y1;
  logic              region_done;
  logic              desc_valid;
  logic [486:0]      desc_data;
  logic              desc_take;

  assign smp_head_pop = smp_take | smp_drop;

  dbf_seq u_seq (
    .clk                (core_clk),
    .rst                (core_rst),
    .axi_rst            (axi_rst),
    .test_mode          (test_mode),
    .prm_head_valid     (prm_head_valid),
    .prm_head_data      (prm_head_data),
    .prm_head_pop       (prm_head_pop),
    .smp_head_valid     (smp_head_valid),
    .smp_head_sof       (smp_head_sof),
    .smp_head_frame     (smp_head_frame),
    .smp_take           (smp_take),
    .smp_open           (smp_open),
    .smp_layer          (smp_layer),
    .smp_beat           (smp_beat),
    .smp_drop           (smp_drop),
    .reg_commit         (reg_commit),
    .reg_base_offset    (reg_base_offset),
    .reg_enh_offset     (reg_enh_offset),
    .reg_class_offset   (reg_class_offset),
    .evt_commit_done    (evt_commit_done),
    .evt_frame_start    (evt_frame_start),
    .bs_idle            (bs_idle),
    .frame_start        (frame_start),
    .frame_number       (frame_number),
    .frame_last_x       (frame_last_x),
    .frame_last_y       (frame_last_y),
    .slice_alpha_offset (slice_alpha_offset),
    .slice_beta_offset  (slice_beta_offset),
    .chroma_qp_offset   (chroma_qp_offset),
    .base_offset        (base_offset),
    .enh_offset         (enh_offset),
    .class_offset       (class_offset),
    .region_valid       (region_valid),
    .region_layer       (region_layer),
    .region_class       (region_class),
    .region_x0          (region_x0),
    .region_y0          (region_y0),
    .region_x1          (region_x1),
    .region_y1          (region_y1),
    .region_done        (region_done),
    .desc_valid         (desc_valid),
    .desc_data          (desc_data),
    .desc_take          (desc_take)
  );

  // ROI MAP
  logic [1:0]      class_valid;
  logic [1:0][1:0] class_data;
  logic [1:0]      class_pop;

  dbf_roi u_roi (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_mode     (test_mode),
    .frame_start   (frame_start),
    .frame_last_x  (frame_last_x),
    .frame_last_y  (frame_last_y),
    .region_valid  (region_valid),
    .region_layer  (region_layer),
    .region_class  (region_class),
    .region_x0     (region_x0),
    .region_y0     (region_y0),
    .region_x1     (region_x1),
    .region_y1     (region_y1),
    .region_done   (region_done),
    .class_valid   (class_valid),
    .class_data    (class_data),
    .class_pop     (class_pop)
  );

  // STRENGTH UNIT
  logic         side_rd_en;
  logic         side_rd_layer;
  logic [7:0]   side_rd_addr;
  logic [127:0] side_rd_data;
  logic         side_wr_en;
  logic         side_wr_layer;
  logic [7:0]   side_wr_addr;
  logic [127:0] side_wr_data;
  dbf_edge_t    vrec_data [3];
  logic [2:0]   vrec_valid;
  logic [2:0]   vrec_ready;
  dbf_edge_t    hrec_data [3];
  logic [2:0]   hrec_valid;
  logic [2:0]   hrec_ready;

  dbf_bs u_bs (
    .clk                (core_clk),
    .rst                (core_rst),
    .test_mode          (test_mode),
    .frame_start        (frame_start),
    .frame_number       (frame_number),
    .frame_last_x       (frame_last_x),
    .frame_last_y       (frame_last_y),
    .slice_alpha_offset (slice_alpha_offset),
    .slice_beta_offset  (slice_beta_offset),
    .chroma_qp_offset   (chroma_qp_offset),
    .base_offset        (base_offset),
    .enh_offset         (enh_offset),
    .class_offset       (class_offset),
    .idle               (bs_idle),
    .desc_valid         (desc_valid),
    .desc_data          (desc_data),
    .desc_take          (desc_take),
    .class_valid        (class_valid),
    .class_data         (class_data),
    .class_pop          (class_pop),
    .side_rd_en         (side_rd_en),
    .side_rd_layer      (side_rd_layer),
    .side_rd_addr       (side_rd_addr),
    .side_rd_data       (side_rd_data),
    .side_wr_en         (side_wr_en),
    .side_wr_layer      (side_wr_layer),
    .side_wr_addr       (side_wr_addr),
    .side_wr_data       (side_wr_data),
    .vrec_data          (vrec_data),
    .vrec_valid         (vrec_valid),
    .vrec_ready         (vrec_ready),
    .hrec_data          (hrec_data),
    .hrec_valid         (hrec_valid),
    .hrec_ready         (hrec_ready)
  );

  // WORKING BUFFER
  logic                          vrd_valid;
  logic [LANES/4-1:0]            vrd_chroma;
  logic [LANES/4-1:0][1:0]       vrd_pass;
  logic [LANES/4-1:0][3:0][2:0]  vrd_bs;
  logic [LANES/4-1:0][3:0][4:0]  vrd_tc0;
  logic [LANES/4-1:0][7:0]       vrd_alpha;
  logic [LANES/4-1:0][4:0]       vrd_beta;
  logic [32*LANES-1:0]   vrd_p;
  logic [32*LANES-1:0]   vrd_q;
  logic [32*LANES-1:0]   vres_p;
  logic [32*LANES-1:0]   vres_q;
  logic                          hrd_valid;
  logic [LANES/4-1:0]            hrd_chroma;
  logic [LANES/4-1:0][1:0]       hrd_pass;
  logic [LANES/4-1:0][3:0][2:0]  hrd_bs;
  logic [LANES/4-1:0][3:0][4:0]  hrd_tc0;
  logic [LANES/4-1:0][7:0]       hrd_alpha;
  logic [LANES/4-1:0][4:0]       hrd_beta;
  logic [32*LANES-1:0]   hrd_p;
  logic [32*LANES-1:0]   hrd_q;
  logic [32*LANES-1:0]   hres_p;
  logic [32*LANES-1:0]   hres_q;
  logic                  hout_valid;
  logic                  hout_layer;
  logic                  hout_chroma;
  logic [1:0]            hout_k;
  logic                  hout_last;
  logic                  hout_bottom;
  logic [7:0]            hout_mbx;
  logic [7:0]            hout_mby;
  logic [7:0]            hout_frame;
  logic [511:0]          hout_p;
  logic [511:0]          hout_q;
  logic                  hout_room;
  logic                  hcoming_valid;
  logic                  hcoming_chroma;
  logic [1:0]            hcoming_k;
  logic                  hcoming_last;
  logic                  hcoming_bottom;
  logic                  arow_rd_en;
  logic                  arow_rd_layer;
  logic                  arow_rd_chroma;
  logic [7:0]            arow_rd_addr;
  logic [511:0]          arow_rd_data;
  logic                  arow_wr_en;
  logic                  arow_wr_layer;
  logic                  arow_wr_chroma;
  logic [7:0]            arow_wr_addr;
  logic [511:0]          arow_wr_data;

  dbf_wbuf u_wbuf (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .smp_head_valid (smp_head_valid),
    .smp_head_data  (smp_head_data),
    .smp_open       (smp_open),
    .smp_layer      (smp_layer),
    .smp_beat       (smp_beat),
    .smp_take       (smp_take),
    .vrec_data      (vrec_data),
    .vrec_valid     (vrec_valid),
    .vrec_ready     (vrec_ready),
    .hrec_data      (hrec_data),
    .hrec_valid     (hrec_valid),
    .hrec_ready     (hrec_ready),
    .vrd_valid      (vrd_valid),
    .vrd_chroma     (vrd_chroma),
    .vrd_pass       (vrd_pass),
    .vrd_bs         (vrd_bs),
    .vrd_tc0        (vrd_tc0),
    .vrd_alpha      (vrd_alpha),
    .vrd_beta       (vrd_beta),
    .vrd_p          (vrd_p),
    .vrd_q          (vrd_q),
    .vres_p         (vres_p),
    .vres_q         (vres_q),
    .hrd_valid      (hrd_valid),
    .hrd_chroma     (hrd_chroma),
    .hrd_pass       (hrd_pass),
    .hrd_bs         (hrd_bs),
    .hrd_tc0        (hrd_tc0),
    .hrd_alpha      (hrd_alpha),
    .hrd_beta       (hrd_beta),
    .hrd_p          (hrd_p),
    .hrd_q          (hrd_q),
    .hres_p         (hres_p),
    .hres_q         (hres_q),
    .hout_valid     (hout_valid),
    .hout_layer     (hout_layer),
    .hout_chroma    (hout_chroma),
    .hout_k         (hout_k),
    .hout_last      (hout_last),
    .hout_bottom    (hout_bottom),
    .hout_mbx       (hout_mbx),
    .hout_mby       (hout_mby),
    .hout_frame     (hout_frame),
    .hout_p         (hout_p),
    .hout_q         (hout_q),
    .hout_room      (hout_room),
    .hcoming_valid  (hcoming_valid),
    .hcoming_chroma (hcoming_chroma),
    .hcoming_k      (hcoming_k),
    .hcoming_last   (hcoming_last),
    .hcoming_bottom (hcoming_bottom),
    .arow_rd_en     (arow_rd_en),
    .arow_rd_layer  (arow_rd_layer),
    .arow_rd_chroma (arow_rd_chroma),
    .arow_rd_addr   (arow_rd_addr),
    .arow_rd_data   (arow_rd_data),
    .arow_wr_en     (arow_wr_en),
    .arow_wr_layer  (arow_wr_layer),
    .arow_wr_chroma (arow_wr_chroma),
    .arow_wr_addr   (arow_wr_addr),
    .arow_wr_data   (arow_wr_data)
  );

  // EDGE ENGINES
  dbf_vedge u_vedge (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0 +: ENGINE_SCAN_CHAINS]),
    .scan_out    (),
    .edge_valid  (vrd_valid),
    .edge_chroma (vrd_chroma),
    .edge_pass   (vrd_pass),
    .edge_bs     (vrd_bs),
    .edge_tc0    (vrd_tc0),
    .edge_alpha  (vrd_alpha),
    .edge_beta   (vrd_beta),
    .edge_p      (vrd_p),
    .edge_q      (vrd_q),
    .result_p    (vres_p),
    .result_q    (vres_q)
  );

  dbf_hedge u_hedge (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out    (),
    .edge_valid  (hrd_valid),
    .edge_chroma (hrd_chroma),
    .edge_pass   (hrd_pass),
    .edge_bs     (hrd_bs),
    .edge_tc0    (hrd_tc0),
    .edge_alpha  (hrd_alpha),
    .edge_beta   (hrd_beta),
    .edge_p      (hrd_p),
    .edge_q      (hrd_q),
    .result_p    (hres_p),
    .result_q    (hres_q)
  );

  // ABOVE-ROW STORE
  dbf_above u_above (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .arow_rd_en     (arow_rd_en),
    .arow_rd_layer  (arow_rd_layer),
    .arow_rd_chroma (arow_rd_chroma),
    .arow_rd_addr   (arow_rd_addr),
    .arow_rd_data   (arow_rd_data),
    .arow_wr_en     (arow_wr_en),
    .arow_wr_layer  (arow_wr_layer),
    .arow_wr_chroma (arow_wr_chroma),
    .arow_wr_addr   (arow_wr_addr),
    .arow_wr_data   (arow_wr_data),
    .side_rd_en     (side_rd_en),
    .side_rd_layer  (side_rd_layer),
    .side_rd_addr   (side_rd_addr),
    .side_rd_data   (side_rd_data),
    .side_wr_en     (side_wr_en),
    .side_wr_layer  (side_wr_layer),
    .side_wr_addr   (side_wr_addr),
    .side_wr_data   (side_wr_data)
  );

  // OUTPUT PORT
  dbf_out_port u_out_port (
    .clk            (core_clk),
    .rst            (core_rst),
    .port_rst       (core_port_rst),
    .test_mode      (test_mode),
    .hout_valid     (hout_valid),
    .hout_layer     (hout_layer),
    .hout_chroma    (hout_chroma),
    .hout_k         (hout_k),
    .hout_last      (hout_last),
    .hout_bottom    (hout_bottom),
    .hout_mbx       (hout_mbx),
    .hout_mby       (hout_mby),
    .hout_frame     (hout_frame),
    .hout_p         (hout_p),
    .hout_q         (hout_q),
    .hout_room      (hout_room),
    .hcoming_valid  (hcoming_valid),
    .hcoming_chroma (hcoming_chroma),
    .hcoming_k      (hcoming_k),
    .hcoming_last   (hcoming_last),
    .hcoming_bottom (hcoming_bottom),
    .flt_out_data   (flt_out_data),
    .flt_out_layer  (flt_out_layer),
    .flt_out_kind   (flt_out_kind),
    .flt_out_mbx    (flt_out_mbx),
    .flt_out_mby    (flt_out_mby),
    .flt_out_frame  (flt_out_frame),
    .flt_out_valid  (flt_out_valid),
    .flt_out_ready  (flt_out_ready)
  );

  // REGISTER SLAVE
  dbf_regs u_regs (
    .axi_clk          (axi_clk),
    .axi_rst          (axi_rst),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .evt_commit_done  (evt_commit_done),
    .evt_frame_start  (evt_frame_start),
    .reg_commit       (reg_commit),
    .reg_base_offset  (reg_base_offset),
    .reg_enh_offset   (reg_enh_offset),
    .reg_class_offset (reg_class_offset)
  );

endmodule
