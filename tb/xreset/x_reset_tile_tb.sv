// Reset from unknown state, tile

`timescale 1ns/1ps

module x_reset_tile_tb;

  import qdec_pkg::*;

  localparam realtime RESET_NS = 100.0;

  logic                    core_clk = 1'b0;
  logic                    ring_clk = 1'b0;
  logic                    core_rst_n = 1'b0;
  logic                    ring_rst_n = 1'b0;
  logic                    bc_valid = 1'b0;
  logic [3:0]              bc_op = OP_NOP;
  logic [GROWN_W-1:0]      bc_value = '0;
  logic [MAX_VERTICES-1:0] bc_load = '0;
  logic                    checking = 1'b0;
  logic                    record_valid;
  realtime                 run_ns = 3000.0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #10 ring_clk = ~ring_clk;
  end

  // Every input at a known value, outputs read through the instance
  qdec_tile dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .tile_id('0),
    .bc_valid(bc_valid),
    .bc_op(bc_op),
    .bc_node('0),
    .bc_arg('0),
    .bc_value(bc_value),
    .bc_addr('0),
    .bc_load(bc_load[qdec_graph_pkg::NUM_VERTICES-1:0]),
    .rd_step(),
    .rd_kind(),
    .rd_absorb(),
    .rd_busy(),
    .rd_node_a(),
    .rd_node_b(),
    .rd_vert_a(),
    .rd_vert_b(),
    .rd_edge(),
    .rd_data(),
    .west_grown_out(),
    .west_speed_out(),
    .west_ptr_out(),
    .west_cross_in('0),
    .west_push_in(1'b0),
    .west_ptr_in('0),
    .west_token_in('0),
    .west_token_out(),
    .east_grown_in('0),
    .east_speed_in('0),
    .east_ptr_in('0),
    .east_cross_out(),
    .east_push_out(),
    .east_ptr_out(),
    .east_token_out(),
    .east_token_in('0),
    .ring_in('0),
    .ring_out(),
    .ring_shift(1'b0),
    .ring_capture(1'b0),
    .ring_frozen(1'b1),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out()
  );

  assign record_valid = dut.rd_kind != KIND_NONE;

  // Control and valid outputs
  x_reset_watch #(.WIDTH(2), .NAME("rd_kind")) u_rd_kind (core_clk, checking, 1'b1, dut.rd_kind);
  x_reset_watch #(.NAME("rd_absorb")) u_rd_absorb (core_clk, checking, 1'b1, dut.rd_absorb);
  x_reset_watch #(.NAME("rd_busy")) u_rd_busy (core_clk, checking, 1'b1, dut.rd_busy);
  x_reset_watch #(.NAME("east_push_out")) u_east_push (core_clk, checking, 1'b1, dut.east_push_out);
  x_reset_watch #(.NAME("east_token_out.valid")) u_east_token_valid (
    core_clk, checking, 1'b1, dut.east_token_out[VERTEX_W]);
  x_reset_watch #(.NAME("west_token_out.valid")) u_west_token_valid (
    core_clk, checking, 1'b1, dut.west_token_out[7]);

  // Record fields while a record is offered
  x_reset_watch #(.WIDTH(NODE_W), .NAME("rd_node_a")) u_rd_node_a (core_clk, checking, record_valid, dut.rd_node_a);
  x_reset_watch #(.WIDTH(NODE_W), .NAME("rd_node_b")) u_rd_node_b (core_clk, checking, record_valid, dut.rd_node_b);
  x_reset_watch #(.WIDTH(OWNER_W), .NAME("rd_vert_a")) u_rd_vert_a (core_clk, checking, record_valid, dut.rd_vert_a);
  x_reset_watch #(.WIDTH(OWNER_W), .NAME("rd_vert_b")) u_rd_vert_b (core_clk, checking, record_valid, dut.rd_vert_b);
  x_reset_watch #(.WIDTH(ADDR_W), .NAME("rd_edge")) u_rd_edge (core_clk, checking, record_valid, dut.rd_edge);

  // Token vertices while a token leaves
  x_reset_watch #(.WIDTH(VERTEX_W), .NAME("east_token_out.vertex")) u_east_token (
    core_clk, checking, dut.east_token_out[VERTEX_W], dut.east_token_out[VERTEX_W-1:0]);
  x_reset_watch #(.WIDTH(7), .NAME("west_token_out.edge")) u_west_token (
    core_clk, checking, dut.west_token_out[7], dut.west_token_out[6:0]);

  // Outputs that the top reads every cycle, reported only
  x_reset_watch #(.WIDTH(GROWN_W), .NAME("rd_step"), .JUDGED(1'b0)) u_rd_step (
    core_clk, checking, 1'b1, dut.rd_step);
  x_reset_watch #(.WIDTH(DATA_W), .NAME("rd_data"), .JUDGED(1'b0)) u_rd_data (
    core_clk, checking, 1'b1, dut.rd_data);
  x_reset_watch #(.WIDTH(RING_W), .NAME("ring_out"), .JUDGED(1'b0)) u_ring_out (
    core_clk, checking, 1'b1, dut.ring_out);

  // Make every vertex a defect and grow them until edges conflict, so that
  // records are offered
  task automatic command(input logic [3:0] op, input logic [GROWN_W-1:0] value);
    @(negedge core_clk);
    bc_valid = 1'b1;
    bc_op = op;
    bc_value = value;
    @(negedge core_clk);
    bc_valid = 1'b0;
    bc_op = OP_NOP;
    bc_value = '0;
    repeat (12) @(negedge core_clk);
  endtask

  initial begin
    wait (checking);
    repeat (10) @(negedge core_clk);
    command(OP_CONFIG, GROWN_W'(FWD_MASKED));
    bc_load = '1;
    command(OP_LOAD, '0);
    command(OP_CLEAR, '0);
    command(OP_GROW, '0);
    command(OP_GROW, GROWN_W'(1));
    $display("XRESET commands sent by %0.1f ns", $realtime);
  end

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
