Run 023: margin diodes and antenna closing, one make signoff from a clean checkout
==================================================================================

Run 022 showed that the three inputs over 200 in the strict antenna deck
(201.0, 200.8 and 200.6 on release 1.0) sit just under the limit in
OpenROAD's count, and that a diode beside every pin within 5% of its limit
clears them. Commit ``8c37106`` put that pass into the repair stage. A clean
clone of the repository at that commit, in an empty folder outside the
working tree with no ``build/`` folder, then ran

.. code-block:: text

   make signoff NUM_CORES=14

from 13:00:06 UTC. The margin-diode procedures were tried beside it at 4
threads on a copy of run 020's repair-stage database, where they found the
same 18 pins as run 022 and ended with 0 antenna nets.

Repair stage
------------

Up to its third antenna round the repair stage printed the same lines as
runs 020 and 021. The margin pass followed, and its reroute moved the miss
between two long nets:

.. code-block:: text

   GCI: antenna round 3 after the repair's route 497 s, 1705 fill cells cleared, 0 nets left, 0 router violations
   GCI: 18 pins within 5% of their cumulative antenna limit
   GCI: 18 margin diodes, 6041 fill cells cleared, 676 s, 0 router violations
   GCI: 3 antenna nets after the margin diodes
   GCI: antenna round 1 after the margin diodes 654 s, 3693 fill cells cleared, 1 nets left, 0 router violations
   GCI: antenna round 2 after the margin diodes 921 s, 1658 fill cells cleared, 1 nets left, 0 router violations
   GCI: timing repair stage 5412 s

The router's repair put its last diodes on ``net2810``, whose gates already
had two margin diodes. The net left at the end was ``net2792``. Its driver,
the repeater ``wire2793`` at (1188, 1168) um, feeds the ``A1`` inputs of four
``sg13g2_a22oi_1`` gates along the lower SRAM row, from x = 688 to 2222 um
at y = 733 to 741 um. ``check_antennas`` read ``_37654_/A1`` at 430.80 on
Metal4 against 200. ``net2810`` runs the same way, so each round that gave
one of the two nets a diode and routed it again pushed the other over the
limit.

Antenna closing stage
---------------------

A stage between the repair and the final database now lists every pin over
its limit or within 5% of it, gives it a diode beside the pin, routes its
net again, and repeats up to four times. The repair stage's database stays
as it was, so the stage was added without running the repair again. The
clone's ``make signoff`` was stopped during the GDS fill that followed the
repair stage, the clone was fast-forwarded to the new commit, and ``make
signoff`` was started again in the same folder. The same was done once more
for the second version below. Each time ``make`` rebuilt only the stages
whose inputs had changed, the closing stage and the stages after it.

The first version (commit ``cb0cced``) gave only the flagged pin a diode:

.. code-block:: text

   GCI: closing round 1, 1 antenna nets, 1 pins within 5% of their cumulative limit or over it
   GCI: near _37654_/A1 net2792 Metal4 430.80 200.00
   GCI: 1 margin diodes, 249 fill cells cleared, 547 s, 0 router violations
   GCI: closing round 2, 1 antenna nets, 1 pins within 5% of their cumulative limit or over it
   GCI: near _37883_/A1 net2792 Metal4 240.79 200.00
   Error: gci_antenna_close.tcl, 38 DRT-1231

The reroute of ``net2792`` put its next gate over the limit, and the second
round's detailed route stopped with DRT-1231, a pin without an access point.
``make`` then started the stage again under ``timing-report``, and that
attempt overwrote the log, so the pin that DRT-1231 named is not known.
The attempt was stopped, together with the sign-off command, which had
started on the older final database.

The second version (commit ``ea25ef9``) gives every input of such a net a
diode. It was started at 16:31:42:

.. code-block:: text

   GCI: closing round 1, 1 antenna nets, 1 pins within 5% of their cumulative limit or over it
   GCI: near _37654_/A1 net2792 Metal4 430.80 200.00
   GCI: 4 margin diodes, 1450 fill cells cleared, 596 s, 0 router violations
   GCI: closing round 2, 0 antenna nets, 0 pins within 5% of their cumulative limit or over it
   GCI: 0 antenna nets after the closing rounds
   GCI: 0 nets with pins and no wire
   GCI: antenna closing stage 705 s
   GCI: 0 antenna nets
   GCI: timing func slow setup WNS 0.127 ns, TNS 0.000 ns, hold WNS 0.099 ns, TNS 0.000 ns
   GCI: timing func fast setup WNS 3.226 ns, TNS 0.000 ns, hold WNS 0.012 ns, TNS 0.000 ns

.. list-table::
   :header-rows: 1

   * - stages
     - ended
   * - model, vectors, reset simulation, synthesis to placement and its gate
     - 13:05:14
   * - scan stitching and clock tree
     - 13:18:29
   * - routing (detailed route 2,541 s)
     - 14:33:18
   * - repair of the routed database (5,412 s)
     - 16:03:59
   * - antenna closing, second version (705 s)
     - 16:43:38
   * - final database
     - 16:46:22
   * - GDS with seal ring and fill, layout picture
     - 16:52:02
   * - timing report of 3 modes at 3 corners
     - 16:53:48

Beside the clone ran, at various times, the tool-row retry on run 020's
database, a CI dry run of commit ``7a470bc``, the mutant proofs and the
scratch trial above, so the stage times are longer than on an idle machine.

Sign-off
--------

The sign-off command ran inside ``make signoff`` (``signoff run
signoff/gci_chip.toml -j 10 --out build/signoff_full``, sign-off run 8),
with the own checks and the hand-off beside it:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  bench        17 of 17 items passed, 38 s
   PASS  placement    3 of 3 items passed, 58 s
   PASS  antenna      1 of 1 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  crossings    11 of 11 items passed, 229 s
   PASS  parasitics   3 of 3 items passed, 235 s
   PASS  electrical   28 of 28 items passed, 238 s
   PASS  slack        63 of 63 items passed, 246 s
   PASS  corners      15 of 15 items passed, 247 s
   PASS  coverage     3 of 3 items passed, 261 s
   PASS  grid         11 of 11 items passed, 400 s
   PASS  clocks       36 of 36 items passed, 407 s
   PASS  constrained  26 of 26 items passed, 408 s
   PASS  exceptions   3 of 3 items passed, 408 s
   PASS  sdc          31 of 31 items passed, 408 s
   PASS  macros       11 of 11 items passed, 445 s
   PASS  gatesim      24 of 24 items passed, 577 s
   PASS  power        5 of 5 items passed, 726 s
   PASS  ir           2 of 2 items passed, 1324 s
   OPEN  routing      4 of 5 items passed, 1921 s
           fail top_layer: 44 nets above Metal5: clk on TopMetal2 at 105.000 369.000 um, link_data[0] on TopMetal2 at 601.000 2592.000 um, ... and 39 more [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 1925 s
   PASS  rtl          6 of 6 items passed, 1946 s
   PASS  drc          3 of 3 items passed, 2356 s
   PASS  lvs          26 of 26 items passed, 2792 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN gci_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

Main figures, against run 021: placed cells 51,561 (51,533), cell area
1,000,297 um2 (1,000,144), utilization 61.96%, wire length 3,428,968 um with
0 router violations, power 64.36 mW, static drop 5.12 mV (0.43%) on VDD and
5.02 mV (0.42%) on VSS, setup +0.127 ns (+0.128) and hold +0.012 ns (+0.012),
worst clock slew 129.2 ps (135.2) at the typical corner, mutants 93.3% and
100% (90.0% by the design's own bench alone; survivors 23 and 31), lines
98.6% and branches 97.2%. The record check compares with
``runs/signoff.csv``, which was written on run 019's database, and every
main figure lies within 2%. The file was not written again.

Own checks
----------

``make -k -j 4 NUM_CORES=2 ANTENNA_THREADS=4`` of the own checks and the
hand-off (``build/gci_chip/logs/own_checks.log``); ``make signoff`` then
printed ``signoff: own checks passed`` and no failed step:

.. code-block:: text

   clock report: insertion 2.833 ns, limit 3.500 ns: PASS
   clock report: skew 0.583 ns, limit 0.600 ns: PASS
   PASS: rows filled and every cell within reach of a spare group
   capture: setup slow worst slack    4.912 ns (limit 0.000) ok
   capture: hold  fast worst slack    0.012 ns (limit 0.000) ok
   top-layer: 0 signal wires and 0 signal vias above Metal5 on 0 nets
   top-layer: PASS
   antenna-strict: 0 markers on 0 gates in .../antenna_strict/antenna_strict.lyrdb
   antenna-strict: PASS
   mutant equiv: PASS
   mutant-equiv-bad: the proof failed as it must
   mutant equiv: PASS
   mutant-equiv-mbist-bad: the proof failed as it must
   bist-fault-sim-netlist-bad: the run failed as it must, on the expected address alone
   bist fault: PASS
   scan shift: PASS
   bist netlist: PASS
   PASS: 72 pads match the RTL, each once
   readback: PASS abstract and supply netlist
   gds: PASS

The netlist BIST, TAP and scan excerpts are in
``runs/023_netlist_sims_excerpts.txt``. The hand-off manifest names commit
``ea25ef9`` with no tracked file changed beside it, and ``make pad-map`` left
the integration notes unchanged.

Release run
-----------

``signoff run signoff/gci_chip.toml --release -j 6 --out
build/signoff_release`` on the same build, started at 16:54:53 once the GDS
and the timing report were written, and run beside the sign-off run above:

.. code-block:: text

   FAIL  routing      4 of 5 items passed, 1920 s
           fail top_layer: 44 nets above Metal5: ... [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 2590 s
   PASS  drc          3 of 3 items passed, 2674 s
   PASS  lvs          26 of 26 items passed, 3105 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL gci_chip (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

As in run 021, the release run fails on the routing check's ``tool:`` row
alone, since nothing may stay open at a release. Its mutant survivors are 22,
23 and 31, since only the design's own bench counts there: 22 is caught by
the faulted BIST bench, and 23 and 31 are proved harmless by ``make
mutant-equiv-mbist`` and ``make mutant-equiv``.

Broken-run branch of the bad-input target
-----------------------------------------

The branch of ``make bist-fault-sim-netlist-bad`` that catches a run which
breaks off had never fired. With a 20 s time limit, on run 020's netlist in
the working tree's build folder:

.. code-block:: text

   GCI_BIST_TIMEOUT=20 make -o build/gci_chip/6_final.v bist-fault-sim-netlist-bad
   bist netlist: time-out after 20 s
   bist netlist: FAIL
   bist-fault-sim-netlist-bad: the run broke before the address was compared
   make: *** [tests/sim.mk:57: bist-fault-sim-netlist-bad] Error 1

Routing tool row
----------------

The sign-off command's routing check was run again on run 020's database
(``--only routing``, version 1.6d), as its notice on ``tool:`` rows asks. It
reads the same 44 bond-pad ports on TopMetal2, so the row stays.
