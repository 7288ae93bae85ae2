// Weight ring stage

module qdec_ring_stage
  import qdec_pkg::*;
(
  input  logic              clk,
  input  logic              load,
  input  logic [RING_W-1:0] load_data,
  input  logic [RING_W-1:0] shift_in,
  output logic [RING_W-1:0] q
);

  always_ff @(posedge clk) begin
    if (load) begin
      q <= load_data;
    end else begin
      q <= shift_in;
    end
  end

endmodule
