// Round loader

module qdec_loader
  import qdec_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    history_valid,
  output logic                    history_read,
  input  logic                    history_taken,
  input  logic [SYN_W-1:0]        history_data,

  output logic                    round_valid,
  input  logic                    round_ready,
  output logic [MAX_VERTICES-1:0] round_defects,
  output logic [TAG_W-1:0]        round_tag,
  output logic                    round_last,
  output logic [5:0]              round_count
);

  localparam int COUNT_LSB = SYN_LAST_BIT + 1;
  localparam int ROUND_W = COUNT_LSB + 6;

  logic               arriving_q;
  logic               head_valid_q;
  logic               spare_valid_q;
  logic [ROUND_W-1:0] head_q;
  logic [ROUND_W-1:0] spare_q;
  logic               take;
  logic               head_load;
  logic               spare_load;

  // Request a round only while the buffer has room for it beside the one in flight
  assign history_read = history_valid & (~head_valid_q | (~spare_valid_q & ~arriving_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arriving_q <= 1'b0;
    end else begin
      arriving_q <= history_taken;
    end
  end

  // Hold two rounds, the head on the outputs
  assign take = head_valid_q & round_ready;
  assign head_load = ~head_valid_q | take;
  assign spare_load = arriving_q & head_valid_q & ~spare_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      head_valid_q <= arriving_q | spare_valid_q | (head_valid_q & ~take);
      spare_valid_q <= head_valid_q & ~take & (spare_valid_q | arriving_q);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_q <= spare_valid_q ? spare_q : history_data[ROUND_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_q <= history_data[ROUND_W-1:0];
    end
  end

  // Split the entry
  assign round_valid = head_valid_q;
  assign round_defects = head_q[MAX_VERTICES-1:0];
  assign round_tag = head_q[SYN_TAG_LSB +: TAG_W];
  assign round_last = head_q[SYN_LAST_BIT];
  assign round_count = head_q[COUNT_LSB +: 6];

endmodule
