// Reset synchronizer

module qdec_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n,
  output logic rst_next_n
);

  logic [2:0] stage_q;

  // Sample the raw reset on every edge, so that assertion and release are both synchronous
  always_ff @(posedge clk) begin
    stage_q <= {stage_q[1:0], rst_in_n};
  end

  // Pass the raw reset in test mode
  assign rst_out_n = test_mode ? rst_in_n : stage_q[2];

  // Give the value that the output takes at the next edge. A port register that
  // samples it drops its handshake in the same cycle as the logic behind the
  // port enters reset, without a gate behind the reset's fan-out tree.
  assign rst_next_n = test_mode ? rst_in_n : stage_q[1];

endmodule
