Run 027: first build of release 2.0
====================================

The first build of the new sign tree (commit ``f91bec6``) with the flow of
commit ``c31ebfb``: the core derived again at 54% and one antenna round
after each detailed route. It ran in the development build folder, stage by
stage: to the tree stage at ``NUM_CORES=4``, the route stage at 8, and from
the repair stage on at 14, beside other runs, so its stage times are not
those of a clean ``make signoff`` and are not compared with run 024's below.
It is not a release run.

Outline and placement
---------------------

.. code-block:: text

   GCI: cell_area_um2 624022.9632
   GCI: utilization_side_um 1946.3591
   GCI: core_side_um 1946.7000
   GCI: die_side_um 2667.0000
   GCI: start_utilization 0.5398

The synthesized cell area fell from 691,970 um2 to 624,023 um2, and the core
from 1,976.9 um to 1,946.7 um. The die is 2,667 um square (7,112,889 um2,
against the limit of 7,274,000). The two bank rows need 1,846.6 um and have
100 um to spare. ``scripts/gci_check_floorplan.py`` passes on
``7_stitch.odb`` (utilization 0.5398 against the target of 0.54).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run 024 (release 1.1)
     - run 027
   * - placed standard cells after placement
     - 43,862
     - 37,890
   * - placement repair buffers
     - 4,646 in 1,255 nets
     - 4,365 in 1,206 nets
   * - setup at placement
     - +0.352 ns
     - +0.170 ns
   * - hold buffers of the tree stage
     - 1,810
     - 1,636
   * - tree stage, after repair
     - setup +0.033 ns, hold +0.039 ns
     - setup -0.034 ns, hold +0.041 ns
   * - global route
     - setup -0.713 ns, hold -0.221 ns
     - setup -0.242 ns, hold -0.168 ns
   * - antenna nets after the first detailed route
     - 53
     - 43
   * - antenna rounds after it
     - 2 (19,926 and 4,301 fill cells cleared)
     - 1 (195 diodes, 183 in place of a filler cell, 1,271 fill cells cleared)
   * - nets left after the route stage's rounds
     - 0
     - 2
   * - placed standard cells in ``10_droute.odb``
     - 50,993
     - 44,603
   * - cell area in ``10_droute.odb``
     - 993,520 um2
     - 908,089 um2

Run 024's placement count is read from its own ``6_place.odb`` in the same
way (every instance of type CORE or CORE_ANTENNACELL, fill, decap, pads and
macros left out).

Repair stage
------------

.. code-block:: text

   GCI: design repaired setup WNS -0.537 ns, TNS -1.590 ns, hold WNS -0.183 ns, TNS -1.660 ns
   GCI: repaired setup WNS 0.060 ns, TNS 0.000 ns, hold WNS 0.050 ns, TNS 0.000 ns
   GCI: 1369 cells changed or moved, 2177 nets to route again
   GCI: detailed route 1417 s, 0 violations
   GCI: 75 antenna nets and 100 pins within 5% of their cumulative limit or over it after the repair's route
   GCI: antenna round after the repair's route 1208 s, 82 nets routed again, 297 diodes (239 in place of a filler
        cell, 58 legalised with 2967 fill cells cleared), 5 nets left, 0 router violations
   GCI: timing repair stage 2750 s

The repair stage routed its changed nets once and ran one antenna round, in
2,750 s at ``NUM_CORES=14``, against run 024's 8,282 s with one route, three
antenna rounds, the margin diodes and two more rounds (seven detailed routes
against two). The round left 5 of 75 nets, which go to the closing stage.

Antenna closing and GDS
-----------------------

.. code-block:: text

   GCI: 5 antenna nets and 7 pins within 5% of their cumulative limit or over it after closing round 1
   GCI: antenna round after closing round 1 1050 s, 6 nets routed again, 19 diodes (17 in place of a filler cell,
        2 legalised with 419 fill cells cleared), 0 nets left, 0 router violations
   GCI: 0 antenna nets and 0 pins within 5% of their cumulative limit or over it after closing round 2
   GCI: antenna closing stage 1143 s

The closing stage was not the idle guard it is meant to be: it took the 5
nets that the repair stage's round left, in one round. The build ran five
detailed routes in all (the full route, its round, the repair stage's route,
its round, one closing round), against thirteen in run 024.

.. list-table:: Final database against release 1.1
   :header-rows: 1

   * - figure
     - run 024 (release 1.1)
     - run 027
   * - placed standard cells
     - 51,561
     - 45,352
   * - cell area
     - 1,000,297 um2
     - 916,648 um2
   * - antenna diodes
     - 1,580
     - 1,794
   * - core side, die side
     - 1,976.9 um, 2,697 um
     - 1,946.7 um, 2,667 um
   * - detailed routes
     - 13
     - 5

The layout picture of the final GDS is ``runs/gci_027_first_build.png``.
Diodes rose by 214, because each antenna round gives every gate of a net
near its limit a diode.

Final timing and first own checks
---------------------------------

``make timing-report`` times each mode at each corner in a session of its
own on the final extraction:

.. code-block:: text

   GCI: timing func slow setup WNS -0.004 ns, TNS -0.004 ns, hold WNS -0.054 ns, TNS -0.054 ns
   GCI: timing func fast setup WNS 3.266 ns, TNS 0.000 ns, hold WNS -0.061 ns, TNS -0.107 ns
   GCI: timing shift slow setup WNS 5.197 ns, TNS 0.000 ns, hold WNS -0.054 ns, TNS -0.054 ns
   GCI: timing mbist slow setup WNS -0.004 ns, TNS -0.004 ns, hold WNS -0.054 ns, TNS -0.054 ns

The build misses setup by 4 ps at the slow corner and hold by up to 61 ps,
on at most two endpoints. The repair stage had ended at +0.060 ns setup and
+0.050 ns hold on its estimates, before its antenna round and the closing
round added 316 diodes and routed 88 nets again. The worst paths read from
the timing reports:

- Hold, fast corner: ``u_result_ram.din[60]_reg`` of result memory A to the
  macro's data pin, through ``wire2580``, 1.40 ns against 1.46 ns required
  (0.34 ns of the macro's hold time at its -55 C view). A net on this path
  was routed again after the repair's hold fix, so the fix must follow the
  antenna rounds.
- Setup, slow corner: the new tree's pair select ``select_pair[0]_reg``
  through two fanout buffers and the 19-bit three-term sum into
  ``three_i[16]_reg``, 4 ps short. The select drives the sign of both terms
  in every bit, so this stage is the tree's critical one with wires, against
  4.76 ns of logic alone. ``make capture-timing`` fails on the same hold miss (setup
+5.197 ns, hold -0.061 ns fast and -0.054 ns slow). ``make clock-report``
passes (insertion 2.731 ns, skew 0.554 ns), and so do ``make fill-check``
and ``make top-layer``.

Not reached or not checked yet
------------------------------

At the time of this record the strict antenna deck and the sign-off command
were running on the final database. The remaining own checks, the hand-off and the netlist simulations have not run on this build, and the kit's DRC deck with its extra rules has not run on
any GDS of release 2.0.

Sign-off run
------------

The sign-off command ran on this build afterwards (signoff 1.6d):

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
   FAIL  slack        52 of 63 items passed
   OPEN  routing      4 of 5 items passed
   FAIL  record       11 of 19 items passed
   SIGNOFF FAIL gci_chip (not signed off): 26 passed; failed: slack, electrical, record; open: routing; not applicable: frozen, rebuilt, levels, faults

DRC, LVS, IR drop, power, antennas, gatesim on both netlists, equivalence,
coverage and mutants pass. Slack fails on the misses above, and record on
the figures that differ from ``runs/signoff.csv``, which has not been
recorded again. The three electrical items have not been read yet. The
strict antenna deck finds 0 markers on this GDS (``make antenna-strict``).
