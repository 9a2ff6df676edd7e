Run 039: release 2.1 with the falling-edge TAP updates, stopped on fanout
=========================================================================

``make signoff-eco NUM_CORES=12`` ran in a clean clone of commit ``b6154f1``
from 15:48 UTC. That commit's patch makes the TAP load its instruction and
BIST_CTRL on the falling ``tap_tck`` edge in Update-IR and Update-DR, and
reset them on the falling edge in Test-Logic-Reset. Its flow pads the
earliest clock sinks in the last timing mend and fills the row gaps again in
the final stage. A trial of the mend on run 038's closing database had read
0.540 ns of skew on the routed parasitics, with 4 padding buffers, and 0
unfilled stretches.

The run reached the GDS at 18:30, and it was stopped at 18:40 once the
sign-off command had failed its electrical check.

What failed
-----------

.. code-block:: text

   FAIL  electrical   19 of 28 items passed, 143 s
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst _49247_/Y 27 (at most 8)
         fail fanout/shift/typ_1p20V_25C: 1 pins over; worst _49247_/Y 27 (at most 8)
         fail fanout/mbist/fast_1p32V_m40C: 1 pins over; worst _49247_/Y 27 (at most 8)

All nine mode and corner items failed on the same pin. Synthesis gives every
falling-edge register of the TAP one inverter on ``tap_tck``. In release 2.0
it clocks ``tap_tdo`` and its enable alone. With the instruction and BIST_CTRL
on that edge it clocked 27 registers. The tree stage builds trees for the
``tap_tck`` pad net and the TAP clock gates, but not for the inverter's net,
and the repair stages leave clock nets alone. The last mend then read a
routed clock slew of up to 0.95 ns on that net and gave 27 of the registers a
clock buffer each:

.. code-block:: text

   GCI: core_tap_tdo_en_reg/CLK on _01209_ has a routed clock slew of 0.953872 ns at the slow corner
   GCI: 27 flip-flops given a clock buffer of their own
   GCI: clock skew 0.568 ns over 6549 sinks ahead of padding round 1
   GCI: 1 clock pins of link_clock_pad_0_3_net padded by skew_pad_0, among them core_out_irq_reg
   GCI: clock skew 0.539 ns over 6549 sinks ahead of padding round 2

Fix
---

The tree stage now also builds a tree for each inverter output on the
``tap_tck`` pad net that has more loads than a leaf takes (8). On this run's
stitched database it built 4 ``sg13g2_buf_4`` under one ``sg13g2_buf_8`` for
the 27 loads. Release 2.0's inverter has 2 loads and is left as it was.
The fix is commit ``4bd103e``, and run 040 lays release 2.1 out with it.

What passed before the stop
---------------------------

Every other item that the command had reached passed, among them slack (63
of 63), clocks (36 of 36), crossings, bench, equiv, gatesim and power. The
own checks that had finished passed:

.. code-block:: text

   clock report: insertion 2.772 ns, limit 3.500 ns: PASS
   clock report: skew 0.540 ns, limit 0.600 ns: PASS
   ok   0 unfilled stretches in the rows
   bist netlist: Update-DR with tck stopped: ring status 02000000 loaded at 413.123 us, bist_active 1, expected 02000000
   bist netlist: Test-Logic-Reset with tck stopped: ring status 00000000 loaded at 483.823 us, bist_active 0, expected 00000000

Timing on the final database was +0.102 ns setup at the slow corner and
+0.050 ns hold at the fast corner in the functional mode. DRC, LVS, IR, the
mutants and the record were not reached. A separate mutant run on the same
patched RTL (``signoff run --only mutants``) left only survivors 20, 24 and
30, the three with proofs of their own.
