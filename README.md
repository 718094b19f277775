# Batik-WBP

Batik-WBP is the write-back page packer of a CXL flash memory-expansion
controller. It gathers dirty 64-byte lines evicted by the DRAM cache into
16 KB flash pages, merges each page with its unchanged data read back from
flash, encodes every 1 KB codeword with a binary BCH code over GF(2^14)
(t = 24, 336 parity bits padded to 48 bytes) in two 64-bit lanes, and sends
the codewords to 16 flash dies under per-die credits. It is one flat block
in ASAP7 with 16 SRAM macros, timed at the slow corner (SS, 0.63 V, 100 C)
with a core clock of 888 ps (1.125 GHz).

Release 1.3 is the commit that brings this README and its section of
the release note doc/release.rst. Run 19 (record
runs/18_timing_picture.rst, commit 847b644) built the base: run 15's
stages to the repair stage on the routed database, taken over with their
signatures, then the port-clock stage, which moves late or slow-clocked
port registers onto nearby leaves of their own clock gate's copies and
mends long clock wires, and the last-violation stage, which steps hold
cells down on inputs near a setup miss and repairs setup and hold to
5 ps. `make signoff` ran from there, with the ECO chain (run 19e, both
ECOs as netlist scripts through the ECO stage) beside the base's sign-off
run; it was stopped while it waited for eco1's sign-off run, and eco2's
fill, sign-off run and checks were started by hand with the same target
(`make eco-signoff-rest VARIANT=eco2`) so that they finished within the
session. Every timing session after the repair stage reads the extracted
wires before the constraints, so the base's hand-off timing reports read
what sign-off reads.

| revision | sign-off verdict | open |
|---|---|---|
| base (run 19) | **SIGNOFF PASS**, 28 passed; release bars SIGNOFF PASS, 29 passed | none of the sign-off command or the project's checks; a whole `make signoff` from a clean checkout was not run |
| eco1 (run 19e) | **SIGNOFF PASS**, 29 passed | none; 122 cells added, none moved or resized, 1,012 nets rerouted |
| eco2 (both ECOs, run 19e) | **SIGNOFF PASS**, 29 passed | 120 cells added and 2 removed, none moved or resized, 409 nets rerouted; its hand-off reports read ECO 2's credit counters 17 ps more optimistic than sign-off (Status) |

Releases 1.1 and 1.2 (runs 17 and 17e) signed off the base and both ECOs
with the project's clock-slew script failing at 67.0 ps on the tree
repeater `wire9050`. Release 1.0 (run 13) left the base at -26.9 ps of
setup at 47 endpoints. Trial T4 (runs/T4_region_tree.rst) planned a clock
tree by region and was not taken into the flow.

![run 19's layout: cell density in 2 um tiles, macros grey; store macros along the north edge with the intake above their channels, read-back macros south-west, staging on the east edge](runs/layout_final.png)

## Targets and results

Figures come from the runs named in the last column (runs/ has the table,
runs/signoff.csv and a record of each run that decided something).

| target | required | measured | source |
|---|---|---|---|
| throughput, sustained workload and whole pages | at most 1,072 cycles a page | 1,072 in both streams | bench, run 19 |
| core clock, placed, slow corner | 888 ps, worst slack no worse than -44 ps at placement | worst +12.4 ps, total 0 | run 13 |
| core clock, signed off | 888 ps with extracted parasitics, all corners | setup +8.1 ps at the slow corner (`u_slot_tracker.queue_page[27]`), TNS 0 (run 17: +1.9 ps; run 15: -67.1 ps) | run 19 |
| hold | met at every corner | +4.6 ps (fast corner, `in_addr[28]` to `u_intake.line_addr[28]`) | run 19 |
| cells | about 48,000 | 57,997 after synthesis (LANES = 2) | run 13 |
| outline | fixed at RTL freeze, at most 65,556 um2 | 65,556 um2 (280.368 x 233.820 um) | run 13 |
| utilization | 46% at the start | 46.01% at the floorplan | run 13 |
| SLVT cells | at most 25% | 176 of 72,214 cells (0.24%), logic cells of the setup repairs | run 19 |
| scan chains | at most 500 flops each | 26 chains of 80 to 454 flops, all shifted on the final netlist | run 19 |
| keep-out, pin sides, macro rows | as the floorplan section states | floorplan check passes on the final database | run 19 |
| routing, DRC, LVS | clean | no router marker; drc and lvs pass | run 19 |
| static IR drop | at most 3% a rail | 2.03% (14.2 mV) at 184.3 mW, 2.16 mW of it leakage | run 19 |
| slew | Liberty limits (320 ps) | no pin over; worst 317.4 ps (fast corner, `_099826_/B`), outside the 12% margin that the port-clock stage keeps for ECO reroutes (run 17: 296.1 ps) | run 19 |
| clock-path slew | at most 60 ps | 32.4 ps at sign-off (typical corner); the project's script, at every corner and mode: 52.7 ps at the slow corner and 45.4 ps at the fast one, on `wire9044/A` behind the clock port (run 17: 67.0 ps on `wire9050/A`) | run 19 |
| port registers | within 44.4 ps of the mean arrival | 0 of 1,810 over, worst 31.6 ps at sign-off; the clock-tree report, without derates, 31.9 ps (slow corner) and 30.4 ps (fast) after the mean (run 15: 7 over, up to 118.7 ps) | run 19 |
| mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | run 19 |
| coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches | run 19 |

The project's clock-tree report (`make clock-tree-report`) on run 19's
final layout, without OCV derates:

| figure | slow corner | fast corner |
|---|---|---|
| register insertion delay, mean | 462.4 ps | 274.1 ps |
| register insertion delay, minimum to maximum | 434.0 to 494.3 ps | 257.9 to 304.5 ps |
| register spread | 60.2 ps (run 15: 147.6 ps) | 46.6 ps (run 15: 113.2 ps) |
| macro insertion delay, mean (spread) | 427.9 ps (40.8 ps) | 254.3 ps (33.7 ps) |
| stages from the clock port | 14 to 22 | 14 to 22 |
| tree cells | 3,391 buffers and 122 clock gates | the same |
| port registers over 44.4 ps from the mean | 0, worst 31.9 ps | 0, worst 30.4 ps |
| worst setup path at the corner, uncommon clock delay (launch, capture) | 190.2 and 148.0 ps | 258.9 and 234.9 ps |

The cell count is 20% over the plan's estimate. The two BCH lanes take
about 17,400 cells each, most of them the XOR trees of the parity update,
and no logic was added or removed to reach a figure.

## Revisions

Both revisions of run 19e (record runs/18_timing_picture.rst), each on
its own routed database, with the figures of its sign-off run and of the
project's cell report.

| target | required | eco1 | eco2 (both ECOs) |
|---|---|---|---|
| start database | base, then eco1 | run 19's base, routed | run 19e's eco1, routed |
| bench on the patched RTL | every run passes | 16 of 16 | every run passes (`make eco-bench VARIANT=eco2`); bench check 16 of 16 |
| equivalence to the patched RTL | proved | equiv passes | equiv passes |
| cells added | at most 150 | 122 | 120 (2 removed) |
| cells moved or resized | at most 1% | 0 | 0 |
| nets rerouted | as few as the route allows | 1,012 (run 17e: 2,545) | 409 (run 17e: 780) |
| macros, grid, clock tree, placement | unchanged | frozen passes | frozen passes |
| setup, slow corner | met | +8.3 ps | +6.9 ps (`u_output.credit[98]`, through ECO 2's cells; run 15e: -14.4 ps) |
| hold | met | +4.7 ps | +5.1 ps |
| slew | Liberty limits (320 ps) | no pin over, worst 300.6 ps | no pin over, worst 300.6 ps |
| port registers' clock arrival | within 44.4 ps of the mean | 0 over, worst 31.4 ps | 0 over, worst 31.3 ps |
| static IR drop | at most 3% a rail | 2.03% (14.2 mV) at 184.4 mW | 2.03% (14.2 mV) at 184.4 mW |
| scan shift, four-state | pass | pass (26 chains) | pass (26 chains) |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (29 passed) | SIGNOFF PASS (29 passed) |

The ECO stage routes again the patch's nets, the nets of the cells
within 0.3 um of it and the few nets whose kept wire ends on their own
pin at a gcell line, where DRT-1231 comes from (record 18); neither
revision stopped on DRT-1231. ECO 2's cells, sized by the stage for a
25 ps margin, include 51 SLVT twins on its flag and credit-test gates.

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
  (two rounds, each routed from the global routes), the port-clock stage
  and the last-violation stage on the routed database, fill, GDS, SPEF,
  netlist and the hand-off of the base (`make handoff`: GDS, routed
  database, netlist, abstract LEF, Liberty and SPEF for the slow and fast
  corners, SDC of each mode, timing and IR reports), all from
  `make signoff`; run 19's excerpts are in runs/19_handoff_excerpts.txt
- the base signed off: run 19's sign-off run ends SIGNOFF PASS (28
  passed), recorded as wbp in runs/signoff.csv: setup +8.1 ps, hold
  +4.6 ps, no port register over 44.4 ps from the mean (worst 31.6 ps),
  clock-pin slew 32.4 ps at the typical corner, IR drop 2.03%
- one timing picture: every session after the repair stage reads the
  SPEF before the SDC, so the hand-off timing reports read sign-off's
  slack (run 19: +8.11 ps and +4.63 ps in both), every mode and corner
  positive (record runs/18_timing_picture.rst compares the readings)
- the project's clock-slew script passes at every corner and mode (worst
  52.7 ps, slow corner), after the port-clock stage moved the tree
  buffer `wire9050` off the end of its 67 um wire and the port register
  `u_intake.line_data[341]` onto a nearby leaf
- the release bars: `signoff run signoff/wbp.toml --release` on run 19's
  layout ends SIGNOFF PASS, 29 passed (its record check compares it with
  runs/signoff.csv)
- SLVT swaps in the setup repairs after the tree, at global route and on
  the routed database (176 cells in run 19), with the views, reports, GDS
  and scan-shift models reading the SLVT cells; the specification's
  Clocking section says which cells may take SLVT
- on run 19's final layout, the project's scan shift simulation through
  all 26 chains, four-state reset simulation, floorplan, utilization and
  SLVT check, and clock-tree report (each with a failing case)
- ECO 1 and ECO 2 as netlist scripts (eco/eco1.tcl, eco/eco2.tcl) with
  design notes in the specification's ECO provisions and patched RTL to
  match; the whole bench passes on both variants
  (`make eco-bench VARIANT=eco1`, `VARIANT=eco2`)
- an independent review of ECO 1 (design review rows E1-1 to E1-4
  fixed in the RTL and the netlist script alike)
- ECO 1 signed off on run 19's base (run 19e): SIGNOFF PASS, 29
  passed, recorded as wbp-eco1; 122 cells added, none moved or resized,
  setup +8.3 ps and hold +4.7 ps, scan shift and four-state pass
- ECO 2 signed off on run 19e's eco1: SIGNOFF PASS, 29 passed, recorded
  as wbp-eco2; 120 cells added and 2 removed, none moved or resized,
  setup +6.9 ps and hold +5.1 ps; the eco2 hand-off (`make eco-handoff`)
  with excerpts in runs/19e_eco2_handoff_excerpts.txt
- DRT-1231: its cause was found (a kept wire that ends on its own pin
  exactly at a gcell line); the ECO stage reroutes those nets with the
  patch's and the nets of the cells within 0.3 um of it (ECO 1: 1,012
  nets rerouted, against 2,545 in run 17e)

Open (signoff/pending is empty; these are not checks of the sign-off command):

- the release run: runs 19 and 19e ran `make signoff` from run 15's
  repair stage, taken over by signature; a whole `make signoff` from a
  clean checkout was not run. From the stages' own times it would take
  about 7 hours (record runs/18_timing_picture.rst, section ECO chain of run 19),
  over the six that a release run should take
- the repair stage on the routed database still reads the SDC before the
  SPEF, and the stages on the routed base (repair, port-clock,
  last-violation) keep the 2 um neighbour rule and `flow/route_again.sh`
  for DRT-1231: changing them reruns the repair stage. The last-violation
  stage stopped on DRT-1231 in runs 18 and 19 and routed on its rerun
- flow/eco.tcl still holds its own copies of the legalisation and
  touched-net code that flow/routed.tcl now shares, for the same reason
- eco2's hand-off timing reports, on the flow's extraction of its final
  layout, read setup +14.5 ps and hold +6.2 ps where sign-off reads +6.9
  and +5.1 ps: on `u_output.credit[98]`, through ECO 2's cells, the
  flow's `final.spef` gives +24.1 ps and sign-off's extraction of the
  same database +6.9 ps. The base's reports and sign-off agree exactly.
  The cause, in the ECO revision's rebuild and extraction, is not traced
- the worst slew of the base is 317.4 ps at the fast corner, inside the
  320 ps limit but outside the 12% margin that the port-clock stage is meant to keep
  for the ECOs' reroutes
- the release bars (`--release`) were run on the base alone in this
  release; eco1 and eco2 were signed off without them
- hold repair in the last-violation stage left one endpoint under its
  5 ps margin (RSZ-0064); sign-off reads +4.6 ps
- the region tree of trial T4 cut the hold cells from 7,693 to 603 but
  missed setup on the intake inputs by 102.5 ps at the tree stage; a tree
  much shorter than the builder's needs a faster route to the north
  channels
- a stream of whole pages keeps the page period only at short read
  latencies, since the store holds two whole pages (review row BR-2)
- review row E1-5: the forward window ends at the lane's fetch, not when
  the line enters its encoder; the documents state the window as built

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
| `make port-clock`, `make trim` | the port-clock and last-violation stages on the routed database (build/wbp/8_4_port_clock.odb, 8_5_trim.odb) |
| `make model` | the Murphi models (needs the Debian package rumur) |
| `make model-test` | the reference model's self-test |
| `make fourstate` | four-state reset simulation in Icarus |
| `make signoff` | the whole flow to the routed base, then the base's fill, views, timing reports, sign-off run and project checks beside both ECOs with their sign-off runs, then the eco2 hand-off; from the repair stage's database 2.5 hours (run 19), from a clean checkout about 7 (`RECORD=1` writes runs/signoff.csv) |
| `make handoff` | the base's hand-off views and reports in build/handoff/base |
| `make handoff-excerpts HANDOFF_DIR=... EXCERPT_OUT=...` | each clock's worst setup and hold paths from a hand-off's reports, the IR report's head and the file sizes, for runs/ |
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
