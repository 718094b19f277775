# Batik-WBP

Batik-WBP is the write-back page packer of a CXL flash memory-expansion
controller. It gathers dirty 64-byte lines evicted by the DRAM cache into
16 KB flash pages, merges each page with its unchanged data read back from
flash, encodes every 1 KB codeword with a binary BCH code over GF(2^14)
(t = 24, 336 parity bits padded to 48 bytes) in two 64-bit lanes, and sends
the codewords to 16 flash dies under per-die credits. It is one flat block
in ASAP7 with 16 SRAM macros, timed at the slow corner (SS, 0.63 V, 100 C)
with a core clock of 888 ps (1.125 GHz).

Release 1.0 is the commit that brings this README and the release note
doc/release.rst. **No revision is signed off.** Run 13 built the base
with `make signoff RECORD=1` from a clean checkout and took both ECOs
through the ECO stage (commit f1299a0), their own sign-off
configurations and the project's checks on that base; record
runs/13_release_run.rst says how its steps were run. Run 13's routed
base database is byte for byte run 12's, and so are its figures.

| revision | sign-off verdict (run 13) | open |
|---|---|---|
| base | SIGNOFF OPEN, 26 passed | setup -26.9 ps at 47 endpoints; 7 intake port registers up to 100.4 ps from the mean clock arrival; one tree repeater at 130.1 ps in the project's clock-slew script |
| eco1 | SIGNOFF OPEN, 26 passed | 2,008 cells added against 150 (project's cell report); setup -119.1 ps; the base's port registers |
| eco2 (both ECOs) | SIGNOFF OPEN, 26 passed | setup -156.1 ps; the base's port registers; 16 cells added, within the limit |
| base, release bars (`--release`) | SIGNOFF FAIL, 27 passed | slack and clocks, since a release allows nothing open |

Since release 1.0, the project has a clock-tree report, both ECOs are
written as netlist scripts for the netlist that exists, and ECO 1 has an
independent review. Run 14 took the base through the flow again with
SLVT open to the setup repairs (record runs/14_slvt_run.rst): -27.0 ps
at global route against -30.1 ps with run 13's flow, but its repair stage
on the routed database stopped in the router three times, so it has no
sign-off figure, and the swaps are off in the flow again.
Trial T4 (runs/T4_region_tree.rst) planned a clock tree by region and was
not taken into the flow, and trial E7 (runs/E7_netlist_eco1.rst) ran
both new ECOs on a routed base: ECO 1 added 121 cells against 150, moved
none and kept +29.3 ps of setup through its cells; ECO 2 added 120,
removed 2, kept the output clock gate's enable at +22.5 ps and missed by
5.2 ps on the credit counters. The release figures above and below
stay those of run 13 until a later run signs off.

![run 13's layout (the same as run 12's): cell density in 2 um tiles, macros grey; store macros along the north edge with the intake above their channels, read-back macros south-west, staging on the east edge](runs/layout_final.png)

## Targets and results

Figures come from the runs named in the last column (runs/ has the table,
runs/signoff.csv and a record of each run that decided something).

| target | required | measured | source |
|---|---|---|---|
| throughput, sustained workload and whole pages | at most 1,072 cycles a page | 1,072 in both streams | bench, run 13 |
| core clock, placed, slow corner | 888 ps, worst slack no worse than -44 ps at placement | worst +12.4 ps, total 0 | run 13 |
| core clock, signed off | 888 ps with extracted parasitics, all corners | setup -26.9 ps at the slow corner, 47 endpoints (run 11: -0.3 ps, one endpoint) | run 13, **miss** |
| hold | met at every corner | +5.0 ps (fast corner) | run 13 |
| cells | about 48,000 | 57,997 after synthesis (LANES = 2) | run 13 |
| outline | fixed at RTL freeze, at most 65,556 um2 | 65,556 um2 (280.368 x 233.820 um) | run 13 |
| utilization | 46% at the start | 46.01% at the floorplan | run 13 |
| SLVT cells | at most 25% | 0% (LVT, RVT clock gates) | run 13 |
| scan chains | at most 500 flops each | 26 chains of 80 to 454 flops, all shifted on the final netlist | run 13 |
| keep-out, pin sides, macro rows | as the floorplan section states | floorplan check passes on the final database | run 13 |
| routing, DRC, LVS | clean | no router marker; drc and lvs pass | run 13 |
| static IR drop | at most 3% a rail | 2.03% (14.2 mV) at 184.3 mW | run 13 |
| slew | Liberty limits (320 ps) | no pin over | run 13 |
| clock-path slew | at most 60 ps | register and macro pins within 60 ps (52.5 ps at sign-off); one tree repeater at 130.1 ps (project's script) | run 13, **miss** |
| port registers | within 44.4 ps of the mean arrival | 7 of 1,810 over, worst 100.4 ps after the mean (slow corner) | run 13, **miss** |
| mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | run 13 |
| coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches | run 13 |

The cell count is 20% over the plan's estimate. The two BCH lanes take
about 17,400 cells each, most of them the XOR trees of the parity update,
and no logic was added or removed to reach a figure.

## Revisions

Both revisions of run 13, each on its own routed database, with the
figures of its sign-off run (setup and hold at the slow and fast corners
on the sign-off command's extraction) and of the project's cell report.

| target | required | eco1 | eco2 (both ECOs) |
|---|---|---|---|
| start database | base, then eco1 | run 13's base, routed | run 13's eco1, routed |
| bench on the patched RTL | every run passes | 16 of 16 | 16 of 16 |
| equivalence to the patched RTL | proved | equiv passes | equiv passes |
| cells added | at most 150 | 2,008, **miss** | 16 |
| cells moved or resized | at most 1% | 4 resized, 2 moved (0.01%) | 0 |
| macros, grid, clock tree, placement | unchanged | frozen passes | frozen passes |
| setup, slow corner | met | -119.1 ps at 435 endpoints, **miss** | -156.1 ps at 576 endpoints, **miss** |
| hold | met | +4.5 ps | +3.5 ps |
| port registers' clock arrival | within 44.4 ps of the mean | the base's 7 registers, up to 101.5 ps, **miss** | the base's 7 registers, up to 101.4 ps, **miss** |
| static IR drop | at most 3% a rail | 2.03% (14.2 mV) at 184.4 mW | 2.03% (14.2 mV) at 184.4 mW |
| scan shift, four-state | pass | pass (26 chains) | pass (26 chains) |
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN (26 passed; open: slack, clocks) | SIGNOFF OPEN (26 passed; open: slack, clocks) |

ECO 1's count comes from the line queues' entry arrays: the base folds the
write-port decode and data of each of their 320 registers into its input
gate, the patch moves the index, enable and data at once, and no base net
can stand for them, so each register takes a copy of its cone (record 13;
record E4 has the analysis). ECO 2 adds 16 cells on eco1, against 495 in
trial E5, since abc's counterexamples now join the simulation patterns
when it refutes a replacement. Both revisions carry the base's setup and
clock-arrival misses, and each adds its own setup miss: ECO 1 on the
landing buffers' shift control (-119.1 ps), ECO 2 on the enable of the
output's clock gate (-156.1 ps on the flow's extraction).

## RTL freeze

The RTL was frozen at commit 9aa38fd. From then on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.
One change has been made since: commit 3da1748, after a stream of pages
evicted whole ran at 1,088 cycles a page (review row BR-1).

| figure | value |
|---|---|
| cells after synthesis | 57,730 at freeze, 57,997 after commit 3da1748 (LANES = 2) |
| standard-cell area after synthesis | 8,258 um2 at freeze (28,691 um2 with the 16 macros) |
| standard-cell area, routed | 11,313 um2 in run 12 (scan, clock tree and repair included) |
| outline at 46% utilization, 1.2 to 1 | 280.368 um wide, 233.820 um high, 65,556 um2 (core 276.048 x 229.500 um), fixed in flow/config.tcl |

## Status

Closed:

- specification, interface, integration notes, review table and the
  release note (doc/)
- Python reference model with its self-test, and two Murphi models of the
  page protocol and the directory pipeline (`make model`), run again on
  the merge of commit 3da1748: both pass and all nine variants fail
- the whole RTL at full size, its self-checking testbench (twelve runs,
  a stream of whole pages included), coverage and mutants (in CI)
- constraints by mode; synthesis, floorplan, power grid, placement, scan,
  clock tree, global route with the tree balanced again on its
  parasitics, detailed route, the repair stage on the routed database
  (two rounds), fill, GDS, SPEF, netlist and the hand-off of the base
  (`make handoff`: GDS, routed database, netlist, abstract LEF, Liberty
  and SPEF for the slow and fast corners, SDC of each mode, timing and IR
  reports), all from `make signoff`
- on run 13's final layout, the sign-off command's lock, design, bench,
  coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
  placement, macros, grid, routing, power, ir, drc, lvs, corners,
  parasitics, electrical, sdc, constrained, exceptions and goals checks;
  antenna, frozen, rebuilt, levels and faults have nothing to judge
- the project's scan shift simulation through all 26 chains, four-state
  reset simulation, and floorplan, utilization and SLVT check on the
  final database (each with a failing case)
- ECO 1 and ECO 2 as RTL and bench patches (eco/); the whole bench passes
  on both variants (`make eco-bench VARIANT=eco1`, `VARIANT=eco2`)
- the ECO stage on the routed base from make: ECO 1 on run 13's base and
  ECO 2 on eco1, each patched, routed, filled, proved equivalent to its
  patched RTL by the sign-off command, reported against the cell limits
  by the project's cell report (with its failing case), signed off with
  its own configuration and recorded under its own name in
  runs/signoff.csv, with the scan shift and four-state checks on its
  database, and the eco2 hand-off (`make eco-handoff`)
- ECO 2's cell count: 16 added on eco1, none moved or resized

- SLVT swaps for the setup repairs after the tree, at global route and
  on the routed database, with the views, reports, GDS and scan-shift
  models reading the SLVT cells; the specification's Clocking section says
  which cells may take SLVT and derives the tree's insertion delay from
  the floorplan. The swaps are off in the flow (commit e166df6), since run
  14's repair stage, the one run with them on, did not route; with them
  off the flow is run 13's
- the project's clock-tree report (`make clock-tree-report`, with its
  failing case): insertion delay, spread and stages of registers and
  macros, tree cells by master, port registers against the mean arrival,
  and the common point and uncommon delay of the ten worst setup paths,
  at each corner
- ECO 1 and ECO 2 as netlist scripts (eco/eco1.tcl, eco/eco2.tcl) with
  design notes in the specification's ECO provisions and patched RTL to
  match; both benches pass 16 of 16, and the equiv check passes on trial
  databases; ECO 1 added 121 cells and moved none on a routed base
  (trial E7); the ECO configurations run from the project's root, so the
  lock check compares the locked limits
- an independent review of ECO 1 (design review rows E1-1 to E1-6)

Open (signoff/pending has each row):

- run 14 (record 14): the repair stage on the routed database stopped in
  the router three times (DRT-1231, a flop's scan-enable pin without an
  access point), with 678, 24,368 and 9,902 nets rerouted; the failing
  pins' scan-enable nets were not among those to route, and the SLVT
  swaps stay off until the stage routes
- the ECO chain has not been run with its sign-off on any base since the
  netlist scripts; trial E7 ran both on a base before its repair stage,
  and ECO 2 misses setup there by 5.2 ps on the credit counters' D inputs
- ECO 1 review rows E1-1 (a held forward can close the intake for about
  3,990 cycles at a read latency of 4,000), E1-2 (one lane), E1-3
  (``forward_read`` never sets), E1-4 and E1-5 are open
- the region tree of trial T4 cut the hold cells from 7,693 to 603 but
  missed setup on the intake inputs by 102.5 ps at the tree stage; a tree
  much shorter than the builder's needs a faster route to the north
  channels

- base setup: -26.9 ps at 47 endpoints in runs 12 and 13, -0.3 ps at one
  in run 11, the best of three closure passes (runs 10 to 12). The derate
  on the tree's 320 ps of uncommon path costs about 32 ps on every path,
  and the intake ports' setup and hold windows overlap (record 12)
- seven intake port registers up to 100.4 ps after the mean clock
  arrival (run 11: four, up to 93 ps before it)
- one clock-tree repeater at 130.1 ps of input slew (project's
  clock-slew script), at the end of a 56 um wire between two BUFx16f;
  it needs a repeater halfway, not a larger driver
- ECO 1 in run 13's ECO stage: 2,008 cells added against 150 (the netlist
  script of trial E7 adds 121), and setup -119.1 ps on the
  landing buffers' shift control; ECO 2: setup on the output clock gate's
  enable (-156.1 ps on the flow's extraction). Both revisions keep the
  base's misses, so neither can sign off before the base does
- in run 13 the sign-off command's lock check had no lock beside an ECO's
  patched tree and reported N/A there; the ECO configurations now run from
  the project's root (the lock check passed there on eco2's design and
  bench), but no whole ECO sign-off has run that way yet
- a stream of whole pages keeps the page period only at short read
  latencies, since the store holds two whole pages (review row BR-2)
- the release is not signed off: the sign-off command's release run on
  run 13's layout (`signoff run signoff/wbp.toml --release`) ends SIGNOFF
  FAIL, 27 checks passed, slack and clocks failed, since a release allows
  nothing open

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
| `make signoff` | the whole flow to GDS, the hand-off views and timing reports, the sign-off command and the project's own checks on the final layout, then both ECOs with their sign-off and the eco2 hand-off; about 3 hours for the base and 2 more for the ECOs (`RECORD=1` writes runs/signoff.csv) |
| `make handoff` | the base's hand-off views and reports in build/handoff/base |
| `make handoff-excerpts HANDOFF_DIR=... EXCERPT_OUT=...` | heads of a hand-off's reports and its file sizes, for runs/ |
| `make eco-signoff` | ECO 1 on the routed base and ECO 2 on eco1's routed database (started as soon as that is written), each patched, routed, filled, reported against the cell limits, signed off with its own configuration and checked by the scan shift and four-state simulations (`RECORD=1` records each under its name; `ECO_BASE=` names another build of the base) |
| `make eco-handoff` | the eco2 hand-off in build/handoff/eco2 |
| `make clock-tree-report` | the clock-tree report of the final layout at both corners (`make clock-tree-report-fails` shows it stop on a design without a tree) |
| `make reports` | timing reports of the final layout for each mode and corner (build/wbp/reports) |
| `make eco-bench VARIANT=eco1` | the whole bench on a variant (eco1, or eco2 with both ECOs) |
| `make eco-flow VARIANT=eco2only` | ECO 2 alone on the routed base |
| `make views` | abstract LEF, Liberty for each corner and the SDC of the routed block |

Tools: the machine's `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and,
for `make model`, Rumur. Make stages are redone when the content of their
inputs changes; `build` may be a link to a cache folder.
