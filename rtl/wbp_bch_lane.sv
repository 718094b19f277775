module wbp_bch_lane
  import wbp_bch_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   in_valid,
  input  logic [WORD_BITS-1:0]   in_data,
  input  logic                   in_first,
  input  logic [3:0]             in_die,
  input  logic                   in_page_last,
  output logic                   in_ready,

  output logic                   out_valid,
  output logic [WORD_BITS-1:0]   out_data,
  output logic                   out_first,
  output logic [3:0]             out_die,
  output logic                   out_page_last,
  input  logic                   out_ready,

  output logic                   out_parity_valid,
  output logic [383:0]           out_parity,
  input  logic                   out_parity_ready
);

  localparam int META_BITS = 6;

  logic                   main_valid;
  logic [WORD_BITS-1:0]   main_data;
  logic [META_BITS-1:0]   main_meta;
  logic                   spare_valid;
  logic [WORD_BITS-1:0]   spare_data;
  logic [META_BITS-1:0]   spare_meta;
  logic                   accept;
  logic                   advance;
  logic                   main_load;
  logic                   spare_load;
  logic                   main_clk;
  logic                   spare_clk;

  logic [PARITY_BITS-1:0] state;
  logic [PARITY_BITS-1:0] state_in;
  logic [PARITY_BITS-1:0] state_next;
  logic                   state_clk;
  logic [6:0]             word_count;
  logic                   last_word;
  logic                   parity_held;
  logic                   parity_blocks;

  // input skid
  assign in_ready = ~spare_valid;
  assign accept = in_valid & in_ready;
  assign main_load = advance | ~main_valid;
  assign spare_load = accept & ~main_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid <= spare_valid | accept;
        spare_valid <= 1'b0;
      end else if (accept) begin
        spare_valid <= 1'b1;
      end
    end
  end

  wbp_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load & (spare_valid | in_valid)),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (spare_valid) begin
      main_data <= spare_data;
      main_meta <= spare_meta;
    end else begin
      main_data <= in_data;
      main_meta <= {in_page_last, in_die, in_first};
    end
  end

  wbp_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
    spare_meta <= {in_page_last, in_die, in_first};
  end

  // word hand-off
  // A new codeword waits while the previous parity still sits in the state
  // register, because the state doubles as the parity output.
  assign parity_blocks = main_meta[0] & parity_held & ~out_parity_ready;
  assign out_valid = main_valid & ~parity_blocks;
  assign out_data = main_data;
  assign out_first = main_meta[0];
  assign out_die = main_meta[4:1];
  assign out_page_last = main_meta[5];
  assign advance = out_valid & out_ready;

  // parity update
  assign state_in = main_meta[0] ? '0 : state;

  for (genvar j = 0; j < PARITY_BITS; j++) begin : g_row
    assign state_next[j] = ^(state_in & STATE_MASK[j]) ^ ^(main_data & WORD_MASK[j]);
  end

  wbp_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    state <= state_next;
  end

  // codeword end
  assign last_word = ~main_meta[0] & (word_count == 7'd127);

  always_ff @(posedge clk) begin
    if (rst) begin
      word_count <= '0;
      parity_held <= 1'b0;
    end else begin
      if (advance) begin
        word_count <= main_meta[0] ? 7'd1 : word_count + 7'd1;
      end
      if (advance & last_word) begin
        parity_held <= 1'b1;
      end else if (out_parity_ready) begin
        parity_held <= 1'b0;
      end
    end
  end

  assign out_parity_valid = parity_held;
  assign out_parity = {48'b0, state};

endmodule
