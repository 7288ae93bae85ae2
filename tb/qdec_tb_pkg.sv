// QDEC testbench package

package qdec_tb_pkg;

  import qdec_pkg::*;
  import qdec_graph_pkg::*;

  // ring layout
  localparam int SEGMENT_STAGES = 1 + NUM_EDGES;
  localparam int RING_STAGES = NUM_TILES * SEGMENT_STAGES;

  // specification figures used by the checks
  localparam int SYNC_STAGES = 3;
  localparam int HISTORY_ROUNDS = 256;
  localparam int COMMIT_WORDS = 256;
  localparam int WINDOW_ROUNDS = 2 * COMMIT_ROUNDS;
  localparam int RESET_NS = 100;

  // file buffers
  localparam int MAX_BEATS = 65536;

  // Monitor codes, one per tile. The models read them and the bench
  // writes them, so a capture shows whichever codes were set last.
  logic [RING_W-1:0] monitor_code [NUM_TILES];

  // Find the tile of a monitor from its instance path, which always holds
  // u_tileN because the top places the tiles under those names.
  function automatic int monitor_tile(string path);
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_tile" && path[i + 6] >= "0" && path[i + 6] <= "7") begin
        return path[i + 6] - "0";
      end
    end
    return -1;
  endfunction

  // Directed cases of the model, decoded in this order
  localparam int DIRECTED_CASES = 23;

  function automatic string directed_case(int index);
    case (index)
      0: return "directed_pair";
      1: return "directed_boundary";
      2: return "directed_line";
      3: return "directed_triangle";
      4: return "directed_far_boundary";
      5: return "directed_large_pair";
      6: return "directed_absorb_chain";
      7: return "directed_two_pairs";
      8: return "directed_open_future";
      9: return "directed_inner_pair";
      10: return "directed_absorb_west";
      11: return "directed_absorb_east";
      12: return "directed_blossom";
      13: return "directed_zero";
      14: return "directed_expand";
      15: return "bench_limits";
      16: return "bench_placed";
      17: return "bench_groups";
      18: return "bench_edges";
      19: return "bench_random_542";
      20: return "bench_random_592";
      21: return "bench_random_1224";
      default: return "bench_random_1649";
    endcase
  endfunction

  // Directed cases of a short run. The bench cases give single step limits,
  // matches in chosen tiles and dense random windows on random weights.
  function automatic bit short_directed(int index);
    case (directed_case(index))
      "directed_line", "directed_absorb_chain": return 1'b1;
      "bench_limits", "bench_placed", "bench_groups", "bench_edges": return 1'b1;
      "bench_random_542", "bench_random_592", "bench_random_1224", "bench_random_1649": return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // Densest windows, decoded in this order
  localparam int OVERFLOW_CASES = 3;
  localparam string SHORT_OVERFLOW_CASE = "overflow_clusters";

  function automatic string overflow_case(int index);
    case (index)
      0: return "overflow_clusters";
      1: return "overflow_every_vertex";
      default: return "overflow_most_blossoms";
    endcase
  endfunction

  // Strength of a short run
  localparam int SHORT_ROUNDS = 16;
  localparam int SHORT_CORR_LOW = 500;
  localparam int SHORT_WORKLOAD_CYCLES = 400;
  localparam int SHORT_SWEEP_STEP = 5;

  // Watchdog of a dense window, whose decode takes up to a few hundred thousand cycles
  localparam int DENSE_STALL_LIMIT = 1000000;

  function automatic bit beat_last(logic [SYN_W-1:0] beat);
    return beat[SYN_LAST_BIT];
  endfunction

endpackage
