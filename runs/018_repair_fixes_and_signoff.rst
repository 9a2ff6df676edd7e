Runs 018 and 019: the repair stage with its fixes, the final stage's supplies, and sign-off run 6
===================================================================================================

Run 018 ran the repair stage again on run 017's routed database (``make gds
timing-report NUM_CORES=14`` at commit ``434c062``), with the incremental
global route opened ahead of the edits, the check for nets without wire, and
a capacitance margin of 35%. Run 019 ran the final stage again at commit
``6746113``, which connects the supply pins of dont-touch cells, and then the
GDS, the timing report, every own check, the hand-off and sign-off run 6. No
stage ahead of the repair stage ran again in either run, so the database
below the repair stage is run 017's, built from an empty folder.

Repair stage (run 018)
----------------------

.. code-block:: text

   GCI: 11 pins of split tie nets tied on their own
   GCI: 4 clock buffers split
   GCI: 20 spare flip-flops on upper tree nets given a clock buffer
   GCI: repaired setup WNS 0.109 ns, TNS 0.000 ns, hold WNS 0.051 ns, TNS 0.000 ns
   GCI: 1124 cells changed or moved, 1874 nets to route again
   GCI: detailed route 936 s, 0 violations
   GCI: 54 antenna nets after the repair's route
   GCI: antenna round 1 after the repair's route 585 s, 17654 fill cells cleared, 6 nets left, 0 router violations
   GCI: antenna round 2 after the repair's route 863 s, 7390 fill cells cleared, 2 nets left, 0 router violations
   GCI: 0 nets with pins and no wire
   GCI: timing repair stage 2454 s

``repair_design`` found 123 capacitance misses with the 35% margin (46 at
15% in run 017) and inserted 204 buffers (159). Every edited net got a wire.

The sign-off subset on run 018's final database (``--only
antenna,parasitics,electrical,clocks,slack,routing``; the routing check was
stopped before it ended, when the fault below was found):

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 81 s
           fail nets: 2 nets break an antenna rule: net9150 on Metal3 at _35127_/A1 (ratio 339.05, at most 200.00), net9167 on Metal4 at fanout3523/A (ratio 340.93, at most 200.00)
   FAIL  parasitics   3 of 4 items passed, 268 s
           fail pending/*: nothing fails under the pending row gci_chip:parasitics: remove the row
   FAIL  electrical   28 of 29 items passed, 270 s
           fail pending/*: nothing fails under the pending row gci_chip:electrical: remove the row
   PASS  slack        63 of 63 items passed, 270 s
   OPEN  clocks       33 of 36 items passed, 408 s
           fail slew/func/typ_1p20V_25C: 176.6 ps (at most 150), u_core.u_mbist.compare_men1[7]_reg/CLK; 1 of 7284 pins over

Parasitics and electrical closed, and their pending rows were removed. The
antenna row now names the two nets that the repair's two rounds leave.

Supply pins (run 019)
---------------------

The hand-off read-back of the netlist with supply pins failed on run 018:

.. code-block:: text

   readback: gci_chip.pg.v linked, 204158 instances, 16 supply pins unconnected
   readback: FAIL 16 supply pins are unconnected in gci_chip.pg.v

The 16 pins are VDD and VSS of eight tie cells that the repair stage adds,
one for each pin of the split spare tie net. The stage gives each the
dont-touch flag of the spare gate that it ties, and ``global_connect`` passes
over dont-touch cells. The rails of the cells abut the row's rails, so only
the database lacked the connection. The final stage now lifts the flag
around its ``global_connect`` and stops on any supply pin left unconnected.
On run 018's repair database the check fails as it must:

.. code-block:: text

   GCI: FAIL 16 supply pins unconnected, among them spare_0_3_low_pin_tie_10/VDD spare_0_3_low_pin_tie_10/VSS ...

and in run 019's final stage it passes:

.. code-block:: text

   GCI: 0 supply pins unconnected, 223 dont-touch cells connected too
   GCI: 2 antenna nets

Timing (run 019)
----------------

``make timing-report`` on the final database, each mode and corner in a
session of its own:

.. code-block:: text

   GCI: timing func slow setup WNS 0.121 ns, TNS 0.000 ns, hold WNS 0.100 ns, TNS 0.000 ns
   GCI: timing func typ setup WNS 2.907 ns, TNS 0.000 ns, hold WNS 0.045 ns, TNS 0.000 ns
   GCI: timing func fast setup WNS 3.226 ns, TNS 0.000 ns, hold WNS 0.012 ns, TNS 0.000 ns
   GCI: timing shift slow setup WNS 4.912 ns, TNS 0.000 ns, hold WNS 0.100 ns, TNS 0.000 ns
   GCI: timing shift fast setup WNS 8.853 ns, TNS 0.000 ns, hold WNS 0.012 ns, TNS 0.000 ns

Sign-off run 6 recorded setup 0.12119 ns and hold 0.011866 ns
(``runs/signoff.csv``), the flow's +0.121 and +0.012 ns.

Sign-off run 6
--------------

``signoff run signoff/gci_chip.toml --record -j 10`` on run 019's database:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  bench        17 of 17 items passed, 58 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  placement    3 of 3 items passed, 101 s
   OPEN  antenna      0 of 1 items passed, 146 s
           fail nets: 2 nets break an antenna rule: net9150 on Metal3 at _35127_/A1 (ratio 339.05, at most 200.00), net9167 on Metal4 at fanout3523/A (ratio 340.93, at most 200.00)
   PASS  parasitics   3 of 3 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 221 s
   PASS  electrical   28 of 28 items passed, 224 s
   PASS  coverage     3 of 3 items passed, 230 s
   PASS  slack        63 of 63 items passed, 234 s
   PASS  corners      15 of 15 items passed, 235 s
   PASS  crossings    11 of 11 items passed, 240 s
   PASS  exceptions   3 of 3 items passed, 350 s
   OPEN  clocks       33 of 36 items passed, 351 s
           fail slew/func/typ_1p20V_25C: 176.6 ps (at most 150), u_core.u_mbist.compare_men1[7]_reg/CLK; 1 of 7284 pins over
   PASS  constrained  26 of 26 items passed, 352 s
   PASS  sdc          31 of 31 items passed, 356 s
   PASS  grid         11 of 11 items passed, 454 s
   PASS  macros       11 of 11 items passed, 555 s
   PASS  gatesim      24 of 24 items passed, 572 s
   PASS  power        5 of 5 items passed, 685 s
   PASS  ir           2 of 2 items passed, 1388 s
   PASS  mutants      2 of 2 items passed, 1830 s
   OPEN  routing      4 of 5 items passed, 1842 s
           fail top_layer: 44 nets above Metal5: clk on TopMetal2 at 105.000 369.000 um, ...
   PASS  rtl          6 of 6 items passed, 1855 s
   PASS  drc          3 of 3 items passed, 2281 s
   PASS  lvs          26 of 26 items passed, 2608 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN gci_chip (not signed off): 26 passed; open: routing, antenna, clocks; not applicable: frozen, rebuilt, levels, faults, record

The routing check's opens item passed: every net has its wire. The three
open rows are the pending ones. The two antenna nets are at _35127_ (745.9,
1946.7) um and fanout3523 (1038.2, 1130.2) um, a gate and a buffer of the
core, not macro or pad pins.

Routing above Metal5 (``make top-layer``, a query of the final database):

.. code-block:: text

   top-layer: 50204 routed signal nets read
   top-layer: 0 signal wires and 0 signal vias above Metal5 on 0 nets
   top-layer: 72 terminal pins above Metal5, on 44 signal and 4 supply terminals
   top-layer: PASS

Own checks and hand-off (run 019)
---------------------------------

.. code-block:: text

   clock report: insertion 2.832 ns, limit 3.500 ns: PASS
   clock report: skew 0.582 ns, limit 0.600 ns: PASS
   capture: setup slow worst slack    4.912 ns (limit 0.000) ok
   capture: hold  fast worst slack    0.012 ns (limit 0.000) ok
   capture: hold  slow worst slack    0.100 ns (limit 0.000) ok
   PASS: rows filled and every cell within reach of a spare group
   PASS: 72 pads match the RTL, each once
   readback: PASS abstract and supply netlist
   readback: PASS func slow / typ / fast, shift slow / typ / fast, mbist slow / typ / fast
   gds: PASS
   manifest: wrote build/gci_chip/handoff/manifest.txt, 20 files from commit 5270e80d06fc, 2 tracked files changed
   antenna-strict: 44 markers on 10 gates
     (746.490, 1949.440)   Ant.b_Metal3   ratio 342.5
     (1038.845, 1131.255)  Ant.b_Metal4   ratio 341.6
     (1609.840, 1017.865)  Ant.b_Metal3   ratio 201.0
     (1184.565, 1494.060)  Ant.b_Metal4   ratio 200.8
     (1004.395, 1369.580)  Ant.b_Metal4   ratio 200.6
   antenna-strict: FAIL

The scan shift (plain, slow SDF, fast SDF), the full March C- through the
TAP (plain, slow SDF, fast SDF), both planted faults and the bad-input run
passed; their excerpts are in ``019_netlist_sims_excerpts.txt``. The
hand-off manifest names ``5270e80``, with the README and the layout picture
changed beside it while the views were written; no flow script differed.
The hand-off's timing models were written each in a session of their own
without the board drivers (``handoff: 2 set_driving_cell commands left out
of the model's constraints``).

Figures against run 014
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 014, sign-off run 5
     - run 019, sign-off run 6
   * - setup WNS, slow (ns)
     - +0.147
     - +0.121
   * - hold WNS, fast (ns)
     - +0.009
     - +0.012
   * - antenna nets (sign-off)
     - 2 (487.5, 207.9)
     - 2 (339.1, 340.9)
   * - nets with partial parasitics
     - 1
     - 0
   * - slew, capacitance, fanout misses
     - 9, 5, 4
     - 0, 0, 0
   * - clock pins over 150 ps, typical
     - 4 (worst 217.8 ps)
     - 1 (176.6 ps)
   * - clock insertion, skew (ns)
     - 2.760, 0.501
     - 2.832, 0.582
   * - strict deck inputs over 200 (worst)
     - 6 (491.3)
     - 5 (342.5)
   * - cell area (um2)
     - 997,343
     - 1,000,103
   * - power (mW)
     - 64.27
     - 64.35

A third antenna round, tried outside the flow
---------------------------------------------

One more round of the repair stage's antenna repair was run in a scratch
session on a copy of run 018's repair database, at 6 threads, with nothing
written back to the build:

.. code-block:: text

   GCI: 2 antenna nets after a third round
   [INFO GRT-0015] Inserted 2 diodes.
   GCI: antenna round 1 after a third round 1359 s, 2207 fill cells cleared, 1 nets left, 0 router violations

It closed ``net9150`` and left ``net9167``. The flow still runs two rounds;
a third round, and what closes the last net, are for the next run.
