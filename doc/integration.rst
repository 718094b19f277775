Batik-WBP integration
=====================

Batik-WBP is integrated four times in the controller, once for every four
flash channels. Each instance connects to the DRAM cache's eviction port
on its north edge, to the flash read path on its west edge, to the flash
channel on its east edge, and to the APB fabric, scan and the clock and
reset sources on its south edge. The requirements below hold for every
instance and are assumed by its sign-off. The ports and their behaviour
are given in the Batik-WBP interface.

Core-clock partners
-------------------

``rst_n`` must be the reset of the controller's whole core-clock domain.
The DRAM cache's eviction port, the read path and the flash channel with
its per-die credit state are reset with the block, because a core reset
drops every line, page and codeword held in the block and clears its
credit counters. No transfer on ``in_``, ``rq_``, ``rb_``, ``cw_`` or
``cr_`` survives a core reset on either side. A partner that kept a half
delivered page or its credit count through the reset would hand the block
data or credits that no longer belong to anything it holds.

After a core reset the block's ports stay not ready for the clearing sweep
and the configuration reload, at most 276 ``clk`` cycles with ``pclk``
running and the APB domain out of reset. Credits that the channel returns
in that time are held by the channel, since ``cr_ready`` is low.

Read path
---------

The read path must:

* take requests on ``rq_`` in order and return whole pages in that order,
  the 16 codewords of a page in any order among themselves and each as 32
  consecutive beats,
* return a page as programmed by every codeword already accepted on
  ``cw_``, including codewords still on their way to the die
  (read-after-write),
* offer the first beat of a page at most 4,000 ``clk`` cycles after its
  request was accepted, for the block to keep one page every 1,072
  cycles,
* hold a beat while ``rb_ready`` is low, for any number of cycles.

The block has at most six pages requested and not yet merged, and a page
counts as merged when its write-back ends. Up to seven requested pages can
therefore be in the read path at once, the oldest with part of its
read-back still to come.

The block never requests a page while an earlier write-back of it has a
codeword not yet accepted on ``cw_``. Read-after-write therefore only
concerns codewords that the channel has accepted but the die has not yet
programmed.

APB side
--------

``pclk`` must run whenever the core leaves reset, because the core stays
not ready until the APB side has sent it the whole configuration again.
``pclk`` may stop while the core is ready, and the core then keeps its
configuration and goes on with its traffic. After an APB reset alone the
core keeps its last configuration while the registers return to their
defaults, so the firmware writes ``IDLE_LIMIT`` again after every APB
reset. Each reset must be held low for at least 40 ns.

Clocks and resets
-----------------

=============  ================================================
input          requirement
=============  ================================================
``clk``        888 ps, the controller's core clock
``pclk``       10 ns, asynchronous to ``clk``
both           10 ns in scan shift
``rst_n``      asynchronous, low for at least 40 ns
``presetn``    asynchronous, low for at least 40 ns
=============  ================================================

Both resets are synchronised inside the block, so either edge can arrive
at any time.

Port budgets and pin sides
--------------------------

The port budgets are the external delay taken by the partner's logic and
the wiring to the block's pins, for input and output alike.

=================================  ======  ===================
interface                          edge    external delay
=================================  ======  ===================
``in_``                            north   490 ps
``rq_``, ``rb_``                   west    355 ps
``cw_``, ``cr_``                   east    355 ps
APB                                south   4 ns
``scan_``                          south   40% of the period
``clk``, ``pclk``, resets          south
=================================  ======  ===================

The block assumes a ``BUFx2_ASAP7_75t_L`` driving each input and a 5 fF
load on each output, and minimum delays of 0. The DRAM cache sits across
the die, which is why the intake has the larger budget.

The ``in_`` pins stand in four groups along the north edge, each within
20 um of the centre of a store channel: ``in_data[127:0]`` over the first
channel from the west, ``in_data[383:256]`` over the second,
``in_data[255:128]`` with ``in_addr``, ``in_valid`` and ``in_ready`` over
the third, and ``in_data[511:384]`` over the fourth. The chip's wiring to
them should keep that grouping. ``clk`` stands within 4 um of the middle
of the south edge, where the block's clock trunk starts.

Clock latency at the ports
--------------------------

The port budgets are met against the block's own clock tree. The mean
clock arrival at the block's ``clk`` port registers, from the ``clk`` pin,
is 452.1 ps at the slow corner, 335.7 ps at the typical and 269.4 ps at
the fast corner, and ``pclk`` arrives at its registers after 64.4, 47.5
and 37.9 ps (sign-off run of run 21). The chip's tree should deliver
``clk`` to the block's pin early by that latency against the partners'
registers, as for any block with an internal tree. Every port register
lies within the 44.4 ps that the budgets allow around the mean: the
latest, ``u_intake.line_data[27]``, is 26.6 ps after it at the slow
corner and 27.1 ps at the fast corner.

Hand-off views
--------------

``make handoff`` collects the views of the base revision in
``build/handoff/base``, and the ECO stage those of ``eco2`` in
``build/handoff/eco2``. Each holds:

=========================  ==============================================
file                       content
=========================  ==============================================
``wbp.gds``                layout with fill
``wbp.odb``                routed database with fill (OpenROAD)
``wbp.v``                  netlist of the routed block
``wbp.lef``                abstract, with the occupied layers bloated
``wbp_slow.lib``           timing model at the slow corner (SS)
``wbp_fast.lib``           timing model at the fast corner (FF)
``wbp_slow.spef``          parasitics for the slow corner
``wbp_fast.spef``          parasitics for the fast corner
``wbp_func.sdc``           constraints of the functional mode
``wbp_scan.sdc``           constraints of scan shift
``timing_*.rpt``           setup and hold for each mode and corner
``ir_report.txt``          static IR drop of the revision's sign-off run
=========================  ==============================================

The timing reports and the SPEF come from the flow's own extraction, the
block's sign-off from the sign-off command's. Each report opens with the
worst setup and hold paths of ``clk`` and of ``pclk``. The reports read
the SPEF before the SDC, as sign-off does, so that the port budgets count
from the same register. In run 21 they read the same slack as sign-off in
the functional mode: setup +8.83 ps and hold +5.12 ps for the base, +6.17
ps (``u_output.credit[99]``) and +4.48 ps for eco2. A chip-level timing
run on the hand-off SPEF and SDC should read the SPEF before the SDC too,
since the SDC chooses the register that its port budgets count from when
it is read.

In scan shift every register and macro is clocked, in the hand-off SDC as
in sign-off. ``wbp_scan.sdc`` holds ``scan_en`` at 1 by case analysis on
the ``SE`` pins of the scan flip-flops, not on the port, because OpenSTA
passes no rising edge through a clock gate whose test enable is held at
1. The gates' ``SE`` pins stay free, and ``scan_en`` has the same 40%
input budget as the chain inputs, so its path to the gates is timed at
the shift period. A chip-level SDC for scan shift should hold the enable
the same way, on the block's flip-flop pins. ``make clock-coverage``
confirms that every register clock pin of the final layout has a clock
arrival in both modes and at both corners.

Run 21's final layout, timed with this SDC, reads the same scan slack in
the flow's reports as in sign-off:

======  ==========  ===============================================
corner  scan hold   worst hold path
======  ==========  ===============================================
fast    +5.12 ps    shift path into ``u_intake.line_data[77]/SI``
slow    +12.39 ps   ``in_addr[28]`` into ``u_intake.line_addr[28]``
======  ==========  ===============================================

Scan setup is +5.50 ns at the fast corner and +5.28 ns at the slow
corner, on the path from ``scan_en`` to the store's write gates.

An ECO revision's routed database reaches its fill through DEF, and the
rebuilt database is given the platform's layer and via resistances again
before its extraction; without them, run 19e's eco2 SPEF had no via
resistance and its reports read ECO 2's credit path 17 ps better than
sign-off.

The ECO stage routes again the nets of the patch, of the cells within
0.3 um of it, and the few base nets whose kept wire ends on one of their
own pins at a gcell line, where the router would otherwise stop with
DRT-1231 (run 26e: 1,144 nets for ECO 1 and 432 for ECO 2). Those base
nets' parasitics change after the netlist freeze; each revision's hand-off SPEF is extracted from its own
routed database.

Each timing model is written in a session with its corner alone, so the
fast model carries the fast clock-to-output delays. The models are
written without the SDC's driving cells, so the chip's own drivers count
once. The kit's extraction rules have one RC corner, so both SPEF files
come from the same extraction. The SDC files are in ps and fF, as the
kit's Liberty is.

Power grid
----------

The block's supply pins are its M9 straps, 2 um wide, one of each rail
every 10 um, with VSS straps at x = 5, 15, 25 um and so on from the
die's west edge and VDD straps between them. M8 carries straps of the same
size and pitch from the south edge. M8 and M9 over the block carry the
chip grid, and the block routes signals on M1 to M7 only. The block's
static IR drop was budgeted with these bump assumptions:

* the bumps of each rail on a 50 um grid,
* VDD and VSS bumps offset from each other by 25 um,
* each bump a 16 um pad on the M9 straps beneath it.

A chip floorplan with sparser bumps over the block, or bumps off the
block's M9 straps, needs a new analysis of the block.

The limit of 3% per rail (21 mV at 0.7 V) covers the drop from the bump
pads to every cell and macro pin inside the block. Drops in a hierarchy
add, so the package, the bumps and the chip grid outside the block must
fit within whatever remains of the chip budget above the block's 3%.

Keep-out
--------

A 20 um square keep-out lies a third of the way in from the block's east
edge at mid-height, centred at (176, 110) um from the south-west corner of
the core. It is reserved for the chip's thermal and voltage monitor and
holds no block cells, macros or M1 to M3 routing. The monitor and its
wiring on M1 to M3 belong to the chip, and M4 to M7 over the square carry
block signals. The position was set by the chip floorplan over the
block's hottest region and moves with the outline if the outline
changes at RTL freeze.

Revisions
---------

Two revisions are handed off: ``base`` and ``eco2``, which holds both
ECOs. They share the outline, pins, power grid, keep-out, macros and
clock tree, so the abstract and the chip's wiring to the block are the
same for both. They differ in behaviour only as the interface's section
on the ECO variants states: in ``eco2`` a dirty line accepted after the
merge has read its directory word is forwarded into the merge while its
lane works on the line's codeword with the codeword's read-back present
and has not yet fetched the line's queue entry, and a codeword is released
to a die only when its credits cover all 67 beats. The timing models
differ on paths through the patched logic, such as the per-die credit
flags that feed the output's clock gate in ``eco2``. The base (run 26)
was signed off against release 1.3's limits (SIGNOFF PASS). Against
release 2.0's locked goals, it and ``eco2`` (run 26e) miss cell area
(11,309 and 11,347 um2 against at most 10,900) and power (184.34 and
184.42 mW against at most 182.0, pending); the cell-area goal is not on
the pending list, so their sign-off runs against the current limits
would fail the goals check (they have not been run again). The release
notes, section Release 1.4, give their figures.
