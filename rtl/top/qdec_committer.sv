// Correction committer

module qdec_committer
  import qdec_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_next_n,
  input  logic              scan_en,

  input  logic              commit_valid,
  output logic              commit_ready,
  input  logic [CORR_W-1:0] commit_word,

  output logic              corr_valid,
  input  logic              corr_ready,
  output logic [CORR_W-1:0] corr_data
);

  localparam int DEPTH = 256;
  localparam int POINTER_W = 8;
  localparam int COUNT_W = POINTER_W + 1;

  logic                 ready_q;
  logic                 accept;
  logic                 write_valid_q;
  logic [CORR_W-1:0]    write_word_q;
  logic                 write_now;
  logic                 read_request;
  logic                 read_now;
  logic [POINTER_W-1:0] write_pointer_q;
  logic [POINTER_W-1:0] read_pointer_q;
  logic [COUNT_W-1:0]   stored_q;
  logic                 stored_any_q;
  logic [COUNT_W-1:0]   stored_next;
  logic                 count_ge_254;
  logic                 count_ge_255;
  logic                 count_full;
  logic                 full_if_accept;
  logic                 full_if_idle;
  logic                 sram_enable;
  logic [POINTER_W-1:0] sram_address;
  logic [CORR_W-1:0]    read_data;
  logic                 arriving_q;
  logic                 head_valid_q;
  logic                 head_valid_next;
  logic                 port_valid_q;
  logic                 spare_valid_q;
  logic [CORR_W-1:0]    head_q;
  logic [CORR_W-1:0]    spare_q;
  logic                 take;
  logic                 head_load;
  logic                 head_clk;
  logic                 spare_load;

  // Take words from the controller
  assign commit_ready = ready_q;
  assign accept = commit_valid & ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_word_q <= commit_word;
    end
  end

  // Give a write priority over a read in the same cycle. The read request stays
  // up and is served in the next free cycle, so a write never waits.
  assign write_now = write_valid_q;
  assign read_request = stored_any_q & (~head_valid_q | (~spare_valid_q & ~arriving_q));
  assign read_now = read_request & ~write_now;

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

  // Count words in the SRAM, where a write and a read never share a cycle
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

  // Decide ready for the next cycle, counting a word taken at this edge. The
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= accept ? !full_if_accept : !full_if_idle;
    end
  end

  // Share the single port
  assign sram_enable = write_now | read_now;
  assign sram_address = write_now ? write_pointer_q : read_pointer_q;

  qdec_sram_256x128 u_flips (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_now),
    .address    (sram_address),
    .write_data (write_word_q),
    .read_data  (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arriving_q <= 1'b0;
    end else begin
      arriving_q <= read_now;
    end
  end

  // Drive the port from a register
  assign corr_valid = port_valid_q;
  assign take = port_valid_q & corr_ready;

  // Hold two words, the head on the port
  assign head_load = ~head_valid_q | take;
  assign spare_load = arriving_q & head_valid_q & ~spare_valid_q;
  assign head_valid_next = arriving_q | spare_valid_q | (head_valid_q & ~take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      spare_valid_q <= head_valid_q & ~take & (spare_valid_q | arriving_q);
    end
  end

  // Drop valid in the same cycle as the synchronized reset asserts, from the
  // synchronizer's next value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= rst_next_n & head_valid_next;
    end
  end

  // Gate the head's clock with its load enable, so that corr_ready drives one
  // clock gate and a few flags. A 128-bit enable tree from the port would take
  // most of the cycle that its input budget leaves.
  qdec_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= spare_valid_q ? spare_q : read_data;
  end

  // Load the spare without looking at corr_ready
  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_q <= read_data;
    end
  end

  assign corr_data = head_q;

endmodule
