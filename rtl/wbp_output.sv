module wbp_output #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         core_ready,
  input  logic         cmd_clear_errors,

  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [3:0]   beat_die,
  input  logic         beat_last,
  input  logic         beat_page_last,
  output logic         beat_credit,

  output logic         cw_valid,
  input  logic         cw_ready,
  output logic [3:0]   cw_die,
  output logic         cw_last,
  output logic [127:0] cw_data,

  input  logic         cr_valid,
  output logic         cr_ready,
  input  logic [3:0]   cr_die,
  input  logic [7:0]   cr_beats,

  output logic         st_cr_overflow,
  output logic         page_sent
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int ENTRY_BITS = 134;

  // credits a die must hold before the first beat of a codeword
  localparam logic [7:0] RELEASE_CREDITS = 8'd1;

  logic [DEPTH-1:0][ENTRY_BITS-1:0] fifo_entry;
  logic [POINTER_BITS-1:0]          write_pointer;
  logic [POINTER_BITS-1:0]          read_pointer;
  logic [POINTER_BITS:0]            fifo_count;
  logic [ENTRY_BITS-1:0]            head;
  logic [3:0]                       head_die;
  logic                             head_last;

  logic [15:0][7:0]                 credit;
  logic [7:0]                       head_credit;
  logic                             at_start;
  logic                             credit_ok;
  logic                             load;
  logic                             cw_page_last;
  logic                             cw_clk;

  logic                             return_valid;
  logic [3:0]                       return_die;
  logic [7:0]                       return_beats;
  logic [8:0]                       return_kept;
  logic [8:0]                       return_spent;
  logic [8:0]                       return_sum;
  logic                             return_spend;

  // beat fifo
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    wbp_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (beat_valid & (write_pointer == POINTER_BITS'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {beat_page_last, beat_last, beat_die, beat_data};
    end

    assign fifo_entry[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (beat_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (load) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + (POINTER_BITS + 1)'(beat_valid) - (POINTER_BITS + 1)'(load);
    end
  end

  assign head = fifo_entry[read_pointer];
  assign head_die = head[131:128];
  assign head_last = head[132];
  assign beat_credit = load;

  // release rule
  assign head_credit = credit[head_die];
  assign credit_ok = at_start ? (head_credit >= RELEASE_CREDITS) : (head_credit != 8'd0);
  assign load = (fifo_count != '0) & credit_ok & (~cw_valid | cw_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      at_start <= 1'b1;
      cw_valid <= 1'b0;
    end else begin
      if (load) begin
        at_start <= head_last;
        cw_valid <= 1'b1;
      end else if (cw_ready) begin
        cw_valid <= 1'b0;
      end
    end
  end

  wbp_clock_gate u_cw_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (cw_clk)
  );

  always_ff @(posedge cw_clk) begin
    {cw_die, cw_data} <= head[131:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cw_page_last <= 1'b0;
      cw_last <= 1'b0;
    end else if (load) begin
      cw_page_last <= head[133];
      cw_last <= head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      page_sent <= 1'b0;
    end else begin
      page_sent <= cw_valid & cw_ready & cw_last & cw_page_last;
    end
  end

  // credit returns
  always_ff @(posedge clk) begin
    if (rst) begin
      cr_ready <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      cr_ready <= core_ready;
      return_valid <= cr_valid & cr_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (cr_valid & cr_ready) begin
      return_die <= cr_die;
      return_beats <= cr_beats;
    end
  end

  // both sums are formed ahead of the spend, which arrives late from cw_ready
  assign return_spend = load & (head_die == return_die);
  assign return_kept = {1'b0, credit[return_die]} + {1'b0, return_beats};
  assign return_spent = return_kept - 9'd1;
  assign return_sum = return_spend ? return_spent : return_kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= '0;
      st_cr_overflow <= 1'b0;
    end else begin
      for (int d = 0; d < 16; d++) begin
        if (return_valid & (return_die == 4'(d))) begin
          credit[d] <= return_sum[8] ? 8'hff : return_sum[7:0];
        end else if (load & (head_die == 4'(d))) begin
          credit[d] <= head_credit - 8'd1;
        end
      end
      if (return_valid & return_sum[8]) begin
        st_cr_overflow <= 1'b1;
      end else if (cmd_clear_errors) begin
        st_cr_overflow <= 1'b0;
      end
    end
  end

endmodule
