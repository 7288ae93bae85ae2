// Spine reduction tree

module qdec_reduce
  import qdec_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [NUM_TILES-1:0][GROWN_W-1:0] rd_step,
  input  logic [NUM_TILES-1:0][1:0]         rd_kind,
  input  logic [NUM_TILES-1:0]              rd_absorb,
  input  logic [NUM_TILES-1:0]              rd_busy,
  input  logic [NUM_TILES-1:0][NODE_W-1:0]  rd_node_a,
  input  logic [NUM_TILES-1:0][NODE_W-1:0]  rd_node_b,
  input  logic [NUM_TILES-1:0][OWNER_W-1:0] rd_vert_a,
  input  logic [NUM_TILES-1:0][OWNER_W-1:0] rd_vert_b,
  input  logic [NUM_TILES-1:0][ADDR_W-1:0]  rd_edge,
  input  logic [NUM_TILES-1:0][DATA_W-1:0]  rd_data,

  output logic [GROWN_W-1:0]                red_step,
  output logic [1:0]                        red_kind,
  output logic                              red_absorb,
  output logic                              red_busy,
  output logic [NODE_W-1:0]                 red_node_a,
  output logic [NODE_W-1:0]                 red_node_b,
  output logic [OWNER_W-1:0]                red_vert_a,
  output logic [OWNER_W-1:0]                red_vert_b,
  output logic [ADDR_W-1:0]                 red_edge,
  output logic [DATA_W-1:0]                 red_data
);

  typedef struct packed {
    logic [NODE_W-1:0]  node_a;
    logic [NODE_W-1:0]  node_b;
    logic [OWNER_W-1:0] vert_a;
    logic [OWNER_W-1:0] vert_b;
    logic [ADDR_W-1:0]  edge_id;
  } event_t;

  // List the tiles of each half in ascending order, west (0) then east (1)
  localparam int HALF_TILES = 4;
  localparam int MEMBERS [2][HALF_TILES] = '{'{0, 1, 6, 7}, '{2, 3, 4, 5}};

  event_t [NUM_TILES-1:0]                    tile_event;
  logic [1:0][HALF_TILES-1:0][GROWN_W-1:0]   member_step;
  logic [1:0][HALF_TILES-1:0][HALF_TILES-1:0] below;
  logic [1:0][HALF_TILES-1:0]                smallest;
  logic [1:0][GROWN_W-1:0]                   half_step;
  logic [1:0][1:0]                           half_kind;
  logic [1:0][1:0]                           half_class;
  logic [1:0][HALF_TILES-1:0][1:0]           member_class;
  logic [1:0][1:0]                           half_class_q;
  event_t [1:0]                              half_event;
  logic [1:0][TILE_ID_W-1:0]                 half_tile;
  logic [1:0]                                half_absorb;
  logic [1:0]                                half_busy;
  logic [1:0][DATA_W-1:0]                    half_data;
  logic [1:0][GROWN_W-1:0]                   half_step_q;
  logic [1:0][1:0]                           half_kind_q;
  event_t [1:0]                              half_event_q;
  logic [1:0][TILE_ID_W-1:0]                 half_tile_q;
  logic [1:0]                                half_absorb_q;
  logic [1:0]                                half_busy_q;
  logic [1:0][DATA_W-1:0]                    half_data_q;
  logic                                      west_first;
  logic [GROWN_W-1:0]                        root_step;
  logic [1:0]                                root_kind;
  event_t                                    root_event;
  event_t                                    root_event_q;

  // Gather the event fields of each tile
  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_tile
    assign tile_event[tile] = '{
      node_a:  rd_node_a[tile],
      node_b:  rd_node_b[tile],
      vert_a:  rd_vert_a[tile],
      vert_b:  rd_vert_b[tile],
      edge_id: rd_edge[tile]
    };
  end

  // Merge the four tiles of each half (cycle 7)
  for (genvar half = 0; half < 2; half++) begin : g_half

    // Find the smallest step with every pair compared at once, rather than
    // through a chain of three compares, because this stage follows the wires
    // from the tiles. below[earlier][later] is set when the later step is smaller.
    always_comb begin
      below[half] = '0;
      for (int slot = 0; slot < HALF_TILES; slot++) begin
        member_step[half][slot] = rd_step[MEMBERS[half][slot]];
      end
      for (int earlier = 0; earlier < HALF_TILES; earlier++) begin
        for (int later = earlier + 1; later < HALF_TILES; later++) begin
          below[half][earlier][later] = member_step[half][later] < member_step[half][earlier];
        end
      end
    end

    // Select it, the earlier tile winning a tie
    always_comb begin
      half_step[half] = '0;
      for (int slot = 0; slot < HALF_TILES; slot++) begin
        smallest[half][slot] = 1'b1;
        for (int earlier = 0; earlier < slot; earlier++) begin
          smallest[half][slot] = smallest[half][slot] & below[half][earlier][slot];
        end
        for (int later = slot + 1; later < HALF_TILES; later++) begin
          smallest[half][slot] = smallest[half][slot] & ~below[half][slot][later];
        end
        if (smallest[half][slot]) begin
          half_step[half] = half_step[half] | member_step[half][slot];
        end
      end
    end

    // Join the flags and keep the highest-ranked event, the lowest tile among equals
    always_comb begin
      half_kind[half] = KIND_NONE;
      half_event[half] = '0;
      half_tile[half] = '0;
      half_absorb[half] = 1'b0;
      half_busy[half] = 1'b0;
      half_data[half] = '0;
      for (int slot = 0; slot < HALF_TILES; slot++) begin
        half_absorb[half] = half_absorb[half] | rd_absorb[MEMBERS[half][slot]];
        half_busy[half] = half_busy[half] | rd_busy[MEMBERS[half][slot]];
        half_data[half] = half_data[half] | rd_data[MEMBERS[half][slot]];
      end
      half_class[half] = 2'd0;
      for (int slot = 0; slot < HALF_TILES; slot++) begin
        if (member_class[half][slot] > half_class[half]) begin
          half_class[half] = member_class[half][slot];
          half_kind[half] = rd_kind[MEMBERS[half][slot]];
          half_event[half] = tile_event[MEMBERS[half][slot]];
          half_tile[half] = TILE_ID_W'(MEMBERS[half][slot]);
        end
      end
    end

    // Rank each tile's record: a conflict or a link first, then a zero on a
    // defect node, then a zero on a blossom, as the primal phase takes them
    always_comb begin
      for (int slot = 0; slot < HALF_TILES; slot++) begin
        case (rd_kind[MEMBERS[half][slot]])
          KIND_CONFLICT: member_class[half][slot] = 2'd3;
          KIND_LINK: member_class[half][slot] = 2'd3;
          KIND_ZERO: member_class[half][slot] = rd_node_a[MEMBERS[half][slot]][NODE_W-1] ? 2'd1 : 2'd2;
          default: member_class[half][slot] = 2'd0;
        endcase
      end
    end

    // Register the half's record
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half_step_q[half] <= STEP_INFINITE;
        half_kind_q[half] <= KIND_NONE;
        half_class_q[half] <= 2'd0;
        half_absorb_q[half] <= 1'b0;
        half_busy_q[half] <= 1'b0;
      end else begin
        half_step_q[half] <= half_step[half];
        half_kind_q[half] <= half_kind[half];
        half_class_q[half] <= half_class[half];
        half_absorb_q[half] <= half_absorb[half];
        half_busy_q[half] <= half_busy[half];
      end
    end

    always_ff @(posedge clk) begin
      half_event_q[half] <= half_event[half];
      half_tile_q[half] <= half_tile[half];
      half_data_q[half] <= half_data[half];
    end

  end

  // Merge the halves at the root (cycle 8)
  assign west_first = (half_class_q[0] > half_class_q[1])
                    | ((half_class_q[0] == half_class_q[1]) & (half_tile_q[0] < half_tile_q[1]));
  assign root_kind = west_first ? half_kind_q[0] : half_kind_q[1];
  assign root_event = west_first ? half_event_q[0] : half_event_q[1];
  assign root_step = (half_step_q[0] < half_step_q[1]) ? half_step_q[0] : half_step_q[1];

  // Register the root record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      red_step <= STEP_INFINITE;
      red_kind <= KIND_NONE;
      red_absorb <= 1'b0;
      red_busy <= 1'b0;
    end else begin
      red_step <= root_step;
      red_kind <= root_kind;
      red_absorb <= |half_absorb_q;
      red_busy <= |half_busy_q;
    end
  end

  always_ff @(posedge clk) begin
    root_event_q <= root_event;
    red_data <= half_data_q[0] | half_data_q[1];
  end

  assign red_node_a = root_event_q.node_a;
  assign red_node_b = root_event_q.node_b;
  assign red_vert_a = root_event_q.vert_a;
  assign red_vert_b = root_event_q.vert_b;
  assign red_edge = root_event_q.edge_id;

endmodule
