// Unknown-value watch on one output

`timescale 1ns/1ps

module x_reset_watch #(
  parameter int    WIDTH = 1,
  parameter string NAME = "",
  parameter bit    JUDGED = 1'b1
) (
  input logic             clk,
  input logic             enable,
  input logic             valid,
  input logic [WIDTH-1:0] value
);

  int      samples = 0;
  int      unknown = 0;
  realtime first = 0.0;

  // Sample mid-cycle, and read a value whenever its valid is not 0
  always @(negedge clk) begin
    if (enable && valid !== 1'b0) begin
      samples++;
      if ($isunknown(value)) begin
        if (unknown == 0) begin
          first = $realtime;
          if (JUDGED) begin
            $error("%s is unknown at %0.1f ns: %b", NAME, $realtime, value);
          end
        end
        unknown++;
      end
    end
  end

  final begin
    $display("XRESET %s %s samples %0d unknown %0d first %0.3f", NAME, JUDGED ? "judged" : "info",
             samples, unknown, first);
  end

endmodule
