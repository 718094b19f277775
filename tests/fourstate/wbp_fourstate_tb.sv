`timescale 1ns/1ps

module wbp_fourstate_tb;

  localparam realtime CLK_HALF = 0.444;
  localparam realtime PCLK_HALF = 5.0;
  localparam realtime RESET_TIME = 80.0;
  localparam int RUN_CYCLES = 1000;
  localparam int SWEEP_MIN_CYCLES = 256;
  localparam int REPORT_LIMIT = 20;
  localparam int SCAN_CHAINS = 26;

  // Checking starts 60 ns into the reset. By then presetn has passed its
  // synchroniser and three pclk edges, the slower of the two domains.
  localparam realtime CHECK_FROM = 60.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [39:0]  in_addr = '0;
  logic [511:0] in_data = '0;

  logic         rq_valid;
  logic         rq_ready = 1'b0;
  logic [31:0]  rq_page;

  logic         rb_valid = 1'b0;
  logic         rb_ready;
  logic [3:0]   rb_cw = '0;
  logic [255:0] rb_data = '0;

  logic         cw_valid;
  logic         cw_ready = 1'b0;
  logic [3:0]   cw_die;
  logic         cw_last;
  logic [127:0] cw_data;

  logic         cr_valid = 1'b0;
  logic         cr_ready;
  logic [3:0]   cr_die = '0;
  logic [7:0]   cr_beats = '0;

  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  logic         scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  wbp dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .pclk     (pclk),
    .presetn  (presetn),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_addr  (in_addr),
    .in_data  (in_data),
    .rq_valid (rq_valid),
    .rq_ready (rq_ready),
    .rq_page  (rq_page),
    .rb_valid (rb_valid),
    .rb_ready (rb_ready),
    .rb_cw    (rb_cw),
    .rb_data  (rb_data),
    .cw_valid (cw_valid),
    .cw_ready (cw_ready),
    .cw_die   (cw_die),
    .cw_last  (cw_last),
    .cw_data  (cw_data),
    .cr_valid (cr_valid),
    .cr_ready (cr_ready),
    .cr_die   (cr_die),
    .cr_beats (cr_beats),
    .paddr    (paddr),
    .psel     (psel),
    .penable  (penable),
    .pwrite   (pwrite),
    .pwdata   (pwdata),
    .prdata   (prdata),
    .pready   (pready),
    .pslverr  (pslverr),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  int failures = 0;
  int cycles = 0;
  bit released = 1'b0;
  bit sweep_ended = 1'b0;

  task automatic report(input string message);
    failures++;
    if (failures <= REPORT_LIMIT) $display("FOURSTATE FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  task automatic check_known(input string name, input logic value);
    if ($isunknown(value)) report($sformatf("%s is %b", name, value));
  endtask

  // control outputs, sampled mid-cycle
  always @(negedge clk) begin
    if ($realtime >= CHECK_FROM) begin
      check_known("in_ready", in_ready);
      check_known("rq_valid", rq_valid);
      check_known("rb_ready", rb_ready);
      check_known("cw_valid", cw_valid);
      check_known("cw_last", cw_last);
      check_known("cr_ready", cr_ready);
      check_known("pready", pready);
      check_known("pslverr", pslverr);

      if (dut.core_ready === 1'b1) begin
        if (released && !sweep_ended && cycles < SWEEP_MIN_CYCLES) begin
          report($sformatf("core_ready after %0d cycles, shorter than a sweep of %0d words", cycles, SWEEP_MIN_CYCLES));
        end
        sweep_ended = 1'b1;
      end else if (in_ready !== 1'b0) begin
        report($sformatf("in_ready is %b before the sweep has ended", in_ready));
      end
    end
    if (released) begin
      cycles++;
    end
  end

  initial begin
    #(RESET_TIME);
    rst_n = 1'b1;
    presetn = 1'b1;
    released = 1'b1;
    wait (cycles == RUN_CYCLES);
    if (!sweep_ended) begin
      report($sformatf("core_ready not high %0d cycles after reset", RUN_CYCLES));
    end
    if (failures == 0) begin
      $display("FOURSTATE PASS: control outputs known from %0.1f ns, sweep ended, %0d cycles after reset", CHECK_FROM, RUN_CYCLES);
    end else begin
      $display("FOURSTATE FAIL: %0d findings", failures);
    end
    $finish;
  end

endmodule
