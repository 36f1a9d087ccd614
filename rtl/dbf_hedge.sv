// Horizontal edge engine: LANES filter lanes between the read and result stages.
module dbf_hedge
  import dbf_pkg::*;
#(
  parameter int LANES = LANES_DEFAULT
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_mode,

  // SCAN
  // One chain for each group of four lanes, stitched in layout. Each chain
  // of a hardened engine starts at a scan input of the top, so the RTL
  // passes those inputs straight in; its outputs are tied low here.
  input  logic                          scan_en,
  input  logic [ENGINE_SCAN_CHAINS-1:0] scan_in,
  output logic [ENGINE_SCAN_CHAINS-1:0] scan_out,

  // READ STAGE
  // The record comes once for each group of four lanes; lane i reads copy i / 4.
  input  logic                          edge_valid,
  input  logic [LANES/4-1:0]            edge_chroma,
  input  logic [LANES/4-1:0][1:0]       edge_pass,    // pass over a 16-line edge
  input  logic [LANES/4-1:0][3:0][2:0]  edge_bs,
  input  logic [LANES/4-1:0][3:0][4:0]  edge_tc0,
  input  logic [LANES/4-1:0][7:0]       edge_alpha,
  input  logic [LANES/4-1:0][4:0]       edge_beta,
  input  logic [32*LANES-1:0]           edge_p,       // H layout, byte LANES*row + lane
  input  logic [32*LANES-1:0]           edge_q,

  // RESULT STAGE, two cycles after the read
  output logic [32*LANES-1:0]           result_p,
  output logic [32*LANES-1:0]           result_q
);

  localparam int PASSES = 16 / LANES;

  assign scan_out = '0;

  // READ STAGE
  logic                   read_valid;
  logic [32*LANES-1:0]    read_p;
  logic [32*LANES-1:0]    read_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= edge_valid;
    end
  end

  // The read stage loads every cycle, because the issue decision arrives too
  // late for a clock gate and the engine is busy in nearly every cycle.
  always_ff @(posedge clk) begin
    read_p      <= edge_p;
    read_q      <= edge_q;
  end

  // FILTER LANES
  logic [32*LANES-1:0] lane_p;
  logic [32*LANES-1:0] lane_q;
  logic [8*LANES-1:0]  lane_p_normal;
  logic [8*LANES-1:0]  lane_q_normal;
  logic [LANES-1:0]    lane_take_normal;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    localparam int GROUP = i / 4;

    logic [3:0]      early_line;
    logic [1:0]      early_segment;
    logic [3:0][7:0] early_p;
    logic [3:0][7:0] early_q;
    logic [3:0]      early_decision;
    logic [3:0]      decision;
    logic            chroma;
    logic            strong_edge;
    logic [4:0]      tc0;
    logic [3:0][7:0] p;
    logic [3:0][7:0] q;
    logic [3:0][7:0] p_out;
    logic [3:0][7:0] q_out;
    logic [7:0]      p0_other;
    logic [7:0]      q0_other;
    logic [7:0]      p0_normal;
    logic [7:0]      q0_normal;
    logic            take_normal;

    // Lane i of pass n filters line n*LANES + i of the edge.
    if (PASSES == 1) begin : g_one_pass
      assign early_line = 4'(i);
    end else begin : g_passes
      assign early_line = 4'(i) + 4'(LANES) * {2'b00, edge_pass[GROUP]};
    end
    assign early_segment = edge_chroma[GROUP] ? early_line[2:1] : early_line[3:2];

    // Row r of the P strip is p[3-r], row r of the Q strip is q[r].
    for (genvar c = 0; c < 4; c++) begin : g_tap
      assign early_p[3-c] = edge_p[8*(LANES*c+i) +: 8];
      assign early_q[c]   = edge_q[8*(LANES*c+i) +: 8];
      assign p[3-c] = read_p[8*(LANES*c+i) +: 8];
      assign q[c]   = read_q[8*(LANES*c+i) +: 8];
    end

    // The line's decisions, bS and tc0 are taken from the read select and
    // registered here, which keeps the threshold compares and the segment
    // select out of the filter stage.
    always_ff @(posedge clk) begin
      decision    <= early_decision;
      chroma      <= edge_chroma[GROUP];
      strong_edge <= edge_bs[GROUP][early_segment][2];
      tc0         <= edge_tc0[GROUP][early_segment];
    end

    dbf_filter u_filter (
      .early_active   (edge_bs[GROUP][early_segment] != 3'd0),
      .early_alpha    (edge_alpha[GROUP]),
      .early_beta     (edge_beta[GROUP]),
      .early_p        (early_p),
      .early_q        (early_q),
      .early_decision (early_decision),
      .decision       (decision),
      .chroma         (chroma),
      .strong_edge    (strong_edge),
      .tc0            (tc0),
      .p              (p),
      .q              (q),
      .p_out          (p_out),
      .q_out          (q_out),
      .p0_other       (p0_other),
      .q0_other       (q0_other),
      .p0_normal      (p0_normal),
      .q0_normal      (q0_normal),
      .take_normal    (take_normal)
    );

    assign lane_p_normal[8*i +: 8] = p0_normal;
    assign lane_q_normal[8*i +: 8] = q0_normal;
    assign lane_take_normal[i] = take_normal;

    for (genvar c = 0; c < 4; c++) begin : g_result
      assign lane_p[8*(LANES*c+i) +: 8] = (c == 3) ? p0_other : p_out[3-c];
      assign lane_q[8*(LANES*c+i) +: 8] = (c == 0) ? q0_other : q_out[c];
    end
  end

  // RESULT STAGE
  logic result_gclk;

  dbf_clock_gate u_result_gate (
    .clk     (clk),
    .en      (read_valid | rst),
    .test_en (test_mode),
    .gclk    (result_gclk)
  );

  logic [32*LANES-1:0] held_p;
  logic [32*LANES-1:0] held_q;
  logic [8*LANES-1:0]  held_p_normal;
  logic [8*LANES-1:0]  held_q_normal;
  logic [LANES-1:0]    held_take_normal;

  always_ff @(posedge result_gclk) begin
    held_p           <= lane_p;
    held_q           <= lane_q;
    held_p_normal    <= lane_p_normal;
    held_q_normal    <= lane_q_normal;
    held_take_normal <= lane_take_normal;
  end

  // The normal filter's p0 and q0 are picked after the register, which
  // moves the last select of the filter into the stage that writes the
  // results.
  always_comb begin
    result_p = held_p;
    result_q = held_q;
    for (int i = 0; i < LANES; i++) begin
      if (held_take_normal[i]) begin
        result_p[8*(LANES*3+i) +: 8] = held_p_normal[8*i +: 8];
        result_q[8*i +: 8] = held_q_normal[8*i +: 8];
      end
    end
  end

endmodule
