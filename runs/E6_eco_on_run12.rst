Trial E6: ECO stage on run 12's database
========================================

``make eco-signoff`` was started in run 12's checkout at commit 8bd9332,
on the routed database of run 12, so that ECO 1 and then ECO 2 would be
built and signed off from the same make command as the base.

ECO 1 synthesised and patched as in trial E4, with the search in three
orders now in place (2,045, 2,019 and 1,994 gates to copy)::

    eco_netlist: 1630 endpoints changed (4 more equal in simulation and told apart by abc), 3215 restructured and proved equal
    eco_netlist: 237 base nets replaced, 560 gate inputs rewired, 1075 endpoints behind them proved, 564 endpoints rewired to copied cones
    eco_netlist: 2472 gates copied, 2484 new nets, 2660 boundary nets matched by structure, 120 by proof
    eco: 2484 cells added, 2026 swept, 0 rewired pins found swapped

The patch took 939 s. OpenROAD then stopped with signal 11 in
``sta::Search::arrivalsChanged`` while the new nets were repaired one by
one, after eleven nets had been buffered. No ECO 1 database was written,
so its fill, sign-off and checks failed for want of it, and ECO 2 was
stopped before its patch. The crash was not reproduced or traced.

The count (2,484 added) is larger on run 12's database than on run 11's
(1,922 with one search order), for the same cause: the line queues'
entry arrays take copies of their cones. Neither ECO revision exists on
run 12's database.
