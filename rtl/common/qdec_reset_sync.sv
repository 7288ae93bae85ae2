// Reset synchronizer

module qdec_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n,
  output logic rst_next_n
);

  logic [2:0] stage_q;
  logic       functional;

  // Sample the raw reset on every edge, so that assertion and release are both synchronous
  always_ff @(posedge clk) begin
    stage_q <= {stage_q[1:0], rst_in_n};
  end

  // The test bypass is built from kit cells, so synthesis cannot fold the
  // raw reset into the functional path, where case analysis on test_mode
  // must block it.
  INVx1_ASAP7_75t_L u_functional (
    .A(test_mode),
    .Y(functional)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1(test_mode),
    .A2(rst_in_n),
    .B1(functional),
    .B2(stage_q[2]),
    .Y(rst_out_n)
  );

  // Give the value that the output takes at the next edge. A port register that
  // samples it drops its handshake in the same cycle as the logic behind the
  // port enters reset, without a gate behind the reset's fan-out tree.
  AO22x1_ASAP7_75t_L u_bypass_next (
    .A1(test_mode),
    .A2(rst_in_n),
    .B1(functional),
    .B2(stage_q[1]),
    .Y(rst_next_n)
  );

endmodule
