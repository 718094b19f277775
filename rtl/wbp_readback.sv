module wbp_readback #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  core_ready,

  input  logic                  rb_valid,
  output logic                  rb_ready,
  input  logic [3:0]            rb_cw,
  input  logic [255:0]          rb_data,

  input  logic [LANES-1:0][2:0] look_seq,
  input  logic [LANES-1:0][3:0] look_cw,
  output logic [LANES-1:0]      look_hit,
  output logic [LANES-1:0][3:0] look_slot,

  input  logic                  line_req,
  input  logic [3:0]            line_slot,
  input  logic [3:0]            line_line,
  input  logic [LANES-1:0]      line_lane,
  input  logic [LANES-1:0]      release_req,
  input  logic [LANES-1:0][3:0] release_slot,

  output logic                  line_valid,
  output logic [LANES-1:0]      line_valid_lane,
  output logic [511:0]          line_data
);

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_FILLING,
    SLOT_FULL
  } slot_state_t;

  slot_state_t [15:0]       slot_state;
  logic [15:0][6:0]         slot_tag;
  logic [15:0]              slot_free;
  logic [15:0]              slot_full;
  logic [3:0]               free_slot;
  logic [4:0]               free_count;
  logic [4:0]               free_count_next;

  logic                     accept;
  logic [4:0]               in_beat;
  logic [4:0]               in_beat_next;
  logic [3:0]               in_slot;
  logic [3:0]               beat_slot;
  logic [3:0]               in_codewords;
  logic [2:0]               in_seq;

  logic                     main_valid;
  logic [3:0]               main_slot;
  logic [4:0]               main_beat;
  logic [255:0]             main_data;
  logic                     spare_valid;
  logic                     spare_valid_next;
  logic [3:0]               spare_slot;
  logic [4:0]               spare_beat;
  logic [255:0]             spare_data;
  logic                     pop;
  logic                     main_load;
  logic                     main_clk;
  logic                     spare_clk;

  logic                     read_done;
  logic [LANES-1:0]         read_done_lane;
  logic                     line_clk;

  logic [3:0]               macro_ce;
  logic [3:0]               macro_we;
  logic [7:0]               macro_addr;
  logic [3:0][127:0]        macro_rdata;

  // slot map
  always_comb begin
    free_slot = '0;
    for (int s = 15; s >= 0; s--) begin
      slot_free[s] = slot_state[s] == SLOT_FREE;
      slot_full[s] = slot_state[s] == SLOT_FULL;
      if (slot_free[s]) begin
        free_slot = 4'(s);
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_look
    always_comb begin
      look_hit[l] = 1'b0;
      look_slot[l] = '0;
      for (int s = 0; s < 16; s++) begin
        if (slot_full[s] & (slot_tag[s] == {look_seq[l], look_cw[l]})) begin
          look_hit[l] = 1'b1;
          look_slot[l] = 4'(s);
        end
      end
    end
  end

  // beat intake
  assign accept = rb_valid & rb_ready;
  assign beat_slot = (in_beat == 5'd0) ? free_slot : in_slot;
  assign in_beat_next = in_beat + 5'(accept);

  always_comb begin
    free_count_next = free_count;
    if (accept & (in_beat == 5'd0)) begin
      free_count_next = free_count_next - 5'd1;
    end
    for (int l = 0; l < LANES; l++) begin
      if (release_req[l]) begin
        free_count_next = free_count_next + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_beat <= '0;
      in_codewords <= '0;
      in_seq <= '0;
      free_count <= 5'd16;
      rb_ready <= 1'b0;
    end else begin
      in_beat <= in_beat_next;
      if (accept & (in_beat == 5'd31)) begin
        in_codewords <= in_codewords + 4'd1;
        if (in_codewords == 4'd15) begin
          in_seq <= in_seq + 3'd1;
        end
      end
      free_count <= free_count_next;
      rb_ready <= core_ready & ~spare_valid_next & ((in_beat_next != 5'd0) | (free_count_next != 5'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (accept & (in_beat == 5'd0)) begin
      in_slot <= free_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 16; s++) begin
        slot_state[s] <= SLOT_FREE;
      end
    end else begin
      if (accept & (in_beat == 5'd0)) begin
        slot_state[free_slot] <= SLOT_FILLING;
      end
      if (pop & (main_beat == 5'd31)) begin
        slot_state[main_slot] <= SLOT_FULL;
      end
      for (int l = 0; l < LANES; l++) begin
        if (release_req[l]) begin
          slot_state[release_slot[l]] <= SLOT_FREE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept & (in_beat == 5'd0)) begin
      slot_tag[free_slot] <= {in_seq, rb_cw};
    end
  end

  // skid buffer
  // A merge line read takes all four macros and wins, so the beat in front
  // waits a cycle. rb_ready is registered and drops one cycle later.
  assign pop = main_valid & ~line_req;
  assign main_load = pop | ~main_valid;
  assign spare_valid_next = main_load ? 1'b0 : (spare_valid | accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid <= spare_valid | accept;
      end
      spare_valid <= spare_valid_next;
    end
  end

  wbp_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load & (spare_valid | accept)),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (spare_valid) begin
      main_slot <= spare_slot;
      main_beat <= spare_beat;
      main_data <= spare_data;
    end else begin
      main_slot <= beat_slot;
      main_beat <= in_beat;
      main_data <= rb_data;
    end
  end

  wbp_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (accept & ~main_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_slot <= beat_slot;
    spare_beat <= in_beat;
    spare_data <= rb_data;
  end

  // merge reads
  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
      line_valid <= 1'b0;
    end else begin
      read_done <= line_req;
      line_valid <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    if (line_req) begin
      read_done_lane <= line_lane;
    end
    if (read_done) begin
      line_valid_lane <= read_done_lane;
    end
  end

  // read-back macros
  assign macro_addr = line_req ? {line_slot, line_line} : {main_slot, main_beat[4:1]};

  for (genvar q = 0; q < 4; q++) begin : g_macro
    assign macro_we[q] = pop & (main_beat[0] == q[1]);
    assign macro_ce[q] = line_req | macro_we[q];

    wbp_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (macro_ce[q]),
      .we    (macro_we[q]),
      .addr  (macro_addr),
      .wdata (main_data[128 * q[0] +: 128]),
      .rdata (macro_rdata[q])
    );
  end

  // line register beside the macros
  wbp_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_data <= macro_rdata;
  end

endmodule
