Run 029: clean make signoff stopped by the antenna guard's count
==================================================================

``make signoff NUM_CORES=14`` in a clean clone of commit ``7c84dd3``, which
adds to run 028 the delay cells at endpoints under the hold margin and the
clock buffer split that leaves diodes out of its count, and has
``runs/signoff.csv`` recorded from run 028. It started at 17:56, beside the
end of a development test and the extra DRC rules on run 028's GDS, and the
antenna closing stage failed at 19:50. The flow's next target would have run
the same stage again, so the run was stopped there.

Repair stage
------------

.. code-block:: text

   GCI: 5 endpoints under the hold margin on the routed parasitics
   GCI: hold at u_core.u_result_buffer.g_result[0].u_result_ram.u_sram/A_DIN[60] mended from -0.066 ns to 0.156 ns by hold_mend_28585 (sg13g2_dlygate4sd3_1), setup slack 8.549 ns
   GCI: hold at u_core.u_result_buffer.g_result[0].u_result_ram.u_sram/A_DIN[62] mended from -0.048 ns to 0.053 ns by hold_mend_38586 (sg13g2_dlygate4sd2_1), setup slack 8.796 ns
   GCI: repaired setup WNS -0.538 ns, TNS -3.413 ns, hold WNS 0.050 ns, TNS 0.000 ns
   GCI: 1389 cells changed or moved, 2201 nets to route again
   GCI: antenna round after the repair's route 583 s, 76 nets routed again, 285 diodes (235 in place of a filler cell, 50 legalised with 2547 fill cells cleared), 5 nets left, 0 router violations

The stage mended the two result memory data pins that had missed in runs 027
and 028, and three pins between +0.038 and +0.042 ns. Its closing setup
figure now reads the extraction again over the repaired nets, so nets that
the slew and fanout repair split carry their old routed parasitics on part
of their pins. The figure (-0.538 ns) equals the one before the setup repair
and is not the routed timing, which this run did not reach.

Antenna closing stage
---------------------

.. code-block:: text

   GCI: 5 antenna nets and 7 pins within 5% of their cumulative limit or over it after closing round 1
   GCI: antenna round after closing round 1 607 s, 6 nets routed again, 27 diodes (14 in place of a filler cell, 13 legalised with 1410 fill cells cleared), 1 nets left, 0 router violations
   GCI: near _42429_/A1 net8358 Metal3 613.68 200.00
   GCI: antenna round after closing round 2 465 s, 1 nets routed again, 3 diodes (0 in place of a filler cell, 3 legalised with 504 fill cells cleared), 1 nets left, 0 router violations
   GCI: near _42429_/A1 net8358 Metal3 650.13 200.00
   GCI: antenna round after closing round 3 474 s, 1 nets routed again, 3 diodes (0 in place of a filler cell, 3 legalised with 499 fill cells cleared), 1 nets left, 0 router violations
   GCI: antenna round after closing round 4 503 s, 1 nets routed again, 3 diodes (0 in place of a filler cell, 3 legalised with 495 fill cells cleared), 0 nets left, 0 router violations
   GCI: FAIL 1 pins still over or near their antenna limit after 4 closing rounds

One input of ``net8358`` kept a Metal3 piece of ratio 614 to 651 against
200 through three rounds. Its report gives that piece no diode credit, while
the net's other Metal3 pieces have it, which suggests that the diodes of
each round joined the net above Metal3. The diodes' places were not read. No filler cell lay within reach, and each round
legalised its three diodes with the fill cleared around them. The fourth
round left no antenna net, but the stage judged the count of near pins that
the round had taken before its own repair, and failed.

Fix
---

Commit ``445cfcb``: the closing stage and the closing repair count the near
pins again after the last round's repair, and fail only on that count. A
diode that lands where the router joins it above the piece it must protect
is not yet prevented; the guard rounds only retry.
