Batik-WBP design review
=======================

The plan was reviewed against the requirements before design work, in two
rounds. Rows DR come from the first round and rows SR from the second.
Rows BR come from bench runs on the RTL. Rows E1 come from a review of
ECO 1 on the RTL of variant ``eco1``. The rows named after a Murphi
variant are the counterexamples of Batik-WBP protocol models, section
Findings. Every fault outside rows E1 and CR was fixed in the specification.
Rows E1-1 to E1-4 and E1-7 are fixed in ECO 1, E1-5 and the start of the
window in E1-1 are open, and E1-6 found no fault. The covered-by column names the bench run
(``tb/wbp_tb.sv`` with ``+test=`` and the name), Murphi model or flow check
that must show the fix, and the status column gives the result on the
design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 10 26 7 20 20 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - Directory fields power up at random and survive a core reset. A
       page that reopens a slot after a 45-cycle reset takes the old
       page's store entries as its own lines, and the valid count wraps
       so the slot never frees.
     - blocker
     - A clearing sweep writes all 256 words after every core reset, with
       the ports not ready until it ends.
     - bench run core_reset, with a full slot's fields valid at the reset
       and a line in the first intake cycle after it, and the four-state
       reset simulation
     - core_reset passes
   * - DR-2
     - Credits returned during a reset are lost, so a die stays at zero
       credits and the output deadlocks.
     - major
     - ``cr_ready``, low during reset and the sweep.
     - bench run credits, with a return offered in each cycle around the
       end of a core reset and of an APB reset
     - credits passes
   * - DR-3
     - A core reset alone cuts transfers with the core-clock partners,
       and the rest of a page's read-back beats are taken as the next
       page's data.
     - major
     - ``rst_n`` resets the whole core-clock domain, partners included
       (Batik-WBP integration, section Core-clock partners).
     - bench run core_reset, with resets during intake, read-back and
       codeword output
     - core_reset passes
   * - DR-4
     - The directory port is over-booked, a sequential eviction starves
       the merge and the page period settles near 1,146 cycles.
     - major
     - Fixed four-cycle schedule with at most one line every four cycles,
       read at *t* + 2 and written at *t* + 4.
     - bench run workload, the cut rule in every run and Murphi model
       wbp_directory
     - workload passes at 1,072 cycles a page
   * - DR-5
     - A slot is freed while an intake update for it is in flight, and
       the next page takes the line's store entry.
     - major
     - The page's slots stop taking lines at the last directory read, the
       merge ends once no line of the page is in flight, and only a slot
       without a valid field goes FREE.
     - bench run late, with lines swept across the last directory read
       one cycle further each round, and Murphi model wbp_directory
     - late passes
   * - DR-6
     - Back-to-back write-backs of one page leave a gap of at least 75
       cycles plus the read latency, and a page evicted whole is written
       four times.
     - major
     - A write-back takes every slot of its page, the newest valid field
       in open order, and clears them all.
     - bench run whole_page and Murphi model wbp_pages
     - whole_page passes
   * - DR-7
     - ECO 1 compares too late and by slot, so a late line in a new slot
       of the page is never forwarded.
     - major
     - Lines of the ACTIVE page are marked one cycle after acceptance,
       and ECO 1 compares offsets there.
     - bench run late on variant eco1
     - late passes on the base, where late lines wait for the next
       write-back. Variant eco1 is not built yet, so the forwarding is not
       run.
   * - DR-8
     - The late-line rule was stated by acceptance time while the
       pipeline decides by directory order.
     - minor
     - Late is defined by directory order, with either outcome allowed
       inside a stated window.
     - the cut rule in every run, and bench run late
     - late passes with probes on both sides of each read
   * - DR-9
     - SRAM clock pins break the 60 ps clock slew, about 141 ps at the
       slow corner.
     - major
     - Each SRAM clock pin gets its own clock buffer, placed before
       repair.
     - clock-slew script in ``make signoff``
     - fails in run 11: every SRAM and register clock pin is within
       60 ps, but the input of one clock-tree repeater reaches 99.7 ps at
       the slow corner
   * - DR-10
     - The macro channels do not fit the coordinates.
     - minor
     - Channels of 13 um between a mirrored pair and 10 um before a
       single pin edge, coordinates recomputed.
     - floorplan check script
     - passes on run 11's final database
   * - DR-11
     - Scan stitched in placement order can end a chain on the first
       stage of a synchroniser.
     - minor
     - No chain ends on a synchroniser's first stage.
     - chain stitching in the scan step and the scan shift simulation in
       ``make signoff``
     - passes in run 11: all 26 chains shift on the final netlist, and
       the sign-off command's crossings check passes
   * - SR-1
     - A second write-back with a stale slot mask merges another page's
       lines from a slot that the first write-back freed.
     - blocker
     - One write-back at a time per page, with membership looked up by
       page tag at every directory read.
     - bench run whole_page, with a page rewritten while its request
       waits and its freed slots then taken by another page, and Murphi
       model wbp_pages
     - whole_page passes
   * - SR-2
     - One read request at a time limits the block to 4,512 cycles a page
       at a latency of 4,000 cycles.
     - major
     - Read-ahead of up to six pages, the ACTIVE page included.
     - bench runs workload and readahead
     - both pass, six pages requested ahead
   * - SR-3
     - Lines in a slot opened after queueing are invisible to the merge,
       which writes an older copy.
     - major
     - Every merge directory read uses and clears the fields of every
       slot that holds the page at that moment.
     - bench run whole_page, with a newer copy of a queued offset in a
       slot opened before the request, and Murphi model wbp_pages
     - whole_page passes
   * - SR-4
     - Lines waiting in the intake skid buffer miss the 6-cycle
       visibility.
     - major
     - ``in_ready`` is registered and high only in the cycle two before
       an intake read, so an accepted line never waits.
     - bench run late, with back-to-back lines across the last directory
       read, and the intake-cycle check in every run
     - late passes
   * - SR-5
     - A reserve of FREE slots allows only six open pages, so eight pages
       written in turn are written back many times in part.
     - major
     - Eight open pages, and the oldest page closes only when a held line
       needs a slot that is not there.
     - bench run slots, with eight pages written in turn and then each
       slot in turn closed as the oldest
     - slots passes, each page written back once
   * - SR-6
     - After a core reset alone the core's configuration can differ from
       the APB registers.
     - major
     - After every core reset the core reloads the whole configuration
       before it is ready.
     - bench run core_reset, with an idle close at the programmed limit
       after the reload
     - core_reset passes
   * - BR-1
     - In a stream of pages evicted whole a page ends every 1,088 cycles.
       The directory walk of a whole page takes 1,024 cycles, and the next
       walk starts only after the merge has read the page's last lines
       from the store, which lane 1 does about 60 cycles after the last
       directory read.
     - major
     - The write-back ends after the last directory read once no line is
       in flight, and the next walk starts then. Each lane takes up the
       next page after its own last line of the page before. Slots that go
       FREE wait for the last store read, and while they wait the newest
       slot of the ACTIVE page raises ``in_ready``.
     - bench run workload, with a stream of 14 pages evicted whole after
       the sustained workload
     - workload passes at 1,072 cycles a page in both streams
   * - BR-2
     - A stream of pages evicted whole misses the page period at long read
       latencies. The store holds two whole pages, so a page can be
       requested only about one page period before its merge, and codeword
       0 then returns after the page is due to merge. Measured with a
       variant of the workload run that is not kept in the bench, whole
       pages in line order with an idle limit of 2: 1,072 cycles a page at
       a latency of 60 and 300 cycles, 1,307 at 1,000 and 2,804 at 4,000;
       in random order about 1,120 at 300 cycles. With an idle limit of 64
       whole pages took 1,290 to 1,430 cycles a page at short latency.
     - major
     - None without a larger store, which is a redesign of the store and
       its floorplan. The interface states the limit, and the workload
       run's stream of whole pages uses a read latency of 60 cycles.
     - no bench run fails on it; the measurements above are not repeated
       by make
     - open
   * - ``pages_read_before_send``
     - A page is read back while codewords of its earlier write-back
       still wait, and flash goes back to older data.
     - major
     - A page is requested only after every codeword of its earlier
       write-back has been accepted.
     - bench run readahead, with a rewrite while ``cw_ready`` is held low
       and then rewrites of one offset across the second merge's read
     - readahead passes
   * - ``pages_ready_on_older_slot``
     - ``in_ready`` rises for an older slot of the page with room while
       its newest slot takes no lines, and the accepted line has no slot.
     - major
     - ``in_ready`` looks only at the page's newest slot.
     - bench run slots, in two cases. In the first a late line keeps an
       older slot OPEN and the newer slot opens and fills after the end.
       In the second, which follows the model, slot A keeps a late line
       and five other pages take five slots. Lines of the page at offset
       FF then arrive in every intake cycle across the last directory
       read, so the first one placed after it, while A is ACTIVE, opens
       slot B in the last FREE slot. A ninth page takes the slot that the
       write-back frees, B is filled, and the page's next line is held.
     - slots passes. The second case checks at the ports that the lines
       at FF are partly carried and partly late with no intake cycle
       missed, that ``STATUS`` then shows all eight slots in use (seven
       if no line had opened B) and that the held line is taken only
       after the page's next read request. An RTL copy whose ``in_ready``
       takes any OPEN slot with room fails it: the held line is taken at
       once into A, the next write-back carries B's older copy of FF and
       breaks the cut rule, and the line never reaches flash.
       The model closes B by idle, which the RTL cannot do in that
       window. ``expired`` needs ``busy`` low, and ``busy`` of B stays
       high while A belongs to the write-back. The oldest-page close
       needs every slot OPEN, while A is ACTIVE. A FLUSH would have to
       take effect between cycles L + 3 and L + 9, with L the cycle in
       which ``last_read`` is high, and the APB handshake cannot be aimed
       at seven cycles. B is therefore filled instead, which the
       ``in_ready`` rule treats exactly like a closed newest slot.
   * - ``pages_end_before_update``
     - A write-back ends and frees a slot while a line for it is still on
       its way to the directory.
     - major
     - The end waits for every line in flight to the page's ACTIVE slots.
     - bench run late, with the sweep across the last directory read
     - late passes
   * - ``directory_no_intake_forward``
     - A clear writes back a word read before an intake write, erasing
       the newer line.
     - major
     - An intake write after a merge read of the same word replaces that
       read's data.
     - bench run late, with the sweep across the read of offset 0x87
     - late passes
   * - ``directory_no_clear_forward``
     - An intake write carries a field that a clear has just removed, and
       the valid count no longer matches.
     - major
     - A merge clear after an intake read of the same word replaces that
       read's data.
     - bench run late: sweep across the read of offset 0x87
     - late passes
   * - ``directory_ready_on_active``
     - ``in_ready`` counts the ACTIVE slot's room in the cycle of the
       last directory read, and the accepted line has no slot.
     - major
     - ``in_ready`` ignores the slots of the write-back in progress,
       except while the write-back before it waits for its last store read
       (BR-1).
     - bench run late, with every slot in use and a line of the ACTIVE
       page held across its last directory read
     - late passes
   * - ``directory_end_waits_for_page``
     - Lines of the ACTIVE page arriving after its last directory read
       hold back the end of the write-back.
     - major
     - The end waits only for lines in flight to the page's ACTIVE slots.
     - bench run whole_page, with a whole page evicted after the last
       directory read and the next write-back expected meanwhile
     - whole_page passes
   * - ``pages_free_before_store_read``
     - A write-back ends and its slots go FREE while a lane still has to
       read their lines from the store, so a new page overwrites them.
     - major
     - Slots of an ended write-back wait until the merge's last store
       read, and only then go FREE (BR-1).
     - bench runs workload, random and late. An RTL copy that frees the
       slots at the end fails all three on lines of codewords 14 and 15.
     - workload, random and late pass
   * - ``directory_last_read_while_draining``
     - The next write-back makes its last directory read while the slots
       of the one before still wait for their last store read, and the
       accepted line finds no slot.
     - minor
     - Each lane queues 16 lines and takes up the next page only after
       its own last line of the page before, so the next last directory
       read always comes after the wait.
     - none. No port sequence reaches it, because of the lane queues
       given as the fix.
     - no test; the model's variant fails with its message
   * - E1-1
     - A held forward closes the intake for every page until the lane
       reaches the line, and nothing bounds that wait by less than the
       read latency. At a read latency of 4,000 cycles, on an idle block,
       the merge reads offsets 0 to 31 as soon as the page is requested.
       A line of offset 0x10 accepted 83 cycles after the request is held,
       and the line offered behind it (offset 0x90) is accepted 4,075
       cycles after the request, so ``in_ready`` stays low for some 3,990
       cycles. In the base the first line is late, the page is flagged and
       the intake never stops.
     - major
     - A line is held only while its codeword is the lane's current one
       (``codeword_next[4:1]``) with the codeword's read-back present
       (``codeword_found``) and its entry not yet fetched, and only if it
       was late at the guess in the placement cycle as well
       (``late_guessed``), since ``codeword_found`` can rise in the cycle
       of the decision. Any other late line stays late as in the base,
       with its field kept and the page flagged. The ``page_waiting`` term
       is gone. The wait is at most the rest of one codeword, unless the
       output is held, and the Batik-WBP interface, section Late-line
       forwarding, states the window and the bound.
     - directed run forward_long (below), offsets 0x10 and 0x90 at a read
       latency of 4,000 cycles, and bench run late, forward sweep, where a
       copy accepted after the first read-back beat and up to the last
       read-back beat of its codeword must be late
     - closed. In forward_long the line of 0x10 accepted 83 cycles after
       the request is late and flags the page, and 0x90 is accepted 87
       cycles after the request (4,075 before the fix). ``in_ready`` stays
       low for at most 3 cycles in a row while a line is offered (3,991
       before). The forward sweep fails on the RTL before the fix: offset
       0x1F is carried when accepted 126 cycles after the request, before
       the last read-back beat of codeword 1 at 168. The fix adds 3 cells,
       2 in the compare and ``late_guessed`` with its gate in place of an
       inverter.
       The window therefore opens at *g*, after the last read-back beat of
       the line's codeword, and not at the merge's directory read as the
       requirements ask of ECO 1. A copy accepted after the directory read
       and up to that beat stays late and flags the page. This start of
       the window is open as a miss against the requirement. Forwarding
       such a line without closing the intake needs its place written into
       the lane's queue entry after the response, which changes the
       next-state function of the 320 entry registers that the netlist
       change keeps, and no such change has been designed within the limit
       of 150 cells.
   * - E1-2
     - With ``LANES`` = 1 the eco1 RTL loses a line. Lane 0 then fetches
       every codeword and ``codeword_next`` steps by one, but the late
       test takes offset bit 4 as the lane and ``codeword_next[4:1]`` as
       the lane's codeword pair. A line of offset 0x2B accepted 507 cycles
       after the read request, while the lane fetches codeword 3 ahead of
       line 11, is judged unfetched and held. ``forward_head`` then
       matches entry 11 of codeword 3, so offset 0x3B leaves with the data
       of 0x2B, and 0x2B, whose directory write was dropped, never reaches
       flash.
     - minor
     - The eco1 RTL stops elaboration when ``LANES`` is not 2, since the
       netlist change exists for two lanes only. A generate branch of
       ``wbp_merge`` gives an ``$error`` and instantiates a module that
       does not exist, because Verilator with ``-Wno-fatal`` reports an
       ``$error`` only as a warning.
     - a copy of the eco1 tree with ``LANES`` = 1, through the synthesis
       script (Yosys with read_slang), the sign-off command's design and
       bench checks (Verilator) and the four-state reset check (Yosys
       elaboration for Icarus). The bench runs only ``LANES`` = 2.
     - closed. On the copy with ``LANES`` = 1, Yosys stops on the
       ``$error`` and the unknown module, Verilator on the unknown module,
       and the four-state check before Icarus, as Yosys cannot elaborate
       the RTL. With ``LANES`` = 2 the synthesis, the twelve bench runs and
       the four-state check pass.
   * - E1-3
     - ``forward_read`` never sets, so the register and its next-state
       gate serve no function. The store refuses a merge read only in the
       cycle after an intake store write, and a forwarded read is offered
       at *t* + 4 at the earliest (after a grant at *t* + 3 on the guess),
       when the intake is already closed. A probe on the eco1 RTL counted
       no cycle with ``forward_read`` set in run late (298 held forwards),
       in run random with seed 1 (3) and in the directed run
       forward_cases (424 to 429 at read latencies of 100 to 103 cycles).
       A mutant of the register would survive every run, and its cells
       count against the limit of 150.
     - minor
     - ``forward_read``, its flip-flop, its gate and its term in
       ``forward_select`` are removed, and the specification, section ECO
       provisions, states that the store takes the forwarded read in the
       cycle after its grant.
     - the twelve bench runs on variant eco1, in which a held forward
       that missed its read would keep the intake closed, and the directed
       run forward_cases at read latencies of 100 to 103 cycles
     - closed. ECO 1 has one flip-flop and one gate fewer for it, and adds
       120 cells with all four fixes (9 flip-flops and 111 gates). Every
       held forward ends with its read, 230 in run late and 207 to 213 in
       forward_cases, counted by a probe on a copy of the eco1 tree.
   * - E1-4
     - Take a line accepted at *t* at an offset that the merge has read,
       whose lane grants the entry of that offset at *t* + 2. Such a line
       is late as in the base if it belongs to the ACTIVE page, and is
       not forwarded if it belongs to another. In both cases
       ``forward_head`` is set at *t* + 3 on the guess, which does not
       look at the page, and ``fetch_step`` shows the grant.
       ``forward_select`` is then high at *t* + 3 with ``forward`` clear,
       and the store read pending in that cycle carries ``place_slot`` and
       ``place_index`` of the new line instead of the granted entry's
       place. No wrong data follows only because the store takes no merge
       read at *t* + 3, the cycle of the line's own store write, and the
       read is taken at *t* + 4 with its own address. Run late shows the
       case twice.
     - minor
     - The ``fetch_step`` term of ``forward_select`` acts only while
       ``forward`` is set, which keeps the guessed grant at *t* + 3, whose
       read comes at *t* + 4 with ``forward`` set. Without that gate the
       specification, section ECO provisions, should state that the
       forward relies on the line's store write holding the port at
       *t* + 3.
     - bench run late on variant eco1 with a probe on ``forward_select``,
       ``forward``, ``store_rd_req`` and ``store_rd_ack``. Nothing is seen
       at the ports.
     - closed. ``forward_select`` is
       ``forward & |(forward_head & fetch_step)``, a NOR2 with the output of ``forward`` in the
       netlist. The probe counts no cycle with ``forward_select`` high and
       ``forward`` clear while a store read is pending (2 cycles on the RTL
       before the fix).
   * - E1-5
     - The forward window ends at the lane's fetch and at the last
       directory read, not when the line enters its encoder. In the
       directed run a line of offset 0xFA accepted 1,063 cycles after the
       read request, after the last directory read and 12 cycles before
       the end of the write-back, is left for the next write-back while
       lane 1 has not yet fetched codeword 15. Under a ``cw_ready`` stall
       the lines in a lane's landing register and line buffer are left in
       the same way. Neither case flags the page.
     - minor
     - None within the cell limit. A replacement in the landing register
       or line buffer needs a 512-bit path into them, and a line placed
       after the last directory read belongs to a slot outside the
       write-back. The specification, section ECO provisions, and the
       Batik-WBP interface, section Late-line forwarding, state the window
       as built.
     - directed run forward_cases, sweep of offset 0xFA around the end of
       the write-back, and bench run late, forward sweep with ``cw_ready``
       low
     - open, with the documents stating the window as built
   * - E1-6
     - Checked with no fault: a line in every intake cycle across the
       window of offsets 0x10 and 0x1F and just outside it, one offset
       rewritten back to back in the window, two late lines of one page in
       both lanes (0x25 and 0x37) and in two codewords of one lane (0x2B
       and 0x4B), a late line in each lane while lane 1 waits for codeword
       1 from the read path, lines around the end of the write-back, a
       core reset 0 to 5 cycles after ``forward`` sets (34 resets) and one
       during a response forward, and an APB reset during a held forward
       (50 resets). Write-back data, cuts, ``REWRITES`` and ``STATUS``
       agree with the scoreboard in every round.
     - none
     - none needed
     - directed run forward_cases at read latencies of 100 to 103 cycles,
       and the twelve bench runs on variant eco1
     - all pass. forward_cases fails, as it must, on a copy whose
       ``forward_select`` ignores ``forward_head``.
   * - E1-7
     - A forwarded line's directory write is dropped, and an older copy of
       the same line written into the page's slot after the merge read the
       word keeps its field. With codeword 12's read-back held back, copy A
       of line (P, 0xCB) is accepted after the merge's read of offset 0xCB
       and is late, so its field is written into P's slot. A newer copy B,
       accepted after codeword 12's last read-back beat while lane 0 has
       not fetched line 11, is held and carried by the write-back W. After
       W, ``REWRITES`` has risen, ``STATUS`` bit 1 is set and the slot is in
       use, and the next write-back of P carries A at 0xCB, so the die is
       programmed back to the older data. The same happens when B opens a
       new slot of the page because A filled the old one.
     - major
     - The dropped write acts as a merge clear of the ACTIVE page's
       fields in the word (``op2[1]`` reads 1 and ``dir_rsp_valid`` stays
       low while ``op2[0]`` is set and ``line_kept`` is clear), so every
       older field of the line in the page's slots goes with its slot's
       valid count. The patched RTL and the netlist script change alike,
       with 4 gates in the netlist.
     - bench run late on variant eco1, test forward over a late copy, in
       the same slot and in a new slot, which checks the next write-back's
       copy at 0xCB, ``REWRITES`` and ``STATUS``
     - closed. On the RTL before the fix the test gives 12 errors, among
       them "write-back 326 of page d5a5ea2e carries the older copy
       accepted at cycle 507428 at offset cb, first offered at cycle
       509106, not the newest copy accepted at cycle 507476", and the same
       in the new slot. With the fix the late run passes (seeds 1 to 4),
       all twelve runs of variants eco1 and eco2 pass, and the netlist
       script proves equal to the patched RTL.

The status gives the last bench run of all twelve runs together on the
design as it stands, with every run passing, and for the flow checks the
result of ``make signoff`` in run 11 (commit 8d335d0). The Murphi models
are run by ``make model``, outside the bench, and were run again after
commit 3da1748 with both models passing and all nine variants failing.

Rows E1 were checked on variant ``eco1`` as ``make eco-rtl`` builds it from
the working tree, where ``make eco-bench VARIANT=eco1`` passed all twelve
runs with ``bench_page_cycles`` at 1,072. The directed runs forward_cases
and forward_long were written for the review in a copy of that tree's
testbench. They set the read path's codeword order and probe internal
signals, which the bench does not allow, so they are not kept in the
repository. No line is forwarded in the sustained workload or the stream
of whole pages, and each random run forwards at most three, so run late is
the only bench run that exercises ECO 1 in depth (7 response forwards and
298 held forwards). The fixes of rows E1-1 to E1-4 were checked in the same
way on the fixed tree. ``make eco-bench VARIANT=eco1`` passes all twelve
runs with ``bench_page_cycles`` at 1,072, and run late makes 9 response
forwards and 230 held forwards, the longest of them 333 cycles under a
``cw_ready`` stall. forward_cases passes at read latencies of 100 to 103
cycles, with no held forward longer than 116 cycles. On a routed trial
database of the base, the netlist script adds 122 cells, two of them wire
buffers of the ECO stage, and removes and moves none, and the sign-off
command's equiv check proves the result equal to the synthesised eco1
RTL.

The same runs reach 99.8% of the RTL's lines and 99.6% of its branches. They
catch 28 of 30 mutants drawn over all modules and 20 of 20 in control logic.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - surviving mutant
     - reason
   * - ``wbp_slot_tracker.sv`` line 345, bit 1 of the decrement of
       ``seal_wait`` stuck at 0
     - ``seal_wait`` then counts 8, 5, 4, 1, 0, so ``end_now`` can fire at
       L + 5 instead of L + 9, with L the cycle in which ``last_read`` is
       high. The last clear reaches the valid counters at L + 3
       (``clear_slots`` at L + 2). A line bound for a slot of the
       write-back keeps ``flight`` non-zero until its ``count_inc`` has
       been counted, so ``has_count`` needs no extra wait for lines.
       Both ends therefore return and free the same slots, and both meet
       the interface (after the last directory read, no line in flight,
       before beat 64 of codeword 15). The only difference is the cycle
       of the end. With the mutant, the first line of the page placed
       after the last directory read joins the returned slot instead of
       opening a new one when it is placed at L + 6 to L + 9, a held line
       can be taken one intake cycle earlier, and the next write-back
       starts four cycles earlier. No check at the ports can tell these
       apart without fixing the cycle of the end, which the interface
       leaves open. The whole-page stream of the workload run still takes
       1,072 cycles a page with the mutant. The mutant stays open.
   * - ``wbp_merge.sv`` line 179 (the assignment is on line 181), bit 1 of
       the offset in entry 5 of lane 0's line queue stuck at 0
     - Each lane requests exactly 16 lines a codeword from a pointer reset
       with the core, so entry 5 always holds line 5 of a codeword, whose
       bit 1 is 0. A walk restarts at offset 0 only on ``wb_start``, which
       follows the read of offset 255, so no walk is cut short. No traffic
       reaches the fault.

Clock plan of release 2.0
-------------------------

The clock plan in Batik-WBP specification, section Clocking, was reviewed
on paper before it was built, by a reviewer given the specification alone.
Rows CR list the findings. The covered-by column names the run or check
that shows the fix, and the status column gives the result as it stands.

.. list-table::
   :header-rows: 1
   :widths: 8 28 7 22 18 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - CR-1
     - An SRAM clock buffer hung on a gated leaf (the intake's line
       register gate is open one cycle in four) would lose reads and
       writes that timing cannot see, and one hung on any leaf sits 20 to
       30 ps after the registers that drive its inputs, which then need
       hold cells.
     - blocker
     - The SRAM feeds start only from ungated trunk or tap nets, walked
       from the clock port through buffers alone, and are set 25 ps ahead
       of the register target.
     - the tree stage's SRAM report, and hold cells on macro pins in the
       hold census
     - fixed in the specification (the walk was already so built)
   * - CR-2
     - The two stand-in stages of an ungated tap, if they drove the leaf
       buffers, would see 15 to 20 fF and over 60 ps, and a gated tap
       drives every gate copy in its box with no bound.
     - major
     - The stand-ins sit in front of the ungated tap's input and drive
       one buffer input each. Gate copies hang on the tap of the box they
       sit in.
     - the clock-slew script at every corner and mode
     - fixed in the specification
   * - CR-3
     - The spine ends at 52 ps of slew at the slow corner on global-route
       parasitics, above the flow's 50 ps target, and a later repeater on
       one trunk wire alone would skew one quarter by 20 to 25 ps.
     - major
     - Trunk slew is measured on the routed trial, and any repeater is
       added to all wires of a level alike.
     - the clock-slew script on the routed trial
     - open: on run 25's extracted trunk (spacing-only rule, default
       width) the root and first-level wires of 117 to 127 um read 65
       to 92 ps at the slow corner, and taps with clock gate copies 30
       to 52 um away up to 98.6 ps; the port-clock stage put one
       repeater on 13 trunk nets, not on all wires of each level
   * - CR-4
     - Nets below the taps route on M2 to M5 at 19 to 51 ohm/um but are
       estimated at 6.3 ohm/um at the tree stage.
     - major
     - The leaves are balanced again on the first global route, on its
       own parasitics, as in release 1.3.
     - leaf arrivals of the global-route trial against the tree stage's
     - open: T5f's first global route spread the leaves from 312 to 415
       ps, and their balance took 1,080 buffers; with the spacing-only
       rule (run 25, from the RTL) 352.6 to 447.7 ps and 1,006 buffers
   * - CR-5
     - The 65 ps uncommon path holds only inside one gate's branch:
       neighbours across box edges share less of the trunk, and wire
       delay scales less than cell delay to the fast corner.
     - major
     - Hold cells are counted at the tree stage after a trial repair in
       both modes, at the fast corner.
     - hold cells of the tree-stage trials
     - open: 6,451 hold cells after T5f's global route, 4,498 with the
       hold cell recovery (run 24d), against 3,000; 4,814 on run 25's
       detailed-routed database (hold census)
   * - CR-6
     - Shift paths between registers of different leaves see their skew
       and derates, and release 1.3 has 5,963 of its 8,799 hold cells on
       scan inputs.
     - major
     - Chains are reordered after the tree so that shift paths run
       between registers of one leaf, within the 500-flop limit.
     - the scan shift simulation through every chain, and SI hold cells
     - fixed in trial T5f: 1,334 of 11,400 scan inputs fed from another
       leaf (7,513 before); the shift simulation passes on its tree-
       stage database
   * - CR-7
     - Checks or steps that pick clock nets by net type would see only the
       trunk, and a repeater added on a trunk net would route as a signal.
     - major
     - The project's clock checks find the clock network by timing
       propagation, not by net type. A repeater on a trunk net takes the
       clock type and the rule.
     - the clock-slew script's pin count against the register count
     - open for trunk repeaters
   * - CR-8
     - Node sites fall on macros and in the pin channels.
     - major
     - Sites are moved off macros and the keep-out by 2 um; congestion in
       the channels is judged on the global route.
     - the global-route trial's congestion report
     - no overflow in trials T5e and T5f; not routed in detail
   * - CR-9
     - The buffer count and clock power are not derived: 1,700 to 2,700
       buffers against 2,000, with BUFx12f oversized for 25 fF leaves.
     - major
     - Count and power are measured on each trial, leaves sized to load.
     - buffer count and sign-off's clock power
     - open: 3,509 clock buffers after T5f's global route, with 2,594
       leaf balance buffers (2,603 in run 24d); 3,434 with 2,519 on run
       25's detailed-routed database; sign-off's power not measured
   * - CR-10
     - Clock gates on the taps (about 190 ps) with their registers near
       300 ps lose gate-enable setup.
     - major
     - The gate balance delays a gate whose whole branch is early in
       front of the gate, as in release 1.3.
     - clock-gating setup at the tree stage and routed
     - met at T5f's global route (setup +9.6 ps); not routed
   * - CR-11
     - New flops of an ECO grow a leaf from 24 to about 33 loads.
     - minor
     - The ECO rule stands. The clock-slew script runs on both ECO
       revisions.
     - the clock-slew script on eco1 and eco2
     - open
   * - CR-12
     - The port-clock stage's 30 ps window is one-sided and set at the slow
       corner only.
     - minor
     - Sign-off's port-register figure at every corner covers it.
     - sign-off's port skew
     - open
   * - CR-13
     - The derivation table sums to 246 to 258 ps, not 300 ps, and leaves
       out the tap wire, padding, SRAM buffers and the fast corner.
     - minor
     - The table gives the measured arrivals of the trial beside the sum.
     - arrival histogram of the trials
     - fixed in the specification
   * - CR-14
     - The keep-out straddles the H's mid-height line, and M6 branches can
       cross the monitor, which is kept clear on M1 to M3 only.
     - minor
     - Allowed by the floorplan (M6 and M7 may cross the keep-out).
     - the floorplan check
     - none needed
   * - CR-15
     - The rule's widths on M4 and M5 and strap coupling on M6 are not
       stated.
     - minor
     - The rule widens M4 to M7. Resistance and capacitance come from the
       routed trial's extraction.
     - detailed route of the trial
     - open: with double width the trunk left 222 Rect Only violations
       on M4 to M6 (T5f, run 24d), since M2 to M7 are rect-only layers;
       the rule now doubles the spacing only, and run 24g's detailed
       route ended with no violation, and so did run 25's from the RTL,
       whose extracted trunk gives the registers 369.0 ps at the slow
       corner on average; not signed off
