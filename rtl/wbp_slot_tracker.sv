module wbp_slot_tracker (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_ready,
  input  logic [1:0]  phase,

  input  logic        held_valid,
  input  logic [31:0] held_page,
  output logic        ready_next,

  input  logic        line_valid,
  input  logic [31:0] line_page,
  output logic [2:0]  place_slot,
  output logic [5:0]  place_index,

  input  logic        count_inc,
  input  logic [2:0]  count_slot,
  input  logic [7:0]  clear_slots,
  input  logic        last_read,
  output logic [7:0]  member,
  output logic [63:0] older,

  input  logic        wb_start,
  input  logic [31:0] wb_page,
  input  logic        merge_done,
  output logic        wb_end,

  output logic        push_valid,
  output logic [31:0] push_page,
  output logic [7:0]  push_mask,
  input  logic        push_ready,
  input  logic [15:0] die_full,

  input  logic [15:0] cfg_idle_limit,
  input  logic        cmd_flush,
  input  logic        cmd_clear_errors,
  output logic [7:0]  st_open_slots,
  output logic [31:0] st_pages_written,
  output logic [15:0] st_rewrites,
  output logic        st_rewrite
);

  typedef enum logic [2:0] {
    FREE   = 3'd0,
    OPEN   = 3'd1,
    CLOSED = 3'd2,
    QUEUED = 3'd3,
    ACTIVE = 3'd4
  } slot_state_t;

  slot_state_t state [8];
  logic [31:0] tag [8];
  logic [6:0]  fill [8];
  logic [6:0]  count [8];
  logic [15:0] idle [8];
  logic [7:0]  older_row [8];
  logic [7:0]  same_row [8];
  logic [7:0]  of_active;
  logic [7:0]  expired;
  logic [7:0]  oldest_close;

  logic        active_valid;
  logic [31:0] active_page;
  logic        sealed;
  logic [3:0]  seal_wait;
  logic [2:0]  flight;
  logic        drain_wait;
  logic [7:0]  draining;

  logic        reserve_valid;
  logic [2:0]  reserve_slot;

  logic        decide_valid;
  logic        decide_active;
  logic        decide_new;
  logic [2:0]  decide_slot;
  logic [7:0]  decide_match;

  logic        queue_valid;
  logic [31:0] queue_page;
  logic [7:0]  queue_mask;

  // slot views
  logic [7:0] is_free;
  logic [7:0] is_open;
  logic [7:0] is_closed;
  logic [7:0] is_queued;
  logic [7:0] nonfree;
  logic [7:0] full;
  logic [7:0] has_count;
  logic [7:0] same_live [8];
  logic [7:0] older_col [8];
  logic [7:0] accepting;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      is_free[s] = state[s] == FREE;
      is_open[s] = state[s] == OPEN;
      is_closed[s] = state[s] == CLOSED;
      is_queued[s] = state[s] == QUEUED;
      full[s] = fill[s][6];
      has_count[s] = count[s] != '0;
    end
    nonfree = ~is_free;
    for (int s = 0; s < 8; s++) begin
      same_live[s] = same_row[s] & nonfree;
      for (int r = 0; r < 8; r++) begin
        older_col[s][r] = older_row[r][s];
      end
    end
    for (int s = 0; s < 8; s++) begin
      accepting[s] = is_open[s] & ~full[s] & ~|(same_live[s] & older_row[s]);
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      older[8*s +: 8] = older_row[s];
    end
  end

  assign member = of_active;

  // held line check for the next ready cycle. A slot of the write-back
  // raises in_ready only while the write-back before it drains, because the
  // merge may otherwise seal it before the line is placed. The merge cannot
  // make its last directory read until the lanes have taken every line of
  // the page before.
  logic [7:0] held_match;
  logic [7:0] held_target;
  logic       held_fits;
  logic       free_exists;
  logic       need_room;
  logic [7:0] oldest_open;
  logic [2:0] held_slot;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      held_match[s] = nonfree[s] & (tag[s] == held_page);
      oldest_open[s] = is_open[s] & ~|(is_open & older_col[s]);
    end
    held_target = held_match & accepting & (~of_active | {8{drain_wait}});
    held_fits = held_valid & |held_target;
    free_exists = |is_free;
    need_room = phase == 2'd2 & core_ready & held_valid & ~held_fits & ~free_exists & &is_open;
    held_slot = '0;
    for (int s = 0; s < 8; s++) begin
      if (held_target[s]) begin
        held_slot = 3'(s);
      end
    end
  end

  assign ready_next = phase == 2'd2 & core_ready & (free_exists | held_fits);

  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_valid <= 1'b0;
      oldest_close <= '0;
    end else begin
      if (phase == 2'd2) begin
        reserve_valid <= core_ready & held_fits;
      end
      oldest_close <= need_room ? oldest_open : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd2) begin
      reserve_slot <= held_slot;
    end
  end

  // placement decision, one cycle after acceptance
  logic [7:0] line_match;
  logic [7:0] line_target;
  logic [2:0] target_slot;
  logic [2:0] free_slot;
  logic       line_is_active;
  logic       line_is_start;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      line_match[s] = nonfree[s] & (tag[s] == line_page);
    end
    line_target = line_match & accepting;
    target_slot = '0;
    free_slot = '0;
    for (int s = 7; s >= 0; s--) begin
      if (line_target[s]) begin
        target_slot = 3'(s);
      end
      if (is_free[s]) begin
        free_slot = 3'(s);
      end
    end
    line_is_active = active_valid & (line_page == active_page);
    line_is_start = wb_start & (line_page == wb_page);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= line_valid;
    end
  end

  // lines of the active page are marked here, one cycle after acceptance; a
  // line granted on a reservation goes to the reserved slot even if that slot
  // closed meanwhile, so every accepted line finds its slot
  always_ff @(posedge clk) begin
    if (line_valid) begin
      decide_active <= line_is_active | line_is_start;
      decide_match <= line_match;
      if (reserve_valid) begin
        decide_slot <= reserve_slot;
        decide_new <= 1'b0;
      end else if (|line_target) begin
        decide_slot <= target_slot;
        decide_new <= 1'b0;
      end else begin
        decide_slot <= free_slot;
        decide_new <= 1'b1;
      end
    end
  end

  // placement update, two cycles after acceptance
  logic [7:0] place_onehot;
  logic [7:0] open_new;
  logic [7:0] touch;
  logic       joins_active;
  logic       bound;

  always_comb begin
    place_onehot = 8'b1 << decide_slot;
    open_new = decide_valid & decide_new ? place_onehot : '0;
    touch = decide_valid ? decide_match | place_onehot : '0;
    joins_active = (line_is_active | line_is_start) & ~sealed & ~last_read;
    bound = decide_new ? joins_active : decide_active & of_active[decide_slot];
  end

  // only lines bound for a slot of the write-back hold its end
  always_ff @(posedge clk) begin
    if (rst) begin
      flight <= '0;
    end else begin
      flight <= {flight[1:0], decide_valid & bound};
    end
  end

  always_ff @(posedge clk) begin
    if (decide_valid) begin
      place_slot <= decide_slot;
      place_index <= decide_new ? '0 : fill[decide_slot][5:0];
    end
  end

  // closing
  logic [7:0] trigger;
  logic [7:0] close;

  always_comb begin
    trigger = expired | oldest_close;
    for (int s = 0; s < 8; s++) begin
      close[s] = is_open[s] & (cmd_flush | |(same_live[s] & trigger));
    end
  end

  // queueing of closed pages
  logic [7:0] busy;
  logic [7:0] candidate;
  logic [2:0] candidate_slot;
  logic       queue_now;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      busy[s] = |(same_live[s] & (is_queued | of_active));
      candidate[s] = is_closed[s] & ~busy[s] & ~die_full[tag[s][3:0]];
    end
    candidate_slot = '0;
    for (int s = 0; s < 8; s++) begin
      if (candidate[s] & ~|(candidate & older_col[s])) begin
        candidate_slot = 3'(s);
      end
    end
    queue_now = queue_valid & push_ready;
  end

  assign push_valid = queue_valid;
  assign push_page = queue_page;
  assign push_mask = queue_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= 1'b0;
    end else begin
      queue_valid <= |candidate & ~queue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (~queue_valid) begin
      queue_page <= tag[candidate_slot];
      queue_mask <= same_live[candidate_slot] & is_closed;
    end
  end

  // write-back start, seal and end
  logic [7:0] start_match;
  logic       end_now;
  logic       status_end;
  logic [7:0] returned;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      start_match[s] = nonfree[s] & (tag[s] == wb_page);
    end
    end_now = active_valid & sealed & seal_wait == '0 & flight == '0;
    returned = of_active & has_count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_valid <= 1'b0;
      sealed <= 1'b0;
      seal_wait <= '0;
      wb_end <= 1'b0;
    end else begin
      wb_end <= end_now;
      if (end_now) begin
        active_valid <= 1'b0;
        sealed <= 1'b0;
      end else begin
        if (wb_start) begin
          active_valid <= 1'b1;
        end
        // hold the end until the last clear and any line placed on an
        // earlier reservation have reached the valid counters
        if (last_read & active_valid) begin
          sealed <= 1'b1;
          seal_wait <= 4'd8;
        end else if (seal_wait != '0) begin
          seal_wait <= seal_wait - 4'd1;
        end
      end
    end
  end

  // The write-back ends before the merge has read its last lines from the
  // store, since lane 1 still holds most of codeword 15 at the last directory
  // read. Its slots that would go FREE stay ACTIVE until merge_done, because
  // a FREE slot is refilled from entry 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_wait <= 1'b0;
      draining <= '0;
    end else if (end_now) begin
      drain_wait <= 1'b1;
      draining <= of_active & ~has_count;
    end else if (merge_done) begin
      drain_wait <= 1'b0;
      draining <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_start) begin
      active_page <= wb_page;
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 8; s++) begin
        state[s] <= FREE;
      end
      of_active <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (end_now & of_active[s] & has_count[s]) begin
          state[s] <= OPEN;
        end else if (draining[s] & merge_done) begin
          state[s] <= FREE;
        end else if (open_new[s]) begin
          state[s] <= OPEN;
        end else if (last_read & active_valid & of_active[s] & (is_open[s] | is_closed[s])) begin
          state[s] <= ACTIVE;
        end else if (wb_start & start_match[s] & (is_queued[s] | is_closed[s])) begin
          state[s] <= ACTIVE;
        end else if (queue_now & queue_mask[s] & is_closed[s]) begin
          state[s] <= QUEUED;
        end else if (close[s]) begin
          state[s] <= CLOSED;
        end
      end
      if (end_now) begin
        of_active <= '0;
      end else begin
        for (int s = 0; s < 8; s++) begin
          if (open_new[s]) begin
            of_active[s] <= joins_active;
          end else if (wb_start & start_match[s]) begin
            of_active[s] <= 1'b1;
          end
        end
      end
    end
  end

  // page tags, ages and page groups
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (open_new[s]) begin
        tag[s] <= line_page;
        same_row[s] <= decide_match | open_new;
      end else if (|open_new) begin
        same_row[s][decide_slot] <= decide_match[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 8; s++) begin
        older_row[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (open_new[s]) begin
          older_row[s] <= '0;
        end else if (|open_new) begin
          older_row[s][decide_slot] <= 1'b1;
        end
      end
    end
  end

  // fill, valid and idle counters
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 8; s++) begin
        fill[s] <= '0;
        count[s] <= '0;
        idle[s] <= '0;
        expired[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (open_new[s]) begin
          fill[s] <= 7'd1;
        end else if (decide_valid & place_onehot[s]) begin
          fill[s] <= fill[s] + 7'd1;
        end

        count[s] <= count[s] + 7'(count_inc & count_slot == 3'(s)) - 7'(clear_slots[s]);

        if (touch[s] | ~is_open[s]) begin
          idle[s] <= '0;
        end else if (idle[s] != '1) begin
          idle[s] <= idle[s] + 16'd1;
        end
        // a slot that joined a queued or active write-back stays open, since
        // closing it would only push the page's next line into another slot
        expired[s] <= is_open[s] & ~busy[s] & ~touch[s] & cfg_idle_limit != '0 & idle[s] >= cfg_idle_limit;
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      st_open_slots <= '0;
      st_pages_written <= '0;
      status_end <= 1'b0;
      st_rewrites <= '0;
      st_rewrite <= 1'b0;
    end else begin
      st_open_slots <= nonfree;
      status_end <= end_now;
      if (status_end) begin
        st_pages_written <= st_pages_written + 32'd1;
      end
      if (end_now & |returned) begin
        st_rewrites <= st_rewrites + 16'd1;
      end
      if (end_now & |returned) begin
        st_rewrite <= 1'b1;
      end else if (cmd_clear_errors) begin
        st_rewrite <= 1'b0;
      end
    end
  end

endmodule
