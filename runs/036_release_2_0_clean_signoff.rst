Run 036: release 2.0, one clean make signoff with the capacitance mend
======================================================================

``make signoff NUM_CORES=14`` ran once, without a stop, in a clean clone of
commit ``27a1106``, from 08:04 to 11:44 UTC (3 h 40 min). That commit's
design, constraints and flow equal those of commit ``85bea1b``, which mends
each driver over 85% of its capacitance limit on the routed parasitics in
both repair stages (the cause is in run 033's record). The machine had been
replaced before the run, and nothing else ran beside it until the GDS was
written at 11:00; from 11:03 ``make drc-extra`` ran at one thread beside
the sign-off checks.

The new machine routes more slowly than the one of runs 028 to 034: the
route stage's antenna round, which routes the same 52 nets with the same
195 diodes as in run 034, took 921 s here against 499 s there, and the
repair stage 2,285 s against 1,249 s. Hours are therefore compared through
counts and shares of the run.

Verdict
-------

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 180 s
   PASS  slack        63 of 63 items passed, 189 s
   PASS  ir           2 of 2 items passed, 1157 s
   PASS  mutants      2 of 2 items passed, 1551 s
   OPEN  routing      4 of 5 items passed, 1648 s
   PASS  drc          3 of 3 items passed, 2025 s
   PASS  lvs          26 of 26 items passed, 2476 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN gci_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
   signoff: own checks passed

The routing item that stays open is the top layer on the 44 signal bond
pads (``tool:`` row of ``tb/pending``). Every other check of the command
passed, and so did every own check of the run: ``make clock-report``
(insertion 2.767 ns, skew 0.527 ns), ``make capture-timing``, ``make
fill-check``, ``make top-layer``, ``make antenna-strict`` (0 markers on 0
gates), the netlist BIST, fault, TAP and scan simulations with and without
SDF, the six mutant proofs and their failing twins, the hand-off views read
back and the pad map.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run 024 (release 1.1)
     - run 036 (release 2.0)
   * - scan stitching and clock tree
     - 832 s tree stage
     - 1,032 s tree stage
   * - route stage
     - 2,112 s, 2 rounds
     - 2,990 s: global route and its antenna repair 100 s, detailed route
       1,967 s, 1 round of 921 s (43 antenna nets and 57 near pins found;
       52 nets, 195 diodes, 1,271 fill cells cleared, 2 left)
   * - repair stage
     - 8,282 s (1 route, 5 rounds, margin diodes)
     - 2,285 s: route of 2,222 nets 1,007 s, 1 round of 1,144 s (71 antenna
       nets and 92 near pins found; 74 nets, 270 diodes, 2,357 fill cells
       cleared, 6 left); capacitance mend 4 drivers resized; 5 delay cells
   * - antenna closing stage
     - 1,273 s
     - 1,235 s, 1 round of 1,149 s (6 nets and 7 pins; 7 nets, 25 diodes,
       1,332 fill cells cleared, 0 left), round 2 found none
   * - closing repair
     - none
     - 2,149 s: capacitance mend 6 drivers resized, 10 delay cells; route of
       382 nets 977 s, 1 round of 964 s (5 nets and 7 pins; 5 nets, 14
       diodes, 183 fill cells cleared, 0 left)
   * - detailed routes, full and incremental
     - 13
     - 7 (1 full, 6 incremental)
   * - flow to the GDS, then the checks
     - 5 h 13 min in all
     - 2 h 57 min to the GDS, 44 min of checks; 3 h 40 min in all
   * - share of the run in routing, repair and antenna stages
     - 62% (11,667 s of 18,780 s)
     - 66% (8,659 s of 13,186 s)

The closing repair's capacitance mend resized the flip-flop of run 033's
miss and five other drivers:

.. code-block:: text

   GCI: 6 drivers over 85% of their capacitance limit on the routed parasitics
   GCI: u_core.bank_read\[36\]_reg/Q drove 321.1 fF on its routed wire against 300, sg13g2_sdfrbpq_1 resized to sg13g2_sdfrbpq_2
   GCI: u_core.result_bist_read\[7\]_reg/Q drove 328.3 fF on its routed wire against 300, sg13g2_sdfrbpq_1 resized to sg13g2_sdfrbpq_2
   GCI: capacitance mended by 6 resized drivers and 0 buffers
   GCI: repaired setup WNS 0.103 ns, TNS 0.000 ns, hold WNS 0.050 ns, TNS 0.000 ns

Sign-off's electrical check then found no pin over its limit in any mode or
corner.

Timing
------

.. code-block:: text

   GCI: timing func slow setup WNS 0.164 ns, TNS 0.000 ns, hold WNS 0.107 ns, TNS 0.000 ns
   GCI: timing func typ setup WNS 2.994 ns, TNS 0.000 ns, hold WNS 0.074 ns, TNS 0.000 ns
   GCI: timing func fast setup WNS 3.266 ns, TNS 0.000 ns, hold WNS 0.013 ns, TNS 0.000 ns
   GCI: timing shift slow setup WNS 5.191 ns, TNS 0.000 ns, hold WNS 0.107 ns, TNS 0.000 ns
   GCI: timing shift fast setup WNS 8.953 ns, TNS 0.000 ns, hold WNS 0.013 ns, TNS 0.000 ns
   GCI: timing mbist slow setup WNS 0.164 ns, TNS 0.000 ns, hold WNS 0.107 ns, TNS 0.000 ns
   GCI: timing mbist fast setup WNS 3.266 ns, TNS 0.000 ns, hold WNS 0.013 ns, TNS 0.000 ns

Sign-off's own figures are the same: setup +0.164 ns (slow), hold +0.013
ns (fast). Hold at the fast corner is the repairs' 0.05 ns margin less what
the routing that followed them took.

Figures
-------

From the sign-off report of the run (``build/signoff_full``) and ``make
cell-breakdown`` on its build:

- 45,411 placed standard cells, 917,437 um2, utilization 61.7% after
  routing, wire 3.14 m with 356,401 vias, no wire above Metal5;
- 61.61 mW at the workload (typical corner), static drop 4.99 mV (0.42%) on
  VDD and 4.84 mV (0.40%) on VSS;
- bench 12 of 12 runs on the RTL and both netlists, 326.33 cycles a bin,
  coverage 98.66% of lines and 97.35% of branches, mutants 90% (27 of 30)
  and control 100%;
- 1,789 antenna diodes, 1,818 hold buffers and delay cells, 4,875 repair
  buffers, 2,431 clock tree cells, 1,171 reset tree cells.

The layout is ``runs/gci_036_clean_run.png`` (also ``runs/gci_final.png``),
and the netlist simulations' excerpts are in
``runs/036_netlist_sims_excerpts.txt``, written by
``tests/bist/gci_sim_excerpts.sh`` from the run's folders.

After the run, ``signoff run signoff/gci_chip.toml --record -j 10`` on its
build, in the same clone, wrote ``runs/signoff.csv`` from its figures
(setup +0.164 ns, hold +0.013 ns, 917,437 um2, 61.61 mW) with the same
verdict: ``SIGNOFF OPEN gci_chip (not signed off): 28 passed; open: routing;
not applicable: frozen, rebuilt, levels, faults, record``. The release run
(``--release``) was not made on release 2.0.

``make drc-extra`` on the run's GDS started at 11:03, beside the sign-off
checks. Its density, well and front-end decks wrote reports with no marker
by 11:48; the extra rule deck (``sg13g2_maximal.drc``, flat, one thread) was
still running at 13:54, when the work stopped, so it has no result.

What was not done in this run: the hold buffers and diodes that ``make
cell-breakdown`` finds needless on the final parasitics (619 hold buffers
removable, 1,399 diodes on nets under half their limit without them) were
not removed, as the README's open items say.
