Run 9: global route stopped
===========================

``make signoff`` from a clean checkout of commit b17fced (gates split,
pins not yet spread). Placement as in run 8 (-18.2 ps). After the tree's
repair: setup -53.2 ps, total -1.53 ns, hold +0.69 ps. Global route
before repair: setup -382.0 ps, hold -9.4 ps, no overflow.

The global-route stage then released ``scan_en`` from case analysis for
``repair_design`` inside ``global_route -start_incremental``. The setup
repair that followed stopped with GRT-0229 (an edge usage of 65535 on one
gcell, limit 3,400). Trial E1 ran the same stage without that step
through to the end, so the step was taken out (commit 7d4398d); scan_en's
nets are repaired at placement and after the gates are split.
