Runs 26 and 26e: ECO 1's forward clears older copies, both ECOs again on release 1.3's base
============================================================================================

ECO 1 forwards a late line into the write-back it came late for and
drops the line's directory write, so that the line's field stays as the
merge cleared it. An older copy of the same line can be in the page's
slot by then. When a copy A is accepted after the merge has read the
line's word but before the line's codeword has its read-back, A is late
and not forwarded, and its field is written into the page's slot. A newer
copy B accepted once the codeword's read-back is present and before the
lane fetches the line is held and carried. Dropping B's write left A's
field valid, so at the end of the write-back the slot went back to OPEN
holding A, the page was flagged for rewrite, and its next write-back
carried A, which programs the die back to the older data. The same
happened when B opened a new slot of the page because A had filled the
old one.

The fix lets the dropped write act as a merge clear of the word: while
``line_kept`` is clear, ``op2[1]`` reads 1 and ``op2[0]`` reads 0, so the
directory writes the word without the ACTIVE page's fields and
``clear_slots`` lowers the slots' valid counts, and ``dir_rsp_valid`` is
held low so that the merge takes no response. In the netlist script this
is four gates: an inverter on ``line_kept``'s output, an OR2 that forms
"not dropped" from ``op2[0]`` and ``line_kept``, an AND2 behind
``op2[1]`` and an AND2 on the D pin of ``dir_rsp_valid``, all with inputs
from flip-flops. The response registers load on a dropped write as they do
on a merge clear, and nothing reads them until the next response reloads
them.

Test
----

The ECO 1 bench's run late gains the test forward over a late copy, in
the same slot and in a new slot (the page's slot filled to 64 lines by 63
lines at offsets 0xE0 to 0xFF and A). The bench's read path holds back
codeword 12 of the write-back (``held_codeword``), A of line 0xCB is sent
once codewords 0 to 11 have left, codeword 12 is released, and B is
offered 14 cycles after its last read-back beat. After the write-back the
test checks that B was carried, that ``REWRITES`` did not change, that
``STATUS`` bit 1 is clear and no slot is left in use, and that the page's
next write-back carries B at 0xCB.

On the RTL before the fix the late run ends with 12 errors, among them::

  ERROR cycle 508028: forward over a late copy: REWRITES went from 113 to 114 over write-back 325 of page d5a5ea2e, which carried the newest copy of line d5a5ea2ecb (accepted at cycle 507476, late copy at 507428)
  ERROR cycle 509330: forward over a late copy: write-back 326 of page d5a5ea2e carries the older copy accepted at cycle 507428 at offset cb, first offered at cycle 509106, not the newest copy accepted at cycle 507476
  ERROR cycle 512651: forward over a late copy, new slot: write-back 328 of page 53dc0f2f carries the older copy accepted at cycle 510684 at offset cb, first offered at cycle 512427, not the newest copy accepted at cycle 510804

The bench's scoreboard also flags the next write-back's data ("is not
the read-back copy ... and no copy is dirty"). With the fix the late run
passes with seeds 1 to 4, and ``make eco-bench`` passes all twelve runs
on eco1 and on eco2. The run's ``REWRITES`` check of ``final_checks``
allows 76 to 120 flags, so only the new test's own checks catch the extra
flags. B is forwarded when offered 3 to about 85 cycles after the last
read-back beat in this setup; outside that the test reports that its setup
failed rather than passing.

Before the routed base existed, the netlist script was applied to run 26's
placed database (``6_place.odb``, the stage's netlist edits only, no
route) and the sign-off command's equiv and rtl checks were run on it
against the patched RTL and its synthesis: both passed (124 cells added,
9 of them flip-flops; rtl rests on random cycles for 401 of 36,654
compare points, as sign-off notes).

The frozen check's except list
------------------------------

The ECO cell report wrote every moved start cell into the ``[frozen]``
except list of the ECO sign-off configurations, so a moved macro or
clock-tree buffer was excused before the check ran. The list now names
only the start gates that the patch removed and the new flops. On a copy
of the patched placed database with the macro
``u_die_queue.u_sram.u_macro`` moved by 0.54 um, the frozen check fails
("placement: 1 changes: u_die_queue.u_sram.u_macro (was 241.38 8.16 R0,
is 241.92 8.16 R0)") and passes on the unmoved copy (9 except names, the
new flops).

Run 26: release 1.3's base rebuilt
----------------------------------

``make release-ecos RELEASE_BASE_TREE=/var/cache/wbp/base RECORD=1``
built release 1.3's base in a work tree of commit 02398d0 with an empty
build folder: synthesis at 17:06, the routed base (``8_5_trim.odb``) at
20:00:40, 2 hours 54 minutes (run 21: 3 hours 6 minutes on its machine).
Detailed route ended with no violation at 18:34. The base's fill and
sign-off run (4 threads, that commit's ``signoff/wbp.toml``) then ran
beside the ECO chain and ended::

  SIGNOFF PASS wbp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check found no locked set beside the work tree, as in run 21.
The record check passed: every figure lies within its tolerance of run
21's row in that commit's runs/signoff.csv, and the main ones are equal:

=====================  ============  ============
figure                 run 21        run 26
=====================  ============  ============
setup slack            +8.83 ps      +8.83 ps
hold slack             +5.122 ps     +5.122 ps
power                  184.338 mW    184.338 mW
cell area              11,309.4 um2  11,309.4 um2
wire length            843,427 um    843,427 um
timed endpoints        50,514        50,514
cells after synthesis  57,997        57,997
=====================  ============  ============

Clock power reads 11.48 mW, IR drop 2.03% (14.2 mV) and the clock-pin
slew 36.3 ps, as in run 21. Run 26 is therefore taken as run 21's base
rebuilt, signed off again on this machine.

Run 26e: both ECOs on it
------------------------

Once the base was routed, ``make release-ecos`` started the ECO chain of
commit 4dd6c59 (``make eco-signoff CLOCK_TREE=builder`` with
``ECO_BASE`` on run 26's build and ``RECORD=1``), eco1's sign-off run at
5 threads and eco2's at 6, while the base was filled and signed off
beside it. eco1 was patched and routed by 20:20 and given its hold cell
by 20:40, and eco2 was routed by 21:10.

==========================================  =========================  =========================
figure                                      eco1                       eco2 (both ECOs)
==========================================  =========================  =========================
cells added (cell report)                   127                        120
of them                                     124 of the script, 2 wire  120 of the script
                                            buffers, 1 HB2xp67 hold
                                            cell
cells removed, moved, resized               0, 0, 0                    2 (the OA33 and AO33
                                                                       that ECO 2 replaces),
                                                                       0, 0
nets rerouted (sign-off)                    1,144 (run 21e: 1,032)     432 (run 21e: 406)
hold cells of the ECO stage                 1 (``u_intake.line_addr``  0
                                            ``[28]``, 4.49 ps in scan
                                            mode at the flow's
                                            extraction)
setup, hold at sign-off                     +8.83 ps, +5.12 ps         +7.58 ps, +5.12 ps
power, cell area                            184.38 mW, 11,327 um2      184.42 mW, 11,347 um2
scan chains of the final netlist            80 to 461 flops            80 to 470 flops
sign-off                                    SIGNOFF OPEN, 28 passed,   SIGNOFF OPEN, 28 passed,
                                            open: goals                open: goals
==========================================  =========================  =========================

eco1's sign-off run ended::

  SIGNOFF OPEN wbp-eco1 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every check passed, lock, frozen, equiv, rtl, gatesim and bench among
them, except the goals check, whose two failing items, ``power_mw`` 184.38
against 182 and ``cell_area_um2`` 11,327 against 10,900, are release 2.0's
locked goals on the pending list. The record check wrote the figures to
runs/signoff.csv and compared none. The project's checks on eco1 passed:
scan shift through all 26 chains of the final netlist, a clock arrival at
all 11,451 register clock pins in both modes at both corners, the
four-state reset simulation of the patched RTL, and the cell report's
failing case (2% of the cells moved is rejected).

eco2's sign-off run ended::

  SIGNOFF OPEN wbp-eco2 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

with the same two goal items open (184.42 mW, 11,347 um2) and every other
check passing. Its worst setup paths end on the credit counters through
ECO 2's cells (``u_output.credit[49]`` and ``[98]`` at +7.6 ps), and its
hold is +5.12 ps, the base's own worst path, where run 21e read +4.48 ps
on ``in_addr[28]``. The ECO stage found no endpoint of eco2 under 5 ps of
hold at either corner. Scan shift through all 26 chains (80 to 470
flops), the clock arrival at all 11,468 register clock pins, the
four-state reset simulation of the patched RTL, and eco2's hand-off views
and timing reports ran beside its sign-off run and passed.

Each revision's sign-off run is followed by a run of its release bars
(``--release``), which allow no open row. eco1's ended SIGNOFF FAIL, 29
passed, failed: goals, on the same two goal items. eco2's release-bar run
was still going when the machine that ran it was shut down, so it has no
verdict, and ``make release-ecos`` did not reach its end. With it went
the build folder, so eco2's hand-off views and timing reports, which had
been written, are not excerpted here. The base's release bars are not
part of ``make release-ecos`` and were not run.

What was not run
----------------

The four-state reset check elaborates the patched RTL, not a netlist, and
has no failing case. The base's project checks (clock slew, clock-tree
report, scan shift, four-state, floorplan) were not run again on run 26;
run 21's stand for the same flow. The forward window still opens only
after the codeword's last read-back beat (design review row E1-1), and
still ends at the lane's fetch (row E1-5).
