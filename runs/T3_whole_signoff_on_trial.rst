Trial T3: the whole sign-off run on the trial layout
====================================================

Run T2's global route (run 5's netlist and placement, commit b24a24e)
was routed in detail for 20 rounds (5 violations after the 18th, 1 after
the 20th), filled, written out, streamed to GDS and extracted with the
scripts of commit f67f2c4, and the whole ``signoff run`` was made on it
from a scratch configuration naming those files. It took 27 minutes at
six cores. The run served to try the finishing scripts and the sign-off
inputs before the main run; its netlist predates the RTL of the main run,
so its rtl and crossings findings do not apply to it.

What it changed:

* Filler placement stopped with DPL-0050 (no filler for the RVT implant
  of the clock gates): the RVT fillers were added.
* Extraction stopped with RCX-0468: ``extract_parasitics`` now names the
  rules file with ``-ext_model_file``.
* The IR check rejected the power sources: VDD points at x = 25 um lay on
  no VDD wire, since the grid puts VSS on its first M8 and M9 straps. The
  sources were regenerated (VDD from x, y = 50 um, VSS from 25 um).
* placement, macros, grid, antenna, power, drc, lvs, corners, parasitics
  and clocks passed, and their pending rows were removed.

What it found on the trial layout, for the main run to confirm:

===============  ====================================================
check            finding
===============  ====================================================
routing          one M3 spacing marker between VSS and a store macro's
                 write-data net at (121.3, 221.9) um, the one that the
                 router held for 30 rounds in record T2
ir               with the sources corrected: VDD 7.39% (51.8 mV), VSS
                 4.74% (33.2 mV), both worst at the die-queue macro
                 (244.5, 13.6) um; power 178.3 mW
slack            setup -124.0 ps at the slow corner (the line gate's
                 enable from ``in_valid``, fixed in the RTL since), hold
                 -78.2 ps (``in_data`` to the line register)
electrical       scan_en at up to 2.75 ns of slew (repaired at placement
                 since)
===============  ====================================================

The drop map (20 um tiles) is 10 to 20 mV over most of the core, 34 to
43 mV along the west edge, which lies 25 to 50 um from the first VDD
strap at x = 50 um, and 52 mV at the die-queue macro. The sign-off
command takes 0.4 ohm a square for M7, M8 and M9, so a 1.6 um strap has
0.25 ohm a micron, and the lateral run from a bump to the cells between
the straps sets most of the drop.

A probe on the same database added 10 um wide shapes along every M8 and M9
strap (they carry no signals): the drop fell only to 6.18% on VDD and
3.96% on VSS. The lateral run on M8 and M9 is therefore not the main
part. By estimate, each 0.544 um M7 strap (0.74 ohm a micron) carries
about 2 mA over the 50 um between the M8 straps of its rail, about 10 mV;
more M8 straps of each rail between the bump rows, or wider M7 straps,
are the next changes to the grid.
