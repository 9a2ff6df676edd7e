Run 008: a reset tree, and re-taps that are measured
====================================================

``make cts clock-report capture-timing NUM_CORES=8`` took the placed and
stitched design (placement WNS +0.134 ns, as in run 004) through the clock
tree stage in 33 minutes, 12 of them in the re-tap passes.

Run 007 had left a setup miss of about 1.07 ns on the core reset. Placement
buffers a high-fanout net like any other, and the 6,801 clears behind the
synchroniser's scan bypass mux got 1,240 buffers, with a chain of about 5 ns
to the far ones. The tree stage now removes those buffers and builds a tree by
location before the clock tree. The clears are clustered eight to a
``sg13g2_buf_4``, those buffers eight to a ``sg13g2_buf_8``, and the levels
above use ``sg13g2_buf_16``, up to one buffer at the centre of the loads.
``repair_design`` then buffers the long wire from the mux to that root.

.. code-block:: text

   GCI: reset net u_core.core_rst_n: 1240 placement buffers removed, 6801 loads
   GCI: reset tree level 0: 1024 sg13g2_buf_4
   GCI: reset tree level 1: 128 sg13g2_buf_8
   GCI: reset tree level 2: 16 sg13g2_buf_16
   GCI: reset tree level 3: 2 sg13g2_buf_16
   GCI: reset tree level 4: 1 sg13g2_buf_16

The re-tap step of run 007 judged a new tap by the arrival at its driver and
left out the wire to a distant gate. It now tries the three nearest taps in
the arrival window and keeps a move only if the mean arrival of the gate's
registers comes nearer the target. It estimates the parasitics again after
each try, which is why the passes take 12 minutes.

.. code-block:: text

   GCI: 61 of 62 late clock gates moved up the tree, target 2.962 ns
   GCI: 30 of 31 late clock gates moved up the tree, target 2.962 ns
   GCI: after_repair setup WNS -0.164 ns TNS -0.731 ns (slow), hold WNS 0.023 ns TNS 0.000 ns (fast)
   clock report: earliest 2.500 ns, mean 2.776 ns, latest 3.184 ns
   clock report: insertion 3.184 ns, limit 3.500 ns: PASS
   clock report: skew 0.684 ns, limit 0.600 ns: FAIL
   capture: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - run 007, run 2
     - run 008
   * - insertion from the clk pad (ns)
     - 3.509
     - 3.184
   * - skew (ns)
     - 1.069
     - 0.684
   * - setup WNS / TNS after repair (ns)
     - -1.074 / -1460
     - -0.164 / -0.731
   * - hold WNS, fast corner (ns)
     - +0.016
     - +0.023
   * - capture timing
     - pass
     - pass

The remaining setup misses run from a lane's ``result_valid`` register to the
sign tree's pair registers (-0.164 ns) and from a configuration register to
``scan_out[1]`` (-0.03 ns). The flow's own bound from ``rst_n`` through the
scan bypass to the clears misses by 0.01 ns. That path exists only with
``scan_mode`` free, as it is in the flow, since the functional mode holds
``scan_mode`` at 0.

The skew still misses by 0.084 ns. The earliest registers are the link
receiver's capture registers (2.50 ns), and the latest are the bank read
registers (3.18 ns), which the macros are hung ahead of. Neither is a clock
gate, so neither the re-tap nor the padding step reaches them. The clock
report reads placement estimates with the platform's clock wire RC. This
database went on to routing (run 009) as it is.
