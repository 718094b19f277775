Trial E4: ECO 1 on run 11's routed database
============================================

The stage is that of commit c24043c, except that the figures of this
trial come from the stage before its last three changes (the search in
three orders, the 20% slew and capacitance margin on new nets, and the
sizing loop that leaves base cells alone), which have not been through a
routed run of this revision.

ECO 1 (late-line forwarding) was taken through the functional ECO stage on
run 11's routed database, before fill, and signed off with its own
configuration::

    make eco-flow eco-finish eco-checks VARIANT=eco1 ECO_BASE=<run 11>/build/wbp
    cd build/eco/eco1/tree
    signoff run signoff/eco1.toml -j 8 -D start=<run 11>/build/wbp/8_3_eco.odb

The eco1 database was filled directly. The step through DEF ahead of fill
came with trial E5.

The stage now patches from the database's own netlist, so that every repair
buffer and clock-gate clone is seen by its name, and mends the base where
its logic first departs from the synthesised netlist of the eco1 tree. A
base net whose function the new netlist lacks is replaced for all its
loads, or a net that still exists is replaced at the loads that feed
changed logic, by the new net that brings the most endpoints to their new
next state. Only the part of that net's cone with no equal base net is
copied. Every endpoint behind a replacement is then proved by abc, and an
endpoint that no replacement mends gets a copy of its whole cone.

What the patch found
--------------------

The new netlist differs from the base at 1,630 register inputs, 4 more
that only abc told apart. It has 12 new registers. A 13th,
``u_merge.late_lane``, is the intake's ``line_addr[4]`` under the name
synthesis gave it, so the base register is kept and paired by its next
state::

    eco_netlist: new register u_merge.late_lane is base register u_intake.line_addr\[4\]
    eco_netlist: 97 base nets replaced, 140 gate inputs rewired, 1233 endpoints behind them proved, 406 endpoints rewired to copied cones
    eco_netlist: 1887 gates copied, 1899 new nets, 2088 boundary nets matched by structure, 24 by proof

The replacements mend the landing buffers (1,024 registers), the directory
words and most of the merge's control. The 406 endpoints left are the
line queues' entry arrays (320 registers of ``entry_hit``, ``entry_slot``
and ``entry_index``), the fetch pointers and offsets and a few store-read
registers. In the base, the decode of the response pointer and the write
data of each entry are folded into every register's input gate. ECO 1
moves all three at once (index, enable and data), and no single
replacement brings any of those registers closer to its new state, so each
takes a copy of its cone, and the base gates that the copies leave without
loads are swept. Mended at the write port itself, the change takes eight
index selects, ten data selects and two enable gates.

Cells
-----

==============================  ==========  ===========
ECO 1 on run 11                 figure      limit
==============================  ==========  ===========
cells added                     1,922       150, **miss**
cells removed                   1,578
base cells resized              4
base cells moved                4 (0.01%)   1% of 72,178
nets rerouted (sign-off)        4,510
==============================  ==========  ===========

The four resized cells are base drivers (three inverters and a buffer) of
nets that took new loads. The buffering of the new nets resized them, and
the sizing loop that followed could step them up further (it now leaves
base cells alone). Legalisation moved them by one site. The added cells include 12 registers, 3 delay cells and the
buffers of the new nets.

Timing
------

The patch's own cells were stepped up along failing paths for six rounds
(91, then 29, 12, 10, 9 and 9 cells), and two delay cells went on a short
path through the patch. Figures at the slow corner unless named:

==========================================  ===============  ==========  ============
ECO 1 on run 11                             setup WNS (ps)   TNS (ps)    hold (ps)
==========================================  ===============  ==========  ============
run 11 at sign-off                          -0.3             -0.3        +9.8
patched, placement estimate                 -732.9                       -7.3
after sizing the patch, estimate            -148.7                       -7.3
routed and extracted (flow)                 -138.3           -6,306.9    +1.5
sign-off                                    -138.3           -6,307      +1.5 (fast)
==========================================  ===============  ==========  ============

The worst path starts at ``u_intake.line_addr[4]``, which now drives 26
loads at 340 ps of slew, through two patch gates into the select of the
lane-0 landing buffer::

    fail setup/func/SS: -0.13831 ns (at least 0), u_intake.line_addr[4]$_DFF_P_/QN to u_merge.g_lane[0].shifting_line[32]$_DFF_P_/D; 200 of 25051 endpoints miss, by 6.307 ns in all

The base paths were not reworked.

Sign-off
--------

SIGNOFF FAIL with 23 checks passed, among them bench (16 of 16 on the eco1
RTL), equiv (the final netlist against the eco1 tree's synthesised
netlist), rtl, gatesim, drc, lvs, routing, ir and scan-mode timing. The
project's scan shift simulation passes through all 26 chains (80 to 462
flops) and the four-state reset check passes on the eco1 RTL.

=============  ====================================================================
check          result
=============  ====================================================================
slack          setup -138.3 ps at the slow corner, 200 endpoints
electrical     33 pins over 320 ps at the slow corner, worst 341.6 ps on the
               ``line_addr[4]`` net, and run 11's scan-enable pins
clocks         run 11's four intake port registers (93.9 ps from the mean)
goals          run 11's die area, 65,594 um2
frozen         failed first on an except list written with ``?`` for brackets,
               which the command does not read as wildcards; with the names as
               they are it passes (9 of 9, 12 clock-tree and 1,582 placement
               changes allowed)
record         runs/signoff.csv has no row for wbp-eco1
lock           not applicable: the patched tree has no lock beside it
=============  ====================================================================

The rows of signoff/pending are keyed to wbp and do not cover wbp-eco1,
so run 11's own misses fail here rather than stay open.

What is left
------------

* The cell count. The entry arrays need a rectification that moves the
  pointer, enable and data of a write port together.
* Setup on the renamed ``line_addr[4]`` net and the landing-buffer
  select. The net needs a buffer tree of its own before the patch's gates
  are placed.
* The figures come from the stage as it searched in one order. It now
  searches in three orders and keeps the patch that copies the fewest
  gates, which was not run through routing on this base.
