Run 020: clock buffers by routed slew and a third antenna round in the repair stage
===================================================================================

Run 020 ran the repair stage, the final stage, the GDS and the timing report
again on run 017's routed database (``make gds timing-report NUM_CORES=14`` at
commit ``e9fbcc1``), in the same build folder as runs 017 to 019. Two changes
went into the repair stage, one for each check that sign-off run 6 left open:

- Clock slew. Run 019 read 176.6 ps at the typical corner on
  ``u_core.u_mbist.compare_men1[7]_reg/CLK`` against 150. The register hangs
  on an upper tree net, 285 um from its ``sg13g2_buf_16`` driver. The stage
  gave a clock buffer of its own only to spare flip-flops on such nets. It now
  reads the routed clock slew of every other flip-flop on an upper tree net
  at the slow corner, and buffers each one over 150 ps, the typical corner's
  limit, which keeps about a tenth in hand for the corner. Of the 33 such
  flip-flops that are not spares, one was over: this register, at 196 ps.
  The next is at 137 ps. Clock gates on upper tree nets keep their place,
  since a buffer ahead of a gate would delay its whole branch.
- Antennas. The stage ran two antenna rounds and left 2 nets. It now runs up
  to four, and ends the loop once no net is left. A third round on a copy of
  run 018's database had closed one of the two (runs 018 and 019 record).

Both changes come after the routed database, so every stage up to routing is
run 017's, built from an empty folder.

Repair stage
------------

.. code-block:: text

   GCI: 4 clock buffers split
   GCI: u_core.u_mbist.compare_men1\[7\]_reg/CLK on upper tree net clknet_6_40__leaf_clock_trunk_4_regs has a routed clock slew of 0.196173 ns at the slow corner
   GCI: 20 spare flip-flops and 1 other flip-flops on upper tree nets given a clock buffer
   GCI: repaired setup WNS 0.109 ns, TNS 0.000 ns, hold WNS 0.051 ns, TNS 0.000 ns
   GCI: 1125 cells changed or moved, 1875 nets to route again
   GCI: detailed route 1246 s, 0 violations
   GCI: 56 antenna nets after the repair's route
   GCI: antenna round 1 after the repair's route 1293 s, 18267 fill cells cleared, 6 nets left, 0 router violations
   GCI: antenna round 2 after the repair's route 1208 s, 7388 fill cells cleared, 1 nets left, 0 router violations
   GCI: antenna round 3 after the repair's route 1056 s, 1705 fill cells cleared, 0 nets left, 0 router violations
   GCI: 0 nets with pins and no wire
   GCI: timing repair stage 4890 s

The rounds inserted 135, 8 and 1 diodes. The stage took 4,890 s, against
2,454 s in run 018, because a clean build of the next release ran beside it
at the same thread count. The final stage read ``GCI: 0 antenna nets``.

Timing report
-------------

.. code-block:: text

   GCI: timing func slow setup WNS 0.128 ns, TNS 0.000 ns, hold WNS 0.100 ns, TNS 0.000 ns
   GCI: timing func typ setup WNS 2.907 ns, TNS 0.000 ns, hold WNS 0.045 ns, TNS 0.000 ns
   GCI: timing func fast setup WNS 3.226 ns, TNS 0.000 ns, hold WNS 0.012 ns, TNS 0.000 ns
   GCI: timing shift slow setup WNS 4.912 ns, TNS 0.000 ns, hold WNS 0.100 ns, TNS 0.000 ns
   GCI: timing shift fast setup WNS 8.853 ns, TNS 0.000 ns, hold WNS 0.012 ns, TNS 0.000 ns
   GCI: timing mbist slow setup WNS 0.128 ns, TNS 0.000 ns, hold WNS 0.100 ns, TNS 0.000 ns

Sign-off subset
---------------

``signoff run signoff/gci_chip.toml --only
antenna,clocks,electrical,parasitics,slack`` on run 020's final database,
with run 019's pending list:

.. code-block:: text

   FAIL  antenna      1 of 2 items passed, 50 s
           fail pending/*: nothing fails under the pending row gci_chip:antenna: remove the row
   PASS  parasitics   3 of 3 items passed, 167 s
   PASS  electrical   28 of 28 items passed, 168 s
   PASS  slack        63 of 63 items passed, 169 s
   FAIL  clocks       36 of 37 items passed, 313 s
           fail pending/*: nothing fails under the pending row gci_chip:clocks: remove the row
   figures: period_ns=9.775 setup_slack_ns=0.12775 hold_slack_ns=0.011777

The antenna item reads ``0 nets break an antenna rule``, and the worst clock
slew at the typical corner is now 135.23 ps on
``u_core.u_link_rx.capture_strobe_reg/CLK``, with 0 of 7,284 pins over 150.
Both pending rows were removed, since a row with nothing failing under it
fails the run. The routing check was run again with the command's version
1.6d on run 019's database, and reads the same 44 bond-pad ports on TopMetal2
(``fail top_layer: 44 nets above Metal5``); that ``tool:`` row stays.

Own checks
----------

``make -k -j3 NUM_CORES=2 ANTENNA_THREADS=4 clock-report capture-timing
fill-check top-layer antenna-strict``:

.. code-block:: text

   clock report: insertion 2.833 ns, limit 3.500 ns: PASS
   clock report: skew 0.582 ns, limit 0.600 ns: PASS
   capture: setup slow worst slack    4.912 ns (limit 0.000) ok
   capture: hold  fast worst slack    0.012 ns (limit 0.000) ok
   PASS: rows filled and every cell within reach of a spare group
   top-layer: PASS
   antenna-strict: flagged gates (gate centre in um, first rule broken, largest ratio)
     (1004.395, 1369.580)         Ant.b_Metal4       ratio      200.6   4 rules
     (1004.655, 1371.180)         Ant.b_Metal4       ratio      200.6   4 rules
     (1184.565, 1494.060)         Ant.b_Metal4       ratio      200.8   4 rules
     (1185.450, 1495.660)         Ant.b_Metal4       ratio      200.8   4 rules
     (1609.840, 1017.865)         Ant.b_Metal3       ratio      201.0   5 rules
     (1609.865, 1019.430)         Ant.b_Metal3       ratio      201.0   5 rules
   antenna-strict: 26 markers on 6 gates in /var/cache/gci/build/gci_chip/antenna_strict/antenna_strict.lyrdb
   antenna-strict: FAIL

The strict deck no longer flags sign-off's two nets (342.5 and 341.6 in run
019). Three inputs stay just over 200, within the 220 that the sign-off
command's closing notes let stand; they stay in the pending list with their
ratios. No diode has been added for them.

Decision
--------

Both fixes stay in the flow. The same flow was then run as one ``make signoff``
from a clean checkout for release 1.0 (run 021). Since every stage is the same
at the same thread count, run 021's repair stage is expected to repeat run
020's lines above.
