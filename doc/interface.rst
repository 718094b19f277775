Batik-WBP interface
===================

Batik-WBP is seen through five valid/ready streams in the core clock
domain (``clk``), an APB slave in a separate clock domain (``pclk``), two
active-low resets and the scan ports. Core-domain signals are sampled on
the rising edge of ``clk`` and APB signals on the rising edge of ``pclk``.
This chapter gives what a testbench can observe at these ports and
registers, and the outcome wherever two requests can meet on one address
or resource.

Ports
-----

The port list is that of the top module ``wbp`` with its default
parameters (``LANES`` = 2, ``SCAN_CHAINS`` = 26).

.. list-table:: Line intake
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - meaning
   * - ``in_valid``
     - in
     - 1
     - a dirty line is offered
   * - ``in_ready``
     - out
     - 1
     - the block takes the line in this cycle (registered)
   * - ``in_addr``
     - in
     - 40
     - line address, page = ``in_addr[39:8]`` and offset = ``in_addr[7:0]``
   * - ``in_data``
     - in
     - 512
     - line data, byte *b* (0 to 63) in ``in_data[8b+7:8b]``

.. list-table:: Read request and read-back
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - meaning
   * - ``rq_valid``
     - out
     - 1
     - a page read is requested
   * - ``rq_ready``
     - in
     - 1
     - the read path takes the request
   * - ``rq_page``
     - out
     - 32
     - page number (``in_addr[39:8]`` of its lines)
   * - ``rb_valid``
     - in
     - 1
     - a read-back beat is offered
   * - ``rb_ready``
     - out
     - 1
     - the block takes the beat
   * - ``rb_cw``
     - in
     - 4
     - codeword of the page that the beat belongs to
   * - ``rb_data``
     - in
     - 256
     - half a line, byte 0 in ``rb_data[7:0]``

.. list-table:: Codeword output and credits
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - meaning
   * - ``cw_valid``
     - out
     - 1
     - a codeword beat is offered
   * - ``cw_ready``
     - in
     - 1
     - the channel takes the beat
   * - ``cw_die``
     - out
     - 4
     - die of the page (``page[3:0]``), the same on every beat of a codeword
   * - ``cw_last``
     - out
     - 1
     - last beat (beat 66) of a codeword
   * - ``cw_data``
     - out
     - 128
     - 16 bytes of the codeword, byte 0 of the beat in ``cw_data[7:0]``
   * - ``cr_valid``
     - in
     - 1
     - a credit return is offered
   * - ``cr_ready``
     - out
     - 1
     - the block takes the return
   * - ``cr_die``
     - in
     - 4
     - die whose counter receives the credits
   * - ``cr_beats``
     - in
     - 8
     - number of beats returned (0 to 255)

.. list-table:: APB, clocks, resets and scan
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 888 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to both clocks
   * - ``pclk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous to both clocks
   * - ``paddr``
     - in
     - 12
     - byte address
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - APB transfer control
   * - ``pwdata``
     - in
     - 32
     - write data
   * - ``prdata``
     - out
     - 32
     - read data, defined in the completing cycle of a read without error
   * - ``pready``
     - out
     - 1
     - the transfer completes in this cycle
   * - ``pslverr``
     - out
     - 1
     - the transfer failed, valid with ``pready``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, held at 0 in functional operation
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - scan chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - scan chain outputs, not functional while ``scan_en`` is 0

The ports are placed and budgeted by interface. A budget is the external
delay taken outside the block, given for input and output alike, with a
minimum delay of 0. Every input is driven by a ``BUFx2_ASAP7_75t_L`` and
every output is loaded with 5 fF.

=================================  ======  ==============================
interface                          edge    budget in mode ``func``
=================================  ======  ==============================
``in_``                            north   490 ps of 888 ps
``rq_``, ``rb_``                   west    355 ps of 888 ps
``cw_``, ``cr_``                   east    355 ps of 888 ps
APB                                south   4 ns of 10 ns
``scan_``                          south   40% of the period
``clk``, ``pclk``, resets          south   none (resets are synchronised)
=================================  ======  ==============================

In mode ``scan`` both clocks run at 10 ns and every port has a budget of
40% of the period.

Streams
-------

A transfer takes place in a cycle in which valid and ready are both high.
Once valid is high, valid and the payload signals of the stream stay
steady until the cycle of the transfer. This holds for the partners on
``in_``, ``rb_`` and ``cr_`` as well as for the block on ``rq_`` and
``cw_``. Valid never waits for ready, and the ready signals of the block
do not depend on valid in the same cycle. A partner may hold ready low for
any number of cycles.

The rule applies outside reset. A core reset ends every transfer in
progress on the core-domain streams without completing it (section
Resets).

Line intake
-----------

``in_ready`` is registered. It can be high only in the intake cycles, the
cycles two before an intake read of the directory schedule, which recur
every four cycles of ``clk``, so any two cycles with ``in_ready`` high are
a multiple of four cycles apart and at most one line is accepted in four
cycles. A line accepted in cycle *t* has its directory word read in *t* +
2 and written in *t* + 4, and it does not wait in the block for the
directory.

In an intake cycle, ``in_ready`` is high when the core is ready and one of
the following holds:

* a slot is FREE, or
* the line offered on the port two cycles before the intake cycle
  belongs to a page whose newest slot is OPEN and has room for another
  line.

A slot that takes part in the ACTIVE page's write-back counts as the
page's newest slot only while the write-back before it waits for the
merge's last store read.

A slot holds up to 64 lines, and each accepted line, a rewrite of an
offset included, takes one of them. A line first offered less than two
cycles before an intake cycle is taken in it only if a FREE slot exists.

Up to eight pages can be open at once, one slot each. ``in_ready`` stays
low in the intake cycles while a line is held that needs a new slot and no
slot is FREE. If every slot is then OPEN, the page opened longest ago
closes. The line is taken once a write-back has ended and freed a slot.

A page closes in any of these cases:

* no line of it has been accepted for ``IDLE_LIMIT`` cycles (0 disables
  this),
* a FLUSH takes effect,
* a held line needs a new slot while every slot is OPEN, and it is the
  page opened longest ago.

A page's newest slot takes its lines while it is OPEN and has room. A line
whose page has no such slot takes a FREE slot, which becomes the page's
newest. A slot opened while the page's write-back is queued, or active
before the merge's last directory read, joins that write-back. Such a slot
is OPEN and takes lines like any other. The idle count of a slot restarts
with every line of its page and whenever the slot becomes OPEN, and the
page closes within four cycles of the count reaching ``IDLE_LIMIT``. On an
otherwise idle block, the page is then offered on ``rq_`` within 32 cycles
of its count reaching the limit. No slot of a page whose write-back is
queued or active is closed by ``IDLE_LIMIT`` before that write-back ends.

Read request and read-back
--------------------------

Each die queues up to two closed pages, and a queue entry frees when its
page's request is offered on ``rq_``. Queued pages are requested in any
order among dies, and the pages of one die in the order in which they were
queued. Pages that close in the same cycle are queued in any order.

At most six pages are requested and not yet merged at any time, the page
being merged included. A page counts as merged when its write-back ends,
so up to seven requested pages can be in the read path at once, the oldest
with part of its read-back still to come. Pages are merged and sent on
``cw_`` in the order of their requests. A page is never requested while an
earlier write-back of the same page has a codeword whose last beat has not
yet been accepted on ``cw_``.

The read path returns whole pages in request order, each as its 16
codewords in any order among themselves, each codeword once. A codeword is
32 consecutive beats with the same ``rb_cw``, sent without beats of
another codeword between them. Beat 2\ *L* carries bytes 0 to 31 of line
*L* of the codeword and beat 2\ *L* + 1 bytes 32 to 63. The data returned
must be the page as programmed by every codeword already accepted on
``cw_``.

``rb_ready`` is low while the core is not ready and while no codeword slot
of the read-back buffer is free. It may also fall between any two beats,
and the read path holds the beat. The buffer holds 16 codewords. A slot is
freed when the merge has read its last line, and the first beat of a
codeword of the next page can be taken into it from then on.

The read latency, from the cycle a request is accepted to the cycle the
first beat of that page is offered on ``rb_``, is covered up to 4,000
cycles. Up to that latency the block sustains one page every 1,072 cycles
for a workload whose pages hold part of their lines. A stream of pages
evicted whole keeps that rate only while codeword 0 of each page returns
before the page is due to merge. The store holds two whole pages, so such
a page can be requested only about one page period ahead of its merge. In
the testbench's measurements of whole pages in line order with an idle
limit of 2, a read latency of 60 or 300 cycles gave 1,072 cycles a page,
1,000 cycles gave 1,307 and 4,000 cycles 2,804.

Codeword output
---------------

A codeword is 67 beats of 16 bytes on ``cw_data``, byte 0 of each beat in
``cw_data[7:0]``.

==================  ==============================================
beat                contents
==================  ==============================================
*b* = 0 to 63       data bytes 16\ *b* to 16\ *b* + 15
64                  parity bytes 0 to 15
65                  parity bytes 16 to 31
66                  parity bytes 32 to 47, with ``cw_last`` high
==================  ==============================================

Codeword *k* of a page holds lines 16\ *k* to 16\ *k* + 15, so data byte
*j* of the codeword is byte *j* mod 64 of line 16\ *k* + *j* div 64.

The code is a binary BCH code over GF(2\ :sup:`14`) with primitive
polynomial *x*\ :sup:`14` + *x*\ :sup:`10` + *x*\ :sup:`6` + *x* + 1,
*t* = 24, and generator *g*\ (*x*) the product of the distinct minimal
polynomials of α\ :sup:`1` to α\ :sup:`47`, of degree 336. Message bit *i*
(0 to 8191) is bit *i* mod 8 of data byte *i* div 8, and bit 0 is the
coefficient of the highest degree. The parity is *p*\ (*x*) =
*m*\ (*x*) *x*\ :sup:`336` mod *g*\ (*x*), and parity bit *j* (0 to 335) is
the coefficient of *x*\ :sup:`335−j`. Bit *b* of parity byte *k* is parity
bit 8\ *k* + *b*, and parity bytes 42 to 47 are zero. The committed vectors
(a generator file and four known-answer codewords) come from the reference
model.

``cw_die`` is ``page[3:0]`` on every beat. The codewords of a page leave
in order 0 to 15, and pages leave in merge order, which is the order of
their requests on ``rq_``. The beats of one codeword may be separated by
cycles without ``cw_valid``, but never by beats of another codeword.

Credits
-------

Each of the 16 dies has an 8-bit beat credit counter, zero after a core
reset. A return on ``cr_`` adds ``cr_beats`` to the counter of ``cr_die``.
A beat of die *d* is offered on ``cw_`` only while the counter of *d* is
at least one, and the beat spends one credit when it is accepted. A
codeword is released on the credit of its first beat alone, so it can
pause between beats while its die has no credit. The output is a single
stream in codeword order, so a codeword waiting for credits also holds
back the codewords behind it, whatever their die.

In each cycle the counter of die *d* becomes *c* − *s* + *a*, where *c* is
its value, *s* is 1 when a beat of *d* is accepted on ``cw_`` and *a* is
``cr_beats`` when a return for *d* is accepted on ``cr_``. A result above
255 saturates at 255 and sets the sticky credit overflow bit (``STATUS``
bit 0), which stays set until CLEAR_ERRORS or a core reset.

``cr_ready`` is high whenever the core is ready. A return of 0 beats is
accepted and has no effect.

Write-back contents
-------------------

Every write-back of a page carries all 256 lines of it. For each offset
*o*, a write-back *W* of page *P* carries the newest copy of line
(*P*, *o*) accepted on ``in_`` up to the cut of *W* at *o*, or, when no copy
was accepted up to that cut, the data returned on ``rb_`` for that
position. Newest means last accepted. Since the read path returns the page
as programmed, a copy that an earlier write-back of *P* carried is also
what a later one carries when nothing newer has arrived.

The cut is set by the directory schedule. The merge reads each directory
word of the page once, in offset order 0 to 255, in the merge cycles of
the schedule. A line accepted in cycle *t* has its intake read in *t* + 2
and its write in *t* + 4, and a bypass makes it visible to merge reads
from *t* + 3. Merge reads fall only in the cycles *t* + 1 + 2\ *k*, never
in *t* + 2 or *t* + 4. If the merge reads word *o* in cycle *m*, every
copy accepted at *t* ≤ *m* − 3 is taken into the write-back and every copy
accepted at *t* ≥ *m* − 1 is late.

The cycle *m* is not seen at the ports. Let *r* be the cycle in which the
read request of *W* is accepted on ``rq_`` and *U* the first cycle in which
beat 4(*o* mod 16) of codeword *o* div 16 of *W* is offered on ``cw_``.
Then *r* < *m* < *U*, so a copy accepted at *t* ≤ *r* − 2 is carried by
*W* or by an earlier write-back, a copy accepted at *t* ≥ *U* is left for a
later write-back, and a copy accepted in between may fall on either side.
The cuts of one write-back increase with the offset, and a later
write-back of *P* has later cuts at every offset.

A late line stays in its slot, and its field in the directory stays valid.
It leaves in the next write-back of the page.

A write-back ends after the last directory read of its merge, once no line
of its page is on its way to the directory, and before beat 64 of its
codeword 15 is first offered on ``cw_``. When it ends, every slot that
took part in it and still holds a valid field returns to OPEN with its age
kept. Every other slot that took part becomes FREE once the merge has also
read the page's last line from the store. A line accepted
after the last directory read takes a new slot that is not part of the
write-back.

The page is flagged for rewrite when a slot that took part still holds a
valid field at the end, which means a late line was accepted before the
last directory read. ``REWRITES`` then counts one and ``STATUS`` bit 1 is
set. With *m* the cycle of the last directory read, a late line accepted
at *m* − 5 or earlier always flags the page and one accepted at *m* + 5 or
later never does. The block does nothing more for a flagged page. Its late
lines close and leave with the page's next write-back like any other
lines, and the flag is for the firmware.

Registers
---------

The APB slave has a 12-bit byte address and 32-bit registers at word
addresses.

=========  ==================  ======  ===============  ==================================================
address    name                access  reset            contents
=========  ==================  ======  ===============  ==================================================
``0x000``  ``ID``              RO      ``0x5742_0100``  identification
``0x004``  ``CTRL``            WO      0                bit 0 FLUSH, bit 1 CLEAR_ERRORS, reads 0
``0x008``  ``IDLE_LIMIT``      RW      ``0x0000_0400``  bits 15:0, idle limit in ``clk`` cycles, 0 = never
``0x00C``  ``STATUS``          RO      0                see below
``0x010``  ``PAGES_WRITTEN``   RO      0                write-backs ended since the core reset
``0x014``  ``LINES_ACCEPTED``  RO      0                lines accepted on ``in_`` since the core reset
``0x018``  ``REWRITES``        RO      0                bits 15:0, write-backs flagged for rewrite
=========  ==================  ======  ===============  ==================================================

==========  ===========================================================
bit         ``STATUS`` field
==========  ===========================================================
0           credit overflow, sticky
1           rewrite flagged, sticky
2           core not ready (clearing sweep or configuration reload)
15:8        one bit per slot, set while the slot is not FREE
==========  ===========================================================

Unused bits read as 0 and writes to them are ignored. The counters wrap
around at their width. Counters and sticky bits belong to the core and are
cleared by a core reset only. CLEAR_ERRORS clears both sticky bits and no
counter. A FLUSH closes every OPEN slot. A slot that returns to OPEN
later, holding late lines of a write-back that was in progress at the
FLUSH, is not closed by it, so a second FLUSH after that write-back has
ended (``PAGES_WRITTEN`` has advanced) is needed to send every line
accepted before the first. Writing both bits performs both commands.

A read of ``ID``, an address error and a write to a read-only register
complete without wait states. Every other access is a handshake with the
core. A write is complete when the core has taken it, and a read when the
core has sampled the register. It completes with ``pready`` within twelve
``pclk`` cycles of its setup phase. A FLUSH takes effect in the core
between the setup phase and the completing cycle. A read of ``STATUS`` or
of a counter returns the values of one ``clk`` cycle between its setup
phase and its completion, and a line accepted in cycle *t* is counted in
``LINES_ACCEPTED`` from cycle *t* + 2.

An access ends with ``pslverr`` high in these cases:

* the address is not one of the seven above (unaligned addresses
  included),
* a write to ``ID``, ``STATUS``, ``PAGES_WRITTEN``, ``LINES_ACCEPTED`` or
  ``REWRITES``,
* ``rst_n`` is low at the setup phase of a handshake,
* a core reset cuts a handshake before the core has acted on it,
* an APB reset cuts the access.

A handshake that the core acted on before a core reset completes without
error, and so does a handshake whose setup phase comes after ``rst_n``
rises, which waits for the configuration reload. The APB side sees the
core reset through two flip-flops, so within three ``pclk`` cycles of an
edge of ``rst_n`` either outcome can occur. An access cut by an APB reset
may already have been carried out by the core (its ``IDLE_LIMIT`` value,
FLUSH or CLEAR_ERRORS). A write that ends with an error leaves the
``IDLE_LIMIT`` register unchanged.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
synchronised by two flip-flops in its domain, and all flip-flops reset
synchronously. Each reset must be held low for at least 40 ns, four
``pclk`` periods. This covers two ``pclk`` edges of the APB synchroniser
and lets a core reset be seen in the ``pclk`` domain, where it must drop a
handshake in flight.

Core reset
~~~~~~~~~~

Within three ``clk`` cycles of ``rst_n`` falling, ``in_ready``,
``rb_ready``, ``cr_ready``, ``rq_valid`` and ``cw_valid`` are low, and
they stay low until the core is ready again. A core reset empties every
slot, queue and pipeline and drops their data, including pages and
codewords in progress, and clears every credit counter, counter and sticky
bit. The core-domain partners reset with ``rst_n``, so no transfer on
``in_``, ``rq_``, ``rb_``, ``cw_`` or ``cr_`` survives it. The APB
registers keep their values.

After the synchronised reset ends, the core writes zero into all 256
directory words (the clearing sweep, at least 256 cycles) and requests the
whole configuration from the APB side again. The core is ready when both
have finished, and its copy of the configuration then equals the APB
registers. With ``pclk`` running and the APB domain out of reset, the core
is ready at most 276 ``clk`` cycles after the first rising edge of ``clk``
with ``rst_n`` high, and never before 256 cycles. If the APB domain is in
reset, the reload waits for it, and the core is ready no later than eight
``pclk`` cycles after ``presetn`` rises or the bound above, whichever is
later.

From the cycle the core is ready, ``rb_ready`` and ``cr_ready`` are high,
``in_ready`` is high in the next intake cycle (all slots are FREE), and
``rq_valid`` and ``cw_valid`` can rise. A read of ``STATUS`` that
completes without error before then returns bit 2 set.

APB reset
~~~~~~~~~

An APB reset returns every APB register to its reset value. The core goes
on with its traffic unchanged and keeps the configuration it last received
until the next write or the reload after a core reset. After an APB reset
alone, ``IDLE_LIMIT`` therefore reads ``0x0000_0400`` while the core may
still use an older value, and the firmware writes it again. While the
synchronised APB reset is asserted, ``pready`` is low, and an access still
held when the reset ends completes with ``pslverr`` high in its first
cycle.

Both resets
~~~~~~~~~~~

When both resets overlap, each domain does what it does alone. The core
becomes ready after the sweep and after a reload that starts when the APB
domain leaves reset, and its configuration is then the register reset
values.

ECO variants
------------

Everything above describes the base. The variants ``eco1`` and ``eco2``
change the rules below and keep every other.

Late-line forwarding
~~~~~~~~~~~~~~~~~~~~

In ``eco1`` and ``eco2`` a line that takes a slot of the write-back after
the merge has read its directory word is forwarded into the merge when the
merge is working on the line's codeword, with the codeword's read-back
present, and has not yet fetched its copy of that line, that is, issued
the read of the line from the store or the read-back buffer. The write-back
carries the forwarded line, which does not flag the page for rewrite. A
late line that is not forwarded stays late as in the base, with its field
kept and the page flagged. A forwarded line's own directory write is
dropped, and every older field of its line in the ACTIVE page's slots is
cleared instead, as the merge clears the fields that it reads, so an older
copy left in a slot before the forward neither leaves with a later
write-back nor flags the page. A line that takes a new slot after the last
directory read is never forwarded and waits for the next write-back, as in
the base.

Codeword *k* of *W* opens to forwarding in a cycle *g* at least three
cycles after its last read-back beat and after the merge has fetched line
15 of codeword *k* − 2 (for *k* < 2, of the page merged before). *g* lies
no later than the latest of three cycles: 16 cycles after the last
read-back beat, the cycle in which that line 15 is first offered on
``cw_``, and two cycles after the merge's first directory read of *W*. A
copy of a line of codeword *k* accepted after the merge's read of its word
and at *t* ≤ *g* − 3 is left, so a copy accepted up to the last read-back
beat of its codeword is never forwarded.

The cut of *W* at offset *o* is then a cycle *c* with the same meaning as
before for copies accepted at *t* ≥ *g* − 2. A copy accepted at
*t* ≤ *c* − 3 is carried, and a copy accepted at *t* ≥ *c* − 2 is left for
a later write-back. *c* is the cycle in which the merge fetches line *o*,
or the cycle *m* of the last directory read if that comes first (*m* + 2
when the page has an OPEN slot with room). It still lies between *r* and
*U*, but the cuts no longer increase with the offset across codewords.
Lane 0 fetches the even codewords and lane 1 the odd ones, each in line
order. Along the lines of one lane, in which line 15 of codeword *k* is
followed by line 0 of codeword *k* + 2, the cuts never decrease, and the
cuts of the two lanes are not ordered against each other. While the output
is held, by ``cw_ready`` or for lack of credits, the lines that a lane has
already fetched wait in its landing register and line buffer and are not
forwarded, and the lines behind them in the same codeword stay open to
forwarding until the lane moves on. A forwarded line is not late, so the
rule for the rewrite flag holds unchanged for the lines that are.

A line accepted at *t* whose word the merge read at *t* + 1 is forwarded
with no effect on the intake. A forwarded line whose word was read earlier
holds the intake until the merge has read it from the store: ``in_ready``
is low in every intake cycle from *t* + 4 until then, which is before beat
4(*o* mod 16) of its codeword is first offered on ``cw_``. Since the merge
is then already working on that codeword with its read-back present, the
wait is at most the time it takes to fetch the rest of the codeword,
unless the output is held. A second late line therefore never meets a
forward in progress, and a line that is not forwarded leaves the intake as
in the base.

Credits before a codeword
~~~~~~~~~~~~~~~~~~~~~~~~~

In ``eco2`` the first beat of a codeword is offered only when the counter
of its die is at least 67, the beats of the whole codeword. Only that
codeword spends the die's credits until it ends, so it never pauses for
credits once started. A die whose counter stays below 67 holds its next
codeword, and every codeword behind it, until returns bring the counter to
67. Counting, saturation and the overflow bit are those of the base.

Meeting requests
----------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two lines of one offset accepted back to back (four cycles apart)
     - each takes its own store entry, and the later one is the newest
       copy
   * - lines of one page in two slots
     - the field of the slot opened later wins, which is the copy
       accepted later
   * - a line of the ACTIVE page around the merge's read of its word
     - carried when accepted at *m* − 3 or earlier, late when accepted at
       *m* − 1 or later (section Write-back contents)
   * - a line of the ACTIVE page after its last directory read
     - takes a new slot that waits for the page's next write-back, and
       does not flag the page
   * - a codeword slot of the read-back buffer freed and reused
     - the slot takes a new codeword only after the merge has read its
       last line, so every merged line comes from the codeword it
       belongs to
   * - credits reach zero in the middle of a codeword
     - ``cw_valid`` stays low after the accepted beat until a return
       brings the die's counter to one or more, then the codeword goes on
   * - a return and a beat of one die in the same cycle
     - both apply, *c* − *s* + *a*
   * - a return that takes a counter past 255
     - the counter holds 255 and ``STATUS`` bit 0 is set
   * - a page rewritten while its earlier write-back is in flight
     - the new lines go to a new slot, the page is queued again only
       after the earlier write-back ends, and it is requested only after
       codeword 15 of the earlier one has been accepted on ``cw_``
   * - FLUSH while a page is ACTIVE
     - the merge goes on and covers the page's slots that the FLUSH
       closed, and its late lines return to OPEN at its end
   * - FLUSH and idle close of one page
     - either closes it, with the same result
   * - two pages waiting for one die's credits
     - they leave in merge order
   * - a write to ``IDLE_LIMIT`` while a page is idle
     - the new limit applies to the count already running
