Run 4: scan enable timed in functional mode
===========================================

Commit 0cf3353 (directory fix and renames in the merge and staging). The
worst slack fell back to -63.8 ps with a total of -11.9 ns, although no
path of the logic had changed.

::

   u_merge.g_lane[1].landed_line[411]$_DFF_P_/SE  781.36  845.21  -63.84 (VIOLATED)
   store_rd_data[417]$_DFF_P_/SE                  781.39  845.06  -63.67 (VIOLATED)

Every failing endpoint was a scan-enable pin. The functional constraints
timed ``scan_en`` at 40% of the 888 ps period through the scan-enable
buffer tree, and this run's tree came out slower. ``scan_en`` is held low
in functional use, so the functional constraints now hold it at 0 by case
analysis and shift is timed in mode ``scan`` at its 10 ns period. Timed
again on the same placement:

================  ==========  ==========
figure            before      after
================  ==========  ==========
worst setup       -63.8 ps    -26.5 ps
total negative    -11.94 ns   -1.46 ns
================  ==========  ==========

The rest were the credit counters (-26.5 ps, 86 endpoints), the parity
output register of the lanes (-21.5 ps) and the overflow flag (-16.8 ps).
Placement now runs setup repair at the slow corner before legalisation.
