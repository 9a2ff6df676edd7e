Run 021: release 1.0, one make signoff from a clean checkout
============================================================

A clean clone of the repository was made at commit ``e9fbcc1`` into an empty
folder outside the working tree, with no ``build/`` folder, and ran

.. code-block:: text

   make signoff NUM_CORES=14

from 07:29:42 to 10:49:04 UTC (3 h 19 min). At 09:34:27, while its repair
stage ran, the clone was moved on by a fast-forward to commit ``179b9f3``,
which changes only ``signoff/pending`` and ``runs/``: it removes the antenna
and clock slew rows that run 020 had closed, since a pending row with nothing
failing under it fails the sign-off run. No stage of the flow and no own check
reads either path, and no content stamp of the build was written again after
the fast-forward (the stage stamps date from 07:34:35, and the picture and
timing stamps were first written at 10:09 and 10:11). Commit
``179b9f3`` is release 1.0 and carries the tag ``v1.0``.

Run 020 ran beside it in the other build folder for its first 1 h 40 min, at
the same thread count, so the stage times below are longer than on an idle
machine.

Flow
----

Times are the ends of each stage's log.

.. list-table::
   :header-rows: 1

   * - stages
     - ended
   * - model, vectors, reset simulation, synthesis to placement and its gate
     - 07:34:30
   * - scan stitching and clock tree
     - 07:48:09
   * - routing (detailed route 2,675 s)
     - 09:05:37
   * - repair of the routed database (3,335 s)
     - 10:01:39
   * - final database
     - 10:04:30
   * - GDS with seal ring and fill, layout picture
     - 10:09:39
   * - timing report of 3 modes at 3 corners
     - 10:11:11

.. code-block:: text

   GCI: 1052 diodes beside macro and pad inputs
   GCI: global route setup WNS -0.713 ns, TNS -9.857 ns, hold WNS -0.221 ns
   GCI: detailed route 2675 s, 0 violations
   GCI: 53 antenna nets after detailed route
   GCI: antenna round 1 after detailed route 1157 s, 19926 fill cells cleared, 3 nets left, 0 router violations
   GCI: antenna round 2 after detailed route 747 s, 4301 fill cells cleared, 0 nets left, 0 router violations
   GCI: 20 spare flip-flops and 1 other flip-flops on upper tree nets given a clock buffer
   GCI: repaired setup WNS 0.109 ns, TNS 0.000 ns, hold WNS 0.051 ns, TNS 0.000 ns
   GCI: detailed route 1035 s, 0 violations
   GCI: 56 antenna nets after the repair's route
   GCI: antenna round 1 after the repair's route 788 s, 18267 fill cells cleared, 6 nets left, 0 router violations
   GCI: antenna round 2 after the repair's route 824 s, 7388 fill cells cleared, 1 nets left, 0 router violations
   GCI: antenna round 3 after the repair's route 600 s, 1705 fill cells cleared, 0 nets left, 0 router violations
   GCI: 0 nets with pins and no wire
   GCI: 0 supply pins unconnected, 223 dont-touch cells connected too
   GCI: 0 antenna nets
   GCI: timing func slow setup WNS 0.128 ns, TNS 0.000 ns, hold WNS 0.100 ns, TNS 0.000 ns
   GCI: timing func fast setup WNS 3.226 ns, TNS 0.000 ns, hold WNS 0.012 ns, TNS 0.000 ns

The routing stage's lines equal those of run 017, which built the same
stages from an empty folder at the same thread count, and the repair stage's
equal run 020's. The final database, its netlist and the layout picture are
the same file, byte for byte, as run 020's (SHA-256 of ``6_final.odb``
``3e61a19f15e42b95...``, of ``6_final.v`` ``c8920d828dc4fe04...``).

Sign-off
--------

The sign-off command ran inside ``make signoff`` (``signoff run
signoff/gci_chip.toml -j 10 --out build/signoff_full``), with the own checks
and the hand-off beside it:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  bench        17 of 17 items passed, 38 s
   PASS  antenna      1 of 1 items passed, 104 s
   PASS  placement    3 of 3 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 160 s
   PASS  coverage     3 of 3 items passed, 172 s
   PASS  crossings    11 of 11 items passed, 180 s
   PASS  parasitics   3 of 3 items passed, 209 s
   PASS  electrical   28 of 28 items passed, 210 s
   PASS  slack        63 of 63 items passed, 214 s
   PASS  corners      15 of 15 items passed, 214 s
   PASS  macros       11 of 11 items passed, 413 s
   PASS  grid         11 of 11 items passed, 458 s
   PASS  exceptions   3 of 3 items passed, 466 s
   PASS  clocks       36 of 36 items passed, 466 s
   PASS  constrained  26 of 26 items passed, 466 s
   PASS  sdc          31 of 31 items passed, 468 s
   PASS  gatesim      24 of 24 items passed, 600 s
   PASS  power        5 of 5 items passed, 606 s
   PASS  ir           2 of 2 items passed, 1205 s
   OPEN  routing      4 of 5 items passed, 1640 s
           fail top_layer: 44 nets above Metal5: clk on TopMetal2 at 105.000 369.000 um, link_data[0] on TopMetal2 at 601.000 2592.000 um, ... and 39 more [open: tool: ...]
   PASS  rtl          6 of 6 items passed, 1660 s
   PASS  mutants      2 of 2 items passed, 1664 s
   PASS  drc          3 of 3 items passed, 2033 s
   PASS  lvs          26 of 26 items passed, 2264 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN gci_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The record check compares the run with ``runs/signoff.csv``, which sign-off
run 6 wrote on run 019's database; every main figure lies within 2%. The
file was not written again.

Main figures of the run: placed cells 51,533, cell area 1,000,144 um2,
utilization 61.96%, wire length 3,429,733 um with 0 router violations, power
64.36 mW at the workload, static drop 5.116 mV (0.43%), worst setup slack
+0.128 ns (slow) and hold slack +0.012 ns (fast), worst clock slew 135.2 ps
at the typical corner, mutants 93.3% with the extra benches (90.0% by the
design's own bench alone; survivors 23 and 31) and 100% in control logic,
lines 98.6% and branches 97.2%.

Own checks
----------

``make -k -j 4 NUM_CORES=2 ANTENNA_THREADS=4`` of the own checks and the
hand-off, beside the sign-off command (``build/gci_chip/logs/own_checks.log``):

.. code-block:: text

   mutant equiv: PASS
   mutant-equiv-bad: the proof failed as it must
   clock report: insertion 2.833 ns, limit 3.500 ns: PASS
   clock report: skew 0.582 ns, limit 0.600 ns: PASS
   PASS: rows filled and every cell within reach of a spare group
   capture: setup slow worst slack    4.912 ns (limit 0.000) ok
   capture: hold  fast worst slack    0.012 ns (limit 0.000) ok
   top-layer: PASS
   bist netlist: planted macro 5, address 677, expected address 677, found macro 5, address 677
   bist netlist: planted macro 9, address 300, expected address 300, found macro 9, address 300
   bist-fault-sim-netlist-bad: the run failed as it must, on the expected address alone
   bist fault: PASS
   scan shift: PASS
   PASS: 72 pads match the RTL, each once
   readback: PASS abstract and supply netlist
   readback: PASS func slow / typ / fast, shift slow / typ / fast, mbist slow / typ / fast
   gds: PASS
   antenna-strict: 26 markers on 6 gates in .../antenna_strict/antenna_strict.lyrdb
   antenna-strict: FAIL

``make signoff`` ended with status 1 (``signoff: own checks failed``), and
the one own check that failed is the strict antenna deck, with the same three
inputs as run 020: 201.0, 200.8 and 200.6. The netlist BIST, TAP and scan
excerpts of this run are in ``runs/021_netlist_sims_excerpts.txt``. The pad
map that ``make pad-map`` wrote into the integration notes left the committed
file unchanged, and the hand-off manifest names commit ``179b9f3`` with no
tracked file changed beside it.

The three strict-deck inputs lie inside lane flip-flops. By the place of the
flagged gates against the pins of each ``sg13g2_sdfrbpq_1``, they are the
clock input of ``u_core.g_lane[7].u_lane.pass_active_reg`` (on clock net
``clknet_3_4_0__31566_``, Metal3, 201.0) and the data or scan data input of
``u_core.g_lane[4].u_lane.word[9]_reg`` (200.6) and of
``u_core.g_lane[1].u_lane.sum_i[7]_reg`` (200.8). ``check_antennas -net
clknet_3_4_0__31566_ -verbose`` on the final database gives that clock pin a
cumulative ratio of 199.47 on Metal3 against 200, so OpenROAD counts it just
under the limit where the deck counts it 0.8% over. The repair stage's
rounds end when ``check_antennas`` finds no net over the limit, with no
margin, so a net that OpenROAD puts just under 200 is never given a diode.
``repair_antennas`` with the flow's 30% ratio margin, run in a scratch
session on the final database as read from disk, found no violation either.
The other two pins were not looked at in the same detail. The fix that
follows from this, an exit test of the antenna rounds with a margin of a few
percent, changes the routing stage and the repair stage, and has not been
run.

Release run
-----------

``signoff run signoff/gci_chip.toml --release -j 6 --out
build/signoff_release`` on the same build, started once the GDS and the
timing report were written and run beside the sign-off run above:

.. code-block:: text

   FAIL  routing      4 of 5 items passed, 1612 s
           fail top_layer: 44 nets above Metal5: ... [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 2055 s
   PASS  drc          3 of 3 items passed, 2559 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          26 of 26 items passed, 2594 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL gci_chip (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

Its mutants check names survivor 22 beside 23 and 31, since a release counts
the design's own bench alone. A release run lets nothing stay open, so the ``tool:`` row on the routing
check's top layer, which the bond-pad ports on TopMetal2 break, fails it. Every
other check passes at the release bars. Release 1.0 is therefore not signed
off.
