// Registered-ready skid buffers for the sample and parameter inputs.
module dbf_in_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         test_mode,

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

  // SAMPLE HEAD
  output logic         smp_head_valid,
  output logic [511:0] smp_head_data,
  output logic         smp_head_sof,
  output logic [7:0]   smp_head_frame,
  input  logic         smp_head_pop,

  // PARAMETER HEAD
  output logic         prm_head_valid,
  output logic [127:0] prm_head_data,
  input  logic         prm_head_pop
);

  localparam int SMP_BITS = 521;
  localparam int PRM_BITS = 128;

  // Each skid is a capture register at the pins, loaded every cycle without
  // an enable, and two entries behind it. The capture register also serves
  // as the head while the entries are empty. Ready is decided a cycle ahead,
  // so it assumes that a beat arrives whenever ready was offered.

  // SAMPLE CAPTURE
  logic [SMP_BITS-1:0] smp_capture;
  logic                smp_capture_valid;
  logic                smp_capture_ready;
  logic                smp_ready_q;

  always_ff @(posedge clk) begin
    smp_capture <= {smp_in_frame, smp_in_sof, smp_in_data};
    smp_capture_valid <= smp_in_valid;
    smp_capture_ready <= smp_in_ready;
  end

  assign smp_in_ready = smp_ready_q & ~port_rst;

  // SAMPLE ENTRIES
  logic [SMP_BITS-1:0] smp_entry [2];
  logic [1:0]          smp_count;
  logic                smp_write_ptr;
  logic                smp_read_ptr;
  logic                smp_arrived;
  logic                smp_from_capture;
  logic                smp_write;
  logic                smp_pop_entry;
  logic [1:0]          smp_count_next;
  logic                smp_ready_next;
  logic [1:0]          smp_entry_clk;
  logic [SMP_BITS-1:0] smp_head;

  assign smp_arrived = smp_capture_valid & smp_capture_ready;
  assign smp_from_capture = smp_count == 2'd0;
  assign smp_write = smp_arrived & ~(smp_from_capture & smp_head_pop);
  assign smp_pop_entry = smp_head_pop & ~smp_from_capture;
  assign smp_count_next = smp_count + {1'b0, smp_write} - {1'b0, smp_pop_entry};
  assign smp_ready_next = {1'b0, smp_count_next} + {2'b00, smp_in_ready} <= 3'd1;

  for (genvar i = 0; i < 2; i++) begin : g_smp_entry
    dbf_clock_gate u_gate (
      .clk     (clk),
      .en      (smp_write & (smp_write_ptr == 1'(i))),
      .test_en (test_mode),
      .gclk    (smp_entry_clk[i])
    );

    logic [SMP_BITS-1:0] value;

    always_ff @(posedge smp_entry_clk[i]) begin
      value <= smp_capture;
    end

    assign smp_entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_count <= 2'd0;
      smp_write_ptr <= 1'b0;
      smp_read_ptr <= 1'b0;
      smp_ready_q <= 1'b0;
    end else begin
      smp_count <= smp_count_next;
      smp_write_ptr <= smp_write_ptr ^ smp_write;
      smp_read_ptr <= smp_read_ptr ^ smp_pop_entry;
      smp_ready_q <= smp_ready_next;
    end
  end

  // SAMPLE HEAD
  assign smp_head = smp_from_capture ? smp_capture : smp_entry[smp_read_ptr];
  assign smp_head_valid = ~smp_from_capture | smp_arrived;
  assign smp_head_data = smp_head[511:0];
  assign smp_head_sof = smp_head[512];
  assign smp_head_frame = smp_head[520:513];

  // PARAMETER CAPTURE
  logic [PRM_BITS-1:0] prm_capture;
  logic                prm_capture_valid;
  logic                prm_capture_ready;
  logic                prm_ready_q;

  always_ff @(posedge clk) begin
    prm_capture <= prm_in_data;
    prm_capture_valid <= prm_in_valid;
    prm_capture_ready <= prm_in_ready;
  end

  assign prm_in_ready = prm_ready_q & ~port_rst;

  // PARAMETER ENTRIES
  logic [PRM_BITS-1:0] prm_entry [2];
  logic [1:0]          prm_count;
  logic                prm_write_ptr;
  logic                prm_read_ptr;
  logic                prm_arrived;
  logic                prm_from_capture;
  logic                prm_write;
  logic                prm_pop_entry;
  logic [1:0]          prm_count_next;
  logic                prm_ready_next;
  logic [1:0]          prm_entry_clk;

  assign prm_arrived = prm_capture_valid & prm_capture_ready;
  assign prm_from_capture = prm_count == 2'd0;
  assign prm_write = prm_arrived & ~(prm_from_capture & prm_head_pop);
  assign prm_pop_entry = prm_head_pop & ~prm_from_capture;
  assign prm_count_next = prm_count + {1'b0, prm_write} - {1'b0, prm_pop_entry};
  assign prm_ready_next = {1'b0, prm_count_next} + {2'b00, prm_in_ready} <= 3'd1;

  for (genvar i = 0; i < 2; i++) begin : g_prm_entry
    dbf_clock_gate u_gate (
      .clk     (clk),
      .en      (prm_write & (prm_write_ptr == 1'(i))),
      .test_en (test_mode),
      .gclk    (prm_entry_clk[i])
    );

    logic [PRM_BITS-1:0] value;

    always_ff @(posedge prm_entry_clk[i]) begin
      value <= prm_capture;
    end

    assign prm_entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prm_count <= 2'd0;
      prm_write_ptr <= 1'b0;
      prm_read_ptr <= 1'b0;
      prm_ready_q <= 1'b0;
    end else begin
      prm_count <= prm_count_next;
      prm_write_ptr <= prm_write_ptr ^ prm_write;
      prm_read_ptr <= prm_read_ptr ^ prm_pop_entry;
      prm_ready_q <= prm_ready_next;
    end
  end

  // PARAMETER HEAD
  assign prm_head_valid = ~prm_from_capture | prm_arrived;
  assign prm_head_data = prm_from_capture ? prm_capture : prm_entry[prm_read_ptr];

endmodule
