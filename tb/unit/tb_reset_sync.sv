// Reset synchronizer unit test

module tb_reset_sync;

  localparam int STAGES = 3;

  logic clk = 1'b0;
  logic test_mode = 1'b0;
  logic raw_n = 1'b1;
  logic rst_n;
  logic rst_next_n;
  int   errors = 0;

  always #0.5 clk = ~clk;

  qdec_reset_sync u_reset_sync (
    .clk        (clk),
    .test_mode  (test_mode),
    .rst_in_n   (raw_n),
    .rst_out_n  (rst_n),
    .rst_next_n (rst_next_n)
  );

  // Expect the raw value of three edges ago, and of two for the next value, sampled between edges
  logic [STAGES-1:0] history = '0;
  bit                primed = 1'b0;
  int                edges = 0;

  always @(posedge clk) begin
    history <= {history[STAGES-2:0], raw_n};
    edges++;
    primed <= (edges >= STAGES);
  end

  always @(negedge clk) begin
    if (!test_mode && primed && rst_n !== history[STAGES-1]) begin
      $error("output %b, expected %b", rst_n, history[STAGES-1]);
      errors++;
    end
    if (!test_mode && primed && rst_next_n !== history[STAGES-2]) begin
      $error("next value %b, expected %b", rst_next_n, history[STAGES-2]);
      errors++;
    end
    if (test_mode && (rst_n !== raw_n || rst_next_n !== raw_n)) begin
      $error("test mode: output %b and next value %b, raw %b", rst_n, rst_next_n, raw_n);
      errors++;
    end
  end

  // Check that the output only changes just after a rising edge
  time last_rise = 0;

  always @(posedge clk) begin
    last_rise = $time;
  end

  always @(rst_n) begin
    if (!test_mode && primed && $time - last_rise > 0.2) begin
      $error("output changed %0t after the clock edge", $time - last_rise);
      errors++;
    end
  end

  initial begin
    $display("tb_reset_sync: assertion and release");
    raw_n = 1'b0;
    repeat (6) @(posedge clk);
    if (rst_n !== 1'b0) begin
      $error("output not asserted after %0d edges", 6);
      errors++;
    end
    for (int trial = 0; trial < 200; trial++) begin
      #($urandom_range(20000) / 1000.0);
      raw_n = ~raw_n;
    end

    $display("tb_reset_sync: test mode");
    test_mode = 1'b1;
    for (int trial = 0; trial < 50; trial++) begin
      #($urandom_range(3000) / 1000.0);
      raw_n = ~raw_n;
      #0.01;
    end
    test_mode = 1'b0;
    raw_n = 1'b1;
    repeat (4) @(posedge clk);

    if (errors != 0) begin
      $fatal(1, "tb_reset_sync: FAIL, %0d errors", errors);
    end
    $display("tb_reset_sync: PASS");
    $finish;
  end

endmodule
