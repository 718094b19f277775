# Batik-WBP

Batik-WBP is the write-back page packer of a CXL flash memory-expansion
controller. It gathers dirty 64-byte lines evicted by the DRAM cache into
16 KB flash pages, merges each page with its unchanged data read back from
flash, encodes every 1 KB codeword with a binary BCH code over GF(2^14)
(t = 24, 336 parity bits padded to 48 bytes) in two 64-bit lanes, and sends
the codewords to 16 flash dies under per-die credits. It is one flat block
in ASAP7 with 16 SRAM macros, timed at the slow corner (SS, 0.63 V, 100 C)
with a core clock of 888 ps (1.125 GHz).

Releases 1.1 (the base) and 1.2 (the ECOs on it) are the commit that
brings this README and their section of the release note doc/release.rst.
Run 17 (record runs/16_port_clock_run.rst, commit 556972f) built the
base: run 15's stages to the repair stage on the routed database, taken
over with their signatures, then the port-clock stage of run 16, which
moves late port registers onto leaves of their own clock gate's copies
and trims their hold cells, and the last-violation stage, which steps
hold cells down on the inputs still within 20 ps of setup. Run 17e took
both ECOs, as netlist scripts, through the ECO stage on that base. Each
step was run with the commands of `make signoff`, the ECO chain beside
the base's sign-off run.

| revision | sign-off verdict | open |
|---|---|---|
| base (run 17) | **SIGNOFF PASS**, 28 passed | the project's clock-slew script, at every corner: 67.0 ps on the tree repeater `wire9050` at the slow corner (limit 60 ps; sign-off's clock-pin slew passes at 59.8 ps) |
| eco1 (run 17e) | **SIGNOFF PASS**, 29 passed | the base's clock-slew miss in the project's script; 122 cells added, none moved or resized |
| eco2 (both ECOs, run 17e) | **SIGNOFF PASS**, 29 passed | the base's clock-slew miss in the project's script; 120 cells added and 2 removed, none moved or resized |

Release 1.0 (run 13) left the base at -26.9 ps of setup at 47 endpoints,
and run 15 at -67.1 ps at one endpoint with seven intake port registers
up to 118.7 ps after the mean clock arrival. Trial T4
(runs/T4_region_tree.rst) planned a clock tree by region and was not
taken into the flow.

![run 17's layout: cell density in 2 um tiles, macros grey; store macros along the north edge with the intake above their channels, read-back macros south-west, staging on the east edge](runs/layout_final.png)

## Targets and results

Figures come from the runs named in the last column (runs/ has the table,
runs/signoff.csv and a record of each run that decided something).

| target | required | measured | source |
|---|---|---|---|
| throughput, sustained workload and whole pages | at most 1,072 cycles a page | 1,072 in both streams | bench, run 17 |
| core clock, placed, slow corner | 888 ps, worst slack no worse than -44 ps at placement | worst +12.4 ps, total 0 | run 13 |
| core clock, signed off | 888 ps with extracted parasitics, all corners | setup +1.9 ps at the slow corner (`u_slot_tracker.queue_page[27]`), TNS 0 (run 16: -2.3 ps at 2 endpoints; run 15: -67.1 ps at one) | run 17 |
| hold | met at every corner | +6.3 ps (fast corner) | run 17 |
| cells | about 48,000 | 57,997 after synthesis (LANES = 2) | run 13 |
| outline | fixed at RTL freeze, at most 65,556 um2 | 65,556 um2 (280.368 x 233.820 um) | run 13 |
| utilization | 46% at the start | 46.01% at the floorplan | run 13 |
| SLVT cells | at most 25% | 176 of 72,210 cells (0.24%), logic cells of the setup repairs | run 17 |
| scan chains | at most 500 flops each | 26 chains of 80 to 454 flops, all shifted on the final netlist | run 17 |
| keep-out, pin sides, macro rows | as the floorplan section states | floorplan check passes on the final database | run 17 |
| routing, DRC, LVS | clean | no router marker; drc and lvs pass | run 17 |
| static IR drop | at most 3% a rail | 2.03% (14.2 mV) at 184.3 mW, 2.16 mW of it leakage | run 17 |
| slew | Liberty limits (320 ps) | no pin over; worst 296.1 ps (fast corner), inside the 12% margin that the port-clock stage keeps for ECO reroutes | run 17 |
| clock-path slew | at most 60 ps | 59.8 ps at sign-off (typical corner, `u_intake.line_data[341]/CLK`); the project's script, at every corner: 67.0 ps at the slow corner on the tree repeater `wire9050` and 62.5 ps on `u_intake.line_data[341]/CLK` | run 17, **miss** (project's script) |
| port registers | within 44.4 ps of the mean arrival | 0 of 1,810 over, worst 28.1 ps (slow corner) and 30.6 ps (fast) after the mean (run 15: 7 over, up to 118.7 ps) | run 17 |
| mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | run 17 |
| coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches | run 17 |

The project's clock-tree report (`make clock-tree-report`) on run 17's
final layout, without OCV derates:

| figure | slow corner | fast corner |
|---|---|---|
| register insertion delay, mean | 463.0 ps | 274.6 ps |
| register insertion delay, minimum to maximum | 434.4 to 491.5 ps | 258.1 to 305.8 ps |
| register spread | 57.1 ps (run 15: 147.6 ps) | 47.6 ps (run 15: 113.2 ps) |
| macro insertion delay, mean (spread) | 428.6 ps (43.0 ps) | 255.3 ps (35.1 ps) |
| stages from the clock port | 14 to 22 | 14 to 22 |
| tree cells | 3,391 buffers and 122 clock gates | the same |
| port registers over 44.4 ps from the mean | 0, worst 28.5 ps | 0, worst 31.1 ps |
| worst setup path at the corner (flow's extraction), uncommon clock delay (launch, capture) | 362.8 and 323.8 ps | 251.1 and 235.4 ps |

The cell count is 20% over the plan's estimate. The two BCH lanes take
about 17,400 cells each, most of them the XOR trees of the parity update,
and no logic was added or removed to reach a figure.

## Revisions

Both revisions of run 17e (record runs/16_port_clock_run.rst), each on
its own routed database, with the figures of its sign-off run and of the
project's cell report.

| target | required | eco1 | eco2 (both ECOs) |
|---|---|---|---|
| start database | base, then eco1 | run 17's base, routed | run 17e's eco1, routed |
| bench on the patched RTL | every run passes | 16 of 16 | every run passes (`make eco-bench VARIANT=eco2`); bench check 16 of 16 |
| equivalence to the patched RTL | proved | equiv passes | equiv passes |
| cells added | at most 150 | 122 | 120 (2 removed) |
| cells moved or resized | at most 1% | 0 | 0 |
| macros, grid, clock tree, placement | unchanged | frozen passes | frozen passes |
| setup, slow corner | met | +1.9 ps (the base's worst path) | +1.8 ps (the base's worst path); the credit counters +6.9 ps (run 15e: -14.4 ps) |
| hold | met | +4.8 ps | +6.4 ps |
| slew | Liberty limits (320 ps) | no pin over | no pin over |
| port registers' clock arrival | within 44.4 ps of the mean | 0 over, worst 30.6 ps | 0 of 1,827 over, worst 30.5 ps |
| static IR drop | at most 3% a rail | 2.03% (14.2 mV) at 184.4 mW | 2.03% (14.2 mV) at 184.4 mW |
| scan shift, four-state | pass | pass (26 chains) | pass (26 chains) |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (29 passed) | SIGNOFF PASS (29 passed) |

On run 17's base the ECO stage's incremental route finished without a
DRT-1231 stop in both revisions, so no base net was rerouted beyond the
patch's and their neighbours (run 15e rerouted every net and broke the
slew limit on a base net). ECO 2's cells, sized by the stage for a 25 ps
margin, include SLVT twins on its flag and credit-test gates, and the
credit counters that missed by 14.4 ps in run 15e meet.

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
  `make signoff`; run 17's excerpts are in runs/17_handoff_excerpts.txt
- the base signed off: run 17's sign-off run ends SIGNOFF PASS (28
  passed), recorded as wbp in runs/signoff.csv: setup +1.9 ps, hold
  +6.3 ps, no port register over 44.4 ps from the mean (worst 30.6 ps),
  clock-pin slew 59.8 ps at the typical corner, IR drop 2.03%
- the release bars: `signoff run signoff/wbp.toml --release` on run 17's
  layout ends SIGNOFF PASS, 29 passed, and the same with
  signoff/eco1.toml and signoff/eco2.toml on run 17e's revisions SIGNOFF
  PASS, 30 passed each (each release run's record check compares it with
  runs/signoff.csv)
- SLVT swaps in the setup repairs after the tree, at global route and on
  the routed database (176 cells in run 17), with the views, reports, GDS and
  scan-shift models reading the SLVT cells; the specification's Clocking
  section says which cells may take SLVT
- on run 17's final layout, the project's scan shift simulation through
  all 26 chains, four-state reset simulation, floorplan, utilization and
  SLVT check, and clock-tree report (each with a failing case)
- ECO 1 and ECO 2 as netlist scripts (eco/eco1.tcl, eco/eco2.tcl) with
  design notes in the specification's ECO provisions and patched RTL to
  match; the whole bench passes on both variants
  (`make eco-bench VARIANT=eco1`, `VARIANT=eco2`)
- an independent review of ECO 1 (design review rows E1-1 to E1-4
  fixed in the RTL and the netlist script alike)
- ECO 1 signed off on run 17's base (run 17e): SIGNOFF PASS, 29
  passed, recorded as wbp-eco1; 122 cells added, none moved or resized,
  setup +1.9 ps and hold +4.8 ps, scan shift and four-state pass
- ECO 2 signed off on run 17e's eco1: SIGNOFF PASS, 29 passed, recorded
  as wbp-eco2; 120 cells added and 2 removed, none moved or resized,
  setup +1.8 ps and hold +6.4 ps; the eco2 hand-off (`make eco-handoff`)
  with excerpts in runs/17e_eco2_handoff_excerpts.txt

Open (signoff/pending holds the clock-slew row; the rest are not checks of the sign-off command):

- the project's clock-slew script, which reads every corner and mode,
  finds 67.0 ps at the slow corner (63.1 ps fast) on the input of the
  tree repeater `wire9050`, at the end of a 68 um wire from the BUFx24
  `wire9052`, and 62.5 ps on `u_intake.line_data[341]/CLK`, against
  60 ps; the sign-off command's clock-pin slew, at the typical corner,
  passes at 59.8 ps. It needs a repeater halfway along that wire
- the region tree of trial T4 cut the hold cells from 7,693 to 603 but
  missed setup on the intake inputs by 102.5 ps at the tree stage; a tree
  much shorter than the builder's needs a faster route to the north
  channels
- DRT-1231: the incremental detailed route stops on pins of nets that
  the stage did not touch (`u_slot_tracker.idle[4][15]/SE`,
  `u_intake.line_data[295]/SE` in runs 16, 16e and 17); routing those nets
  again as well gets past it (`flow/route_again.sh`), but why the
  router loses their access points is not known
- a stream of whole pages keeps the page period only at short read
  latencies, since the store holds two whole pages (review row BR-2)
- review row E1-5: the forward window ends at the lane's fetch, not when
  the line enters its encoder; the documents state the window as built
- runs 17 and 17e ran the steps of `make signoff` one by one on run 15's
  stages up to the repair stage, taken over by signature; a whole
  `make signoff` from a clean checkout was not run
- the hand-offs' timing reports, on the flow's extraction, read the base
  at -0.1 ps of setup and -2.0 ps of hold where sign-off reads +1.9 and
  +6.3 ps, and eco2 at -3.4 ps and +1.4 ps where sign-off reads +1.8 and
  +6.4 ps (integration notes, section Hand-off views)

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
| `make signoff` | the whole flow to GDS, the hand-off views and timing reports, the sign-off command and the project's own checks on the final layout, then both ECOs with their sign-off and the eco2 hand-off; about 5 hours for the base and 2.5 more for the ECOs (`RECORD=1` writes runs/signoff.csv) |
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
