diff -ruN a/rtl/wbp.sv b/rtl/wbp.sv
--- a/rtl/wbp.sv
+++ b/rtl/wbp.sv
@@ -138,6 +138,8 @@
   // slot tracker
   logic [2:0]  place_slot;
   logic [5:0]  place_index;
+  logic        line_bound;
+  logic        forward;
   logic        count_inc;
   logic [2:0]  count_slot;
   logic [7:0]  clear_slots;
@@ -169,6 +171,7 @@
     .line_page        (line_addr[39:8]),
     .place_slot       (place_slot),
     .place_index      (place_index),
+    .line_bound       (line_bound),
     .count_inc        (count_inc),
     .count_slot       (count_slot),
     .clear_slots      (clear_slots),
@@ -236,6 +239,7 @@
     .line_offset     (line_addr[7:0]),
     .place_slot      (place_slot),
     .place_index     (place_index),
+    .forward         (forward),
     .dir_req         (dir_req),
     .dir_offset      (dir_offset),
     .dir_ack         (dir_ack),
@@ -344,6 +348,11 @@
     .store_rd_valid  (store_rd_valid),
     .store_rd_data   (store_rd_data),
     .merge_done      (merge_done),
+    .line_bound      (line_bound),
+    .line_offset     (line_addr[7:0]),
+    .place_slot      (place_slot),
+    .place_index     (place_index),
+    .forward         (forward),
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
+  input  logic        forward,
 
   input  logic        dir_req,
   input  logic [7:0]  dir_offset,
@@ -103,7 +104,7 @@
       member_mask[8*s +: 8] = {8{mask2[s]}};
       line_word[8*s +: 8] = place_slot == 3'(s) ? {1'b1, place_index, 1'b0} : word2[8*s +: 8];
     end
-    write_line = op2 == OP_LINE;
+    write_line = op2 == OP_LINE & ~forward;
     write_merge = op2 == OP_MERGE & |hit2;
   end
 
diff -ruN a/rtl/wbp_merge.sv b/rtl/wbp_merge.sv
--- a/rtl/wbp_merge.sv
+++ b/rtl/wbp_merge.sv
@@ -26,6 +26,12 @@
 
   output logic                   merge_done,
 
+  input  logic                   line_bound,
+  input  logic [7:0]             line_offset,
+  input  logic [2:0]             place_slot,
+  input  logic [5:0]             place_index,
+  output logic                   forward,
+
   output logic [LANES-1:0][2:0]  look_seq,
   output logic [LANES-1:0][3:0]  look_cw,
   input  logic [LANES-1:0]       look_hit,
@@ -119,6 +125,26 @@
   logic                         line_last;
   logic [LANES-1:0]             lane_ended;
   logic [LANES-1:0]             ending;
+  logic                         all_ended;
+
+  // late lines
+  localparam int REUSE_BITS = $clog2(16 * LANES);
+
+  logic [8:0]                   late_distance;
+  logic                         late_candidate;
+  logic                         late_lane;
+  logic [3:0]                   late_position;
+  logic [4:0]                   late_count;
+  logic                         forward_fetched;
+  logic                         forward_write;
+  logic [4:0]                   forward_entry;
+  logic [LANES-1:0]             rewind;
+  logic [LANES-1:0]             hold;
+  logic [LANES-1:0]             reread;
+  logic [LANES-1:0]             reread_issue;
+  logic [LANES-1:0]             again;
+  logic                         store_again;
+  logic                         store_fetch;
 
   // directory walk
   assign dir_taken = dir_req & dir_ack;
@@ -161,7 +187,25 @@
   // line queues
   // Each entry keeps the offset and directory state of its line from the
   // directory read until the line enters the encoder.
+  logic                         entry_data_hit;
+  logic [2:0]                   entry_data_slot;
+  logic [5:0]                   entry_data_index;
+  logic [LANES-1:0]             entry_write;
+  logic [LANES-1:0][3:0]        entry_write_index;
+
+  // a forwarded line takes the response port five cycles after its
+  // acceptance, when no response can arrive and its own response has passed
+  assign entry_data_hit = forward_write | dir_rsp_hit;
+  assign entry_data_slot = forward_write ? place_slot : dir_rsp_slot;
+  assign entry_data_index = forward_write ? place_index : dir_rsp_index;
+
   for (genvar l = 0; l < LANES; l++) begin : g_queue
+    logic forward_here;
+
+    assign forward_here = forward_write & (lane_of(forward_entry[4]) == l);
+    assign entry_write[l] = forward_here | response[l];
+    assign entry_write_index[l] = forward_here ? forward_entry[3:0] : response_pointer[l][3:0];
+
     always_ff @(posedge clk) begin
       if (rst) begin
         request_pointer[l] <= '0;
@@ -171,7 +215,11 @@
       end else begin
         request_pointer[l] <= request_pointer[l] + 5'(request[l]);
         response_pointer[l] <= response_pointer[l] + 5'(response[l]);
-        fetch_pointer[l] <= fetch_pointer[l] + 5'(granted[l]);
+        if (rewind[l]) begin
+          fetch_pointer[l] <= retire_pointer[l];
+        end else begin
+          fetch_pointer[l] <= fetch_pointer[l] + 5'(granted[l] | reread_issue[l]);
+        end
         retire_pointer[l] <= retire_pointer[l] + 5'(landing_to_buffer[l]);
       end
     end
@@ -180,10 +228,10 @@
       if (request[l]) begin
         entry_offset[l][request_pointer[l][3:0]] <= next_offset[7:0];
       end
-      if (response[l]) begin
-        entry_hit[l][response_pointer[l][3:0]] <= dir_rsp_hit;
-        entry_slot[l][response_pointer[l][3:0]] <= dir_rsp_slot;
-        entry_index[l][response_pointer[l][3:0]] <= dir_rsp_index;
+      if (entry_write[l]) begin
+        entry_hit[l][entry_write_index[l]] <= entry_data_hit;
+        entry_slot[l][entry_write_index[l]] <= entry_data_slot;
+        entry_index[l][entry_write_index[l]] <= entry_data_index;
       end
     end
 
@@ -240,10 +288,10 @@
   always_comb begin
     logic store_taken;
     logic line_taken;
-    store_taken = ~store_free;
+    store_taken = ~store_free | |reread;
     line_taken = 1'b0;
     for (int l = 0; l < LANES; l++) begin
-      want[l] = (fetch_pointer[l] != response_pointer[l]) & codeword_found[l] & ~busy[l] & (~landing_valid[l] | landing_to_buffer[l]);
+      want[l] = ~hold[l] & (fetch_pointer[l] != response_pointer[l]) & codeword_found[l] & ~busy[l] & (~landing_valid[l] | landing_to_buffer[l]);
       want_store[l] = want[l] & entry_hit[l][fetch_pointer[l][3:0]];
       want_line[l] = want[l] & ~entry_hit[l][fetch_pointer[l][3:0]];
       grant_store[l] = want_store[l] & ~store_taken;
@@ -257,11 +305,13 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       store_rd_req <= 1'b0;
+      store_again <= 1'b0;
       line_req <= 1'b0;
       release_req <= '0;
     end else begin
       if (store_free) begin
-        store_rd_req <= |grant_store;
+        store_rd_req <= |grant_store | |reread;
+        store_again <= |reread;
       end
       line_req <= |grant_line;
       for (int l = 0; l < LANES; l++) begin
@@ -272,7 +322,7 @@
 
   always_ff @(posedge clk) begin
     for (int l = 0; l < LANES; l++) begin
-      if (grant_store[l]) begin
+      if (grant_store[l] | reread_issue[l]) begin
         store_rd_slot <= entry_slot[l][fetch_pointer[l][3:0]];
         store_rd_index <= entry_index[l][fetch_pointer[l][3:0]];
         store_lane <= LANES'(1) << l;
@@ -313,15 +363,81 @@
   end
 
   // page end, after the last read of every lane
-  assign ending = ({LANES{store_order_write & store_last}} & store_lane) | ({LANES{line_req & line_last}} & line_lane);
+  // a second read of a forwarded line is not a lane's last read, and the end
+  // waits while a line is compared or read again, because the slots that go
+  // FREE at the end may be refilled from entry 0
+  assign store_fetch = store_order_write & ~store_again;
+  assign ending = ({LANES{store_fetch & store_last}} & store_lane) | ({LANES{line_req & line_last}} & line_lane);
+  assign all_ended = &(lane_ended | ending) & ~late_candidate & ~|rewind & ~|again;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       lane_ended <= '0;
       merge_done <= 1'b0;
     end else begin
-      merge_done <= &(lane_ended | ending);
-      lane_ended <= &(lane_ended | ending) ? '0 : lane_ended | ending;
+      merge_done <= all_ended;
+      lane_ended <= all_ended ? '0 : lane_ended | ending;
+    end
+  end
+
+  // late lines of the active page
+  // a line bound for the write-back whose offset was read within the last
+  // 16 entries of its lane is compared with its entry one cycle after the
+  // placement decision, and its lane is held until the entry has the line's
+  // store index, so the entry neither moves nor enters the encoder meanwhile
+  assign late_distance = next_offset + {1'b1, ~line_offset};
+  assign late_lane = line_offset[4];
+
+  assign late_position = line_offset[3:0] - retire_pointer[lane_of(late_lane)][3:0];
+  assign late_count = request_pointer[lane_of(late_lane)] - retire_pointer[lane_of(late_lane)];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      late_candidate <= 1'b0;
+      forward <= 1'b0;
+      forward_write <= 1'b0;
+    end else begin
+      late_candidate <= line_bound & (late_distance[8:REUSE_BITS] == '0);
+      forward <= late_candidate & ({1'b0, late_position} < late_count);
+      forward_write <= forward;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    forward_fetched <= (late_position == 4'd0) & (fetch_pointer[lane_of(late_lane)][0] != retire_pointer[lane_of(late_lane)][0]);
+    forward_entry <= line_offset[4:0];
+  end
+
+  for (genvar l = 0; l < LANES; l++) begin : g_hold
+    assign hold[l] = ((late_candidate | forward) & (lane_of(late_lane) == l)) | (forward_write & (lane_of(forward_entry[4]) == l));
+    assign rewind[l] = forward & forward_fetched & (lane_of(late_lane) == l);
+  end
+
+  // an entry already fetched is read from the store again once the stale
+  // copy has returned, ahead of any other store read, and that copy never
+  // moves on to the encoder. The read bypasses the lane's fetch request and
+  // leaves the codeword slots alone.
+  always_comb begin
+    logic earlier;
+    earlier = 1'b0;
+    for (int l = 0; l < LANES; l++) begin
+      reread[l] = again[l] & ~busy[l] & ~hold[l];
+      reread_issue[l] = reread[l] & store_free & ~earlier;
+      earlier = earlier | reread[l];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      again <= '0;
+    end else begin
+      for (int l = 0; l < LANES; l++) begin
+        if (rewind[l]) begin
+          again[l] <= 1'b1;
+        end else if (reread_issue[l]) begin
+          again[l] <= 1'b0;
+        end
+      end
     end
   end
 
@@ -341,7 +457,7 @@
     assign returned[l] = from_store | (line_valid & line_valid_lane[l]);
     assign enc_valid[l] = buffer_words[l] != 4'd0;
     assign shift[l] = enc_valid[l] & enc_ready[l];
-    assign landing_to_buffer[l] = landing_valid[l] & ((buffer_words[l] == 4'd0) | ((buffer_words[l] == 4'd1) & shift[l]));
+    assign landing_to_buffer[l] = landing_valid[l] & ~busy[l] & ~again[l] & ~hold[l] & ((buffer_words[l] == 4'd0) | ((buffer_words[l] == 4'd1) & shift[l]));
 
     always_ff @(posedge clk) begin
       if (rst) begin
@@ -349,7 +465,7 @@
         landing_valid[l] <= 1'b0;
         buffer_words[l] <= '0;
       end else begin
-        if (granted[l]) begin
+        if (granted[l] | reread_issue[l]) begin
           busy[l] <= 1'b1;
         end else if (returned[l]) begin
           busy[l] <= 1'b0;
diff -ruN a/rtl/wbp_slot_tracker.sv b/rtl/wbp_slot_tracker.sv
--- a/rtl/wbp_slot_tracker.sv
+++ b/rtl/wbp_slot_tracker.sv
@@ -12,6 +12,7 @@
   input  logic [31:0] line_page,
   output logic [2:0]  place_slot,
   output logic [5:0]  place_index,
+  output logic        line_bound,
 
   input  logic        count_inc,
   input  logic [2:0]  count_slot,
@@ -242,11 +243,13 @@
   end
 
   // only lines bound for a slot of the write-back hold its end
+  assign line_bound = decide_valid & bound;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       flight <= '0;
     end else begin
-      flight <= {flight[1:0], decide_valid & bound};
+      flight <= {flight[1:0], line_bound};
     end
   end
 
diff -ruN a/tb/wbp_tb.sv b/tb/wbp_tb.sv
--- a/tb/wbp_tb.sv
+++ b/tb/wbp_tb.sv
@@ -365,6 +365,8 @@
       rq_ready <= $urandom_range(99) >= rq_stall;
 
       if (rb_valid && rb_ready) begin
+        if (read_position == 0 && read_beat == 0)
+          reads[0].first_beat = cycle;
         read_beat++;
         if (read_beat == 32) begin
           read_beat = 0;
@@ -484,35 +486,58 @@
     return "no bound";
   endfunction
 
+  // Forwarding puts the cut of a line at its entry into the encoder, or at
+  // the last directory read if that comes first. The cuts of one lane's
+  // lines therefore never decrease along them, and the two lanes are not
+  // ordered against each other.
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
@@ -608,6 +633,8 @@
     chain_low = w.last_low + 2;
     if (requested.size() > 0 && requested[0].cut_low[0] < chain_low)
       requested[0].cut_low[0] = chain_low;
+    if (requested.size() > 0 && requested[0].read_low < chain_low)
+      requested[0].read_low = chain_low;
   endfunction
 
   function automatic void codeword_done(writeback w);
@@ -827,6 +854,7 @@
       w.accepted = cycle;
       w.due = cycle + read_latency;
       w.cut_low[0] = cycle + 1 > chain_low ? cycle + 1 : chain_low;
+      w.read_low = w.cut_low[0];
       for (int o = 0; o < 256; o++)
         w.read_copy[o] = flash.exists({w.page, 8'(o)}) ? flash[{w.page, 8'(o)}] : 0;
       requested.push_back(w);
@@ -1500,6 +1528,131 @@
     drain("late hold");
   endtask
 
+  // Lines of the ACTIVE page are offered at two offsets of one codeword, one
+  // probe each a round, in every intake cycle from before the merge reads
+  // their directory words until both come out late. The merge reads both
+  // offsets before the page's first read-back beat, or before cw_ready rises
+  // in the stalled rounds, so a line accepted after that is carried only if
+  // it is forwarded.
+  task automatic sweep_forward(bit stalled);
+    int offsets [2];
+    int lead [2];
+    int carried [2];
+    int late [2];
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
+      offsets = '{8'h61, 8'h6F};
+      lead = '{0, 112};
+      delay = 240;
+      stall_end = 600;
+      quiet_partners(24);
+    end else begin
+      where = "forward sweep";
+      marker_name = "the first read-back beat";
+      offsets = '{8'h10, 8'h1F};
+      lead = '{0, 120};
+      delay = 0;
+      stall_end = 0;
+      quiet_partners(100);
+    end
+    foreach (offsets[i]) begin
+      carried[i] = 0;
+      late[i] = 0;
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
+          if (late_first[i] >= 0 && position > late_first[i] + 8)
+            fail($sformatf("%s: offset %h carried when accepted %0d cycles after the request, late at %0d", where, offsets[i], position, late_first[i]));
+        end else begin
+          late[i]++;
+          left = 1;
+          if (late_first[i] < 0)
+            late_first[i] = position;
+        end
+      end
+      if (!left && rewrites_after != rewrites_before)
+        fail($sformatf("%s: REWRITES went from %0d to %0d over a write-back of page %h whose late lines were all carried", where, rewrites_before, rewrites_after, page));
+      drain(where);
+      delay += 4;
+    end
+
+    for (int i = 0; i < 2; i++) begin
+      note($sformatf("%s: offset %h carried up to %0d cycles after the request and late from %0d, %0d of %0d probes carried, %0d of them accepted after %s",
+                     where, offsets[i], carried_last[i], late_first[i], carried[i], carried[i] + late[i], forwarded[i], marker_name));
+      if (forwarded[i] < 4)
+        fail($sformatf("%s: only %0d lines of offset %h carried when accepted after %s, by which time the merge had read its directory word",
+                       where, forwarded[i], offsets[i], marker_name));
+    end
+    read_in_order = 0;
+    quiet_partners(24);
+  endtask
+
   task automatic run_late();
     logic [31:0] page;
     logic [31:0] other;
@@ -1509,7 +1662,7 @@
     logic [31:0] value;
     logic [31:0] status;
     int last_read;
-    watchdog = 200000;
+    watchdog = 700000;
     quiet_partners(24);
     rb_stall = 15;
     rb_gap_most = 3;
@@ -1549,6 +1702,8 @@
     rb_stall = 0;
     sweep_reads(last_read);
     hold_at_last_read(last_read);
+    sweep_forward(0);
+    sweep_forward(1);
     final_checks("late");
 
     // clearing the sticky bits leaves the counter
diff -ruN a/tb/wbp_tb_pkg.sv b/tb/wbp_tb_pkg.sv
--- a/tb/wbp_tb_pkg.sv
+++ b/tb/wbp_tb_pkg.sv
@@ -128,6 +128,8 @@
     longint taken_at [256];
     longint left_at [256];
     longint offered_at [256];
+    longint read_low;
+    longint first_beat;
     longint last_low;
     longint last_high;
     int codewords;
@@ -139,6 +141,8 @@
       this.issued = issued;
       accepted = -1;
       due = -1;
+      read_low = 0;
+      first_beat = -1;
       last_low = 0;
       last_high = 0;
       codewords = 0;
