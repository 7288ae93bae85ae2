// Blossom table and entry masks

module qdec_blossom_table #(
  parameter int LIMIT = 128
) (
  input  logic        clk,
  input  logic        rst_n,

  // entry access, read data in the next cycle
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [6:0]  access_index,
  input  logic [63:0] write_entry,
  output logic [63:0] read_entry,

  // allocation
  input  logic        clear,
  input  logic        allocate,
  input  logic        release_valid,
  input  logic [6:0]  release_index,
  output logic        free_valid,
  output logic [6:0]  free_index,

  // allocated entries, one at a time from a snapshot
  input  logic        scan_start,
  input  logic        scan_next,
  output logic        scan_valid,
  output logic [6:0]  scan_index,

  // entries waiting to be opened while tracing
  input  logic        ready_set,
  input  logic [6:0]  ready_set_index,
  input  logic        ready_clear,
  input  logic [6:0]  ready_clear_index,
  output logic        ready_valid,
  output logic [6:0]  ready_index
);

  logic [127:0] allocated;
  logic [127:0] ready;
  logic [127:0] usable;
  logic [127:0] scan_left;

  qdec_sram_128x64 u_sram (
    .clk        (clk),
    .enable     (access_valid),
    .write      (access_write),
    .address    (access_index),
    .write_data (write_entry),
    .read_data  (read_entry)
  );

  // Lowest set bit of a 128-bit mask
  function automatic logic [7:0] lowest(input logic [127:0] mask);
    logic [7:0] found;
    found = 8'h80;
    for (int index = 127; index >= 0; index--) begin
      if (mask[index]) begin
        found = 8'(index);
      end
    end
    return found;
  endfunction

  // Find the free, allocated and ready entries
  for (genvar index = 0; index < 128; index++) begin : g_mask
    assign usable[index] = (index < LIMIT) && !allocated[index];
  end

  logic [7:0] free_found;
  logic [7:0] scan_found;
  logic [7:0] ready_found;

  assign free_found = lowest(usable);
  assign scan_found = lowest(scan_left);
  assign ready_found = lowest(ready);
  assign free_valid = !free_found[7];
  assign free_index = free_found[6:0];
  assign scan_valid = !scan_found[7];
  assign scan_index = scan_found[6:0];
  assign ready_valid = !ready_found[7];
  assign ready_index = ready_found[6:0];

  // Keep the masks
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      allocated <= '0;
      ready <= '0;
      scan_left <= '0;
    end else begin
      if (scan_start) begin
        scan_left <= allocated;
      end else if (scan_next && scan_valid) begin
        scan_left[scan_index] <= 1'b0;
      end
      if (allocate && free_valid) begin
        allocated[free_index] <= 1'b1;
      end
      if (release_valid) begin
        allocated[release_index] <= 1'b0;
      end
      if (ready_set) begin
        ready[ready_set_index] <= 1'b1;
      end
      if (ready_clear) begin
        ready[ready_clear_index] <= 1'b0;
      end
    end
  end

endmodule
