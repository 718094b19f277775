diff -ruN a/rtl/wbp_output.sv b/rtl/wbp_output.sv
--- a/rtl/wbp_output.sv
+++ b/rtl/wbp_output.sv
@@ -33,7 +33,7 @@
   localparam int ENTRY_BITS = 134;
 
   // credits a die must hold before the first beat of a codeword
-  localparam logic [7:0] RELEASE_CREDITS = 8'd1;
+  localparam logic [7:0] RELEASE_CREDITS = 8'd67;
 
   logic [DEPTH-1:0][ENTRY_BITS-1:0] fifo_entry;
   logic [POINTER_BITS-1:0]          write_pointer;
@@ -44,6 +44,7 @@
   logic                             head_last;
 
   logic [15:0][7:0]                 credit;
+  logic [15:0]                      covered;
   logic [7:0]                       head_credit;
   logic                             at_start;
   logic                             credit_ok;
@@ -100,8 +101,11 @@
   assign beat_credit = load;
 
   // release rule
+  // covered[d] is credit[d] >= RELEASE_CREDITS, updated with the counter, so that no
+  // compare lies on the clock gate's enable. A set flag implies a nonzero count, so the
+  // nonzero test of every beat stays as it was.
   assign head_credit = credit[head_die];
-  assign credit_ok = at_start ? (head_credit >= RELEASE_CREDITS) : (head_credit != 8'd0);
+  assign credit_ok = (head_credit != 8'd0) & (~at_start | covered[head_die]);
   assign load = (fifo_count != '0) & credit_ok & (~cw_valid | cw_ready);
 
   always_ff @(posedge clk) begin
@@ -174,13 +178,16 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       credit <= '0;
+      covered <= '0;
       st_cr_overflow <= 1'b0;
     end else begin
       for (int d = 0; d < 16; d++) begin
         if (return_valid & (return_die == 4'(d))) begin
           credit[d] <= return_sum[8] ? 8'hff : return_sum[7:0];
+          covered[d] <= return_sum >= 9'(RELEASE_CREDITS);
         end else if (load & (head_die == 4'(d))) begin
           credit[d] <= head_credit - 8'd1;
+          covered[d] <= head_credit > RELEASE_CREDITS;
         end
       end
       if (return_valid & return_sum[8]) begin
diff -ruN a/tb/wbp_tb.sv b/tb/wbp_tb.sv
--- a/tb/wbp_tb.sv
+++ b/tb/wbp_tb.sv
@@ -13,6 +13,9 @@
   localparam logic [11:0] REWRITES = 12'h018;
   localparam logic [31:0] ID_VALUE = 32'h5742_0100;
 
+  // credits a die must hold for the first beat of a codeword
+  localparam int RELEASE = 67;
+
   localparam int FLUSH = 1;
   localparam int CLEAR_ERRORS = 2;
 
@@ -459,7 +462,7 @@
         end else if (credit_mode == CREDITS_TRICKLE) begin
           die = cw_valid && $urandom_range(1) == 1 ? int'(cw_die) : $urandom_range(15);
           room = 255 - credit_seen[die];
-          if (credit_seen[die] < 64 && $urandom_range(99) < 30) begin
+          if (credit_seen[die] < 2 * RELEASE && $urandom_range(99) < 30) begin
             cr_valid <= 1;
             cr_die <= 4'(die);
             cr_beats <= 8'($urandom_range(room < 90 ? room : 90, 1));
@@ -878,6 +881,11 @@
       fail($sformatf("cw_valid for die %0d while its credit counter is 0 (its last beat accepted at cycle %0d, its last return at cycle %0d, %0d beats since reset)",
                      cw_die, last_beat[cw_die], last_return[cw_die], beats_of_die[cw_die]));
     end
+    if (cw_valid && !cw_held && rst_n && core_state == CORE_READY && credit[cw_die] < RELEASE - beat_count && !credit_faulted) begin
+      credit_faulted = 1;
+      fail($sformatf("beat %0d of a codeword of die %0d offered with %0d credits, fewer than the %0d beats left of it",
+                     beat_count, cw_die, credit[cw_die], RELEASE - beat_count));
+    end
     if (cw_valid && cw_ready) begin
       spend[cw_die] = 1;
       beats_of_die[cw_die]++;
@@ -2107,8 +2115,8 @@
     longint start;
     start = cycle;
     while (writebacks_ended < writebacks) begin
-      if (credit[die] < 40 && credit_orders.size() == 0 && !cr_valid)
-        give_credits(die, 200);
+      if (credit[die] < RELEASE && credit_orders.size() == 0 && !cr_valid)
+        give_credits(die, 150);
       @(posedge clk);
       if (cycle - start > 6000) begin
         fail($sformatf("credits: write-back on die %0d not ended after %0d cycles: %s", die, cycle - start, ports_now()));
@@ -2124,6 +2132,46 @@
     credit_orders.push_back(order);
   endtask
 
+  // no beat of a die leaves while a codeword of it waits at the head of the output
+  task automatic wait_credit_start(int die, int expected_beats, string where, int cycles = 300);
+    longint start;
+    start = cycle;
+    while (cycle < start + cycles) begin
+      if (cw_valid && cw_die == die && beats_of_die[die] == expected_beats) begin
+        fail($sformatf("credits: %s, die %0d offered a beat of its waiting codeword with %0d credits", where, die, credit[die]));
+        return;
+      end
+      @(posedge clk);
+    end
+    if (beats_of_die[die] != expected_beats)
+      fail($sformatf("credits: %s, die %0d took %0d beats, %0d expected", where, die, beats_of_die[die], expected_beats));
+  endtask
+
+  // The pages of two dies merge one after the other. The first leaves whole
+  // while the second's die holds 66 credits, and the second starts on the 67th.
+  task automatic short_die();
+    logic [31:0] first;
+    logic [31:0] second;
+    writeback w;
+    first = new_page(10);
+    second = new_page(11);
+    send_lines(first, 0, 3, 40);
+    wait_lines_taken("credits short die");
+    apb_write(CTRL, FLUSH);
+    wait_request_of(first, w, "credits short die");
+    send_lines(second, 0, 3, 40);
+    wait_lines_taken("credits short die");
+    apb_write(CTRL, FLUSH);
+    give_credits(11, 66);
+    top_up(10, int'(writebacks_ended) + 1);
+    if (beats_of_die[11] != 0)
+      fail($sformatf("credits short die: die 11 sent %0d beats on 66 credits", beats_of_die[11]));
+    wait_credit_start(11, 0, "die 11 at 66 credits behind die 10");
+    give_credits(11, 1);
+    spend_credits(11, RELEASE, "die 11 at 67 credits");
+    top_up(11, int'(writebacks_ended) + 1);
+  endtask
+
   task automatic run_credits();
     logic [31:0] page;
     logic [31:0] value;
@@ -2135,19 +2183,27 @@
     power_up();
     apb_write(IDLE_LIMIT, 24);
 
-    // credits run out in the middle of codeword 0
+    // credits step from 0 to 67 while codeword 0 waits, then wait at the start of codeword 1
     page = new_page(5);
     send_lines(page, 0, 4, 20);
     give_credits(5, 30);
-    spend_credits(5, 30, "credits at zero");
+    wait_credit_start(5, 0, "credits at 30", 1500);
     give_credits(5, 0);
-    wait_cycles(100);
-    if (beats_of_die[5] != 30)
-      fail("credits: a return of 0 beats released beats");
-    give_credits(5, 37);
-    spend_credits(5, 67, "credits at zero");
+    give_credits(5, 35);
+    wait_credit_start(5, 0, "credits at 65");
+    give_credits(5, 1);
+    wait_credit_start(5, 0, "credits at 66");
+    give_credits(5, 1);
+    spend_credits(5, 67, "credits at 67");
+    give_credits(5, 66);
+    wait_credit_start(5, 67, "credits at 66 before codeword 1");
+    give_credits(5, 68);
+    spend_credits(5, 201, "credits at 134 before codeword 1");
     top_up(5, 1);
 
+    // one die waits on 66 credits while the page ahead of it leaves
+    short_die();
+
     // overflow saturates and sets the sticky bit
     give_credits(12, 200);
     give_credits(12, 100);
@@ -2165,7 +2221,8 @@
       fail("credits: STATUS overflow bit still set after CLEAR_ERRORS");
     page = new_page(12);
     send_line(page, 9);
-    spend_credits(12, 255, "credit overflow");
+    spend_credits(12, 3 * RELEASE, "credit overflow");
+    wait_credit_start(12, 3 * RELEASE, "credits at 54 after overflow");
     top_up(12, 2);
 
     // a return offered in each cycle around the end of a core reset
@@ -2174,13 +2231,13 @@
       core_reset(45);
       offset = k < 6 ? k : ready_after + k - 8;
       wait_cycles(offset);
-      give_credits(3, 2);
+      give_credits(3, RELEASE);
       wait_ready("credits");
       if (k == 0)
         ready_after = int'(ready_edge - release_edge);
       page = new_page(3);
       send_line(page, k);
-      spend_credits(3, 2, $sformatf("return offered %0d cycles after rst_n rose", offset));
+      spend_credits(3, RELEASE, $sformatf("return offered %0d cycles after rst_n rose", offset));
     end
 
     // and around the end of an apb reset, which leaves the core alone
@@ -2192,7 +2249,7 @@
         apb_reset(40);
         begin
           wait_cycles(45 - 1 + k);
-          give_credits(8 + k, 3);
+          give_credits(8 + k, RELEASE);
         end
       join
       repeat (4)
@@ -2200,7 +2257,7 @@
       send_line(page, 1);
       wait_cycles(20);
       apb_write(CTRL, FLUSH);
-      spend_credits(8 + k, 3, "return around the end of an APB reset");
+      spend_credits(8 + k, RELEASE, "return around the end of an APB reset");
       top_up(8 + k, int'(writebacks_ended) + 1);
     end
 
