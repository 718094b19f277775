Run T1: first clock tree
========================

Commit f513042, on the placement of run 2. The 16 SRAM clock pins were
taken off the clock net before the tree was built, and each was given its
own buffer three microns beside the pin afterwards, fed from a buffer one
level above the nearest register leaf. Clock wires were estimated on M5.

====================================  ===========  =============  ===========
step                                  pins over    worst clock    
                                      60 ps        slew (ps)
====================================  ===========  =============  ===========
stock tree                            445          305
BUFx12 leaves, no dummy loads         76           71
slew pass and macro feed placement    2            60.6
====================================  ===========  =============  ===========

=======  ================================  ==============================  =================
corner   register latency min/mean/max     macro latency min/mean/max      register skew
=======  ================================  ==============================  =================
slow     474 / 555 / 619 ps                552 / 614 / 675 ps              145 ps
fast     282 / 332 / 374 ps                336 / 376 / 417 ps              92 ps
=======  ================================  ==============================  =================

The tree builder put the 32 clock gates on their own branches and added a
chain of about 41 delay buffers ahead of the ungated registers, so the
intake and store-write registers arrived near 478 ps and staging near
585 ps. The ungated tree did not reach the north store row, and the macro
feeds ran 106 to 198 um. Before repair, hold failed on 9,585 endpoints
(worst -182 ps on the store macros' write data, whose clock came 140 ps
after the write registers at the fast corner) and setup on 9,801. Repair
was stopped as not converging. The next tree takes each macro's feed
from a point of matching arrival and balances the gated branches against
the ungated ones. Routing was not reached.
