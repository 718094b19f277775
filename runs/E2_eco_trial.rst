Trial E2: timing repair on the routed database
==============================================

A trial ECO script (not kept in the flow) read run 10's routed database
(8_route.odb), extracted it with the kit's rules, repaired electrical,
setup and hold misses in both modes against those parasitics, legalised
only new and resized cells (every other cell locked), took the wires off
the nets of every new, resized or moved cell and routed again with
``global_route -start_incremental`` / ``-end_incremental`` and
``detailed_route``.

==============================  ==============  ==========  ==========
figure, flow's extraction       setup WNS (ps)  TNS (ps)    hold (ps)
==============================  ==============  ==========  ==========
before repair                   -61.7           -984.7      -6.4
after repair, before routing    -15.0           -17.9       +2.7
==============================  ==============  ==========  ==========

The repair resized 71 cells, added 2 buffers for slew and 310 hold
buffers; 743 nets lost their wires. Detailed routing then reported
connectivity breaks on many nets (``checkConnectivity break``) and stopped with a segmentation fault after
19 minutes. Taking the wires off every net and routing again from the
guides, or the DEF-based route of only the changed nets, is the next
trial. Before routing, the repair had left 3 setup endpoints, the worst
at -15.0 ps, by the flow's extraction.
