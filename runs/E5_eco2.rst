Trial E5: ECO 2 on the eco1 database
=====================================

The stage is that of commit c24043c, except that the figures of eco2 on
eco1 come from the stage before its last three changes (the search in
three orders, the 20% slew and capacitance margin on new nets, and the
sizing loop that leaves base cells alone), which have not been through a
routed run of this revision.

ECO 2 (credits cover 67 beats) changes one constant: a codeword starts
only when its die holds 67 credits. Revision eco2 is eco1 with that
change, so the stage patches the routed eco1 database of trial E4 (before
fill) with the synthesised netlist of the eco2 tree::

    make eco-flow eco-finish eco-checks VARIANT=eco2 ECO_BASE=<run 11>/build/wbp
    cd build/eco/eco2/tree
    signoff run signoff/eco2.toml -j 8 -D start=<build>/eco/eco1/9_eco.odb

The same change was also patched alone on run 11's database (variant
eco2only). With the first version of the stage it had added 398 cells on
run 10's database.

Cell count
----------

The 398 cells came from the copy of whole cones. The credit test sits in
``load``, which feeds the pointers, the output register's clock gate and
the update of all 128 credit bits, so every one of those registers had a
new next state, and the stage copied each register's cone back to nets it
could match. The stage now replaces the base's own ``load`` logic instead
and copies only the gates that compute the new test, 25 gates and the new
``at_start`` register on run 11's database, with all 142 changed endpoints
proved by abc::

    eco_netlist: 1 base nets replaced, 10 gate inputs rewired, 141 endpoints behind them proved, 1 endpoints rewired to copied cones
    eco_netlist: 25 gates copied, 26 new nets, 11 boundary nets matched by structure, 23 by proof

On the eco1 database the search found a replacement of the same size, but
abc told 120 of the credit registers apart from the new netlist, so their
cones were copied::

    eco_netlist: 0 base nets replaced, 10 gate inputs rewired, 21 endpoints behind them proved, 121 endpoints rewired to copied cones
    eco_netlist: 491 gates copied, 492 new nets, 297 boundary nets matched by structure, 340 by proof

The random patterns did not separate the replacement from the new logic.
A trial search with the refuted replacements barred found another that
abc refuted as well, and was not kept. The patterns need the counterexamples of the
proof before the search can settle here.

==================================  ==============  ===========  ==========
ECO 2                               eco2only on     eco2 on      limit
                                    run 11          eco1
==================================  ==============  ===========  ==========
gates copied by the patch           25              491
cells added (report)                30              495          150
cells removed                       2               519
base cells moved or resized         0               0            1%
setup WNS, routed (flow, ps)        -177.4          -489.0
hold, routed (flow, ps)             +8.0            +1.5
==================================  ==============  ===========  ==========

The eco2only figures come from the stage as it stands (three search
orders, sizing of the patch), routed clean. The eco2 figures come from
one search order.

Timing
------

The new test lies on ``load``, whose paths from ``cw_ready`` and the fifo
head already set the output's timing. The copied gates form the new test
from the credit registers and the head pointer again, so the patch adds
up to nine levels to those paths. Sizing the patch's cells for
six rounds (110, 52, 19, 16, 16 and 15 cells) took the placement estimate
from -531.7 to -517.6 ps.

==========================================  ===============  ===========  ============
ECO 2 on eco1                               setup WNS (ps)   TNS (ps)     hold (ps)
==========================================  ===============  ===========  ============
eco1 (trial E4), sign-off                   -138.3           -6,307       +1.5
patched, placement estimate                 -531.7                        -34.1
after sizing the patch, estimate            -517.6                        -7.3
routed and extracted (flow)                 -489.0           -36,153.9    +1.5
filled and extracted (finish stage)         -477.5           -31,671.4    +5.6
sign-off, slow corner                       -491.9           -36,580
sign-off, typical and fast corners          -201.4, -40.2
==========================================  ===============  ===========  ============

::

    fail setup/func/SS: -0.49194 ns (at least 0), cw_ready to u_output.st_cr_overflow$_SDFFE_PN0P_/D; 343 of 25053 endpoints miss, by 36.58 ns in all

The worst path runs from ``cw_ready`` through nine patch gates into
``u_output.st_cr_overflow``. ECO 2 alone on run 11's database, with its
25 gates sized, left -177.4 ps (TNS -22,029 ps).

Fill
----

The base's finish stage spent over 20 minutes on the first row of fill
on the eco2 database, where the eco1 database filled in a second. In the
debugger each new fill cell was compared with the earlier fill names of
its row, so the instance name table of that database no longer spread
them. The stage now takes the patched database through DEF into a fresh
one before fill, which filled it in a second. DEF carries no global
connection rules, and the first sign-off run on that database failed its
grid check with 321,090 supply pins on no net, so the grid stage's rules
are set again before the fresh database is written. All 75,277 routed
wires have the same length and segments after it. The routed and the
finished extraction read 11 ps apart on this database (none on eco1),
which was not looked into further.

Sign-off
--------

SIGNOFF FAIL with 24 checks passed, among them bench (16 of 16 on the eco2
RTL), equiv (the final netlist against the eco2 tree's synthesised
netlist, so eco1's patch holds under eco2's as well), rtl, gatesim, drc,
lvs, routing, grid, ir and frozen (9 of 9, with 1 clock-tree and 519
placement changes allowed). The project's scan shift simulation passes
through all 26 chains (11,439 flops, the new register in chain 21) and the
four-state reset check passes on the eco2 RTL.

=============  ====================================================================
check          result
=============  ====================================================================
slack          setup -491.9 ps at the slow corner (343 endpoints), -201.4 ps
               typical, -40.2 ps fast; hold +1.5 ps
electrical     eco1's 33 pins over 320 ps, and run 11's scan-enable pins
clocks         run 11's four intake port registers (93.9 ps from the mean)
goals          run 11's die area, 65,594 um2
record         runs/signoff.csv has no row for wbp-eco2
lock           not applicable: the patched tree has no lock beside it
=============  ====================================================================

What is left
------------

* Counterexamples of the proof as simulation patterns, so that ECO 2 on
  eco1 settles on the small patch it found on run 11.
* The timing of ``load``. The patch must compute the new test from the
  head die's credit where the base already forms it, or the test must be
  registered a cycle ahead, which is an RTL change.
