// Vertical edge engine: LANES filter lanes between the read and result stages.
module dbf_vedge
  import dbf_pkg::*;
#(
  parameter int LANES = LANES_DEFAULT
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,

  // READ STAGE
  input  logic                   edge_valid,
  input  logic                   edge_chroma,
  input  logic [1:0]             edge_pass,    // lane group of a 16-line edge
  input  logic [3:0][2:0]        edge_bs,
  input  logic [3:0][4:0]        edge_tc0,
  input  logic [7:0]             edge_alpha,
  input  logic [4:0]             edge_beta,
  input  logic [32*LANES-1:0]    edge_p,       // V layout, byte 4*lane + column
  input  logic [32*LANES-1:0]    edge_q,

  // RESULT STAGE, two cycles after the read
  output logic [32*LANES-1:0]    result_p,
  output logic [32*LANES-1:0]    result_q
);

  localparam int PASSES = 16 / LANES;

  // READ STAGE
  logic                   read_valid;
  logic                   read_chroma;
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
    read_chroma <= edge_chroma;
    read_p      <= edge_p;
    read_q      <= edge_q;
  end

  // FILTER LANES
  logic [32*LANES-1:0] lane_p;
  logic [32*LANES-1:0] lane_q;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [3:0]      early_line;
    logic [1:0]      early_segment;
    logic [3:0][7:0] early_p;
    logic [3:0][7:0] early_q;
    logic [3:0]      early_decision;
    logic [3:0]      decision;
    logic            strong_edge;
    logic [4:0]      tc0;
    logic [3:0][7:0] p;
    logic [3:0][7:0] q;
    logic [3:0][7:0] p_out;
    logic [3:0][7:0] q_out;

    // Lane i of pass n filters line n*LANES + i of the edge.
    if (PASSES == 1) begin : g_one_pass
      assign early_line = 4'(i);
    end else begin : g_passes
      assign early_line = 4'(i) + 4'(LANES) * {2'b00, edge_pass};
    end
    assign early_segment = edge_chroma ? early_line[2:1] : early_line[3:2];

    // Column c of the P strip is p[3-c], column c of the Q strip is q[c].
    for (genvar c = 0; c < 4; c++) begin : g_tap
      assign early_p[3-c] = edge_p[8*(4*i+c) +: 8];
      assign early_q[c]   = edge_q[8*(4*i+c) +: 8];
      assign p[3-c] = read_p[8*(4*i+c) +: 8];
      assign q[c]   = read_q[8*(4*i+c) +: 8];
    end

    // The line's decisions, bS and tc0 are taken from the read select and
    // registered here, which keeps the threshold compares and the segment
    // select out of the filter stage.
    always_ff @(posedge clk) begin
      decision    <= early_decision;
      strong_edge <= edge_bs[early_segment][2];
      tc0         <= edge_tc0[early_segment];
    end

    dbf_filter u_filter (
      .early_active   (edge_bs[early_segment] != 3'd0),
      .early_alpha    (edge_alpha),
      .early_beta     (edge_beta),
      .early_p        (early_p),
      .early_q        (early_q),
      .early_decision (early_decision),
      .decision       (decision),
      .chroma         (read_chroma),
      .strong_edge    (strong_edge),
      .tc0            (tc0),
      .p              (p),
      .q              (q),
      .p_out          (p_out),
      .q_out          (q_out)
    );

    for (genvar c = 0; c < 4; c++) begin : g_result
      assign lane_p[8*(4*i+c) +: 8] = p_out[3-c];
      assign lane_q[8*(4*i+c) +: 8] = q_out[c];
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

  always_ff @(posedge result_gclk) begin
    result_p <= lane_p;
    result_q <= lane_q;
  end

endmodule
