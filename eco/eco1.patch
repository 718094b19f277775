diff -ruN a/rtl/wbp.sv b/rtl/wbp.sv
--- a/rtl/wbp.sv
+++ b/rtl/wbp.sv
@@ -115,6 +115,7 @@
   logic         line_read;
   logic [39:0]  line_addr;
   logic [511:0] line_data;
+  logic         forward_next;
 
   wbp_intake u_intake (
     .clk               (clk),
@@ -125,7 +126,7 @@
     .in_ready          (in_ready),
     .in_addr           (in_addr),
     .in_data           (in_data),
-    .ready_next        (ready_next),
+    .ready_next        (ready_next & ~forward_next),
     .held_valid        (held_valid),
     .held_page         (held_page),
     .line_valid        (line_valid),
@@ -138,6 +139,12 @@
   // slot tracker
   logic [2:0]  place_slot;
   logic [5:0]  place_index;
+  logic        line_deciding;
+  logic        bound_placed;
+  logic        forward_select;
+  logic        line_kept;
+  logic        merge_stage;
+  logic [7:0]  stage_offset;
   logic        count_inc;
   logic [2:0]  count_slot;
   logic [7:0]  clear_slots;
@@ -169,6 +176,8 @@
     .line_page        (line_addr[39:8]),
     .place_slot       (place_slot),
     .place_index      (place_index),
+    .line_deciding    (line_deciding),
+    .bound_placed     (bound_placed),
     .count_inc        (count_inc),
     .count_slot       (count_slot),
     .clear_slots      (clear_slots),
@@ -210,8 +219,8 @@
     .place_slot     (place_slot),
     .place_index    (place_index),
     .store_rd_req   (store_rd_req),
-    .store_rd_slot  (store_rd_slot),
-    .store_rd_index (store_rd_index),
+    .store_rd_slot  (forward_select ? place_slot : store_rd_slot),
+    .store_rd_index (forward_select ? place_index : store_rd_index),
     .store_rd_ack   (store_rd_ack),
     .store_rd_valid (store_rd_valid),
     .store_rd_data  (store_rd_data)
@@ -236,6 +245,7 @@
     .line_offset     (line_addr[7:0]),
     .place_slot      (place_slot),
     .place_index     (place_index),
+    .line_kept       (line_kept),
     .dir_req         (dir_req),
     .dir_offset      (dir_offset),
     .dir_ack         (dir_ack),
@@ -243,6 +253,8 @@
     .dir_rsp_hit     (dir_rsp_hit),
     .dir_rsp_slot    (dir_rsp_slot),
     .dir_rsp_index   (dir_rsp_index),
+    .merge_stage     (merge_stage),
+    .stage_offset    (stage_offset),
     .member          (member),
     .older           (older),
     .count_inc       (count_inc),
@@ -344,6 +356,16 @@
     .store_rd_valid  (store_rd_valid),
     .store_rd_data   (store_rd_data),
     .merge_done      (merge_done),
+    .line_deciding   (line_deciding),
+    .bound_placed    (bound_placed),
+    .line_offset     (line_addr[7:0]),
+    .place_slot      (place_slot),
+    .place_index     (place_index),
+    .merge_stage     (merge_stage),
+    .stage_offset    (stage_offset),
+    .forward_next    (forward_next),
+    .forward_select  (forward_select),
+    .line_kept       (line_kept),
     .look_seq        (look_seq),
     .look_cw         (look_cw),
     .look_hit        (look_hit),
diff -ruN a/rtl/wbp_directory.sv b/rtl/wbp_directory.sv
--- a/rtl/wbp_directory.sv
+++ b/rtl/wbp_directory.sv
@@ -9,6 +9,7 @@
   input  logic [7:0]  line_offset,
   input  logic [2:0]  place_slot,
   input  logic [5:0]  place_index,
+  input  logic        line_kept,
 
   input  logic        dir_req,
   input  logic [7:0]  dir_offset,
@@ -17,6 +18,8 @@
   output logic        dir_rsp_hit,
   output logic [2:0]  dir_rsp_slot,
   output logic [5:0]  dir_rsp_index,
+  output logic        merge_stage,
+  output logic [7:0]  stage_offset,
 
   input  logic [7:0]  member,
   input  logic [63:0] older,
@@ -40,6 +43,8 @@
   dir_op_t     op1;
   logic [7:0]  addr1;
   dir_op_t     op2;
+  dir_op_t     op2_seen;
+  logic        line_dropped;
   logic [7:0]  addr2;
   logic [63:0] word2;
   logic [7:0]  hit2;
@@ -90,6 +95,16 @@
     end
   end
 
+  // A forwarded line leaves the store from its place, so its directory
+  // write is dropped (line_kept clear). The dropped write clears the ACTIVE
+  // page's fields of its line in the word instead, as a merge clear does, so
+  // that an older copy of the line written into a slot of the page after the
+  // merge read the word goes as well, and the slots' counts fall with it. Its
+  // response registers load as a merge's do, unread, since dir_rsp_valid
+  // stays low for it.
+  assign line_dropped = op2[0] & ~line_kept;
+  assign op2_seen = dir_op_t'({op2[1] | line_dropped, op2[0] & line_kept});
+
   // line write and merge clear
   logic [63:0] member_mask;
   logic [63:0] line_word;
@@ -103,8 +118,8 @@
       member_mask[8*s +: 8] = {8{mask2[s]}};
       line_word[8*s +: 8] = place_slot == 3'(s) ? {1'b1, place_index, 1'b0} : word2[8*s +: 8];
     end
-    write_line = op2 == OP_LINE;
-    write_merge = op2 == OP_MERGE & |hit2;
+    write_line = op2_seen == OP_LINE;
+    write_merge = op2_seen == OP_MERGE & |hit2;
   end
 
   always_comb begin
@@ -168,6 +183,9 @@
     end
   end
 
+  assign merge_stage = op1 == OP_MERGE;
+  assign stage_offset = addr1;
+
   // a write in the cycle after a read replaces that read's word
   logic [63:0] word1;
   logic [7:0]  hit1;
@@ -215,14 +233,14 @@
       count_inc <= 1'b0;
       clear_slots <= '0;
     end else begin
-      dir_rsp_valid <= op2 == OP_MERGE;
+      dir_rsp_valid <= op2_seen == OP_MERGE & ~line_dropped;
       count_inc <= write_line & ~word2[8*place_slot + 7];
-      clear_slots <= op2 == OP_MERGE ? hit2 : '0;
+      clear_slots <= op2_seen == OP_MERGE ? hit2 : '0;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (op2 == OP_MERGE) begin
+    if (op2_seen == OP_MERGE) begin
       dir_rsp_hit <= |hit2;
       dir_rsp_slot <= newest_slot;
       dir_rsp_index <= word2[8*newest_slot + 1 +: 6];
diff -ruN a/rtl/wbp_merge.sv b/rtl/wbp_merge.sv
--- a/rtl/wbp_merge.sv
+++ b/rtl/wbp_merge.sv
@@ -26,6 +26,17 @@
 
   output logic                   merge_done,
 
+  input  logic                   line_deciding,
+  input  logic                   bound_placed,
+  input  logic [7:0]             line_offset,
+  input  logic [2:0]             place_slot,
+  input  logic [5:0]             place_index,
+  input  logic                   merge_stage,
+  input  logic [7:0]             stage_offset,
+  output logic                   forward_next,
+  output logic                   forward_select,
+  output logic                   line_kept,
+
   output logic [LANES-1:0][2:0]  look_seq,
   output logic [LANES-1:0][3:0]  look_cw,
   input  logic [LANES-1:0]       look_hit,
@@ -51,6 +62,14 @@
 
   localparam int QUEUE = 16;
 
+  // The netlist change of ECO 1 exists for two lanes only. The instance of a
+  // module that does not exist stops every tool, since verilator -Wno-fatal
+  // reports $error only as a warning.
+  if (LANES != 2) begin : g_two_lanes
+    $error("wbp_merge: ECO 1 is built for LANES = 2, not %0d", LANES);
+    wbp_merge_two_lanes_only u_two_lanes_only ();
+  end
+
   // lane 0 takes the even codewords, lane 1 the odd ones
   function automatic int lane_of(logic odd_codeword);
     return (LANES == 2) ? int'(odd_codeword) : 0;
@@ -120,6 +139,24 @@
   logic [LANES-1:0]             lane_ended;
   logic [LANES-1:0]             ending;
 
+  // late lines
+  int                           late_lane;
+  logic                         just_read;
+  logic                         read_just;
+  logic                         late_guess;
+  logic                         late_guessed;
+  logic                         response_forward;
+  logic                         response_hit;
+  logic [2:0]                   response_slot;
+  logic [5:0]                   response_index;
+  logic                         offset_read;
+  logic                         unfetched;
+  logic                         late;
+  logic                         forward;
+  logic [LANES-1:0]             forward_head;
+  logic [LANES-1:0]             fetch_step;
+  logic [LANES-1:0]             head_hit;
+
   // directory walk
   assign dir_taken = dir_req & dir_ack;
   assign next_offset_next = next_offset + 9'(dir_taken);
@@ -181,9 +218,9 @@
         entry_offset[l][request_pointer[l][3:0]] <= next_offset[7:0];
       end
       if (response[l]) begin
-        entry_hit[l][response_pointer[l][3:0]] <= dir_rsp_hit;
-        entry_slot[l][response_pointer[l][3:0]] <= dir_rsp_slot;
-        entry_index[l][response_pointer[l][3:0]] <= dir_rsp_index;
+        entry_hit[l][response_pointer[l][3:0]] <= response_hit;
+        entry_slot[l][response_pointer[l][3:0]] <= response_slot;
+        entry_index[l][response_pointer[l][3:0]] <= response_index;
       end
     end
 
@@ -243,9 +280,10 @@
     store_taken = ~store_free;
     line_taken = 1'b0;
     for (int l = 0; l < LANES; l++) begin
+      head_hit[l] = entry_hit[l][fetch_pointer[l][3:0]] | (forward_head[l] & (bound_placed | forward));
       want[l] = (fetch_pointer[l] != response_pointer[l]) & codeword_found[l] & ~busy[l] & (~landing_valid[l] | landing_to_buffer[l]);
-      want_store[l] = want[l] & entry_hit[l][fetch_pointer[l][3:0]];
-      want_line[l] = want[l] & ~entry_hit[l][fetch_pointer[l][3:0]];
+      want_store[l] = want[l] & head_hit[l];
+      want_line[l] = want[l] & ~head_hit[l];
       grant_store[l] = want_store[l] & ~store_taken;
       grant_line[l] = want_line[l] & ~line_taken;
       store_taken = store_taken | want_store[l];
@@ -325,6 +363,64 @@
     end
   end
 
+  // late lines of the write-back
+  // A line bound for the write-back whose word the merge read in the cycle
+  // after its acceptance takes that read's response. A line whose word was
+  // read earlier waits in the held line register with the intake closed, if
+  // its lane is on the line's codeword with that codeword's read-back present
+  // (codeword_found) and has not yet fetched the line's entry. The lane then
+  // fetches that entry from the store at the line's place. Any other late line
+  // stays late, so the intake waits at most for the rest of one codeword,
+  // unless the output is held. The decision falls in the cycle after the
+  // placement (bound_placed), and forward_head already acts in that cycle on a
+  // guess from the placement cycle (line_deciding), which bound_placed
+  // confirms. The terms follow the netlist change term for term, so that the
+  // changed netlist proves equal to this code.
+  assign late_lane = lane_of(line_offset[4]);
+  assign just_read = merge_stage & (stage_offset == line_offset);
+  assign offset_read = {1'b0, line_offset} < next_offset;
+  assign unfetched = (codeword_next[late_lane][4:1] == {1'b0, line_offset[7:5]}) & codeword_found[late_lane] &
+                     (line_offset[3:0] >= fetch_pointer[late_lane][3:0]);
+  assign late = offset_read & unfetched;
+  assign late_guess = line_deciding & late & ~just_read;
+
+  always_ff @(posedge clk) begin
+    read_just <= just_read;
+    late_guessed <= late_guess;
+    response_forward <= bound_placed & read_just;
+  end
+
+  assign response_hit = dir_rsp_hit | response_forward;
+  assign response_slot = response_forward ? place_slot : dir_rsp_slot;
+  assign response_index = response_forward ? place_index : dir_rsp_index;
+
+  // the held line's store read, in the cycle after its entry's grant while
+  // forward_head still names the entry. The store takes it in that cycle,
+  // since the intake is closed and has made no store write since the line's
+  // own.
+  assign forward_select = forward & |(forward_head & fetch_step);
+
+  // A line is held only if it was late in the placement cycle as well. When
+  // codeword_found rises in the cycle after, the lane can fetch the line from
+  // the read-back buffer in that cycle, before forward_head acts.
+  assign forward_next = (bound_placed & late & late_guessed) | (~rst & forward & ~(forward_select & store_rd_ack));
+
+  always_ff @(posedge clk) begin
+    forward <= forward_next;
+    for (int l = 0; l < LANES; l++) begin
+      forward_head[l] <= (late_guess | forward_next) & (late_lane == l) &
+                         (fetch_pointer[late_lane][3:0] == line_offset[3:0]);
+      // the step of fetch_pointer[0], whose next state is 0 in reset
+      fetch_step[l] <= rst ? fetch_pointer[l][0] : granted[l];
+    end
+  end
+
+  // clear while forward or response_forward will be set, for the directory's
+  // line write in the next cycle
+  always_ff @(posedge clk) begin
+    line_kept <= ~(forward_next | (bound_placed & read_just));
+  end
+
   // landing registers and line buffers
   for (genvar l = 0; l < LANES; l++) begin : g_lane
     logic         landing_clk;
diff -ruN a/rtl/wbp_slot_tracker.sv b/rtl/wbp_slot_tracker.sv
--- a/rtl/wbp_slot_tracker.sv
+++ b/rtl/wbp_slot_tracker.sv
@@ -12,6 +12,8 @@
   input  logic [31:0] line_page,
   output logic [2:0]  place_slot,
   output logic [5:0]  place_index,
+  output logic        line_deciding,
+  output logic        bound_placed,
 
   input  logic        count_inc,
   input  logic [2:0]  count_slot,
@@ -250,6 +252,9 @@
     end
   end
 
+  assign line_deciding = decide_valid;
+  assign bound_placed = flight[0];
+
   always_ff @(posedge clk) begin
     if (decide_valid) begin
       place_slot <= decide_slot;
diff -ruN a/tb/wbp_tb.sv b/tb/wbp_tb.sv
--- a/tb/wbp_tb.sv
+++ b/tb/wbp_tb.sv
@@ -214,6 +214,7 @@
   int rb_gap_most = 1;
   int cw_stall = 0;
   bit read_in_order = 0;
+  int held_codeword = -1;
 
   typedef enum {CREDITS_AMPLE, CREDITS_TRICKLE, CREDITS_HELD} credit_mode_t;
   credit_mode_t credit_mode = CREDITS_AMPLE;
@@ -237,6 +238,7 @@
   request_t request_log [$];
 
   longint chain_low = 0;
+  longint lane_done [2] = '{0, 0};
   longint page_ends [$];
   longint writebacks_ended = 0;
   longint lines_accepted = 0;
@@ -365,8 +367,11 @@
       rq_ready <= $urandom_range(99) >= rq_stall;
 
       if (rb_valid && rb_ready) begin
+        if (read_position == 0 && read_beat == 0)
+          reads[0].first_beat = cycle;
         read_beat++;
         if (read_beat == 32) begin
+          reads[0].read_done[read_order[read_position]] = cycle;
           read_beat = 0;
           read_position++;
         end
@@ -383,7 +388,7 @@
         rb_valid <= 0;
         if (read_gap > 0) begin
           read_gap--;
-        end else if (reads.size() > 0 && cycle + 1 >= reads[0].due) begin
+        end else if (reads.size() > 0 && cycle + 1 >= reads[0].due && !(read_started && read_order[read_position] == held_codeword)) begin
           if (!read_started) begin
             for (int c = 0; c < 16; c++)
               read_order[c] = c;
@@ -393,6 +398,13 @@
               read_order[c] = read_order[swap];
               read_order[swap] = other;
             end
+
+            // a held codeword goes last and waits there until released
+            for (int c = 0; c < 15; c++)
+              if (read_order[c] == held_codeword) begin
+                read_order[c] = read_order[c + 1];
+                read_order[c + 1] = held_codeword;
+              end
             read_started = 1;
           end
           address = {reads[0].page, 4'(read_order[read_position]), 4'(read_beat / 2)};
@@ -484,40 +496,76 @@
     return "no bound";
   endfunction
 
+  // Forwarding puts the cut of a line at the merge's fetch of it, or at the
+  // last directory read if that comes first. The cuts of one lane's lines
+  // therefore never decrease along them, and the two lanes are not ordered
+  // against each other.
+  function automatic int lane_before(int offset);
+    return offset % 16 != 0 ? offset - 1 : offset - 17;
+  endfunction
+
+  function automatic int lane_after(int offset);
+    return offset % 16 != 15 ? offset + 1 : offset + 17;
+  endfunction
+
   function automatic void check_cuts(writeback w);
     longint low [256];
     longint high [256];
     int low_from [256];
     int high_from [256];
+    int earlier;
+    int later;
+    longint highest;
     for (int o = 0; o < 256; o++) begin
       low[o] = w.cut_low[o];
       low_from[o] = o;
-      if (o > 0 && low[o - 1] + 2 > low[o]) begin
-        low[o] = low[o - 1] + 2;
-        low_from[o] = low_from[o - 1];
+      earlier = lane_before(o);
+      if (earlier >= 0 && low[earlier] > low[o]) begin
+        low[o] = low[earlier];
+        low_from[o] = low_from[earlier];
       end
     end
     for (int o = 255; o >= 0; o--) begin
       high[o] = w.cut_high[o];
       high_from[o] = o;
-      if (o < 255 && high[o + 1] - 2 < high[o]) begin
-        high[o] = high[o + 1] - 2;
-        high_from[o] = high_from[o + 1];
+      later = lane_after(o);
+      if (later <= 255 && high[later] < high[o]) begin
+        high[o] = high[later];
+        high_from[o] = high_from[later];
       end
     end
-    w.last_low = low[255];
+
+    // the last directory read follows the first by 510 cycles or more and comes at most two cycles before any cut
+    highest = w.read_low + 510;
+    for (int o = 0; o < 256; o++)
+      if (low[o] - 4 > highest)
+        highest = low[o] - 4;
+    w.last_low = highest;
     w.last_high = high[255];
     if (w.faulted)
       return;
     for (int o = 0; o < 256; o++)
       if (low[o] > high[o]) begin
         w.faulted = 1;
-        fail($sformatf("page %h write-back %0d breaks the cut rule: the merge would read offset %0d at cycle %0d or later, since at offset %0d %s, and at cycle %0d or earlier, since at offset %0d %s",
+        fail($sformatf("page %h write-back %0d breaks the cut rule: the cut of offset %0d would lie at cycle %0d or later, since at offset %0d %s, and at cycle %0d or earlier, since at offset %0d %s",
                        w.page, w.number, o, low[o], low_from[o], low_reason(w, low_from[o]), high[o], high_from[o], high_reason(w, high_from[o])));
         return;
       end
   endfunction
 
+  // A late line is forwarded only while its lane is on the line's codeword
+  // with the codeword's read-back present, so a copy left before then bounds
+  // no cut. A lane takes up codeword k after line 15 of codeword k - 2, or of
+  // the page before for k < 2, and the read-back buffer holds a codeword at
+  // most 16 cycles after its last beat.
+  function automatic longint codeword_open(writeback w, int k);
+    longint after_read;
+    longint after_lane;
+    after_read = w.read_done[k] + 16;
+    after_lane = k >= 2 ? w.offered_at[16 * (k - 2) + 15] : w.lane_free[k];
+    return after_read > after_lane ? after_read : after_lane;
+  endfunction
+
   function automatic void resolve_line(writeback w, int offset, logic [511:0] line, longint offered);
     logic [39:0] address;
     logic [511:0] read_copy;
@@ -526,6 +574,7 @@
     int chosen;
     address = {w.page, offset[7:0]};
     w.offered_at[offset] = offered;
+    w.carried_data[offset] = line;
     if (offered - 1 < w.cut_high[offset])
       w.cut_high[offset] = offered - 1;
     count = pending.exists(address) ? pending[address].size() : 0;
@@ -564,9 +613,16 @@
                        pending[address][chosen + 1].accepted));
       total_late++;
       w.left_at[offset] = pending[address][chosen + 1].accepted;
-      if (w.left_at[offset] + 2 < w.cut_high[offset])
-        w.cut_high[offset] = w.left_at[offset] + 2;
+      for (int j = chosen + 1; j < count; j++)
+        if (pending[address][j].accepted + 2 >= codeword_open(w, offset / 16)) begin
+          w.left_at[offset] = pending[address][j].accepted;
+          if (w.left_at[offset] + 2 < w.cut_high[offset])
+            w.cut_high[offset] = w.left_at[offset] + 2;
+          break;
+        end
     end
+    if (offset % 16 == 15 && offset >= 224)
+      lane_done[offset / 16 % 2] = offered;
     for (int j = 0; j <= chosen; j++) begin
       void'(pending[address].pop_front());
       pending_lines--;
@@ -608,6 +664,8 @@
     chain_low = w.last_low + 2;
     if (requested.size() > 0 && requested[0].cut_low[0] < chain_low)
       requested[0].cut_low[0] = chain_low;
+    if (requested.size() > 0 && requested[0].read_low < chain_low)
+      requested[0].read_low = chain_low;
   endfunction
 
   function automatic void codeword_done(writeback w);
@@ -618,6 +676,8 @@
     int parity_bytes = 48;
     int lines = 16;
     k = w.codewords;
+    if (k == 0)
+      w.lane_free = lane_done;
     for (int b = 0; b < 64; b++)
       message[128*b +: 128] = beats[b];
     parity = {beats[66], beats[65], beats[64]};
@@ -659,6 +719,7 @@
     requested.delete();
     issue = null;
     chain_low = 0;
+    lane_done = '{0, 0};
     writebacks_ended = 0;
     lines_accepted = 0;
     requests_since_reset = 0;
@@ -827,6 +888,7 @@
       w.accepted = cycle;
       w.due = cycle + read_latency;
       w.cut_low[0] = cycle + 1 > chain_low ? cycle + 1 : chain_low;
+      w.read_low = w.cut_low[0];
       for (int o = 0; o < 256; o++)
         w.read_copy[o] = flash.exists({w.page, 8'(o)}) ? flash[{w.page, 8'(o)}] : 0;
       requested.push_back(w);
@@ -1500,6 +1562,260 @@
     drain("late hold");
   endtask
 
+  // Lines of the ACTIVE page are offered at two offsets of one codeword, one
+  // probe each a round, in every intake cycle from before the merge reads
+  // their directory words until both come out late after the forward window.
+  // The merge reads both offsets before the page's first read-back beat, or
+  // before cw_ready rises in the stalled rounds, so a line accepted after
+  // that is carried only if it is forwarded. A probe accepted before its
+  // codeword's read-back is present is late, up to the last read-back beat at
+  // least, so lates before the first forward of an offset that needs forwards
+  // are counted apart. Line 0 of
+  // codeword 1 needs none, since lane 1 fetches it as soon as the codeword is
+  // present. In the stalled rounds lane 0 has fetched lines 0 and 1 of
+  // codeword 6 when it stops, so the probes are lines 6 and 15.
+  task automatic sweep_forward(bit stalled);
+    int offsets [2];
+    int lead [2];
+    int needed [2];
+    int carried [2];
+    int late [2];
+    int early [2];
+    int carried_last [2];
+    int late_first [2];
+    int forwarded [2];
+    int unsigned serial [2];
+    int delay;
+    int stall_end;
+    int rounds;
+    int position;
+    bit left;
+    longint marker;
+    string marker_name;
+    logic [31:0] page;
+    logic [31:0] rewrites_before;
+    logic [31:0] rewrites_after;
+    writeback w;
+    string where;
+    if (stalled) begin
+      where = "forward sweep with cw_ready low";
+      marker_name = "cw_ready rose";
+      offsets = '{8'h66, 8'h6F};
+      lead = '{0, 112};
+      needed = '{4, 4};
+      delay = 240;
+      stall_end = 600;
+      quiet_partners(24);
+    end else begin
+      where = "forward sweep";
+      marker_name = "the first read-back beat";
+      offsets = '{8'h10, 8'h1F};
+      lead = '{0, 120};
+      needed = '{0, 4};
+      delay = 0;
+      stall_end = 0;
+      quiet_partners(100);
+    end
+    foreach (offsets[i]) begin
+      carried[i] = 0;
+      late[i] = 0;
+      early[i] = 0;
+      carried_last[i] = -1;
+      late_first[i] = -1;
+      forwarded[i] = 0;
+    end
+    read_in_order = 1;
+    apb_write(IDLE_LIMIT, 0);
+
+    for (rounds = 0; late[0] < 3 || late[1] < 3; rounds++) begin
+      if (rounds == 160) begin
+        fail($sformatf("%s: still carried after %0d rounds, %0d and %0d late", where, rounds, late[0], late[1]));
+        break;
+      end
+      page = new_page(rounds % 16);
+      send_line(page, 8'h05);
+      send_line(page, 8'h33);
+      send_line(page, 8'h90);
+      wait_lines_taken(where);
+      apb_read(REWRITES, rewrites_before);
+      apb_write(CTRL, FLUSH);
+      wait_request_of(page, w, where);
+      if (stalled)
+        cw_stall = 100;
+
+      for (int i = 0; i < 2; i++) begin
+        while (cycle < w.accepted + delay + lead[i]) begin
+          if (stalled && cycle >= w.accepted + stall_end)
+            cw_stall = 0;
+          @(posedge clk);
+        end
+        send_line(page, offsets[i]);
+        serial[i] = next_serial - 1;
+      end
+      while (stalled && cycle < w.accepted + stall_end)
+        @(posedge clk);
+      cw_stall = 0;
+      wait_sent(w, where);
+      wait_cycles(20);
+      apb_read(REWRITES, rewrites_after);
+
+      marker = stalled ? w.accepted + stall_end : w.first_beat;
+      left = 0;
+      for (int i = 0; i < 2; i++) begin
+        if (!accepted_of.exists(serial[i])) begin
+          fail($sformatf("%s: probe of offset %h not accepted", where, offsets[i]));
+          continue;
+        end
+        position = int'(accepted_of[serial[i]] - w.accepted);
+        if (w.taken_at[offsets[i]] == accepted_of[serial[i]]) begin
+          carried[i]++;
+          carried_last[i] = position;
+          if (accepted_of[serial[i]] > marker)
+            forwarded[i]++;
+          if (accepted_of[serial[i]] > marker && accepted_of[serial[i]] <= w.read_done[offsets[i] / 16])
+            fail($sformatf("%s: offset %h carried when accepted %0d cycles after the request, before the last read-back beat of its codeword at %0d",
+                           where, offsets[i], position, w.read_done[offsets[i] / 16] - w.accepted));
+          if (late_first[i] >= 0 && position > late_first[i] + 8)
+            fail($sformatf("%s: offset %h carried when accepted %0d cycles after the request, late at %0d", where, offsets[i], position, late_first[i]));
+        end else begin
+          left = 1;
+          if (accepted_of[serial[i]] <= marker || needed[i] > 0 && forwarded[i] == 0) begin
+            early[i]++;
+          end else begin
+            late[i]++;
+            if (late_first[i] < 0)
+              late_first[i] = position;
+          end
+        end
+      end
+      if (!left && rewrites_after != rewrites_before)
+        fail($sformatf("%s: REWRITES went from %0d to %0d over a write-back of page %h whose late lines were all carried", where, rewrites_before, rewrites_after, page));
+      drain(where);
+      delay += 4;
+    end
+
+    for (int i = 0; i < 2; i++) begin
+      note($sformatf("%s: offset %h carried up to %0d cycles after the request and late from %0d, %0d of %0d probes carried, %0d of them accepted after %s, %0d late before the first forward",
+                     where, offsets[i], carried_last[i], late_first[i], carried[i], carried[i] + late[i] + early[i], forwarded[i], marker_name, early[i]));
+      if (forwarded[i] < needed[i])
+        fail($sformatf("%s: only %0d lines of offset %h carried when accepted after %s, by which time the merge had read its directory word",
+                       where, forwarded[i], offsets[i], marker_name));
+    end
+    read_in_order = 0;
+    quiet_partners(24);
+  endtask
+
+  // A copy of line 0xCB of the ACTIVE page is left late while the read path
+  // holds codeword 12 back, and a newer copy is forwarded once the codeword
+  // is present, into the same slot or, with the slot filled up to the late
+  // copy, into a new slot of the page. The write-back carries the newer copy
+  // and leaves no late line, and the page's next write-back must carry it
+  // again. The filling lines lie in codewords 14 and 15, which the merge
+  // cannot read before lane 0 has taken codeword 12.
+  task automatic forward_over_late(bit new_slot);
+    logic [31:0] page;
+    logic [39:0] address;
+    logic [31:0] value;
+    logic [31:0] rewrites_before;
+    logic [31:0] rewrites_after;
+    int unsigned late_serial;
+    int unsigned newer_serial;
+    int slots_before;
+    writeback w;
+    writeback next;
+    string where;
+    where = new_slot ? "forward over a late copy, new slot" : "forward over a late copy";
+    quiet_partners(20);
+    read_in_order = 1;
+    apb_write(IDLE_LIMIT, 0);
+
+    // sticky bit of the write-backs so far, then cleared
+    apb_read(STATUS, value);
+    if ((flagged_low > 0 && !value[1]) || (flagged_high == 0 && value[1]))
+      fail($sformatf("%s: STATUS rewrite bit is %b, the write-backs since the last clear allow %0d to %0d flagged", where, value[1], flagged_low, flagged_high));
+    clear_errors();
+    apb_read(REWRITES, rewrites_before);
+
+    page = new_page(new_slot ? 15 : 14);
+    address = {page, 8'hCB};
+    send_lines(page, 8'h05, 10, 23);
+    wait_lines_taken(where);
+    held_codeword = 12;
+    apb_write(CTRL, FLUSH);
+    wait_request_of(page, w, where);
+
+    // next slot of the page, 63 lines
+    if (new_slot) begin
+      for (int i = 0; i < 63; i++)
+        send_line(page, 8'hE0 + i % 32);
+      wait_lines_taken(where);
+    end
+
+    // late copy, with lane 0 waiting for codeword 12
+    while (w.codewords < 12)
+      @(posedge clk);
+    send_line(page, 8'hCB);
+    late_serial = next_serial - 1;
+    wait_lines_taken(where);
+    if (new_slot) begin
+      apb_read(STATUS, value);
+      slots_before = $countones(value[15:8]);
+    end
+    held_codeword = -1;
+
+    // The newer copy is offered 14 cycles after the codeword's last beat,
+    // since the forward window opens at most 16 cycles after it and lane 0
+    // reaches line 11 some 80 cycles later.
+    while (w.read_done[12] < 0)
+      @(posedge clk);
+    while (cycle < w.read_done[12] + 14)
+      @(posedge clk);
+    send_line(page, 8'hCB);
+    newer_serial = next_serial - 1;
+    wait_lines_taken(where);
+    if (new_slot) begin
+      apb_read(STATUS, value);
+      if ($countones(value[15:8]) != slots_before + 1)
+        fail($sformatf("%s: page %h had %0d slots in use after its late copy of line %h and %0d after the newer one at cycle %0d, one more expected",
+                       where, page, slots_before, address, $countones(value[15:8]), accepted_of[newer_serial]));
+    end
+    wait_sent(w, where);
+    wait_cycles(20);
+    apb_read(REWRITES, rewrites_after);
+    apb_read(STATUS, value);
+
+    // the write-back carries the newer copy and flags nothing
+    if (w.taken_at[8'hCB] != accepted_of[newer_serial]) begin
+      fail($sformatf("%s: write-back %0d of page %h did not forward the copy of line %h accepted at cycle %0d, %0d cycles after the last read-back beat of codeword 12 (late copy accepted at cycle %0d)",
+                     where, w.number, page, address, accepted_of[newer_serial], accepted_of[newer_serial] - w.read_done[12], accepted_of[late_serial]));
+    end else begin
+      if (rewrites_after != rewrites_before)
+        fail($sformatf("%s: REWRITES went from %0d to %0d over write-back %0d of page %h, which carried the newest copy of line %h (accepted at cycle %0d, late copy at %0d)",
+                       where, rewrites_before, rewrites_after, w.number, page, address, accepted_of[newer_serial], accepted_of[late_serial]));
+      if (value[1])
+        fail($sformatf("%s: STATUS rewrite bit set after write-back %0d of page %h, which carried the newest copy of line %h (accepted at cycle %0d, late copy at %0d)",
+                       where, w.number, page, address, accepted_of[newer_serial], accepted_of[late_serial]));
+      if (value[15:8] != 0 && pending_lines == 0)
+        fail($sformatf("%s: STATUS shows slots %b in use after write-back %0d of page %h, which carried the newest copy of line %h (accepted at cycle %0d) and left no line",
+                       where, value[15:8], w.number, page, address, accepted_of[newer_serial]));
+    end
+
+    // the next write-back carries the newer copy again
+    send_line(page, 8'h05);
+    wait_lines_taken(where);
+    apb_write(CTRL, FLUSH);
+    wait_request_of(page, next, where);
+    wait_sent(next, where);
+    if (next.carried_data[8'hCB] != line_data(address, newer_serial))
+      fail($sformatf("%s: write-back %0d of page %h carries %s at offset cb, first offered at cycle %0d, not the newest copy accepted at cycle %0d",
+                     where, next.number, page,
+                     next.carried_data[8'hCB] == line_data(address, late_serial) ? $sformatf("the older copy accepted at cycle %0d", accepted_of[late_serial]) : "data of neither copy",
+                     next.offered_at[8'hCB], accepted_of[newer_serial]));
+    drain(where);
+    read_in_order = 0;
+    quiet_partners(24);
+  endtask
+
   task automatic run_late();
     logic [31:0] page;
     logic [31:0] other;
@@ -1509,7 +1825,7 @@
     logic [31:0] value;
     logic [31:0] status;
     int last_read;
-    watchdog = 200000;
+    watchdog = 700000;
     quiet_partners(24);
     rb_stall = 15;
     rb_gap_most = 3;
@@ -1549,6 +1865,10 @@
     rb_stall = 0;
     sweep_reads(last_read);
     hold_at_last_read(last_read);
+    sweep_forward(0);
+    sweep_forward(1);
+    forward_over_late(0);
+    forward_over_late(1);
     final_checks("late");
 
     // clearing the sticky bits leaves the counter
diff -ruN a/tb/wbp_tb_pkg.sv b/tb/wbp_tb_pkg.sv
--- a/tb/wbp_tb_pkg.sv
+++ b/tb/wbp_tb_pkg.sv
@@ -128,6 +128,11 @@
     longint taken_at [256];
     longint left_at [256];
     longint offered_at [256];
+    logic [511:0] carried_data [256];
+    longint read_low;
+    longint first_beat;
+    longint read_done [16];
+    longint lane_free [2];
     longint last_low;
     longint last_high;
     int codewords;
@@ -139,6 +144,9 @@
       this.issued = issued;
       accepted = -1;
       due = -1;
+      read_low = 0;
+      first_beat = -1;
+      lane_free = '{0, 0};
       last_low = 0;
       last_high = 0;
       codewords = 0;
@@ -151,6 +159,8 @@
         left_at[o] = -1;
         offered_at[o] = -1;
       end
+      for (int k = 0; k < 16; k++)
+        read_done[k] = -1;
     endfunction
   endclass
 
