Trial E3: the repair stage on the routed database
==================================================

Trial E2 had stopped in detailed routing with ``checkConnectivity break``
on many nets. Trial E3 ran the flow's new stage (``make eco``, one round)
on run 10's routed database, first with the extraction in the same
session, as E2 had done::

    Error: checkConnectivity break, net _00004_
    Error: checkConnectivity break, net _00007_
    ...

2,435 nets broke, among them nets that the repair had not touched. The
sign-off command's notes say that ``extract_parasitics`` drops the
router's patches from the wires that it reads, and a router started after
it in the same session reads the wires without them. The extraction now
runs in a session of its own (``flow/extract.tcl``), and the repair
session reads its SPEF.

With that, the stage repaired, legalised the 369 new and resized cells
with every other cell locked, took the wires off the 733 nets whose pins
had changed, and routed them again: 1,156 markers after the first
round of detailed routing, 48 after the second, none after the sixth
(11.5 minutes at 8 threads). The result was extracted again in a session
of its own and timed at both corners with the flow's constraints.

==================================  ==============  ==========  ==========
run 10, flow's extraction           setup WNS (ps)  TNS (ps)    hold (ps)
==================================  ==============  ==========  ==========
routed                              -61.7           -984.7      -6.4
after repair, before routing        -15.0           -17.9       +2.9
routed again and extracted          -58.8           -442.7      +7.7
==================================  ==============  ==========  ==========

The repair halved the total, but the worst path came back. Its endpoint
is ``u_intake.line_addr[2]``, which had missed hold by 8.1 ps in run 10.
The repair put a hold cell (HB4xp67) beside the ``in_addr[2]`` pin, where
it drove the whole 12 fF route to the register: 173 ps at the slow
corner, and 90 ps of hold slack at the fast corner against the 8 ps that
were missing. The register itself is clocked 50 ps before the mean
arrival at the slow corner and 8 ps after it at the fast corner (without
derates), so setup and hold at this port fight over a window that the
tree has narrowed. The other misses are ``rb_ready`` (ten levels of
logic behind ``rb_valid``, -47.7 ps) and the intake's ``held_page``
register.

What followed: the stage runs twice, each round against the parasitics
of the wires that the round before it left, so that a hold cell that
turns out too slow once routed is resized in the second round; and the
tree is balanced again at global route on its routed wires (run 11).
