Runs 27 and 27e: main's flow signed off, trunk clock tree, both ECOs on it
===========================================================================

Run 27 is main's own flow (the trunk clock tree, the hold cell recovery
at global route and the stages on the routed database) from the RTL into
an empty build folder on one machine (15 cores, 47 GB), 4 threads a
session and 8 in detailed routing. Run 27e is both ECO revisions on run
27's routed base. The figures below come from the logs and sign-off
reports of these runs.

Timeline (UTC)
--------------

===========  ================================================================
time         step
===========  ================================================================
21:43:25     ``make trim`` of commit 82fb7be starts, build folder empty
21:55:17     detailed placement written
22:07:26     clock tree written (trunk)
22:46:59     global route and its repair written
23:22:49     detailed route written
00:05:02     repair stage, two rounds
00:24:28     port-clock stage written; ``make trim`` stopped there, and
             ``make signoff RECORD=1`` with this commit's last-violation
             and ECO stages started on it (the stages before read
             the same inputs in both commits, so their signatures held)
01:04:19     last-violation stage written: routed base; ECO chain and
             base sign-off start
01:13:58     base sign-off run (``--record``)
01:50:11     base release bars
01:58:12     eco2's patch session killed by the kernel for memory (15 GB
             resident) while three sign-off runs shared the machine;
             eco2 was started again at 02:10:52 (``make eco-flow
             VARIANT=eco2``, then ``make eco-signoff-rest VARIANT=eco2
             RECORD=1``), and the base's release-bar run was stopped to
             give it room, so that run has no verdict
02:52:36     eco2 routed again (``eco-flow`` status 0)
03:36:55     ``make signoff`` ends, status 1: the ECO chain and the eco2
             hand-off failed, both on the killed eco2 stage
03:44        eco1's release-bar run stopped, and eco1's sign-off
             configuration started again with the area row removed;
             eco2's sign-off run (``--record``) had ended SIGNOFF OPEN
04:37        eco1's run again ends SIGNOFF OPEN, 29 passed
===========  ================================================================

Base (run 27)
-------------

The sign-off run with ``--record`` ended SIGNOFF FAIL with 27 checks
passed and one failed, goals: ``power_mw`` 183.15 mW against at most
182.0, on the pending list, and ``cell_area_um2`` 10,844 um2 against at
most 10,900, met, so its pending row failed as no longer needed. The row
was removed and the run's sign-off configuration was run again on the
same build: SIGNOFF OPEN, 28 passed, open only the goals check's
``power_mw``.

========================  ==========================================================
figure                    run 27
========================  ==========================================================
setup, slow corner        +5.73 ps (``u_slot_tracker.state[1][1]`` to
                          ``u_slot_tracker.queue_page[27]``), TNS 0
hold                      +5.00 ps (fast corner), +12.6 ps (slow)
cell area                 10,844.4 um2 of 69,181 placed cells
power (typical corner)    183.15 mW: 141.36 in the macros, 10.30 in the
                          clock network, 2.16 leakage
static IR drop            1.90% (13.3 mV) on VDD, 1.35% on VSS
wire                      866,744 um, 847,727 vias, no router violation
slew                      worst 276.3 ps (slow), 271.3 ps (fast), limit 320
clock pins, sign-off      30.9 ps (typical corner), limit 60
port registers            worst 31.4 ps from the mean (slow corner), limit 44.4
========================  ==========================================================

The last-violation stage's clock-path slew step read 13 clock nets with
loads over its 50 ps target on the port-clock stage's extraction. It gave
four of them a repeater, stepped one delay buffer up a size and copied
eight clock gates at their largest size, ICGx5, each copy taking the half
of the gate's loads away from it, and its reading then showed no net over
the target. On the final
extraction the project's clock-slew script reads every clock pin at or
under 60 ps at every corner and mode: 59.1 ps at the slow corner on
``u_store.u_write_gate.u_icg_split_5_slew_copy/CLK``, a copy's clock
input, and 44.8 ps at the fast corner on ``clock_trunk_63/A``. The stage's
setup sizing on the routed base found no setup miss, and 7 delay cells
went to 7 endpoints under 5 ps of hold, each on the endpoint, whose setup
covered them.

ECO revisions (run 27e)
-----------------------

eco1 starts from run 27's routed base and eco2 from eco1's routed
database, each through the ECO stage of this commit.

ECO 1's patch took 124 cells. Its one hold endpoint of the patch,
``in_ready`` at -11.6 ps of hold on placement parasitics in both modes,
took its two delay cells on the patch's gate input ``eco1_ready_next/B``,
since the endpoint's setup could not cover them (a delay cell takes 85.4
ps at the slow corner, the median of 200 in the design). On the
clean-checkout run of commit 82fb7be that the project was told of, the
same endpoint had its cells on ``in_ready``'s data pin, and eco1 and eco2
missed setup by 84.2 ps from ``u_intake.held_page[25]``. The routed
revision had no setup miss under 5 ps and one hold endpoint under 5 ps,
given one delay cell. The cell report: 129 cells added, none removed,
moved or resized, 1,088 nets rerouted.

ECO 2's patch took 120 cells and removed 2, with no hold endpoint of the
patch. The routed revision read -18.62 ps of setup in the two-corner
session; the setup sizing resized 6 cells and read +5.59 ps after them,
and no endpoint was under 5 ps of hold. The cell report: 120 added, 2
removed, 6 resized, none moved, 456 nets rerouted.

=============  =================================  ==================================
figure         eco1                               eco2
=============  =================================  ==================================
setup (SS)     +5.65 ps                           +2.99 ps (``u_output.read_pointer[0]``
                                                  to ``u_output.credit[125]``)
hold           +5.08 ps                           +5.08 ps
cell area      10,861.9 um2                       10,882.4 um2
power          183.19 mW                          183.22 mW
IR drop        1.90% (13.3 mV)                    1.90% (13.3 mV)
wire           869,310 um                         871,018 um
verdict        FAIL, 28 passed, goals only: the   SIGNOFF OPEN, 28 passed, open:
               stale area row and the power       goals (power)
               goal
=============  =================================  ==================================

eco1's sign-off run read the pending list before its area row was
removed; its sign-off configuration run again on the same build with the
row removed ended SIGNOFF OPEN, 29 passed (the record check compared
against the figures of the first run), open only ``power_mw``. eco2's release-bar run had no verdict
either, and eco2's hand-off views were written but its hand-off copy was
not made, since ``make eco-handoff`` ran while eco2 was being rebuilt.
