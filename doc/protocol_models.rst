Protocol models
===============

The page protocol and the directory pipeline are checked with two Murphi
models before and during the RTL work. Both are explicit-state models at the
smallest size at which requests collide. They run with Rumur (Debian package
``rumur``), whose generated C is compiled with ``cc -O2 -mcx16`` and run by
``make model`` outside CI. A run fails on any error, on a stuck state, or when
it takes more than five minutes.

Each model also contains switches that turn one rule of the design off.
``make model`` builds every such variant and requires it to fail with its own
message, so each check is seen to fail on a bad design.

Page protocol model
-------------------

``model/murphi/wbp_pages.m`` works at the level of messages. Each rule is one
step of one unit, taken atomically and in any order with the others.

It contains:

* three slots, enough for two slots of one page and one of another, with two
  store entries each, a page tag, an open-order rank, a fill counter and a
  valid count
* two pages on two dies, two codewords a page and one line offset per
  codeword
* a held line on the intake, which stays on the port until in_ready, and up
  to two lines on their way to the directory, applied in acceptance order
* page close by idle limit or flush at any time, and the close of the page
  opened longest ago when the held line needs a slot and none is FREE
* die queues of two entries, read requests with two pages requested ahead,
  counting the ACTIVE page but not a page whose write-back has ended,
  read-back codewords in any order within a page and pages in request order,
  and a read-back buffer of one page
* the merge, which at each directory read takes the newest valid field of
  every slot that carries the page's tag, clears them all and queues the
  line for its lane
* two lanes, one for the even and one for the odd codewords, each holding
  one line from its directory read until the lane reads it from the store
  or the read-back buffer, so that the next page's walk can start while the
  lanes still hold lines of the page before
* the end of a write-back after its last directory read, late lines, slots
  returning to OPEN, slots waiting for the page's last store read before
  they go FREE, and codeword acceptance in codeword order, which programs
  the flash image
* the read-after-write rule: a read request for a page waits until every
  codeword of its earlier write-back has been accepted

Each line carries a version number per page and offset. A read request takes
a copy of the flash image of its page when it is issued, which is the data
that the read path must return.

It leaves out the line data, BCH encoding, credits (with the base release rule
they only delay an accepted codeword), resets, the APB side and the cycle
timing, which the directory model covers. A die queue of two entries never
fills with two pages on two dies, because a page has at most one write-back
queued. A lane reads its line in the step in which the codeword is accepted.
The RTL reads it earlier, but a held slot never rewrites an entry, so the
model only releases the slot and the read-back buffer slot later than the
RTL does.

The model checks:

* a directory update lands only in a slot owned by its page
* no slot is freed with a valid field or with a line update for it in flight
* no slot is freed while a lane has still to read one of its lines from the
  store
* the valid count of each slot equals its valid fields
* a page has no QUEUED or ACTIVE slot without a write-back
* flash is never written with an older version than it holds
* whenever the model is quiet, flash holds the newest accepted version of
  every line, or that version is the newest valid field of an open slot
* every accepted line finds a slot, and no state other than the final rest
  is stuck

Every rule except the final rest lowers a progress measure (remaining lines,
weighted valid fields and updates in flight, slot states, write-back states,
pipeline contents) in lexicographic order, and each rule asserts this. The
state graph therefore has no cycle, so the stuck-state check also excludes a
livelock. Cover points show that a merge reads over two slots of its page,
that late lines return a slot to OPEN, that two pages are requested ahead,
that a page is queued again while its codewords are still unsent, that a
slot waits for the last store read, and that a write-back starts and its
ACTIVE slot takes a line with no slot FREE while the lanes still read the
page before.

Directory pipeline model
------------------------

``model/murphi/wbp_directory.m`` advances one clock cycle per rule. Its
inputs in each cycle are a new line on the intake (page and word), whether
the merge uses its slot, whether a write-back starts, and whether the merge
makes the last store read of the write-back before. It contains:

* the fixed schedule: merge slot, intake read, merge slot, intake write
* in_ready registered in the cycle before it is high, and high only in the
  intake write cycle, so a line accepted at t is placed at t+1, read at t+2
  and written at t+4
* the directory macro with its read data registered one cycle after the read
* the merge read, its registered response two cycles later and the clear
  written in that same merge slot when a field of the page was valid
* the two forwarding paths listed under Decisions
* the clearing sweep after power-up and after a core reset during traffic
  (the directory keeps its contents through a reset), with every port low
  until the sweep has ended
* the end of a write-back ten cycles after its last directory read, with
  its slots returning to OPEN or waiting for the last store read of the page
  before they go FREE
* the next write-back, which can start while the page before waits for its
  last store read and makes its last directory read only after it

It uses two slots, two directory words, two store entries a slot, two pages,
five lines and one core reset. The directory starts undefined at power-up, so
any read of a word before the sweep has written it stops the run. Page close,
queueing and read requests are replaced by a write-back start at any cycle
for a page with an OPEN slot and no slot waiting for a last store read. The
last store read is allowed in any cycle after the end of the write-back.

The model checks:

* the directory equals a field-by-field reference that sets a field at its
  intake write and clears exactly the fields that a merge response took
* the valid count of every slot equals its valid fields, and a FREE slot has
  none
* a line accepted six or more cycles before a merge read of its word is in
  the merge's response, with its own store index
* no slot is freed with a valid field or a line update for it in flight
* a write-back ends in cycle *m* + 10, where *m* is the cycle of its last
  directory read
* from every state all lines can still be written back and every slot freed
  (a liveness property)

Cover points show the merge checking a line older than six cycles, both
forwarding paths in use, a late line returning its slot to OPEN, a core
reset during a write-back and, while the page before waits for its last
store read, a write-back start and an ACTIVE slot that raises in_ready with
no slot FREE.

Decisions
---------

The models fix the following points. The RTL and the specification follow
them.

1. Two forwarding paths exist, and no others. A directory write in the cycle
   after a read of the same word replaces that read's registered data. In the
   schedule this happens only for an intake write after a merge read in the
   second merge slot, and for a merge clear after an intake read. The write
   data is the whole word, so the replacement is exact.
2. A merge clear is written only when the response shows a valid field of
   the page. It writes the response word with every field of the page
   cleared, in the merge slot two cycles after the read, and that slot then
   carries no read.
3. An intake write that reaches the merge through forwarding counts as seen
   by that merge read. The merge takes the line and clears it. Without
   forwarding the line would be accepted three cycles before the read and
   still missed, which the requirement allows, but the clear would then erase
   it.
4. Slot membership for a merge response is taken from the page tags in the
   response cycle. A slot opened between the read and the response holds no
   field of that word yet.
5. in_ready without a FREE slot needs the newest slot of the held line's page
   to be OPEN with room. An older slot with room (one returned to OPEN by a
   write-back) does not count. An ACTIVE slot counts only while the
   write-back before it waits for its last store read. At any other time its
   merge may make the last directory read before the line is placed, but not
   then, because the lanes must first take every line of the page before.
6. The slot tracker places a line in the cycle after acceptance, from the
   state at the start of that cycle. A line placed into an ACTIVE slot in the
   cycle of the merge's last directory read is therefore a late line of that
   slot.
7. A line is in flight from its placement until its directory write. The end
   of a write-back waits only for lines in flight to the page's ACTIVE slots.
   Lines of the page placed after the last directory read go to new OPEN
   slots and do not hold the end back.
8. A write-back ends ten cycles after its last directory read, when no line
   is in flight to its ACTIVE slots. The slot tracker seals it on the
   registered last read and waits eight cycles, so that the last clear and
   any line placed on an earlier reservation reach the valid counts. Each
   ACTIVE slot with valid fields then returns to OPEN with its rank kept.
   Every other ACTIVE slot goes FREE only at the merge's last store read of
   the page, because a FREE slot is refilled from entry 0. That read comes
   well after the end, since lane 1 passes at most one line every eight
   cycles to its encoder and still holds most of codeword 15 at the last
   directory read. It comes before the next write-back's last directory
   read, since each lane takes up the next page only after its own last line
   of the page before.
9. A read request takes the flash image of its page at the moment it is
   issued. It is issued only when every codeword of the earlier write-back of
   that page has been accepted on ``cw_``.

Findings
--------

Every counterexample below is a variant that ``make model`` expects to fail,
and each that the RTL can reach is also a testbench case. Cycles in the
directory cases are counted from the end of the reset, with the sweep in
cycles 0 and 1 of the model's two words. Lines are named L1, L2 and so on in
acceptance order.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - variant
     - sequence of events
     - failure and testbench case
   * - ``pages_read_before_send``
     - L1 (page P, offset 0) is merged into write-back 1, whose codewords
       wait to be sent. L2 (P, offset 0) opens a new slot, P closes and is
       queued, and its read is requested at once. Codeword 0 of write-back 1
       is accepted. Write-back 2 reads offset 0 while L2 is still on its way
       to the directory, so it takes the read-back copy, which is the image
       from before write-back 1.
     - flash at (P, 0) goes back to the initial data. Testbench
       ``readahead``: rewrite a page while its previous codewords are held by
       cw_ready low, with a line of the page accepted during the second
       merge's read of the same offset.
   * - ``pages_ready_on_older_slot``
     - L1 (P, 0) is late in write-back 1 of P. L2 (P) arrives after the last
       directory read and opens slot B. L3 (Q) takes the last FREE slot. B is
       closed by idle. The write-back ends and returns the late slot A to
       OPEN with one free entry. L4 (P) is held, and in_ready rises because A
       has room, but A is not the newest slot of P.
     - the accepted line has no slot. Testbench ``slots``: three pages,
       a late line, idle close, then a line of the late page with no FREE
       slot.
   * - ``pages_end_before_update``
     - L1 (P, 0) is accepted, P closes and is queued, requested and merged
       while L1 is still on its way to the directory. The write-back ends and
       releases L1's slot.
     - a slot is freed with an update in flight. Testbench ``late``: a line
       of the ACTIVE page in each of the last eight cycles of a merge.
   * - ``pages_free_before_store_read``
     - L1 (P, 0) is accepted and reaches the directory, and P closes, is
       queued, requested and merged. The merge finds L1 at offset 0 and
       queues it for lane 0, and the write-back ends before the lane has
       read L1 from the store. L1's slot goes FREE at the end, so the next
       line of any page can take it from entry 0 and overwrite L1.
     - a slot is freed before the merge has read its lines from the store.
       Testbench ``workload``, ``random`` (seeds 1 and 2) and ``late``. An
       RTL trial that frees such slots at the end of the write-back fails
       all four runs, each on lines of codeword 14 or 15 that match neither
       the read-back copy nor an accepted copy. The trial is not repeated by
       ``make``.
   * - ``directory_no_intake_forward``
     - L1 (P, word 0) is accepted in cycle 3 and written in cycle 7. The
       write-back of P starts in cycle 5. L2 (P, word 0) is accepted in
       cycle 7. The merge reads word 0 in cycle 10 (second merge slot), L2 is
       written in cycle 11, and the clear in cycle 12 writes the word read in
       cycle 10 back with P's fields cleared.
     - L2's field is erased, so the newest line of the offset is lost.
       Testbench ``late``: line of the ACTIVE page accepted three cycles
       before the merge reads its offset in the second merge slot.
   * - ``directory_no_clear_forward``
     - As above, but the merge reads word 0 in cycle 8 (first merge slot).
       L2's intake read in cycle 9 sees L1's field, the clear in cycle 10
       removes it, and L2's write in cycle 11 writes the stale word with its
       own field. The valid count stays at zero.
     - the valid count no longer matches the fields, and the slot can be
       freed with L2 valid. Testbench ``late``: line of the ACTIVE page
       accepted one cycle before the merge reads its offset in the first
       merge slot.
   * - ``directory_ready_on_active``
     - L1 (P, 0) is accepted in cycle 3 and placed in slot A. The write-back
       of P starts in cycle 5. L2 (Q) is accepted in cycle 7 and takes the
       last FREE slot. L3 (P) is held. In cycle 10 in_ready is decided from
       slot A (ACTIVE, one entry free), and the merge makes its last
       directory read in the same cycle. L3 is accepted in cycle 11 and
       placed in cycle 12, when A no longer takes lines.
     - the accepted line has no slot. Testbench ``late``: with every slot in
       use, a line of the ACTIVE page held while the merge makes its last
       directory read.
   * - ``directory_last_read_while_draining``
     - L1 (P, word 1) is accepted in cycle 3 and placed in slot A. The
       write-back of P starts in cycle 5, and the merge reads word 0 in
       cycle 6 and word 1 in cycle 8. L2 (P, word 0), accepted in cycle 7,
       is placed in A in cycle 8 as a late line. L3 (Q) is accepted in
       cycle 11 and takes slot B, the last FREE slot. The write-back of P
       ends in cycle 18 and returns A to OPEN, and the last store read of P
       is still due. L4 (Q) is held, and the write-back of Q starts in
       cycle 19. In cycle 22 in_ready is decided from slot B (ACTIVE, one
       entry free), and the merge makes the last directory read of Q in the
       same cycle. L4 is accepted in cycle 23 and placed in cycle 24, when B
       no longer takes lines.
     - the accepted line has no slot. No testbench case, because the RTL
       cannot reach it. Each lane queues at most 16 lines, one codeword, and
       takes up the next page only after its own last line of the page
       before, so the merge reads offset 255 of a page long after the last
       store read of the page before.
   * - ``directory_end_waits_for_page``
     - After the last directory read of P, lines of P keep arriving at one
       every four cycles and go to a new OPEN slot. A line of P is in flight
       in cycle *m* + 10, so the write-back does not end then, and it never
       ends while the stream lasts.
     - the next write-back is held back. Testbench ``whole_page``: the
       ACTIVE page evicted whole after its last directory read, with
       codeword 0 of the next page expected while at least 64 of those 256
       lines are still to come.

Results
-------

Figures are from runs with four verifier threads (``--threads 4`` added to
``RUMUR_FLAGS``) on a host shared with other jobs. Without that option the
verifier uses every hardware thread of the host. Each variant fails in under
ten seconds.

.. list-table::
   :header-rows: 1

   * - model
     - configuration
     - states
     - run time
     - result
   * - wbp_pages
     - 3 slots, 2 pages, 2 dies, 2 codewords, 2 lanes, 4 lines
     - 5,748,164
     - 80 to 82 s
     - pass
   * - wbp_directory
     - 2 slots, 2 words, 2 pages, 5 lines, 1 core reset
     - 340,551
     - 13 to 17 s
     - pass
   * - wbp_pages
     - as above with 5 lines
     - 43,820,378
     - 693 s
     - pass

The page model is kept at four lines in ``make model`` because five lines
take more than twice the five-minute limit on four threads. Rumur's own
liveness check is used only in the directory model, since on the page model
it ran far past the limit.
