Run 013: the current flow through the tree stage
================================================

The flow as committed after run 012 (vector ports, a tie cell for every tied
pin, trees for ``tap_tck`` and its gated nets, and the tree stage of run 011)
was run from synthesis through the tree stage in a build folder of its own at
``NUM_CORES=3`` to 4, with ``make place-gate floorplan-check`` and the early
sign-off run on the stitched database. It was not routed.

.. code-block:: text

   [INFO RSZ-0042] Inserted 12 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 787 tie sg13g2_tiehi instances.
   GCI: setup WNS 0.134 ns, TNS 0.000 ns
   gate: PASS
   PASS: floorplan and scan targets met
   GCI: net core_tap_tck: 0 placement buffers removed, 34 loads
   GCI: tap_clock_tree_0 level 0: 6 sg13g2_buf_4
   GCI: tap_clock_tree_0 level 1: 1 sg13g2_buf_8
   GCI: after_repair setup WNS -0.094 ns TNS -12.430 ns (slow), hold WNS 0.037 ns TNS 0.000 ns (fast)
   clock report: insertion 2.968 ns, limit 3.500 ns: PASS
   clock report: skew 0.365 ns, limit 0.600 ns: PASS
   capture: PASS

The first try of the tie repair stopped with ``EST-0104`` (inconsistent
parasitics state), because it ran after the placement estimate. It now runs
straight after global placement, ahead of the estimate. Placement timing is
unchanged at +0.134 ns. The TAP clock and its seven gated nets got 24
buffers, so no TAP clock net drives more than eight loads. The tree figures
equal run 011's, so the ties and the TAP trees cost the core clock nothing.
The routed figures of this flow are for the next full build.
