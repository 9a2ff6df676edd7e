Run 048: both releases' flows with signals on Metal2 to Metal5
===============================================================

Commit ``caa1ddf`` routes signals on Metal2 to Metal5 (run 047). This run laid
both releases out from it, side by side in two clean clones at 7 threads each,
the thread count at which ``make signoff`` now runs each flow, from 01:50 UTC:

- ``make gds timing-report NUM_CORES=7``, release 2.0 (build ``gci_chip``);
- ``make eco-gds NUM_CORES=7``, release 2.1 (build ``gci_chip_eco``);
- ``make rtl-proofs`` in the first clone beside them, as ``make signoff`` now
  runs the RTL proofs.

It is not a run of ``make signoff``: the sign-off command ran only the checks
that give the recorded figures (below), and the own layout checks, the bench
of the whole sign-off run and the extra DRC rule tables were not run on these
layouts. The first start, at commit ``b91f1ba``, stopped at its detailed route
on DRT-0509: the detailed router rejects ``-bottom_routing_layer`` and takes
its layers from ``set_routing_layers``, which ``caa1ddf`` leaves to it.

RTL proofs
----------

All seven passed beside the two flows, from 01:54 to about 02:40. The core
mutant's PDR proof, which had timed out at 1800 s beside the sign-off command
in run 046, took 1045 s:

.. code-block:: text

   bist fault: PASS
   mutant equiv: PASS                                  (index2)
   mutant-equiv-bad: the proof failed as it must
   mutant equiv: PASS                                  (din_decode)
   mutant-equiv-mbist-bad: the proof failed as it must
   mutant equiv: agreement: Elapsed clock time [H:MM:SS (secs)]: 0:17:25 (1045)
   mutant equiv: PASS                                  (bin_end)
   mutant-equiv-core-bad: the proof failed as it must

Flows
-----

.. list-table::
   :header-rows: 1

   * - stage
     - release 2.0
     - release 2.1
   * - synthesis to clock tree
     - 02:08
     - 02:07
   * - global route: setup WNS, hold WNS (ns)
     - -0.455, -0.171
     - -0.374, -0.145
   * - detailed route
     - 3107 s, 0 violations; 0 um of Metal1 signal wire
     - 3399 s, 0 violations; 0 um of Metal1 signal wire
   * - its antenna round
     - 49 pins near or over; 167 diodes; 1759 s
     - 49 pins near or over; 188 diodes; 1630 s
   * - repair stage (ended)
     - 04:36; 89 pins near or over after its route, 266 diodes; 3889 s
     - 04:37; 79 pins, 236 diodes; 3878 s
   * - antenna closing stage
     - 5 pins in round 1, 0 after it; 1602 s
     - 8 pins in round 1, 0 after it; 1624 s
   * - closing repair
     - repaired setup +0.037, hold +0.050; 7 nets in its antenna round,
       0 left; 3538 s
     - repaired setup +0.162, hold +0.050; its antenna round took
       2832 s and left ``_44365_/A1`` (``net2849``) at a Metal3 ratio of
       382.57, so the stage began a second round at 06:33
   * - last timing mend
     - routed setup +0.040, hold +0.050; skew 0.609 ns, padded once to
       0.503 ns; 0 macro inputs over the slew goal; mended setup +0.205;
       1644 s route, 0 violations, 0 pins near; 1851 s
     - not reached
   * - final database and GDS
     - 06:42; 0 antenna nets
     - not reached

Both antenna closing stages ended after one round:

.. code-block:: text

   GCI: 7 antenna nets and 8 pins within 5% of their cumulative limit or over it after closing round 1
   GCI: antenna round after closing round 1 1562 s, 8 nets routed again, 40 diodes (26 in place of a filler cell, 14 legalised with 2165 fill cells cleared), 0 nets left, 0 router violations
   GCI: 0 antenna nets and 0 pins within 5% of their cumulative limit or over it after closing round 2
   GCI: 0 antenna nets after the closing rounds

Of the pins in these rounds, three were on Metal2: ``hold7674/A`` (238.96)
and ``_47001_/B_N`` (221.96) in release 2.0, and ``hold7393/A`` (369.16) in
release 2.1. ``hold7393/A`` had kept its ratio through the repair stage's
round: the diode that round gave it (``eco_antenna_41``) stood in the next
site of its row, but the router joined it through Metal3, and the pin's own
Metal2 wire, 23.2 um and then 178.0 um up to its first Metal3 via, holds
40 um2 on a gate of about 0.11 um2. The closing round's new diode and route
cleared all three. Nothing in the flow makes the router join a diode below
the wire it guards; without Metal1 runs such a wire is one Metal2 wire and
its pin hop.

The detailed routes took longer than run 044's (2508 s at the same thread
count) and started from fewer violations (16,751 after the first pass against
25,838 in run 045).

Release 2.1 after the closing repair's route
--------------------------------------------

The closing repair's first antenna round took 2832 s and left one pin:

.. code-block:: text

   GCI: antenna round after the closing repair's route, round 1 2832 s, 10 nets routed again, 42 diodes (33 in place of a filler cell, 9 legalised with 729 fill cells cleared), 1 nets left, 0 router violations
   GCI: 1 antenna nets and 1 pins within 5% of their cumulative limit or over it after the closing repair's route, round 2
   GCI: near _44365_/A1 net2849 Metal3 382.57 200.00

``net2849`` had been near in the antenna closing stage too (``_43993_/A1``,
Metal4, 507.78). Each later round routed its one net again, cleared it, and
ended with one other pin over:

.. code-block:: text

   GCI: antenna round after the closing repair's route, round 2 1717 s, 1 nets routed again, 4 diodes (2 in place of a filler cell, 2 legalised with 360 fill cells cleared), 1 nets left, 0 router violations
   GCI: near _44045_/A1 net2873 Metal4 237.28 200.00
   GCI: antenna round after the closing repair's route, round 3 2071 s, 1 nets routed again, 4 diodes (2 in place of a filler cell, 2 legalised with 310 fill cells cleared), 1 nets left, 0 router violations
   GCI: near hold8850/A {u_core.u_sample_buffer.g_bank\[7\].addr\[6\]} Metal3 433.97 200.00

In round 2, with one net routed again, the detailed router's track assignment
took 144,336 vertical and 214,154 horizontal guide pieces, the whole design,
and its first pass ended on 214 violations (148 of them Metal5 shorts), which
its later passes repaired by moving other nets; one of those nets came out
over its limit. The stage allows four rounds and fails if a pin is left after
the fourth. The fourth round began at about 07:27, and the run was stopped
early in it, at 07:28, so its outcome is not known and release 2.1 has no
GDS from this run.

Release 2.0's recorded figures
------------------------------

``signoff run signoff/gci_chip.toml --only placement,routing,power,slack,size,constrained,exceptions,sdc,electrical,clocks --record -j 6``
on release 2.0's final database of this run, from 06:43 to 07:07, beside
release 2.1's flow:

.. code-block:: text

   PASS  size         2 of 2 items passed, 6 s
   PASS  placement    3 of 3 items passed, 17 s
   PASS  electrical   28 of 28 items passed, 175 s
   PASS  slack        63 of 63 items passed, 176 s
   PASS  power        5 of 5 items passed, 322 s
   PASS  exceptions   3 of 3 items passed, 349 s
   PASS  clocks       36 of 36 items passed, 349 s
   PASS  constrained  26 of 26 items passed, 349 s
   PASS  sdc          31 of 31 items passed, 349 s
   OPEN  routing      4 of 5 items passed, 1390 s
           fail top_layer: 44 nets above Metal5: ... [open: tool: ...]
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=34000 die_area_um2=7.1129e+06 core_area_um2=3.79e+06 cell_area_um2=9.1643e+05 wire_length_um=3.1133e+06 power_mw=61.522 period_ns=9.775 setup_slack_ns=0.12513 hold_slack_ns=0.049086 timed_endpoints=57607 exceptions=19 excepted_endpoints=618 max_delays_ns=9.775
   SIGNOFF PARTIAL gci_chip (not signed off): 9 passed; open: routing; not applicable: record; not run: lock, design, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, ir, drc, lvs, corners, parasitics, rebuilt, levels, goals, faults

Against run 036's figures, which the file held, power moved from 61.61 to
61.52 mW, setup slack from +0.164 to +0.125 ns, hold from +0.013 to
+0.049 ns, wire length from 3,143,050 to 3,113,330 um and cell area from
917,437 to 916,426 um2; all lay within the record check's 2%. The file's
gci_chip rows now hold these figures. ``make signoff`` lays release 2.0 out
at the same 7 threads; earlier flows gave the same layout at a fixed thread
count, but that it gives this one was not seen.
DRC, LVS, IR, the antenna check, the bench and the logic checks were not run
on this layout.

Release 2.0's layout check
--------------------------

``make tm2-wide-space`` on release 2.0's GDS of this run:

.. code-block:: text

   tm2-wide-space: 0 TM2.bR markers in .../build/gci_chip/tm2_wide_space/tm2_wide_space.lyrdb
   tm2-wide-space: PASS
