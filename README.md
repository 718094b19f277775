# Batik-WBP

Batik-WBP is the write-back page packer of a CXL flash memory-expansion
controller. It gathers dirty 64-byte lines evicted by the DRAM cache into
16 KB flash pages, merges each page with its unchanged data read back from
flash, encodes every 1 KB codeword with a binary BCH code over GF(2^14)
(t = 24, 336 parity bits padded to 48 bytes) in two 64-bit lanes, and sends
the codewords to 16 flash dies under per-die credits. It is one flat block
in ASAP7 with 16 SRAM macros, timed at the slow corner (SS, 0.63 V, 100 C)
with a core clock of 888 ps (1.125 GHz).

The design is **not signed off**. Run 11 (commit 8d335d0) took the changed
merge from a clean checkout to GDS, through the new repair stage on the
routed database, and the whole sign-off run was made on it in both modes.
With the pending list of commit 0dbd15f the verdict is SIGNOFF OPEN, and
the figures are recorded in runs/signoff.csv. 24 checks pass, static IR
drop among them. Setup misses by 0.3 ps on one endpoint, six scan-enable
pins are over the slew limit, four intake port registers are clocked too
far before the mean arrival, and the die area is 38 um2 over its limit,
each on a row of signoff/pending (see Status).

![run 11's layout: cell density in 2 um tiles, macros grey; store macros along the north edge with the intake above their channels, read-back macros south-west, staging on the east edge](runs/layout_final.png)

## Targets and results

Figures come from the runs named in the last column (runs/ has the table,
runs/signoff.csv and a record of each run that decided something).

| target | required | measured | source |
|---|---|---|---|
| throughput, sustained workload and whole pages | at most 1,072 cycles a page | 1,072 in both streams | bench, run 11 |
| core clock, placed, slow corner | 888 ps, worst slack no worse than -44 ps at placement | worst +4.3 ps, total 0 | run 11 |
| core clock, signed off | 888 ps with extracted parasitics, all corners | setup -0.3 ps at the slow corner (one endpoint) | run 11, **miss** |
| hold | met at every corner | +9.8 ps (fast corner) | run 11 |
| cells | about 48,000 | 57,997 after synthesis (LANES = 2) | run 11 |
| outline | fixed at RTL freeze, at most 65,556 um2 | 65,593.5 um2 (280.530 x 233.820 um) | run 11, **miss** (fixed from commit 2fbbe02) |
| utilization | 46% at the start | 45.99% at the floorplan | run 11 |
| SLVT cells | at most 25% | 0% (LVT, RVT clock gates) | run 11 |
| scan chains | at most 500 flops each | 26 chains of 80 to 454 flops, all shifted on the final netlist | run 11 |
| keep-out, pin sides, macro rows | as the floorplan section states | floorplan check passes on the final database | run 11 |
| routing, DRC, LVS | clean | no router marker; drc and lvs pass | run 11 |
| static IR drop | at most 3% a rail | 1.92% (13.4 mV) at 184.0 mW | run 11 |
| slew | Liberty limits (320 ps) | 6 scan-enable pins over, worst 333 ps (slow corner) | run 11, **miss** |
| clock-path slew | at most 60 ps | register and macro pins within 60 ps; two tree repeaters at 99.7 and 61.0 ps (project's script) | run 11, **miss** |
| port registers | within 44.4 ps of the mean arrival | 4 of 1,808 over, worst 93 ps early (slow corner) | run 11, **miss** |
| mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | run 11 |
| coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches | run 11 |

The cell count is 20% over the plan's estimate. The two BCH lanes take
about 17,400 cells each, most of them the XOR trees of the parity update,
and no logic was added or removed to reach a figure.

## RTL freeze

The RTL was frozen at commit 9aa38fd. From then on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.
One change has been made since: commit 3da1748, after a stream of pages
evicted whole ran at 1,088 cycles a page (review row BR-1).

| figure | value |
|---|---|
| cells after synthesis | 57,730 at freeze, 57,997 after commit 3da1748 (LANES = 2) |
| standard-cell area after synthesis | 8,258 um2 at freeze (28,691 um2 with the 16 macros) |
| standard-cell area, routed | 11,288 um2 in run 11 (scan, clock tree and repair included) |
| outline at 46% utilization, 1.2 to 1 | 280.368 um wide, 233.820 um high, 65,556 um2 (core 276.048 x 229.500 um), fixed in flow/config.tcl |

## Status

Closed:

- specification, interface, integration notes and review table (doc/)
- Python reference model with its self-test, and two Murphi models of the
  page protocol and the directory pipeline (`make model`)
- the whole RTL at full size, its self-checking testbench (twelve runs,
  a stream of whole pages included), coverage and mutants (in CI)
- constraints by mode; synthesis, floorplan, power grid, placement, scan,
  clock tree, global route with the tree balanced again on its
  parasitics, detailed route, the repair stage on the routed database
  (two rounds), fill, GDS, SPEF, netlist, the hand-off views (abstract
  LEF, Liberty for the slow and fast corners, SDC) and the timing reports
  of each mode and corner, all from `make signoff`
- on run 11's final layout, the sign-off command's lock, design, bench,
  coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
  placement, macros, grid, routing, power, ir, drc, lvs, corners,
  parasitics, sdc, constrained and exceptions checks; antenna, frozen,
  rebuilt, levels and faults have nothing to judge
- the project's scan shift simulation through all 26 chains, four-state
  reset simulation, and floorplan, utilization and SLVT check on the
  final database (each with a failing case)
- ECO 1 and ECO 2 as RTL and bench patches (eco/); the whole bench passes
  on both variants (`make eco-bench VARIANT=eco1`, `VARIANT=eco2`)

Open (figures of run 11; signoff/pending has each row):

- setup -0.3 ps at one intake port register; the repair stage left
  +0.35 ps by the flow's own extraction, so it needs a few picoseconds of
  margin
- six scan-enable pins of split clock gates at up to 333 ps of slew, all
  on one net of 51 loads that needs splitting before the last global route
- four port registers of the intake's line register clocked up to 93 ps
  before the mean arrival, because their leaf driver also drives further
  buffers and the leaf balance leaves such drivers alone
- two clock-tree repeaters over 60 ps of slew at their inputs (99.7 and
  61.0 ps, project's clock-slew script); the tree's drivers are sized on
  placement estimates only
- die area 65,593.5 um2 against 65,556: run 11 still derived the outline
  from utilization. It is fixed at the RTL-freeze size from commit
  2fbbe02, which no full run has used yet
- the functional ECOs on the routed database: the stage exists
  (flow/eco_patch.tcl, scripts/eco_netlist.py, scripts/eco_report.py,
  `make eco-flow`), but its only trial, ECO 2 alone on run 10's database,
  added 398 cells against the limit of 150 and left setup at -339 ps,
  since the patched paths get no timing repair yet; no ECO revision has
  been signed off or handed off
- a stream of whole pages keeps the page period only at short read
  latencies, since the store holds two whole pages (review row BR-2)

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
sign-off command on the lock, design, bench, coverage and mutants, the flow
through detailed placement, the early sign-off run on the placed database,
the floorplan and scan check (and that check on a broken input) and the
four-state reset check, and the scan shift simulation.

| command | what it does |
|---|---|
| `make ci` | the checks above, 15 to 25 minutes |
| `make place` | synthesis, floorplan, power grid, placement and scan into build/wbp |
| `make model` | the Murphi models (needs the Debian package rumur) |
| `make model-test` | the reference model's self-test |
| `make fourstate` | four-state reset simulation in Icarus |
| `make signoff` | the whole flow to GDS, the hand-off views and timing reports, the sign-off command and the project's own checks on the final layout, about 3 hours (`RECORD=1` writes runs/signoff.csv) |
| `make reports` | timing reports of the final layout for each mode and corner (build/wbp/reports) |
| `make eco-bench VARIANT=eco1` | the whole bench on a variant (eco1, or eco2 with both ECOs) |
| `make eco-flow VARIANT=eco2only` | the functional ECO stage on the routed base (first version, see Status) |
| `make views` | abstract LEF, Liberty for each corner and the SDC of the routed block |

Tools: the machine's `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and,
for `make model`, Rumur. Make stages are redone when the content of their
inputs changes; `build` may be a link to a cache folder.
