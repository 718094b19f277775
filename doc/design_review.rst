Batik-WBP design review
=======================

The plan was reviewed against the requirements before design work, in two
rounds. Rows DR come from the first round and rows SR from the second.
Every fault was fixed in the specification, and the last column names the
bench run (``tb/wbp_tb.sv`` with the plusargs given), Murphi model or flow
check that must show the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Directory fields power up at random and survive a core reset.
       Slot 3 holds {valid, 5} at word 0x11 for page A. After a 45-cycle
       reset page B opens slot 3, its merge takes store entry 5 (a line
       of A) as B's offset 0x11, and the valid count wraps so the slot
       never frees.
     - blocker
     - A clearing sweep writes all 256 words after every core reset, with
       the ports not ready until it ends.
     - ``+test=core_reset``, four-state reset simulation
   * - DR-2
     - Credits returned during a reset are lost. The channel returns 128
       credits for die 5 in its first cycle out of reset while the block
       is still in reset, die 5 stays at 0 and the output deadlocks.
     - major
     - ``cr_ready``, low during reset and the sweep.
     - ``+test=credits``
   * - DR-3
     - A core reset alone cuts transfers with the core-clock partners.
       100 of the 512 read-back beats of page P have arrived at the
       reset, the rest are taken as the next page's data, and a die sees
       97 beats before ``cw_last``.
     - major
     - ``rst_n`` resets the whole core-clock domain, partners included
       (Batik-WBP integration, section Core-clock partners).
     - ``+test=core_reset``
   * - DR-4
     - The directory port is over-booked. A line needs a read and a
       write, so a line every two cycles takes the whole port, a
       sequential eviction burst starves the merge for 128 cycles and the
       page period settles near 1,146 cycles.
     - major
     - Fixed four-cycle schedule with at most one line every four cycles,
       read at *t* + 2 and written at *t* + 4.
     - ``+test=workload``, Murphi directory pipeline model
   * - DR-5
     - A slot is freed while an intake update for it is in flight. A line
       of the ACTIVE page accepted one cycle before the last directory
       read finds the valid count at 0, the slot goes FREE, and the
       line's field is then written into a slot that the next page takes.
     - major
     - The page's slots stop taking lines at the last directory read, the
       merge ends once no line of the page is in flight, and only a slot
       without a valid field goes FREE.
     - ``+test=late``, Murphi directory pipeline model
   * - DR-6
     - Back-to-back write-backs of one page leave a gap of at least 75
       cycles plus the read latency, and a page evicted whole is written
       four times.
     - major
     - A write-back takes every slot of its page, the newest valid field
       in open order, and clears them all.
     - ``+test=whole_page``, Murphi page protocol model
   * - DR-7
     - ECO 1 compares too late and by slot. A line accepted two cycles
       before its line enters the encoder reaches the directory four
       cycles after entry, and a late line in a new slot of the same page
       never matches the fetcher's slot.
     - major
     - Lines of the ACTIVE page are marked one cycle after acceptance, and
       ECO 1 compares offsets there.
     - ``+test=late`` on variant ``eco1``
   * - DR-8
     - The late-line rule was stated by acceptance time while the
       pipeline decides by directory order, so a line accepted one cycle
       before the merge's read was called not late and yet missed the
       write-back.
     - minor
     - Late is defined by directory order, with either outcome allowed
       inside a stated window.
     - ``+test=late``
   * - DR-9
     - SRAM clock pins break the 60 ps clock slew. A 25 fF pin on a leaf
       built for 20 flip-flops makes 46 fF, about 141 ps at the slow
       corner.
     - major
     - Each SRAM clock pin gets its own clock buffer, placed before
       repair.
     - clock-slew script in ``make signoff``
   * - DR-10
     - The macro channels do not fit the coordinates. The north row needs
       214 um in 188, the read-back pairs 107 in 93, and staging overruns
       the core edge by 2.7 um.
     - minor
     - Channels of 13 um between a mirrored pair and 10 um before a
       single pin edge, coordinates recomputed.
     - floorplan check script
   * - DR-11
     - Scan stitched in placement order can end a chain on the first stage
       of a synchroniser, which fails the crossings check.
     - minor
     - No chain ends on a synchroniser's first stage.
     - chain check script
   * - SR-1
     - A second write-back with a stale slot mask takes another page's
       data. Page A is queued with slot 2, a later line of A opens slot 5,
       and slot 5 closes and queues A again with mask {2, 5}. The first
       write-back frees slot 2, page B reopens it, and the second
       write-back merges B's lines in slot 2 as lines of A.
     - blocker
     - One write-back at a time per page, with membership looked up by
       page tag at every directory read.
     - Murphi page protocol model, ``+test=whole_page``
   * - SR-2
     - One read request at a time limits the block to one page per read
       latency plus 512 cycles, 4,512 cycles a page at a latency of 4,000
       cycles against a target of 1,072.
     - major
     - Read-ahead of up to six pages, the ACTIVE page included.
     - ``+test=workload``, ``+test=readahead``
   * - SR-3
     - Lines in a slot opened after queueing are invisible to the merge.
       Page A is queued with slot 2, a line of A at offset 0x40 opens
       slot 6 long before the merge reads word 0x40, and the merge writes
       the older copy from slot 2 to flash.
     - major
     - Every merge directory read uses and clears the fields of every
       slot that holds the page at that moment.
     - Murphi page protocol model, ``+test=whole_page``
   * - SR-4
     - Lines waiting in the intake skid buffer miss the 6-cycle
       visibility. A line accepted at *t* while the skid holds another
       line reaches its intake read four cycles later and is written at
       *t* + 8, after a merge read at *t* + 6.
     - major
     - ``in_ready`` is registered and high only in the cycle two before an
       intake read, so an accepted line never waits.
     - ``+test=late``, Murphi directory pipeline model
   * - SR-5
     - The reserve of FREE slots allows only six open pages. With two slots
       held in reserve, the first line of a seventh page closes the oldest
       page, so eight pages written in turn are each written back many
       times in part.
     - major
     - Eight open pages. ``in_ready`` is high for a FREE slot or for a
       held line that fits an OPEN slot, and the oldest page closes only
       when a held line needs a slot that is not there.
     - ``+test=slots``
   * - SR-6
     - After a core reset alone the core's configuration can differ from
       the APB registers. ``IDLE_LIMIT`` is written to 64, the core resets,
       its copy returns to 1,024 while the register still reads 64, and
       pages stay open sixteen times longer than programmed.
     - major
     - After every core reset the core reloads the whole configuration
       and keeps its ports not ready until the reload and the sweep have
       ended.
     - ``+test=core_reset``
