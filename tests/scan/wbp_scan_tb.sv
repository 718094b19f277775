`timescale 1ns/1ps

module wbp_scan_tb;

  parameter int SCAN_CHAINS = 26;
  parameter int CYCLES = 1000;

  localparam realtime HALF_PERIOD = 5.0;

  logic clk;
  logic pclk;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [SCAN_CHAINS-1:0] observed;
  logic [SCAN_CHAINS-1:0] pattern [0:CYCLES-1];
  string pattern_file;

  wbp dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .pclk     (pclk),
    .presetn  (1'b1),
    .in_valid (1'b0),
    .in_ready (),
    .in_addr  (40'd0),
    .in_data  (512'd0),
    .rq_valid (),
    .rq_ready (1'b0),
    .rq_page  (),
    .rb_valid (1'b0),
    .rb_ready (),
    .rb_cw    (4'd0),
    .rb_data  (256'd0),
    .cw_valid (),
    .cw_ready (1'b0),
    .cw_die   (),
    .cw_last  (),
    .cw_data  (),
    .cr_valid (1'b0),
    .cr_ready (),
    .cr_die   (4'd0),
    .cr_beats (8'd0),
    .paddr    (12'd0),
    .psel     (1'b0),
    .penable  (1'b0),
    .pwrite   (1'b0),
    .pwdata   (32'd0),
    .prdata   (),
    .pready   (),
    .pslverr  (),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // both clocks at the shift rate, rising together
  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    forever begin
      #HALF_PERIOD;
      clk = ~clk;
      pclk = ~pclk;
    end
  end

  // inputs change and outputs are sampled on the falling edge
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file)) begin
      $display("SHIFT ERROR no +pattern file");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      observed = scan_out;
      scan_in = pattern[cycle];
      $display("SHIFT %0d %b %b", cycle, scan_in, observed);
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
