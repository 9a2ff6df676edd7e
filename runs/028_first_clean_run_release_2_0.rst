Run 028: first clean make signoff of release 2.0
=================================================

``make signoff NUM_CORES=14`` ran once, without a stop, in a clean clone of
commit ``882bbf8``, which adds the closing repair to run 027's flow. The
repair stage's timing repair is run again on the extraction that follows the
antenna closing rounds, with up to four antenna rounds of its own. The run
took 2 h 17 min from 15:07 to 17:24, against 5 h 13 min in run 024. Every
stage that run 027 also ran printed the same figures, so the build repeats
at a fixed thread count.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run 024 (release 1.1)
     - run 028
   * - synthesis to placement
     - not split out
     - 2 min
   * - scan stitching and clock tree
     - 832 s tree stage
     - 574 s tree stage
   * - route stage (global route, detailed route, antenna rounds)
     - 2,112 s route, 2 rounds
     - 1,007 s route, 1 round of 554 s (43 nets, 195 diodes, 2 left)
   * - repair stage
     - 8,282 s (1 route, 5 rounds, margin diodes)
     - 1,439 s (740 s route, 1 round of 628 s, 75 nets, 297 diodes, 5 left)
   * - antenna closing stage
     - 1,273 s
     - 757 s (1 round, 5 nets, 19 diodes, 0 left)
   * - closing repair
     - none
     - 1,380 s (633 s route of 321 nets, 1 round of 631 s, 7 nets, 23 diodes)
   * - final database, GDS and picture
     - not split out
     - 6 min
   * - sign-off command beside the own checks
     - 3,265 s to its last check
     - 1,869 s to its last check
   * - detailed routes, full and incremental
     - 13
     - 7 (1 full, 6 incremental)
   * - whole run
     - 5 h 13 min
     - 2 h 17 min

The closing repair read the extraction of the antenna closing stage's
database:

.. code-block:: text

   GCI: routed setup WNS -0.004 ns, TNS -0.004 ns, hold WNS -0.061 ns, TNS -0.107 ns
   GCI: 2 clock buffers split
   GCI: design repaired setup WNS -0.004 ns, TNS -0.004 ns, hold WNS -0.208 ns, TNS -0.316 ns
   GCI: repaired setup WNS 0.056 ns, TNS 0.000 ns, hold WNS 0.050 ns, TNS 0.000 ns
   GCI: 242 cells changed or moved, 321 nets to route again
   GCI: closing repair stage 1380 s

Timing and sign-off
-------------------

.. code-block:: text

   GCI: timing func slow setup WNS 0.063 ns, TNS 0.000 ns, hold WNS -0.053 ns, TNS -0.053 ns
   GCI: timing func fast setup WNS 3.266 ns, TNS 0.000 ns, hold WNS -0.061 ns, TNS -0.107 ns

   FAIL  slack        54 of 63 items passed, 122 s
   PASS  electrical   28 of 28 items passed, 119 s
   OPEN  routing      4 of 5 items passed, 1092 s
   PASS  drc          3 of 3 items passed, 1456 s
   PASS  lvs          26 of 26 items passed, 1869 s
   FAIL  record       11 of 19 items passed, 0 s
   SIGNOFF FAIL gci_chip (not signed off): 27 passed; failed: slack, record; open: routing; not applicable: frozen, rebuilt, levels, faults

The setup miss is gone (+0.063 ns), and electrical passes 28 of 28, against
25 of 28 on run 027. Hold still misses, by exactly run 027's figures. Record
fails because ``runs/signoff.csv`` still held release 1.1's figures (cell
area, core, die, synthesized cells, endpoints, power and wire length). Every
other check passes, mutants with survivor 20 noted. Of the own checks only
``make capture-timing`` fails, on the same hold miss. The clock report gives
2.758 ns of insertion and 0.552 ns of skew, and fill-check, top-layer, the
strict antenna deck, the netlist simulations with and without SDF, the BIST
fault runs, the mutant proofs and the hand-off pass.

The layout picture of the final GDS, with seal ring and fill, is
``runs/gci_028_clean_run.png``.

Cause of the hold miss
----------------------

The worst path is run 027's, from ``din[60]_reg`` of result memory A through
``wire2580`` to the macro's ``A_DIN[60]``, 1.42 ns against 1.48 ns required
at the fast corner. The closing repair saw it on the extraction (-0.061 ns),
yet its hold repair inserted and resized nothing and still ended at +0.050
ns:

.. code-block:: text

   [INFO RSZ-0046] Found 19 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.208 |  -0.316 | u_core.u_link_rx.capture_data[6]_reg/SCD
       final |       0 |       0 |            0 |    +0.0% |   0.050 |   0.000 | u_core.g_lane[0].u_lane.bin[5]_reg/SCD

The likely cause is that ``repair_timing`` estimates every net again from
its placement, so the routed parasitics that the stage had read are gone when
it repairs. This was read from the figures, not from the tool's source. In the
repair stage it also ended at exactly +0.050 ns, with 39 buffers for 171
endpoints. A probe on this
run's closing database, with the extraction read again, listed 18 endpoints
under the margin of 0.05 ns: the two result memory data pins under zero,
then pins from +0.004 ns up, all with over 5 ns of setup slack. A delay cell
at the pin lifted ``A_DIN[60]`` to +0.027 ns (``sg13g2_dlygate4sd1_1``),
+0.035 ns (``sd2``) and +0.161 ns (``sd3``), before its new nets had wires.

Fix
---

Commit ``5587008``: after the hold repair, each repair stage reads the
extraction again and gives each endpoint under the hold margin a delay cell
at its pin, the smallest of the three that lifts it over the margin, where
the pin has at least 1 ns of setup slack. On this run's closing database the
stage then mended 8 endpoints (two with ``sd2`` and ``sd3``, six with
``sd1``) and routed 354 nets. The same commit stops the clock buffer split
from counting antenna diodes as loads, as the fanout limit leaves them
aside; the two splits of this run's closing repair were diodes on nets of
eight or fewer gates. ``runs/signoff.csv`` was recorded from this build
(commit ``7c84dd3``), with ``--only`` on the checks that give figures.

Extra DRC rules
---------------

``make drc-extra DRC_EXTRA_BUILD=<run 028's build folder>`` ran the drc check
alone with the configuration ``signoff/gci_chip_extra_drc.toml``, whose deck
settings run the kit's extra rule tables, on this run's GDS. It ran beside
run 029, with one check at a time:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8081 s
           note: not counted: 977 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

No marker of the main or the extra rules is counted. The note that a release
run prints, that the extra rules were not run, is absent. The later runs'
GDS files differ from this one by the delay cells and the rerouted nets, and
have not been through the extra rules.
