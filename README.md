# Batik-WBP

Batik-WBP is the write-back page packer of a CXL flash memory-expansion
controller. It gathers dirty 64-byte lines evicted by the DRAM cache into
16 KB flash pages, merges each page with its unchanged data read back from
flash, encodes every 1 KB codeword with a binary BCH code over GF(2^14)
(t = 24, 336 parity bits padded to 48 bytes) in two 64-bit lanes, and sends
the codewords to 16 flash dies under per-die credits. It is one flat block
in ASAP7 with 16 SRAM macros, timed at the slow corner (SS, 0.63 V, 100 C)
with a core clock of 888 ps (1.125 GHz).

This commit's flow is main's own: the trunk clock tree
(flow/clock_trunk.tcl), the hold cell recovery at global route and the
stages on the routed database, taken by `make signoff RECORD=1` from the
RTL into an empty build folder as run 27 (base) and run 27e (both ECO
revisions), record runs/27_main_signoff.rst. The stages up to the
port-clock stage ran as `make trim` of commit 82fb7be, whose inputs to
them equal this commit's; the last-violation stage and everything after
it ran with this commit's flow.

| revision | sign-off verdict (run 27 / 27e) | open |
|---|---|---|
| base | **SIGNOFF OPEN**, every check but the goal `power_mw` (183.15 mW against at most 182.0, pending); `cell_area_um2` met (10,844 um2 against at most 10,900) | the power goal |
| eco1 | **SIGNOFF OPEN**, 29 passed (record compared), every check but `power_mw` (183.19 mW, pending); `cell_area_um2` met (10,862 um2). Its run with `--record` had ended SIGNOFF FAIL on the goals check alone, under the stale area row | the power goal |
| eco2 (both ECOs) | **SIGNOFF OPEN**, 28 passed, every check but `power_mw` (183.22 mW, pending); `cell_area_um2` met (10,882 um2) | the power goal |

The base's sign-off run with `--record` ended SIGNOFF FAIL on the goals
check alone (27 passed), since the pending list still carried the area
goal that the run met; the sign-off configuration run again on the same
build with that row removed ended SIGNOFF OPEN, 28 passed, open only the
power goal. `make signoff` also runs the release bars, which fail while
the power goal is open. In run 27 it ended with status 1: eco2's ECO
stage was killed for memory while three sign-off runs shared the
machine, and was run again by hand with the same targets (record 27).

Release 1.4 (runs 26 and 26e, record runs/26_forward_clear.rst) stays
the delivered set: its base is release 1.3's, built from the flow of
commit 02398d0 with OpenROAD's tree builder, and its ECO revisions are
run 26e's. The base (run 26) was signed off against release 1.3's limits
(SIGNOFF PASS). Against release 2.0's locked goals, the base, eco1 and
eco2 miss cell area (11,309, 11,327 and 11,347 um2 against at most
10,900) and power (184.34, 184.38 and 184.42 mW against at most 182.0,
pending); the cell-area goal is not on the pending list, so their
sign-off runs against the current limits would fail the goals check
(they have not been run again). The release notes (doc/release.rst),
section Release 1.4, give their figures; the tables here are run 27's
and 27e's. `make release-ecos` rebuilds the set.

![run 27's final layout: cell density in tiles, macros grey](runs/layout_final.png)

## Targets and results

Figures come from the runs named in the last column (runs/ has the table,
runs/signoff.csv and a record of each run that decided something).

| target | required | measured | source |
|---|---|---|---|
| throughput, sustained workload and whole pages | at most 1,072 cycles a page | 1,072 in both streams | bench, run 27 |
| core clock, placed, slow corner | 888 ps, worst slack no worse than -44 ps at placement | worst +12.4 ps, total 0 | run 13 |
| core clock, signed off | 888 ps with extracted parasitics, all corners | setup +5.7 ps at the slow corner (`u_slot_tracker.state[1][1]` to `u_slot_tracker.queue_page[27]`), TNS 0 (release 1.3's base, run 21: +8.8 ps) | run 27 |
| hold | met at every corner | +5.0 ps (fast corner; +12.6 ps at the slow corner, `in_addr[14]` to `u_intake.line_addr[14]`) | run 27 |
| cells | about 48,000 | 57,997 after synthesis (LANES = 2) | run 13 |
| outline | fixed at RTL freeze, at most 65,556 um2 | 65,556 um2 (280.368 x 233.820 um) | run 13 |
| utilization | 46% at the start | 46.01% at the floorplan | run 13 |
| SLVT cells | at most 25% | 284 of 69,180 cells (0.41%), logic cells of the setup repairs | run 27 |
| scan chains | at most 500 flops each | 26 chains of 80 to 454 flops, all shifted on the final netlist | run 27 |
| keep-out, pin sides, macro rows | as the floorplan section states | floorplan check passes on the final database | run 27 |
| routing, DRC, LVS | clean | no router marker; drc and lvs pass | run 27 |
| static IR drop | at most 3% a rail | 1.90% (13.3 mV, VDD) at 183.15 mW, 2.16 mW of it leakage | run 27 |
| slew | Liberty limits (320 ps) | no pin over; worst 276.3 ps (slow corner, `u_store.store_rd_data[493]/D`) and 271.3 ps (fast corner, `_099826_/B`), inside the 12% margin (281.6 ps) that the stages keep for ECO reroutes | run 27 |
| clock-path slew | at most 60 ps (the SDC's clock-path limit) | 30.9 ps at sign-off (typical corner); the project's script, at every corner and mode: 59.1 ps at the slow corner on `u_store.u_write_gate.u_icg_split_5_slew_copy/CLK`, a clock gate's input, and 44.8 ps at the fast one on `clock_trunk_63/A`; 0 of 18,760 clock pins over | run 27 |
| port registers | within 44.4 ps of the mean arrival | 0 of 1,810 over, worst 31.4 ps at sign-off (slow corner, `u_readback.spare_data[41]`) | run 27 |
| mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | run 27 |
| coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches | run 27 |

The project's clock-tree report (`make clock-tree-report`) on run 27's
final layout (the trunk), without OCV derates:

| figure | slow corner | fast corner |
|---|---|---|
| register insertion delay, mean | 395.0 ps (run 21, builder's tree: 462.7 ps) | 247.5 ps (run 21: 274.4 ps) |
| register insertion delay, minimum to maximum | 361.8 to 446.2 ps | 223.2 to 281.1 ps |
| register spread | 84.4 ps | 57.9 ps |
| macro insertion delay, mean (spread) | 362.0 ps (46.7 ps) | 228.9 ps (23.3 ps) |
| stages from the clock port | 10 to 15 | 10 to 15 |
| tree cells | 3,442 buffers (2,512 of them the leaf balance's BUFx2) and 207 clock gates | the same |
| port registers over 44.4 ps from the mean | 0, worst 29.9 ps | 0, worst 24.0 ps before the mean |
| worst setup path at the corner, uncommon clock delay (launch, capture) | 231.9 and 178.2 ps | 227.9 and 220.0 ps |

The cell count is 20% over the plan's estimate. The two BCH lanes take
about 17,400 cells each, most of them the XOR trees of the parity update,
and no logic was added or removed to reach a figure.

## Revisions

Both revisions of run 27e (record runs/27_main_signoff.rst), each on its
own routed database, with the figures of its sign-off run and of the
project's cell report.

| target | required | eco1 | eco2 (both ECOs) |
|---|---|---|---|
| start database | base, then eco1 | run 27's base, routed | run 27e's eco1, routed |
| equivalence to the patched RTL, bench on it | proved, every run passes | equiv, rtl and bench pass in sign-off | equiv, rtl and bench pass in sign-off |
| cells added | at most 150 | 129 | 120 (2 removed) |
| cells moved or resized | at most 1% | 0 | 6 resized (0.01%), the setup sizing on the routed revision |
| nets rerouted | as few as the route allows | 1,088 | 456 |
| macros, grid, clock tree, placement | unchanged | frozen passes | frozen passes |
| setup, slow corner | met | +5.7 ps (`u_slot_tracker.state[1][1]` to `queue_page[27]`, the base's path) | +3.0 ps (`u_output.read_pointer[0]` to `u_output.credit[125]`; -18.6 ps on the routed revision before its setup sizing) |
| hold | met | +5.1 ps | +5.1 ps |
| slew | Liberty limits (320 ps) | no pin over (electrical passes) | no pin over (electrical passes) |
| static IR drop | at most 3% a rail | 1.90% (13.3 mV) at 183.19 mW | 1.90% (13.3 mV) at 183.22 mW |
| cell area (goal, at most 10,900 um2) | met | 10,862 um2 | 10,882 um2 |
| sign-off verdict | SIGNOFF PASS | **SIGNOFF OPEN**, 29 passed (run again without the area row) | **SIGNOFF OPEN**, 28 passed |

ECO 1's gate in front of `in_ready` sits on a path from the intake's
held page that the trunk launches about 100 ps later than it captures
`in_ready`. The patch's hold endpoint there takes its two delay cells on
ECO 1's own gate input, where its setup allows them, and the routed
revision's setup misses under 5 ps get their cells sized before its
delay cells (the ECO stage, flow/eco_hold.tcl and flow/hold_place.tcl).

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
  (two rounds), the port-clock stage and the last-violation stage on the
  routed database, each routed incrementally, fill, GDS, SPEF, netlist
  and the hand-off of the base (`make handoff`: GDS, routed database,
  netlist, abstract LEF, Liberty and SPEF for the slow and fast corners,
  SDC of each mode, timing and IR reports), all from `make signoff`;
  run 21's excerpts are in runs/21_handoff_excerpts.txt
- the release run: run 21, one `make signoff RECORD=1` from a clean
  checkout of commit 02398d0 into an empty build folder, 4 hours 44 minutes, exit
  0 (record runs/20_release_run.rst has its timeline)
- release 1.3's base against release 1.3's limits: run 21's sign-off
  run ends SIGNOFF PASS (27 passed): setup +8.8 ps, hold +5.1 ps, no
  port register over 44.4 ps from the mean (worst 27.1 ps), clock-pin
  slew 36.3 ps at the typical corner, IR drop 2.03% (its status against
  release 2.0's goals is the delivered set's, stated above)
- one timing picture: every session on the routed database reads the
  SPEF before the SDC, so the hand-off timing reports read sign-off's
  slack (run 21: base +8.83 ps and +5.12 ps, eco2 +6.17 ps and +4.48 ps, in both), every mode and corner positive (record
  runs/18_timing_picture.rst compares the readings)
- the project's clock-slew script passes at every corner and mode (worst
  52.8 ps, slow corner), after the port-clock stage moved the tree
  buffer `wire9050` off the end of its 67 um wire and the port register
  `u_intake.line_data[341]` onto a nearby leaf
- SLVT swaps in the setup repairs after the tree, at global route and on
  the routed database (170 cells in run 21), with the views, reports, GDS
  and scan-shift models reading the SLVT cells; the specification's
  Clocking section says which cells may take SLVT
- on run 21's final layout, the project's scan shift simulation through
  all 26 chains, floorplan, utilization and SLVT check, and clock-tree
  report (each with a failing case). The four-state reset simulation
  (`make fourstate`) elaborates the RTL with Yosys and simulates it in
  Icarus; it reads no netlist and has no failing case
- ECO 1 and ECO 2 as netlist scripts (eco/eco1.tcl, eco/eco2.tcl) with
  design notes in the specification's ECO provisions and patched RTL to
  match; the whole bench passes on both variants
  (`make eco-bench VARIANT=eco1`, `VARIANT=eco2`)
- an independent review of ECO 1 (design review rows E1-1 to E1-4
  fixed in the RTL and the netlist script alike)
- ECO 1's forward clears the older fields of its line (design review row
  E1-7), in the patched RTL and the netlist script alike, with the ECO 1
  bench's test forward over a late copy, which fails on the RTL before
  the mend (12 errors, the next write-back carrying the older copy) and
  passes after it
- ECO 1 on run 26's base (run 26e): 127 cells added, none moved or
  resized, setup +8.8 ps and hold +5.1 ps; every check of its sign-off
  run but the goals passed (its status against release 2.0's goals is
  stated above)
- ECO 2 on run 26e's eco1: likewise; 120 cells added and 2 removed, none
  moved or resized, setup
  +7.6 ps (`u_output.credit[49]`, through ECO 2's cells; run 21e: +6.2
  ps) and hold +5.1 ps (run 21e: +4.5 ps); the eco2 hand-off views and
  timing reports were written beside its sign-off run
- the frozen check judges every moved cell: on a copy of the patched
  placed base with one macro moved by 0.54 um it fails (record 26)
- DRT-1231: its cause was found (a kept wire that ends on its own pin
  exactly at a gcell line); the ECO stage and the stages on the routed
  base reroute those nets with the changed cells' nets and the nets of
  the cells within 0.3 um of them; no stage of run 21 stopped on it
- eco2's hand-off timing: the ECO revisions' DEF rebuild had left the
  database without layer and via resistances, so the flow's `final.spef`
  of eco2 had no via resistance (run 19e's hand-off read
  `u_output.credit[98]` 17 ps better than sign-off); the rebuild now sets
  the platform's figures and stops if they are missing

Closed since release 1.3, in main's flow (run 27 is its whole `make
signoff`, record runs/27_main_signoff.rst):

- every register is clocked in scan mode in the flow's own sessions and
  the hand-off SDC (`make clock-coverage`, 0 of 11,442 clock pins without
  an arrival in either mode at either corner on run 27's layout; 8,480
  with the old constraint on run 21's)
- the trunk as the default tree (flow/clock_trunk.tcl; `CLOCK_TREE=builder`
  keeps release 1.3's tree), with the hold cell recovery at global route
  (flow/hold_recover.tcl, record 24) and the trunk's rule of doubled
  spacing, which routes with no violation (M2 to M7 are rect-only
  layers). Run 27's registers sit 395.0 ps from the clock port on average
  at the slow corner (run 21: 462.7 ps), and its base's cells take
  10,844 um2 (run 21: 11,309)
- the goal `cell_area_um2` (at most 10,900) is met by the base in run 27
  (10,844 um2) and its pending row is gone
- the last-violation stage repairs slew to the 12% margin and clock-path
  slew on the extracted wires: a repeater for far clock loads, a size up
  for a driver (clock gates through ICGx1 to ICGx5), and for a driver at
  its largest size a copy on the same inputs that takes the half of its
  loads away from it (eight clock gates in run 27). The project's
  clock-slew script then reads no clock pin over 60 ps at any corner or
  mode (worst 59.1 ps, slow corner, the input of a copied gate), and
  sign-off's clocks and electrical checks pass
- a routed base or ECO revision is timed one corner a session; its setup
  misses under 5 ps get their cells sized, and each endpoint under 5 ps of
  hold gets delay cells on the pin of its hold path nearest the endpoint
  whose setup covers them (flow/hold_place.tcl), as the ECO stage's own
  hold cells for the patch do. ECO 1's hold endpoint `in_ready`, whose
  input path from the intake's held page has little setup on the trunk,
  takes its two delay cells on ECO 1's own gate input
- record 22: run 21's hold cells and clock power by cause

Open (signoff/pending holds the release 2.0 power goal):

- the delivered set, release 1.4, misses the cell-area goal as well as
  the power goal (its figures and status at the top of this file)
- `power_mw`: 183.15 mW for run 27's base against at most 182.0 (10.30
  mW of it in the clock network; run 21: 184.3 mW, 11.48 mW), pending for
  every revision
- release 2.0's clock targets, on run 27's final layout: insertion 395.0
  ps against at most 350 ps, 3,442 clock buffers against at most 2,000
  (2,512 of them the leaf balance's BUFx2 stages), hold cells not counted
  in run 27 (run 25's detailed-routed trunk: 4,814 against at most
  3,000), and clock power 10.30 mW against 20% under run 21's 11.48 mW
  (at most 9.18 mW). The port registers' worst arrival, 29.9 ps after the
  mean of 44.4 allowed, leaves little room to shorten the balance
- the clock-path slew holds by 0.9 ps at the slow corner (59.1 ps at
  `u_store.u_write_gate.u_icg_split_5_slew_copy/CLK` against 60): the
  copies load the nets that feed them, and the stage reads the copied
  nets on the extraction from before its changes, so it does not see
  that load; an ECO reroute near those gates can take the margin
- the trunk's levels: the port-clock stage gives single trunk nets a
  repeater each, so the levels' branches no longer match; the fix that
  review row CR-3 names, a repeater on every wire of a level alike, built
  at the tree stage, is not built
- run 27's base release-bar run was stopped to free memory for eco2 and
  has no verdict; with the power goal open it cannot pass
- the lock check was not applicable in run 21's sign-off runs (no locked
  set beside the clean clone); it passed in runs 20 and 23
- a stream of whole pages keeps the page period only at short read
  latencies, since the store holds two whole pages (review row BR-2)
- ECO 1's forward window, a miss against the requirement at both ends.
  Its start: the requirements forward a line accepted after the merge
  has read its directory entry, but the window of a codeword opens only
  at least three cycles after its last read-back beat, so a copy accepted
  between the directory read and that beat stays late and flags the page
  (review row E1-1, whose fix bounds the intake's wait this way; a line
  forwarded without closing the intake needs its place written into the
  lane's queue entry, which changes the 320 entry registers that the
  netlist change keeps, and no such change has been designed within the
  limit of 150 cells). Its end (review row E1-5): the window ends at the
  lane's fetch, not when the line enters its encoder. The documents state
  the window as built
- the base bench expects pslverr for a read set up in the first cycle
  after `rst_n` rises and for a core reset at a read's setup phase, where
  the interface allows either outcome within three `pclk` cycles of an
  edge of `rst_n`; the bench is locked, so it stays stricter than the
  documents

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
| `make signoff` | the whole flow to the routed base, then the base's fill, views, timing reports, sign-off run, release bars and project checks beside both ECOs with their sign-off runs and release bars, then the eco2 hand-off; run 27 routed the base in 3 hours 21 minutes from an empty folder and its ECO chain, with eco2 run again after its patch session was killed for memory, ended 2 hours 32 minutes later (`RECORD=1` writes runs/signoff.csv). Two at once do not fit in 47 GB of memory, and in run 27 three sign-off runs beside eco2's patch session did not either |
| `make handoff` | the base's hand-off views and reports in build/handoff/base |
| `make handoff-excerpts HANDOFF_DIR=... EXCERPT_OUT=...` | each clock's worst setup and hold paths from a hand-off's reports, the IR report's head and the file sizes, for runs/ |
| `make eco-signoff` | ECO 1 on the routed base and ECO 2 on eco1's routed database (started as soon as that is written), each patched, routed, filled, reported against the cell limits, signed off with its own configuration and checked by the scan shift simulation of its netlist and the four-state simulation of its patched RTL (`RECORD=1` records each under its name; `ECO_BASE=` names another build of the base, `CLOCK_TREE=builder` for a base of the builder's tree) |
| `make release-ecos` | release 1.4: release 1.3's base from the flow of commit 02398d0, in a work tree of that commit under build/ (`RELEASE_BASE_TREE=` names another), then `make eco-signoff CLOCK_TREE=builder` on it beside the base's fill and sign-off run; in run 26 the base was routed in 2 hours 54 minutes by `make trim` in the work tree, which `make release-ecos` then found up to date, and eco2's sign-off run ended 2 hours after that in run 26, whose eco2 release-bar run was cut off by its machine's shutdown |
| `make eco-handoff` | the eco2 hand-off in build/handoff/eco2 |
| `make clock-coverage` | a clock arrival at every register and macro clock pin of the final layout, in both modes at both corners (`make clock-coverage-fails` shows it reject `scan_en` held at 1 on the port) |
| `make ... BALANCE_CELLS=delay` | leaf balance chains of HB4xp67 delay cells with a BUFx2 at the pin, in place of BUFx2 chains; a trial |
| `make ... CLOCK_TREE=builder` | the stages from the clock tree on with OpenROAD's builder, release 1.3's tree, in place of the default trunk (flow/clock_trunk.tcl, with chains regrouped by clock leaf) |
| `make clock-tree-report` | the clock-tree report of the final layout at both corners (`make clock-tree-report-fails` shows it stop on a design without a tree) |
| `make reports` | timing reports of the final layout for each mode and corner (build/wbp/reports) |
| `make eco-bench VARIANT=eco1` | the whole bench on a variant (eco1, or eco2 with both ECOs) |
| `make eco-flow VARIANT=eco2only` | ECO 2 alone on the routed base |
| `make views` | abstract LEF, Liberty for each corner and the SDC of the routed block |

Tools: the machine's `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and,
for `make model`, Rumur. Make stages are redone when the content of their
inputs changes; `build` may be a link to a cache folder.
