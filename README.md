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
brings this README and their section of the release note doc/release.rst. **No revision is signed off.** Run 15
(record runs/15_full_reroute_run.rst, commit b8e94d9) built the base
with SLVT open to its setup repairs and a repair stage that routes every
round from the global routes, ran the sign-off command with `--record`
and the project's checks on its final layout, and took both ECOs, as
netlist scripts, through the ECO stage on that base (run 15e). The base's
stages up to the detailed route are run 14's, taken over with their
signatures, and the later steps were run one by one with the commands of
`make signoff`.

| revision | sign-off verdict | open |
|---|---|---|
| base (run 15) | SIGNOFF OPEN, 26 passed | setup -67.1 ps at one endpoint (an intake input); 7 intake port registers up to 118.7 ps from the mean clock arrival; one register clock pin at 61.1 ps (typical corner); one tree repeater at 165.1 ps in the project's clock-slew script |
| eco1 (run 15e) | SIGNOFF FAIL, 26 passed | electrical: 4 pins of a base net up to 322.8 ps of slew after the ECO stage's full reroute; the base's setup and clock misses; 122 cells added, within the limit |
| eco2 (both ECOs, run 15e) | SIGNOFF OPEN, 27 passed | setup -14.4 ps through its own cells on the credit counters' D inputs (39 endpoints miss, -64.3 ps worst at the base's endpoint); the base's setup and clock misses; 120 cells added and 2 removed, within the limits |

Release 1.0 (run 13) left the base at -26.9 ps of setup at 47 endpoints.
Run 15 misses at one endpoint, `in_data[92]` to `u_intake.line_data[92]`,
whose register is clocked 119 ps after the mean behind a 56 um clock wire
into the BUFx24 `wire9073`, and whose input carries a hold chain longer
than fast-corner hold needs (+44.4 ps of hold left). The repeater at the
middle of that wire and a hold chain trimmed to its need are the next
steps. Trial T4 (runs/T4_region_tree.rst) planned a clock tree by region
and was not taken into the flow.

![run 15's layout: cell density in 2 um tiles, macros grey; store macros along the north edge with the intake above their channels, read-back macros south-west, staging on the east edge](runs/layout_final.png)

## Targets and results

Figures come from the runs named in the last column (runs/ has the table,
runs/signoff.csv and a record of each run that decided something).

| target | required | measured | source |
|---|---|---|---|
| throughput, sustained workload and whole pages | at most 1,072 cycles a page | 1,072 in both streams | bench, run 15 |
| core clock, placed, slow corner | 888 ps, worst slack no worse than -44 ps at placement | worst +12.4 ps, total 0 | run 13 |
| core clock, signed off | 888 ps with extracted parasitics, all corners | setup -67.1 ps at the slow corner, one endpoint of 25,027, TNS -0.067 ns (run 13: -26.9 ps at 47; run 11: -0.3 ps at one) | run 15, **miss** |
| hold | met at every corner | +5.9 ps | run 15 |
| cells | about 48,000 | 57,997 after synthesis (LANES = 2) | run 13 |
| outline | fixed at RTL freeze, at most 65,556 um2 | 65,556 um2 (280.368 x 233.820 um) | run 13 |
| utilization | 46% at the start | 46.01% at the floorplan | run 13 |
| SLVT cells | at most 25% | 178 of 72,212 cells (0.25%), logic cells of the setup repairs | run 15 |
| scan chains | at most 500 flops each | 26 chains of 80 to 454 flops, all shifted on the final netlist | run 15 |
| keep-out, pin sides, macro rows | as the floorplan section states | floorplan check passes on the final database | run 15 |
| routing, DRC, LVS | clean | no router marker; drc and lvs pass | run 15 |
| static IR drop | at most 3% a rail | 2.03% (14.2 mV) at 184.4 mW, 2.16 mW of it leakage | run 15 |
| slew | Liberty limits (320 ps) | no pin over | run 15 |
| clock-path slew | at most 60 ps | one register clock pin at 61.1 ps at sign-off (typical corner); tree repeater `wire9073` at 165.1 ps (project's script) | run 15, **miss** |
| port registers | within 44.4 ps of the mean arrival | 7 of 1,810 over, worst 118.7 ps after the mean (slow corner), 96.0 ps (fast) | run 15, **miss** |
| mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | run 15 |
| coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches | run 15 |

The project's clock-tree report (`make clock-tree-report`) on run 15's
final layout, without OCV derates:

| figure | slow corner | fast corner |
|---|---|---|
| register insertion delay, mean | 462.8 ps | 274.1 ps |
| register insertion delay, minimum to maximum | 434.2 to 581.8 ps | 257.7 to 370.9 ps |
| register spread | 147.6 ps | 113.2 ps |
| macro insertion delay, mean (spread) | 429.3 ps (41.0 ps) | 255.1 ps (35.9 ps) |
| stages from the clock port | 14 to 22 | 14 to 22 |
| tree cells | 3,395 buffers and 122 clock gates | the same |
| port registers over 44.4 ps from the mean | 7, worst 119.0 ps | 7, worst 96.8 ps |
| worst setup path at the corner, uncommon clock delay (launch, capture) | 358.3 and 414.3 ps | 263.7 and 235.0 ps |

The cell count is 20% over the plan's estimate. The two BCH lanes take
about 17,400 cells each, most of them the XOR trees of the parity update,
and no logic was added or removed to reach a figure.

## Revisions

Both revisions of run 15e (record runs/15e_netlist_ecos.rst), each on its
own routed database, with the figures of its sign-off run and of the
project's cell report.

| target | required | eco1 | eco2 (both ECOs) |
|---|---|---|---|
| start database | base, then eco1 | run 15's base, routed | run 15e's eco1, routed |
| bench on the patched RTL | every run passes | 16 of 16 | every run passes (`make eco-bench VARIANT=eco2`) |
| equivalence to the patched RTL | proved | equiv passes | equiv passes |
| cells added | at most 150 | 122 | 120 (2 removed) |
| cells moved or resized | at most 1% | 0 | 0 |
| macros, grid, clock tree, placement | unchanged | frozen passes | frozen passes |
| setup through the patch's cells, slow corner (flow's extraction) | met | +36.3 ps | -14.4 ps at `u_output.credit[98]`, **miss** |
| setup, slow corner | met | -67.8 ps at the base's endpoint, **miss** | -64.3 ps at the base's endpoint, 39 endpoints, TNS -0.331 ns, **miss** |
| hold | met | +6.1 ps | +5.5 ps |
| slew | Liberty limits (320 ps) | 4 pins at the slow corner, up to 322.8 ps, on the base net `net5364` after the reroute, **miss** | no pin over |
| port registers' clock arrival | within 44.4 ps of the mean | the base's 7 registers, up to 118.8 ps, **miss** | the base's 7 registers, **miss** |
| static IR drop | at most 3% a rail | 2.03% (14.2 mV) at 184.4 mW | 2.03% (14.2 mV) at 184.4 mW |
| scan shift, four-state | pass | pass (26 chains) | pass (26 chains) |
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL (26 passed; failed: electrical; open: slack, clocks) | SIGNOFF OPEN (27 passed; open: slack, clocks) |

Both ECOs are now scripts on the routed netlist (the specification's ECO
provisions), and ECO 1 adds 122 cells against 2,008 in run 13. The
incremental route of the ECO stage stopped with DRT-1231 on a base flop's
scan enable that the patch had not touched, in both revisions, and the
stage routed again with every wire removed. That reroute lengthened the
base's 64-load net `net5364` (driven by the BUFx10 `place5364`), whose
pins then read up to 322.8 ps of slew at the slow corner, 2.8 ps over the
limit; the stage repairs slew on the patch's own nets only. Both
revisions carry the base's setup and clock-arrival misses.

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
  (two rounds, each routed from the global routes), fill, GDS, SPEF,
  netlist and the hand-off of the base (`make handoff`: GDS, routed
  database, netlist, abstract LEF, Liberty and SPEF for the slow and fast
  corners, SDC of each mode, timing and IR reports), all from
  `make signoff`; run 15's excerpts are in runs/15_handoff_excerpts.txt
- SLVT swaps in the setup repairs after the tree, at global route and on
  the routed database (178 cells in run 15), with the views, reports,
  GDS and scan-shift models reading the SLVT cells; the specification's
  Clocking section says which cells may take SLVT
- on run 15's final layout, the sign-off command's lock, design, bench,
  coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
  placement, macros, grid, routing, power, ir, drc, lvs, corners,
  parasitics, electrical, sdc, constrained, exceptions and goals checks;
  antenna, frozen, rebuilt, levels and faults have nothing to judge
- on run 15's final layout, the project's scan shift simulation through
  all 26 chains, four-state reset simulation, floorplan, utilization and
  SLVT check, and clock-tree report (each with a failing case)
- ECO 1 and ECO 2 as netlist scripts (eco/eco1.tcl, eco/eco2.tcl) with
  design notes in the specification's ECO provisions and patched RTL to
  match; the whole bench passes on both variants
  (`make eco-bench VARIANT=eco1`, `VARIANT=eco2`)
- an independent review of ECO 1 (design review rows E1-1 to E1-6); rows
  E1-1 to E1-4 are fixed in the RTL and the netlist script alike (a held
  forward now closes the intake for at most 3 cycles in the review's
  case at a read latency of 4,000, against 3,991)
- the ECO chain on run 15's base (`make eco-signoff RECORD=1`): ECO 1
  adds 122 cells and moves or resizes none, its own paths keep +36.3 ps
  of setup and +31.4 ps of hold, equiv, frozen, scan shift and four-state
  pass, and the sign-off run is recorded as wbp-eco1; ECO 2 adds 120 cells and removes 2 on eco1, and moves or resizes none

Open (signoff/pending has each row):

- base setup (run 15): -67.1 ps at one endpoint, `in_data[92]` to
  `u_intake.line_data[92]`, whose register is clocked 119 ps after the
  mean and whose input carries a hold chain longer than fast-corner hold
  needs (+44.4 ps left). Best of four closure passes by worst slack:
  run 11, -0.3 ps at one endpoint
- seven intake port registers up to 118.7 ps after the mean clock
  arrival, five of them behind the 56 um clock wire into `wire9073`, and
  one register clock pin at 61.1 ps at the typical corner
- the tree repeater `wire9073` at 165.1 ps of input slew in the project's
  clock-slew script; it needs a repeater at the middle of its input wire,
  not a larger driver. That repeater and a hold chain trimmed to its need
  are the next steps on the base, and neither has been run
- the region tree of trial T4 cut the hold cells from 7,693 to 603 but
  missed setup on the intake inputs by 102.5 ps at the tree stage; a tree
  much shorter than the builder's needs a faster route to the north
  channels
- eco1's slew: the ECO stage's reroute with every wire removed, after the
  incremental route stopped with DRT-1231 on a base flop's scan enable,
  lengthened the base net `net5364`, whose pins read up to 322.8 ps at
  the slow corner (limit 320); the stage repairs slew on the patch's nets
  only. Why the router loses the access point of that untouched pin is
  not known
- ECO 2 misses setup by 14.4 ps (flow's extraction) on the credit
  counters' D inputs (`u_output.credit[98]`, 38 counter bits in all),
  because its credit flags tap the head die's credit bits and the return
  sum that feed those counters

- a stream of whole pages keeps the page period only at short read
  latencies, since the store holds two whole pages (review row BR-2)
- review row E1-5: the forward window ends at the lane's fetch, not when
  the line enters its encoder; the documents state the window as built
- the release is not signed off; the sign-off command's release run
  (`--release`) was not run on run 15's layout, and with slack and
  clocks open it cannot pass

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
| `make signoff` | the whole flow to GDS, the hand-off views and timing reports, the sign-off command and the project's own checks on the final layout, then both ECOs with their sign-off and the eco2 hand-off; about 4 hours for the base and 3 more for the ECOs (`RECORD=1` writes runs/signoff.csv) |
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
