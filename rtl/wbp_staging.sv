module wbp_staging #(
  parameter int LANES = 2,
  parameter int OUTPUT_DEPTH = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic [LANES-1:0]        lane_valid,
  input  logic [LANES-1:0][63:0]  lane_data,
  input  logic [LANES-1:0]        lane_first,
  input  logic [LANES-1:0][3:0]   lane_die,
  input  logic [LANES-1:0]        lane_page_last,
  output logic [LANES-1:0]        lane_ready,

  input  logic [LANES-1:0]        lane_parity_valid,
  input  logic [LANES-1:0][383:0] lane_parity,
  output logic [LANES-1:0]        lane_parity_ready,

  output logic                    beat_valid,
  output logic [127:0]            beat_data,
  output logic [3:0]              beat_die,
  output logic                    beat_last,
  output logic                    beat_page_last,
  input  logic                    beat_credit
);

  localparam int AREAS = 8;
  localparam int ENTRIES = 4;
  localparam int CREDIT_BITS = $clog2(OUTPUT_DEPTH + 1);

  // lane side
  logic [LANES-1:0][6:0]        word_index;
  logic [LANES-1:0][2:0]        lane_area;
  logic [LANES-1:0][1:0]        lane_entry;
  logic [LANES-1:0][63:0]       low_half;
  logic [LANES-1:0]             accept;
  logic [LANES-1:0][1:0]        pending_valid;
  logic [LANES-1:0][1:0][127:0] pending_data;
  logic [LANES-1:0][1:0][7:0]   pending_addr;
  logic [LANES-1:0][1:0]        grant;
  logic [LANES-1:0]             parity_accept;

  // codeword areas and parity queue
  logic [AREAS-1:0][6:0]        area_words;
  logic [AREAS-1:0][1:0]        area_written;
  logic [AREAS-1:0][3:0]        area_die;
  logic [AREAS-1:0]             area_page_last;
  logic [ENTRIES-1:0]           entry_valid;
  logic [ENTRIES-1:0][335:0]    entry_parity;

  // read side
  logic [2:0]                   out_area;
  logic [6:0]                   out_beat;
  logic                         out_active;
  logic [CREDIT_BITS-1:0]       credits;
  logic                         start_ready;
  logic                         issue;
  logic [1:0]                   read_busy;
  logic                         capture;
  logic                         capture_macro;
  logic                         capture_parity;
  logic [1:0]                   capture_part;
  logic [2:0]                   capture_area;
  logic                         capture_last;

  // macros
  logic [1:0]                   macro_ce;
  logic [1:0]                   macro_we;
  logic [1:0][7:0]              macro_addr;
  logic [1:0][127:0]            macro_wdata;
  logic [1:0][127:0]            macro_rdata;

  // lane words
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        half_clk;
    logic [63:0] half;

    assign lane_ready[l] = ~word_index[l][0] | ~pending_valid[l][word_index[l][1]] | grant[l][word_index[l][1]];
    assign accept[l] = lane_valid[l] & lane_ready[l];
    assign parity_accept[l] = lane_parity_valid[l] & lane_parity_ready[l];
    assign lane_parity_ready[l] = ~entry_valid[lane_entry[l]];

    always_ff @(posedge clk) begin
      if (rst) begin
        word_index[l] <= '0;
        lane_area[l] <= 3'(l);
        lane_entry[l] <= 2'(l);
        pending_valid[l] <= '0;
      end else begin
        if (accept[l]) begin
          word_index[l] <= word_index[l] + 7'd1;
        end
        if (accept[l] & (word_index[l] == 7'd127)) begin
          lane_area[l] <= lane_area[l] + 3'(LANES);
        end
        if (parity_accept[l]) begin
          lane_entry[l] <= lane_entry[l] + 2'(LANES);
        end
        for (int m = 0; m < 2; m++) begin
          if (accept[l] & word_index[l][0] & (word_index[l][1] == m[0])) begin
            pending_valid[l][m] <= 1'b1;
          end else if (grant[l][m]) begin
            pending_valid[l][m] <= 1'b0;
          end
        end
      end
    end

    wbp_clock_gate u_half_gate (
      .clk       (clk),
      .enable    (accept[l] & ~word_index[l][0]),
      .scan_en   (scan_en),
      .gated_clk (half_clk)
    );

    always_ff @(posedge half_clk) begin
      half <= lane_data[l];
    end

    assign low_half[l] = half;

    for (genvar m = 0; m < 2; m++) begin : g_pending
      logic         pending_clk;
      logic [127:0] data;
      logic [7:0]   addr;

      wbp_clock_gate u_pending_gate (
        .clk       (clk),
        .enable    (accept[l] & word_index[l][0] & (word_index[l][1] == m[0])),
        .scan_en   (scan_en),
        .gated_clk (pending_clk)
      );

      always_ff @(posedge pending_clk) begin
        data <= {lane_data[l], low_half[l]};
        addr <= {lane_area[l], word_index[l][6:2]};
      end

      assign pending_data[l][m] = data;
      assign pending_addr[l][m] = addr;
    end
  end

  // write grants
  // Output reads take their macro first and lane 0 wins a tie. Lane 1 is not
  // starved, because a lane fills each of its two slots at most once in four
  // cycles while each macro is free at least every other cycle.
  always_comb begin
    grant = '0;
    for (int m = 0; m < 2; m++) begin
      logic taken;
      taken = read_busy[m];
      for (int l = 0; l < LANES; l++) begin
        if (pending_valid[l][m] & ~taken) begin
          grant[l][m] = 1'b1;
          taken = 1'b1;
        end
      end
    end
  end

  // area bookkeeping
  always_comb begin
    area_written = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int m = 0; m < 2; m++) begin
        if (grant[l][m]) begin
          area_written[pending_addr[l][m][7:5]] = area_written[pending_addr[l][m][7:5]] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      area_words <= '0;
    end else begin
      for (int a = 0; a < AREAS; a++) begin
        if (issue & ~out_active & (out_area == a[2:0])) begin
          area_words[a] <= '0;
        end else begin
          area_words[a] <= area_words[a] + 7'(area_written[a]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (accept[l] & lane_first[l]) begin
        area_die[lane_area[l]] <= lane_die[l];
        area_page_last[lane_area[l]] <= lane_page_last[l];
      end
    end
  end

  // parity queue
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        for (int l = 0; l < LANES; l++) begin
          if (parity_accept[l] & (lane_entry[l] == e[1:0])) begin
            entry_valid[e] <= 1'b1;
          end
        end
        if (capture & capture_last & (capture_area[1:0] == e[1:0])) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic         entry_clk;
    logic         entry_load;
    logic [335:0] entry_next;
    logic [335:0] parity;

    always_comb begin
      entry_load = 1'b0;
      entry_next = lane_parity[0][335:0];
      for (int l = 0; l < LANES; l++) begin
        if (parity_accept[l] & (lane_entry[l] == e[1:0])) begin
          entry_load = 1'b1;
          entry_next = lane_parity[l][335:0];
        end
      end
    end

    wbp_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      parity <= entry_next;
    end

    assign entry_parity[e] = parity;
  end

  // read issue
  assign start_ready = (area_words[out_area] == 7'd64) & entry_valid[out_area[1:0]];
  assign issue = (credits != '0) & (out_active | start_ready);
  assign read_busy[0] = issue & ~out_beat[6] & ~out_beat[0];
  assign read_busy[1] = issue & ~out_beat[6] & out_beat[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_area <= '0;
      out_beat <= '0;
      out_active <= 1'b0;
      credits <= CREDIT_BITS'(OUTPUT_DEPTH);
      capture <= 1'b0;
    end else begin
      if (issue) begin
        if (out_beat == 7'd66) begin
          out_beat <= '0;
          out_active <= 1'b0;
          out_area <= out_area + 3'd1;
        end else begin
          out_beat <= out_beat + 7'd1;
          out_active <= 1'b1;
        end
      end
      credits <= credits - CREDIT_BITS'(issue) + CREDIT_BITS'(beat_credit);
      capture <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      capture_macro <= out_beat[0];
      capture_parity <= out_beat[6];
      capture_part <= out_beat[1:0];
      capture_area <= out_area;
      capture_last <= out_beat == 7'd66;
    end
  end

  // staging macros
  for (genvar m = 0; m < 2; m++) begin : g_macro
    always_comb begin
      macro_we[m] = 1'b0;
      macro_addr[m] = {out_area, out_beat[5:1]};
      macro_wdata[m] = pending_data[0][m];
      for (int l = 0; l < LANES; l++) begin
        if (grant[l][m]) begin
          macro_we[m] = 1'b1;
          macro_addr[m] = pending_addr[l][m];
          macro_wdata[m] = pending_data[l][m];
        end
      end
      macro_ce[m] = read_busy[m] | macro_we[m];
    end

    wbp_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (macro_ce[m]),
      .we    (macro_we[m]),
      .addr  (macro_addr[m]),
      .wdata (macro_wdata[m]),
      .rdata (macro_rdata[m])
    );
  end

  // beat register
  logic         beat_clk;
  logic [383:0] parity_word;

  wbp_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  assign parity_word = {48'b0, entry_parity[capture_area[1:0]]};

  always_ff @(posedge beat_clk) begin
    if (capture_parity) begin
      beat_data <= parity_word[128 * capture_part +: 128];
    end else begin
      beat_data <= macro_rdata[capture_macro];
    end
    beat_die <= area_die[capture_area];
    beat_last <= capture_last;
    beat_page_last <= area_page_last[capture_area];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= capture;
    end
  end

endmodule
