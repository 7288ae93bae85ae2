// Reset from unknown state, top level

`timescale 1ns/1ps

module x_reset_top_tb;

  import qdec_pkg::*;

  localparam realtime RESET_NS = 100.0;
  localparam int      ROUNDS = 8;

  logic                       core_clk = 1'b0;
  logic                       ring_clk = 1'b0;
  logic                       core_rst_n = 1'b0;
  logic                       ring_rst_n = 1'b0;
  logic                       syn_valid = 1'b0;
  logic [SYN_W-1:0]           syn_data = '0;
  logic                       ring_apply = 1'b0;
  logic                       ready_seen;
  logic                       syn_ready;
  logic                       corr_valid;
  logic [CORR_W-1:0]          corr_data;
  logic [RING_W-1:0]          ring_out;
  logic                       ring_ready;
  logic                       ring_done;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;
  logic                       checking = 1'b0;
  realtime                    run_ns = 3000.0;

  // Clocks, the ring's offset from the core's
  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #10 ring_clk = ~ring_clk;
  end

  qdec_top dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .syn_valid(syn_valid),
    .syn_ready(syn_ready),
    .syn_data(syn_data),
    .corr_valid(corr_valid),
    .corr_ready(1'b1),
    .corr_data(corr_data),
    .ring_in('0),
    .ring_shift(1'b0),
    .ring_apply(ring_apply),
    .ring_capture(1'b0),
    .ring_out(ring_out),
    .ring_ready(ring_ready),
    .ring_done(ring_done),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Control outputs
  x_reset_watch #(.NAME("syn_ready")) u_syn_ready (core_clk, checking, 1'b1, syn_ready);
  x_reset_watch #(.NAME("corr_valid")) u_corr_valid (core_clk, checking, 1'b1, corr_valid);
  x_reset_watch #(.NAME("ring_ready")) u_ring_ready (core_clk, checking, 1'b1, ring_ready);
  x_reset_watch #(.NAME("ring_done")) u_ring_done (core_clk, checking, 1'b1, ring_done);

  // Data under its valid
  x_reset_watch #(.WIDTH(CORR_W), .NAME("corr_data")) u_corr_data (core_clk, checking, corr_valid, corr_data);

  // Outputs without a reset or a valid, reported only
  x_reset_watch #(.WIDTH(RING_W), .NAME("ring_out"), .JUDGED(1'b0)) u_ring_out (core_clk, checking, 1'b1, ring_out);

  // Send one short stream of empty rounds, so that correction words leave.
  // Inputs change mid-cycle, where the ready sampled holds until the edge.
  initial begin
    wait (checking);
    repeat (10) @(negedge core_clk);
    for (int round = 0; round < ROUNDS; round++) begin
      syn_data = '0;
      syn_data[SYN_TAG_LSB +: TAG_W] = TAG_W'(round);
      syn_data[SYN_LAST_BIT] = round == ROUNDS - 1;
      syn_valid = 1'b1;
      do begin
        ready_seen = syn_ready;
        @(negedge core_clk);
      end while (ready_seen !== 1'b1);
    end
    syn_valid = 1'b0;
    $display("XRESET %0d rounds sent by %0.1f ns", ROUNDS, $realtime);
  end

  // Apply the weights once, so that ring_done rises
  initial begin
    wait (checking);
    @(negedge ring_clk);
    while (ring_ready !== 1'b1) begin
      @(negedge ring_clk);
    end
    ring_apply = 1'b1;
    @(negedge ring_clk);
    ring_apply = 1'b0;
    $display("XRESET weight apply at %0.1f ns", $realtime);
  end

  // Hold both resets for the minimum length, then release them
  initial begin
    void'($value$plusargs("run_ns=%f", run_ns));
    $display("XRESET start: both resets low for %0.1f ns, then %0.1f ns of run", RESET_NS, run_ns);
    #(RESET_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    $display("XRESET resets released at %0.1f ns", $realtime);
    #(run_ns);
    $display("XRESET DONE at %0.1f ns", $realtime);
    $finish;
  end

endmodule
