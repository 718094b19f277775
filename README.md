# Batik-WBP

Batik-WBP is the write-back page packer of a CXL flash memory-expansion
controller. It gathers dirty 64-byte lines evicted by the DRAM cache into
16 KB flash pages, merges each page with its unchanged data read back from
flash, encodes every 1 KB codeword with a binary BCH code over GF(2^14)
(t = 24, 336 parity bits padded to 48 bytes) in two 64-bit lanes, and sends
the codewords to 16 flash dies under per-die credits. It is one flat block
in ASAP7 with 16 SRAM macros, timed at the slow corner (SS, 0.63 V, 100 C)
with a core clock of 888 ps (1.125 GHz).

The design is **not signed off**. It has been taken to GDS once, from a
clean checkout, and the whole sign-off run has been made on it in both
modes (run 10, commit 7d4398d). The command's verdict is SIGNOFF OPEN:
24 checks pass, and setup and hold slack, slew, clock skew and slew, and
static IR drop miss, each on a row of signoff/pending (see Status).

![run 10's layout: cell density in 2 um tiles, macros grey; store macros along the north edge with the intake above their channels, read-back macros south-west, staging on the east edge](runs/layout_final.png)

## Targets and results

Figures come from the runs named in the last column (runs/ has the table,
runs/signoff.csv and a record of each run that decided something).

| target | required | measured | source |
|---|---|---|---|
| throughput, sustained workload | at most 1,072 cycles a page | 1,072 | bench, run 10 |
| core clock, placed, slow corner | 888 ps, worst slack no worse than -44 ps at placement | worst -13.7 ps, total -0.019 ns | run 10 |
| core clock, signed off | 888 ps with extracted parasitics, all corners | setup -50.8 ps at the slow corner (43 endpoints, -0.41 ns) | run 10, **miss** |
| hold | met at every corner | -11.8 ps (slow), -8.1 ps (fast) | run 10, **miss** |
| cells | about 48,000 | 57,730 after synthesis (LANES = 2) | run 10 |
| utilization | 46% at the start | 45.96% at the floorplan | run 10 |
| SLVT cells | at most 25% | 0% (LVT, RVT clock gates) | run 10 |
| scan chains | at most 500 flops each | 26 chains of 80 to 454 flops, all shifted on the final netlist | run 10 |
| keep-out, pin sides, macro rows | as the floorplan section states | floorplan check passes on the final database | run 10 |
| routing, DRC, LVS | clean | no router marker; drc and lvs pass | run 10 |
| static IR drop | at most 3% a rail | VDD 7.43%, VSS 4.76% at 179.4 mW | run 10, **miss** |
| clock-path slew | at most 60 ps | 78.8 ps on one leaf of five pins (slow corner), all other pins within 60 ps | run 10, **miss** |
| mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | run 10 |
| coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches | commit 3e6af40, passes in run 10 |

The cell count is 20% over the plan's estimate. The two BCH lanes take
about 17,400 cells each, most of them the XOR trees of the parity update,
and no logic was added or removed to reach a figure.

## RTL freeze

The RTL is frozen at commit 9aa38fd. From then on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

| figure | value |
|---|---|
| cells after synthesis | 57,730 (LANES = 2) |
| standard-cell area after synthesis | 8,258 um2 (28,691 um2 with the 16 macros) |
| standard-cell area, routed | 11,182 um2 (scan, clock tree and repair included) |
| outline at 46% utilization, 1.2 to 1 | 280.368 um wide, 233.820 um high, 65,556 um2 (core 276.048 x 229.500 um) |

## Status

Closed:

- specification, interface, integration notes and review table (doc/)
- Python reference model with its self-test, and two Murphi models of the
  page protocol and the directory pipeline (`make model`)
- the whole RTL at full size, its self-checking testbench (twelve runs),
  coverage (in CI) and mutants
- constraints by mode; synthesis, floorplan, power grid, placement, scan,
  clock tree, global and detailed routing, fill, GDS, SPEF, netlist and
  the hand-off views (abstract LEF, Liberty for the slow and fast
  corners, SDC), all from `make signoff`
- on run 10's final layout, the sign-off command's lock, design, bench,
  coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
  placement, macros, grid, routing, power, drc, lvs, corners, parasitics,
  sdc, constrained, exceptions and goals checks; antenna, frozen,
  rebuilt, levels and faults have nothing to judge, and the recorded run
  wrote its figures to runs/signoff.csv
- the project's scan shift simulation through all 26 chains, four-state
  reset simulation, and floorplan, utilization and SLVT check on the
  final database

Open (figures of run 10; signoff/pending has each row):

- setup -50.8 ps and hold -11.8 ps, at the intake and read-back ports
- 41 pins over the 320 ps slew limit after routing (worst 351 ps)
- the clock tree: one leaf of the intake's line register at 70 to 79 ps
  of slew, and eight port registers clocked up to 74 ps from the mean
  arrival (limit 44.4 ps); the tree was balanced on estimated wires and
  spreads 124 ps over the registers once extracted
- static IR drop 7.43% on VDD and 4.76% on VSS against 3%; the grid needs
  more M8 straps or wider M7 straps (record T3)
- no ECO stage on the routed database yet (a trial repaired setup to
  -15.0 ps before routing and stopped in detailed routing, record E2), and
  the two functional ECOs

The specification's locked planned size reads 96,000 cells, twice the
48,000 of the requirements, which the size check cannot flag; it is listed
in signoff/pending as a misstated limit.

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
| `make signoff` | the whole flow to GDS and the hand-off views, the sign-off command and the project's own checks on the final layout, about 100 minutes (`RECORD=1` writes runs/signoff.csv) |
| `make views` | abstract LEF, Liberty for each corner and the SDC of the routed block |

Tools: the machine's `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and,
for `make model`, Rumur. Make stages are redone when the content of their
inputs changes; `build` may be a link to a cache folder.
