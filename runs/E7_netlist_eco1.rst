Trial E7: both ECOs as netlist scripts
======================================

Trial E7 ran ECO 1 as it now stands, the script eco/eco1.tcl on the
netlist that exists (Batik-WBP specification, section ECO provisions), on
the routed database of a rebuild of commit b7cbde2 (run 13's flow) before
that build's repair stage, since its repaired database was not built. It
ran ``make eco-flow VARIANT=eco1`` of commit 03ebad7 with that database
as ``ECO_BASE_DB``. The base figures are therefore those of a routed,
unrepaired database, and the ECO's figures are judged on the paths
through its own cells.

The script found its nets by query and wrote its lists in a second::

    eco1: entry_hit of lane 0 at its fetch pointer on _047976_
    eco1: entry_hit of lane 1 at its fetch pointer on _048456_, inverted
    eco1: 110 gates and 9 flops to add, 119 new nets, 70 pins and nets rewired

The nine flops took clock leaves and chain places of their nearest merge
registers (for example ``u_merge.read_just`` on ``clknet_leaf_15_clk_regs``,
chain 9). No cell of the patch was stepped up for setup, and no endpoint
of the patch missed hold in either mode. The net repair, now limited to
the patch's nets, buffered one net with two cells.

The first pass stopped in the router::

    [ERROR DRT-1231] Pin u_merge.entry_offset\[111\]$_DFFE_PP_/SI does not have access point

The pin's net had kept its wires beside the new cells. With the nets of
the cells within 2 um of the patch routed again (3,586 nets touched,
commit 03ebad7), the second pass routed with no violation, and the whole
stage took 24 minutes.

=========================================  =================  ==========
figure                                     E7                 limit
=========================================  =================  ==========
cells added (project's cell report)        121                150
cells moved or resized                     0 (0.00%)          1%
nets rerouted                              2,593
setup through the patch's cells (slow)     +29.3 ps           met
hold through the patch's cells             +26.05 ps          met
setup, whole design                        -43.6 ps           (base: -41.5)
hold, whole design                         -15.6 ps           (base: -26.8)
=========================================  =================  ==========

Against run 13's ECO stage (2,008 cells added, 1,588 removed, setup
-119.1 ps on the landing buffers' shift control), the patch adds 121
cells and removes none, and its worst path (``u_merge.codeword_next[9]``,
the lane-1 hit override) keeps +29.3 ps. The design's worst paths are
the unrepaired base's (``lane[1].u_bch_lane.out_first`` to ``state[186]``
for setup, shift paths for hold). Timing is the flow's extraction and
timer, not the sign-off command's.

ECO 2 on eco1
-------------

``make eco-flow VARIANT=eco2`` then ran eco/eco2.tcl on E7's eco1
database (commit e166df6)::

    eco2: load beat_credit, credit test _053921_, its inverse _085824_
    eco2: 103 gates and 17 flops to add, 120 new nets
    eco_report: 120 cells added, 2 removed, 0 resized, 0 moved, of 72049 placed cells; 780 nets rerouted

The 16 flags joined chain 18 beside the credit registers of their dies.
The stage stepped patch cells up in six rounds (21, 6, 4, 4, 7 and 3
cells), no endpoint of the patch missed hold, and the router finished
with no violation. On the flow's extraction, before and after ECO 2:

=========================================  =========  =========  ==========
endpoint (slow corner)                     eco1       eco2       limit
=========================================  =========  =========  ==========
enable of ``u_output.u_cw_gate.u_icg``     +28.8 ps   +22.5 ps   met
``u_output.credit[19]`` D                  +30.9 ps   -5.2 ps    met, miss
hold through the patch's cells                        +49.5 ps   met
cells added, removed, moved or resized                120, 2, 0  150, 1%
=========================================  =========  =========  ==========

The clock gate's enable keeps its depth, against -156.1 ps in run 13's
ECO stage. The credit counters' D inputs lose 36 ps, since the patch taps
the head die's inverted credit bits and the return sum, which feed them;
five counters miss by up to 5.2 ps.

Not run: the sign-off configurations of eco1 and eco2, the scan shift
and four-state checks on these databases, and both ECOs on a repaired
base. The review rows E1-1 to E1-5 are open against ECO 1's patch.
