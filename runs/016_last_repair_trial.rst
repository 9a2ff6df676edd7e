Run 016: the repair stage with the last repairs folded in, on run 014's routed database
========================================================================================

The repair stage of commit ``6d343d6`` was run on run 014's routed database
(``10_droute.odb``, kept from run 014) with ``make gds timing-report
NUM_CORES=10``. It was to show whether the folded-in repairs close the
electrical, clock-slew and parasitics rows of run 014 before a clean build.

The run did not finish. The machine was replaced while the stage's second
antenna round ran, and its build folder and logs went with it. The figures
below were read from the stage's log while it ran and are written down here
from those readings; the log itself no longer exists, so no line of it can be
quoted. No final database, GDS or sign-off result came from this run.

What the stage does
-------------------

In order, on the routed database with the slow and fast SPEF of the
extraction stage read in:

1. Each pin of a tie net that the router split is tied from a tie cell of its
   own, and the old tie cell is deleted.
2. Clock buffers with more than 8 loads (the Liberty fanout limit) are split.
3. Each spare flip-flop on an upper tree net gets a clock buffer of its own
   (``sg13g2_buf_2``), since their slew came from their place on the spare
   grid, far from other sinks (run 014: 217.8 ps against 150 ps).
4. Fill is removed, the incremental global route is opened, and only then are
   the parasitics of new and changed nets estimated. Estimating ahead of the
   edits stopped the stage with EST-0104; nets left alone keep their SPEF
   values.
5. ``repair_design`` with a margin of 15%, setup repair by sizing and
   swapping, hold repair, the incremental route, and two antenna rounds.

Figures as read from the log
----------------------------

.. list-table::
   :header-rows: 1

   * - step
     - run 014's repair stage
     - run 016
   * - routed setup / hold WNS before repair (ns)
     - -0.285 / -0.235
     - -0.285 / -0.235 (same database)
   * - tie pins given their own tie cell
     -
     - 11
   * - clock buffers split / spare clock buffers added
     -
     - 4 / 20
   * - repair_design: slew, fanout, capacitance misses; buffers inserted
     -
     - 18, 69, 46; 159
   * - repaired setup / hold WNS (ns), both corners in one session
     - +0.157 / +0.051
     - +0.109 / +0.051
   * - cells changed, nets routed again
     - 802, 1,328
     - 962, 1,603
   * - detailed route after repair
     - 2,086 s, 0 violations
     - 2,316 s, 0 violations
   * - antenna nets after the repair's route
     - 21
     - 46
   * - nets left after antenna round 1
     - 2 (the last round in run 014)
     - 7 (1,496 s)
   * - nets left after antenna round 2
     -
     - not known: the machine was replaced during the round

Conclusions
-----------

- The stage ran through its edits, repair and detailed route without an
  error, and the router ended with no violation, so the order of the edits
  and the estimates holds.
- The more thorough electrical repair routed about 20% more nets again and
  left twice as many antenna nets after the reroute as run 014's stage did.
  One antenna round no longer suffices; the second round is in the stage.
- Whether the electrical, clock-slew and parasitics rows close is not known
  from this run. Run 017 builds the same flow from an empty build folder.
