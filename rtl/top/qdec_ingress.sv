// Syndrome ingress and history FIFO

module qdec_ingress
  import qdec_pkg::*;
  import qdec_graph_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_next_n,

  input  logic             syn_valid,
  output logic             syn_ready,
  input  logic [SYN_W-1:0] syn_data,

  output logic             history_valid,
  input  logic             history_read,
  output logic             history_taken,
  output logic [SYN_W-1:0] history_data
);

  localparam int DEPTH = 256;
  localparam int POINTER_W = 8;
  localparam int COUNT_W = POINTER_W + 1;
  localparam int DEFECTS_W = 6;
  localparam int HISTORY_COUNT_LSB = SYN_LAST_BIT + 1;

  logic                    ready_q;
  logic                    accept;
  logic                    beat_valid_q;
  logic [SYN_W-1:0]        beat_q;
  logic                    beat_last;
  logic [MAX_VERTICES-1:0] previous_q;
  logic [MAX_VERTICES-1:0] defects;
  logic [DEFECTS_W-1:0]    defect_count;
  logic [SYN_W-1:0]        entry;
  logic                    write_now;
  logic                    read_now;
  logic [POINTER_W-1:0]    write_pointer_q;
  logic [POINTER_W-1:0]    read_pointer_q;
  logic [COUNT_W-1:0]      stored_q;
  logic                    stored_any_q;
  logic [COUNT_W-1:0]      stored_next;
  logic                    count_ge_254;
  logic                    count_ge_255;
  logic                    count_full;
  logic                    full_if_accept;
  logic                    full_if_idle;
  logic                    sram_enable;
  logic [POINTER_W-1:0]    sram_address;

  // Drive the port from a register
  assign syn_ready = ready_q;
  assign accept = syn_valid & ready_q;

  // Register the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_q <= syn_data;
  end

  // Form defects against the previous round of the stream
  assign beat_last = beat_q[SYN_LAST_BIT];
  assign defects = beat_q[MAX_VERTICES-1:0] ^ previous_q;

  // Count the defects of the patch's vertices
  always_comb begin
    defect_count = '0;
    for (int vertex = 0; vertex < NUM_VERTICES; vertex++) begin
      defect_count = defect_count + DEFECTS_W'(defects[vertex]);
    end
  end

  assign entry = {{(SYN_W - HISTORY_COUNT_LSB - DEFECTS_W){1'b0}}, defect_count, beat_last, beat_q[SYN_TAG_LSB +: TAG_W], defects};

  // Compare the first round after reset or after a last round with zeros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_q <= '0;
    end else if (beat_valid_q) begin
      previous_q <= beat_last ? '0 : beat_q[MAX_VERTICES-1:0];
    end
  end

  // Give a write priority over a read in the same cycle. The loader keeps its
  // request up and is served in the next free cycle, so a write never waits and
  // the ingress pipeline needs no stall.
  assign write_now = beat_valid_q;
  assign history_valid = stored_any_q;
  assign read_now = history_read & history_valid & ~write_now;
  assign history_taken = read_now;

  // Advance pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
    end else if (write_now) begin
      write_pointer_q <= write_pointer_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
    end else if (read_now) begin
      read_pointer_q <= read_pointer_q + 1'b1;
    end
  end

  // Count rounds in the SRAM. The count rises at the write's own edge, so a
  // round is never read before its write has completed.
  always_comb begin
    if (write_now) begin
      stored_next = stored_q + 1'b1;
    end else if (read_now) begin
      stored_next = stored_q - 1'b1;
    end else begin
      stored_next = stored_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_q <= '0;
      stored_any_q <= 1'b0;
    end else begin
      stored_q <= stored_next;
      stored_any_q <= stored_next != '0;
    end
  end

  // Decide ready for the next cycle, counting a beat taken at this edge. The
  // limits are compared on the count before this cycle's access, so the
  // access and the port each drive only a select.
  assign count_ge_254 = stored_q >= COUNT_W'(DEPTH - 2);
  assign count_ge_255 = stored_q >= COUNT_W'(DEPTH - 1);
  assign count_full = stored_q == COUNT_W'(DEPTH);

  always_comb begin
    if (write_now) begin
      full_if_accept = count_ge_254;
      full_if_idle = count_ge_255;
    end else if (read_now) begin
      full_if_accept = count_full;
      full_if_idle = 1'b0;
    end else begin
      full_if_accept = count_ge_255;
      full_if_idle = count_full;
    end
  end

  // Drop ready in the same cycle as the synchronized reset asserts, from the
  // synchronizer's next value, and raise it as the reset releases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= rst_next_n;
    end else begin
      ready_q <= rst_next_n & (accept ? !full_if_accept : !full_if_idle);
    end
  end

  // Share the single port
  assign sram_enable = write_now | read_now;
  assign sram_address = write_now ? write_pointer_q : read_pointer_q;

  qdec_sram_256x64 u_history (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_now),
    .address    (sram_address),
    .write_data (entry),
    .read_data  (history_data)
  );

endmodule
