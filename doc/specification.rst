Batik-WBP specification
=======================

Batik-WBP is the write-back page packer of a CXL flash memory-expansion
controller. It takes dirty 64-byte lines evicted by the DRAM cache,
gathers them into 16 KB flash pages, merges each page with its unchanged
data read back from flash, encodes every 1 KB codeword with a binary BCH
code and sends the codewords to 16 flash dies under per-die credits. The
controller holds four instances, one for every four flash channels.

The block is one flat level in ASAP7 with about 48,000 placed cells and 16
SRAM macros. It closes at the slow corner (SS, 0.63 V, 100 C) with a core
clock period of 888 ps, which is 1.125 GHz rounded down to the picosecond.

Data flow
---------

Lines arrive on a 512-bit valid/ready intake with a 40-bit line address.
The slot tracker matches each line to one of eight open pages and writes
it into the dirty-line store, and the page directory records for every
line offset where in the store the newest copy of that line lies. When a
page closes, it is queued for its die, its unchanged data is requested
from the flash read path, and that data returns on a 256-bit stream into
the read-back buffer. The merge walks each codeword of the page in line
order, takes the dirty or the read-back copy of every line, and feeds two
encoder lanes on alternate codewords. Each lane is a 64-bit parallel BCH
encoder over GF(2\ :sup:`14`) with *t* = 24 and 336 parity bits, padded to
48 bytes. Codewords wait in output staging and leave on a 128-bit stream
with the die number.

Every stream keeps valid and data steady until ready. In steady state the
block sends one page every 1,072 cycles.

Names
-----

=====================================  ============================================
item                                   name
=====================================  ============================================
top module and level                   ``wbp``
sign-off variants                      ``base``, ``eco1``, ``eco2`` (both ECOs)
core clock and reset                   ``clk``, ``rst_n`` (active low)
APB clock and reset                    ``pclk``, ``presetn`` (active low)
modes                                  ``func``, ``scan`` (scan shift)
parameters                             ``LANES`` (2), ``SCAN_CHAINS`` (26)
port prefixes                          ``in_``, ``rq_``, ``rb_``, ``cw_``, ``cr_``, ``scan_``
=====================================  ============================================

A line address splits into page = ``in_addr[39:8]`` and offset =
``in_addr[7:0]``. The offset splits into codeword = ``offset[7:4]`` and
line within the codeword = ``offset[3:0]``, and the die is ``page[3:0]``.

Throughput
----------

A codeword is 1,024 data bytes and 48 parity bytes, 67 beats of 16 bytes,
and a page of 16 codewords is 1,072 beats. One page every 1,072 cycles
therefore needs a beat on the output in every cycle, with no bubble at a
codeword or page boundary.

A lane encodes 64 bits a cycle, so a codeword takes it 128 cycles. With
two lanes on alternate codewords each lane spends 1,024 cycles a page,
which leaves 48 cycles a page in hand. One lane would need 2,048 cycles a
page, so ``LANES`` is 2. The read path delivers a page in 512 beats of 256
bits, half the page period.

The intake takes at most one line every four cycles, which is 268 lines a
page period. The sustained workload carries up to 64 dirty lines a page,
and a page evicted whole carries 256.

The sustained workload that measures the target spreads pages over the 16
dies, with up to 64 dirty lines a page at random offsets, some of them
written twice. Codewords return in random order after a fixed read latency
of 4,000 cycles, ``cw_ready`` stays high and credits are ample. The
testbench prints ``FIGURE page_cycles N``, the mean interval between page
ends over at least eight pages after warm-up, and the target is 1,072
cycles or less.

Pages evicted whole are measured in the same run as a second stream of 14
pages, each of 256 lines in line order. The store holds two whole pages,
so a page can be requested only once the store has room for its first
line, about one page period before its merge. The stream therefore sets
``IDLE_LIMIT`` to 2, which closes each page at its first line and lets the
rest of the page join the queued write-back, and the read path returns
codewords in order after 60 cycles. ``FIGURE page_cycles`` gives the
larger of the two means, and both must meet the target. At a longer read
latency, or with codewords in random order, codeword 0 of a page can
arrive after the page is due to merge, and a stream of whole pages then
falls below one page every 1,072 cycles.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - module
     - function
     - memories
   * - ``wbp_intake``
     - registered ``in_ready``, the line register and the held-line
       sample for the slot tracker
     -
   * - ``wbp_slot_tracker``
     - page match over eight slots, slot states and ages, fill and valid
       counters, close policy, tracking of the ACTIVE page
     -
   * - ``wbp_store``
     - dirty-line store and its port arbitration, intake writes first
     - 8 x ``fakeram_256x128``
   * - ``wbp_directory``
     - directory read-modify-write pipeline on its four-cycle schedule,
       bypass, clearing sweep
     - 1 x ``fakeram_256x64``
   * - ``wbp_readback``
     - read requests, read-back skid buffer, codeword slot map
     - 4 x ``fakeram_256x128``
   * - ``wbp_merge``
     - one line fetcher per lane, line select over twelve macros,
       512-bit line buffers, 64-bit serialisers
     -
   * - ``wbp_bch_lane``
     - 64-bit parallel BCH encoder, one instance per lane
     -
   * - ``wbp_staging``
     - staging write scheduler, parity queue, staging reads
     - 2 x ``fakeram_256x128``
   * - ``wbp_output``
     - output FIFO, per-die credit counters, release rule
     -
   * - ``wbp_die_queue``
     - page descriptors, two per die, and the write-back scheduler
     - 1 x ``fakeram_32x46``
   * - ``wbp_apb``
     - APB slave, registers and the handshakes with the core
     -
   * - wrappers
     - ``wbp_sram_256x128``, ``wbp_sram_256x64``, ``wbp_sram_32x46``,
       ``wbp_clock_gate`` (``ICGx1_ASAP7_75t_R``), ``wbp_sync`` (two
       flip-flops)
     -

Every SRAM, clock gate and synchroniser sits behind its wrapper. Wide
registers (line buffers, skid data, the parity queue and FIFOs) are
clocked through ``wbp_clock_gate`` instances. A gate's clock runs ahead
of the registers behind it, by the depth of its own branch of the tree,
so an enable that starts at a port would lose that much of its budget.
The intake's line register therefore loads in every cycle in which
``in_ready`` is high, whether or not a line arrives, and its gate takes
the registered ``in_ready`` as enable; ``line_valid`` says whether the
register holds a line. ``in_ready`` is high at most one cycle in four,
so each line stays in the register for the three cycles in which the
store and the merge read it.

Memories
--------

All macros are single-port and have only a typical Liberty view, so their
timing carries a 10% derate and figures that rest on them are estimates.
Their pins lie on the west edge on M4. Read data is valid in the cycle
after a read and unknown in every other cycle, so every user registers it
in the cycle after its own read.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - store
     - organisation
     - traffic a page
   * - dirty-line store
     - two groups of four macros, group = ``slot[2]``, word =
       {``slot[1:0]``, ``index[5:0]``}, macro *q* holds bytes 16\ *q* to
       16\ *q* + 15 of the line
     - a 512-bit write for each accepted line, up to 64 line reads by the
       merge in the workload and 256 for a page evicted whole
   * - page directory
     - word = offset, eight fields of 8 bits, field *s* =
       {valid, ``index[5:0]``, 0} for slot *s*
     - 256 merge reads and up to 256 merge clears, a read and a write for
       each accepted line
   * - read-back buffer
     - 16 codeword slots of 16 lines, word = {``slot[3:0]``,
       ``line[3:0]``}, macro *q* holds bytes 16\ *q* to 16\ *q* + 15
     - 512 half-line writes to two macros each, up to 256 line reads
   * - output staging
     - eight codeword areas of 64 data words, data word *w* of a codeword
       in macro ``w[0]``
     - 64 writes and 64 reads a codeword
   * - die queue
     - word = {die, entry}, descriptor = ``page[31:0]``, slot mask
       ``[7:0]``, 6 reserved bits
     - a write when a page is queued, a read when it is scheduled

Each read-back macro therefore sees 256 writes and at most 256 reads in a
page period of 1,072 cycles.

Parity words never enter the staging macros. With parity inside them each
codeword would need 134 accesses in 67 cycles of two single ports, the
macros would run full, and no bubble on the write side could be recovered.
Parity waits instead in a queue of four 384-bit entries in codeword order,
which lets the lanes run four codewords ahead of the output and leaves six
free macro cycles a codeword. The output reads staging words alternately
from the two macros, and the lanes write into whichever macro is not being
read.

The directory macro powers up, and keeps through a core reset, whatever it
held. Every other macro is read only where a register says that its word
is valid.

Directory
---------

The directory runs a fixed schedule of four cycles:

====  ==========================================
slot  use
====  ==========================================
0     merge read or clear
1     intake read
2     merge read or clear
3     intake write
====  ==========================================

The merge has two of every four cycles, 536 accesses a page period against
the 512 that it can need. ``in_ready`` is registered and can be high only
in the cycle two before an intake read, so an accepted line never waits. A
line accepted in cycle *t* is read in *t* + 2 and written in *t* + 4. The
bypass forwards a pending write to a later read of the same word, so the
line is visible to a merge read from *t* + 3 on, well within the 6 cycles
that the merge requires.

A merge read returns, for the ACTIVE page, the newest valid field among
all slots that hold the page at that moment, ordered by the age of the
slot, and clears every field of those slots in the word. The clear passes
through the same bypass, so an intake update of the word that follows the
merge read is kept.

After every core reset a clearing sweep writes zero into all 256 words
through the directory pipeline. It takes about 260 cycles, and the ports
stay not ready until it has ended.

Page life cycle
---------------

A slot is FREE, OPEN, CLOSED, QUEUED or ACTIVE, and holds part of one
page. A page can own several slots. Its newest slot takes its lines while
the slot is OPEN and has a free store entry. Store entries are allocated
in order from the slot's fill counter, so a line never waits for the
directory before its store write, a rewritten line takes a new entry, and
the store write of a line always comes before its directory update. A full
slot (64 entries) takes no more lines. A line whose page has no OPEN slot
with room opens a FREE slot, which becomes the page's newest.

Eight pages can be open at once. In its intake cycle ``in_ready`` is high
when a slot is FREE, or when the line held on the port belongs to a page
whose newest slot is OPEN and has room. The newest slot of the ACTIVE
page counts only while the write-back before it waits for its last store
read. At any other time the merge could make its last directory read
before the line is placed, but not then, because the lanes must first take
every line of the page before. A page closes, with all its slots, in three
cases:

* it has been idle for the configured limit (``IDLE_LIMIT``),
* a flush is commanded,
* a held line needs a new slot while every slot is OPEN, and it is the
  page opened longest ago.

A closed page is QUEUED once its die has a free descriptor entry and no
other write-back of the page is queued or active. The scheduler scans the
die queue heads in turn and requests the read-back of a head page whenever
fewer than six pages are in flight, so the die served next depends on when
a place frees. The page is ACTIVE from the start of its merge to the end of
its write-back. One page is ACTIVE at a time.

A write-back covers every slot that the page owns at each of its directory
reads. Membership is looked up by the slot's page tag at every read rather
than frozen when the page is queued, so it includes a slot opened after
the page was queued and a slot that returned to OPEN after an earlier
merge. The slot mask kept in the die queue records only the slots that
were closed at queueing.

The merge reads the directory word of each line in line order, takes the
newest valid field of the page's slots and clears them all in the same
access. At its last directory read the page's slots stop taking lines, and
a later line of the page opens a new slot, which waits for the next
write-back. The write-back ends after the last directory read, once no
line of the page is on its way to the directory. A slot of the write-back
that still holds valid fields then returns to OPEN with its age kept.
Every other slot of the write-back becomes FREE when the merge has also
read the page's last line from the store, because a FREE slot is refilled
from entry 0.

The next write-back starts at the end of the previous one, while the line
fetchers may still hold the last lines of the page before. Each lane takes
up the next page only after its own last line of the page before, so the
codewords reach the encoders in order. A whole page takes 1,024 cycles of
directory walk, four cycles a line for the read and its clear, so the next
walk cannot wait for the line fetchers to drain.

Late lines
~~~~~~~~~~

A line of the ACTIVE page accepted after the merge has read its
directory word is late. It does not enter the current write-back, its
position takes what the merge read (the read-back copy or an older dirty
copy), and its field stays valid. The order is that of the directory
pipeline, so a line accepted at *t* is in the write-back when the merge
reads its word at *t* + 3 or later, and late when the merge read it at
*t* + 1 or earlier.

When a write-back ends with a late line in one of its slots, the page is
flagged for rewrite. The flag sets a sticky status bit and counts in the
``REWRITES`` register, and the late lines leave with the page's next
write-back. ECO 1 carries a late line into its write-back while the
line's lane works on the line's codeword, with the codeword's read-back
present, and has not yet fetched the line's queue entry. Any other late
line still flags the page (section ECO provisions).

Ordering
~~~~~~~~

Pages are merged in the order of their read requests, and their codewords
leave in the same order. The read path must return a page as programmed by
every codeword already accepted on ``cw_``. A page is therefore never
requested while an earlier write-back of it has a codeword not yet
accepted on ``cw_``.

The testbench checks write-back contents by the cut rule of the Batik-WBP
interface, section Write-back contents, which bounds the merge's directory
reads by events at the ports.

Read-ahead and read latency
---------------------------

Up to six pages may be requested and not yet merged, the ACTIVE page
included. The read path returns whole pages in request order, with the 16
codewords of a page in any order among themselves, each as 32 beats of 256
bits in line order with its index on ``rb_cw``. A codeword takes any free
codeword slot of the read-back buffer, and a slot is freed when the merge
has read its last line. ``rb_ready`` is low while no slot is free.

With six pages in flight, the request for a page leaves when the page five
places before it in request order starts its merge, so at the full rate it
is requested 5 x 1,072 = 5,360 cycles before it becomes ACTIVE. Its 512
beats must have arrived by then, which allows a read latency of up to
5,360 - 512 = 4,848 cycles. The covered latency, from an accepted request
to the first beat offered, is 4,000 cycles, which leaves 848 cycles for
gaps in the read path's own delivery. The sustained workload runs at that
latency.

A single outstanding request would limit the block to one page per read
latency plus 512 cycles, 4,512 cycles a page at the covered latency.

Credits and output
------------------

Each die has an 8-bit beat credit counter, zero after a core reset. A
return on ``cr_`` adds ``cr_beats`` to its die. In the base, a codeword is
released when its die holds at least one credit and every beat spends one,
so a codeword can pause between beats. A return that overflows a counter
saturates it at 255 and sets a sticky error bit. ``cr_ready`` is low while
the core is in reset or not ready, so the channel holds credits returned
in that time.

The output sends codewords in global codeword order, which alternates lane
0 and lane 1, with codewords 0 to 15 of a page in order. Beats 0 to 63
carry the data and beats 64 to 66 the parity, and ``cw_last`` marks beat
66.

Clocks, resets and modes
------------------------

The core clock ``clk`` runs at 888 ps and the APB clock ``pclk`` at 10 ns,
asynchronous to each other. Each domain resets synchronously through its
own two-flip-flop synchroniser, since the ASAP7 scan flip-flops have no
asynchronous reset. Data-path registers carry no reset.

``rst_n`` is the reset of the controller's whole core-clock domain, so the
DRAM cache port, the read path and the channel with its credit state reset
with the block. A core reset empties every slot, queue and pipeline and
drops their data, clears counters and credits, and starts the clearing
sweep. The core then requests the whole configuration from the APB side
again and holds ``in_ready``, ``rb_ready``, ``cr_ready`` and ``rq_valid``
low until both the sweep and the reload have finished. Its copy of the
configuration then equals the APB registers.

An APB reset returns the registers to their defaults. The core keeps the
configuration it last received until the next write or the reload after a
core reset. Configuration reaches the core by a handshake on each APB
write, and status is sampled by a handshake on each read. A handshake cut
by a core reset before the core has acted on it ends with PSLVERR. An
access cut by an APB reset ends with PSLVERR too, and the core may already
have carried it out.

Each reset must last at least 40 ns, four ``pclk`` periods. An APB reset
needs two ``pclk`` edges through its synchroniser, and a core reset must
reach the ``pclk`` domain through two flip-flops to drop a handshake in
flight. Four periods cover both with one period of margin for the unknown
phase between the clocks.

In ``scan`` both clocks run at 10 ns and ``scan_en`` is held at 1 by case
analysis on the scan flip-flops' ``SE`` pins. The clock gates' test
enables stay free, since OpenSTA passes no clock edge through a gate whose
test enable is a constant 1. Every chain stays within one clock domain,
and no chain ends on the first stage of a synchroniser. A chain may hold
at most 500 flip-flops, a limit that the flow checks. The base has 26
chains of 80 to 454 flip-flops (run 21). ECO 1's nine flip-flops take
chains 9 and 11 to 461 and 456. ECO 2's sixteen credit flags take chain
18 to 470, the longest chain of ``eco2``, and ``at_start`` joins chain
19.

Ports
-----

The ports, their budgets and everything seen at them and at the registers
are specified in the Batik-WBP interface.

================  ===========================================================  ======  ==============
interface         ports                                                        edge    budget
================  ===========================================================  ======  ==============
line intake       ``in_valid``, ``in_ready``, ``in_addr[39:0]``,               north   490 ps
                  ``in_data[511:0]``
read request      ``rq_valid``, ``rq_ready``, ``rq_page[31:0]``                west    355 ps
read-back         ``rb_valid``, ``rb_ready``, ``rb_cw[3:0]``,                  west    355 ps
                  ``rb_data[255:0]``
codeword output   ``cw_valid``, ``cw_ready``, ``cw_die[3:0]``, ``cw_last``,    east    355 ps
                  ``cw_data[127:0]``
credits           ``cr_valid``, ``cr_ready``, ``cr_die[3:0]``,                 east    355 ps
                  ``cr_beats[7:0]``
APB               ``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``,          south   4 ns
                  ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``, ``pslverr``
scan              ``scan_en``, ``scan_in``, ``scan_out``                       south   40%
clocks, resets    ``clk``, ``rst_n``, ``pclk``, ``presetn``                    south
================  ===========================================================  ======  ==============

``SCAN_CHAINS`` is the flip-flop count divided by 450, rounded up.

Floorplan
---------

The outline is a rectangle 1.2 wide to 1 high, fixed at RTL freeze from
the measured area. Utilization is standard-cell plus macro area over core
area, as the sign-off placement figure counts it.

==============================  ===================================
item                            area
==============================  ===================================
14 x ``fakeram_256x128``        14 x 16.72 x 84.0 = 19,662.7 um2
1 x ``fakeram_256x64``          16.72 x 42.0 = 702.2 um2
1 x ``fakeram_32x46``           6.08 x 11.2 = 68.1 um2
macros                          20,433 um2
cells (estimate)                48,000 x 0.13 = 6,240 um2
core at 46%                     26,673 / 0.46 = 57,985 um2
==============================  ===================================

A core of 264 by 220 um (58,080 um2) holds that area at 1.2 to 1. The
first estimate below uses these sizes, with x from the west edge and y
from the south edge.

The planned size is the one measured at RTL freeze: 57,730 cells and
8,258 um2 after synthesis with ``LANES`` = 2 (commit 9aa38fd). It lies 20%
above the first estimate of 48,000 cells, because the two encoder lanes
take about 17,400 cells each, most of them the XOR trees of the parity
update. The outline was sized from the measured area, at 46% starting
utilization: 280.368 by 233.820 um (65,556 um2) for the die and 276.048
by 229.500 um for the core. The cell limit of the sign-off
configuration, 96,000, is a ceiling and not a plan, since synthesis
settings alone move the count by half.

Macros are placed in mirrored pairs whose pin edges face each other across
a 13 um channel. A single pin edge has a 10 um channel. These widths leave
room for the pin escapes and for the hold buffers that the SRAM inputs
need. A pair is therefore 2 x 16.72 + 13 = 46.4 um wide, and four pairs
take 185.8 um of the 192 um of the north row. Two pairs take 92.9 um of
the 95 um of the read-back region.

A 20 um square keep-out for the chip's thermal and voltage monitor is
centred a third of the way in from the east edge at mid-height, at (176,
110). It takes no cells, no macros and no routing on M1 to M3.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - region
     - contents
   * - north row, x 4 to 196, y 130 to 214
     - the eight store macros upright in four mirrored pairs, with the
       intake's last stage in their channels and the ``in_`` pins above
   * - north-east and south-east, x 196 to 233
     - encoder lane 0 north of the keep-out, lane 1 south of it
   * - east edge, x 243 to 260
     - the two staging macros stacked, pin edges west across a 10 um
       channel, with the output logic and the ``cw_`` and ``cr_`` pins in
       the gap between them
   * - south-west, x 4 to 99, y 6 to 90
     - the four read-back macros in two mirrored pairs, with the ``rq_``
       and ``rb_`` pins on the west edge beside them
   * - centre-west, x 99 to 166
     - merge line fetchers and line buffers, between store, read-back
       buffer and directory
   * - south centre
     - the directory macro near the merge, APB and scan logic along the
       south edge, the die queue macro near the output
   * - keep-out, x 166 to 186, y 100 to 120
     - nothing

The line buffers sit beside the macros, so only 64 bits a lane travel to
the encoders. Lane 0's words pass the keep-out on its north side and lane
1's on its south side. The merge traffic from twelve macros into the
parity trees crowds the channels beside the keep-out, and routing
congestion there is the first thing to check after placement.

Signals route on M1 to M7. M8 and M9 carry the chip grid.

Clocking
--------

=====================================  =====================================
item                                   value
=====================================  =====================================
``clk`` in ``func``                    888 ps
``pclk`` in ``func``                   10 ns
both clocks in ``scan``                10 ns
setup and hold uncertainty             27 ps and 8 ps
``in_`` external delay                 490 ps, 371 ps left inside
``rq_``, ``rb_``, ``cw_``, ``cr_``     355 ps, 506 ps left inside
APB external delay                     4 ns of 10 ns
scan ports                             40% of the period
clock-path transition                  60 ps
=====================================  =====================================

The inside figures subtract the external delay and the setup uncertainty
from the period. Every port is driven by ``BUFx2_ASAP7_75t_L`` and loaded
with 5 fF, and minimum delays are 0.

The parity update of a lane closes on itself every cycle, near 420 ps at
the slow corner. SRAM clock-to-output is about 240 ps with the derate
(estimate), so the macro outputs are registered before any logic.

A ``fakeram`` clock pin is 25 fF. On a leaf built for 20 flip-flops it
would make 46 fF, about 92 ps of slew at the typical corner and 141 ps at
the slow corner, against the 60 ps limit. Each SRAM clock pin therefore
gets its own clock buffer beside the pin, hung on the register tree after
the tree is built and before timing repair. The slew at every clock-tree
pin is measured at each corner and mode by the clock-slew script in ``make
signoff``.

Repair runs at the slow and fast corners with 5% OCV, 10% on the macros,
and the uncertainty above. The reset inputs and the APB handshake cross
into their domains only through ``wbp_sync`` instances. The paths into the
first stage of a synchroniser are the only timing exceptions, each with
its reason written beside it in the constraints.

The floorplan bounds the insertion delay. The intake's line register, in
the channels between the store macros and along the north edge, lies 200
to 330 um from the clock pin at the middle of the south edge. Release 1.3
reached it with OpenROAD's builder, whose repeaters every 35 um cost 22 to
26 ps a stage at the slow corner, so the registers sat 14 to 22 stages and
462.7 ps (mean, run 21) from the pin, and the builder's branches split
close to the root. With 5% derates on that long uncommon path, about 7,700
hold delay cells were needed.

The flow still builds that tree with ``CLOCK_TREE`` = builder. OpenROAD's
builder starts from a root buffer at the pin, with BUFx4 to BUFx12f
buffers on M4 to M7 (estimated at M5's 19 ohm/um). Clock gates with more
than 96 registers are split by location, and each copy sits at the centre
of its group. A gate whose branch is early is delayed as a whole, and the
leaf drivers are then brought to the 90th percentile of their arrivals
with BUFx2 delay buffers, on placement-estimated wires and again on the
first global route. Clock wires longer than 50 um get repeaters.

Release 2.0 builds a shorter tree, the flow's default since commit
427171b (``CLOCK_TREE`` = trunk). The tree of ``clk`` is a trunk of the flow's own, with short leaves below it.
A root buffer (BUFx24) at the pin drives a spine to the centre of the
core. From there an H of three levels divides the core into quarters,
then sixteenths, then sixty-fourths (about 35 by 29 um each). At each
level a node holds one driver for each quarter of its box that contains
sinks, on a wire to that quarter's centre: BUFx24 for the 126 um wires of
the first level, BUFx16f for the 63 um of the second, and BUFx12f for the
32 um of the third. Each driver of the third level is a tap. Every tap
lies the same wire length from the pin, so the trunk needs no padding of
its own. Trunk cells stand off the macros and the keep-out by 2 um.

The plan gave the trunk's nets a non-default rule of twice the width and
twice the spacing. M2 to M7 are rect-only layers in the kit's technology
LEF, and wherever a double-width trunk wire met a via or a wire of the
default width the merged shape was not a rectangle: the detailed route of
run 24d stopped at 222 Rect Only violations. The rule now doubles the
spacing only (commit c05ad0b), so the trunk wires have the default width
and about twice the resistance that this section's table assumes; the
first global route's balance target rose from 371.0 ps (run 24d) to
405.6 ps (run 24g). The trunk's nets are the only nets of the clock type. The clock layer
range is M6 to M7, and every other net of the clock network is typed as a
signal, because the global router takes a layer range for a net type and
not for a single net. M6 and M7 at twice the width have about 6 ohm/um,
against 19 on M5 and 51 in the platform's estimate, and tree-stage
estimates use 6.3 ohm/um and 0.17 fF/um for the whole clock network,
since the wires below the taps are too short for their resistance to
count.

Below a tap, the clock gates of its box hang on the tap directly. A gate
with more than 96 registers, or whose registers span more than 60 um
(width plus height), is split by location into copies at the centres of
their groups. By count alone, a register spread thinly over the channels
stays one group across the block. Each gate and each tap drives its
registers through leaf buffers (BUFx12f), one for every group of at most
24 registers within 30 um, at the group's centre. A gate copy hangs on the
tap of the box that it sits in. The ungated registers of a box hang on a
BUFx12f at the box's centre, fed by a third-level driver of its own and
delayed at its input by two BUFx2 stages, which stand for the gate on the
gated side. The clock gate balance, the leaf balance with BUFx2 delay
buffers and the SRAM clock buffers then follow as before. An SRAM feed
starts only from a net of the ungated tree (trunk, tap or stand-in),
walked from the clock port through buffers alone, so no clock gate lies
between the port and a macro clock pin. The scan chains, stitched in
strip order before the tree exists, are then regrouped by clock leaf:
each chain keeps its flip-flops and both ends, the flip-flops of a leaf
become consecutive, and the leaves follow where the old path first
reached them. The ``pclk`` registers get the builder's tree.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - stage, slow corner
     - delay
     - basis
   * - clock port to root input
     - 9 ps
     - ``BUFx2`` port driver
   * - root and spine, 115 um
     - 47 ps
     - BUFx24 32 ps, wire 15 ps, 52 ps slew
   * - first level, 126 um
     - 55 ps
     - BUFx24 40 ps, wire 15 ps
   * - second level, 63 um
     - 45 ps
     - BUFx16f 36 ps, wire 8 to 20 ps
   * - third level (tap)
     - 25 ps
     - BUFx12f
   * - clock gate or two stand-in stages
     - 35 ps
     - ICGx2 to ICGx5, or 2 x BUFx2
   * - leaf buffer and leaf wire
     - 30 ps
     - BUFx12f, 24 registers, 30 um
   * - register clock pin, expected
     - about 245 to 300 ps
     - 6 to 8 stages from the port, before balance buffers

The trunk figures come from global routing of a trial trunk on M6 and M7
(trial T5, run record in the runs table). Balance buffers bring the
leaves to the 90th percentile of their arrivals, which puts the expected
mean near 300 ps at the slow corner, against the release target of at
most 350 ps. Registers of one box share the path down to their tap, and
those behind one gate share it down to the gate, so the uncommon part of
a hold path between neighbours is the gate and the leaf, about 65 ps,
against about 300 ps in release 1.3. The port budgets count from the
register nearest the mean, and the 5% derates on a 300 ps insertion take
about 30 ps of the 371 ps left inside for ``in_``, against 46 ps at 462
ps.

The sum of the rows is 246 to 258 ps before the balance. Trial T5
measured more. On the first global route its leaves spread from 312 to
415 ps at the slow corner, the balance target (their 90th percentile)
was 371 ps, and the balance took 1,080 delay buffers on top of about
1,500 from the tree stage. The spread comes from below the taps: the
leaf wires, the gate copies' loads and the distance from a tap to its
gates, none of which the table bounds. Closing that gap, within the 350
ps and 2,000-buffer targets, is the open work of the trunk.

Run 25 (commit 427171b, from the RTL) measured the detailed-routed tree
with the project's clock-tree report, before the repairs on the routed
database: registers 369.0 ps after the port on average at the slow
corner (340.5 to 412.4 ps), 242.4 ps at the fast corner, 8 to 13 stages,
3,434 buffers of which 2,519 are the leaf balance's BUFx2 stages, and
the worst port register 43.4 ps after the mean of the 44.4 ps allowed.
The hold census counts 4,814 hold cells on the same database. Neither
count nor the mean meets its target; the balance's padding to the
slowest leaves is where the buffers go.

After the repair stage on the routed database, the port-clock stage
moves each port register clocked more than 30 ps after the mean arrival
of the port registers onto a leaf of a copy of its own clock gate
(the copies share the enable and the test enable through buffers, which
the stage checks) whose registers lie near the mean, within 40 um of the
register. A port register whose clock pin sees more than 50 ps at the
slow corner moves too, to a leaf whose driver lies within 25 um and whose
arrival is within 15 ps of its own. The stage then takes out the hold
cells of a moved register's input path that its earlier clock no longer
needs, gives delay cells to the hold endpoints of the paths that the
register launches, removes the tree buffers left without loads, repairs
slew with a 12% margin and steps up clock drivers whose loads see more
than 45 ps. A tree cell that still sees more than 50 ps at the slow
corner, more than 25 um from its driver, is at the end of a wire that no
driver can mend, and gets a BUFx12f repeater halfway along the wire or,
where the midpoint lies on a macro, at the place off the macros that
splits the wire most evenly. The 50 ps target leaves 10 ps under the
limit on the flow's extraction. The stage routes the changed nets
incrementally, with the nets of the cells within 0.3 um of the changed
cells and the nets whose kept wire ends on one of their own pins exactly
on a gcell line, which is where the router's DRT-1231 stop comes from;
the repair stage's two rounds and the last-violation stage route the
same way.

The last-violation stage that follows steps a hold cell one size down,
or takes it out, on each register input still within 20 ps of setup,
while the input keeps 20 ps of hold at the fast corner. It then repairs slew
to the 12% margin. On the extracted wires, each clock net with a load
over 50 ps at either corner then gets one BUFx12f repeater for its loads
beyond 25 um of the driver, at the place on the wire that the port-clock
stage's repeater placement finds, or its driver one size up where the
slow loads lie near it (clock gates cannot be stepped up); up to six
rounds, each read again. The stage then repairs setup, by sizing and
SLVT twins without new buffers, and hold in both modes, each to 5 ps,
and routes the changed nets incrementally.

The sessions of the repair, port-clock, last-violation, finish and ECO
stages, the timing reports and the views read the extracted wires before
the constraints. The port budgets count from the register nearest
the mean clock arrival, which the constraints choose as they are read,
so a choice made before the wires are read takes another register than
sign-off does. With the wires read first, a session with one corner
reads the paths exactly as sign-off does, and the stages' sessions with
both corners, which share one register, read port paths within 2.4 ps of
it (run 17's layout). The 5 ps margin of the last-violation stage covers
that difference.

Cells are LVT, and the clock gates RVT. Only logic cells on a failing or
near-failing setup path may take SLVT, in the setup repairs after the
tree, after global routing and on the routed database. Flip-flops, clock
gates, clock buffers and the HB delay cells of the hold repair never take
SLVT, so the tree's delay does not depend on the swaps. A buffer that the
hold repair inserted may still be swapped by a later setup repair. The
floorplan check holds the SLVT share to 25% of the cells; run 19 has 176
SLVT cells of 72,214.

Power
-----

M1 and M2 carry the rails, M5 and M6 the block straps over cells and
macros, and M7 a vertical block layer. M8 and M9 carry the chip grid,
whose M9 straps are the block's supply pins.

Static drop is analysed with each rail fed at the chip's bump sites, taken
as a 50 um grid for each rail with VDD and VSS offset by 25 um, and each
bump a 16 um pad on the M9 straps beneath it. This assumption is an
integration requirement.

====================================  ===========================
load                                  power
====================================  ===========================
14 x ``fakeram_256x128`` at 6 mW      84 mW
``fakeram_256x64`` at 4 mW            4 mW
``fakeram_32x46`` at 1.5 mW           1.5 mW
logic (estimate)                      about 40 mW
====================================  ===========================

The sign-off power analysis adds the macro figures above to the 3.2 mW
that each macro's Liberty model gives at the workload's activity, so the
macros take 141 mW and the logic 38 mW, 179 mW in all at the typical
corner (run 10). The first estimate of about 130 mW had left the Liberty
figures out. The limit of 3% per rail at 0.7 V is 21 mV on VDD and 21 mV
on VSS.

At 179 mW the block draws 256 mA, 3.9 uA/um2 over the die, and each of
the 20 VDD bumps that stand over it feeds about 13 mA. The grid is
derived layer by layer from the current that each strap collects. The
sign-off analysis takes 0.4 ohm a square on M7 to M9, so a 2 um strap
has 0.2 ohm/um and a 0.544 um strap 0.74 ohm/um. For a strap that
collects a band of width *w* and is fed at both ends of a span *L*, the
drop at mid-span is *J* *w* *L*\ :sup:`2` *R'* / 8, and for a span fed
at one end only, four times that.

=====================  ================================  ==============  ===========
layer                  straps of one rail                span            drop
=====================  ================================  ==============  ===========
M2 and M1 rails        0.018 um, each row                5.4 um to M5    0.2 mV
M5                     0.12 um every 5.4 um              5.4 um to M6    0.3 mV
M6                     0.288 um every 5.4 um             10.8 um to M7   0.4 mV
M7                     0.544 um every 10.8 um            10 um to M8     0.4 mV
M8 and M9              2 um every 10 um                  50 um between   3 mV
                                                         bumps
M8, west edge          2 um every 10 um                  50 um, one end  10 mV
=====================  ================================  ==============  ===========

The west edge is the worst place for the logic, because the first VDD
bump column stands 50 um in from it and the cells there are fed along the
M8 straps alone. M8 and M9 carry no signals, so both take a strap of each
rail every 10 um. That is the finest pitch that keeps a VDD strap under
every VDD bump column and row, and a VSS strap under every VSS one. With
a strap of each rail every 50 um, as first built, the M7 straps carried
the current up to 25 um (10 mV) and the drop reached 7.4% on VDD (run
10). With this grid, the sign-off analysis reads 1.92% (13.4 mV) at
184.0 mW (run 11).

Each SRAM draws its current, 13 mA for a ``fakeram_256x128``, through the
M4 pins that cross it, one of each rail every 0.768 um. The die-queue macro is 6 um wide, so the block's
M5 straps, one of each rail every 5.4 um, met it once, and its 6.7 mA
(4.7 mW) took about 30 mV in that one M5 strap and the M6 straps beyond
it. The macro
therefore gets M5 and M6 straps of its own every 1.08 um, joined to M7,
and the larger macros M5 straps every 2.16 um. VSS had read two thirds of
the drop of VDD in run 10 because its bumps form a 6 by 5 array over the
die and those of VDD a 5 by 4 one, with the first VDD row and column 50 um
in from the south and west edges.

Verification
------------

The reference model (``model/wbp_model.py``) defines GF(2\ :sup:`14`), the
generator polynomial, the encoding with its bit and byte order, the
codeword beats and the merge of a page. Its self-test checks that the
generator has degree 336 and roots α\ :sup:`1` to α\ :sup:`48`, that the
syndromes S1 to S48 of encoded codewords are zero, and that single and
multiple bit errors up to 24 give nonzero syndromes. It also generates the
testbench's data files (the generator and four known-answer codewords) and
checks that the committed copies are current.

Two Murphi models check the page protocol at two slots of one page, two
dies and two codewords a page, and the directory pipeline cycle by cycle
with its schedule, bypass, clearing sweep and the end of a merge. Their
results are given in Batik-WBP protocol models.

The self-checking testbench is written from the Batik-WBP interface. It
runs these cases:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - plusargs
     - purpose
   * - ``+test=workload``
     - sustained workload at a read latency of 4,000 cycles, then a stream
       of pages evicted whole, prints ``FIGURE page_cycles N`` for the
       slower of the two
   * - ``+test=random +seed=1``
     - random traffic with stalls on every stream
   * - ``+test=random +seed=2``
     - the same with another seed and a short read latency
   * - ``+test=late``
     - lines of the ACTIVE page around the merge's directory reads and in
       each of the last eight cycles of a merge
   * - ``+test=whole_page``
     - whole-page sequential eviction, pages with two slots, rewrites of
       one offset back to back
   * - ``+test=slots``
     - eight open pages, full slot, flush, idle close, close of the oldest
       page
   * - ``+test=credits``
     - credits at zero in the middle of a codeword, overflow with its
       sticky error, credit returns around the end of each reset
   * - ``+test=readahead``
     - six pages requested ahead, read-after-write order on a rewritten
       page
   * - ``+test=core_reset``
     - core reset alone in mid-traffic, an access in the first cycle after
       the sweep, the configuration reload
   * - ``+test=apb_reset``
     - APB reset alone in mid-traffic and in each cycle of an APB transfer
   * - ``+test=both_resets``
     - both resets together at the minimum length from a random start
   * - ``+test=apb``
     - register map and PSLVERR cases

The flow adds a floorplan check script (utilization, keep-out, pin sides,
macro orientation, routing layers), a chain check script, a scan shift
simulation through every chain, a four-state simulation in which no
control output is unknown after reset, and the clock-slew script.

ECO provisions
--------------

ECO 1 carries a late line in the write-back it came late for, as long as
its lane works on the line's codeword with the codeword's read-back present
and has not yet fetched the line's queue entry. The intake therefore waits
for a late line at most while the lane fetches the rest of one codeword,
unless the output is held, by ``cw_ready`` or for lack of credits. It is
written for the netlist that exists: it keeps the next-state function of
every register array, in particular the 320 registers of ``entry_hit``,
``entry_slot`` and ``entry_index``, whose write decode synthesis folds into
every entry, and it cuts in only at register outputs and inputs and at the
one net of each lane that reads ``entry_hit`` at the fetch pointer. The
change exists for ``LANES`` = 2 only, and the eco1 RTL stops elaboration
for any other value.

A line accepted in cycle *t* has its offset in the intake's line register
from *t* + 1, is placed at *t* + 2 (``decide_valid``), is known to be bound
for a slot of the write-back at *t* + 3 (``flight[0]``), and has its store
place in ``place_slot`` and ``place_index`` from *t* + 3 to *t* + 6. ECO 1
decides at *t* + 3, from registers alone. No merge read falls in *t* + 2,
so ``next_offset`` then still counts the reads up to *t* + 1, and the line
is late exactly when its offset *o* lies below ``next_offset``. Its entry
is entry *o*\[3:0] of lane *o*\[4]. The line can be forwarded while the
lane is on its codeword (``codeword_next[4:1]`` equals {0, *o*\[7:5]}),
the codeword's read-back is present (``codeword_found``) and
``fetch_pointer[3:0]`` is at or below *o*\[3:0]. Any other late line stays
late as in the base, with its field kept and the page flagged.

A late line takes one of two paths:

* Response forward. When the merge read the word in *t* + 1, that read is
  in the directory's first stage at *t* + 2 (``op1`` is a merge read and
  ``addr1`` is *o*, kept in ``read_just``), and its response reaches the
  line queue at *t* + 4. In that cycle (``response_forward``) the
  response's hit, slot and index are replaced by 1, ``place_slot`` and
  ``place_index``, so the entry is written as if the directory had held
  the line. Nothing waits.
* Held forward. When the merge read the word earlier and the line can be
  forwarded at *t* + 2 and at *t* + 3, ``forward`` is set from *t* + 4,
  and the line waits in the intake's line register, since ``in_ready``
  stays low from the intake cycle *t* + 4 until the line has been read
  from the store. ``line_addr``, ``place_slot`` and ``place_index``
  therefore hold the line. While the lane's fetch pointer is at the line's
  entry (``forward_head``), the lane reads the entry as a hit, so its fetch
  goes to the store port. ``forward_head`` already acts at *t* + 3, on a
  guess made at *t* + 2 from ``decide_valid`` that ``flight[0]`` confirms
  at *t* + 3, so a grant in that cycle is forwarded too. The guess is kept
  in ``late_guessed``, and a line is held only if the guess found it late.
  ``codeword_found`` can rise at *t* + 3, and the lane can then fetch line
  0 of the codeword from the read-back buffer in that cycle, before
  ``forward_head`` acts. In the cycle after the grant, while ``forward``
  is set, ``fetch_step`` shows the step of ``fetch_pointer[0]`` and
  ``forward_head`` still names the entry, and the store read gets the
  line's place instead of ``store_rd_slot`` and ``store_rd_index``
  (``forward_select``). The store takes the forwarded read in that cycle.
  It refuses a merge read only in the cycle of an intake store write, the
  line's own falls at *t* + 3, and the intake takes no other line while
  ``forward`` is set.

In both paths the line's directory write at *t* + 4 is dropped, and the
word is cleared of the ACTIVE page's fields instead, as a merge clear
does. ``line_kept`` is clear while ``forward`` or ``response_forward`` is
set, registered a cycle ahead, and while it is clear a line write in the
directory's last stage reads as a merge clear (``op2[0]`` reads 0 and
``op2[1]`` reads 1). ``dir_rsp_valid`` stays low for it, so the merge
takes no response. The line's own field is not written, and an older copy
of the line written into a slot of the page after the merge read the word
is cleared with its slot's valid count, so it neither leaves with the
page's next write-back nor flags a rewrite. A single held forward is
enough, because the intake takes no line while one waits.

.. list-table:: ECO 1 cut-in points
   :header-rows: 1
   :widths: 40 60

   * - base net
     - change
   * - ``entry_hit`` of each lane read at ``fetch_pointer[3:0]``
     - ORed with ``forward_head`` of the lane, when ``flight[0]`` or
       ``forward`` confirms it
   * - outputs of ``u_directory`` registers ``dir_rsp_hit``,
       ``dir_rsp_slot``, ``dir_rsp_index``
     - line data while ``response_forward``
   * - outputs of ``u_merge`` registers ``store_rd_slot``,
       ``store_rd_index`` toward the store
     - ``place_slot``, ``place_index`` while ``forward_select``
   * - output of ``u_directory`` register ``op2[0]``
     - 0 while ``line_kept`` is clear
   * - output of ``u_directory`` register ``op2[1]``
     - 1 while ``op2[0]`` is set and ``line_kept`` is clear
   * - input of ``u_directory`` register ``dir_rsp_valid``
     - 0 while ``op2[0]`` is set and ``line_kept`` is clear
   * - input of ``in_ready``
     - 0 while ``forward`` is set or being set
   * - input of ``u_merge`` register ``fetch_pointer[0]`` of each lane
     - read only, into ``fetch_step``

Each register keeps its own hold gate and scan input on its original
output. The new registers sit in ``u_merge``, and each takes the clock leaf
and the scan chain place of the nearest merge register on the ungated
clock:

.. list-table:: ECO 1 registers
   :header-rows: 1
   :widths: 30 70

   * - register
     - meaning
   * - ``read_just``
     - at *t* + 3, the merge read the line's word in *t* + 1
   * - ``late_guessed``
     - at *t* + 3, the line was late at *t* + 2 with no read in *t* + 1
   * - ``response_forward``
     - at *t* + 4, that line's response is at the line queue
   * - ``forward``
     - from *t* + 4, a held forward waits for its store read
   * - ``forward_head[1:0]``
     - the held line's entry is at the lane's fetch pointer, one cycle
       late, which is harmless since a lane is busy for three cycles after
       each grant
   * - ``fetch_step[1:0]``
     - the lane granted a fetch in the cycle before
   * - ``line_kept``
     - the line write in the directory's last stage stands

.. list-table:: ECO 1 cells
   :header-rows: 1
   :widths: 70 30

   * - group
     - cells
   * - offset bits and lane select
     - 9
   * - line's codeword with its read-back present and entry not yet
       fetched, in each lane (3-bit compare with ``codeword_next``, 4-bit
       carry chain), and the late lane's result
     - 21
   * - fetch pointer at the line's entry, in each lane
     - 12
   * - read (8-bit carry chain) and late
     - 10
   * - read in the cycle after acceptance (8-bit compare with ``addr1``)
     - 12
   * - decision, guess and confirmation
     - 4
   * - response forward and response data
     - 13
   * - held forward, ``forward_head`` and ``line_kept`` inputs
     - 10
   * - store read select and address
     - 14
   * - hit overrides, ``in_ready``, ``op2[0]``
     - 6
   * - clear of older fields (``op2[1]``, ``dir_rsp_valid``)
     - 4
   * - flip-flops
     - 9
   * - total
     - 124

Buffers that the ECO stage adds for slew and capacitance count against the
limit of 150 as well. No base cell is sized or moved by the change itself.

Every decision goes into a new flip-flop from registers, so no new gate
hangs on a net that arrives late in its cycle: the bound decision is taken
from ``flight[0]`` a cycle after placement, and a lane's grant reaches
``fetch_step`` alone. The line register's clock comes late from its gate,
so both lanes are compared in parallel and the late lane is chosen last.
On base paths the change adds one gate after the ``entry_hit`` read mux,
one select on the store read address and on the response data, and one
gate each at ``in_ready``, at ``dir_rsp_valid`` and behind ``op2[0]`` and
``op2[1]``, each with its other inputs from flip-flops. Nothing is added on ``landing_valid``,
``landing_to_buffer`` or the shift control of the landing buffers.

With *m* the cycle of the merge read of the line's word and *f* the cycle
in which the lane fetches it (its store or read-back read is granted),
a line of the write-back accepted at *t* ends as follows:

.. list-table:: ECO 1 outcome of a line of the write-back
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - *m* ≥ *t* + 3
     - carried by the directory read, as in the base
   * - *m* = *t* + 1
     - response forward, carried, no wait
   * - *m* ≤ *t* − 1, *g* ≤ *t* + 2 and *f* ≥ *t* + 3
     - held forward, carried, ``in_ready`` low from *t* + 4 until the
       store read, in the cycle after *f*
   * - *m* ≤ *t* − 1 and *g* ≥ *t* + 3
     - late as in the base, no wait
   * - *f* ≤ *t* + 2
     - late as in the base, no wait

Here *g* is the first cycle in which ``codeword_found`` is set for the
line's codeword, at least three cycles after its last read-back beat and
after the lane's fetch of line 15 of the codeword before it in the lane.
After the merge's read of its word, a copy accepted at
*g* − 2 ≤ *t* ≤ *f* − 3 is therefore carried and any other is left. Line 0
of a codeword for which the lane waits is fetched in cycle *g* and is
never held. Two late lines of one codeword never need two held forwards.
While one is held the intake takes no line, so the second is accepted
after the first's store read at the earliest and is carried if its own
entry is still unfetched, as it is whenever it lies behind the first in
the codeword. A response forward holds nothing, and a line accepted in the
next intake cycle takes its own path. A late line during a stall of the
output, by ``cw_ready`` or for credits, finds its lane stopped with a full
landing register and line buffer. Lines already fetched into them are late,
and a later line of the codeword the lane stopped on is held until the
stall ends and the lane reaches it, with ``in_ready`` low for that time. A
core reset in mid-forward clears all nine new registers within its first
two cycles, and drops the held line with every other line in the block.

ECO 2 releases a codeword only when its die holds 67 credits. The compare
is taken off the enable of the output register's clock gate
(``u_output.u_cw_gate``) by a register for each die, ``covered[d]``, which
is high while the die's counter holds 67 or more and is written in the same
cycles as the counter. The release rule becomes
``credit_ok = (credit[head_die] != 0) & (~at_start | covered[head_die])``.
A set flag implies a nonzero counter, so the base's nonzero test of every
beat is kept and the flag is only added to it.

ECO 2 flag update
~~~~~~~~~~~~~~~~~

In each cycle the flag of die *d* follows the counter's own update:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - event in the cycle
     - next ``covered[d]``
   * - core reset
     - 0, as the counter is cleared
   * - return for *d*, no beat of *d* accepted
     - *c* + *a* ≥ 67
   * - return for *d* and a beat of *d* accepted
     - *c* + *a* ≥ 68
   * - beat of *d* accepted, no return for *d*
     - *c* ≥ 68
   * - neither
     - unchanged

Here *c* is the counter and *a* is ``cr_beats`` of the return, so each row
compares the counter's next value with 67. A return that takes the counter
past 255 saturates it at 255 and leaves the flag set, since the sum is then
at least 256. The sticky overflow bit and CLEAR_ERRORS change no counter,
so they leave the flags alone. The flag therefore equals
``credit[d] >= 67`` in every cycle, including the cycle of a codeword's
first beat, where it is read.

The return rows use the nine-bit sum that the base forms ahead of the spend
(``return_kept``), and the spend row uses the head die's counter that the
base selects for its nonzero test. Whether a beat is accepted in the cycle
(``load``) is known last, and it reaches the flag's D pin through an
inverter, the die decode and two more gates.

ECO 2 flags per die
~~~~~~~~~~~~~~~~~~~

A single flag for the die at the head of the output would have to be formed
for the entry that becomes the head in the next cycle. That entry depends on
``load`` and, with the FIFO empty, on the beat written in the same cycle,
and its die's next count is a 16-to-1 selection of eight-bit next values
behind ``load``, about 120 multiplexers before the compare. The flags for
all 16 dies cost 16 registers, a decode of the head and return dies shared
by all of them, and two gates for each die. The head die's flag is read
through a 1-bit 16-to-1 selection on the head die's bits, beside the base's
selection of the head die's counter.

ECO 2 start of a codeword
~~~~~~~~~~~~~~~~~~~~~~~~~

``at_start`` is new in the netlist. With a release credit of one, the test
at a codeword's first beat equals the nonzero test, and synthesis of the
base removed the register. It is loaded with ``head_last`` when ``load`` is
high and set by the core reset. The D pin of ``cw_last``, which takes
``head_last`` with ``load`` and is cleared by the reset, supplies
``head_last``.

ECO 2 netlist change
~~~~~~~~~~~~~~~~~~~~

The change cuts in at these nets of the base netlist:

* ``load``, the enable of ``u_output.u_cw_gate`` and its copies (port
  ``beat_credit`` of the output), and its inverse, the NAND2 that drives it;
* the OA33 that forms the nonempty FIFO and the head die's nonzero credit
  and feeds that NAND2 and the counters' update. An OA331 with the release
  term ``~at_start | covered[head_die]`` as its third input takes its place
  and its loads, so the clock gate's enable keeps its depth;
* the AO33 that forms the inverse of the same test for the counters' ready
  path. An AO331 with the inverse release term as its third input takes its
  place and its loads;
* the nine bits of ``return_kept`` and the eight inverted bits of the head
  die's counter, which no register names. They are found by their driving
  gates in the synthesised netlist, and the cone of each is checked for the
  registers it must read. Bit 8 of the sum is taken from a copy of its gate,
  since the base drives a repair buffer tree of 34 loads with it;
* the D pins of ``cw_die[3:0]`` (the head die), each through one small
  inverter of its own, since the head die also selects the base's credit
  test, and the D pin of ``cw_last``;
* the outputs of ``u_output.return_die``, ``u_output.return_valid`` and the
  core reset (``u_core_reset_sync.q``).

The replaced OA33 and AO33 are removed. No other base cell is moved or
resized by the change itself. Both base gates take the head die's
nonzero-credit term, the latest of their inputs, on B3, the slowest pin of
their B product; the OA331 and AO331 take it on B1, the fastest, and the
base's B1 input on B3 (the products are unchanged, so the function is).

The ECO stage sizes only the patch's cells: each cell on a path through the
patch within 25 ps of failing at the slow corner (placement parasitics)
steps one drive up a round, and from the largest LVT drive to its SLVT
twin, under the same bars as the base's setup repairs (Clocking section).
The 25 ps cover the difference to the sign-off extraction seen on this
change: with a 5 ps margin, ``u_output.credit[98]`` met by 8.8 ps on the
flow's extraction and missed by 14.4 ps at sign-off. In run 17e the
stage stepped cells up in six rounds and 51 of the 120 ended in SLVT,
among them the sixteen flag-update AO331 gates and both credit-test gates.

.. list-table:: Cells of the ECO 2 netlist change (masters before the ECO stage's sizing)
   :header-rows: 1
   :widths: 34 32 8 26

   * - cells
     - masters (ASAP7 LVT)
     - count
     - function
   * - ``u_output.covered[0]`` to ``[15]``
     - SDFHx1
     - 16
     - credit flag of each die
   * - ``u_output.at_start``
     - SDFHx1
     - 1
     - next beat is a codeword's first
   * - ``eco2_hold_d``, ``eco2_cover_d``
     - AOI221x1, AO331x1
     - 32
     - next state of each flag
   * - ``eco2_spend_low_*``, ``eco2_spend_high_*``,
       ``eco2_return_low_*``, ``eco2_return_high_*``
     - 4 AO31x2, 4 AO21x1, 4 AND3x1, 4 AND2x2
     - 16
     - head and return die decode
   * - ``eco2_same_die*``, ``eco2_return_*``, ``eco2_kept_*``,
       ``eco2_head_*``, ``eco2_spend_*``
     - 4 XNOR2, 2 AND4, NAND2, AND2, AND3, OR4, AO211, AO21, OA21,
       NOR3, AO31, AO221, AOI21
     - 17
     - flag values for a return and for a beat
   * - ``eco2_head_tap_*``, ``eco2_head_die*``, ``eco2_return_die_*``,
       ``eco2_return_live``, ``eco2_load``
     - 8 INVx2, 9 INVx1, NOR2x1
     - 18
     - literals
   * - ``eco2_head_cover_*``, ``eco2_release``, ``eco2_release_n``
     - 14 AOI22x1, AO221x1, AOI221x1
     - 16
     - release term and its inverse
   * - ``eco2_at_start_hold``, ``eco2_at_start_next``
     - NOR2x1, AO211x2
     - 2
     - next state of ``at_start``
   * - ``eco2_credit_ok``, ``eco2_credit_ok_n``
     - OA331x2, AO331x2
     - 2
     - credit test and its inverse, in place of the base's OA33 and AO33
   * - total added
     -
     - 120
     - two base gates removed

The new registers take the clock-tree leaf, scan enable and scan chain
place of their nearest neighbour on the same clock: a flag one of its die's
credit registers, ``at_start`` one of ``cw_last``, ``cw_valid`` and
``u_output.read_pointer``. The ports see the same behaviour as with the
compare on the enable path, so the Batik-WBP interface, section Credits
before a codeword, holds unchanged.

Each ECO adds at most 150 cells and moves or resizes at most 1% of the
placed cells, with macros, power grid, clock tree and existing placement
unchanged. New flip-flops join existing clock-gate leaves and scan chains.
