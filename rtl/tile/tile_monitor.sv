// Process and thermal monitor

module tile_monitor (
  input  logic       clk,
  output logic [7:0] code
);

endmodule
