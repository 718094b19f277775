module wbp_die_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_ready,

  input  logic        push_valid,
  input  logic [31:0] push_page,
  input  logic [7:0]  push_mask,
  output logic        push_ready,
  output logic [15:0] die_full,

  output logic        rq_valid,
  input  logic        rq_ready,
  output logic [31:0] rq_page,

  output logic        wb_start,
  output logic [31:0] wb_page,
  output logic [3:0]  wb_die,
  output logic [2:0]  wb_seq,
  input  logic        wb_end,
  input  logic        page_sent
);

  localparam int AHEAD = 6;
  localparam int UNSENT = 4;

  typedef enum logic [2:0] {
    SCAN    = 3'd0,
    READ    = 3'd1,
    CAPTURE = 3'd2,
    CHECK   = 3'd3,
    REQUEST = 3'd4
  } sched_state_t;

  sched_state_t sched;
  logic [3:0]  pointer;
  logic [15:0] head;
  logic [1:0]  count [16];
  logic [15:0] blocked;
  logic [31:0] desc_page;
  logic [2:0]  outstanding;

  logic [31:0] ahead_page [AHEAD];
  logic [2:0]  ahead_head;
  logic [2:0]  ahead_tail;
  logic [2:0]  ahead_count;

  logic [31:0] unsent_page [UNSENT];
  logic [UNSENT-1:0] unsent_valid;
  logic [1:0]  unsent_head;
  logic [1:0]  unsent_tail;

  logic        wb_busy;
  logic [2:0]  start_seq;

  // descriptor pushes take the macro first
  logic [3:0]  push_die;
  logic        push_take;
  logic        read_now;
  logic        pop_now;
  logic        blocked_now;
  logic        conflict;
  logic        request_done;
  logic        start_now;

  always_comb begin
    push_die = push_page[3:0];
    push_ready = count[push_die] != 2'd2;
    push_take = push_valid & push_ready;
    read_now = sched == READ & ~push_valid;
    conflict = 1'b0;
    for (int k = 0; k < UNSENT; k++) begin
      if (unsent_valid[k] & unsent_page[k] == desc_page) begin
        conflict = 1'b1;
      end
    end
    pop_now = sched == CHECK & ~conflict;
    blocked_now = sched == CHECK & conflict;
    request_done = sched == REQUEST & rq_ready;
    start_now = ~wb_busy & ahead_count != '0 & unsent_valid != '1 & core_ready;
  end

  always_comb begin
    for (int d = 0; d < 16; d++) begin
      die_full[d] = count[d] == 2'd2;
    end
  end

  // descriptor macro, word {die, entry}
  logic        macro_ce;
  logic [4:0]  macro_addr;
  logic [31:0] macro_page;
  logic [13:0] descriptor_unused;

  assign macro_ce = push_take | read_now;
  assign macro_addr = push_take ? {push_die, head[push_die] ^ count[push_die][0]} : {pointer, head[pointer]};

  wbp_sram_32x46 u_sram (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (push_take),
    .addr  (macro_addr),
    .wdata ({6'b0, push_mask, push_page}),
    .rdata ({descriptor_unused, macro_page})
  );

  // round-robin scheduler over the die queue heads
  always_ff @(posedge clk) begin
    if (rst) begin
      sched <= SCAN;
      pointer <= '0;
      rq_valid <= 1'b0;
    end else begin
      case (sched)
        SCAN: begin
          if (core_ready & outstanding != 3'(AHEAD) & count[pointer] != '0 & ~blocked[pointer]) begin
            sched <= READ;
          end else begin
            pointer <= pointer + 4'd1;
          end
        end
        READ: begin
          if (read_now) begin
            sched <= CAPTURE;
          end
        end
        CAPTURE: begin
          sched <= CHECK;
        end
        CHECK: begin
          if (conflict) begin
            pointer <= pointer + 4'd1;
            sched <= SCAN;
          end else begin
            rq_valid <= 1'b1;
            sched <= REQUEST;
          end
        end
        REQUEST: begin
          if (rq_ready) begin
            rq_valid <= 1'b0;
            pointer <= pointer + 4'd1;
            sched <= SCAN;
          end
        end
        default: begin
          sched <= SCAN;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (sched == CAPTURE) begin
      desc_page <= macro_page;
    end
    if (pop_now) begin
      rq_page <= desc_page;
    end
  end

  // a die whose head is still being sent waits for the next page_sent
  always_ff @(posedge clk) begin
    if (rst | page_sent) begin
      blocked <= '0;
    end else if (blocked_now) begin
      blocked[pointer] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      for (int d = 0; d < 16; d++) begin
        count[d] <= '0;
      end
    end else begin
      for (int d = 0; d < 16; d++) begin
        if (pop_now & pointer == 4'(d)) begin
          head[d] <= ~head[d];
        end
        count[d] <= count[d] + 2'(push_take & push_die == 4'(d)) - 2'(pop_now & pointer == 4'(d));
      end
    end
  end

  // pages requested and not yet merged
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 3'(pop_now) - 3'(wb_end);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_head <= '0;
      ahead_tail <= '0;
      ahead_count <= '0;
    end else begin
      if (request_done) begin
        ahead_tail <= ahead_tail == 3'(AHEAD - 1) ? '0 : ahead_tail + 3'd1;
      end
      if (start_now) begin
        ahead_head <= ahead_head == 3'(AHEAD - 1) ? '0 : ahead_head + 3'd1;
      end
      ahead_count <= ahead_count + 3'(request_done) - 3'(start_now);
    end
  end

  always_ff @(posedge clk) begin
    if (request_done) begin
      ahead_page[ahead_tail] <= rq_page;
    end
  end

  // write-back start in request order
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_start <= 1'b0;
      wb_busy <= 1'b0;
      start_seq <= '0;
    end else begin
      wb_start <= start_now;
      if (start_now) begin
        wb_busy <= 1'b1;
        start_seq <= start_seq + 3'd1;
      end else if (wb_end) begin
        wb_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      wb_page <= ahead_page[ahead_head];
      wb_die <= ahead_page[ahead_head][3:0];
      wb_seq <= start_seq;
    end
  end

  // pages started and not yet sent, in merge order
  always_ff @(posedge clk) begin
    if (rst) begin
      unsent_valid <= '0;
      unsent_head <= '0;
      unsent_tail <= '0;
    end else begin
      if (start_now) begin
        unsent_tail <= unsent_tail + 2'd1;
      end
      if (page_sent) begin
        unsent_head <= unsent_head + 2'd1;
      end
      for (int k = 0; k < UNSENT; k++) begin
        if (start_now & unsent_tail == 2'(k)) begin
          unsent_valid[k] <= 1'b1;
        end else if (page_sent & unsent_head == 2'(k)) begin
          unsent_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      unsent_page[unsent_tail] <= ahead_page[ahead_head];
    end
  end

endmodule
