// Two-stage reset synchronizer, asserting and releasing on the clock.
module dbf_reset_sync (
  input  logic clk,
  input  logic rst_n,      // asynchronous pin
  input  logic test_mode,
  output logic rst,        // active high, synchronous to clk
  output logic port_rst    // the same, for the ready and valid port gates
);

  logic stage1;
  logic stage2;

  // Both stages have no asynchronous clear, so a reset pulse reaches the
  // domain and its port gates on the same edge and never in mid-cycle.
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
  end

  // SYNCHRONIZER BYPASS
  // The two terms are kept as nets of their own. Merged into one mux gate,
  // synthesis adds a consensus term through which the pin still reaches the
  // ready and valid ports in functional mode, where test_mode is 0.
  (* keep *) logic pin_reset;
  (* keep *) logic sync_reset;

  assign pin_reset = test_mode & ~rst_n;
  assign sync_reset = ~test_mode & stage2;
  assign rst = pin_reset | sync_reset;

  // PORT GATE COPY
  // The ready and valid gates get a copy of their own, so that they do not
  // sit at the end of the buffer tree that resets the whole domain.
  (* dont_touch = "true" *) logic port_copy;

  assign port_copy = pin_reset | sync_reset;
  assign port_rst = port_copy;

endmodule
