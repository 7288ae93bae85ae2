// QDEC top level

module qdec_top
  import qdec_pkg::*;
  import qdec_graph_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       ring_clk,
  input  logic                       core_rst_n,
  input  logic                       ring_rst_n,

  input  logic                       syn_valid,
  output logic                       syn_ready,
  input  logic [SYN_W-1:0]           syn_data,

  output logic                       corr_valid,
  input  logic                       corr_ready,
  output logic [CORR_W-1:0]          corr_data,

  input  logic [RING_W-1:0]          ring_in,
  input  logic                       ring_shift,
  input  logic                       ring_apply,
  input  logic                       ring_capture,
  output logic [RING_W-1:0]          ring_out,
  output logic                       ring_ready,
  output logic                       ring_done,

  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // Link widths
  localparam int GROWN_LINK_W = NUM_VERTICES * SAT_W;
  localparam int SPEED_LINK_W = NUM_VERTICES * SPEED_W;
  localparam int PTR_LINK_W = ((NUM_VERTICES + LINK_PHASES - 1) / LINK_PHASES) * (NODE_W + OWNER_W);
  localparam int TOKEN_VERTEX_W = 1 + VERTEX_W;
  localparam int TOKEN_EDGE_W = 8;

  // Resets
  logic                                      core_reset_n;
  logic                                      core_reset_next_n;
  logic                                      ring_reset_n;
  logic                                      ring_reset_next_n;
  logic [1:0]                                tile_ring_rst_n;

  // Round stream
  logic                                      history_valid;
  logic                                      history_read;
  logic                                      history_taken;
  logic [SYN_W-1:0]                          history_data;
  logic                                      round_valid;
  logic                                      round_ready;
  logic [MAX_VERTICES-1:0]                   round_defects;
  logic [TAG_W-1:0]                          round_tag;
  logic                                      round_last;
  logic [5:0]                                round_count;

  // Correction words
  logic                                      commit_valid;
  logic                                      commit_ready;
  logic [CORR_W-1:0]                         commit_word;

  // Command and reduction
  logic                                      cmd_valid;
  logic [3:0]                                cmd_op;
  logic [NODE_W-1:0]                         cmd_node;
  logic [NODE_W-1:0]                         cmd_arg;
  logic [GROWN_W-1:0]                        cmd_value;
  logic [ADDR_W-1:0]                         cmd_addr;
  logic [MAX_VERTICES-1:0]                   cmd_load;
  logic [1:0]                                bc_rst_n;
  logic [1:0]                                bc_valid;
  logic [1:0][3:0]                           bc_op;
  logic [1:0][NODE_W-1:0]                    bc_node;
  logic [1:0][NODE_W-1:0]                    bc_arg;
  logic [1:0][GROWN_W-1:0]                   bc_value;
  logic [1:0][ADDR_W-1:0]                    bc_addr;
  logic [1:0][MAX_VERTICES-1:0]              bc_load;
  logic [NUM_TILES-1:0][GROWN_W-1:0]         rd_step;
  logic [NUM_TILES-1:0][1:0]                 rd_kind;
  logic [NUM_TILES-1:0]                      rd_absorb;
  logic [NUM_TILES-1:0]                      rd_busy;
  logic [NUM_TILES-1:0][NODE_W-1:0]          rd_node_a;
  logic [NUM_TILES-1:0][NODE_W-1:0]          rd_node_b;
  logic [NUM_TILES-1:0][OWNER_W-1:0]         rd_vert_a;
  logic [NUM_TILES-1:0][OWNER_W-1:0]         rd_vert_b;
  logic [NUM_TILES-1:0][ADDR_W-1:0]          rd_edge;
  logic [NUM_TILES-1:0][DATA_W-1:0]          rd_data;
  logic [GROWN_W-1:0]                        red_step;
  logic [1:0]                                red_kind;
  logic                                      red_absorb;
  logic                                      red_busy;
  logic [NODE_W-1:0]                         red_node_a;
  logic [NODE_W-1:0]                         red_node_b;
  logic [OWNER_W-1:0]                        red_vert_a;
  logic [OWNER_W-1:0]                        red_vert_b;
  logic [ADDR_W-1:0]                         red_edge;
  logic [DATA_W-1:0]                         red_data;

  // Weight ring
  logic                                      tile_shift;
  logic                                      tile_capture;
  logic                                      ring_frozen;
  logic                                      apply_req;
  logic                                      apply_req_seen;
  logic                                      apply_ack;
  logic [NUM_TILES-2:0][RING_W-1:0]          ring_link;

  // Time-like links, named by the side of the tile that drives them
  logic [NUM_TILES-1:0][GROWN_LINK_W-1:0]    west_grown;
  logic [NUM_TILES-1:0][SPEED_LINK_W-1:0]    west_speed;
  logic [NUM_TILES-1:0][PTR_LINK_W-1:0]      west_ptr;
  logic [NUM_TILES-1:0][TOKEN_EDGE_W-1:0]    west_token;
  logic [NUM_TILES-1:0][NUM_CROSS_EDGES-1:0] east_cross;
  logic [NUM_TILES-1:0]                      east_push;
  logic [NUM_TILES-1:0][PTR_LINK_W-1:0]      east_ptr;
  logic [NUM_TILES-1:0][TOKEN_VERTEX_W-1:0]  east_token;

  // Synchronize resets
  qdec_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .rst_in_n   (core_rst_n),
    .rst_out_n  (core_reset_n),
    .rst_next_n (core_reset_next_n)
  );

  qdec_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .test_mode  (test_mode),
    .rst_in_n   (ring_rst_n),
    .rst_out_n  (ring_reset_n),
    .rst_next_n (ring_reset_next_n)
  );

  // Syndrome ingress and loader
  qdec_ingress u_ingress (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .rst_next_n    (core_reset_next_n),
    .syn_valid     (syn_valid),
    .syn_ready     (syn_ready),
    .syn_data      (syn_data),
    .history_valid (history_valid),
    .history_read  (history_read),
    .history_taken (history_taken),
    .history_data  (history_data)
  );

  qdec_loader u_loader (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .history_valid (history_valid),
    .history_read  (history_read),
    .history_taken (history_taken),
    .history_data  (history_data),
    .round_valid   (round_valid),
    .round_ready   (round_ready),
    .round_defects (round_defects),
    .round_tag     (round_tag),
    .round_last    (round_last),
    .round_count   (round_count)
  );

  // Window and blossom controller
  qdec_controller u_ctrl (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .round_valid   (round_valid),
    .round_ready   (round_ready),
    .round_defects (round_defects),
    .round_tag     (round_tag),
    .round_last    (round_last),
    .round_count   (round_count),
    .commit_valid  (commit_valid),
    .commit_word   (commit_word),
    .commit_ready  (commit_ready),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_node      (cmd_node),
    .cmd_arg       (cmd_arg),
    .cmd_value     (cmd_value),
    .cmd_addr      (cmd_addr),
    .cmd_load      (cmd_load),
    .red_step      (red_step),
    .red_kind      (red_kind),
    .red_absorb    (red_absorb),
    .red_busy      (red_busy),
    .red_node_a    (red_node_a),
    .red_node_b    (red_node_b),
    .red_vert_a    (red_vert_a),
    .red_vert_b    (red_vert_b),
    .red_edge      (red_edge),
    .red_data      (red_data),
    .apply_req     (apply_req_seen),
    .apply_ack     (apply_ack)
  );

  // Spine
  qdec_spine_bcast u_bcast (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .cmd_valid (cmd_valid),
    .cmd_op    (cmd_op),
    .cmd_node  (cmd_node),
    .cmd_arg   (cmd_arg),
    .cmd_value (cmd_value),
    .cmd_addr  (cmd_addr),
    .cmd_load  (cmd_load),
    .bc_rst_n  (bc_rst_n),
    .bc_valid  (bc_valid),
    .bc_op     (bc_op),
    .bc_node   (bc_node),
    .bc_arg    (bc_arg),
    .bc_value  (bc_value),
    .bc_addr   (bc_addr),
    .bc_load   (bc_load)
  );

  qdec_reduce u_reduce (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .rd_step    (rd_step),
    .rd_kind    (rd_kind),
    .rd_absorb  (rd_absorb),
    .rd_busy    (rd_busy),
    .rd_node_a  (rd_node_a),
    .rd_node_b  (rd_node_b),
    .rd_vert_a  (rd_vert_a),
    .rd_vert_b  (rd_vert_b),
    .rd_edge    (rd_edge),
    .rd_data    (rd_data),
    .red_step   (red_step),
    .red_kind   (red_kind),
    .red_absorb (red_absorb),
    .red_busy   (red_busy),
    .red_node_a (red_node_a),
    .red_node_b (red_node_b),
    .red_vert_a (red_vert_a),
    .red_vert_b (red_vert_b),
    .red_edge   (red_edge),
    .red_data   (red_data)
  );

  // Correction committer
  qdec_committer u_committer (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .rst_next_n   (core_reset_next_n),
    .scan_en      (scan_en),
    .commit_valid (commit_valid),
    .commit_ready (commit_ready),
    .commit_word  (commit_word),
    .corr_valid   (corr_valid),
    .corr_ready   (corr_ready),
    .corr_data    (corr_data)
  );

  // Weight ring control and apply handshake
  qdec_ring_ctrl u_ring_ctrl (
    .clk          (ring_clk),
    .rst_n        (ring_reset_n),
    .rst_next_n   (ring_reset_next_n),
    .ring_shift   (ring_shift),
    .ring_apply   (ring_apply),
    .ring_capture (ring_capture),
    .ring_ready   (ring_ready),
    .ring_done    (ring_done),
    .tile_rst_n   (tile_ring_rst_n),
    .tile_shift   (tile_shift),
    .tile_capture (tile_capture),
    .ring_frozen  (ring_frozen),
    .apply_req    (apply_req),
    .apply_ack    (apply_ack)
  );

  qdec_sync u_apply_req_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (apply_req),
    .q     (apply_req_seen)
  );

  // Tiles, the east side of each facing the west side of the next. Tiles 0,
  // 1, 6 and 7 take the west repeaters (half 0), tiles 2 to 5 the east ones.
  qdec_tile u_tile0 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (bc_rst_n[0]),
    .ring_rst_n     (tile_ring_rst_n[0]),
    .tile_id        (3'd0),
    .bc_valid       (bc_valid[0]),
    .bc_op          (bc_op[0]),
    .bc_node        (bc_node[0]),
    .bc_arg         (bc_arg[0]),
    .bc_value       (bc_value[0]),
    .bc_addr        (bc_addr[0]),
    .bc_load        (bc_load[0][NUM_VERTICES-1:0]),
    .rd_step        (rd_step[0]),
    .rd_kind        (rd_kind[0]),
    .rd_absorb      (rd_absorb[0]),
    .rd_busy        (rd_busy[0]),
    .rd_node_a      (rd_node_a[0]),
    .rd_node_b      (rd_node_b[0]),
    .rd_vert_a      (rd_vert_a[0]),
    .rd_vert_b      (rd_vert_b[0]),
    .rd_edge        (rd_edge[0]),
    .rd_data        (rd_data[0]),
    .west_grown_out (west_grown[0]),
    .west_speed_out (west_speed[0]),
    .west_ptr_out   (west_ptr[0]),
    .west_cross_in  (east_cross[7]),
    .west_push_in   (east_push[7]),
    .west_ptr_in    (east_ptr[7]),
    .west_token_in  (east_token[7]),
    .west_token_out (west_token[0]),
    .east_grown_in  (west_grown[1]),
    .east_speed_in  (west_speed[1]),
    .east_ptr_in    (west_ptr[1]),
    .east_cross_out (east_cross[0]),
    .east_push_out  (east_push[0]),
    .east_ptr_out   (east_ptr[0]),
    .east_token_out (east_token[0]),
    .east_token_in  (west_token[1]),
    .ring_in        (ring_in),
    .ring_out       (ring_link[0]),
    .ring_shift     (tile_shift),
    .ring_capture   (tile_capture),
    .ring_frozen    (ring_frozen),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[4:0]),
    .scan_out       (scan_out[4:0])
  );

  qdec_tile u_tile1 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (bc_rst_n[0]),
    .ring_rst_n     (tile_ring_rst_n[0]),
    .tile_id        (3'd1),
    .bc_valid       (bc_valid[0]),
    .bc_op          (bc_op[0]),
    .bc_node        (bc_node[0]),
    .bc_arg         (bc_arg[0]),
    .bc_value       (bc_value[0]),
    .bc_addr        (bc_addr[0]),
    .bc_load        (bc_load[0][NUM_VERTICES-1:0]),
    .rd_step        (rd_step[1]),
    .rd_kind        (rd_kind[1]),
    .rd_absorb      (rd_absorb[1]),
    .rd_busy        (rd_busy[1]),
    .rd_node_a      (rd_node_a[1]),
    .rd_node_b      (rd_node_b[1]),
    .rd_vert_a      (rd_vert_a[1]),
    .rd_vert_b      (rd_vert_b[1]),
    .rd_edge        (rd_edge[1]),
    .rd_data        (rd_data[1]),
    .west_grown_out (west_grown[1]),
    .west_speed_out (west_speed[1]),
    .west_ptr_out   (west_ptr[1]),
    .west_cross_in  (east_cross[0]),
    .west_push_in   (east_push[0]),
    .west_ptr_in    (east_ptr[0]),
    .west_token_in  (east_token[0]),
    .west_token_out (west_token[1]),
    .east_grown_in  (west_grown[2]),
    .east_speed_in  (west_speed[2]),
    .east_ptr_in    (west_ptr[2]),
    .east_cross_out (east_cross[1]),
    .east_push_out  (east_push[1]),
    .east_ptr_out   (east_ptr[1]),
    .east_token_out (east_token[1]),
    .east_token_in  (west_token[2]),
    .ring_in        (ring_link[0]),
    .ring_out       (ring_link[1]),
    .ring_shift     (tile_shift),
    .ring_capture   (tile_capture),
    .ring_frozen    (ring_frozen),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[9:5]),
    .scan_out       (scan_out[9:5])
  );

  qdec_tile u_tile2 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (bc_rst_n[1]),
    .ring_rst_n     (tile_ring_rst_n[1]),
    .tile_id        (3'd2),
    .bc_valid       (bc_valid[1]),
    .bc_op          (bc_op[1]),
    .bc_node        (bc_node[1]),
    .bc_arg         (bc_arg[1]),
    .bc_value       (bc_value[1]),
    .bc_addr        (bc_addr[1]),
    .bc_load        (bc_load[1][NUM_VERTICES-1:0]),
    .rd_step        (rd_step[2]),
    .rd_kind        (rd_kind[2]),
    .rd_absorb      (rd_absorb[2]),
    .rd_busy        (rd_busy[2]),
    .rd_node_a      (rd_node_a[2]),
    .rd_node_b      (rd_node_b[2]),
    .rd_vert_a      (rd_vert_a[2]),
    .rd_vert_b      (rd_vert_b[2]),
    .rd_edge        (rd_edge[2]),
    .rd_data        (rd_data[2]),
    .west_grown_out (west_grown[2]),
    .west_speed_out (west_speed[2]),
    .west_ptr_out   (west_ptr[2]),
    .west_cross_in  (east_cross[1]),
    .west_push_in   (east_push[1]),
    .west_ptr_in    (east_ptr[1]),
    .west_token_in  (east_token[1]),
    .west_token_out (west_token[2]),
    .east_grown_in  (west_grown[3]),
    .east_speed_in  (west_speed[3]),
    .east_ptr_in    (west_ptr[3]),
    .east_cross_out (east_cross[2]),
    .east_push_out  (east_push[2]),
    .east_ptr_out   (east_ptr[2]),
    .east_token_out (east_token[2]),
    .east_token_in  (west_token[3]),
    .ring_in        (ring_link[1]),
    .ring_out       (ring_link[2]),
    .ring_shift     (tile_shift),
    .ring_capture   (tile_capture),
    .ring_frozen    (ring_frozen),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[14:10]),
    .scan_out       (scan_out[14:10])
  );

  qdec_tile u_tile3 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (bc_rst_n[1]),
    .ring_rst_n     (tile_ring_rst_n[1]),
    .tile_id        (3'd3),
    .bc_valid       (bc_valid[1]),
    .bc_op          (bc_op[1]),
    .bc_node        (bc_node[1]),
    .bc_arg         (bc_arg[1]),
    .bc_value       (bc_value[1]),
    .bc_addr        (bc_addr[1]),
    .bc_load        (bc_load[1][NUM_VERTICES-1:0]),
    .rd_step        (rd_step[3]),
    .rd_kind        (rd_kind[3]),
    .rd_absorb      (rd_absorb[3]),
    .rd_busy        (rd_busy[3]),
    .rd_node_a      (rd_node_a[3]),
    .rd_node_b      (rd_node_b[3]),
    .rd_vert_a      (rd_vert_a[3]),
    .rd_vert_b      (rd_vert_b[3]),
    .rd_edge        (rd_edge[3]),
    .rd_data        (rd_data[3]),
    .west_grown_out (west_grown[3]),
    .west_speed_out (west_speed[3]),
    .west_ptr_out   (west_ptr[3]),
    .west_cross_in  (east_cross[2]),
    .west_push_in   (east_push[2]),
    .west_ptr_in    (east_ptr[2]),
    .west_token_in  (east_token[2]),
    .west_token_out (west_token[3]),
    .east_grown_in  (west_grown[4]),
    .east_speed_in  (west_speed[4]),
    .east_ptr_in    (west_ptr[4]),
    .east_cross_out (east_cross[3]),
    .east_push_out  (east_push[3]),
    .east_ptr_out   (east_ptr[3]),
    .east_token_out (east_token[3]),
    .east_token_in  (west_token[4]),
    .ring_in        (ring_link[2]),
    .ring_out       (ring_link[3]),
    .ring_shift     (tile_shift),
    .ring_capture   (tile_capture),
    .ring_frozen    (ring_frozen),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:15]),
    .scan_out       (scan_out[19:15])
  );

  qdec_tile u_tile4 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (bc_rst_n[1]),
    .ring_rst_n     (tile_ring_rst_n[1]),
    .tile_id        (3'd4),
    .bc_valid       (bc_valid[1]),
    .bc_op          (bc_op[1]),
    .bc_node        (bc_node[1]),
    .bc_arg         (bc_arg[1]),
    .bc_value       (bc_value[1]),
    .bc_addr        (bc_addr[1]),
    .bc_load        (bc_load[1][NUM_VERTICES-1:0]),
    .rd_step        (rd_step[4]),
    .rd_kind        (rd_kind[4]),
    .rd_absorb      (rd_absorb[4]),
    .rd_busy        (rd_busy[4]),
    .rd_node_a      (rd_node_a[4]),
    .rd_node_b      (rd_node_b[4]),
    .rd_vert_a      (rd_vert_a[4]),
    .rd_vert_b      (rd_vert_b[4]),
    .rd_edge        (rd_edge[4]),
    .rd_data        (rd_data[4]),
    .west_grown_out (west_grown[4]),
    .west_speed_out (west_speed[4]),
    .west_ptr_out   (west_ptr[4]),
    .west_cross_in  (east_cross[3]),
    .west_push_in   (east_push[3]),
    .west_ptr_in    (east_ptr[3]),
    .west_token_in  (east_token[3]),
    .west_token_out (west_token[4]),
    .east_grown_in  (west_grown[5]),
    .east_speed_in  (west_speed[5]),
    .east_ptr_in    (west_ptr[5]),
    .east_cross_out (east_cross[4]),
    .east_push_out  (east_push[4]),
    .east_ptr_out   (east_ptr[4]),
    .east_token_out (east_token[4]),
    .east_token_in  (west_token[5]),
    .ring_in        (ring_link[3]),
    .ring_out       (ring_link[4]),
    .ring_shift     (tile_shift),
    .ring_capture   (tile_capture),
    .ring_frozen    (ring_frozen),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[24:20]),
    .scan_out       (scan_out[24:20])
  );

  qdec_tile u_tile5 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (bc_rst_n[1]),
    .ring_rst_n     (tile_ring_rst_n[1]),
    .tile_id        (3'd5),
    .bc_valid       (bc_valid[1]),
    .bc_op          (bc_op[1]),
    .bc_node        (bc_node[1]),
    .bc_arg         (bc_arg[1]),
    .bc_value       (bc_value[1]),
    .bc_addr        (bc_addr[1]),
    .bc_load        (bc_load[1][NUM_VERTICES-1:0]),
    .rd_step        (rd_step[5]),
    .rd_kind        (rd_kind[5]),
    .rd_absorb      (rd_absorb[5]),
    .rd_busy        (rd_busy[5]),
    .rd_node_a      (rd_node_a[5]),
    .rd_node_b      (rd_node_b[5]),
    .rd_vert_a      (rd_vert_a[5]),
    .rd_vert_b      (rd_vert_b[5]),
    .rd_edge        (rd_edge[5]),
    .rd_data        (rd_data[5]),
    .west_grown_out (west_grown[5]),
    .west_speed_out (west_speed[5]),
    .west_ptr_out   (west_ptr[5]),
    .west_cross_in  (east_cross[4]),
    .west_push_in   (east_push[4]),
    .west_ptr_in    (east_ptr[4]),
    .west_token_in  (east_token[4]),
    .west_token_out (west_token[5]),
    .east_grown_in  (west_grown[6]),
    .east_speed_in  (west_speed[6]),
    .east_ptr_in    (west_ptr[6]),
    .east_cross_out (east_cross[5]),
    .east_push_out  (east_push[5]),
    .east_ptr_out   (east_ptr[5]),
    .east_token_out (east_token[5]),
    .east_token_in  (west_token[6]),
    .ring_in        (ring_link[4]),
    .ring_out       (ring_link[5]),
    .ring_shift     (tile_shift),
    .ring_capture   (tile_capture),
    .ring_frozen    (ring_frozen),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[29:25]),
    .scan_out       (scan_out[29:25])
  );

  qdec_tile u_tile6 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (bc_rst_n[0]),
    .ring_rst_n     (tile_ring_rst_n[0]),
    .tile_id        (3'd6),
    .bc_valid       (bc_valid[0]),
    .bc_op          (bc_op[0]),
    .bc_node        (bc_node[0]),
    .bc_arg         (bc_arg[0]),
    .bc_value       (bc_value[0]),
    .bc_addr        (bc_addr[0]),
    .bc_load        (bc_load[0][NUM_VERTICES-1:0]),
    .rd_step        (rd_step[6]),
    .rd_kind        (rd_kind[6]),
    .rd_absorb      (rd_absorb[6]),
    .rd_busy        (rd_busy[6]),
    .rd_node_a      (rd_node_a[6]),
    .rd_node_b      (rd_node_b[6]),
    .rd_vert_a      (rd_vert_a[6]),
    .rd_vert_b      (rd_vert_b[6]),
    .rd_edge        (rd_edge[6]),
    .rd_data        (rd_data[6]),
    .west_grown_out (west_grown[6]),
    .west_speed_out (west_speed[6]),
    .west_ptr_out   (west_ptr[6]),
    .west_cross_in  (east_cross[5]),
    .west_push_in   (east_push[5]),
    .west_ptr_in    (east_ptr[5]),
    .west_token_in  (east_token[5]),
    .west_token_out (west_token[6]),
    .east_grown_in  (west_grown[7]),
    .east_speed_in  (west_speed[7]),
    .east_ptr_in    (west_ptr[7]),
    .east_cross_out (east_cross[6]),
    .east_push_out  (east_push[6]),
    .east_ptr_out   (east_ptr[6]),
    .east_token_out (east_token[6]),
    .east_token_in  (west_token[7]),
    .ring_in        (ring_link[5]),
    .ring_out       (ring_link[6]),
    .ring_shift     (tile_shift),
    .ring_capture   (tile_capture),
    .ring_frozen    (ring_frozen),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[34:30]),
    .scan_out       (scan_out[34:30])
  );

  qdec_tile u_tile7 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (bc_rst_n[0]),
    .ring_rst_n     (tile_ring_rst_n[0]),
    .tile_id        (3'd7),
    .bc_valid       (bc_valid[0]),
    .bc_op          (bc_op[0]),
    .bc_node        (bc_node[0]),
    .bc_arg         (bc_arg[0]),
    .bc_value       (bc_value[0]),
    .bc_addr        (bc_addr[0]),
    .bc_load        (bc_load[0][NUM_VERTICES-1:0]),
    .rd_step        (rd_step[7]),
    .rd_kind        (rd_kind[7]),
    .rd_absorb      (rd_absorb[7]),
    .rd_busy        (rd_busy[7]),
    .rd_node_a      (rd_node_a[7]),
    .rd_node_b      (rd_node_b[7]),
    .rd_vert_a      (rd_vert_a[7]),
    .rd_vert_b      (rd_vert_b[7]),
    .rd_edge        (rd_edge[7]),
    .rd_data        (rd_data[7]),
    .west_grown_out (west_grown[7]),
    .west_speed_out (west_speed[7]),
    .west_ptr_out   (west_ptr[7]),
    .west_cross_in  (east_cross[6]),
    .west_push_in   (east_push[6]),
    .west_ptr_in    (east_ptr[6]),
    .west_token_in  (east_token[6]),
    .west_token_out (west_token[7]),
    .east_grown_in  (west_grown[0]),
    .east_speed_in  (west_speed[0]),
    .east_ptr_in    (west_ptr[0]),
    .east_cross_out (east_cross[7]),
    .east_push_out  (east_push[7]),
    .east_ptr_out   (east_ptr[7]),
    .east_token_out (east_token[7]),
    .east_token_in  (west_token[0]),
    .ring_in        (ring_link[6]),
    .ring_out       (ring_out),
    .ring_shift     (tile_shift),
    .ring_capture   (tile_capture),
    .ring_frozen    (ring_frozen),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[39:35]),
    .scan_out       (scan_out[39:35])
  );

  // Tie the top's own scan outputs, which are stitched in layout
  assign scan_out[TOP_SCAN_CHAINS-1:NUM_TILES*TILE_SCAN_CHAINS] = '0;

endmodule
