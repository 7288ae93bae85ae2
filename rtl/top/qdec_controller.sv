// Window and blossom controller

module qdec_controller
  import qdec_pkg::*;
  import qdec_graph_pkg::*;
#(
  parameter int BLOSSOM_LIMIT = 128
) (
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

  localparam int CORR_COUNT_LSB = CORR_OVERFLOW_BIT + 1;

  // Record encodings
  localparam logic [1:0] LABEL_NONE = 2'd0;
  localparam logic [1:0] LABEL_MINUS = 2'd1;
  localparam logic [1:0] LABEL_INNER = 2'd2;
  localparam logic [1:0] LABEL_PLUS = 2'd3;
  localparam logic [NODE_W-1:0] NEXT_END = 10'h3fe;
  localparam logic [NODE_W-1:0] NEXT_UNLISTED = 10'h3ff;
  localparam logic [NODE_W-1:0] NODE_PROBE = 10'h3fd;
  localparam logic [8:0] TREE_SELF = 9'h1ff;
  localparam logic [8:0] HINT_NONE = 9'h1ff;
  localparam int DEPTH_W = 9;
  localparam int INDEX_W = $clog2(NUM_VERTICES);

  typedef struct packed {
    logic [NODE_W-1:0] ident;
    logic [1:0]        label;
    logic [NODE_W-1:0] mate;
    logic [NODE_W-1:0] pos;
    logic [8:0]        tree;
    logic [NODE_W-1:0] next;
    logic [8:0]        hint;
    logic [11:0]       anchor;
    logic [NODE_W-1:0] first;
  } node_t;

  typedef enum logic [7:0] {
    S_IDLE, S_START, S_EMPTY, S_CONFIG, S_CLEAR, S_DECIDE, S_AFTER, S_AFTER_GROW,

    // shared routines
    S_READ, S_READ_WORD1, S_READ_WAIT, S_READ_TABLE, S_READ_ENTRY,
    S_WRITE, S_WRITE_WORD1, S_RELABEL,
    S_OUTERMOST, S_OUTERMOST_CHECK, S_CHILD_OF, S_CHILD_CHECK,
    S_GROW, S_LINK, S_OWNER, S_REC_WAIT,
    S_INNER, S_INNER_NODE, S_RELEASE, S_RELEASE_GROW, S_RELEASE_STAY,

    // conflict, tree growth and augmentation
    S_CF_START, S_CF_GOT_A, S_CF_GOT_B, S_GT_GOT_N, S_GT_WRITE_N, S_GT_SPEED_M, S_GT_SPEED_N,
    S_AU_START, S_FP_TOP, S_FP_SPEED, S_FP_GOT_M, S_FP_GOT_P, S_FP_SPEED_M, S_AU_SECOND,
    S_DS_START, S_DS_NEXT, S_DS_GOT, S_DS_WRITE, S_DS_LINK, S_DS_ADVANCE,
    S_DS_SCAN, S_DS_SCAN_GOT, S_DS_SCAN_SPEED,

    // blossom formation and zero event
    S_BL_START, S_BL_DEPTH, S_BL_DEPTH_GOT, S_BL_ALLOC, S_BL_WALK,
    S_BL_A_GOT, S_BL_A_DONE, S_BL_B_GOT, S_BL_B_DONE, S_BL_TOP, S_BL_ENTRY, S_BL_SPEED,
    S_ZR_START, S_ZR_GOT_D, S_ZR_GOT_P, S_ZR_GOT_C, S_ZR_INNER_D, S_ZR_INNER_C, S_ZR_ENTRY,

    // expansion
    S_EX_START, S_EX_GOT_B, S_EX_GOT_U, S_EX_GOT_V, S_EX_LINK, S_EX_LINK_GOT, S_EX_OWNER_GOT,
    S_EX_CHILD_GOT, S_EX_PARITY, S_EX_RESTORE, S_EX_PATH, S_EX_PATH_GOT, S_EX_PATH_SPEED,
    S_EX_PAIR, S_EX_PAIR_FIRST, S_EX_PAIR_SECOND, S_EX_PAIR_SPEED, S_EX_PAIR_WRITE, S_EX_PAIR_SPEED2,
    S_EX_PARENT, S_EX_FREE,

    // restoring the children of a blossom
    S_RS_START, S_RS_CHILD, S_RS_DESCEND, S_RS_CLIMB, S_RS_CLIMB_GOT, S_RS_NEXT,

    // candidate rescan
    S_SC_START, S_SC_NEXT, S_SC_WAIT, S_SC_ENTRY, S_SC_GOT,

    // tracing
    S_TR_START, S_TR_SCAN, S_TR_DRAIN, S_TR_SPEED, S_TR_SPEED_BLOSSOM, S_TR_SPEED_GROW,
    S_TR_MATCH, S_TR_MATCH_BLOSSOM, S_TR_TOP_GOT, S_TR_PARTNER_GOT, S_TR_OPEN,
    S_TP_START, S_TP_LINK_GOT, S_TP_ABSORB, S_TP_ABSORB_STAY, S_TP_ABSORB_LINK, S_TP_ABSORB_GOT,
    S_TP_HINT, S_TP_HOLDER, S_TP_PROBE_X, S_TP_PROBE_X_GOT, S_TP_PROBE_Y_GOT, S_TP_PROBE_BACK,
    S_TP_FLIP, S_TP_FLIP2, S_TP_TRACE, S_TP_TRACE_WAIT, S_TP_BASE, S_TP_BASE_GOT, S_TP_BASE_READY,
    S_TP_RELEASE,
    S_OP_START, S_OP_GOT, S_OP_SHRINK, S_OP_RESTORE, S_OP_BASE_GOT, S_OP_PAIR, S_OP_FIRST,
    S_OP_SECOND, S_OP_AFTER, S_OP_READY,

    // committing the slide
    S_CM_START, S_CM_WAIT_PUSH, S_CM_WORD, S_CM_WORD1, S_CM_WORD2, S_CM_WAIT, S_CM_OFFER, S_CM_DONE
  } state_t;

  // Field helpers
  function automatic logic is_blossom_top(input logic [2:0] top);
    return top == 3'b100;
  endfunction

  function automatic logic [8:0] tree_or_self(input logic [8:0] tree, input logic [8:0] self);
    return (tree == TREE_SELF) ? self : tree;
  endfunction

  function automatic logic [11:0] dual_value(input logic [1:0] label, input logic [11:0] anchor,
                                             input logic [11:0] growth_now);
    logic [11:0] value;
    value = anchor;
    if (label == LABEL_PLUS) begin
      value = anchor + growth_now;
    end
    if (label == LABEL_MINUS) begin
      value = anchor - growth_now;
    end
    return value;
  endfunction

  function automatic logic [ADDR_W-1:0] addr_of(input logic [OWNER_W-1:0] vertex);
    return {vertex[8:6], 2'b00, vertex[5:0]};
  endfunction

  function automatic node_t node_of_entry(input logic [NODE_W-1:0] ident, input logic [63:2] entry);
    node_t node;
    node.ident = ident;
    node.label = entry[63:62];
    node.mate = entry[61:52];
    node.pos = entry[51:42];
    node.tree = entry[41:33];
    node.anchor = entry[32:21];
    node.first = entry[20:11];
    node.hint = entry[10:2];
    node.next = NEXT_UNLISTED;
    return node;
  endfunction

  function automatic node_t node_of_words(input logic [NODE_W-1:0] ident, input logic [31:1] word0,
                                          input logic [31:22] next, input logic [20:12] hint);
    node_t node;
    node.ident = ident;
    node.mate = word0[31:22];
    node.pos = word0[21:12];
    node.label = word0[11:10];
    node.tree = word0[9:1];
    node.next = next;
    node.hint = hint;
    node.anchor = '0;
    node.first = NODE_NONE;
    return node;
  endfunction

  function automatic logic [VERTEX_W:0] lowest_vertex(input logic [NUM_VERTICES-1:0] mask);
    logic [VERTEX_W:0] found;
    found = {1'b1, {VERTEX_W{1'b0}}};
    for (int index = NUM_VERTICES - 1; index >= 0; index--) begin
      if (mask[index]) begin
        found = (VERTEX_W + 1)'(index);
      end
    end
    return found;
  endfunction

  // State and return stack
  state_t state;
  state_t stack [4];
  logic [1:0] depth;

  // Registers of the current routine
  node_t fetch;
  node_t wnode;
  node_t slot_a;
  node_t slot_b;
  node_t slot_x;
  node_t slot_m;
  node_t slot_p;
  node_t previous;
  logic [1:0] new_label;
  logic [NODE_W-1:0] read_id;
  logic [31:1] word0;
  logic [NODE_W-1:0] inner_blossom;
  logic [NODE_W-1:0] inner_sibling;
  logic [NODE_W-1:0] child_blossom;
  logic [NODE_W-1:0] link_x;
  logic [NODE_W-1:0] link_y;
  logic [OWNER_W-1:0] owner_vertex;
  logic [NODE_W-1:0] release_id;
  logic [GROWN_W-1:0] grow_value;
  logic [3:0] timer;
  logic [3:0] settle;

  // Last reduction record
  logic [GROWN_W-1:0] rec_step;
  logic [1:0] rec_kind;
  logic rec_absorb;
  logic [NODE_W-1:0] rec_node_a;
  logic [NODE_W-1:0] rec_node_b;
  logic [OWNER_W-1:0] rec_vert_a;
  logic [OWNER_W-1:0] rec_vert_b;
  logic [ADDR_W-1:0] rec_edge;
  logic [OWNER_W-1:0] rec_owner;
  logic [NODE_W-1:0] rec_holder;

  // Decoding state
  logic [11:0] growth;
  logic [NODE_W-1:0] list_head;
  logic candidate_valid;
  logic [6:0] candidate_index;
  logic [11:0] candidate_anchor;
  logic rescan;
  logic overflow;
  logic [11:0] candidate_dual;
  logic [11:0] step_limit;
  logic settled;
  logic offer_pending;
  logic [6:0] offer_index;
  logic [11:0] offer_dual;
  logic [11:0] offer_anchor;
  logic [1:0] scan_label;
  logic [11:0] scan_anchor;

  // Routine variables
  logic [8:0] tree_one;
  logic [8:0] tree_two;
  logic tree_two_valid;
  logic [NODE_W-1:0] partner;
  logic [NODE_W-1:0] up;
  logic [1:0] b_kind;
  state_t flip_return;
  logic [NODE_W-1:0] cursor;
  logic [NODE_W-1:0] following;
  logic previous_valid;
  logic [DEPTH_W-1:0] depth_a;
  logic [DEPTH_W-1:0] depth_b;
  logic depth_side;
  logic lockstep;
  logic [NODE_W-1:0] blossom_id;
  logic [NODE_W-1:0] sibling_b;
  logic [NODE_W-1:0] entry_id;
  logic [NODE_W-1:0] base_id;
  logic link_side;
  logic parity;
  logic [NODE_W-1:0] path_start;
  logic [NODE_W-1:0] path_end;
  logic [NODE_W-1:0] path_after;
  logic path_index;
  logic [NODE_W-1:0] restore_id;
  logic [NODE_W-1:0] restore_first;
  logic [NODE_W-1:0] restore_child;
  logic [NODE_W-1:0] restore_child_pos;
  logic [NODE_W-1:0] restore_blossom;
  logic [NODE_W-1:0] restore_start;
  state_t restore_return;
  logic scan_start;
  logic scan_next;
  logic scan_has_best;
  logic [11:0] scan_best;
  logic match_blossom;

  // Tracing variables
  logic [NUM_TILES-1:0][NUM_VERTICES-1:0] defects;
  logic [NUM_VERTICES-1:0] defect_left;
  logic [TILE_ID_W-1:0] defect_tile;
  logic [TILE_ID_W-1:0] scan_tile;
  logic [VERTEX_W-1:0] scan_vertex;
  logic [8:0][TILE_ID_W+VERTEX_W:0] scan_pipe;
  logic speed_pass;
  logic pair_boundary;
  logic release_after;
  logic [1:0] hint_index;
  logic [NODE_W-1:0] holder;
  logic [ADDR_W-1:0] path_edge_one;
  logic [ADDR_W-1:0] path_edge_two;
  logic path_two;
  logic [OWNER_W-1:0] end_x;
  logic [OWNER_W-1:0] end_y;
  logic probe_one_valid;
  logic [OWNER_W-1:0] probe_one;
  logic trace_side;
  logic [11:0] remaining;
  logic [8:0] open_base;
  node_t base_child;
  logic [NODE_W-1:0] pair_next;

  // Window
  logic [TILE_ID_W-1:0] oldest;
  logic [3:0] count;
  logic last_seen;
  logic [NUM_TILES-1:0][TAG_W-1:0] tags;
  logic [NUM_TILES-1:0] lasts;
  logic [NUM_TILES-1:0][5:0] round_counts;
  logic [3:0] position;
  logic [3:0] commit_count;
  logic [80:0] flips;

  // Blossom table
  logic table_access;
  logic table_write;
  logic [6:0] table_index;
  logic [63:0] table_entry;
  logic [63:0] table_read;
  logic table_clear;
  logic table_allocate;
  logic table_release;
  logic [6:0] table_release_index;
  logic free_valid;
  logic [6:0] free_index;
  logic scan_valid;
  logic [6:0] scan_index;
  logic ready_set;
  logic [6:0] ready_set_index;
  logic ready_clear;
  logic [6:0] ready_clear_index;
  logic ready_valid;
  logic [6:0] ready_index;

  qdec_blossom_table #(
    .LIMIT(BLOSSOM_LIMIT)
  ) u_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .access_valid      (table_access),
    .access_write      (table_write),
    .access_index      (table_index),
    .write_entry       (table_entry),
    .read_entry        (table_read),
    .clear             (table_clear),
    .allocate          (table_allocate),
    .release_valid     (table_release),
    .release_index     (table_release_index),
    .free_valid        (free_valid),
    .free_index        (free_index),
    .scan_start        (scan_start),
    .scan_next         (scan_next),
    .scan_valid        (scan_valid),
    .scan_index        (scan_index),
    .ready_set         (ready_set),
    .ready_set_index   (ready_set_index),
    .ready_clear       (ready_clear),
    .ready_clear_index (ready_clear_index),
    .ready_valid       (ready_valid),
    .ready_index       (ready_index)
  );

  // Derived values of the decision
  logic apply_due;
  logic [VERTEX_W:0] defect_found;
  logic [NODE_W-1:0] defect_id;
  logic [OWNER_W-1:0] record_end_x;
  logic [OWNER_W-1:0] record_end_y;
  node_t relabelled;
  logic [11:0] relabel_dual;
  logic relabel_offer;

  // The two low bits of an entry are spare
  logic unused_entry;
  assign unused_entry = ^table_read[1:0];

  // Start a table scan as its state is entered, and take each entry as it is used
  assign scan_start = (state == S_DS_NEXT && cursor == NEXT_END) || state == S_SC_START
                      || ((state == S_TR_SPEED || state == S_TR_MATCH) && defect_found[VERTEX_W]
                          && defect_tile == TILE_ID_W'(NUM_TILES - 1));
  assign scan_next = scan_valid
                     && (state == S_DS_SCAN || state == S_SC_NEXT || state == S_TR_SPEED_BLOSSOM
                         || state == S_TR_MATCH_BLOSSOM);

  assign apply_due = apply_req && !apply_ack;
  assign step_limit = (candidate_valid && candidate_dual < rec_step) ? candidate_dual : rec_step;
  assign defect_found = lowest_vertex(defect_left);
  assign defect_id = {1'b0, defect_tile, defect_found[VERTEX_W-1:0]};
  assign record_end_x = (rec_node_a == link_x) ? rec_vert_a : rec_vert_b;
  assign record_end_y = (rec_node_a == link_x) ? rec_vert_b : rec_vert_a;
  assign round_ready = (state == S_IDLE) && !apply_due && (count < 4'd8) && !last_seen;

  // Relabel a blossom, keeping its dual. The new anchor is the old one
  // moved by (s_old - s_new) G, with s of +1 for plus and -1 for minus, so it
  // takes one adder beside the dual's own.
  logic signed [2:0] sign_old;
  logic signed [2:0] sign_new;
  logic signed [2:0] shift;
  logic [11:0] anchor_shift;

  assign sign_old = (wnode.label == LABEL_PLUS) ? 3'sd1 : (wnode.label == LABEL_MINUS) ? -3'sd1 : 3'sd0;
  assign sign_new = (new_label == LABEL_PLUS) ? 3'sd1 : (new_label == LABEL_MINUS) ? -3'sd1 : 3'sd0;
  assign shift = sign_old - sign_new;

  always_comb begin
    case (shift)
      3'sd2: anchor_shift = {growth[10:0], 1'b0};
      3'sd1: anchor_shift = growth;
      -3'sd1: anchor_shift = 12'd0 - growth;
      -3'sd2: anchor_shift = 12'd0 - {growth[10:0], 1'b0};
      default: anchor_shift = 12'd0;
    endcase
  end

  always_comb begin
    relabelled = wnode;
    relabel_dual = dual_value(wnode.label, wnode.anchor, growth);
    relabel_offer = 1'b0;
    relabelled.label = new_label;
    if (is_blossom_top(wnode.ident[9:7])) begin
      relabelled.anchor = wnode.anchor + anchor_shift;
      relabel_offer = (new_label == LABEL_MINUS);
    end
  end

  always_ff @(posedge clk) begin
    // Pulses last one cycle
    cmd_valid <= 1'b0;
    table_access <= 1'b0;
    table_write <= 1'b0;
    table_clear <= 1'b0;
    table_allocate <= 1'b0;
    table_release <= 1'b0;
    ready_set <= 1'b0;
    ready_clear <= 1'b0;

    // Offer a new minus blossom as expiry candidate, one cycle after its relabel
    candidate_dual <= candidate_anchor - growth;
    offer_pending <= 1'b0;
    if (offer_pending && !rescan) begin
      if (!candidate_valid || offer_dual < candidate_dual
          || (offer_dual == candidate_dual && offer_index < candidate_index)) begin
        candidate_valid <= 1'b1;
        candidate_index <= offer_index;
        candidate_anchor <= offer_anchor;
      end
    end

    // Count down the pointer settle time
    if (settle != 4'd0) begin
      settle <= settle - 4'd1;
    end

    // Drop the acknowledge once the request has gone
    if (!apply_req) begin
      apply_ack <= 1'b0;
    end

    // Shift the vertex scan pipeline
    scan_pipe[0] <= '0;
    for (int stage = 1; stage < 9; stage++) begin
      scan_pipe[stage] <= scan_pipe[stage-1];
    end
    if (scan_pipe[8][TILE_ID_W+VERTEX_W]) begin
      defects[scan_pipe[8][TILE_ID_W+VERTEX_W-1:VERTEX_W]][scan_pipe[8][INDEX_W-1:0]] <= red_data[14];
    end

    if (!rst_n) begin
      state <= S_IDLE;
      depth <= '0;
      cmd_op <= OP_NOP;
      cmd_node <= '0;
      cmd_arg <= '0;
      cmd_value <= '0;
      cmd_addr <= '0;
      cmd_load <= '0;
      commit_valid <= 1'b0;
      commit_word <= '0;
      apply_ack <= 1'b0;
      settle <= '0;
      oldest <= '0;
      count <= '0;
      last_seen <= 1'b0;
      overflow <= 1'b0;
      candidate_valid <= 1'b0;
      rescan <= 1'b0;
      offer_pending <= 1'b0;
      scan_pipe <= '0;
      defects <= '0;
    end else begin
      case (state)

        // Window

        S_IDLE: begin
          if (apply_due) begin
            cmd_valid <= 1'b1;
            cmd_op <= OP_MISC;
            cmd_value <= {8'd0, MISC_APPLY_WEIGHTS};
            apply_ack <= 1'b1;
          end else if (round_valid && round_ready) begin
            cmd_valid <= 1'b1;
            cmd_op <= OP_LOAD;
            cmd_addr <= {oldest + count[2:0], 8'd0};
            cmd_load <= round_defects;
            tags[count[2:0]] <= round_tag;
            lasts[count[2:0]] <= round_last;
            round_counts[count[2:0]] <= round_count;
            count <= count + 4'd1;
            if (round_last) begin
              last_seen <= 1'b1;
            end
            if (round_last || count == 4'd7) begin
              state <= S_START;
            end
          end
        end

        S_START: begin
          position <= count;
          if (apply_due) begin
            cmd_valid <= 1'b1;
            cmd_op <= OP_MISC;
            cmd_value <= {8'd0, MISC_APPLY_WEIGHTS};
            apply_ack <= 1'b1;
          end
          state <= S_EMPTY;
        end

        S_EMPTY: begin
          if (position == 4'd8) begin
            position <= '0;
            state <= S_CONFIG;
          end else begin
            cmd_valid <= 1'b1;
            cmd_op <= OP_LOAD;
            cmd_addr <= {oldest + position[2:0], 8'd0};
            cmd_load <= '0;
            position <= position + 4'd1;
          end
        end

        S_CONFIG: begin
          if (position == 4'd8) begin
            state <= S_CLEAR;
          end else begin
            cmd_valid <= 1'b1;
            cmd_op <= OP_CONFIG;
            cmd_addr <= {oldest + position[2:0], 8'd0};
            if (last_seen && position >= count - 4'd1) begin
              cmd_value <= {10'd0, FWD_MASKED};
            end else if (position == 4'd7) begin
              cmd_value <= {10'd0, FWD_OPEN};
            end else begin
              cmd_value <= {10'd0, FWD_LINKED};
            end
            position <= position + 4'd1;
          end
        end

        S_CLEAR: begin
          cmd_valid <= 1'b1;
          cmd_op <= OP_CLEAR;
          cmd_node <= NODE_NONE;
          cmd_arg <= NODE_NONE;
          cmd_value <= 12'hfff;
          settle <= 4'(POINTER_SETTLE_CYCLES - 1);
          growth <= '0;
          list_head <= NEXT_END;
          candidate_valid <= 1'b0;
          rescan <= 1'b0;
          overflow <= 1'b0;
          table_clear <= 1'b1;
          grow_value <= '0;
          settled <= 1'b1;
          stack[0] <= S_DECIDE;
          depth <= 2'd1;
          state <= S_GROW;
        end

        // Decide on the record of the last grow

        S_DECIDE: begin
          if (rec_absorb || !settled) begin
            settled <= 1'b1;
            grow_value <= '0;
            stack[0] <= S_DECIDE;
            depth <= 2'd1;
            state <= S_GROW;
          end else if (rec_kind == KIND_CONFLICT) begin
            state <= S_CF_START;
          end else if (rec_kind == KIND_ZERO) begin
            if (is_blossom_top(rec_node_a[9:7])) begin
              blossom_id <= rec_node_a;
              state <= S_EX_START;
            end else begin
              state <= S_ZR_START;
            end
          end else if (candidate_valid && candidate_dual == 12'd0) begin
            blossom_id <= {3'b100, candidate_index};
            state <= S_EX_START;
          end else if (step_limit == STEP_INFINITE) begin
            state <= S_TR_START;
          end else begin
            growth <= (candidate_valid && candidate_dual < rec_step) ? growth + candidate_dual : growth + rec_step;
            grow_value <= step_limit;
            settled <= 1'b0;
            stack[0] <= S_DECIDE;
            depth <= 2'd1;
            state <= S_GROW;
          end
        end

        S_AFTER: begin
          depth <= '0;
          if (overflow) begin
            state <= S_CM_START;
          end else if (rescan) begin
            rescan <= 1'b0;
            state <= S_SC_START;
          end else begin
            state <= S_AFTER_GROW;
          end
        end

        S_AFTER_GROW: begin
          grow_value <= '0;
          settled <= 1'b0;
          stack[0] <= S_DECIDE;
          depth <= 2'd1;
          state <= S_GROW;
        end

        // Read a node record into fetch

        S_READ: begin
          if (is_blossom_top(read_id[9:7])) begin
            table_access <= 1'b1;
            table_index <= read_id[6:0];
            state <= S_READ_TABLE;
          end else begin
            cmd_valid <= 1'b1;
            cmd_op <= OP_READ_RECORD;
            cmd_addr <= addr_of(read_id[8:0]);
            cmd_value <= 12'd0;
            timer <= 4'd10;
            state <= S_READ_WORD1;
          end
        end

        S_READ_WORD1: begin
          cmd_valid <= 1'b1;
          cmd_op <= OP_READ_RECORD;
          cmd_value <= 12'd1;
          timer <= timer - 4'd1;
          state <= S_READ_WAIT;
        end

        S_READ_WAIT: begin
          timer <= timer - 4'd1;
          if (timer == 4'd2) begin
            word0 <= red_data[31:1];
          end
          if (timer == 4'd1) begin
            fetch <= node_of_words(read_id, word0, red_data[31:22], red_data[20:12]);
            depth <= depth - 2'd1;
            state <= stack[depth-2'd1];
          end
        end

        S_READ_TABLE: begin
          state <= S_READ_ENTRY;
        end

        S_READ_ENTRY: begin
          fetch <= node_of_entry(read_id, table_read[63:2]);
          depth <= depth - 2'd1;
          state <= stack[depth-2'd1];
        end

        // Write wnode, after an optional relabel

        S_RELABEL: begin
          wnode <= relabelled;
          if (is_blossom_top(wnode.ident[9:7]) && wnode.label == LABEL_MINUS && candidate_valid
              && candidate_index == wnode.ident[6:0]) begin
            rescan <= 1'b1;
          end
          offer_pending <= relabel_offer;
          offer_index <= wnode.ident[6:0];
          offer_dual <= relabel_dual;
          offer_anchor <= relabelled.anchor;
          state <= S_WRITE;
        end

        S_WRITE: begin
          if (is_blossom_top(wnode.ident[9:7])) begin
            table_access <= 1'b1;
            table_write <= 1'b1;
            table_index <= wnode.ident[6:0];
            table_entry <= {wnode.label, wnode.mate, wnode.pos, wnode.tree, wnode.anchor, wnode.first,
                            wnode.hint, 2'b00};
            depth <= depth - 2'd1;
            state <= stack[depth-2'd1];
          end else begin
            cmd_valid <= 1'b1;
            cmd_op <= OP_WRITE_RECORD0;
            cmd_addr <= addr_of(wnode.ident[8:0]);
            cmd_node <= wnode.mate;
            cmd_arg <= wnode.pos;
            cmd_value <= {wnode.label, wnode.tree, 1'b0};
            state <= S_WRITE_WORD1;
          end
        end

        S_WRITE_WORD1: begin
          cmd_valid <= 1'b1;
          cmd_op <= OP_WRITE_RECORD1;
          cmd_node <= wnode.next;
          cmd_arg <= {1'b0, wnode.hint};
          cmd_value <= 12'd0;
          depth <= depth - 2'd1;
          state <= stack[depth-2'd1];
        end

        // Follow inner labels to the outermost node

        S_OUTERMOST: begin
          stack[depth] <= S_OUTERMOST_CHECK;
          depth <= depth + 2'd1;
          state <= S_READ;
        end

        S_OUTERMOST_CHECK: begin
          if (fetch.label == LABEL_INNER) begin
            read_id <= fetch.mate;
            stack[depth] <= S_OUTERMOST_CHECK;
            depth <= depth + 2'd1;
            state <= S_READ;
          end else begin
            depth <= depth - 2'd1;
            state <= stack[depth-2'd1];
          end
        end

        // Walk up from a defect to the child of child_blossom that holds it

        S_CHILD_OF: begin
          stack[depth] <= S_CHILD_CHECK;
          depth <= depth + 2'd1;
          state <= S_READ;
        end

        S_CHILD_CHECK: begin
          if (fetch.mate != child_blossom) begin
            read_id <= fetch.mate;
            stack[depth] <= S_CHILD_CHECK;
            depth <= depth + 2'd1;
            state <= S_READ;
          end else begin
            depth <= depth - 2'd1;
            state <= stack[depth-2'd1];
          end
        end

        // Commands whose record is used

        S_GROW: begin
          if (settle == 4'd0) begin
            cmd_valid <= 1'b1;
            cmd_op <= OP_GROW;
            cmd_value <= grow_value;
            timer <= 4'd9;
            state <= S_REC_WAIT;
          end
        end

        S_LINK: begin
          if (settle == 4'd0) begin
            cmd_valid <= 1'b1;
            cmd_op <= OP_FIND_LINK;
            cmd_node <= link_x;
            cmd_arg <= link_y;
            timer <= 4'd9;
            state <= S_REC_WAIT;
          end
        end

        S_OWNER: begin
          cmd_valid <= 1'b1;
          cmd_op <= OP_READ_VERTEX;
          cmd_addr <= addr_of(owner_vertex);
          cmd_value <= 12'd1;
          timer <= 4'd9;
          state <= S_REC_WAIT;
        end

        S_REC_WAIT: begin
          timer <= timer - 4'd1;
          if (timer == 4'd1) begin
            rec_step <= red_step;
            rec_kind <= red_kind;
            rec_absorb <= red_absorb;
            rec_node_a <= red_node_a;
            rec_node_b <= red_node_b;
            rec_vert_a <= red_vert_a;
            rec_vert_b <= red_vert_b;
            rec_edge <= red_edge;
            rec_owner <= red_data[24:16];
            rec_holder <= red_data[9:0];
            depth <= depth - 2'd1;
            state <= stack[depth-2'd1];
          end
        end

        // Make wnode an inner child of inner_blossom

        S_INNER: begin
          // Stop a growing child before it is renamed, because a neighbour
          // tile compares it under its old node until the shadows settle.
          if (wnode.label == LABEL_PLUS) begin
            cmd_valid <= 1'b1;
            cmd_op <= OP_SET_SPEED;
            cmd_node <= wnode.ident;
            cmd_value <= {10'd0, SPEED_STAY};
          end
          if (is_blossom_top(wnode.ident[9:7])) begin
            if (wnode.label == LABEL_MINUS && candidate_valid && candidate_index == wnode.ident[6:0]) begin
              rescan <= 1'b1;
            end
            wnode.anchor <= dual_value(wnode.label, wnode.anchor, growth);
          end
          wnode.label <= LABEL_INNER;
          wnode.mate <= inner_blossom;
          wnode.pos <= inner_sibling;
          stack[depth] <= S_INNER_NODE;
          depth <= depth + 2'd1;
          state <= S_WRITE;
        end

        S_INNER_NODE: begin
          cmd_valid <= 1'b1;
          cmd_op <= OP_SET_NODE;
          cmd_node <= wnode.ident;
          cmd_arg <= inner_blossom;
          settle <= 4'(POINTER_SETTLE_CYCLES - 1);
          depth <= depth - 2'd1;
          state <= stack[depth-2'd1];
        end

        // Free the vertices at grown 0 of release_id

        S_RELEASE: begin
          cmd_valid <= 1'b1;
          cmd_op <= OP_SET_SPEED;
          cmd_node <= release_id;
          cmd_value <= {10'd0, SPEED_SHRINK};
          grow_value <= '0;
          stack[depth] <= S_RELEASE_STAY;
          depth <= depth + 2'd1;
          state <= S_GROW;
        end

        S_RELEASE_STAY: begin
          cmd_valid <= 1'b1;
          cmd_op <= OP_SET_SPEED;
          cmd_node <= release_id;
          cmd_value <= {10'd0, SPEED_STAY};
          depth <= depth - 2'd1;
          state <= stack[depth-2'd1];
        end

        // Conflict

        S_CF_START: begin
          read_id <= rec_node_a;
          stack[0] <= S_CF_GOT_A;
          depth <= 2'd1;
          state <= S_READ;
        end

        S_CF_GOT_A: begin
          slot_a <= fetch;
          if (fetch.label != LABEL_PLUS) begin
            overflow <= 1'b1;
            state <= S_AFTER;
          end else if (rec_node_b == NODE_BOUNDARY) begin
            b_kind <= 2'd0;
            state <= S_AU_START;
          end else begin
            read_id <= rec_node_b;
            stack[0] <= S_CF_GOT_B;
            depth <= 2'd1;
            state <= S_READ;
          end
        end

        S_CF_GOT_B: begin
          slot_b <= fetch;
          if (fetch.label == LABEL_PLUS) begin
            if (tree_or_self(slot_a.tree, slot_a.ident[8:0]) == tree_or_self(fetch.tree, fetch.ident[8:0])) begin
              state <= S_BL_START;
            end else begin
              b_kind <= 2'd1;
              state <= S_AU_START;
            end
          end else if (fetch.label == LABEL_NONE) begin
            if (fetch.mate == NODE_BOUNDARY) begin
              b_kind <= 2'd2;
              state <= S_AU_START;
            end else begin
              read_id <= fetch.mate;
              stack[0] <= S_GT_GOT_N;
              depth <= 2'd1;
              state <= S_OUTERMOST;
            end
          end else begin
            overflow <= 1'b1;
            state <= S_AFTER;
          end
        end

        // Tree growth: B becomes minus and its mate N plus

        S_GT_GOT_N: begin
          slot_p <= fetch;
          wnode <= slot_b;
          wnode.pos <= slot_a.ident;
          wnode.tree <= tree_or_self(slot_a.tree, slot_a.ident[8:0]);
          wnode.mate <= fetch.ident;
          if (!slot_b.ident[9] && slot_b.next == NEXT_UNLISTED) begin
            wnode.next <= list_head;
            list_head <= slot_b.ident;
          end
          new_label <= LABEL_MINUS;
          stack[0] <= S_GT_WRITE_N;
          depth <= 2'd1;
          state <= S_RELABEL;
        end

        S_GT_WRITE_N: begin
          wnode <= slot_p;
          wnode.tree <= tree_or_self(slot_a.tree, slot_a.ident[8:0]);
          wnode.mate <= slot_b.ident;
          if (!slot_p.ident[9] && slot_p.next == NEXT_UNLISTED) begin
            wnode.next <= list_head;
            list_head <= slot_p.ident;
          end
          new_label <= LABEL_PLUS;
          stack[0] <= S_GT_SPEED_M;
          depth <= 2'd1;
          state <= S_RELABEL;
        end

        S_GT_SPEED_M: begin
          cmd_valid <= 1'b1;
          cmd_op <= OP_SET_SPEED;
          cmd_node <= slot_b.ident;
          cmd_value <= {10'd0, SPEED_SHRINK};
          state <= S_GT_SPEED_N;
        end

        S_GT_SPEED_N: begin
          if (settle == 4'd0) begin
            cmd_valid <= 1'b1;
            cmd_op <= OP_SET_SPEED;
            cmd_node <= slot_p.ident;
            cmd_value <= {10'd0, SPEED_GROW};
            state <= S_AFTER;
          end
        end

        // Augmentation: flip the path of A, then of B

        S_AU_START: begin
          tree_one <= tree_or_self(slot_a.tree, slot_a.ident[8:0]);
          tree_two <= tree_or_self(slot_b.tree, slot_b.ident[8:0]);
          tree_two_valid <= (b_kind == 2'd1);
          slot_x <= slot_a;
          partner <= (b_kind == 2'd0) ? NODE_BOUNDARY : slot_b.ident;
          flip_return <= S_AU_SECOND;
          state <= S_FP_TOP;
        end

        S_FP_TOP: begin
          up <= slot_x.mate;
          wnode <= slot_x;
          wnode.mate <= partner;
          new_label <= LABEL_NONE;
          stack[0] <= S_FP_SPEED;
          depth <= 2'd1;
          state <= S_RELABEL;
        end

        S_FP_SPEED: begin
          cmd_valid <= 1'b1;
          cmd_op <= OP_SET_SPEED;
          cmd_node <= slot_x.ident;
          cmd_value <= {10'd0, SPEED_STAY};
          if (up == NODE_NONE) begin
            state <= flip_return;
          end else begin
            read_id <= up;
            stack[0] <= S_FP_GOT_M;
            depth <= 2'd1;
            state <= S_OUTERMOST;
          end
        end

        S_FP_GOT_M: begin
          slot_m <= fetch;
          read_id <= fetch.pos;
          stack[0] <= S_FP_GOT_P;
          depth <= 2'd1;
          state <= S_OUTERMOST;
        end

        S_FP_GOT_P: begin
          slot_p <= fetch;
          wnode <= slot_m;
          wnode.mate <= fetch.ident;
          new_label <= LABEL_NONE;
          stack[0] <= S_FP_SPEED_M;
          depth <= 2'd1;
          state <= S_RELABEL;
        end

        S_FP_SPEED_M: begin
          cmd_valid <= 1'b1;
          cmd_op <= OP_SET_SPEED;
          cmd_node <= slot_m.ident;
          cmd_value <= {10'd0, SPEED_STAY};
          partner <= slot_m.ident;
          slot_x <= slot_p;
          state <= S_FP_TOP;
        end

        S_AU_SECOND: begin
          if (b_kind == 2'd1) begin
            slot_x <= slot_b;
            partner <= slot_a.ident;
            b_kind <= 2'd0;
            flip_return <= S_DS_START;
            state <= S_FP_TOP;
          end else if (b_kind == 2'd2) begin
            wnode <= slot_b;
            wnode.mate <= slot_a.ident;
            stack[0] <= S_DS_START;
            depth <= 2'd1;
            state <= S_WRITE;
          end else begin
            state <= S_DS_START;
          end
        end

        // Dissolve the trees tree_one and tree_two

        S_DS_START: begin
          depth <= '0;
          cursor <= list_head;
          previous_valid <= 1'b0;
          state <= S_DS_NEXT;
        end

        S_DS_NEXT: begin
          if (cursor == NEXT_END) begin
            state <= S_DS_SCAN;
          end else begin
            read_id <= cursor;
            stack[0] <= S_DS_GOT;
            depth <= 2'd1;
            state <= S_READ;
          end
        end

        S_DS_GOT: begin
          following <= fetch.next;
          if ((fetch.label == LABEL_PLUS || fetch.label == LABEL_MINUS) && tree_or_self(fetch.tree, fetch.ident[8:0]) != tree_one
              && !(tree_two_valid && tree_or_self(fetch.tree, fetch.ident[8:0]) == tree_two)) begin
            previous <= fetch;
            previous_valid <= 1'b1;
            cursor <= fetch.next;
            state <= S_DS_NEXT;
          end else begin
            wnode <= fetch;
            wnode.next <= NEXT_UNLISTED;
            if (fetch.label == LABEL_PLUS || fetch.label == LABEL_MINUS) begin
              cmd_valid <= 1'b1;
              cmd_op <= OP_SET_SPEED;
              cmd_node <= fetch.ident;
              cmd_value <= {10'd0, SPEED_STAY};
              new_label <= LABEL_NONE;
            end else begin
              new_label <= fetch.label;
            end
            state <= S_DS_WRITE;
          end
        end

        S_DS_WRITE: begin
          stack[0] <= S_DS_LINK;
          depth <= 2'd1;
          state <= S_RELABEL;
        end

        S_DS_LINK: begin
          if (!previous_valid) begin
            list_head <= following;
            cursor <= following;
            state <= S_DS_NEXT;
          end else begin
            previous.next <= following;
            wnode <= previous;
            wnode.next <= following;
            stack[0] <= S_DS_ADVANCE;
            depth <= 2'd1;
            state <= S_WRITE;
          end
        end

        S_DS_ADVANCE: begin
          cursor <= following;
          state <= S_DS_NEXT;
        end

        S_DS_SCAN: begin
          if (!scan_valid) begin
            state <= S_AFTER;
          end else begin
            read_id <= {3'b100, scan_index};
            stack[0] <= S_DS_SCAN_GOT;
            depth <= 2'd1;
            state <= S_READ;
          end
        end

        S_DS_SCAN_GOT: begin
          if ((fetch.label == LABEL_PLUS || fetch.label == LABEL_MINUS)
              && (fetch.tree == tree_one || (tree_two_valid && fetch.tree == tree_two))) begin
            wnode <= fetch;
            new_label <= LABEL_NONE;
            stack[0] <= S_DS_SCAN_SPEED;
            depth <= 2'd1;
            state <= S_RELABEL;
          end else begin
            state <= S_DS_SCAN;
          end
        end

        S_DS_SCAN_SPEED: begin
          cmd_valid <= 1'b1;
          cmd_op <= OP_SET_SPEED;
          cmd_node <= wnode.ident;
          cmd_value <= {10'd0, SPEED_STAY};
          state <= S_DS_SCAN;
        end

        // Blossom formation: count the depth of A, then of B

        S_BL_START: begin
          tree_one <= tree_or_self(slot_a.tree, slot_a.ident[8:0]);
          slot_x <= slot_a;
          depth_a <= '0;
          depth_side <= 1'b0;
          state <= S_BL_DEPTH;
        end

        S_BL_DEPTH: begin
          if ((slot_x.label == LABEL_PLUS ? slot_x.mate : slot_x.pos) == NODE_NONE) begin
            if (!depth_side) begin
              slot_x <= slot_b;
              depth_b <= '0;
              depth_side <= 1'b1;
            end else begin
              state <= S_BL_ALLOC;
            end
          end else begin
            read_id <= (slot_x.label == LABEL_PLUS) ? slot_x.mate : slot_x.pos;
            stack[0] <= S_BL_DEPTH_GOT;
            depth <= 2'd1;
            state <= S_OUTERMOST;
          end
        end

        S_BL_DEPTH_GOT: begin
          slot_x <= fetch;
          if (!depth_side) begin
            depth_a <= depth_a + 1'b1;
          end else begin
            depth_b <= depth_b + 1'b1;
          end
          state <= S_BL_DEPTH;
        end

        S_BL_ALLOC: begin
          if (!free_valid) begin
            overflow <= 1'b1;
            state <= S_AFTER;
          end else begin
            table_allocate <= 1'b1;
            blossom_id <= {3'b100, free_index};
            sibling_b <= slot_a.ident;
            lockstep <= 1'b0;
            state <= S_BL_WALK;
          end
        end

        S_BL_WALK: begin
          if (depth_a > depth_b || (depth_a == depth_b && slot_a.ident != slot_b.ident)) begin
            lockstep <= (depth_a == depth_b);
            read_id <= (slot_a.label == LABEL_PLUS) ? slot_a.mate : slot_a.pos;
            stack[0] <= S_BL_A_GOT;
            depth <= 2'd1;
            state <= S_OUTERMOST;
          end else if (depth_b > depth_a) begin
            lockstep <= 1'b0;
            read_id <= (slot_b.label == LABEL_PLUS) ? slot_b.mate : slot_b.pos;
            stack[0] <= S_BL_B_GOT;
            depth <= 2'd1;
            state <= S_OUTERMOST;
          end else begin
            state <= S_BL_TOP;
          end
        end

        S_BL_A_GOT: begin
          slot_p <= fetch;
          wnode <= slot_a;
          inner_blossom <= blossom_id;
          inner_sibling <= fetch.ident;
          stack[0] <= S_BL_A_DONE;
          depth <= 2'd1;
          state <= S_INNER;
        end

        S_BL_A_DONE: begin
          slot_a <= slot_p;
          depth_a <= depth_a - 1'b1;
          if (lockstep) begin
            read_id <= (slot_b.label == LABEL_PLUS) ? slot_b.mate : slot_b.pos;
            stack[0] <= S_BL_B_GOT;
            depth <= 2'd1;
            state <= S_OUTERMOST;
          end else begin
            state <= S_BL_WALK;
          end
        end

        S_BL_B_GOT: begin
          slot_p <= fetch;
          wnode <= slot_b;
          inner_blossom <= blossom_id;
          inner_sibling <= sibling_b;
          stack[0] <= S_BL_B_DONE;
          depth <= 2'd1;
          state <= S_INNER;
        end

        S_BL_B_DONE: begin
          sibling_b <= slot_b.ident;
          slot_b <= slot_p;
          depth_b <= depth_b - 1'b1;
          state <= S_BL_WALK;
        end

        S_BL_TOP: begin
          slot_m.ident <= blossom_id;
          slot_m.label <= LABEL_PLUS;
          slot_m.mate <= slot_b.mate;
          slot_m.pos <= NODE_NONE;
          slot_m.tree <= tree_one;
          slot_m.next <= NEXT_UNLISTED;
          slot_m.hint <= HINT_NONE;
          slot_m.anchor <= 12'd0 - growth;
          slot_m.first <= slot_b.ident;
          wnode <= slot_b;
          inner_blossom <= blossom_id;
          inner_sibling <= sibling_b;
          stack[0] <= S_BL_ENTRY;
          depth <= 2'd1;
          state <= S_INNER;
        end

        S_BL_ENTRY: begin
          wnode <= slot_m;
          stack[0] <= S_BL_SPEED;
          depth <= 2'd1;
          state <= S_WRITE;
        end

        S_BL_SPEED: begin
          if (settle == 4'd0) begin
            cmd_valid <= 1'b1;
            cmd_op <= OP_SET_SPEED;
            cmd_node <= blossom_id;
            cmd_value <= {10'd0, SPEED_GROW};
            state <= S_AFTER;
          end
        end

        // Zero event on a minus defect D

        S_ZR_START: begin
          read_id <= rec_node_a;
          stack[0] <= S_ZR_GOT_D;
          depth <= 2'd1;
          state <= S_READ;
        end

        S_ZR_GOT_D: begin
          slot_x <= fetch;
          if (fetch.label != LABEL_MINUS) begin
            overflow <= 1'b1;
            state <= S_AFTER;
          end else begin
            read_id <= fetch.pos;
            stack[0] <= S_ZR_GOT_P;
            depth <= 2'd1;
            state <= S_OUTERMOST;
          end
        end

        S_ZR_GOT_P: begin
          slot_p <= fetch;
          read_id <= slot_x.mate;
          stack[0] <= S_ZR_GOT_C;
          depth <= 2'd1;
          state <= S_OUTERMOST;
        end

        S_ZR_GOT_C: begin
          slot_m <= fetch;
          if (!free_valid) begin
            overflow <= 1'b1;
            state <= S_AFTER;
          end else begin
            table_allocate <= 1'b1;
            blossom_id <= {3'b100, free_index};
            tree_one <= tree_or_self(slot_p.tree, slot_p.ident[8:0]);
            wnode <= slot_p;
            wnode.hint <= slot_x.ident[8:0];
            inner_blossom <= {3'b100, free_index};
            inner_sibling <= slot_x.ident;
            stack[0] <= S_ZR_INNER_D;
            depth <= 2'd1;
            state <= S_INNER;
          end
        end

        S_ZR_INNER_D: begin
          wnode <= slot_x;
          inner_sibling <= slot_m.ident;
          stack[0] <= S_ZR_INNER_C;
          depth <= 2'd1;
          state <= S_INNER;
        end

        S_ZR_INNER_C: begin
          wnode <= slot_m;
          wnode.hint <= slot_x.ident[8:0];
          inner_sibling <= slot_p.ident;
          stack[0] <= S_ZR_ENTRY;
          depth <= 2'd1;
          state <= S_INNER;
        end

        S_ZR_ENTRY: begin
          wnode.ident <= blossom_id;
          wnode.label <= LABEL_PLUS;
          wnode.mate <= slot_p.mate;
          wnode.pos <= NODE_NONE;
          wnode.tree <= tree_one;
          wnode.next <= NEXT_UNLISTED;
          wnode.hint <= HINT_NONE;
          wnode.anchor <= 12'd0 - growth;
          wnode.first <= slot_p.ident;
          stack[0] <= S_BL_SPEED;
          depth <= 2'd1;
          state <= S_WRITE;
        end

        // Expansion of blossom_id

        S_EX_START: begin
          read_id <= blossom_id;
          stack[0] <= S_EX_GOT_B;
          depth <= 2'd1;
          state <= S_READ;
        end

        S_EX_GOT_B: begin
          slot_b <= fetch;
          if (fetch.label != LABEL_MINUS || dual_value(fetch.label, fetch.anchor, growth) != 12'd0) begin
            overflow <= 1'b1;
            state <= S_AFTER;
          end else begin
            read_id <= fetch.pos;
            stack[0] <= S_EX_GOT_U;
            depth <= 2'd1;
            state <= S_OUTERMOST;
          end
        end

        S_EX_GOT_U: begin
          slot_p <= fetch;
          read_id <= slot_b.mate;
          stack[0] <= S_EX_GOT_V;
          depth <= 2'd1;
          state <= S_OUTERMOST;
        end

        S_EX_GOT_V: begin
          slot_m <= fetch;
          link_side <= 1'b0;
          state <= S_EX_LINK;
        end

        S_EX_LINK: begin
          link_x <= blossom_id;
          link_y <= link_side ? slot_m.ident : slot_p.ident;
          stack[0] <= S_EX_LINK_GOT;
          depth <= 2'd1;
          state <= S_LINK;
        end

        S_EX_LINK_GOT: begin
          if (rec_kind != KIND_LINK) begin
            overflow <= 1'b1;
            state <= S_AFTER;
          end else begin
            owner_vertex <= record_end_x;
            stack[0] <= S_EX_OWNER_GOT;
            depth <= 2'd1;
            state <= S_OWNER;
          end
        end

        S_EX_OWNER_GOT: begin
          read_id <= {1'b0, rec_owner};
          child_blossom <= blossom_id;
          stack[0] <= S_EX_CHILD_GOT;
          depth <= 2'd1;
          state <= S_CHILD_OF;
        end

        S_EX_CHILD_GOT: begin
          if (!link_side) begin
            entry_id <= fetch.ident;
            link_side <= 1'b1;
            state <= S_EX_LINK;
          end else begin
            base_id <= fetch.ident;
            parity <= 1'b0;
            read_id <= entry_id;
            stack[0] <= S_EX_PARITY;
            depth <= 2'd1;
            state <= S_READ;
          end
        end

        S_EX_PARITY: begin
          if (fetch.ident == base_id) begin
            path_start <= parity ? base_id : entry_id;
            path_end <= parity ? entry_id : base_id;
            restore_blossom <= slot_b.ident;
            restore_start <= slot_b.first;
            restore_return <= S_EX_RESTORE;
            state <= S_RS_START;
          end else begin
            parity <= !parity;
            read_id <= fetch.pos;
            stack[0] <= S_EX_PARITY;
            depth <= 2'd1;
            state <= S_READ;
          end
        end

        S_EX_RESTORE: begin
          previous_valid <= 1'b0;
          path_index <= 1'b0;
          read_id <= path_start;
          stack[0] <= S_EX_PATH_GOT;
          depth <= 2'd1;
          state <= S_READ;
        end

        S_EX_PATH_GOT: begin
          path_after <= fetch.pos;
          wnode <= fetch;
          wnode.tree <= slot_b.tree;
          if (!fetch.ident[9] && fetch.next == NEXT_UNLISTED) begin
            wnode.next <= list_head;
            list_head <= fetch.ident;
          end
          if (!path_index) begin
            new_label <= LABEL_MINUS;
            if (!parity) begin
              wnode.pos <= previous_valid ? previous.ident : slot_p.ident;
              wnode.mate <= (fetch.ident == path_end) ? slot_m.ident : fetch.pos;
            end else begin
              wnode.pos <= (fetch.ident == path_end) ? slot_p.ident : fetch.pos;
              wnode.mate <= previous_valid ? previous.ident : slot_m.ident;
            end
          end else begin
            new_label <= LABEL_PLUS;
            if (!parity) begin
              wnode.mate <= previous.ident;
            end else begin
              wnode.mate <= fetch.pos;
            end
          end
          stack[0] <= S_EX_PATH_SPEED;
          depth <= 2'd1;
          state <= S_RELABEL;
        end

        S_EX_PATH_SPEED: begin
          if (!path_index || settle == 4'd0) begin
            cmd_valid <= 1'b1;
            cmd_op <= OP_SET_SPEED;
            cmd_node <= wnode.ident;
            cmd_value <= {10'd0, path_index ? SPEED_GROW : SPEED_SHRINK};
            if (wnode.ident == path_end) begin
              cursor <= path_after;
              state <= S_EX_PAIR;
            end else begin
              previous <= wnode;
              previous_valid <= 1'b1;
              path_index <= !path_index;
              read_id <= path_after;
              stack[0] <= S_EX_PATH_GOT;
              depth <= 2'd1;
              state <= S_READ;
            end
          end
        end

        S_EX_PAIR: begin
          if (cursor == path_start) begin
            wnode <= slot_m;
            wnode.mate <= base_id;
            stack[0] <= S_EX_FREE;
            depth <= 2'd1;
            state <= S_WRITE;
          end else begin
            read_id <= cursor;
            stack[0] <= S_EX_PAIR_FIRST;
            depth <= 2'd1;
            state <= S_READ;
          end
        end

        S_EX_PAIR_FIRST: begin
          slot_x <= fetch;
          read_id <= fetch.pos;
          stack[0] <= S_EX_PAIR_SECOND;
          depth <= 2'd1;
          state <= S_READ;
        end

        S_EX_PAIR_SECOND: begin
          slot_a <= fetch;
          cursor <= fetch.pos;
          wnode <= slot_x;
          wnode.mate <= fetch.ident;
          new_label <= LABEL_NONE;
          stack[0] <= S_EX_PAIR_SPEED;
          depth <= 2'd1;
          state <= S_RELABEL;
        end

        S_EX_PAIR_SPEED: begin
          cmd_valid <= 1'b1;
          cmd_op <= OP_SET_SPEED;
          cmd_node <= slot_x.ident;
          cmd_value <= {10'd0, SPEED_STAY};
          state <= S_EX_PAIR_WRITE;
        end

        S_EX_PAIR_WRITE: begin
          wnode <= slot_a;
          wnode.mate <= slot_x.ident;
          new_label <= LABEL_NONE;
          stack[0] <= S_EX_PAIR_SPEED2;
          depth <= 2'd1;
          state <= S_RELABEL;
        end

        S_EX_PAIR_SPEED2: begin
          cmd_valid <= 1'b1;
          cmd_op <= OP_SET_SPEED;
          cmd_node <= slot_a.ident;
          cmd_value <= {10'd0, SPEED_STAY};
          state <= S_EX_PAIR;
        end

        S_EX_FREE: begin
          table_release <= 1'b1;
          table_release_index <= blossom_id[6:0];
          if (candidate_valid && candidate_index == blossom_id[6:0]) begin
            rescan <= 1'b1;
          end
          state <= S_AFTER;
        end

        // Give the vertices of restore_node back to its children

        S_RS_START: begin
          restore_id <= restore_blossom;
          restore_first <= restore_start;
          read_id <= restore_start;
          stack[0] <= S_RS_CHILD;
          depth <= 2'd1;
          state <= S_READ;
        end

        S_RS_CHILD: begin
          restore_child <= fetch.ident;
          restore_child_pos <= fetch.pos;
          if (!fetch.ident[9]) begin
            cmd_valid <= 1'b1;
            cmd_op <= OP_SET_NODE_OWNER;
            cmd_node <= restore_id;
            cmd_arg <= fetch.ident;
            cmd_value <= {2'd0, fetch.ident};
            settle <= 4'(POINTER_SETTLE_CYCLES - 1);
            state <= S_RS_NEXT;
          end else begin
            read_id <= fetch.first;
            stack[0] <= S_RS_DESCEND;
            depth <= 2'd1;
            state <= S_READ;
          end
        end

        S_RS_DESCEND: begin
          if (is_blossom_top(fetch.ident[9:7])) begin
            read_id <= fetch.first;
            stack[0] <= S_RS_DESCEND;
            depth <= 2'd1;
            state <= S_READ;
          end else begin
            cmd_valid <= 1'b1;
            cmd_op <= OP_SET_NODE_OWNER;
            cmd_node <= restore_id;
            cmd_arg <= fetch.ident;
            cmd_value <= {2'd0, restore_child};
            settle <= 4'(POINTER_SETTLE_CYCLES - 1);
            previous <= fetch;
            state <= S_RS_CLIMB;
          end
        end

        S_RS_CLIMB: begin
          read_id <= previous.mate;
          stack[0] <= S_RS_CLIMB_GOT;
          depth <= 2'd1;
          state <= S_READ;
        end

        S_RS_CLIMB_GOT: begin
          if (previous.pos != fetch.first) begin
            read_id <= previous.pos;
            stack[0] <= S_RS_DESCEND;
            depth <= 2'd1;
            state <= S_READ;
          end else if (fetch.ident == restore_child) begin
            state <= S_RS_NEXT;
          end else begin
            previous <= fetch;
            state <= S_RS_CLIMB;
          end
        end

        S_RS_NEXT: begin
          if (restore_child_pos == restore_first) begin
            state <= restore_return;
          end else begin
            read_id <= restore_child_pos;
            stack[0] <= S_RS_CHILD;
            depth <= 2'd1;
            state <= S_READ;
          end
        end

        // Rescan the table for the expiry candidate

        S_SC_START: begin
          candidate_valid <= 1'b0;
          scan_has_best <= 1'b0;
          state <= S_SC_NEXT;
        end

        S_SC_NEXT: begin
          if (!scan_valid) begin
            state <= S_AFTER_GROW;
          end else begin
            table_access <= 1'b1;
            table_index <= scan_index;
            state <= S_SC_WAIT;
          end
        end

        S_SC_WAIT: begin
          state <= S_SC_ENTRY;
        end

        S_SC_ENTRY: begin
          scan_label <= table_read[63:62];
          scan_anchor <= table_read[32:21];
          state <= S_SC_GOT;
        end

        S_SC_GOT: begin
          if (scan_label == LABEL_MINUS
              && (!scan_has_best || scan_anchor - growth < scan_best)) begin
            scan_has_best <= 1'b1;
            scan_best <= scan_anchor - growth;
            candidate_valid <= 1'b1;
            candidate_index <= table_index;
            candidate_anchor <= scan_anchor;
          end
          state <= S_SC_NEXT;
        end

        // Tracing: find the defects of the window

        S_TR_START: begin
          scan_tile <= '0;
          scan_vertex <= '0;
          state <= S_TR_SCAN;
        end

        S_TR_SCAN: begin
          cmd_valid <= 1'b1;
          cmd_op <= OP_READ_VERTEX;
          cmd_addr <= {scan_tile, 2'b00, scan_vertex};
          cmd_value <= 12'd0;
          scan_pipe[0] <= {1'b1, scan_tile, scan_vertex};
          if (scan_vertex == VERTEX_W'(NUM_VERTICES - 1)) begin
            scan_vertex <= '0;
            scan_tile <= scan_tile + 1'b1;
            if (scan_tile == TILE_ID_W'(NUM_TILES - 1)) begin
              state <= S_TR_DRAIN;
            end
          end else begin
            scan_vertex <= scan_vertex + 1'b1;
          end
        end

        S_TR_DRAIN: begin
          if (scan_pipe == '0) begin
            speed_pass <= 1'b0;
            defect_tile <= '0;
            defect_left <= defects[0];
            state <= S_TR_SPEED;
          end
        end

        // Free every vertex at grown 0: all nodes shrink, grow 0, all stay

        S_TR_SPEED: begin
          if (defect_found[VERTEX_W]) begin
            if (defect_tile == TILE_ID_W'(NUM_TILES - 1)) begin
              state <= S_TR_SPEED_BLOSSOM;
            end else begin
              defect_tile <= defect_tile + 1'b1;
              defect_left <= defects[defect_tile + 1'b1];
            end
          end else begin
            cmd_valid <= 1'b1;
            cmd_op <= OP_SET_SPEED;
            cmd_node <= defect_id;
            cmd_value <= {10'd0, speed_pass ? SPEED_STAY : SPEED_SHRINK};
            defect_left[defect_found[INDEX_W-1:0]] <= 1'b0;
          end
        end

        S_TR_SPEED_BLOSSOM: begin
          if (!scan_valid) begin
            state <= S_TR_SPEED_GROW;
          end else begin
            cmd_valid <= 1'b1;
            cmd_op <= OP_SET_SPEED;
            cmd_node <= {3'b100, scan_index};
            cmd_value <= {10'd0, speed_pass ? SPEED_STAY : SPEED_SHRINK};
          end
        end

        S_TR_SPEED_GROW: begin
          defect_tile <= '0;
          defect_left <= defects[0];
          if (!speed_pass) begin
            speed_pass <= 1'b1;
            grow_value <= '0;
            stack[0] <= S_TR_SPEED;
            depth <= 2'd1;
            state <= S_GROW;
          end else begin
            state <= S_TR_MATCH;
          end
        end

        // Trace every top-level match once

        S_TR_MATCH: begin
          depth <= '0;
          if (defect_found[VERTEX_W]) begin
            if (defect_tile == TILE_ID_W'(NUM_TILES - 1)) begin
              state <= S_TR_MATCH_BLOSSOM;
            end else begin
              defect_tile <= defect_tile + 1'b1;
              defect_left <= defects[defect_tile + 1'b1];
            end
          end else begin
            defect_left[defect_found[INDEX_W-1:0]] <= 1'b0;
            match_blossom <= 1'b0;
            read_id <= defect_id;
            stack[0] <= S_TR_TOP_GOT;
            depth <= 2'd1;
            state <= S_READ;
          end
        end

        S_TR_MATCH_BLOSSOM: begin
          depth <= '0;
          if (!scan_valid) begin
            state <= S_TR_OPEN;
          end else begin
            match_blossom <= 1'b1;
            read_id <= {3'b100, scan_index};
            stack[0] <= S_TR_TOP_GOT;
            depth <= 2'd1;
            state <= S_READ;
          end
        end

        S_TR_TOP_GOT: begin
          slot_x <= fetch;
          if (fetch.label == LABEL_INNER) begin
            state <= match_blossom ? S_TR_MATCH_BLOSSOM : S_TR_MATCH;
          end else if (fetch.mate == NODE_BOUNDARY) begin
            pair_boundary <= 1'b1;
            stack[0] <= match_blossom ? S_TR_MATCH_BLOSSOM : S_TR_MATCH;
            depth <= 2'd1;
            state <= S_TP_START;
          end else begin
            read_id <= fetch.mate;
            stack[0] <= S_TR_PARTNER_GOT;
            depth <= 2'd1;
            state <= S_OUTERMOST;
          end
        end

        S_TR_PARTNER_GOT: begin
          if (fetch.ident > slot_x.ident) begin
            slot_p <= fetch;
            pair_boundary <= 1'b0;
            stack[0] <= match_blossom ? S_TR_MATCH_BLOSSOM : S_TR_MATCH;
            depth <= 2'd1;
            state <= S_TP_START;
          end else begin
            state <= match_blossom ? S_TR_MATCH_BLOSSOM : S_TR_MATCH;
          end
        end

        S_TR_OPEN: begin
          depth <= '0;
          if (ready_valid) begin
            ready_clear <= 1'b1;
            ready_clear_index <= ready_index;
            read_id <= {3'b100, ready_index};
            stack[0] <= S_OP_GOT;
            depth <= 2'd1;
            state <= S_READ;
          end else begin
            state <= S_CM_START;
          end
        end

        // Trace the pair slot_x, slot_p (or the boundary)

        S_TP_START: begin
          release_after <= 1'b0;
          link_x <= slot_x.ident;
          link_y <= pair_boundary ? NODE_BOUNDARY : slot_p.ident;
          stack[depth] <= S_TP_LINK_GOT;
          depth <= depth + 2'd1;
          state <= S_LINK;
        end

        S_TP_LINK_GOT: begin
          if (rec_kind == KIND_LINK) begin
            path_two <= 1'b0;
            path_edge_one <= rec_edge;
            end_x <= record_end_x;
            end_y <= record_end_y;
            state <= S_TP_FLIP;
          end else if (settle == 4'd0) begin
            cmd_valid <= 1'b1;
            cmd_op <= OP_SET_SPEED;
            cmd_node <= slot_x.ident;
            cmd_value <= {10'd0, SPEED_GROW};
            grow_value <= '0;
            stack[depth] <= S_TP_ABSORB_STAY;
            depth <= depth + 2'd1;
            state <= S_GROW;
          end
        end

        S_TP_ABSORB_STAY: begin
          cmd_valid <= 1'b1;
          cmd_op <= OP_SET_SPEED;
          cmd_node <= slot_x.ident;
          cmd_value <= {10'd0, SPEED_STAY};
          state <= S_TP_ABSORB_LINK;
        end

        S_TP_ABSORB_LINK: begin
          stack[depth] <= S_TP_ABSORB_GOT;
          depth <= depth + 2'd1;
          state <= S_LINK;
        end

        S_TP_ABSORB_GOT: begin
          if (rec_kind == KIND_LINK) begin
            release_after <= 1'b1;
            path_two <= 1'b0;
            path_edge_one <= rec_edge;
            end_x <= record_end_x;
            end_y <= record_end_y;
            state <= S_TP_FLIP;
          end else begin
            release_id <= slot_x.ident;
            hint_index <= 2'd0;
            stack[depth] <= S_TP_HINT;
            depth <= depth + 2'd1;
            state <= S_RELEASE;
          end
        end

        // Try a path through each hint in turn

        S_TP_HINT: begin
          if (hint_index == 2'd2 || (hint_index == 2'd1 && pair_boundary)) begin
            overflow <= 1'b1;
            state <= S_CM_START;
          end else if ((hint_index == 2'd0 ? slot_x.hint : slot_p.hint) == HINT_NONE) begin
            hint_index <= hint_index + 2'd1;
          end else begin
            owner_vertex <= (hint_index == 2'd0) ? slot_x.hint : slot_p.hint;
            stack[depth] <= S_TP_HOLDER;
            depth <= depth + 2'd1;
            state <= S_OWNER;
          end
        end

        S_TP_HOLDER: begin
          holder <= rec_holder;
          cmd_valid <= 1'b1;
          cmd_op <= OP_SET_NODE_OWNER;
          cmd_node <= rec_holder;
          cmd_arg <= {1'b0, owner_vertex};
          cmd_value <= {2'd0, NODE_PROBE};
          settle <= 4'(POINTER_SETTLE_CYCLES - 1);
          state <= S_TP_PROBE_X;
        end

        S_TP_PROBE_X: begin
          link_x <= slot_x.ident;
          link_y <= NODE_PROBE;
          stack[depth] <= S_TP_PROBE_X_GOT;
          depth <= depth + 2'd1;
          state <= S_LINK;
        end

        S_TP_PROBE_X_GOT: begin
          probe_one_valid <= (rec_kind == KIND_LINK);
          probe_one <= record_end_y;
          path_edge_one <= rec_edge;
          end_x <= record_end_x;
          link_x <= NODE_PROBE;
          link_y <= pair_boundary ? NODE_BOUNDARY : slot_p.ident;
          stack[depth] <= S_TP_PROBE_Y_GOT;
          depth <= depth + 2'd1;
          state <= S_LINK;
        end

        S_TP_PROBE_Y_GOT: begin
          path_two <= 1'b1;
          path_edge_two <= rec_edge;
          end_y <= record_end_y;
          cmd_valid <= 1'b1;
          cmd_op <= OP_SET_NODE;
          cmd_node <= NODE_PROBE;
          cmd_arg <= holder;
          settle <= 4'(POINTER_SETTLE_CYCLES - 1);
          if (probe_one_valid && rec_kind == KIND_LINK && probe_one == record_end_x) begin
            state <= S_TP_FLIP;
          end else begin
            hint_index <= hint_index + 2'd1;
            state <= S_TP_PROBE_BACK;
          end
        end

        S_TP_PROBE_BACK: begin
          state <= S_TP_HINT;
        end

        // Flip the path and trace from its ends

        S_TP_FLIP: begin
          cmd_valid <= 1'b1;
          cmd_op <= OP_MISC;
          cmd_addr <= path_edge_one;
          cmd_value <= {8'd0, MISC_FLIP_EDGE};
          trace_side <= 1'b0;
          state <= path_two ? S_TP_FLIP2 : S_TP_TRACE;
        end

        S_TP_FLIP2: begin
          cmd_valid <= 1'b1;
          cmd_op <= OP_MISC;
          cmd_addr <= path_edge_two;
          cmd_value <= {8'd0, MISC_FLIP_EDGE};
          state <= S_TP_TRACE;
        end

        S_TP_TRACE: begin
          if (trace_side && end_y == VERTEX_BOUNDARY) begin
            trace_side <= 1'b0;
            state <= S_TP_BASE;
          end else begin
            cmd_valid <= 1'b1;
            cmd_op <= OP_TRACE;
            cmd_addr <= addr_of(trace_side ? end_y : end_x);
            timer <= 4'd9;
            state <= S_TP_TRACE_WAIT;
          end
        end

        S_TP_TRACE_WAIT: begin
          if (timer > 4'd1) begin
            timer <= timer - 4'd1;
          end else if (!red_busy) begin
            trace_side <= !trace_side;
            state <= trace_side ? S_TP_BASE : S_TP_TRACE;
          end
        end

        // Note the base of a blossom at either end

        S_TP_BASE: begin
          if (!trace_side && is_blossom_top(slot_x.ident[9:7])) begin
            owner_vertex <= end_x;
            stack[depth] <= S_TP_BASE_GOT;
            depth <= depth + 2'd1;
            state <= S_OWNER;
          end else if (trace_side && !pair_boundary && is_blossom_top(slot_p.ident[9:7])) begin
            owner_vertex <= end_y;
            stack[depth] <= S_TP_BASE_GOT;
            depth <= depth + 2'd1;
            state <= S_OWNER;
          end else if (!trace_side) begin
            trace_side <= 1'b1;
          end else begin
            state <= S_TP_RELEASE;
          end
        end

        S_TP_BASE_GOT: begin
          wnode <= trace_side ? slot_p : slot_x;
          wnode.tree <= rec_owner;
          ready_set <= 1'b1;
          ready_set_index <= trace_side ? slot_p.ident[6:0] : slot_x.ident[6:0];
          stack[depth] <= S_TP_BASE_READY;
          depth <= depth + 2'd1;
          state <= S_WRITE;
        end

        S_TP_BASE_READY: begin
          if (!trace_side) begin
            trace_side <= 1'b1;
            state <= S_TP_BASE;
          end else begin
            state <= S_TP_RELEASE;
          end
        end

        S_TP_RELEASE: begin
          if (release_after) begin
            release_id <= slot_x.ident;
            release_after <= 1'b0;
            state <= S_RELEASE;
          end else begin
            depth <= depth - 2'd1;
            state <= stack[depth-2'd1];
          end
        end

        // Open a ready blossom: shrink it to zero and trace its children

        S_OP_GOT: begin
          slot_b <= fetch;
          open_base <= fetch.tree;
          remaining <= fetch.anchor;
          cmd_valid <= 1'b1;
          cmd_op <= OP_SET_SPEED;
          cmd_node <= fetch.ident;
          cmd_value <= {10'd0, SPEED_SHRINK};
          grow_value <= '0;
          stack[0] <= S_OP_SHRINK;
          depth <= 2'd1;
          state <= S_GROW;
        end

        S_OP_SHRINK: begin
          if (remaining == 12'd0) begin
            cmd_valid <= 1'b1;
            cmd_op <= OP_SET_SPEED;
            cmd_node <= slot_b.ident;
            cmd_value <= {10'd0, SPEED_STAY};
            restore_blossom <= slot_b.ident;
            restore_start <= slot_b.first;
            restore_return <= S_OP_RESTORE;
            state <= S_RS_START;
          end else begin
            grow_value <= (rec_step < remaining) ? rec_step : remaining;
            remaining <= (rec_step < remaining) ? remaining - rec_step : 12'd0;
            stack[0] <= S_OP_SHRINK;
            depth <= 2'd1;
            state <= S_GROW;
          end
        end

        S_OP_RESTORE: begin
          read_id <= {1'b0, open_base};
          child_blossom <= slot_b.ident;
          stack[0] <= S_OP_BASE_GOT;
          depth <= 2'd1;
          state <= S_CHILD_OF;
        end

        S_OP_BASE_GOT: begin
          base_child <= fetch;
          cursor <= fetch.pos;
          state <= S_OP_PAIR;
        end

        S_OP_PAIR: begin
          if (cursor == base_child.ident) begin
            if (is_blossom_top(base_child.ident[9:7])) begin
              wnode <= base_child;
              wnode.tree <= open_base;
              ready_set <= 1'b1;
              ready_set_index <= base_child.ident[6:0];
              stack[0] <= S_OP_READY;
              depth <= 2'd1;
              state <= S_WRITE;
            end else begin
              state <= S_TR_OPEN;
            end
          end else begin
            read_id <= cursor;
            stack[0] <= S_OP_FIRST;
            depth <= 2'd1;
            state <= S_READ;
          end
        end

        S_OP_FIRST: begin
          slot_x <= fetch;
          read_id <= fetch.pos;
          stack[0] <= S_OP_SECOND;
          depth <= 2'd1;
          state <= S_READ;
        end

        S_OP_SECOND: begin
          slot_p <= fetch;
          pair_next <= fetch.pos;
          pair_boundary <= 1'b0;
          stack[0] <= S_OP_AFTER;
          depth <= 2'd1;
          state <= S_TP_START;
        end

        S_OP_AFTER: begin
          cursor <= pair_next;
          state <= S_OP_PAIR;
        end

        S_OP_READY: begin
          state <= S_TR_OPEN;
        end

        // Commit the slide

        S_CM_START: begin
          depth <= '0;
          commit_count <= last_seen ? count : 4'd4;
          position <= '0;
          if (!last_seen) begin
            cmd_valid <= 1'b1;
            cmd_op <= OP_MISC;
            cmd_addr <= {oldest + 3'd3, 8'd0};
            cmd_value <= {8'd0, MISC_PUSH_FLIPS};
            settle <= 4'(POINTER_SETTLE_CYCLES - 1);
          end
          state <= S_CM_WAIT_PUSH;
        end

        S_CM_WAIT_PUSH: begin
          if (settle == 4'd0) begin
            state <= S_CM_WORD;
          end
        end

        S_CM_WORD: begin
          if (position == commit_count) begin
            state <= S_CM_DONE;
          end else begin
            cmd_valid <= 1'b1;
            cmd_op <= OP_READ_CORRECTION;
            cmd_addr <= {oldest + position[2:0], 8'd0};
            cmd_value <= 12'd0;
            timer <= 4'd11;
            state <= S_CM_WORD1;
          end
        end

        S_CM_WORD1: begin
          cmd_valid <= 1'b1;
          cmd_value <= 12'd1;
          timer <= timer - 4'd1;
          state <= S_CM_WORD2;
        end

        S_CM_WORD2: begin
          cmd_valid <= 1'b1;
          cmd_value <= 12'd2;
          timer <= timer - 4'd1;
          state <= S_CM_WAIT;
        end

        S_CM_WAIT: begin
          timer <= timer - 4'd1;
          if (timer == 4'd3) begin
            flips[31:0] <= red_data;
          end
          if (timer == 4'd2) begin
            flips[63:32] <= red_data;
          end
          if (timer == 4'd1) begin
            flips[80:64] <= red_data[16:0];
            state <= S_CM_OFFER;
          end
        end

        S_CM_OFFER: begin
          if (!commit_valid) begin
            commit_valid <= 1'b1;
            commit_word <= '0;
            commit_word[CORR_OVERFLOW_BIT] <= overflow;
            commit_word[CORR_LAST_BIT] <= lasts[position[2:0]];
            commit_word[CORR_TAG_LSB +: TAG_W] <= tags[position[2:0]];
            commit_word[CORR_COUNT_LSB +: 6] <= round_counts[position[2:0]];
            commit_word[80:0] <= overflow ? 81'd0 : flips[80:0];
          end else if (commit_ready) begin
            commit_valid <= 1'b0;
            position <= position + 4'd1;
            state <= S_CM_WORD;
          end
        end

        S_CM_DONE: begin
          if (last_seen) begin
            count <= '0;
            oldest <= '0;
            last_seen <= 1'b0;
          end else begin
            count <= count - 4'd4;
            oldest <= oldest + 3'd4;
            for (int index = 0; index < 4; index++) begin
              tags[index] <= tags[index+4];
              lasts[index] <= lasts[index+4];
              round_counts[index] <= round_counts[index+4];
            end
          end
          state <= S_IDLE;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

endmodule
