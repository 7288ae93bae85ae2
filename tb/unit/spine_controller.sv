// Scripted controller for the spine test

module qdec_controller
  import qdec_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    round_valid,
  output logic                    round_ready,
  input  logic [MAX_VERTICES-1:0] round_defects,
  input  logic [TAG_W-1:0]        round_tag,
  input  logic                    round_last,
  input  logic [5:0]              round_count,

  output logic                    commit_valid,
  output logic [CORR_W-1:0]       commit_word,
  input  logic                    commit_ready,

  output logic                    cmd_valid,
  output logic [3:0]              cmd_op,
  output logic [NODE_W-1:0]       cmd_node,
  output logic [NODE_W-1:0]       cmd_arg,
  output logic [GROWN_W-1:0]      cmd_value,
  output logic [ADDR_W-1:0]       cmd_addr,
  output logic [MAX_VERTICES-1:0] cmd_load,

  input  logic [GROWN_W-1:0]      red_step,
  input  logic [1:0]              red_kind,
  input  logic                    red_absorb,
  input  logic                    red_busy,
  input  logic [NODE_W-1:0]       red_node_a,
  input  logic [NODE_W-1:0]       red_node_b,
  input  logic [OWNER_W-1:0]      red_vert_a,
  input  logic [OWNER_W-1:0]      red_vert_b,
  input  logic [ADDR_W-1:0]       red_edge,
  input  logic [DATA_W-1:0]       red_data,

  input  logic                    apply_req,
  output logic                    apply_ack
);

  localparam int CORR_COUNT_LSB = 91;

  assign apply_ack = 1'b0;

  // Commit a word for every round taken, holding the round's tag, last-round
  // flag and defect count in their places of the correction word
  assign round_ready = !commit_valid || commit_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
    end else if (round_valid && round_ready) begin
      commit_valid <= 1'b1;
    end else if (commit_ready) begin
      commit_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (round_valid && round_ready) begin
      commit_word <= '0;
      commit_word[CORR_TAG_LSB +: TAG_W] <= round_tag;
      commit_word[CORR_LAST_BIT] <= round_last;
      commit_word[CORR_COUNT_LSB +: 6] <= round_count;
    end
  end

  // Register the command that the testbench has set up, as the real controller registers its own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= tb_spine.next_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd_op <= tb_spine.next_op;
    cmd_node <= '0;
    cmd_arg <= '0;
    cmd_value <= tb_spine.next_value;
    cmd_addr <= tb_spine.next_addr;
    cmd_load <= tb_spine.next_load;
  end

endmodule
