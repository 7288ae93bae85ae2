// Vertex element

module qdec_vertex
  import qdec_pkg::*;
#(
  parameter int VERTEX = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [TILE_ID_W-1:0] tile_id,

  // command
  input  logic                 clear,
  input  logic                 clear_records,
  input  logic                 grow,
  input  logic                 load,
  input  logic                 set_speed,
  input  logic                 set_node,
  input  logic                 set_node_owner,
  input  logic                 write_record0,
  input  logic                 write_record1,
  input  logic                 toggle_defect,
  input  logic                 addressed,
  input  logic                 load_defect,
  input  logic [NODE_W-1:0]    command_node,
  input  logic [NODE_W-1:0]    command_arg,
  input  logic [GROWN_W-1:0]   command_value,
  input  logic [DATA_W-1:0]    record_data,

  // absorption and pushed flips
  input  logic                 absorb,
  input  logic [NODE_W-1:0]    absorb_node,
  input  logic [OWNER_W-1:0]   absorb_owner,
  input  logic [EDGE_W-1:0]    absorb_edge,
  input  logic                 push_toggle,

  // state
  output logic                 defect,
  output logic [GROWN_W-1:0]   grown,
  output logic [SAT_W-1:0]     grown_saturated,
  output logic [SPEED_W-1:0]   speed,
  output logic [NODE_W-1:0]    node,
  output logic [OWNER_W-1:0]   owner,
  output logic [EDGE_W-1:0]    pedge,
  output logic                 free,
  output logic [DATA_W-1:0]    record0,
  output logic [DATA_W-1:0]    record1,
  output logic                 update
);

  localparam logic [EDGE_W-1:0] PEDGE_NONE = 8'hff;
  localparam logic [VERTEX_W-1:0] VERTEX_INDEX = VERTEX_W'(VERTEX);

  logic [NODE_W-1:0]  own_node;
  logic [OWNER_W-1:0] own_owner;
  logic               node_matches;
  logic               owner_matches;
  logic               shrinking;
  logic [GROWN_W-1:0] grown_step;
  logic               reaches_zero;
  logic               stepping;
  logic               releasing;
  logic               defect_next;
  logic [GROWN_W-1:0] grown_next;
  logic [SPEED_W-1:0] speed_next;
  logic [NODE_W-1:0]  node_next;
  logic [OWNER_W-1:0] owner_next;
  logic [EDGE_W-1:0]  pedge_next;
  logic               dual_enable;
  logic               pointer_enable;
  logic               dual_clk;
  logic               pointer_clk;
  logic               record0_enable;
  logic               record1_enable;
  logic               record0_clk;
  logic               record1_clk;

  assign own_node = {1'b0, tile_id, VERTEX_INDEX};
  assign own_owner = {tile_id, VERTEX_INDEX};
  assign free = node == NODE_NONE;
  assign node_matches = node == command_node;
  assign owner_matches = owner == command_arg[OWNER_W-1:0];

  // Share one adder for grow and shrink. A shrink reaches zero exactly
  // when the value equals the grown value, so compare instead of waiting
  // for the sum.
  assign shrinking = speed == SPEED_SHRINK;
  assign grown_step = grown + (command_value ^ {GROWN_W{shrinking}}) + GROWN_W'(shrinking);
  assign reaches_zero = grown == command_value;
  assign stepping = grow && (speed == SPEED_GROW || shrinking);
  assign releasing = grow && shrinking && reaches_zero && !defect;

  // work out the next state
  always_comb begin
    grown_next = grown;
    speed_next = speed;
    node_next = node;
    owner_next = owner;
    pedge_next = pedge;

    // grow, shrink and release
    if (stepping) begin
      grown_next = grown_step;
    end
    if (releasing) begin
      speed_next = SPEED_STAY;
      node_next = NODE_NONE;
      owner_next = OWNER_NONE;
      pedge_next = PEDGE_NONE;
    end

    // Clear also runs during core reset, with the defect flag taken as 0.
    if (clear) begin
      grown_next = '0;
      pedge_next = PEDGE_NONE;
      if (defect && rst_n) begin
        speed_next = SPEED_GROW;
        node_next = own_node;
        owner_next = own_owner;
      end else begin
        speed_next = SPEED_STAY;
        node_next = NODE_NONE;
        owner_next = OWNER_NONE;
      end
    end

    // apply node commands
    if (set_speed && node_matches) begin
      speed_next = command_value[SPEED_W-1:0];
    end
    if (set_node && node_matches) begin
      node_next = command_arg;
    end
    if (set_node_owner && node_matches && owner_matches) begin
      node_next = command_value[NODE_W-1:0];
    end

    // Absorb a free vertex into the grower's node. This comes last because
    // the flags arrive late on the links. Clear and release take precedence,
    // and a grow step keeps the grown value. Node commands never match a
    // free vertex.
    if (absorb && free && !clear && !releasing) begin
      speed_next = SPEED_GROW;
      node_next = absorb_node;
      owner_next = absorb_owner;
      pedge_next = absorb_edge;
    end
    if (absorb && free && !clear && !stepping) begin
      grown_next = '0;
    end
  end

  // update the defect flag
  always_comb begin
    defect_next = defect;
    if (load) begin
      defect_next = load_defect;
    end
    if (toggle_defect && addressed) begin
      defect_next = !defect;
    end
    defect_next = defect_next ^ push_toggle;
    if (!rst_n) begin
      defect_next = 1'b0;
    end
  end

  // Each enable covers every write of the next-state logic above, which
  // holds the value whenever a gate opens without a change. The defect flag
  // shares the pointer gate.
  assign dual_enable = stepping || clear || (absorb && free);
  assign pointer_enable = releasing
                          || clear
                          || (set_speed && node_matches)
                          || (set_node && node_matches)
                          || (set_node_owner && node_matches && owner_matches)
                          || (absorb && free)
                          || load
                          || (toggle_defect && addressed)
                          || push_toggle
                          || !rst_n;
  assign update = dual_enable || pointer_enable;

  qdec_clock_gate u_dual_gate (
    .clk(clk),
    .enable(dual_enable),
    .scan_en(scan_en),
    .gated_clk(dual_clk)
  );

  qdec_clock_gate u_pointer_gate (
    .clk(clk),
    .enable(pointer_enable),
    .scan_en(scan_en),
    .gated_clk(pointer_clk)
  );

  always_ff @(posedge dual_clk) begin
    grown <= grown_next;
    grown_saturated <= (|grown_next[GROWN_W-1:SAT_W]) ? '1 : grown_next[SAT_W-1:0];
  end

  always_ff @(posedge pointer_clk) begin
    defect <= defect_next;
    speed <= speed_next;
    node <= node_next;
    owner <= owner_next;
    pedge <= pedge_next;
  end

  // gate the primal record words
  assign record0_enable = clear_records || (write_record0 && addressed);
  assign record1_enable = clear_records || (write_record1 && addressed);

  qdec_clock_gate u_record0_gate (
    .clk(clk),
    .enable(record0_enable),
    .scan_en(scan_en),
    .gated_clk(record0_clk)
  );

  qdec_clock_gate u_record1_gate (
    .clk(clk),
    .enable(record1_enable),
    .scan_en(scan_en),
    .gated_clk(record1_clk)
  );

  always_ff @(posedge record0_clk) begin
    record0 <= record_data;
  end

  always_ff @(posedge record1_clk) begin
    record1 <= record_data;
  end

  // check the invariants
  a_free_grown_zero: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    free |-> grown == '0);
  a_free_stays: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    free |-> speed == SPEED_STAY);
  a_no_grown_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (grow && speed == SPEED_SHRINK) |-> command_value <= grown);

endmodule
