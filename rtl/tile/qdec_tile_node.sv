// Tile broadcast input and reduction output

module qdec_tile_node
  import qdec_pkg::*;
  import qdec_graph_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [TILE_ID_W-1:0]                 tile_id,

  // broadcast
  input  logic                                 bc_valid,
  input  logic [3:0]                           bc_op,
  input  logic [NODE_W-1:0]                    bc_node,
  input  logic [NODE_W-1:0]                    bc_arg,
  input  logic [GROWN_W-1:0]                   bc_value,
  input  logic [ADDR_W-1:0]                    bc_addr,
  input  logic [NUM_VERTICES-1:0]              bc_load,

  // decoded command, applied at the next edge
  output logic                                 clear,
  output logic                                 clear_records,
  output logic                                 grow,
  output logic                                 load,
  output logic                                 set_speed,
  output logic                                 set_node,
  output logic                                 set_node_owner,
  output logic                                 write_record0,
  output logic                                 write_record1,
  output logic                                 toggle_defect,
  output logic [NUM_VERTICES-1:0]              vertex_select,
  output logic                                 read_vertex,
  output logic                                 read_record,
  output logic                                 read_correction,
  output logic                                 trace,
  output logic                                 flip_command,
  output logic                                 apply_weights,
  output logic [NODE_W-1:0]                    command_node,
  output logic [NODE_W-1:0]                    command_arg,
  output logic [GROWN_W-1:0]                   command_value,
  output logic [EDGE_W-1:0]                    command_index,
  output logic [NUM_VERTICES-1:0]              command_load,

  // check stage controls
  output logic [1:0]                           fwd_mode,
  output logic                                 grow_check,
  output logic                                 grow_absorb,
  output logic                                 push,
  output logic                                 find_link,
  output logic [NODE_W-1:0]                    link_node,
  output logic [NODE_W-1:0]                    link_arg,

  // vertex and edge state
  input  logic [NUM_VERTICES-1:0]              defect,
  input  logic [NUM_VERTICES-1:0][GROWN_W-1:0] grown,
  input  logic [NUM_VERTICES-1:0][SPEED_W-1:0] speed,
  input  logic [NUM_VERTICES-1:0][NODE_W-1:0]  node,
  input  logic [NUM_VERTICES-1:0][NODE_W-1:0]  east_node,
  input  logic [NUM_EDGES-1:0][SAT_W-1:0]      edge_limit,
  input  logic [NUM_EDGES-1:0]                 edge_selected,
  input  logic [NUM_VERTICES-1:0]              absorbed,
  input  logic                                 busy,
  input  logic [DATA_W-1:0]                    read_data,

  // reduction record
  output logic [GROWN_W-1:0]                   rd_step,
  output logic [1:0]                           rd_kind,
  output logic                                 rd_absorb,
  output logic                                 rd_busy,
  output logic [NODE_W-1:0]                    rd_node_a,
  output logic [NODE_W-1:0]                    rd_node_b,
  output logic [OWNER_W-1:0]                   rd_vert_a,
  output logic [OWNER_W-1:0]                   rd_vert_b,
  output logic [ADDR_W-1:0]                    rd_edge,
  output logic [DATA_W-1:0]                    rd_data
);

  localparam int VERTEX_GROUP = 4;
  localparam int VERTEX_GROUPS = (NUM_VERTICES + VERTEX_GROUP - 1) / VERTEX_GROUP;
  localparam int EDGE_GROUP = 16;
  localparam int EDGE_GROUPS = (NUM_EDGES + EDGE_GROUP - 1) / EDGE_GROUP;
  localparam int STEP_INPUTS = 12;

  // find the smaller of two values
  function automatic logic [GROWN_W-1:0] minimum_of_2(input logic [GROWN_W-1:0] first,
                                                      input logic [GROWN_W-1:0] second);
    return (second < first) ? second : first;
  endfunction

  // Compare all six pairs at once, so that a level costs one comparator
  // and a select. The lowest index wins a tie.
  function automatic logic [3:0] smallest_of_4(input logic [3:0][GROWN_W-1:0] keys);
    logic [3:0] pick;
    logic       le01;
    logic       le02;
    logic       le03;
    logic       le12;
    logic       le13;
    logic       le23;
    le01 = keys[0] <= keys[1];
    le02 = keys[0] <= keys[2];
    le03 = keys[0] <= keys[3];
    le12 = keys[1] <= keys[2];
    le13 = keys[1] <= keys[3];
    le23 = keys[2] <= keys[3];
    pick[0] = le01 && le02 && le03;
    pick[1] = !le01 && le12 && le13;
    pick[2] = !le02 && !le12 && le23;
    pick[3] = !le03 && !le13 && !le23;
    return pick;
  endfunction

  function automatic logic [GROWN_W-1:0] select_of_4(input logic [3:0] pick,
                                                     input logic [3:0][GROWN_W-1:0] values);
    logic [GROWN_W-1:0] result;
    result = '0;
    for (int i = 0; i < 4; i++) begin
      result = result | (values[i] & {GROWN_W{pick[i]}});
    end
    return result;
  endfunction

  function automatic logic [GROWN_W-1:0] minimum_of_4(input logic [3:0][GROWN_W-1:0] values);
    return select_of_4(smallest_of_4(values), values);
  endfunction

  // find the minimum of 16 values in two levels
  function automatic logic [GROWN_W-1:0] minimum_of_16(input logic [15:0][GROWN_W-1:0] values);
    logic [3:0][GROWN_W-1:0] level;
    for (int i = 0; i < 4; i++) begin
      level[i] = minimum_of_4(values[4*i +: 4]);
    end
    return minimum_of_4(level);
  endfunction

  // find the lowest set flag by tree
  function automatic logic [8:0] first_of_256(input logic [255:0] flags);
    logic [255:0]      valid;
    logic [255:0][7:0] index;
    valid = flags;
    for (int i = 0; i < 256; i++) begin
      index[i] = 8'(i);
    end
    for (int width = 128; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        index[i] = valid[2*i] ? index[2*i] : index[2*i+1];
        valid[i] = valid[2*i] || valid[2*i+1];
      end
    end
    return {valid[0], index[0]};
  endfunction

  function automatic logic [6:0] first_of_64(input logic [63:0] flags);
    logic [63:0]      valid;
    logic [63:0][5:0] index;
    valid = flags;
    for (int i = 0; i < 64; i++) begin
      index[i] = 6'(i);
    end
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        index[i] = valid[2*i] ? index[2*i] : index[2*i+1];
        valid[i] = valid[2*i] || valid[2*i+1];
      end
    end
    return {valid[0], index[0]};
  endfunction

  // look up edge rows, defined for every index
  function automatic logic [VERTEX_W-1:0] edge_u_of(input logic [EDGE_W-1:0] index);
    logic [VERTEX_W-1:0] vertex;
    vertex = '0;
    for (int e = 0; e < NUM_EDGES; e++) begin
      if (index == EDGE_W'(e)) begin
        vertex = EDGE_U[e][VERTEX_W-1:0];
      end
    end
    return vertex;
  endfunction

  function automatic logic [VERTEX_W-1:0] edge_v_of(input logic [EDGE_W-1:0] index);
    logic [VERTEX_W-1:0] vertex;
    vertex = '0;
    for (int e = 0; e < NUM_EDGES; e++) begin
      if (index == EDGE_W'(e)) begin
        vertex = EDGE_V[e][VERTEX_W-1:0];
      end
    end
    return vertex;
  endfunction

  function automatic logic [1:0] edge_kind_of(input logic [EDGE_W-1:0] index);
    logic [1:0] kind;
    kind = EDGE_KIND_SPACE;
    for (int e = 0; e < NUM_EDGES; e++) begin
      if (index == EDGE_W'(e)) begin
        kind = EDGE_KIND[e];
      end
    end
    return kind;
  endfunction

  logic                                  command_valid;
  logic [3:0]                            command_op;
  logic [TILE_ID_W-1:0]                  command_tile;
  logic                                  tile_hit;
  logic                                  node_given;
  logic                                  is_misc;
  logic                                  push_command;
  logic                                  config_command;
  logic                                  find_link_command;

  logic                                  find_link_e2;
  logic                                  find_link_e3;
  logic [NODE_W-1:0]                     link_node_e2;
  logic [NODE_W-1:0]                     link_node_e3;
  logic [DATA_W-1:0]                     read_data_e1;
  logic [DATA_W-1:0]                     read_data_e2;
  logic [DATA_W-1:0]                     read_data_e3;
  logic [NUM_VERTICES-1:0]               absorbed_e3;

  logic [VERTEX_GROUPS-1:0][GROWN_W-1:0] vertex_minimum_next;
  logic [VERTEX_GROUPS-1:0][GROWN_W-1:0] vertex_minimum;
  logic [NUM_VERTICES-1:0]               zero_next;
  logic [NUM_VERTICES-1:0]               zero;
  logic [EDGE_GROUPS-1:0][SAT_W-1:0]     edge_minimum_next;
  logic [EDGE_GROUPS-1:0][SAT_W-1:0]     edge_minimum;
  logic [GROWN_W-1:0]                    shrink_minimum_next;
  logic [GROWN_W-1:0]                    shrink_minimum;
  logic [8:0]                            select_first;
  logic [VERTEX_W:0]                     zero_first;
  logic                                  select_valid;
  logic [EDGE_W-1:0]                     select_index;
  logic                                  zero_valid;
  logic [VERTEX_W-1:0]                   zero_index;

  logic [GROWN_W-1:0]                    step;
  logic [NUM_EDGES-1:0]                  edge_onehot;
  logic [NUM_VERTICES-1:0]               u_onehot;
  logic [NUM_VERTICES-1:0]               v_local_onehot;
  logic [NUM_VERTICES-1:0]               v_east_onehot;
  logic [NODE_W-1:0]                     u_node;
  logic [NODE_W-1:0]                     v_node;
  logic                                  u_grows;
  logic [VERTEX_W-1:0]                   u_vertex;
  logic [VERTEX_W-1:0]                   v_vertex;
  logic [1:0]                            selected_kind;
  logic [VERTEX_W-1:0]                   selected_u;
  logic [VERTEX_W-1:0]                   selected_v;
  logic                                  selected_forward;
  logic                                  v_boundary;
  logic                                  v_east;
  logic [OWNER_W-1:0]                    u_ref;
  logic [OWNER_W-1:0]                    v_ref;
  logic                                  a_is_u;

  // register the broadcast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= bc_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_op <= bc_op;
    command_tile <= bc_addr[ADDR_W-1:EDGE_W];
    command_index <= bc_addr[EDGE_W-1:0];
    command_node <= bc_node;
    command_arg <= bc_arg;
    command_value <= bc_value;
    command_load <= bc_load;
  end

  // decode the command
  assign tile_hit = command_tile == tile_id;
  assign node_given = command_node != NODE_NONE;
  assign is_misc = command_valid && command_op == OP_MISC;

  assign clear_records = command_valid && command_op == OP_CLEAR;
  assign clear = clear_records || !rst_n;
  assign grow = command_valid && command_op == OP_GROW;
  assign load = command_valid && command_op == OP_LOAD && tile_hit;
  assign config_command = command_valid && command_op == OP_CONFIG && tile_hit;
  assign set_speed = command_valid && command_op == OP_SET_SPEED && node_given;
  assign set_node = command_valid && command_op == OP_SET_NODE && node_given;
  assign set_node_owner = command_valid && command_op == OP_SET_NODE_OWNER && node_given;
  assign read_vertex = command_valid && command_op == OP_READ_VERTEX && tile_hit;
  assign read_record = command_valid && command_op == OP_READ_RECORD && tile_hit;
  assign write_record0 = command_valid && command_op == OP_WRITE_RECORD0;
  assign write_record1 = command_valid && command_op == OP_WRITE_RECORD1;
  assign find_link_command = command_valid && command_op == OP_FIND_LINK;
  assign read_correction = command_valid && command_op == OP_READ_CORRECTION && tile_hit;
  assign flip_command = is_misc && command_value[3:0] == MISC_FLIP_EDGE && tile_hit;
  assign push_command = is_misc && command_value[3:0] == MISC_PUSH_FLIPS && tile_hit;
  assign apply_weights = is_misc && command_value[3:0] == MISC_APPLY_WEIGHTS;
  assign toggle_defect = is_misc && command_value[3:0] == MISC_TOGGLE_DEFECT;

  for (genvar v = 0; v < NUM_VERTICES; v++) begin : g_vertex_select
    assign vertex_select[v] = tile_hit && command_index == EDGE_W'(v);
  end

  assign trace = command_valid && command_op == OP_TRACE && (|vertex_select);

  // keep the forward edge mode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_mode <= FWD_LINKED;
    end else if (config_command) begin
      fwd_mode <= command_value[1:0];
    end
  end

  // stage the check controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grow_check <= 1'b0;
      push <= 1'b0;
      find_link <= 1'b0;
    end else begin
      grow_check <= grow;
      push <= push_command;
      find_link <= find_link_command;
    end
  end

  always_ff @(posedge clk) begin
    link_node <= command_node;
    link_arg <= command_arg;
    read_data_e1 <= read_data;
  end

  // reduce shrinking vertices by fours and find zero events
  always_comb begin
    for (int g = 0; g < VERTEX_GROUPS; g++) begin
      logic [VERTEX_GROUP-1:0][GROWN_W-1:0] values;
      values = '1;
      for (int i = 0; i < VERTEX_GROUP; i++) begin
        if (g * VERTEX_GROUP + i < NUM_VERTICES) begin
          if (speed[g*VERTEX_GROUP+i] == SPEED_SHRINK) begin
            values[i] = grown[g*VERTEX_GROUP+i];
          end
        end
      end
      vertex_minimum_next[g] = minimum_of_2(minimum_of_2(values[0], values[1]), minimum_of_2(values[2], values[3]));
    end
    for (int v = 0; v < NUM_VERTICES; v++) begin
      zero_next[v] = speed[v] == SPEED_SHRINK && defect[v] && grown[v] == '0;
    end
  end

  always_ff @(posedge clk) begin
    vertex_minimum <= vertex_minimum_next;
    zero <= zero_next;
  end

  // stage the absorption controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grow_absorb <= 1'b0;
      find_link_e2 <= 1'b0;
    end else begin
      grow_absorb <= grow_check;
      find_link_e2 <= find_link;
    end
  end

  always_ff @(posedge clk) begin
    link_node_e2 <= link_node;
    read_data_e2 <= read_data_e1;
  end

  // reduce edge groups and pick the first flags
  always_comb begin
    logic [15:0][GROWN_W-1:0] shrink_values;
    logic [255:0]             select_flags;
    logic [63:0]              zero_flags;

    for (int g = 0; g < EDGE_GROUPS; g++) begin
      logic [15:0][GROWN_W-1:0] values;
      values = '1;
      for (int i = 0; i < EDGE_GROUP; i++) begin
        if (g * EDGE_GROUP + i < NUM_EDGES) begin
          values[i] = {{(GROWN_W-SAT_W){1'b0}}, edge_limit[g*EDGE_GROUP+i]};
        end
      end
      edge_minimum_next[g] = SAT_W'(minimum_of_16(values));
    end

    shrink_values = '1;
    for (int g = 0; g < VERTEX_GROUPS; g++) begin
      shrink_values[g] = vertex_minimum[g];
    end
    shrink_minimum_next = minimum_of_16(shrink_values);

    select_flags = '0;
    select_flags[NUM_EDGES-1:0] = edge_selected;
    select_first = first_of_256(select_flags);

    zero_flags = '0;
    zero_flags[NUM_VERTICES-1:0] = zero;
    zero_first = first_of_64(zero_flags);
  end

  always_ff @(posedge clk) begin
    edge_minimum <= edge_minimum_next;
    shrink_minimum <= shrink_minimum_next;
    select_valid <= select_first[8];
    select_index <= select_first[EDGE_W-1:0];
    zero_valid <= zero_first[VERTEX_W];
    zero_index <= zero_first[VERTEX_W-1:0];
    link_node_e3 <= link_node_e2;
    read_data_e3 <= read_data_e2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      find_link_e3 <= 1'b0;
      absorbed_e3 <= '0;
    end else begin
      find_link_e3 <= find_link_e2;
      absorbed_e3 <= absorbed;
    end
  end

  // Take the smallest step. The shrinking vertices compete with their
  // value saturated to 8 bits and win every tie, so a step above 254 can
  // only come from them, and then with all its 12 bits.
  always_comb begin
    logic [STEP_INPUTS-1:0][GROWN_W-1:0] groups;
    logic [3:0][GROWN_W-1:0]             keys;
    logic [3:0][GROWN_W-1:0]             values;

    groups = '1;
    for (int g = 0; g < EDGE_GROUPS; g++) begin
      groups[g] = {{(GROWN_W-SAT_W){1'b0}}, edge_minimum[g]};
    end
    for (int i = 1; i < 4; i++) begin
      keys[i] = minimum_of_4(groups[4*(i-1) +: 4]);
    end
    keys[0] = (|shrink_minimum[GROWN_W-1:SAT_W]) ? GROWN_W'({SAT_W{1'b1}}) : shrink_minimum;
    values = keys;
    values[0] = shrink_minimum;
    step = select_of_4(smallest_of_4(keys), values);
  end

  // find the endpoints of the selected edge or zero vertex
  always_comb begin
    for (int e = 0; e < NUM_EDGES; e++) begin
      edge_onehot[e] = select_valid && select_index == EDGE_W'(e);
    end
    u_onehot = '0;
    v_local_onehot = '0;
    v_east_onehot = '0;
    for (int v = 0; v < NUM_VERTICES; v++) begin
      for (int e = 0; e < NUM_EDGES; e++) begin
        if (int'(EDGE_U[e]) == v) begin
          u_onehot[v] = u_onehot[v] || edge_onehot[e];
        end
        if (int'(EDGE_V[e]) == v && EDGE_KIND[e] == EDGE_KIND_SPACE) begin
          v_local_onehot[v] = v_local_onehot[v] || edge_onehot[e];
        end
        if (int'(EDGE_V[e]) == v && e >= NUM_LOCAL_EDGES) begin
          v_east_onehot[v] = v_east_onehot[v] || (edge_onehot[e] && fwd_mode == FWD_LINKED);
        end
      end
    end
    if (!select_valid) begin
      for (int v = 0; v < NUM_VERTICES; v++) begin
        u_onehot[v] = zero_valid && zero_index == VERTEX_W'(v);
      end
    end
  end

  always_comb begin
    u_node = '0;
    v_node = '0;
    u_grows = 1'b0;
    for (int v = 0; v < NUM_VERTICES; v++) begin
      if (u_onehot[v]) begin
        u_node = u_node | node[v];
        u_grows = u_grows || speed[v] == SPEED_GROW;
      end
      if (v_local_onehot[v]) begin
        v_node = v_node | node[v];
      end
      if (v_east_onehot[v]) begin
        v_node = v_node | east_node[v];
      end
    end
    if (v_boundary) begin
      v_node = NODE_BOUNDARY;
    end
  end

  assign selected_kind = edge_kind_of(select_index);
  assign selected_forward = selected_kind == EDGE_KIND_TIME || selected_kind == EDGE_KIND_DIAGONAL;
  assign v_boundary = selected_kind == EDGE_KIND_BOUNDARY || (selected_forward && fwd_mode == FWD_OPEN);
  assign v_east = selected_forward && fwd_mode == FWD_LINKED;
  assign selected_u = edge_u_of(select_index);
  assign selected_v = edge_v_of(select_index);
  assign u_vertex = select_valid ? selected_u : zero_index;
  assign v_vertex = selected_v;
  assign u_ref = {tile_id, u_vertex};
  assign v_ref = v_boundary ? VERTEX_BOUNDARY : {v_east ? tile_id + 3'd1 : tile_id, v_vertex};
  assign a_is_u = find_link_e3 ? u_node == link_node_e3 : u_grows;

  // register the record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_step <= STEP_INFINITE;
      rd_kind <= KIND_NONE;
      rd_absorb <= 1'b0;
      rd_busy <= 1'b0;
      rd_node_a <= '0;
      rd_node_b <= '0;
      rd_vert_a <= '0;
      rd_vert_b <= '0;
      rd_edge <= '0;
      rd_data <= '0;
    end else begin
      rd_step <= step;
      rd_absorb <= |absorbed_e3;
      rd_busy <= busy;
      rd_data <= read_data_e3;
      rd_kind <= KIND_NONE;
      rd_node_a <= '0;
      rd_node_b <= '0;
      rd_vert_a <= '0;
      rd_vert_b <= '0;
      rd_edge <= '0;
      if (select_valid) begin
        rd_kind <= find_link_e3 ? KIND_LINK : KIND_CONFLICT;
        rd_node_a <= a_is_u ? u_node : v_node;
        rd_node_b <= a_is_u ? v_node : u_node;
        rd_vert_a <= a_is_u ? u_ref : v_ref;
        rd_vert_b <= a_is_u ? v_ref : u_ref;
        rd_edge <= {tile_id, select_index};
      end else if (zero_valid && !find_link_e3) begin
        rd_kind <= KIND_ZERO;
        rd_node_a <= u_node;
        rd_vert_a <= u_ref;
      end
    end
  end

endmodule
