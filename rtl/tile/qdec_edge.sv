// Edge element

module qdec_edge
  import qdec_pkg::*;
#(
  parameter bit FORWARD = 1'b0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                check_clk,
  input  logic                flip_clk,

  // working weight
  input  logic                weight_clk,
  input  logic                weight_loaded,
  input  logic [RING_W-2:0]   ring_weight,

  // endpoints
  input  logic                exists,
  input  logic [SAT_W-1:0]    u_grown,
  input  logic [SPEED_W-1:0]  u_speed,
  input  logic                u_free,
  input  logic [NODE_W-1:0]   u_node,
  input  logic [SAT_W-1:0]    v_grown,
  input  logic [SPEED_W-1:0]  v_speed,
  input  logic                v_free,
  input  logic [NODE_W-1:0]   v_node,

  // find-link operands
  input  logic                find_link,
  input  logic                u_in_a,
  input  logic                u_in_b,
  input  logic                v_in_a,
  input  logic                v_in_b,

  // one-shot absorption and flip push
  input  logic                grow_check,
  input  logic                push,

  // flip bit
  input  logic                flip_clear,
  input  logic                flip_toggle,
  output logic                flip,

  // check results
  output logic [SAT_W-1:0]    limit,
  output logic                selected,
  output logic                absorb_u,
  output logic                absorb_v
);

  localparam logic [RING_W-2:0] HALF_DEFAULT = WEIGHT_DEFAULT[WEIGHT_W-1:1];

  // Subtract through a prefix carry network. Synthesis builds a ripple
  // adder, which the late far end of a forward edge cannot afford.
  function automatic logic [9:0] difference(input logic [9:0] minuend, input logic [9:0] subtrahend);
    logic [9:0]  half_sum;
    logic [10:0] carry_generate;
    logic [10:0] carry_propagate;
    logic [10:0] next_generate;
    logic [10:0] next_propagate;
    half_sum = minuend ^ ~subtrahend;
    carry_generate = {minuend & ~subtrahend, 1'b1};
    carry_propagate = {half_sum, 1'b0};
    for (int span = 1; span < 11; span = span * 2) begin
      next_generate = carry_generate;
      next_propagate = carry_propagate;
      for (int i = span; i < 11; i++) begin
        next_generate[i] = carry_generate[i] || (carry_propagate[i] && carry_generate[i-span]);
        next_propagate[i] = carry_propagate[i] && carry_propagate[i-span];
      end
      carry_generate = next_generate;
      carry_propagate = next_propagate;
    end
    return half_sum ^ carry_generate[9:0];
  endfunction

  logic [RING_W-2:0]   weight_half;
  logic [RING_W-2:0]   weight_half_next;
  logic [RING_W-2:0]   weight_working;
  logic [9:0]          reach;
  logic [9:0]          slack;
  logic                tight;
  logic                slack_negative;
  logic                u_grows;
  logic                v_grows;
  logic                u_stays;
  logic                v_stays;
  logic                active;
  logic                half_limit;
  logic                full_limit;
  logic                no_limit;
  logic                conflict;
  logic                link;
  logic                absorb_u_check;
  logic                absorb_v_check;
  logic [SAT_W-1:0]    limit_next;

  // copy the working weight from the ring
  always_comb begin
    weight_half_next = ring_weight;
    if (weight_half_next == '0) begin
      weight_half_next = HALF_DEFAULT;
    end
  end

  always_ff @(posedge weight_clk) begin
    weight_half <= weight_half_next;
  end

  // The copy has no reset, so its gate opens only on a qualified apply. Until
  // the first copy after a core reset the edge uses the default weight.
  assign weight_working = weight_loaded ? weight_half : HALF_DEFAULT;

  // The far end of a forward edge arrives late on the east link, so take
  // the near end off the weight first and leave one adder and one compare
  // for the far end.
  assign reach = {2'b00, weight_working, 1'b0} - {2'b00, u_grown};
  assign slack = FORWARD ? difference(reach, {2'b00, v_grown}) : reach - {2'b00, v_grown};
  assign tight = reach == {2'b00, v_grown};
  assign slack_negative = slack[9];

  // classify the endpoints
  assign u_grows = u_speed == SPEED_GROW;
  assign v_grows = v_speed == SPEED_GROW;
  assign u_stays = u_speed == SPEED_STAY;
  assign v_stays = v_speed == SPEED_STAY;
  assign active = exists && (u_node != v_node);
  assign half_limit = active && u_grows && v_grows;
  assign full_limit = active && ((u_grows && v_stays) || (v_grows && u_stays));

  // Choose the step limit, all ones for none and 0 for a negative slack.
  // The slack bits come last, so they enter the final gate.
  assign no_limit = !(half_limit || full_limit);

  always_comb begin
    for (int i = 0; i < SAT_W; i++) begin
      limit_next[i] = no_limit || (!slack_negative && ((full_limit && slack[i]) || (half_limit && slack[i+1])));
    end
  end

  // sort the tight edge
  assign conflict = tight && (half_limit
                              || (active && u_grows && v_stays && !v_free)
                              || (active && v_grows && u_stays && !u_free));
  assign absorb_v_check = tight && active && u_grows && v_free;
  assign absorb_u_check = tight && active && v_grows && u_free;
  assign link = exists && tight && ((u_in_a && v_in_b) || (u_in_b && v_in_a));

  // register the check
  always_ff @(posedge check_clk) begin
    limit <= limit_next;
    selected <= find_link ? link : conflict;
    absorb_u <= absorb_u_check;
  end

  // A forward edge's far-end flag leaves the tile on the east link, so it
  // carries the one-shot grow check or the pushed flip bit.
  always_ff @(posedge check_clk) begin
    if (FORWARD) begin
      absorb_v <= rst_n && ((grow_check && absorb_v_check) || (push && flip));
    end else begin
      absorb_v <= absorb_v_check;
    end
  end

  // keep the correction flip bit
  always_ff @(posedge flip_clk) begin
    if (flip_clear) begin
      flip <= 1'b0;
    end else if (flip_toggle) begin
      flip <= !flip;
    end
  end

  a_limit_not_negative: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (half_limit || full_limit) |-> !slack_negative);

endmodule
