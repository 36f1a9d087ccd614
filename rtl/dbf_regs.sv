// AXI4-Lite register slave with the filter offset set and its commit bit.
module dbf_regs (
  input  logic            axi_clk,
  input  logic            axi_rst,

  // AXI4-LITE
  input  logic [11:0]     s_axi_awaddr,
  input  logic            s_axi_awvalid,
  output logic            s_axi_awready,
  input  logic [31:0]     s_axi_wdata,
  input  logic            s_axi_wvalid,
  output logic            s_axi_wready,
  output logic [1:0]      s_axi_bresp,
  output logic            s_axi_bvalid,
  input  logic            s_axi_bready,
  input  logic [11:0]     s_axi_araddr,
  input  logic            s_axi_arvalid,
  output logic            s_axi_arready,
  output logic [31:0]     s_axi_rdata,
  output logic [1:0]      s_axi_rresp,
  output logic            s_axi_rvalid,
  input  logic            s_axi_rready,

  // CORE EVENTS
  input  logic            evt_commit_done,
  input  logic            evt_frame_start,

  // OFFSET SET
  output logic            reg_commit,
  output logic [9:0]      reg_base_offset,    // {beta, alpha}
  output logic [9:0]      reg_enh_offset,
  output logic [3:0][9:0] reg_class_offset
);

  localparam logic [31:0] ID_VALUE = 32'h44424631;

  // WORD ADDRESSES
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_FRAMES = 10'h002;
  localparam logic [9:0] ADDR_BASE = 10'h004;
  localparam logic [9:0] ADDR_ENH = 10'h005;
  localparam logic [9:0] ADDR_CLASS = 10'h008;   // to 0x00b

  // ADDRESS AND DATA REGISTERS
  logic       aw_held;
  logic [9:0] aw_addr;
  logic       w_held;
  logic [9:0] w_data;                  // {beta, alpha}, commit in bit 0
  logic       ar_held;
  logic [9:0] ar_addr;
  logic       aw_ready_q;
  logic       w_ready_q;
  logic       ar_ready_q;
  logic       b_valid;
  logic       b_error;
  logic       r_valid;
  logic [31:0] r_data;

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic write_now;
  logic read_now;
  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;
  logic b_valid_next;
  logic r_valid_next;

  assign s_axi_awready = aw_ready_q & ~axi_rst;
  assign s_axi_wready = w_ready_q & ~axi_rst;
  assign s_axi_arready = ar_ready_q & ~axi_rst;
  assign s_axi_bvalid = b_valid & ~axi_rst;
  assign s_axi_rvalid = r_valid & ~axi_rst;
  assign s_axi_bresp = {b_error, 1'b0};
  assign s_axi_rresp = 2'b00;
  assign s_axi_rdata = r_data;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;

  // A write goes ahead of a read that waits in the same cycle, so the read
  // returns the written value.
  assign write_now = aw_held & w_held;
  assign read_now = ar_held & ~write_now;

  assign aw_held_next = aw_take | (aw_held & ~write_now);
  assign w_held_next = w_take | (w_held & ~write_now);
  assign ar_held_next = ar_take | (ar_held & ~read_now);
  assign b_valid_next = write_now | (b_valid & ~s_axi_bready);
  assign r_valid_next = read_now | (r_valid & ~s_axi_rready);

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      aw_addr <= s_axi_awaddr[11:2];
    end
    if (w_take) begin
      w_data <= {s_axi_wdata[12:8], s_axi_wdata[4:0]};
    end
    if (ar_take) begin
      ar_addr <= s_axi_araddr[11:2];
    end
  end

  // HANDSHAKE STATE
  // A new address is taken only after the previous response has left.
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      b_valid <= 1'b0;
      r_valid <= 1'b0;
      aw_ready_q <= 1'b0;
      w_ready_q <= 1'b0;
      ar_ready_q <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      b_valid <= b_valid_next;
      r_valid <= r_valid_next;
      aw_ready_q <= ~aw_held_next & ~b_valid_next;
      w_ready_q <= ~w_held_next & ~b_valid_next;
      ar_ready_q <= ~ar_held_next & ~r_valid_next;
    end
  end

  // WRITE DECODE
  logic       offset_write;
  logic       ctrl_write;
  logic       write_refused;
  logic [9:0] write_offset;
  logic       commit_set;

  assign ctrl_write = aw_addr == ADDR_CTRL;
  assign offset_write = aw_addr == ADDR_BASE
                      || aw_addr == ADDR_ENH
                      || aw_addr[9:2] == ADDR_CLASS[9:2];
  assign write_refused = reg_commit & (ctrl_write | offset_write);
  assign write_offset = w_data;
  assign commit_set = write_now & ~write_refused & ctrl_write & w_data[0];

  // REGISTERS
  logic [15:0] frames;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      reg_commit <= 1'b0;
      reg_base_offset <= '0;
      reg_enh_offset <= '0;
      reg_class_offset <= '0;
      frames <= '0;
    end else begin
      if (commit_set) begin
        reg_commit <= 1'b1;
      end else if (evt_commit_done) begin
        reg_commit <= 1'b0;
      end
      if (write_now && !write_refused) begin
        if (aw_addr == ADDR_BASE) begin
          reg_base_offset <= write_offset;
        end
        if (aw_addr == ADDR_ENH) begin
          reg_enh_offset <= write_offset;
        end
        if (aw_addr[9:2] == ADDR_CLASS[9:2]) begin
          reg_class_offset[aw_addr[1:0]] <= write_offset;
        end
      end
      frames <= frames + 16'(evt_frame_start);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (write_now) begin
      b_error <= write_refused;
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (ar_addr == ADDR_ID) begin
      read_value = ID_VALUE;
    end else if (ar_addr == ADDR_CTRL) begin
      read_value[0] = reg_commit;
    end else if (ar_addr == ADDR_FRAMES) begin
      read_value[15:0] = frames;
    end else if (ar_addr == ADDR_BASE) begin
      read_value[12:0] = {reg_base_offset[9:5], 3'b000, reg_base_offset[4:0]};
    end else if (ar_addr == ADDR_ENH) begin
      read_value[12:0] = {reg_enh_offset[9:5], 3'b000, reg_enh_offset[4:0]};
    end else if (ar_addr[9:2] == ADDR_CLASS[9:2]) begin
      read_value[12:0] = {reg_class_offset[ar_addr[1:0]][9:5], 3'b000, reg_class_offset[ar_addr[1:0]][4:0]};
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_now) begin
      r_data <= read_value;
    end
  end

endmodule
