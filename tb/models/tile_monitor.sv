// Process and thermal monitor model

module tile_monitor (
  input  logic       clk,
  output logic [7:0] code
);

  int tile = -1;

  // Take the tile index from the instance path
  initial begin
    tile = qdec_tb_pkg::monitor_tile($sformatf("%m"));
  end

  // Present the tile's code, or unknowns for a monitor outside a tile
  always @(posedge clk) begin
    if (tile >= 0) begin
      code <= qdec_tb_pkg::monitor_code[tile];
    end else begin
      code <= 'x;
    end
  end

endmodule
