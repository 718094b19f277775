# Batik-WBP

Batik-WBP is the write-back page packer of a CXL flash memory-expansion
controller. It gathers dirty 64-byte lines evicted by the DRAM cache into
16 KB flash pages, merges each page with its unchanged data read back from
flash, encodes every 1 KB codeword with a binary BCH code over GF(2^14)
(t = 24, 336 parity bits padded to 48 bytes) in two 64-bit lanes, and sends
the codewords to 16 flash dies under per-die credits. It is one flat block
in ASAP7 with 16 SRAM macros, closed at the slow corner (SS, 0.63 V, 100 C)
with a core clock of 888 ps (1.125 GHz).

The design is **not signed off**. The RTL is complete at full size and
passes its bench, and the placed design meets the placement goal. Clock
tree, routing and the whole sign-off run are still open (see Status).

![placed layout, run 7: store macros along the north edge, read-back macros south-west, staging on the east edge, the keep-out in red](runs/layout_place.png)

## Targets and results

Figures come from the runs named in the last column (runs/ has the table
and a record of each run that decided something).

| target | required | measured | source |
|---|---|---|---|
| throughput, sustained workload | at most 1,072 cycles a page | 1,072 | bench run workload, commit 3e6af40 |
| core clock, placed, slow corner | 888 ps, worst slack no worse than -44 ps at placement | worst -2.2 ps, total -2.2 ps | run 7, commit 70387a9 |
| core clock, signed off | 888 ps with extracted parasitics, both corners | not yet run | |
| hold at the fast corner | met after the clock tree | +4.65 ps after global-route repair | run T2 |
| cells | about 48,000 | 57,750 after synthesis (LANES = 2), 40,273 with LANES = 1 | run 7 |
| utilization | 46% at the start | 45.97% at the floorplan, 47.6% placed | run 7 |
| SLVT cells | at most 25% | 0% (LVT only) | run 7 |
| scan chains | at most 500 flops each | 26 chains of 80 to 454 flops, all shifted in simulation | run 7 |
| keep-out, pin sides, macro rows | as the floorplan section states | floorplan check passes | run 7 |
| static IR drop | at most 3% a rail | not yet run | |
| clock-path slew | at most 60 ps | 58.8 ps worst, on estimated wires after the tree | run T2 |
| mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | commit 3e6af40 |
| coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches | commit 3e6af40 |

The cell count is 20% over the plan's estimate. The two BCH lanes take
about 17,400 cells each, most of them the XOR trees of the parity update,
and no logic was added or removed to reach a figure.

## Status

Closed:

- specification, interface, integration notes and review table (doc/)
- Python reference model with its self-test, and two Murphi models of the
  page protocol and the directory pipeline (`make model`)
- the whole RTL at full size, its self-checking testbench (twelve runs),
  coverage and mutants
- constraints by mode, and the flow through detailed placement with scan
  stitched, at 888 ps within 5% of the period
- the four-state reset check, the floorplan and scan check, and the scan
  shift simulation through all 26 chains of the placed netlist
- on the netlist of the placed database (run 7): the sign-off command's
  structure, crossings, equivalence, RTL comparison and gate-level
  simulation checks pass (the bench on the synthesised and placed
  netlists from random and all-ones starts)

Open:

- timing after the clock tree: on run 5's placement the tree has 38 ps
  of register skew and at most 58.8 ps of clock-path slew, and global
  routing ends without overflow, but setup misses by 155.7 ps after
  repair, mostly at the intake's line clock gate (record T2)
- detailed routing (one violation left after 43 iterations, stopped),
  fill, GDS, SPEF and the whole sign-off run in both modes
- static IR drop and clock-path slew on the routed design
- RTL freeze and the two ECOs

signoff/pending lists every open sign-off item with its figure and reason.
The specification's locked planned size reads 96,000 cells, twice the
48,000 of the requirements, which the size check cannot flag; it is listed
there as a misstated limit.

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
sign-off command on the lock, design, bench, coverage and mutants, the flow
through detailed placement, the early sign-off run on the placed database,
the floorplan and scan check (and that check on a broken input) and the
four-state reset check, and the scan shift simulation.

| command | what it does |
|---|---|
| `make ci` | the checks above, about 22 minutes |
| `make place` | synthesis, floorplan, power grid, placement and scan into build/wbp |
| `make model` | the Murphi models (needs the Debian package rumur) |
| `make model-test` | the reference model's self-test |
| `make fourstate` | four-state reset simulation in Icarus |
| `make signoff` | the whole flow to GDS, the sign-off command and the project's own checks |

Tools: the machine's `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and,
for `make model`, Rumur. Make stages are redone when the content of their
inputs changes; `build` may be a link to a cache folder.
