// Weight ring control

module qdec_ring_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rst_next_n,

  input  logic       ring_shift,
  input  logic       ring_apply,
  input  logic       ring_capture,
  output logic       ring_ready,
  output logic       ring_done,

  output logic [1:0] tile_rst_n,
  output logic       tile_shift,
  output logic       tile_capture,
  output logic       ring_frozen,

  output logic       apply_req,
  input  logic       apply_ack
);

  logic frozen_q;
  logic frozen_next;
  logic ready_q;
  logic request_q;
  logic done_q;
  logic ack_seen;
  logic apply_accept;

  // Pipeline the reset to the tiles, one register per spine half
  for (genvar half = 0; half < 2; half++) begin : g_half
    always_ff @(posedge clk) begin
      tile_rst_n[half] <= rst_n;
    end
  end

  // Pass shift, capture and apply only while ready
  assign ring_ready = ready_q;
  assign tile_shift = ring_shift & ready_q;
  assign tile_capture = ring_capture & ready_q;
  assign apply_accept = ring_apply & ready_q;

  // Synchronize the acknowledge. Its reset value of 0 is true by the end of a
  // reset of two ring cycles, because the core drops the acknowledge within a
  // few core cycles of seeing the request fall.
  qdec_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apply_ack),
    .q     (ack_seen)
  );

  // Freeze the ring from an accepted apply until the acknowledge has gone low
  always_comb begin
    if (apply_accept) begin
      frozen_next = 1'b1;
    end else if (!request_q && !ack_seen) begin
      frozen_next = 1'b0;
    end else begin
      frozen_next = frozen_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frozen_q <= 1'b1;
    end else begin
      frozen_q <= frozen_next;
    end
  end

  // Drop ready in the same cycle as the synchronized reset asserts, from the
  // synchronizer's next value. Raise it only once the tiles' own reset
  // register has seen the pipelined reset released, because a tile ignores
  // shifts while its ring reset is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= rst_next_n & (&tile_rst_n) & ~frozen_next;
    end
  end

  // Raise the request on an apply and drop it on the acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else if (apply_accept) begin
      request_q <= 1'b1;
    end else if (ack_seen) begin
      request_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else if (apply_accept) begin
      done_q <= 1'b0;
    end else if (request_q && ack_seen) begin
      done_q <= 1'b1;
    end
  end

  assign ring_frozen = frozen_q;
  assign apply_req = request_q;
  assign ring_done = done_q;

endmodule
