Run 15e: ECO 1 and ECO 2 as netlist scripts on run 15's base
============================================================

Run 15e is ``make eco-signoff RECORD=1`` of commit 4497be8 on run 15's
repaired base (``build/wbp/8_3_eco.odb``): ECO 1 on the base, ECO 2 on
eco1's routed database, each through the ECO stage with its netlist script
(eco/eco1.tcl, eco/eco2.tcl), the project's cell report, fill, its own
sign-off configuration from the project's root, and the scan shift and
four-state checks. ECO 1 carries the fixes of design review rows E1-1 to
E1-4.

ECO 1
-----

The script added its 9 flip-flops and 111 gates, and the stage's net
repair added two BUFx6f wire buffers on the patch's own nets. No patch
cell needed sizing, and no endpoint of the patch missed hold. The
incremental route of the 3,515 touched nets stopped in its first
iteration with DRT-1231 on a base flop's scan enable::

    [ERROR DRT-1231] Pin u_slot_tracker.idle\[4\]\[15\]$_SDFFCE_PN0P_/SE does not have access point

(the pin of run 14's second repair attempt), and the stage ran again with
every wire removed, which routed with no violation.

=========================================  ==================  ==========
figure                                     eco1                target
=========================================  ==================  ==========
cells added (project's cell report)        122                 150
cells removed, resized, moved              0, 0, 0             1%
nets whose wiring changed                  38,869              n/a
setup through the patch's cells, slow      +36.3 ps            met
hold through the patch's cells, fast       +31.4 ps            met
design setup, slow (flow's extraction)     -76.3 ps, the       met
                                           base's endpoint
design hold (flow's extraction)            +7.8 ps             met
sign-off setup, slow                       -67.8 ps, the       met
                                           base's endpoint
sign-off hold                              +6.1 ps             met
sign-off slew                              4 pins up to        320 ps
                                           322.8 ps
=========================================  ==================  ==========

eco1's sign-off run ends::

    SIGNOFF FAIL wbp-eco1 (not signed off): 26 passed; failed: electrical; open: slack, clocks; not applicable: antenna, rebuilt, levels, faults, record

The electrical check fails on four pins of the base net ``net5364`` (the
BUFx10 ``place5364`` with 64 loads) at the slow corner, up to 322.8 ps of
slew against 320 ps, and on 20 pins at the fast corner (341.9 ps). The
net is not the patch's, and the base passes on it; the reroute of every
net lengthened it, and the stage repairs slew on the patch's nets only.
The slack and clocks checks fail on the base's misses alone. Equiv,
frozen (nine listed changes to the clock-tree leaves), bench, drc and
lvs pass, and so do the scan shift through all 26 chains, the four-state
check and the cell report's failing case.

Slack at sign-off, before (run 15's base) and after each ECO, in the
functional mode (ps):

==========================  =========  =========  =========
figure                      base       eco1       eco2
==========================  =========  =========  =========
setup, slow corner          -67.1      -67.8      -64.3
setup, fast corner          +161.0     +161.2     +159.6
hold, slow corner           +14.7      +12.0      +11.6
hold, fast corner           +5.9       +6.1       +5.5
==========================  =========  =========  =========

Cells added, by master: 24 XNOR2x1, 18 AO22x2, 13 MAJx2, 11 INVx1,
9 SDFHx1, 9 OR2x2, 9 AND2x2, 7 NOR2x1, 7 AND4x1, 3 NAND2x1, 3 AOI21x1,
3 AO21x1, 2 BUFx6f, and one each of OA22x2, INVx2, AO22x1 and AND2x4.
runs/15e_eco1_cells.txt is the cell report with every instance and its
place. The new flip-flops joined chain 9 (seven) and chain 11 (two)
beside registers of the same clock-gate leaf.

ECO 2
-----

The script found the output's credit test and its inverse
(``_053921_``, ``_085824_``) by their fan-in registers, added 103 gates and
17 flip-flops (16 per-die credit flags and ``at_start``) and removed the
two gates. No cell was moved or resized. Its incremental route of 995
touched nets stopped with DRT-1231 on the same scan-enable pin as
eco1's, and the stage routed again with every wire removed (38,686 nets
whose wiring changed), with no violation.

=========================================  ==================  ==========
figure                                     eco2                target
=========================================  ==================  ==========
cells added (project's cell report)        120                 150
cells removed, resized, moved              2, 0, 0             1%
setup through the patch's cells, slow      -14.4 ps            met
hold through the patch's cells, fast       +47.6 ps            met
design setup, slow (flow's extraction)     -72.1 ps, the       met
                                           base's endpoint
design TNS, slow (flow's extraction)       -0.348 ns           0
design hold (flow's extraction)            +7.6 ps             met
=========================================  ==================  ==========

The patch's own miss is on the credit counters' D inputs
(``u_output.credit[98]``, -14.4 ps, and ``credit[99]``, -13.9 ps): the
credit flags tap the head die's credit bits and the return sum, which
feed the counters, as trial E7 showed (-5.2 ps there). The output clock
gate's enable no longer carries the 67-beat test. runs/15e_eco2_cells.txt
is the cell report. eco2's sign-off run ends::

    SIGNOFF OPEN wbp-eco2 (not signed off): 27 passed; open: slack, clocks; not applicable: antenna, rebuilt, levels, faults, record

Setup misses at 39 endpoints: the base's ``in_data[92]`` (-64.3 ps)
and 38 bits of the credit counters (worst ``credit[98]``, -14.4 ps),
-0.331 ns in all. Electrical, equiv, frozen and bench pass. The scan shift through all 26 chains (chain 18 at 470 flops) and the four-state check pass.

Against run 13's ECO stage
--------------------------

==========================================  ======================  ==================
figure                                      run 13 (13e)            run 15e
==========================================  ======================  ==================
ECO 1 cells added                           2,008                   122
ECO 1 cells moved or resized                6                       0
ECO 1's own worst setup                     -119.1 ps (shift        +36.3 ps
                                            control)
ECO 2 cells added                           16                      120 (2 removed)
ECO 2's own worst setup                     -156.1 ps (clock gate   -14.4 ps (credit
                                            enable)                 counters)
==========================================  ======================  ==================

The base's own miss (``in_data[92]`` to ``u_intake.line_data[92]``) stays
the worst path of both revisions, so neither can sign off before the base
does.

Not run: the eco2 hand-off's timing views on this run; a
whole ``make signoff`` from a clean checkout. Why the router loses the
access point of ``u_slot_tracker.idle[4][15]/SE``, a pin that neither
patch touches, was not found.
