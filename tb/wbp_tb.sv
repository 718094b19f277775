`timescale 1ns/1ps

module wbp_tb;

  import wbp_tb_pkg::*;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] IDLE_LIMIT = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] PAGES_WRITTEN = 12'h010;
  localparam logic [11:0] LINES_ACCEPTED = 12'h014;
  localparam logic [11:0] REWRITES = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h5742_0100;

  localparam int FLUSH = 1;
  localparam int CLEAR_ERRORS = 2;

  localparam int RESET_TAKES = 3;
  localparam int SWEEP_LEAST = 256;
  localparam int READY_MOST = 276;
  localparam int APB_MOST = 12;

  // partners change their outputs a little after the clock edge
  localparam realtime CORE_SKEW = 0.1;
  localparam realtime APB_SKEW = 1.0;

  // the request of a closed page follows its close after a short queueing delay
  localparam int QUEUE_SLACK = 40;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  real clock_period = 0.888;

  logic in_valid = 0;
  wire in_ready;
  logic [39:0] in_addr = '0;
  logic [511:0] in_data = '0;
  wire rq_valid;
  logic rq_ready = 0;
  wire [31:0] rq_page;
  logic rb_valid = 0;
  wire rb_ready;
  logic [3:0] rb_cw = '0;
  logic [255:0] rb_data = '0;
  wire cw_valid;
  logic cw_ready = 0;
  wire [3:0] cw_die;
  wire cw_last;
  wire [127:0] cw_data;
  logic cr_valid = 0;
  wire cr_ready;
  logic [3:0] cr_die = '0;
  logic [7:0] cr_beats = '0;
  logic [11:0] paddr = '0;
  logic psel = 0;
  logic penable = 0;
  logic pwrite = 0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;

  wbp dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_addr(in_addr),
    .in_data(in_data),
    .rq_valid(rq_valid),
    .rq_ready(rq_ready),
    .rq_page(rq_page),
    .rb_valid(rb_valid),
    .rb_ready(rb_ready),
    .rb_cw(rb_cw),
    .rb_data(rb_data),
    .cw_valid(cw_valid),
    .cw_ready(cw_ready),
    .cw_die(cw_die),
    .cw_last(cw_last),
    .cw_data(cw_data),
    .cr_valid(cr_valid),
    .cr_ready(cr_ready),
    .cr_die(cr_die),
    .cr_beats(cr_beats),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clock_period))
      clock_period = 0.888;
    forever #(clock_period / 2.0) clk = ~clk;
  end

  // pclk starts on an odd phase so that its edges wander across clk
  initial begin
    #3.217;
    forever #5.0 pclk = ~pclk;
  end

  longint cycle = 0;
  longint pcycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge pclk)
    pcycle <= pcycle + 1;

  // verdict
  string test = "workload";
  int seed = 1;
  bit verbose = 0;
  int errors = 0;
  bit finished = 0;
  longint watchdog = 60000;

  longint total_lines = 0;
  longint total_writebacks = 0;
  longint total_codewords = 0;
  longint total_late = 0;
  longint total_resets = 0;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    $display("run %s: %0d lines accepted, %0d write-backs with %0d codewords checked, %0d lines left for a later write-back, %0d core resets",
             test, total_lines, total_writebacks, total_codewords, total_late, total_resets);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: run %s with %0d errors", test, errors);
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished)
      return;
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // bch reference
  generator_t generator;
  bit generator_file [0:PARITY_BITS];
  logic [127:0] known_answers [0:267];

  function automatic bit file_present(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic check_encoder();
    message_t message;
    parity_t parity;
    parity_t expected;
    int known_codewords = 4;
    generator = generator_from_field();
    if (generator[PARITY_BITS] !== 1'b1 || generator[0] !== 1'b1)
      fail("bench generator polynomial is not of degree 336");

    if (!file_present("tests/cases/bch_generator.txt") || !file_present("tests/cases/bch_kat.hex")) begin
      fail("reference vectors tests/cases/bch_generator.txt or tests/cases/bch_kat.hex missing");
      return;
    end

    $readmemb("tests/cases/bch_generator.txt", generator_file);
    for (int k = 0; k <= PARITY_BITS; k++)
      if (generator_file[k] != generator[k]) begin
        fail($sformatf("generator coefficient of x^%0d is %0d in the reference file and %0d from the field", k, generator_file[k], generator[k]));
        break;
      end

    $readmemh("tests/cases/bch_kat.hex", known_answers);
    for (int c = 0; c < known_codewords; c++) begin
      for (int b = 0; b < 64; b++)
        message[128*b +: 128] = known_answers[67*c + b];
      parity = {known_answers[67*c + 66], known_answers[67*c + 65], known_answers[67*c + 64]};
      expected = bch_parity(message, generator);
      if (parity !== expected)
        fail($sformatf("known-answer codeword %0d: bench parity %h differs from the reference %h", c, expected, parity));
    end
  endtask

  // knobs of the partner models
  int read_latency = 40;
  int rq_stall = 0;
  int rb_stall = 0;
  int rb_gap_most = 1;
  int cw_stall = 0;
  bit read_in_order = 0;

  typedef enum {CREDITS_AMPLE, CREDITS_TRICKLE, CREDITS_HELD} credit_mode_t;
  credit_mode_t credit_mode = CREDITS_AMPLE;

  // scoreboard state
  copy_t pending [logic [39:0]][$];
  int unsigned newest [logic [39:0]];
  int unsigned flash [logic [39:0]];
  int pending_lines = 0;

  writeback requested [$];
  writeback reads [$];
  writeback issue = null;
  int writebacks_of [logic [31:0]];
  int requests_of [logic [31:0]];

  typedef struct {
    logic [31:0] page;
    longint issued;
  } request_t;
  request_t request_log [$];

  longint chain_low = 0;
  longint page_ends [$];
  longint writebacks_ended = 0;
  longint lines_accepted = 0;
  longint requests_since_reset = 0;
  longint read_beats = 0;
  longint first_read_beat = -1;
  longint last_accepted = -1;
  longint accepted_of [int unsigned];

  int rewrites_low = 0;
  int rewrites_high = 0;
  int flagged_low = 0;
  int flagged_high = 0;

  int credit [16];
  int beats_of_die [16];
  longint last_beat [16];
  longint last_return [16];
  bit overflow_expected = 0;

  logic [127:0] beats [0:66];
  longint beat_offered [0:66];
  int beat_count = 0;
  longint cw_first_offer = 0;

  // core reset and readiness
  typedef enum {CORE_RESET, CORE_SWEEP, CORE_READY} core_state_t;
  core_state_t core_state = CORE_RESET;
  longint reset_edge = 0;
  longint release_edge = 0;
  longint ready_edge = 0;
  realtime release_time = 0;
  bit apb_reset_seen = 0;
  realtime presetn_rise = 0;
  bit in_ready_since = 0;
  longint in_ready_first = 0;

  bit rq_held = 0;
  logic [31:0] rq_page_held;
  bit cw_held = 0;
  logic [3:0] cw_die_held;
  logic cw_last_held;
  logic [127:0] cw_data_held;
  bit credit_faulted = 0;
  bit quiet_faulted = 0;
  bit cr_ready_faulted = 0;
  longint idle_since = -1;
  bit idle_faulted = 0;

  always @(posedge presetn)
    presetn_rise = $realtime;

  // line intake: the dram cache side
  typedef struct {
    logic [39:0] address;
    int unsigned serial;
    int gap;
  } line_t;

  line_t lines_to_send [$];
  int unsigned next_serial = 1;
  int unsigned in_serial = 0;
  bit cache_in_reset = 1;

  function automatic void send_line(logic [31:0] page, int offset, int gap = 0);
    line_t line;
    line.address = {page, offset[7:0]};
    line.serial = next_serial;
    line.gap = gap;
    next_serial++;
    lines_to_send.push_back(line);
  endfunction

  function automatic void send_lines(logic [31:0] page, int first, int count, int step = 1, int gap = 0);
    for (int i = 0; i < count; i++)
      send_line(page, first + step * i, gap);
  endfunction

  always @(posedge clk) begin : cache_port
    line_t line;
    if (!rst_n) begin
      if (!cache_in_reset)
        lines_to_send.delete();
      cache_in_reset = 1;
      in_valid <= 0;
    end else begin
      cache_in_reset = 0;
      if (!in_valid || in_ready) begin
        in_valid <= 0;
        if (lines_to_send.size() > 0) begin
          if (lines_to_send[0].gap > 0) begin
            lines_to_send[0].gap--;
          end else begin
            line = lines_to_send.pop_front();
            in_valid <= 1;
            in_addr <= line.address;
            in_data <= line_data(line.address, line.serial);
            in_serial <= line.serial;
          end
        end
      end
    end
  end

  // read path
  int read_order [16];
  int read_position = 0;
  int read_beat = 0;
  int read_gap = 0;
  bit read_started = 0;

  always @(posedge clk) begin : read_path
    logic [39:0] address;
    logic [511:0] line;
    int swap;
    int other;
    if (!rst_n) begin
      reads.delete();
      rq_ready <= 0;
      rb_valid <= 0;
      read_position = 0;
      read_beat = 0;
      read_gap = 0;
      read_started = 0;
    end else begin
      rq_ready <= $urandom_range(99) >= rq_stall;

      if (rb_valid && rb_ready) begin
        read_beat++;
        if (read_beat == 32) begin
          read_beat = 0;
          read_position++;
        end
        if (read_position == 16) begin
          read_position = 0;
          read_started = 0;
          void'(reads.pop_front());
        end
        if (rb_stall > 0 && $urandom_range(99) < rb_stall)
          read_gap = $urandom_range(rb_gap_most, 1);
      end

      if (!rb_valid || rb_ready) begin
        rb_valid <= 0;
        if (read_gap > 0) begin
          read_gap--;
        end else if (reads.size() > 0 && cycle + 1 >= reads[0].due) begin
          if (!read_started) begin
            for (int c = 0; c < 16; c++)
              read_order[c] = c;
            for (int c = 15; c > 0 && !read_in_order; c--) begin
              swap = $urandom_range(c);
              other = read_order[c];
              read_order[c] = read_order[swap];
              read_order[swap] = other;
            end
            read_started = 1;
          end
          address = {reads[0].page, 4'(read_order[read_position]), 4'(read_beat / 2)};
          line = line_data(address, reads[0].read_copy[address[7:0]]);
          rb_valid <= 1;
          rb_cw <= 4'(read_order[read_position]);
          rb_data <= read_beat[0] ? line[511:256] : line[255:0];
        end
      end
    end
  end

  // channel: codeword sink and credit returns
  int credit_seen [16];

  typedef struct {
    int die;
    int beats;
  } credit_order_t;

  credit_order_t credit_orders [$];
  bit channel_in_reset = 1;

  always @(posedge clk) begin : channel
    int die;
    int room;
    credit_order_t order;
    if (!rst_n) begin
      if (!channel_in_reset)
        credit_orders.delete();
      channel_in_reset = 1;
      cw_ready <= 0;
      cr_valid <= 0;
      foreach (credit_seen[d])
        credit_seen[d] = 0;
    end else begin
      channel_in_reset = 0;
      if (cw_valid && cw_ready && credit_seen[cw_die] > 0)
        credit_seen[cw_die]--;
      if (cr_valid && cr_ready)
        credit_seen[cr_die] = (credit_seen[cr_die] + cr_beats > 255) ? 255 : credit_seen[cr_die] + cr_beats;

      cw_ready <= $urandom_range(99) >= cw_stall;

      if (!cr_valid || cr_ready) begin
        cr_valid <= 0;
        if (credit_orders.size() > 0) begin
          order = credit_orders.pop_front();
          cr_valid <= 1;
          cr_die <= 4'(order.die);
          cr_beats <= 8'(order.beats);
        end else if (credit_mode == CREDITS_AMPLE) begin
          die = 0;
          for (int d = 1; d < 16; d++)
            if (credit_seen[d] < credit_seen[die])
              die = d;
          if (credit_seen[die] < 160) begin
            cr_valid <= 1;
            cr_die <= 4'(die);
            cr_beats <= 8'(255 - credit_seen[die]);
          end
        end else if (credit_mode == CREDITS_TRICKLE) begin
          die = cw_valid && $urandom_range(1) == 1 ? int'(cw_die) : $urandom_range(15);
          room = 255 - credit_seen[die];
          if (credit_seen[die] < 64 && $urandom_range(99) < 30) begin
            cr_valid <= 1;
            cr_die <= 4'(die);
            cr_beats <= 8'($urandom_range(room < 90 ? room : 90, 1));
          end
        end
      end
    end
  end

  // write-back contents: the cut rule
  function automatic string low_reason(writeback w, int offset);
    if (w.taken_at[offset] >= 0 && w.taken_at[offset] + 2 == w.cut_low[offset])
      return $sformatf("its copy accepted at cycle %0d was carried", w.taken_at[offset]);
    if (offset == 0 && w.cut_low[0] > w.accepted + 1)
      return "the write-back before it merged until then";
    return $sformatf("the read request was accepted at cycle %0d", w.accepted);
  endfunction

  function automatic string high_reason(writeback w, int offset);
    if (w.left_at[offset] >= 0 && w.left_at[offset] + 2 == w.cut_high[offset])
      return $sformatf("its copy accepted at cycle %0d was left out", w.left_at[offset]);
    if (w.offered_at[offset] >= 0)
      return $sformatf("its first beat was offered at cycle %0d", w.offered_at[offset]);
    return "no bound";
  endfunction

  function automatic void check_cuts(writeback w);
    longint low [256];
    longint high [256];
    int low_from [256];
    int high_from [256];
    for (int o = 0; o < 256; o++) begin
      low[o] = w.cut_low[o];
      low_from[o] = o;
      if (o > 0 && low[o - 1] + 2 > low[o]) begin
        low[o] = low[o - 1] + 2;
        low_from[o] = low_from[o - 1];
      end
    end
    for (int o = 255; o >= 0; o--) begin
      high[o] = w.cut_high[o];
      high_from[o] = o;
      if (o < 255 && high[o + 1] - 2 < high[o]) begin
        high[o] = high[o + 1] - 2;
        high_from[o] = high_from[o + 1];
      end
    end
    w.last_low = low[255];
    w.last_high = high[255];
    if (w.faulted)
      return;
    for (int o = 0; o < 256; o++)
      if (low[o] > high[o]) begin
        w.faulted = 1;
        fail($sformatf("page %h write-back %0d breaks the cut rule: the merge would read offset %0d at cycle %0d or later, since at offset %0d %s, and at cycle %0d or earlier, since at offset %0d %s",
                       w.page, w.number, o, low[o], low_from[o], low_reason(w, low_from[o]), high[o], high_from[o], high_reason(w, high_from[o])));
        return;
      end
  endfunction

  function automatic void resolve_line(writeback w, int offset, logic [511:0] line, longint offered);
    logic [39:0] address;
    logic [511:0] read_copy;
    logic [511:0] newest_copy;
    int count;
    int chosen;
    address = {w.page, offset[7:0]};
    w.offered_at[offset] = offered;
    if (offered - 1 < w.cut_high[offset])
      w.cut_high[offset] = offered - 1;
    count = pending.exists(address) ? pending[address].size() : 0;

    chosen = -2;
    if (line == line_data(address, w.read_copy[offset]))
      chosen = -1;
    for (int j = 0; j < count; j++)
      if (line == line_data(address, pending[address][j].serial))
        chosen = j;

    if (chosen == -2) begin
      read_copy = line_data(address, w.read_copy[offset]);
      if (count > 0) begin
        newest_copy = line_data(address, pending[address][count - 1].serial);
        fail($sformatf("line %h (codeword %0d, line %0d of write-back %0d): data %h... is neither the read-back copy %h... nor one of %0d copies accepted since the last write-back, the newest %h... at cycle %0d",
                       address, offset / 16, offset % 16, w.number, line[63:0], read_copy[63:0], count, newest_copy[63:0], pending[address][count - 1].accepted));
      end else begin
        fail($sformatf("line %h (codeword %0d, line %0d of write-back %0d): data %h... is not the read-back copy %h... and no copy is dirty",
                       address, offset / 16, offset % 16, w.number, line[63:0], read_copy[63:0]));
      end
      w.faulted = 1;
      return;
    end

    if (chosen >= 0) begin
      w.taken_at[offset] = pending[address][chosen].accepted;
      if (w.taken_at[offset] + 2 > w.cut_low[offset])
        w.cut_low[offset] = w.taken_at[offset] + 2;
      flash[address] = pending[address][chosen].serial;
    end
    if (chosen + 1 < count) begin
      if (verbose)
        note($sformatf("line %h of write-back %0d carries %s, the copy accepted at cycle %0d is left for later",
                       address, w.number, chosen < 0 ? "the read-back copy" : $sformatf("the copy accepted at cycle %0d", pending[address][chosen].accepted),
                       pending[address][chosen + 1].accepted));
      total_late++;
      w.left_at[offset] = pending[address][chosen + 1].accepted;
      if (w.left_at[offset] + 2 < w.cut_high[offset])
        w.cut_high[offset] = w.left_at[offset] + 2;
    end
    for (int j = 0; j <= chosen; j++) begin
      void'(pending[address].pop_front());
      pending_lines--;
    end
  endfunction

  function automatic void writeback_done(writeback w);
    logic [39:0] address;
    bit certain;
    bit possible;
    void'(requested.pop_front());
    writebacks_ended++;
    total_writebacks++;
    if (verbose)
      note($sformatf("page %h written back, read request accepted at cycle %0d, last directory read between cycles %0d and %0d",
                     w.page, w.accepted, w.last_low, w.last_high));
    page_ends.push_back(cycle);
    writebacks_of[w.page] = writebacks_of.exists(w.page) ? writebacks_of[w.page] + 1 : 1;

    // a late line at m - 5 or earlier always flags the page, one at m + 5 or later never does
    certain = 0;
    possible = 0;
    for (int o = 0; o < 256; o++) begin
      address = {w.page, 8'(o)};
      if (pending.exists(address))
        foreach (pending[address][j]) begin
          if (pending[address][j].accepted <= w.last_low - 5)
            certain = 1;
          if (pending[address][j].accepted <= w.last_high + 4)
            possible = 1;
        end
    end
    rewrites_low += certain;
    rewrites_high += possible;
    flagged_low += certain;
    flagged_high += possible;

    // one page merges at a time
    chain_low = w.last_low + 2;
    if (requested.size() > 0 && requested[0].cut_low[0] < chain_low)
      requested[0].cut_low[0] = chain_low;
  endfunction

  function automatic void codeword_done(writeback w);
    message_t message;
    parity_t parity;
    parity_t expected;
    int k;
    int parity_bytes = 48;
    int lines = 16;
    k = w.codewords;
    for (int b = 0; b < 64; b++)
      message[128*b +: 128] = beats[b];
    parity = {beats[66], beats[65], beats[64]};
    expected = bch_parity(message, generator);
    if (parity !== expected)
      for (int p = 0; p < parity_bytes; p++)
        if (parity[8*p +: 8] !== expected[8*p +: 8]) begin
          fail($sformatf("page %h codeword %0d: parity byte %0d is %h, the BCH encoding of the codeword's data gives %h",
                         w.page, k, p, parity[8*p +: 8], expected[8*p +: 8]));
          break;
        end
    for (int l = 0; l < lines; l++)
      resolve_line(w, 16*k + l, message[512*l +: 512], beat_offered[4*l]);
    check_cuts(w);
    w.codewords++;
    total_codewords++;
    if (w.codewords == 16)
      writeback_done(w);
  endfunction

  function automatic bit page_has_lines(logic [31:0] page);
    logic [39:0] address;
    for (int o = 0; o < 256; o++) begin
      address = {page, 8'(o)};
      if (pending.exists(address) && pending[address].size() > 0)
        return 1;
    end
    return 0;
  endfunction

  function automatic void drop_core_state();
    if (cycle > 0)
      total_resets++;
    pending.delete();
    pending_lines = 0;
    newest.delete();
    foreach (flash[a])
      newest[a] = flash[a];
    requested.delete();
    issue = null;
    chain_low = 0;
    writebacks_ended = 0;
    lines_accepted = 0;
    requests_since_reset = 0;
    rewrites_low = 0;
    rewrites_high = 0;
    flagged_low = 0;
    flagged_high = 0;
    overflow_expected = 0;
    beat_count = 0;
    foreach (credit[d]) begin
      credit[d] = 0;
      beats_of_die[d] = 0;
      last_beat[d] = -1;
      last_return[d] = -1;
    end
    rq_held = 0;
    cw_held = 0;
    in_ready_since = 0;
    credit_faulted = 0;
    quiet_faulted = 0;
    cr_ready_faulted = 0;
  endfunction

  function automatic string ports_now();
    string text;
    text = $sformatf("in_valid %b in_ready %b rq_valid %b rq_ready %b rb_valid %b rb_ready %b cw_valid %b cw_ready %b cr_valid %b cr_ready %b",
                     in_valid, in_ready, rq_valid, rq_ready, rb_valid, rb_ready, cw_valid, cw_ready, cr_valid, cr_ready);
    if (requested.size() > 0)
      text = {text, $sformatf("; page %h has sent %0d codewords and %0d beats, %0d pages requested", requested[0].page, requested[0].codewords, beat_count, requested.size())};
    if (cw_valid)
      text = {text, $sformatf("; die %0d has %0d credits", cw_die, credit[cw_die])};
    return {text, $sformatf("; %0d read-back beats taken, %0d lines dirty, %0d lines waiting", read_beats, pending_lines, lines_to_send.size())};
  endfunction

  // port monitor and scoreboard
  always @(posedge clk) begin : monitor
    copy_t copy;
    writeback w;
    int spend [16];
    int next;
    bit quiet;
    realtime latest;

    if (cycle > watchdog) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test, watchdog));
      finish_run();
    end
    if (errors >= 25) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end

    // reset and readiness
    if (!presetn)
      apb_reset_seen = 1;
    quiet = 0;
    if (!rst_n) begin
      if (core_state != CORE_RESET) begin
        core_state = CORE_RESET;
        reset_edge = cycle;
      end
      quiet = cycle >= reset_edge + RESET_TAKES;
    end else if (core_state == CORE_RESET) begin
      core_state = CORE_SWEEP;
      release_edge = cycle;
      release_time = $realtime;
      apb_reset_seen = !presetn;
    end
    if (core_state == CORE_SWEEP) begin
      if (cr_ready) begin
        core_state = CORE_READY;
        ready_edge = cycle;
        note($sformatf("core ready %0d cycles after rst_n rose", cycle - release_edge));
        if (cycle - release_edge < SWEEP_LEAST)
          fail($sformatf("core ready (cr_ready high) %0d cycles after rst_n rose at cycle %0d, before the sweep of %0d cycles could end",
                         cycle - release_edge, release_edge, SWEEP_LEAST));
        latest = release_time + READY_MOST * clock_period;
        if (apb_reset_seen && presetn_rise + 80.0 > latest)
          latest = presetn_rise + 80.0;
        if ($realtime > latest + clock_period)
          fail($sformatf("core ready %0d cycles after rst_n rose at cycle %0d, later than %0d cycles or eight pclk cycles after presetn rose",
                         cycle - release_edge, release_edge, READY_MOST));
        if (!rb_ready)
          fail("rb_ready low in the cycle the core became ready (cr_ready rose)");
      end else begin
        quiet = 1;
      end
    end
    if (quiet && (in_ready || rb_ready || cr_ready || rq_valid || cw_valid) && !quiet_faulted) begin
      quiet_faulted = 1;
      fail($sformatf("core in reset or not ready (rst_n low at cycle %0d, high at %0d): in_ready %b rb_ready %b cr_ready %b rq_valid %b cw_valid %b",
                     reset_edge, release_edge, in_ready, rb_ready, cr_ready, rq_valid, cw_valid));
    end
    if (core_state == CORE_READY && rst_n) begin
      if (!cr_ready && !cr_ready_faulted) begin
        cr_ready_faulted = 1;
        fail("cr_ready low while the core is ready");
      end
      if (cycle == ready_edge + 4 && !in_ready_since)
        fail($sformatf("in_ready not high in the first intake cycle after the core became ready at cycle %0d", ready_edge));
    end

    // stream rule on the block's outputs
    if (core_state == CORE_READY && rst_n) begin
      if (rq_held && (!rq_valid || rq_page !== rq_page_held))
        fail($sformatf("rq_ dropped or changed before ready: rq_valid %b rq_page %h, held page %h", rq_valid, rq_page, rq_page_held));
      if (cw_held && (!cw_valid || cw_die !== cw_die_held || cw_last !== cw_last_held || cw_data !== cw_data_held))
        fail($sformatf("cw_ dropped or changed before ready: cw_valid %b cw_die %h cw_last %b cw_data %h, held die %h last %b data %h",
                       cw_valid, cw_die, cw_last, cw_data, cw_die_held, cw_last_held, cw_data_held));
    end

    // with every slot FREE, in_ready is high in each intake cycle
    if (core_state == CORE_READY && rst_n && pending_lines == 0 && requested.size() == 0 && issue == null && !rq_valid && !cw_valid) begin
      if (idle_since < 0)
        idle_since = cycle;
    end else begin
      idle_since = -1;
      idle_faulted = 0;
    end
    if (idle_since >= 0 && cycle >= idle_since + 8 && in_ready_since && (cycle - in_ready_first) % 4 == 0 && !in_ready && !idle_faulted) begin
      idle_faulted = 1;
      fail($sformatf("in_ready low in an intake cycle with every slot FREE (no dirty line and no write-back since cycle %0d)", idle_since));
    end

    // intake
    if (in_ready && core_state == CORE_READY && rst_n) begin
      if (in_ready_since && (cycle - in_ready_first) % 4 != 0)
        fail($sformatf("in_ready high at cycle %0d, not a multiple of four cycles after its high at cycle %0d", cycle, in_ready_first));
      if (!in_ready_since) begin
        in_ready_since = 1;
        in_ready_first = cycle;
      end
    end
    if (in_valid && in_ready) begin
      copy.serial = in_serial;
      copy.accepted = cycle;
      pending[in_addr].push_back(copy);
      newest[in_addr] = in_serial;
      pending_lines++;
      lines_accepted++;
      total_lines++;
      last_accepted = cycle;
      accepted_of[in_serial] = cycle;
    end

    // read requests
    if (rq_valid && !rq_held && rst_n) begin
      foreach (requested[i])
        if (requested[i].page == rq_page)
          fail($sformatf("page %h requested while its write-back %0d has sent %0d of 16 codewords (read-after-write order)",
                         rq_page, requested[i].number, requested[i].codewords));
      if (issue != null && issue.page == rq_page)
        fail($sformatf("page %h requested twice", rq_page));
      if (!page_has_lines(rq_page))
        fail($sformatf("page %h requested with no dirty line accepted since its last write-back", rq_page));
      issue = new(rq_page, int'(requests_since_reset), cycle);
      requests_since_reset++;
      requests_of[rq_page] = requests_of.exists(rq_page) ? requests_of[rq_page] + 1 : 1;
      request_log.push_back('{rq_page, cycle});
      if (verbose)
        note($sformatf("page %h requested, %0d dirty lines in all", rq_page, pending_lines));
    end
    if (rq_valid && rq_ready && issue != null) begin
      w = issue;
      issue = null;
      w.accepted = cycle;
      w.due = cycle + read_latency;
      w.cut_low[0] = cycle + 1 > chain_low ? cycle + 1 : chain_low;
      for (int o = 0; o < 256; o++)
        w.read_copy[o] = flash.exists({w.page, 8'(o)}) ? flash[{w.page, 8'(o)}] : 0;
      requested.push_back(w);
      reads.push_back(w);
    end

    // read-back beats
    if (rb_valid && rb_ready) begin
      read_beats++;
      if (first_read_beat < 0)
        first_read_beat = cycle;
    end

    // codeword beats
    foreach (spend[d])
      spend[d] = 0;
    if (cw_valid && !cw_held)
      cw_first_offer = cycle;
    if (cw_valid && rst_n && core_state == CORE_READY && credit[cw_die] < 1 && !credit_faulted) begin
      credit_faulted = 1;
      fail($sformatf("cw_valid for die %0d while its credit counter is 0 (its last beat accepted at cycle %0d, its last return at cycle %0d, %0d beats since reset)",
                     cw_die, last_beat[cw_die], last_return[cw_die], beats_of_die[cw_die]));
    end
    if (cw_valid && cw_ready) begin
      spend[cw_die] = 1;
      beats_of_die[cw_die]++;
      last_beat[cw_die] = cycle;
      if (requested.size() == 0) begin
        fail("codeword beat accepted with no page requested");
      end else begin
        w = requested[0];
        if (cw_die != w.page[3:0])
          fail($sformatf("cw_die %0d on codeword %0d beat %0d of page %h", cw_die, w.codewords, beat_count, w.page));
        beats[beat_count] = cw_data;
        beat_offered[beat_count] = cw_first_offer;
        if (cw_last != (beat_count == 66))
          fail($sformatf("cw_last %b on beat %0d of codeword %0d of page %h", cw_last, beat_count, w.codewords, w.page));
        if (beat_count == 66) begin
          beat_count = 0;
          codeword_done(w);
        end else if (cw_last) begin
          beat_count = 0;
        end else begin
          beat_count++;
        end
      end
    end

    // credit counters
    foreach (credit[d]) begin
      next = credit[d] - spend[d];
      if (cr_valid && cr_ready && cr_die == d) begin
        next += cr_beats;
        last_return[d] = cycle;
      end
      if (next > 255) begin
        next = 255;
        overflow_expected = 1;
      end
      if (next < 0)
        next = 0;
      credit[d] = next;
    end
    if (!cw_valid)
      credit_faulted = 0;

    rq_held = rq_valid && !rq_ready && rst_n;
    rq_page_held = rq_page;
    cw_held = cw_valid && !cw_ready && rst_n;
    cw_die_held = cw_die;
    cw_last_held = cw_last;
    cw_data_held = cw_data;

    // partners reset with rst_n, and the core drops everything it held
    if (!rst_n && cycle == reset_edge)
      drop_core_state();
  end

  // apb side
  longint apb_reset_edge = 0;
  bit pready_faulted = 0;
  longint apb_release_edge = -10;
  bit apb_in_reset = 1;

  always @(posedge pclk) begin : apb_watch
    if (!presetn) begin
      if (!apb_in_reset) begin
        apb_in_reset = 1;
        apb_reset_edge = pcycle;
        pready_faulted = 0;
      end
    end else if (apb_in_reset) begin
      apb_in_reset = 0;
      apb_release_edge = pcycle;
    end
    if (pready && pcycle >= apb_reset_edge + 2 && (apb_in_reset || pcycle <= apb_release_edge + 1) && !pready_faulted) begin
      pready_faulted = 1;
      fail($sformatf("pready high at pclk cycle %0d while the synchronised APB reset is asserted (presetn low at pclk cycle %0d)", pcycle, apb_reset_edge));
    end
  end

  typedef struct {
    logic [31:0] data;
    bit error;
    int cycles;
    longint setup_edge;
    longint done_edge;
    realtime setup_time;
    bit completed;
  } apb_result_t;

  // one process drives the bus, so the transfer is not repeated at every call
  bit apb_busy = 0;
  bit apb_start = 0;
  bit apb_write_command = 0;
  logic [11:0] apb_address = '0;
  logic [31:0] apb_value = '0;
  apb_result_t apb_outcome;

  initial begin : apb_master
    forever begin
      wait (apb_start);
      #(APB_SKEW);
      psel = 1;
      penable = 0;
      pwrite = apb_write_command;
      paddr = apb_address;
      pwdata = apb_value;
      @(posedge pclk);
      apb_outcome.setup_edge = pcycle;
      apb_outcome.setup_time = $realtime;
      #(APB_SKEW);
      penable = 1;
      apb_outcome.cycles = 0;
      do begin
        @(posedge pclk);
        apb_outcome.cycles++;
      end while (!pready && apb_outcome.cycles < 200);
      apb_outcome.done_edge = pcycle;
      apb_outcome.data = prdata;
      apb_outcome.error = pslverr;
      apb_outcome.completed = pready;
      #(APB_SKEW);
      psel = 0;
      penable = 0;
      if (!apb_outcome.completed)
        fail($sformatf("APB access to %h (pwrite %b) never completed", apb_address, apb_write_command));
      apb_start = 0;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] value, output apb_result_t result);
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1;
    apb_write_command = write;
    apb_address = address;
    apb_value = value;
    apb_start = 1;
    wait (!apb_start);
    result = apb_outcome;
    apb_busy = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input bit error = 0);
    apb_result_t result;
    apb_transfer(1, address, value, result);
    if (result.cycles > APB_MOST)
      fail($sformatf("APB write of %h took %0d pclk cycles after its setup phase", address, result.cycles));
    if (result.error != error)
      fail($sformatf("APB write of %h to %h ended with pslverr %b, expected %b", value, address, result.error, error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, input bit error = 0);
    apb_result_t result;
    // pwdata means nothing in a read, so reads drive it all ones
    apb_transfer(0, address, 32'hFFFF_FFFF, result);
    value = result.data;
    if (result.cycles > APB_MOST)
      fail($sformatf("APB read of %h took %0d pclk cycles after its setup phase", address, result.cycles));
    if (result.error != error)
      fail($sformatf("APB read of %h ended with pslverr %b, expected %b", address, result.error, error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  // sequences shared by the runs
  int used_pages [logic [31:0]];

  function automatic logic [31:0] new_page(int die);
    logic [31:0] page;
    do
      page = {$urandom_range(32'h0FFF_FFFF) , 4'(die)};
    while (used_pages.exists(page));
    used_pages[page] = 1;
    return page;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_ready(string where);
    longint start;
    start = cycle;
    while (!(core_state == CORE_READY && rst_n)) begin
      @(posedge clk);
      if (cycle - start > 3000) begin
        fail($sformatf("%s: core not ready %0d cycles after rst_n rose at cycle %0d", where, cycle - start, release_edge));
        finish_run();
      end
    end
  endtask

  task automatic drive_rst_n(logic level);
    @(posedge clk);
    #(CORE_SKEW);
    rst_n = level;
  endtask

  task automatic drive_presetn(logic level);
    @(posedge pclk);
    #(APB_SKEW);
    presetn = level;
  endtask

  task automatic power_up();
    rst_n = 0;
    presetn = 0;
    #60;
    drive_presetn(1);
    drive_rst_n(1);
    wait_ready("power-up");
  endtask

  task automatic core_reset(real length_ns);
    drive_rst_n(0);
    #(length_ns);
    rst_n = 1;
  endtask

  task automatic apb_reset(real length_ns);
    drive_presetn(0);
    #(length_ns);
    presetn = 1;
  endtask

  task automatic wait_lines_taken(string where, int limit = 20000);
    longint start;
    start = cycle;
    while (lines_to_send.size() > 0 || in_valid) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: line %h still waiting for in_ready after %0d cycles: %s", where, in_addr, limit, ports_now()));
        finish_run();
      end
    end
  endtask

  task automatic wait_writebacks(longint count, string where, int limit = 30000);
    longint start;
    start = cycle;
    while (writebacks_ended < count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d of %0d write-backs ended after %0d cycles: %s", where, writebacks_ended, count, limit, ports_now()));
        finish_run();
      end
    end
  endtask

  function automatic string pending_example();
    foreach (pending[a])
      if (pending[a].size() > 0)
        return $sformatf("line %h accepted at cycle %0d", a, pending[a][0].accepted);
    return "none";
  endfunction

  // flush until every accepted line has reached flash
  task automatic drain(string where, int limit = 40000);
    longint start;
    int quiet;
    int rounds;
    start = cycle;
    rounds = 0;
    wait_lines_taken(where);
    while (pending_lines > 0 || requested.size() > 0 || rq_valid || issue != null) begin
      if (requested.size() == 0 && !rq_valid && issue == null) begin
        apb_write(CTRL, FLUSH);
        rounds++;
        quiet = 0;
        while (quiet < 200 && requested.size() == 0 && !rq_valid) begin
          @(posedge clk);
          quiet++;
        end
      end else begin
        @(posedge clk);
      end
      if (cycle - start > limit || rounds > 12) begin
        fail($sformatf("%s: %0d accepted lines never reached flash after %0d flushes and %0d cycles, first %s: %s",
                       where, pending_lines, rounds, cycle - start, pending_example(), ports_now()));
        finish_run();
      end
    end
    wait_cycles(20);
  endtask

  task automatic final_checks(string where);
    int shown;
    int unsigned current;
    logic [31:0] value;
    shown = 0;
    foreach (newest[a]) begin
      current = flash.exists(a) ? flash[a] : 0;
      if (current != newest[a] && shown < 5) begin
        fail($sformatf("%s: flash holds copy %0d of line %h, the newest accepted is copy %0d", where, current, a, newest[a]));
        shown++;
      end
    end

    apb_expect(PAGES_WRITTEN, 32'(writebacks_ended), {where, ": PAGES_WRITTEN"});
    apb_expect(LINES_ACCEPTED, 32'(lines_accepted), {where, ": LINES_ACCEPTED"});
    apb_read(REWRITES, value);
    note($sformatf("%s: REWRITES reads %0d, the write-backs seen allow %0d to %0d", where, value, rewrites_low, rewrites_high));
    if (value[15:0] < 16'(rewrites_low) || value[15:0] > 16'(rewrites_high) || value[31:16] != 0)
      fail($sformatf("%s: REWRITES reads %0d, the write-backs seen allow %0d to %0d", where, value, rewrites_low, rewrites_high));
    apb_read(STATUS, value);
    if (value[0] != overflow_expected)
      fail($sformatf("%s: STATUS credit overflow bit is %b, expected %b", where, value[0], overflow_expected));
    if ((flagged_low > 0 && !value[1]) || (flagged_high == 0 && value[1]))
      fail($sformatf("%s: STATUS rewrite bit is %b, the write-backs since the last clear allow %0d to %0d flagged", where, value[1], flagged_low, flagged_high));
    if (value[2])
      fail($sformatf("%s: STATUS reports the core not ready", where));
    if (value[15:8] != 0)
      fail($sformatf("%s: STATUS shows slots %b not FREE after every line was written", where, value[15:8]));
    if (value[31:16] != 0 || value[7:3] != 0)
      fail($sformatf("%s: STATUS unused bits set: %h", where, value));
  endtask

  task automatic clear_errors();
    apb_write(CTRL, CLEAR_ERRORS);
    overflow_expected = 0;
    flagged_low = 0;
    flagged_high = 0;
  endtask

  // a lone page closes on the idle limit, and its request follows
  task automatic check_idle_close(int limit, string where);
    logic [31:0] page;
    longint accepted;
    int logged;
    page = new_page($urandom_range(15));
    logged = request_log.size();
    send_line(page, $urandom_range(255));
    wait_lines_taken(where);
    accepted = last_accepted;
    while (request_log.size() == logged) begin
      @(posedge clk);
      if (cycle - accepted > limit + 4 + QUEUE_SLACK + 200) break;
    end
    if (request_log.size() == logged)
      fail($sformatf("%s: page %h with one line accepted at cycle %0d not requested %0d cycles later (idle limit %0d)",
                     where, page, accepted, cycle - accepted, limit));
    else if (request_log[logged].page != page)
      fail($sformatf("%s: page %h requested instead of the idle page %h", where, request_log[logged].page, page));
    else if (request_log[logged].issued < accepted + limit - 2 || request_log[logged].issued > accepted + limit + 4 + QUEUE_SLACK)
      fail($sformatf("%s: page %h with its line accepted at cycle %0d requested at cycle %0d, expected an idle close after %0d cycles",
                     where, page, accepted, request_log[logged].issued, limit));
    else
      note($sformatf("%s: idle page requested %0d cycles after its line (limit %0d)", where, request_log[logged].issued - accepted, limit));
  endtask

  // random traffic over a few pages, some sharing a die
  task automatic random_lines(int count, int page_count, int gap_most, int hot_offsets);
    logic [31:0] pages [8];
    int hot [8][64];
    int page_index;
    for (int p = 0; p < page_count; p++) begin
      pages[p] = new_page(p < 2 ? 9 : $urandom_range(15));
      for (int h = 0; h < hot_offsets; h++)
        hot[p][h] = $urandom_range(255);
    end
    for (int i = 0; i < count; i++) begin
      page_index = $urandom_range(page_count - 1);
      send_line(pages[page_index], $urandom_range(99) < 70 ? hot[page_index][$urandom_range(hot_offsets - 1)] : $urandom_range(255),
                $urandom_range(99) < 50 ? 0 : $urandom_range(gap_most));
    end
  endtask

  task automatic random_partners(int latency);
    read_latency = latency;
    rq_stall = 25;
    rb_stall = 20;
    rb_gap_most = 6;
    cw_stall = 20;
    credit_mode = CREDITS_TRICKLE;
  endtask

  task automatic quiet_partners(int latency);
    read_latency = latency;
    rq_stall = 0;
    rb_stall = 0;
    cw_stall = 0;
    credit_mode = CREDITS_AMPLE;
  endtask

  // mean interval between page ends over pages 4 to 14 of a stream
  function automatic longint mean_interval(int first);
    longint span;
    span = page_ends[first + 13] - page_ends[first + 3];
    return span / 10 + (span % 10 >= 5);
  endfunction

  // The store holds two whole pages, so a page can be requested only about
  // one page period before its merge. Every page therefore closes two cycles
  // after its first line, so that its request leaves at once and the rest of
  // the page joins the queued write-back, and the read path returns its
  // codewords in order after a short latency.
  task automatic whole_page_stream(output longint interval);
    logic [31:0] page;
    int first;
    longint ended;
    int page_total = 14;
    read_latency = 60;
    read_in_order = 1;
    apb_write(IDLE_LIMIT, 2);
    first = page_ends.size();
    ended = writebacks_ended;
    for (int p = 0; p < page_total; p++) begin
      page = new_page((p * 7) % 16);
      send_lines(page, 0, 256);
    end
    wait_writebacks(ended + page_total, "workload whole pages", 30000);
    interval = mean_interval(first);
    read_in_order = 0;
  endtask

  // runs

  task automatic run_workload();
    logic [31:0] page;
    int offsets [$];
    int order [$];
    int distinct;
    int repeats;
    int swap;
    longint interval;
    longint whole_interval;
    int page_total = 14;
    watchdog = 60000;
    quiet_partners(4000);
    rb_stall = 5;
    rb_gap_most = 3;
    power_up();
    apb_write(IDLE_LIMIT, 64);

    for (int p = 0; p < page_total; p++) begin
      page = new_page((p * 7) % 16);
      distinct = $urandom_range(56, 40);
      repeats = $urandom_range(8, 2);
      offsets.delete();
      for (int o = 0; o < 256; o++)
        offsets.push_back(o);
      offsets.shuffle();
      order.delete();
      for (int i = 0; i < distinct; i++)
        order.push_back(offsets[i]);
      order.shuffle();

      // some lines are written twice, a few of them back to back
      for (int r = 0; r < repeats; r++) begin
        swap = $urandom_range(distinct - 1);
        if (r == 0)
          order.insert(swap + 1, order[swap]);
        else
          order.insert($urandom_range(order.size() - 1, swap + 1), order[swap]);
      end
      foreach (order[i])
        send_line(page, order[i]);
    end

    wait_writebacks(14, "workload", 30000);
    interval = mean_interval(0);
    if (interval > 1072)
      fail($sformatf("workload: mean interval between page ends %0d cycles over pages 4 to 14, above 1072", interval));
    drain("workload");
    final_checks("workload");

    // sequential eviction of whole pages
    whole_page_stream(whole_interval);
    note($sformatf("workload: %0d cycles a page with up to 64 lines, %0d with pages evicted whole", interval, whole_interval));
    if (whole_interval > 1072)
      fail($sformatf("workload: mean interval between page ends %0d cycles over pages 4 to 14 of the pages evicted whole, above 1072", whole_interval));
    $display("FIGURE page_cycles %0d", whole_interval > interval ? whole_interval : interval);
    drain("workload whole pages");
    final_checks("workload whole pages");
  endtask

  task automatic run_random();
    watchdog = 60000;
    random_partners(seed == 2 ? 6 : 300);
    power_up();
    apb_write(IDLE_LIMIT, $urandom_range(200, 40));
    random_lines(80, 5, 14, 24);
    fork
      begin
        wait_cycles($urandom_range(900, 300));
        apb_write(CTRL, FLUSH);
        wait_cycles($urandom_range(1500, 600));
        apb_write(IDLE_LIMIT, $urandom_range(120, 20));
      end
    join_none
    wait_lines_taken("random");
    random_lines(60, 4, 20, 16);
    drain("random");
    final_checks("random");
  endtask

  // the write-back of a page whose read request has just been accepted
  task automatic wait_request_of(logic [31:0] page, output writeback w, input string where);
    longint start;
    start = cycle;
    w = null;
    while (w == null) begin
      foreach (requested[i])
        if (requested[i].page == page && requested[i].accepted >= 0 && requested[i].codewords == 0)
          w = requested[i];
      if (w == null)
        @(posedge clk);
      if (cycle - start > 8000) begin
        fail($sformatf("%s: page %h not requested %0d cycles after its close: %s", where, page, cycle - start, ports_now()));
        finish_run();
      end
    end
  endtask

  task automatic wait_sent(writeback w, string where);
    longint start;
    start = cycle;
    while (w.codewords < 16) begin
      @(posedge clk);
      if (cycle - start > 8000) begin
        fail($sformatf("%s: write-back %0d of page %h sent %0d codewords in %0d cycles: %s", where, w.number, w.page, w.codewords, cycle - start, ports_now()));
        finish_run();
      end
    end
  endtask

  // Lines of the ACTIVE page are swept across the merge's directory reads of
  // two offsets, 0x87 and 0xFF, the last read. The read is not seen at the
  // ports, so a binary search on the carried or late outcome finds it first,
  // and the sweep then takes one cycle more each round. A third line, of an
  // offset read long before, follows each last-read probe back to back.
  task automatic sweep_reads(output int last_read);
    int offsets [2];
    int low [2];
    int high [2];
    int center [2];
    int delay [2];
    int carried [2];
    int left [2];
    int unsigned serial [2];
    longint position;
    logic [31:0] page;
    writeback w;
    int searched = 9;
    int swept = 24;
    offsets = '{8'h87, 8'hFF};
    foreach (low[i]) begin
      low[i] = 0;
      high[i] = 1600;
      carried[i] = 0;
      left[i] = 0;
    end
    quiet_partners(24);
    read_in_order = 1;
    apb_write(IDLE_LIMIT, 0);

    for (int round = 0; round < searched + swept; round++) begin
      page = new_page(round % 16);
      send_line(page, 8'h10);
      send_line(page, offsets[0]);
      send_line(page, 8'h40);
      send_line(page, offsets[1]);
      wait_lines_taken("late sweep");
      apb_write(CTRL, FLUSH);
      wait_request_of(page, w, "late sweep");

      for (int i = 0; i < 2; i++) begin
        if (round == searched)
          center[i] = (low[i] + high[i]) / 2;
        delay[i] = round < searched ? (low[i] + high[i]) / 2 : center[i] + round - searched - swept / 2;
      end
      for (int i = 0; i < 2; i++) begin
        while (cycle < w.accepted + delay[i] && w.codewords < 16)
          @(posedge clk);
        send_line(page, offsets[i]);
        serial[i] = next_serial - 1;
        if (i == 1)
          send_line(page, 8'h10);
      end
      wait_sent(w, "late sweep");

      for (int i = 0; i < 2; i++) begin
        if (!accepted_of.exists(serial[i]))
          continue;
        position = accepted_of[serial[i]] - w.accepted;
        if (w.taken_at[offsets[i]] == accepted_of[serial[i]]) begin
          if (position > low[i])
            low[i] = int'(position);
          if (round >= searched)
            carried[i]++;
        end else begin
          if (position < high[i])
            high[i] = int'(position);
          if (round >= searched)
            left[i]++;
        end
      end
      drain("late sweep");
    end

    for (int i = 0; i < 2; i++) begin
      note($sformatf("late sweep: offset %h read between %0d and %0d cycles after the request, %0d probes carried and %0d late around it",
                     offsets[i], low[i], high[i], carried[i], left[i]));
      if (carried[i] == 0 || left[i] == 0)
        fail($sformatf("late sweep: the probes of offset %h did not straddle its directory read (%0d carried, %0d late)", offsets[i], carried[i], left[i]));
    end
    last_read = center[1];
    read_in_order = 0;
  endtask

  // Every slot is in use when the ACTIVE page's merge makes its last
  // directory read, and a line of that page is held across it. The line
  // waits for the slot that the write-back frees.
  task automatic hold_at_last_read(int last_read);
    logic [31:0] pages [8];
    logic [31:0] value;
    writeback w;
    int unsigned serial;
    apb_write(IDLE_LIMIT, 0);
    for (int p = 0; p < 8; p++) begin
      pages[p] = new_page(p + 3);
      send_line(pages[p], 8'h10);
      send_line(pages[p], 8'hFF);
    end
    wait_lines_taken("late hold");
    apb_write(CTRL, FLUSH);
    while (!(requested.size() > 0 && requested[0].accepted >= 0))
      @(posedge clk);
    w = requested[0];
    apb_read(STATUS, value);
    if (value[15:8] != 8'hFF)
      fail($sformatf("late hold: STATUS slots %b while page %h merges, every slot should be in use", value[15:8], w.page));
    while (cycle < w.accepted + last_read - 40)
      @(posedge clk);
    send_line(w.page, 8'h10);
    serial = next_serial - 1;
    wait_lines_taken("late hold");
    note($sformatf("late hold: line of page %h held from %0d cycles after the request, taken after %0d",
                   w.page, last_read - 40, accepted_of[serial] - w.accepted));
    wait_sent(w, "late hold");
    if (w.taken_at[8'h10] == accepted_of[serial])
      fail($sformatf("late hold: line %h held from cycle %0d, after the merge read its offset, was carried by write-back %0d", {w.page, 8'h10}, w.accepted + last_read - 40, w.number));
    drain("late hold");
  endtask

  task automatic run_late();
    logic [31:0] page;
    logic [31:0] other;
    writeback w;
    int round;
    int ahead;
    logic [31:0] value;
    logic [31:0] status;
    int last_read;
    watchdog = 200000;
    quiet_partners(24);
    rb_stall = 15;
    rb_gap_most = 3;
    power_up();
    apb_write(IDLE_LIMIT, 24);
    page = new_page(6);
    other = new_page(11);
    for (int i = 0; i < 40; i++)
      send_line(page, $urandom_range(255));

    for (round = 0; round < 7; round++) begin
      // the next write-back of the page starts
      while (!(requested.size() > 0 && requested[requested.size() - 1].page == page && requested[requested.size() - 1].accepted >= 0)) begin
        @(posedge clk);
        if (cycle > watchdog - 100) break;
      end
      w = requested[requested.size() - 1];
      if (round == 3)
        fork
          apb_write(CTRL, FLUSH);
        join_none

      // lines just ahead of the codewords leaving, and at the end lines in the last codeword
      while (w.codewords < 16) begin
        ahead = w.codewords + $urandom_range(3);
        if (ahead > 15 || w.codewords >= 13)
          ahead = 15;
        if (lines_to_send.size() == 0)
          send_line(page, 16 * ahead + $urandom_range(15), w.codewords >= 12 ? 0 : $urandom_range(6));
        if ($urandom_range(99) < 5)
          send_line(other, $urandom_range(255));
        @(posedge clk);
        if (cycle > watchdog - 100) break;
      end
    end
    drain("late");
    rb_stall = 0;
    sweep_reads(last_read);
    hold_at_last_read(last_read);
    final_checks("late");

    // clearing the sticky bits leaves the counter
    apb_read(REWRITES, value);
    clear_errors();
    apb_read(STATUS, status);
    if (status[1])
      fail("late: STATUS rewrite bit still set after CLEAR_ERRORS");
    apb_expect(REWRITES, value, "late: REWRITES after CLEAR_ERRORS");
  endtask

  // A page waits for its read request while newer lines of it arrive, one
  // of them at an offset already queued. The new slot joins the write-back,
  // which carries the newer copy, and the freed slots then take another
  // page's lines, which a later write-back of the first page must not carry.
  task automatic queued_page();
    logic [31:0] page;
    logic [31:0] other;
    writeback w;
    page = new_page(5);
    other = new_page(5);
    rq_stall = 100;
    send_line(page, 8'h40);
    send_line(page, 8'h41);
    wait_lines_taken("whole_page queued");
    apb_write(CTRL, FLUSH);
    while (!(rq_valid && rq_page == page))
      @(posedge clk);
    send_line(page, 8'h40);
    send_line(page, 8'h90);
    wait_lines_taken("whole_page queued");
    apb_write(CTRL, FLUSH);
    wait_cycles(100);
    rq_stall = 0;
    wait_request_of(page, w, "whole_page queued");
    wait_sent(w, "whole_page queued");
    wait_cycles(200);
    if (requests_of[page] != 1)
      fail($sformatf("whole_page queued: page %h requested %0d times for lines that all arrived before its first request was taken", page, requests_of[page]));
    send_lines(other, 8'h40, 4);
    send_line(page, 8'h41);
    wait_lines_taken("whole_page queued");
    apb_write(CTRL, FLUSH);
    drain("whole_page queued");
    if (requests_of[page] != 2)
      fail($sformatf("whole_page queued: page %h requested %0d times, expected twice", page, requests_of[page]));
  endtask

  // A page evicted whole, line by line, right after the ACTIVE page's last
  // directory read must not hold back the write-back queued behind it.
  task automatic evict_after_last_read();
    logic [31:0] page;
    logic [31:0] next;
    writeback w;
    writeback following;
    int left;
    page = new_page(7);
    next = new_page(8);
    send_lines(page, 0, 8, 16);
    send_lines(next, 0, 8, 16);
    wait_lines_taken("whole_page evict");
    apb_write(CTRL, FLUSH);
    wait_request_of(page, w, "whole_page evict");
    wait_request_of(next, following, "whole_page evict");

    // beat 60 of codeword 15 is offered after the read of offset 255
    while (!(w.codewords == 15 && beat_count > 60))
      @(posedge clk);
    send_lines(page, 0, 256);
    while (following.codewords < 1 && (lines_to_send.size() > 0 || in_valid))
      @(posedge clk);
    left = lines_to_send.size();
    note($sformatf("whole_page evict: codeword 0 of page %h sent with %0d of 256 lines of page %h still to come", next, left, page));
    if (left < 64)
      fail($sformatf("whole_page evict: codeword 0 of page %h, queued behind page %h, was sent only when %0d of the 256 lines evicted after that page's last directory read were left",
                     next, page, left));
    wait_lines_taken("whole_page evict");
  endtask

  task automatic run_whole_page();
    logic [31:0] whole;
    logic [31:0] twice;
    logic [31:0] repeated;
    watchdog = 30000;
    quiet_partners(60);
    power_up();
    apb_write(IDLE_LIMIT, 100);
    whole = new_page(2);
    twice = new_page(3);
    repeated = new_page(4);
    send_lines(whole, 0, 256);
    send_lines(twice, 0, 64);
    send_lines(twice, 35, 36, -1);
    send_lines(repeated, 7, 10, 0);
    send_lines(repeated, 7, 3, 0);
    send_lines(repeated, 8, 3, 0);
    send_lines(repeated, 9, 12);
    drain("whole_page");
    final_checks("whole_page");
    foreach (writebacks_of[p])
      if (writebacks_of[p] != 1)
        fail($sformatf("whole_page: page %h written back %0d times, all its lines arrived before it closed", p, writebacks_of[p]));
    queued_page();
    evict_after_last_read();
    drain("whole_page");
    final_checks("whole_page");
  endtask

  // Lines of the ACTIVE page open a slot that joins its write-back and keeps
  // its late lines OPEN afterwards. The page's newest slot then fills, and the
  // next line must open a new slot although the older one has room. Six other
  // pages hold the remaining slots.
  task automatic older_slot();
    logic [31:0] others [6];
    logic [31:0] page;
    logic [31:0] rewrites_before;
    logic [31:0] rewrites_after;
    writeback w;
    drain("slots older slot");
    apb_write(IDLE_LIMIT, 2000);
    for (int p = 0; p < 6; p++) begin
      others[p] = new_page(p);
      send_line(others[p], 9);
    end
    page = new_page(7);
    send_line(page, 0);
    wait_lines_taken("slots older slot");
    apb_read(REWRITES, rewrites_before);
    while (!(requested.size() > 0 && requested[0].page == page && requested[0].accepted >= 0)) begin
      wait_cycles(400);
      foreach (others[p])
        send_line(others[p], 9 + p);
    end
    w = requested[0];
    while (w.codewords < 1)
      @(posedge clk);

    // lines of the page every 36 cycles, the six other pages kept open
    for (int i = 0; i < 100; i++) begin
      send_line(page, i % 32, 32);
      if (i % 10 == 9)
        foreach (others[p])
          send_line(others[p], 9 + p);
      if (i == 40) begin
        wait_sent(w, "slots older slot");
        apb_read(REWRITES, rewrites_after);
        if (rewrites_after == rewrites_before)
          fail($sformatf("slots older slot: REWRITES stayed at %0d over the first write-back of page %h, so no late line kept its slot OPEN", rewrites_before, page));
      end
      wait_lines_taken("slots older slot");
    end
  endtask

  // The model's sequence for in_ready on an older slot. Slot A joins the
  // page's write-back after the request and keeps a late line, and five other
  // pages take five more slots, which leaves one FREE. Lines of the page at
  // offset FF then arrive in every intake cycle across the last directory
  // read. The first one placed after that read, while A is ACTIVE, opens slot
  // B, so B is the newest slot when the write-back returns A to OPEN. A ninth
  // page takes the slot that the write-back frees, and once B is full the
  // next line of the page must wait although A has room.
  task automatic newer_slot_round();
    logic [31:0] page;
    logic [31:0] value;
    writeback w;
    int unsigned first;
    int unsigned serial;
    int unsigned held;
    int carried;
    int late;
    int gaps;
    int sent;
    int logged;
    bit requested_again;
    longint offered;
    page = new_page(14);
    send_line(page, 8'h10);
    wait_lines_taken("slots newer slot");
    apb_write(CTRL, FLUSH);
    wait_request_of(page, w, "slots newer slot");

    while (w.codewords < 1)
      @(posedge clk);
    send_line(page, 8'h01);
    for (int p = 0; p < 5; p++)
      send_line(new_page(p + 1), 9);
    wait_lines_taken("slots newer slot");

    // one line every intake cycle from codeword 10 to codeword 12, which
    // brackets the last directory read in this setup, as the counts below
    // confirm
    while (w.codewords < 11)
      @(posedge clk);
    first = next_serial;
    while (w.codewords < 13) begin
      if (lines_to_send.size() < 2)
        send_line(page, 8'hFF);
      @(posedge clk);
    end
    wait_lines_taken("slots newer slot");
    serial = next_serial;
    send_line(new_page(15), 3);
    wait_lines_taken("slots newer slot");
    wait_sent(w, "slots newer slot");

    carried = 0;
    late = 0;
    gaps = 0;
    for (int unsigned s = first; s < serial; s++) begin
      if (w.taken_at[8'hFF] >= accepted_of[s])
        carried++;
      else
        late++;
      if (s > first && accepted_of[s] != accepted_of[s - 1] + 4)
        gaps++;
    end
    if (carried == 0 || late == 0 || gaps > 0)
      fail($sformatf("slots newer slot: %0d lines at offset FF, %0d carried and %0d late, %0d gaps, do not cover the last directory read of page %h in every intake cycle",
                     serial - first, carried, late, gaps, page));
    wait_cycles(20);
    apb_read(STATUS, value);
    if (value[15:8] != 8'hFF)
      fail($sformatf("slots newer slot: STATUS slots %b after the ninth page, so no line of page %h opened a slot between its last directory read and the end",
                     value[15:8], page));

    // fill B, and the first line that waits is the one after it
    logged = request_log.size();
    held = 0;
    sent = 0;
    while (held == 0 && sent < 80) begin
      send_line(page, 8'hFF);
      sent++;
      offered = cycle;
      while (lines_to_send.size() > 0 || in_valid) begin
        @(posedge clk);
        if (cycle > offered + 100 && held == 0)
          held = next_serial - 1;
      end
    end
    if (held == 0) begin
      fail($sformatf("slots newer slot: %0d more lines of page %h taken without a wait, its newest slot never filled", sent, page));
    end else begin
      requested_again = 0;
      for (int i = logged; i < request_log.size(); i++)
        if (request_log[i].page == page && request_log[i].issued < accepted_of[held])
          requested_again = 1;
      if (!requested_again)
        fail($sformatf("slots newer slot: line %h taken at cycle %0d with its page's newest slot full and no slot FREE, before the page was requested again",
                       {page, 8'hFF}, accepted_of[held]));
      note($sformatf("slots newer slot: %0d lines carried and %0d late across the last read, %0d more lines until the page's slot was full",
                     carried, late, sent - 1));
    end
    drain("slots newer slot");
  endtask

  task automatic newer_slot();
    drain("slots newer slot");
    apb_write(IDLE_LIMIT, 0);
    for (int round = 0; round < 2; round++)
      newer_slot_round();
  endtask

  task automatic run_slots();
    logic [31:0] pages [9];
    logic [31:0] full;
    logic [31:0] steady;
    logic [31:0] value;
    int logged;
    longint accepted;
    watchdog = 100000;
    quiet_partners(30);
    power_up();
    apb_write(IDLE_LIMIT, 0);

    // eight open pages written in turn, nothing closes
    for (int p = 0; p < 9; p++)
      pages[p] = new_page(p);
    for (int round = 0; round < 4; round++)
      for (int p = 0; p < 8; p++)
        send_line(pages[p], 3 * p + 64 * round);
    wait_lines_taken("slots");
    wait_cycles(200);
    apb_read(STATUS, value);
    if (value[15:8] != 8'hFF)
      fail($sformatf("slots: eight open pages, STATUS slots not FREE %b", value[15:8]));
    if (request_log.size() != 0)
      fail($sformatf("slots: page %h requested with the idle limit off and no flush", request_log[0].page));

    // a line of an open page with room is taken though no slot is FREE
    send_line(pages[5], 200);
    wait_cycles(12);
    if (lines_to_send.size() > 0 || (in_valid && in_addr[39:8] == pages[5]))
      fail("slots: a line of an OPEN page with room not taken while every slot is OPEN");
    wait_lines_taken("slots");

    // a ninth page closes the page opened longest ago
    send_line(pages[8], 1);
    wait_cycles(400);
    if (request_log.size() != 1 || request_log[0].page != pages[0])
      fail($sformatf("slots: a ninth page should close only the oldest page %h, %0d requests, first %h",
                     pages[0], request_log.size(), request_log.size() > 0 ? request_log[0].page : 0));
    wait_lines_taken("slots");
    if (last_accepted < request_log[0].issued)
      fail("slots: the ninth page's line was taken before the oldest page was requested");
    if (request_log.size() != 1)
      fail($sformatf("slots: %0d pages requested, only the oldest should close", request_log.size()));

    // each slot in turn holds the page opened longest ago
    for (int k = 1; k < 8; k++) begin
      logged = request_log.size();
      send_line(new_page(k), 2);
      wait_lines_taken("slots");
      if (request_log.size() != logged + 1 || request_log[logged].page != pages[k])
        fail($sformatf("slots: a new page with no FREE slot should close only page %h, opened longest ago, %0d requests, first %h",
                       pages[k], request_log.size() - logged, request_log.size() > logged ? request_log[logged].page : 0));
    end
    for (int p = 0; p < 8; p++)
      if (requests_of[pages[p]] != 1)
        fail($sformatf("slots: page %h requested %0d times, its lines arrived before it closed", pages[p], requests_of[pages[p]]));

    // drop the open pages with a core reset
    core_reset(60);
    wait_ready("slots");
    apb_expect(LINES_ACCEPTED, 0, "slots: after the core reset");

    // a full slot takes no more lines
    full = new_page(12);
    send_lines(full, 0, 64);
    wait_lines_taken("slots");
    wait_cycles(10);
    apb_read(STATUS, value);
    if ($countones(value[15:8]) != 1)
      fail($sformatf("slots: 64 lines of one page, STATUS slots %b", value[15:8]));
    send_line(full, 64);
    send_lines(full, 100, 64);
    wait_lines_taken("slots");
    wait_cycles(10);
    apb_read(STATUS, value);
    if ($countones(value[15:8]) != 3)
      fail($sformatf("slots: 129 lines of one page, STATUS slots %b, expected three", value[15:8]));

    // flush closes the page with all its slots in one write-back
    logged = request_log.size();
    apb_write(CTRL, FLUSH);
    wait_writebacks(1, "slots");
    wait_cycles(20);
    if (request_log.size() != logged + 1 || writebacks_of[full] != 1)
      fail($sformatf("slots: flush of one page in three slots gave %0d requests", request_log.size() - logged));
    apb_read(STATUS, value);
    if (value[15:8] != 0)
      fail($sformatf("slots: STATUS slots %b after the write-back of the only page", value[15:8]));

    // four pages of one die wait for its two descriptors
    for (int p = 0; p < 4; p++) begin
      pages[p] = new_page(13);
      send_lines(pages[p], 16 * p, 2, 100);
    end
    wait_lines_taken("slots");
    apb_write(CTRL, FLUSH);
    wait_writebacks(5, "slots");

    // idle close, and a page that keeps receiving lines stays open
    apb_write(IDLE_LIMIT, 80);
    check_idle_close(80, "slots");
    wait_writebacks(6, "slots");
    steady = new_page(13);
    logged = request_log.size();
    send_lines(steady, 0, 8, 1, 60);
    wait_lines_taken("slots");
    accepted = last_accepted;
    if (request_log.size() != logged)
      fail("slots: a page with a line every 60 cycles closed with the idle limit at 80");
    while (request_log.size() == logged && cycle < accepted + 300)
      @(posedge clk);
    if (request_log.size() == logged || request_log[logged].issued < accepted + 78)
      fail("slots: the page did not close on its idle limit after its last line");
    older_slot();
    newer_slot();
    drain("slots");
    final_checks("slots");
  endtask

  // wait until a die has spent every credit the counter holds
  task automatic spend_credits(int die, int expected_beats, string where);
    longint start;
    start = cycle;
    while (beats_of_die[die] < expected_beats) begin
      @(posedge clk);
      if (cycle - start > 4000) begin
        fail($sformatf("%s: die %0d took %0d beats, its credits allow %0d (a credit return was lost)", where, die, beats_of_die[die], expected_beats));
        return;
      end
    end
    wait_cycles(60);
    if (beats_of_die[die] != expected_beats)
      fail($sformatf("%s: die %0d took %0d beats on %0d credits", where, die, beats_of_die[die], expected_beats));
  endtask

  // return credits as they are spent until a write-back ends
  task automatic top_up(int die, int writebacks);
    longint start;
    start = cycle;
    while (writebacks_ended < writebacks) begin
      if (credit[die] < 40 && credit_orders.size() == 0 && !cr_valid)
        give_credits(die, 200);
      @(posedge clk);
      if (cycle - start > 6000) begin
        fail($sformatf("credits: write-back on die %0d not ended after %0d cycles: %s", die, cycle - start, ports_now()));
        return;
      end
    end
  endtask

  task automatic give_credits(int die, int count);
    credit_order_t order;
    order.die = die;
    order.beats = count;
    credit_orders.push_back(order);
  endtask

  task automatic run_credits();
    logic [31:0] page;
    logic [31:0] value;
    int ready_after;
    int offset;
    watchdog = 40000;
    quiet_partners(20);
    credit_mode = CREDITS_HELD;
    power_up();
    apb_write(IDLE_LIMIT, 24);

    // credits run out in the middle of codeword 0
    page = new_page(5);
    send_lines(page, 0, 4, 20);
    give_credits(5, 30);
    spend_credits(5, 30, "credits at zero");
    give_credits(5, 0);
    wait_cycles(100);
    if (beats_of_die[5] != 30)
      fail("credits: a return of 0 beats released beats");
    give_credits(5, 37);
    spend_credits(5, 67, "credits at zero");
    top_up(5, 1);

    // overflow saturates and sets the sticky bit
    give_credits(12, 200);
    give_credits(12, 100);
    wait_cycles(60);
    apb_read(STATUS, value);
    if (!value[0])
      fail("credits: STATUS overflow bit clear after 300 credits to die 12");
    wait_cycles(100);
    apb_read(STATUS, value);
    if (!value[0])
      fail("credits: STATUS overflow bit did not stay set");
    clear_errors();
    apb_read(STATUS, value);
    if (value[0])
      fail("credits: STATUS overflow bit still set after CLEAR_ERRORS");
    page = new_page(12);
    send_line(page, 9);
    spend_credits(12, 255, "credit overflow");
    top_up(12, 2);

    // a return offered in each cycle around the end of a core reset
    ready_after = 0;
    for (int k = 0; k < 11; k++) begin
      core_reset(45);
      offset = k < 6 ? k : ready_after + k - 8;
      wait_cycles(offset);
      give_credits(3, 2);
      wait_ready("credits");
      if (k == 0)
        ready_after = int'(ready_edge - release_edge);
      page = new_page(3);
      send_line(page, k);
      spend_credits(3, 2, $sformatf("return offered %0d cycles after rst_n rose", offset));
    end

    // and around the end of an apb reset, which leaves the core alone
    core_reset(45);
    wait_ready("credits");
    for (int k = 0; k < 3; k++) begin
      page = new_page(8 + k);
      fork
        apb_reset(40);
        begin
          wait_cycles(45 - 1 + k);
          give_credits(8 + k, 3);
        end
      join
      repeat (4)
        @(posedge pclk);
      send_line(page, 1);
      wait_cycles(20);
      apb_write(CTRL, FLUSH);
      spend_credits(8 + k, 3, "return around the end of an APB reset");
      top_up(8 + k, int'(writebacks_ended) + 1);
    end

    credit_mode = CREDITS_AMPLE;
    drain("credits");
    final_checks("credits");
  endtask

  task automatic run_readahead();
    logic [31:0] pages [8];
    logic [31:0] page;
    logic [31:0] other;
    writeback w;
    int before_data;
    longint ended;
    watchdog = 40000;
    quiet_partners(2500);
    power_up();
    apb_write(IDLE_LIMIT, 0);

    // eight closed pages and no read-back data yet
    for (int p = 0; p < 8; p++) begin
      pages[p] = new_page(2 * p);
      for (int i = 0; i < 5; i++)
        send_line(pages[p], $urandom_range(255));
    end
    wait_lines_taken("readahead");
    apb_write(CTRL, FLUSH);
    while (first_read_beat < 0 && cycle < watchdog)
      @(posedge clk);
    before_data = request_log.size();
    note($sformatf("readahead: %0d pages requested before the first read-back beat", before_data));
    if (before_data > 6)
      fail($sformatf("readahead: %0d pages requested before any read-back data, at most six may be", before_data));
    if (before_data < 6)
      fail($sformatf("readahead: only %0d of eight closed pages requested ahead of the read-back data, six expected", before_data));
    wait_writebacks(8, "readahead", 20000);

    // a page rewritten while its earlier write-back waits on cw_
    read_latency = 30;
    apb_write(IDLE_LIMIT, 16);
    page = new_page(7);
    other = new_page(1);
    send_lines(page, 0, 6, 10);
    while (!(requested.size() > 0 && requested[0].page == page && requested[0].codewords >= 12))
      @(posedge clk);
    cw_stall = 100;
    w = requested[0];
    send_line(page, 0);
    send_lines(page, 5, 4, 10);
    send_line(other, 3);
    wait_cycles(1500);
    if (requests_of[page] != 1)
      fail($sformatf("readahead: page %h requested again while codewords of its write-back wait on cw_", page));
    cw_stall = 0;

    // rewrites of offset 0 across the second write-back's read of it
    read_in_order = 1;
    wait_request_of(page, w, "readahead");
    while (!(requested[0] == w && cw_valid)) begin
      send_line(page, 0, 8);
      wait_lines_taken("readahead");
    end
    send_line(page, 0);
    wait_writebacks(11, "readahead");
    if (w.taken_at[0] < 0 || w.left_at[0] < 0)
      fail($sformatf("readahead: the rewrites of line %h did not straddle the second write-back's read of it (request taken at cycle %0d, copy taken %0d, left %0d, %0d codewords)", {page, 8'h00}, w.accepted, w.taken_at[0], w.left_at[0], w.codewords));
    read_in_order = 0;
    if (requests_of[page] != 2)
      fail($sformatf("readahead: page %h requested %0d times, its rewrite should follow once", page, requests_of[page]));
    drain("readahead");
    final_checks("readahead");
  endtask

  // a status read during the sweep errors until the configuration is back
  task automatic check_reset_accesses(string where);
    apb_result_t result;
    logic [31:0] value;
    fork
      begin
        apb_transfer(0, STATUS, 0, result);
        if (!result.error)
          fail($sformatf("%s: STATUS read with its setup phase %0.1f ns after rst_n rose ended without pslverr after %0d access cycles, reading %h, the core had not reloaded its configuration",
                         where, result.setup_time - release_time, result.cycles, result.data));
        apb_read(ID, value);
        if (value !== ID_VALUE)
          fail($sformatf("%s: ID reads %h during the sweep", where, value));
        wait_cycles(150 - int'(cycle - release_edge));
        apb_transfer(0, STATUS, 0, result);
        if (!result.error && !result.data[2])
          fail($sformatf("%s: STATUS read during the sweep (cycles %0d after rst_n rose) shows the core ready", where, cycle - release_edge));
      end
    join
  endtask

  task automatic run_core_reset();
    logic [31:0] page;
    logic [31:0] value;
    apb_result_t result;
    longint earlier_count;
    int transfer_cycles;
    watchdog = 70000;
    random_partners(100);
    power_up();
    apb_write(IDLE_LIMIT, 48);

    for (int point = 0; point < 3; point++) begin
      random_lines(60, 4, 10, 20);
      case (point)
        0: wait_cycles($urandom_range(200, 60));
        1: while (!(read_beats > 100 && rb_valid) && cycle < watchdog) @(posedge clk);
        2: while (!(requested.size() > 0 && requested[0].codewords >= 2 && cw_valid) && cycle < watchdog) @(posedge clk);
      endcase
      note($sformatf("core reset %0d: %0d lines pending, %0d write-backs requested", point, pending_lines, requested.size()));
      core_reset($urandom_range(80, 40));

      // a line and an apb read in the first cycle after the reset
      page = new_page(point);
      send_line(page, 17);
      check_reset_accesses("core reset");
      wait_ready("core reset");
      send_line(new_page(point + 4), 3);
      apb_read(STATUS, value);
      if (value[2])
        fail("core reset: STATUS shows the core not ready after it became ready");
      wait_lines_taken("core reset");
      wait_cycles(20);
    end
    drain("core reset");
    final_checks("core reset");

    // the configuration came back with the reload
    quiet_partners(20);
    check_idle_close(48, "core reset reload");
    drain("core reset");

    // a core reset in each pclk cycle of a read of LINES_ACCEPTED
    apb_transfer(0, LINES_ACCEPTED, 0, result);
    transfer_cycles = result.cycles;
    for (int k = 0; k <= transfer_cycles + 1; k++) begin
      earlier_count = lines_accepted;
      @(posedge pclk);
      fork
        apb_transfer(0, LINES_ACCEPTED, 0, result);
        begin
          repeat (k)
            @(posedge pclk);
          #(APB_SKEW);
          rst_n = 0;
          #50;
          rst_n = 1;
        end
      join
      if (result.cycles > APB_MOST)
        fail($sformatf("core reset in pclk cycle %0d of a read: the read took %0d cycles", k, result.cycles));
      if (k == 0 && !result.error)
        fail("core reset with the setup phase of a read of LINES_ACCEPTED: the read completed without pslverr");
      if (!result.error && result.data != 32'(earlier_count))
        fail($sformatf("core reset in pclk cycle %0d of a read: LINES_ACCEPTED read %0d without error, %0d before the reset", k, result.data, earlier_count));
      wait_ready("core reset in a transfer");
      apb_expect(LINES_ACCEPTED, 0, "core reset in a transfer: LINES_ACCEPTED after the reset");
    end
    // a full slot's directory fields valid at the reset, a line at the first in_ready
    apb_write(IDLE_LIMIT, 0);
    send_lines(new_page(6), 0, 64, 4);
    wait_lines_taken("core reset with valid fields");
    wait_cycles(20);
    core_reset(45);
    send_line(new_page(6), 8'h11);
    wait_ready("core reset with valid fields");
    wait_lines_taken("core reset with valid fields");
    if (last_accepted > ready_edge + 4)
      fail($sformatf("core reset with valid fields: the waiting line was taken at cycle %0d, the core was ready at cycle %0d", last_accepted, ready_edge));
    send_line(new_page(5), 5);
    drain("core reset");
    final_checks("core reset");
  endtask

  // an apb reset during an access: the access completes with pslverr
  task automatic apb_reset_in_transfer(bit write, int k, output apb_result_t result);
    longint reset_at;
    longint release_at;
    string kind;
    kind = write ? "write" : "read";
    @(posedge pclk);
    fork
      apb_transfer(write, write ? IDLE_LIMIT : LINES_ACCEPTED, 32'h77, result);
      begin
        repeat (k)
          @(posedge pclk);
        #(APB_SKEW);
        presetn = 0;
        @(posedge pclk);
        reset_at = pcycle;
        repeat (3)
          @(posedge pclk);
        #(APB_SKEW);
        presetn = 1;
        @(posedge pclk);
        release_at = pcycle;
      end
    join

    // the synchronised reset holds for two more edges
    while (pcycle < release_at + 3)
      @(posedge pclk);
    if (result.done_edge >= reset_at + 2 && !result.error)
      fail($sformatf("APB reset at pclk cycle %0d of a %s: setup phase at pclk %0d, presetn low from pclk %0d to %0d, the access completed at pclk %0d without pslverr",
                     k, kind, result.setup_edge, reset_at, release_at, result.done_edge));
    if (result.done_edge < reset_at && result.error)
      fail($sformatf("APB reset at pclk cycle %0d of a %s: the access completed before the reset with pslverr", k, kind));
    if (result.done_edge > release_at + 4)
      fail($sformatf("APB reset at pclk cycle %0d of a %s: the access completed %0d pclk cycles after the reset ended", k, kind, result.done_edge - release_at));
  endtask

  task automatic run_apb_reset();
    apb_result_t result;
    logic [31:0] value;
    int transfer_cycles;
    watchdog = 60000;
    random_partners(80);
    power_up();
    apb_write(IDLE_LIMIT, 40);

    // mid-traffic, the core carries on
    random_lines(120, 4, 10, 20);
    wait_cycles($urandom_range(1200, 400));
    apb_reset($urandom_range(80, 40));

    // an access in the first cycle after the reset is still inside the synchronised reset
    apb_transfer(0, IDLE_LIMIT, 0, result);
    if (!result.error)
      fail($sformatf("APB reset: a read of IDLE_LIMIT with its setup phase in the first pclk cycle after presetn rose (pclk %0d) completed at pclk %0d without pslverr, reading %h, though held when the synchronised reset ended",
                     result.setup_edge, result.done_edge, result.data));
    apb_expect(IDLE_LIMIT, 32'h400, "APB reset: IDLE_LIMIT after the reset");
    drain("APB reset");
    final_checks("APB reset");

    // the core kept its idle limit
    quiet_partners(20);
    check_idle_close(40, "APB reset");
    drain("APB reset");

    // an apb reset in each cycle of a write and of a read
    apb_transfer(1, IDLE_LIMIT, 32'h55, result);
    transfer_cycles = result.cycles;
    for (int k = 0; k <= transfer_cycles + 1; k++) begin
      apb_reset_in_transfer(1, k, result);
      apb_expect(IDLE_LIMIT, 32'h400, $sformatf("APB reset at cycle %0d of a write", k));
    end
    apb_transfer(0, LINES_ACCEPTED, 0, result);
    transfer_cycles = result.cycles;
    for (int k = 0; k <= transfer_cycles + 1; k++) begin
      apb_reset_in_transfer(0, k, result);
      apb_expect(LINES_ACCEPTED, 32'(lines_accepted), $sformatf("APB reset at cycle %0d of a read", k));
    end

    // registers back at their reset values, the core still on the last limit written
    apb_write(IDLE_LIMIT, 40);
    apb_reset(40);
    repeat (4)
      @(posedge pclk);
    apb_expect(IDLE_LIMIT, 32'h400, "APB reset: IDLE_LIMIT");
    check_idle_close(40, "APB reset, core keeps its limit");
    drain("APB reset");
    final_checks("APB reset");
  endtask

  task automatic run_both_resets();
    apb_result_t result;
    logic [31:0] value;
    watchdog = 60000;
    random_partners(60);
    power_up();
    apb_write(IDLE_LIMIT, 60);

    for (int i = 0; i < 3; i++) begin
      random_lines(60, 4, 10, 20);
      #($urandom_range(2000, 300) * 1.0 + $urandom_range(999) / 1000.0);

      // both resets for exactly the minimum length
      rst_n = 0;
      presetn = 0;
      #40;
      rst_n = 1;
      presetn = 1;
      send_line(new_page(i), 30);
      @(posedge pclk);
      apb_transfer(0, STATUS, 0, result);
      if (!result.error)
        fail($sformatf("both resets: STATUS read with its setup phase %0.1f ns after both resets rose completed without pslverr after %0d access cycles, reading %h",
                       result.setup_time - release_time, result.cycles, result.data));
      wait_ready("both resets");
      apb_expect(IDLE_LIMIT, 32'h400, "both resets: IDLE_LIMIT");
      wait_lines_taken("both resets");
    end
    drain("both resets");
    final_checks("both resets");

    // the core reloaded the reset value of the idle limit
    quiet_partners(20);
    check_idle_close(1024, "both resets");
    drain("both resets");
    final_checks("both resets");
  endtask

  task automatic run_apb();
    apb_result_t result;
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] second;
    logic [11:0] bad [$];
    longint accepted;
    int logged;
    watchdog = 30000;
    quiet_partners(20);
    power_up();

    // identification and reset values
    apb_transfer(0, ID, 0, result);
    if (result.data !== ID_VALUE || result.error || result.cycles != 1)
      fail($sformatf("apb: ID reads %h pslverr %b after %0d access cycles", result.data, result.error, result.cycles));
    apb_expect(IDLE_LIMIT, 32'h400, "apb: IDLE_LIMIT reset value");
    apb_expect(STATUS, 0, "apb: STATUS when idle");
    apb_expect(PAGES_WRITTEN, 0, "apb: PAGES_WRITTEN");
    apb_expect(LINES_ACCEPTED, 0, "apb: LINES_ACCEPTED");
    apb_expect(REWRITES, 0, "apb: REWRITES");
    apb_expect(CTRL, 0, "apb: CTRL reads 0");

    // read-write bits
    apb_write(IDLE_LIMIT, 32'hFFFF_0123);
    apb_expect(IDLE_LIMIT, 32'h0000_0123, "apb: IDLE_LIMIT keeps bits 15:0");
    apb_write(IDLE_LIMIT, 32'h0000_FFFF);
    apb_expect(IDLE_LIMIT, 32'h0000_FFFF, "apb: IDLE_LIMIT all ones");

    // writes to read-only registers fail and change nothing
    apb_write(ID, 32'h1234_5678, 1);
    apb_write(STATUS, 32'hFFFF_FFFF, 1);
    apb_write(PAGES_WRITTEN, 32'h11, 1);
    apb_write(LINES_ACCEPTED, 32'h22, 1);
    apb_write(REWRITES, 32'h33, 1);
    apb_expect(ID, ID_VALUE, "apb: ID after a write");
    apb_expect(STATUS, 0, "apb: STATUS after a write");
    apb_expect(PAGES_WRITTEN, 0, "apb: PAGES_WRITTEN after a write");
    apb_expect(LINES_ACCEPTED, 0, "apb: LINES_ACCEPTED after a write");
    apb_expect(REWRITES, 0, "apb: REWRITES after a write");

    // other addresses fail without wait states
    bad = '{12'h01C, 12'h020, 12'h100, 12'h800, 12'hFFC, 12'h001, 12'h002, 12'h003, 12'h009, 12'h00E, 12'h017};
    foreach (bad[i]) begin
      apb_transfer(0, bad[i], 0, result);
      if (!result.error || result.cycles != 1)
        fail($sformatf("apb: read of %h ended with pslverr %b after %0d access cycles", bad[i], result.error, result.cycles));
      apb_transfer(1, bad[i], 32'h0000_0042, result);
      if (!result.error || result.cycles != 1)
        fail($sformatf("apb: write to %h ended with pslverr %b after %0d access cycles", bad[i], result.error, result.cycles));
    end
    apb_expect(IDLE_LIMIT, 32'h0000_FFFF, "apb: IDLE_LIMIT after failed writes");

    // counters and slots
    apb_write(IDLE_LIMIT, 0);
    first = new_page(4);
    second = new_page(9);
    send_lines(first, 40, 3);
    send_lines(second, 0, 2, 0);
    wait_lines_taken("apb");
    wait_cycles(10);
    apb_expect(LINES_ACCEPTED, 5, "apb: LINES_ACCEPTED after five lines");
    apb_read(STATUS, value);
    if ($countones(value[15:8]) != 2 || value[7:0] != 0)
      fail($sformatf("apb: STATUS %h with two open pages", value));
    apb_write(CTRL, FLUSH);
    wait_writebacks(2, "apb");
    wait_cycles(20);
    apb_expect(PAGES_WRITTEN, 2, "apb: PAGES_WRITTEN after a flush of two pages");
    apb_expect(STATUS, 0, "apb: STATUS after the flush");

    // sticky overflow and both commands at once
    credit_mode = CREDITS_HELD;
    give_credits(14, 0);
    give_credits(14, 255);
    wait_cycles(30);
    apb_read(STATUS, value);
    if (!value[0])
      fail("apb: STATUS overflow bit clear after a return past 255");
    apb_expect(PAGES_WRITTEN, 2, "apb: CLEAR_ERRORS leaves the counters");

    // only CTRL carries commands, whatever the data of other accesses
    send_line(first, 200);
    wait_lines_taken("apb");
    logged = request_log.size();
    apb_write(IDLE_LIMIT, 32'h0000_FFFF);
    apb_read(STATUS, value);
    apb_read(LINES_ACCEPTED, value);
    apb_write(IDLE_LIMIT, 0);
    wait_cycles(200);
    if (request_log.size() != logged)
      fail($sformatf("apb: page %h requested after writes to IDLE_LIMIT and reads, with no FLUSH", request_log[logged].page));
    apb_read(STATUS, value);
    if (!value[0])
      fail("apb: STATUS overflow bit cleared by a write of 0xFFFF to IDLE_LIMIT");
    apb_write(CTRL, FLUSH | CLEAR_ERRORS);
    overflow_expected = 0;
    flagged_low = 0;
    flagged_high = 0;
    credit_mode = CREDITS_AMPLE;
    wait_writebacks(3, "apb");
    wait_cycles(20);
    apb_expect(STATUS, 0, "apb: STATUS after FLUSH and CLEAR_ERRORS together");

    // a new limit applies to the idle count already running
    first = new_page(6);
    logged = request_log.size();
    send_line(first, 1);
    wait_lines_taken("apb");
    accepted = last_accepted;
    wait_cycles(100);
    apb_write(IDLE_LIMIT, 150);
    while (request_log.size() == logged && cycle < accepted + 600)
      @(posedge clk);
    if (request_log.size() == logged || request_log[logged].issued < accepted + 148 || request_log[logged].issued > accepted + 150 + 4 + QUEUE_SLACK)
      fail($sformatf("apb: page idle since cycle %0d, limit 150 written at cycle %0d, requested at %0d",
                     accepted, accepted + 100, request_log.size() == logged ? -1 : request_log[logged].issued));
    drain("apb");
    final_checks("apb");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    check_encoder();
    case (test)
      "workload": run_workload();
      "random": run_random();
      "late": run_late();
      "whole_page": run_whole_page();
      "slots": run_slots();
      "credits": run_credits();
      "readahead": run_readahead();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "both_resets": run_both_resets();
      "apb": run_apb();
      default: fail($sformatf("no run named %s", test));
    endcase
    finish_run();
  end

endmodule
