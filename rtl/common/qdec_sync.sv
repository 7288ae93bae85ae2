// Bit synchronizer

module qdec_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sample;
  logic [WIDTH-1:0] settle;

  // The first stage has no reset, so no gate stands between the other
  // domain and the flop that may go metastable.
  always_ff @(posedge clk) begin
    sample <= d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      settle <= sample;
      q <= settle;
    end
  end

endmodule
