// Spine broadcast repeaters

module qdec_spine_bcast
  import qdec_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         cmd_valid,
  input  logic [3:0]                   cmd_op,
  input  logic [NODE_W-1:0]            cmd_node,
  input  logic [NODE_W-1:0]            cmd_arg,
  input  logic [GROWN_W-1:0]           cmd_value,
  input  logic [ADDR_W-1:0]            cmd_addr,
  input  logic [MAX_VERTICES-1:0]      cmd_load,

  output logic [1:0]                   bc_rst_n,
  output logic [1:0]                   bc_valid,
  output logic [1:0][3:0]              bc_op,
  output logic [1:0][NODE_W-1:0]       bc_node,
  output logic [1:0][NODE_W-1:0]       bc_arg,
  output logic [1:0][GROWN_W-1:0]      bc_value,
  output logic [1:0][ADDR_W-1:0]       bc_addr,
  output logic [1:0][MAX_VERTICES-1:0] bc_load
);

  // One repeater per spine half (0 west, 1 east). The halves must stay apart in
  // synthesis, since each drives its own four tiles across half the spine.
  for (genvar half = 0; half < 2; half++) begin : g_half

    // Pipeline the reset to the tiles
    always_ff @(posedge clk) begin
      bc_rst_n[half] <= rst_n;
    end

    // Repeat the command
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bc_valid[half] <= 1'b0;
      end else begin
        bc_valid[half] <= cmd_valid;
      end
    end

    always_ff @(posedge clk) begin
      bc_op[half] <= cmd_op;
      bc_node[half] <= cmd_node;
      bc_arg[half] <= cmd_arg;
      bc_value[half] <= cmd_value;
      bc_addr[half] <= cmd_addr;
      bc_load[half] <= cmd_load;
    end

  end

endmodule
