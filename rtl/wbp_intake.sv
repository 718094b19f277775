module wbp_intake (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [1:0]   phase,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [39:0]  in_addr,
  input  logic [511:0] in_data,

  input  logic         ready_next,
  output logic         held_valid,
  output logic [31:0]  held_page,

  output logic         line_valid,
  output logic         line_read,
  output logic [39:0]  line_addr,
  output logic [511:0] line_data,

  output logic [31:0]  st_lines_accepted
);

  logic accept;
  logic read_stage;
  logic line_clk;

  assign accept = in_valid & in_ready;

  // ready is only ever high in the cycle two before an intake read
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next;
    end
  end

  // held line sample
  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (phase == 2'd1) begin
      held_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      held_page <= in_addr[39:8];
    end
  end

  // line register
  // The register loads in every cycle in which in_ready is high, with or
  // without a line, and line_valid qualifies what it holds. Its clock gate
  // then takes its enable from a flip-flop: from in_valid, whose budget is
  // counted from the registers' clock, the enable missed the gate's clock,
  // which runs ahead of the 552 flip-flops it feeds. in_ready is high at
  // most one cycle in four, so the register keeps each line for the three
  // cycles in which the store and the merge read it.
  wbp_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (in_ready),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_addr <= in_addr;
    line_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= 1'b0;
      read_stage <= 1'b0;
    end else begin
      line_valid <= accept;
      read_stage <= line_valid;
    end
  end

  assign line_read = read_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      st_lines_accepted <= '0;
    end else if (line_valid) begin
      st_lines_accepted <= st_lines_accepted + 32'd1;
    end
  end

endmodule
