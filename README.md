# Batik-WBP

Batik-WBP is the write-back page packer of a CXL flash memory-expansion
controller. It gathers dirty 64-byte lines evicted by the DRAM cache into
16 KB flash pages, merges each page with its unchanged data read back from
flash, encodes every 1 KB codeword with a binary BCH code over GF(2^14)
(t = 24, 336 parity bits padded to 48 bytes) in two 64-bit lanes, and sends
the codewords to 16 flash dies under per-die credits. It is one flat block
in ASAP7 with 16 SRAM macros, timed at the slow corner (SS, 0.63 V, 100 C)
with a core clock of 888 ps (1.125 GHz).

Release 1.4 is the commit that brings this README and its section of
the release note doc/release.rst. It takes both ECOs through the ECO stage
again after a mend of ECO 1 (design review row E1-7): a forwarded line's
dropped directory write now clears the older fields of its line in the
ACTIVE page's slots, where a late copy left there before the forward had
outlived it and gone out with the page's next write-back. Both revisions
start from release 1.3's base, the flow of commit 02398d0 with OpenROAD's
tree builder, which `make release-ecos` builds in a work tree of that
commit (this commit's own flow builds the trunk, which has no signed-off
base). Run 26 is that base, built from the RTL into an empty folder by
`make trim` in the work tree, then signed off again by `make release-ecos
RECORD=1`, which found the base up to date and ran the ECO chain of
commit 4dd6c59 (whose flow, scripts and RTL this commit keeps) on it as
run 26e (record runs/26_forward_clear.rst). The run's machine was shut
down while eco2's release-bar run was still going, so that run has no
verdict and the make did not reach its end; eco1's release bars ended
SIGNOFF FAIL on the goals alone (29 passed).

| revision | sign-off verdict | open |
|---|---|---|
| base (run 26, the flow of commit 02398d0) | **SIGNOFF PASS**, 28 passed (lock not applicable: no locked set beside the work tree); every recorded figure equals run 21's | none of the sign-off command; the project's base checks were not run again (run 21's stand for the same flow) |
| eco1 (run 26e) | **SIGNOFF OPEN**, 28 passed | the two locked goals, pending (184.38 mW, 11,327 um2); 127 cells added, none moved or resized |
| eco2 (both ECOs, run 26e) | **SIGNOFF OPEN**, 28 passed | the two locked goals, pending (184.42 mW, 11,347 um2); 120 cells added and 2 removed, none moved or resized |

Release 1.3 (run 21, record runs/20_release_run.rst) is one `make
signoff RECORD=1` from a clean checkout of commit 02398d0: 4 hours 44
minutes, exit 0, SIGNOFF PASS for the base (27 passed) and for both ECO
revisions of its day (28 passed each), which run 26e replaces. Its
routed database equals, byte for byte, run 15's and run 20's at every
stage that they share. The stages on the routed database route
incrementally (the nets of the changed cells, of the cells within 0.3 um
of them, and the nets cut on a pin at a gcell line), and every timing
session on the routed database reads the extracted wires before the
constraints, so the hand-off timing reports read what sign-off reads in
the functional mode.

Release 2.0 (main's own flow, not released) recovers power and area in
the clock tree and the hold repair. Its locked goals, `power_mw` at most
182.0 and `cell_area_um2` at most 10,900 for every revision, stand in
signoff/pending with run 21's figures (184.3 mW, 11,309 um2). Since
release 1.3's commit, main has changed the scan-mode constraints (every
register is now clocked in scan mode in the flow's own sessions, checked
by `make clock-coverage`), gives each hold cell at the global-route stage
the smallest delay cell that keeps the margin (record
runs/24_hold_recovery.rst), builds the trunk of trial T5 as its default
clock tree (commit 427171b; `CLOCK_TREE=builder` keeps release 1.3's
tree), and gives the last-violation stage a clock-path slew step on the
extracted wires, for the clock-pin slew on which run 24c failed
sign-off. Run 25 (record runs/25_trunk_run.rst) is `make signoff
RECORD=1` from a clean clone of commit 427171b with the locked set beside
it. It routed the trunk from the RTL with no violation and went through
the repair stage's two rounds and the port-clock stage, and was in the
last-violation stage 5 hours 34 minutes after its start (on a machine
slower than run 21's) when it was stopped at its session's end, so it has no sign-off figures. On its
detailed-routed database the registers sit 369.0 ps from the clock port
on average at the slow corner (run 21: 462.7 ps; target at most 350),
behind 3,434 clock buffers (3,391; at most 2,000) and 4,814 hold cells
(8,839; at most 3,000). Its extracted trunk reads 65 to 92 ps of slew on
the root and first-level wires, since the trunk was derived for
double-width wires and its rule now doubles the spacing only, and the
new slew step left eight clock gate outputs whose leaves read up to
62.6 ps at the slow corner.

Run 24c, the builder's tree with the hold cell recovery (commit 40e67db,
from run 21's placed database), reached a routed and filled base of
11,099 um2 and 184.21 mW, setup +5.61 ps and hold +5.41 ps; its sign-off
run ends SIGNOFF FAIL, 27 passed with the lock, failed on one register's
clock-pin slew (66.9 ps against 60), goals open. No run of main's flow
has passed sign-off yet, so release 1.3's figures below (run 21, commit
02398d0) are the signed-off state, and `make signoff` on main is
expected to end with the release bars failing on the two pending goals.

Release 1.3's first base (runs 19 and 19e, commit 847b644) was signed off
from run 15's repair stage, taken over by signature, not from a clean
checkout. Releases 1.1 and 1.2 (runs 17 and 17e) signed off the base and
both ECOs with the project's clock-slew script failing at 67.0 ps on the
tree repeater `wire9050`. Release 1.0 (run 13) left the base at -26.9 ps
of setup at 47 endpoints. Trial T4 (runs/T4_region_tree.rst) planned a
clock tree by region and was not taken into the flow.

![run 21's layout: cell density in 2 um tiles, macros grey; store macros along the north edge with the intake above their channels, read-back macros south-west, staging on the east edge](runs/layout_final.png)

## Targets and results

Figures come from the runs named in the last column (runs/ has the table,
runs/signoff.csv and a record of each run that decided something).

| target | required | measured | source |
|---|---|---|---|
| throughput, sustained workload and whole pages | at most 1,072 cycles a page | 1,072 in both streams | bench, run 21 |
| core clock, placed, slow corner | 888 ps, worst slack no worse than -44 ps at placement | worst +12.4 ps, total 0 | run 13 |
| core clock, signed off | 888 ps with extracted parasitics, all corners | setup +8.8 ps at the slow corner (`lane[1].u_bch_lane.out_first` to `state[306]`), TNS 0 (run 19: +8.1 ps; run 15: -67.1 ps) | run 21 |
| hold | met at every corner | +5.1 ps (fast corner, `u_store.write_line[13]` to `u_intake.line_data[77]/SI`; run 19: +4.6 ps) | run 21 |
| cells | about 48,000 | 57,997 after synthesis (LANES = 2) | run 13 |
| outline | fixed at RTL freeze, at most 65,556 um2 | 65,556 um2 (280.368 x 233.820 um) | run 13 |
| utilization | 46% at the start | 46.01% at the floorplan | run 13 |
| SLVT cells | at most 25% | 170 of 72,196 cells (0.24%), logic cells of the setup repairs | run 21 |
| scan chains | at most 500 flops each | 26 chains of 80 to 454 flops, all shifted on the final netlist | run 21 |
| keep-out, pin sides, macro rows | as the floorplan section states | floorplan check passes on the final database | run 21 |
| routing, DRC, LVS | clean | no router marker; drc and lvs pass | run 21 |
| static IR drop | at most 3% a rail | 2.03% (14.2 mV) at 184.3 mW, 2.16 mW of it leakage | run 21 |
| slew | Liberty limits (320 ps) | no pin over; worst 288.6 ps (fast corner, `_099826_/B`) and 281.2 ps (slow corner, `_096989_/A`); the fast corner's is outside the 12% margin (281.6 ps) that the port-clock stage keeps for ECO reroutes (run 19: 317.4 ps) | run 21 |
| clock-path slew | at most 60 ps | 36.3 ps at sign-off (typical corner); the project's script, at every corner and mode: 52.8 ps at the slow corner on `wire9044/A` behind the clock port and 42.4 ps at the fast one (run 17: 67.0 ps on `wire9050/A`) | run 21 |
| port registers | within 44.4 ps of the mean arrival | 0 of 1,810 over, worst 27.1 ps at sign-off; the clock-tree report, without derates, 26.9 ps (slow corner) and 27.6 ps (fast) after the mean (run 15: 7 over, up to 118.7 ps) | run 21 |
| mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | run 21 |
| coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches | run 21 |

The project's clock-tree report (`make clock-tree-report`) on run 21's
final layout, without OCV derates:

| figure | slow corner | fast corner |
|---|---|---|
| register insertion delay, mean | 462.7 ps | 274.4 ps |
| register insertion delay, minimum to maximum | 435.9 to 489.6 ps | 258.9 to 302.0 ps |
| register spread | 53.8 ps (run 15: 147.6 ps) | 43.1 ps (run 15: 113.2 ps) |
| macro insertion delay, mean (spread) | 427.3 ps (37.7 ps) | 254.1 ps (31.8 ps) |
| stages from the clock port | 14 to 22 | 14 to 22 |
| tree cells | 3,391 buffers and 122 clock gates | the same |
| port registers over 44.4 ps from the mean | 0, worst 26.9 ps | 0, worst 27.6 ps |
| worst setup path at the corner, uncommon clock delay (launch, capture) | 315.4 and 272.3 ps | 103.7 and 99.8 ps |

The cell count is 20% over the plan's estimate. The two BCH lanes take
about 17,400 cells each, most of them the XOR trees of the parity update,
and no logic was added or removed to reach a figure.

## Revisions

Both revisions of run 26e (record runs/26_forward_clear.rst), each on its
own routed database, with the figures of its sign-off run and of the
project's cell report.

| target | required | eco1 | eco2 (both ECOs) |
|---|---|---|---|
| start database | base, then eco1 | run 26's base, routed | run 26e's eco1, routed |
| bench on the patched RTL | every run passes | 16 of 16 (all twelve runs, the new forward test in run late) | 16 of 16 (all twelve runs) |
| equivalence to the patched RTL | proved | equiv and rtl pass | equiv and rtl pass |
| cells added | at most 150 | 127 | 120 (2 removed) |
| cells moved or resized | at most 1% | 0 | 0 |
| nets rerouted | as few as the route allows | 1,144 (run 21e: 1,032) | 432 (run 21e: 406) |
| macros, grid, clock tree, placement | unchanged | frozen passes (9 except names, the new flops) | frozen passes |
| setup, slow corner | met | +8.8 ps | +7.6 ps (`u_output.credit[49]`, through ECO 2's cells; run 21e: +6.2 ps) |
| hold | met | +5.1 ps | +5.1 ps (run 21e: +4.5 ps) |
| slew | Liberty limits (320 ps) | no pin over (electrical passes) | no pin over (electrical passes) |
| static IR drop | at most 3% a rail | 2.03% (14.2 mV) at 184.4 mW | 2.03% (14.2 mV) at 184.4 mW |
| scan shift through every chain of the final netlist | pass | pass (26 chains, 80 to 461 flops) | pass (26 chains, 80 to 470 flops) |
| four-state reset, on the patched RTL (no netlist read) | pass | pass | pass |
| sign-off verdict | SIGNOFF PASS | **SIGNOFF OPEN**, 28 passed | **SIGNOFF OPEN**, 28 passed |

The ECO stage routes again the patch's nets, the nets of the cells
within 0.3 um of it and the few nets whose kept wire ends on their own
pin at a gcell line, where DRT-1231 comes from (record 18), and then gives
delay cells to any endpoint that the patch leaves under 5 ps of hold,
timed one corner a session. The generated `[frozen]` except list names
only the start gates that a patch removes and the new flops, so the
frozen check judges every moved cell.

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
- the base signed off: run 21's sign-off run ends SIGNOFF PASS (27
  passed), recorded as wbp in runs/signoff.csv: setup +8.8 ps, hold
  +5.1 ps, no port register over 44.4 ps from the mean (worst 27.1 ps),
  clock-pin slew 36.3 ps at the typical corner, IR drop 2.03%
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
- ECO 1 on run 26's base (run 26e): every check of its sign-off run
  passes but the goals (SIGNOFF OPEN, 28 passed, recorded as wbp-eco1);
  127 cells added, none moved or resized, setup +8.8 ps and hold +5.1 ps
- ECO 2 on run 26e's eco1: likewise (SIGNOFF OPEN, 28 passed, recorded as
  wbp-eco2); 120 cells added and 2 removed, none moved or resized, setup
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

Closed since release 1.3 (main, not yet in a whole `make signoff`):

- every register is clocked in scan mode in the flow's own sessions and
  the hand-off SDC (`make clock-coverage`, 0 of 11,442 clock pins without
  an arrival on run 21's layout; 8,480 with the old constraint)
- the last-violation stage repairs slew to the 12% margin, and a routed
  base or ECO revision is timed one corner a session and given delay cells
  for any endpoint under 5 ps of hold. Run 23 (run 21's port-clock
  database through these stages of commit f1c4bf3, filled and signed
  off, not a clean-checkout run): SIGNOFF OPEN, 28 passed, lock and record
  passing, open only the two pending goals; setup +8.83 ps, hold +5.42
  ps, worst slew 281.2 ps (slow) and 258.3 ps (fast), port registers
  within 27.1 ps. Its release-bar run had not ended when this was
  written. On run 21's eco1 the new ECO stage gives eco2 +5.12 ps of hold
  (run 21e: +4.48 ps), 121 cells added, 424 nets rerouted (not signed off)
- record 22: run 21's hold cells and clock power by cause
- hold cell recovery at the global-route stage (flow/hold_recover.tcl,
  record 24): each hold cell takes the smallest HB cell that keeps the
  stage's 10 ps margin, or goes, and the hold repair of both modes runs
  again. From run 21's placement with the builder's tree (run 24c, commit
  40e67db) the stage ends with 7,933 hold cells (621 um2) against run
  21's 8,516 (869 um2), 11,028 um2 of cells against 11,275, setup +0.6 ps
  and hold +5.0 ps on the global route; with the trunk (run 24d) 4,498
  hold cells and 10,752 um2. Run 24c's final database has 8,622 hold
  cells (692 um2, run 21: 8,839 and 902 um2) and 11,099 um2 of cells,
  since the first repair round on the extracted base puts back 629 cells
- the trunk's rule: M2 to M7 are rect-only layers, and the double-width
  trunk wires left 222 Rect Only violations after detailed routing
  (trial T5f, run 24d); the rule now doubles the spacing only (commit
  c05ad0b), and run 24g's detailed route of the trunk ended with no
  violation (10,790 um2 and 4,830 hold cells at global route, balance
  target 405.6 ps); run 25's detailed route of the same trunk, from the
  RTL, ended with no violation too, and its repair stage's two rounds
  routed clean
- the trunk is the default tree (commit 427171b): on run 25's
  detailed-routed database the project's clock-tree report reads the
  registers 369.0 ps from the port on average at the slow corner (run
  21: 462.7 ps), 8 to 13 stages (14 to 22), and the hold census counts
  4,814 hold cells of 383.6 um2 (run 21's final database: 8,839 and
  901.6 um2)

Open (signoff/pending holds the two release 2.0 goals):

- `power_mw` 184.3 against at most 182.0 and `cell_area_um2` 11,309
  against at most 10,900 (run 21; run 23 the same; run 24c 184.21 mW and
  11,099 um2, not signed off)
- release 2.0's clock targets, measured on run 25's detailed-routed
  trunk (record 25) before the repairs on the routed database: insertion
  369.0 ps against at most 350 ps, 3,434 clock buffers against at most
  2,000 (2,519 of them the leaf balance's BUFx2 stages, which pad the
  leaves to the 405.6 ps target of the slowest), 4,814 hold cells against
  at most 3,000 (767 of the functional endpoints that need them are input
  registers whose input delay is set against the clock port), and clock
  power not yet measured by sign-off on the trunk (target 20% under run
  21's 11.48 mW). Attempts so far: trial T4's region tree, the trunk
  (T5, runs 24d and 24g, run 25), delay-cell balance chains (run 24e,
  165 of 2,603 balance cells saved) and the hold cell recovery (record
  24); the port registers' worst arrival on the trunk, 43.4 ps after the
  mean of 44.4 allowed, leaves little room to shorten the balance
- the trunk's slew on the extracted wires (record 25): the trunk was
  derived for double-width wires, and with the spacing-only rule its
  root and first-level wires of 117 to 127 um read 65 to 92 ps at the
  slow corner in run 25, and taps that drive clock gate copies 30 to 52
  um away up to 98.6 ps. The port-clock stage gave 13 trunk nets one
  repeater each, so the levels' branches no longer match. The fix that
  review row CR-3 names, a repeater on every wire of a level alike, built
  at the tree stage, and a leaf driver between a tap and far gate copies,
  are not built
- the ECO revisions have not run on a base with the hold recovery
- run 24c fails sign-off's clocks check and the project's clock-slew
  script: the port-clock stage found no leaf within 25 um for the port
  register `u_intake.line_data[341]`, which stayed behind `wire9050` at
  the end of a 66.6 um wire (69.6 ps at the slow corner, 66.9 ps in
  sign-off at the typical corner); run 21 had moved it onto a nearby leaf.
  Commit 427171b adds a clock-path slew step to the last-violation stage
  on the extracted wires (repeaters for far loads, drivers a size up);
  in run 25 it mended 5 of 13 nets and left 8 clock gate outputs, already
  the largest gate, whose near leaves read 50.2 to 62.6 ps at the slow
  corner (the project's script's limit is 60 ps)
- no whole `make signoff` has ended on main since release 1.3: run 25
  (commit 427171b) was stopped at its session's end in the last-violation stage,
  and on its machine the flow took 5 hours 25 minutes to reach that
  stage; `make signoff` now runs the release bars, which fail while the
  two goals are pending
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
| `make signoff` | the whole flow to the routed base, then the base's fill, views, timing reports, sign-off run, release bars and project checks beside both ECOs with their sign-off runs and release bars, then the eco2 hand-off; 4 hours 44 minutes from a clean checkout (run 21; run 25, on a slower machine, had not ended after 5 hours 34 minutes; `RECORD=1` writes runs/signoff.csv). Two at once do not fit in 47 GB of memory |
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
