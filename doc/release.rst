Batik-WBP release 1.0
=====================

Release 1.0 is the commit that brings this note. Its figures come from
run 13 of the runs (record 13): the base from ``make signoff RECORD=1`` on
a clean checkout, and both ECOs through the ECO stage, their own sign-off
configurations and the project's checks on that base. **No revision is
signed off.** The verdicts below are the sign-off command's, as it gave
them.

What is delivered
-----------------

For each revision that chip integration takes, ``make`` builds the
hand-off (section Hand-off views of the Batik-WBP integration notes):

* ``build/handoff/base`` from ``make handoff``: the base revision;
* ``build/handoff/eco2`` from ``make eco-handoff``: the base with ECO 1
  and ECO 2.

Each holds the GDS with fill, the routed database, the netlist, the
abstract LEF, Liberty timing models at the slow and fast corners, SPEF for
each corner (one extraction, since the kit's rules hold one RC corner),
the SDC of the functional and scan modes, setup and hold reports for each
mode and corner, and the IR report of the revision's sign-off run. The
eco1 revision is built, signed off and checked on the way to eco2 and has
no hand-off of its own. The repository holds the RTL and bench, the ECO
patches (eco/), the constraints, the flow, the sign-off configurations
(signoff/), the specification, interface, integration notes, design review
and protocol models (doc/), and the records of the runs (runs/). Short
excerpts of the hand-off reports are in runs/13_handoff_excerpts.txt
(base) and runs/13_eco2_handoff_excerpts.txt (eco2).

Verdicts
--------

========================  ==================================  ===========================================
revision                  sign-off run                        verdict
========================  ==================================  ===========================================
base                      ``signoff/wbp.toml``, run 13        SIGNOFF OPEN: 26 passed; open: slack, clocks
base, release bars        ``signoff/wbp.toml --release``      SIGNOFF FAIL: 27 passed; failed: slack, clocks
eco1                      ``signoff/eco1.toml``, run 13       SIGNOFF OPEN (26 passed; open: slack, clocks)
eco2                      ``signoff/eco2.toml``, run 13       SIGNOFF OPEN (26 passed; open: slack, clocks)
========================  ==================================  ===========================================

A verdict of OPEN means that every failing check is on a row of
signoff/pending; the release bars allow no open row, so the base's open
slack and clocks fail there.

What is open
------------

* Base: setup -26.9 ps at 47 endpoints at the slow corner, seven intake
  port registers up to 100.4 ps from the mean clock arrival, and one
  clock-tree repeater at 130.1 ps of input slew (the project's clock-slew
  script). Records 12 and 13 give the diagnosis.
* ECO 1: 2,008 cells added against a limit of 150, and setup -119.1 ps
  on the landing buffers' shift control, besides the base's misses.
* ECO 2: 16 cells added, within the limit, and setup -156.1 ps at 576 endpoints on
  the enable of the output's clock gate, besides eco1's misses.
* The sign-off command's lock check has no lock beside an ECO's patched
  tree and reports N/A there.
* A stream of whole pages keeps the page period only at short read
  latencies (review row BR-2).

Differences between base and eco2
---------------------------------

The two revisions share the outline, pins, power grid, keep-out, macros
and clock tree. In eco2 a dirty line accepted after the merge has read its
directory word, but before that line enters an encoder, is forwarded into
the merge (ECO 1), and a codeword is released to a die only when its
credits cover all 67 beats (ECO 2), as the interface's section on the ECO
variants states.
