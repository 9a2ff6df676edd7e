Run 017: a build from an empty folder, and the open nets of the repair stage
=============================================================================

The machine was replaced after run 016, and its build folder went with it.
The chip was built again from an empty build folder with ``make gds
timing-report NUM_CORES=14`` at commit ``67bf8f7`` (the flow scripts of
``6d343d6``). The thread count was 10 in run 014. This record gives the stage
figures, the sign-off subset run on the result, and the three faults it
showed, with their causes and fixes.

Stage figures
-------------

Every stage up to the routed database gave run 014's figures. The router ran
2.6 times faster at 14 threads.

.. code-block:: text

   GCI: start_utilization 0.5408
   GCI: setup WNS 0.352 ns, TNS 0.000 ns                                  (placement)
   GCI: after_repair setup WNS 0.033 ns TNS 0.000 ns (slow), hold WNS 0.039 ns TNS 0.000 ns (fast)
   GCI: 1052 diodes beside macro and pad inputs
   GCI: global route setup WNS -0.713 ns, TNS -9.857 ns, hold WNS -0.221 ns
   GCI: detailed route 1840 s, 0 violations
   GCI: 53 antenna nets after detailed route
   GCI: antenna round 1 after detailed route 816 s, 19926 fill cells cleared, 3 nets left, 0 router violations
   GCI: antenna round 2 after detailed route 840 s, 4301 fill cells cleared, 0 nets left, 0 router violations
   GCI: routed setup WNS -0.285 ns, TNS -0.830 ns, hold WNS -0.235 ns, TNS -1.519 ns
   GCI: 1 nets with partial parasitics: spare_0_3_low
   GCI: 11 pins of split tie nets tied on their own
   GCI: 4 clock buffers split
   GCI: 20 spare flip-flops on upper tree nets given a clock buffer
   GCI: repaired setup WNS 0.109 ns, TNS 0.000 ns, hold WNS 0.051 ns, TNS 0.000 ns
   GCI: 962 cells changed or moved, 1603 nets to route again
   GCI: detailed route 1014 s, 0 violations
   GCI: 46 antenna nets after the repair's route
   GCI: antenna round 1 after the repair's route 699 s, 14724 fill cells cleared, 7 nets left, 0 router violations
   GCI: antenna round 2 after the repair's route 858 s, 7648 fill cells cleared, 0 nets left, 0 router violations
   GCI: timing repair stage 2657 s

The whole build took 2 hours 14 minutes. The timing report on the final
database (``make timing-report``):

.. code-block:: text

   GCI: timing func slow setup WNS 0.086 ns, TNS 0.000 ns, hold WNS 0.098 ns, TNS 0.000 ns
   GCI: timing func typ setup WNS 2.898 ns, TNS 0.000 ns, hold WNS 0.045 ns, TNS 0.000 ns
   GCI: timing func fast setup WNS 3.221 ns, TNS 0.000 ns, hold WNS 0.013 ns, TNS 0.000 ns
   GCI: timing shift slow setup WNS 4.935 ns, TNS 0.000 ns, hold WNS 0.098 ns, TNS 0.000 ns
   GCI: timing shift fast setup WNS 8.862 ns, TNS 0.000 ns, hold WNS 0.013 ns, TNS 0.000 ns

Sign-off subset
---------------

``signoff run signoff/gci_chip.toml --only
antenna,parasitics,electrical,clocks,slack,routing``:

.. code-block:: text

   FAIL  antenna      1 of 2 items passed, 49 s
           fail pending/*: nothing fails under the pending row gci_chip:antenna: remove the row
   OPEN  parasitics   0 of 3 items passed, 159 s
           fail slow_1p08V_125C: 16 of 50159 loaded nets have no or partial parasitics (unrouted or open?): spare_0_3_low_pin_2, ...
   OPEN  electrical   25 of 28 items passed, 160 s
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_core.bank_read[127]_reg/Q 317.6 fF (at most 300), u_core.bank_read[111]_reg/Q 301.4 fF (at most 300)
   PASS  slack        63 of 63 items passed, 160 s
   OPEN  clocks       33 of 36 items passed, 254 s
           fail slew/func/typ_1p20V_25C: 179.69 ps (at most 150), u_core.u_mbist.compare_men1[7]_reg/CLK; 1 of 7284 pins over
   OPEN  routing      3 of 5 items passed, 1066 s
           fail opens: 16 of 50220 signal nets open: spare_0_3_sg13g2_sdfrbp_1_clk (spare_0_3_sg13g2_sdfrbp_1/CLK on Metal1 at 536.117 1514.145 um does not reach spare_0_3_sg13g2_sdfrbp_1_clkbuf/X), ...
           fail top_layer: 44 nets above Metal5: clk on TopMetal2 at 105.000 369.000 um, ...

The antenna row closed: the repair stage's second round left no net. The
slew and fanout misses of run 014 are gone.

Open nets
---------

A query of the repair stage's database found 16 nets with pins and no wire:
7 of the 11 tie nets made for the split ``spare_0_3_low``, 3 of the 4 nets of
the split clock buffers (``clknet_0__31626__split`` and two more, 8 tree
buffers each), and 6 of the 20 nets between a spare flip-flop and its new
clock buffer. The detailed router reported no violation, since it never saw
them, and the timing report passed, since an unrouted net times as a pin load.

Cause: the stage made these edits before it opened the incremental global
route. The global router then routes only the nets that it sees change while
the incremental route is open. The edited nets whose cells the legaliser
moved later were routed; the rest got no guide. Fix (commit ``434c062``):
the incremental route opens, with the fill removed, before the first edit,
and the placement estimates still come after the edits. The stage now ends
with a check that every signal and clock net with two or more pins carries
a wire, and stops otherwise. On this run's repair database the check fails
as it must:

.. code-block:: text

   GCI: FAIL 16 nets with pins and no wire, among them spare_0_3_low_pin_2 spare_0_3_low_pin_4 spare_0_3_low_pin_5 spare_0_3_low_pin_6 spare_0_3_low_pin_7 spare_0_3_low_pin_8 spare_0_3_low_pin_9 clknet_0__31626__split clknet_0__31642__split clknet_0__31668__split

and on the routed database ahead of the repair it passes (``GCI: 0 nets
with pins and no wire``).

Capacitance
-----------

``u_core.bank_read[127]`` drives 0.299 pF of wire at the slow corner, from
the read register at (2182, 1956) um to a buffer that the repair inserted at
(1626, 1684) um. The repair estimated the new net below its 15% margin, so
the placement estimate lay at least 25% under the routed wire. The
capacitance margin of the repair is now 35% (commit ``434c062``); the slew
margin stays 15%.

Clock slew
----------

``u_core.u_mbist.compare_men1[7]_reg`` hangs on an upper tree net,
``clknet_6_40__leaf_clock_trunk_4_regs``, 265 um from its ``sg13g2_buf_16``
driver, beside three leaf buffers and a spare clock buffer, with an antenna
diode at the register. 69 registers and clock gates hang on upper tree nets
in this database; this one alone is over 150 ps. It is not fixed in this
run. A clock buffer beside each such register, as the spare flip-flops got,
would move their clock by a buffer delay and needs timing repair after it.

Fill check
----------

``make fill-check`` failed on five groups, because the repair stage had
added cells to them (a tie cell for each pin of the split tie net, and the
spare flip-flops' clock buffers) and the check wanted each group to hold
exactly one cell of each spare master. Every wanted master was there. A group
now passes when it holds each wanted master, the extra cells are listed, and
the negative case also removes one gate of group ``spare_3_3``, which fails
the rule.

Own checks on this database
---------------------------

.. code-block:: text

   clock report: insertion 2.832 ns, limit 3.500 ns: PASS
   clock report: skew 0.566 ns, limit 0.600 ns: PASS
   capture: setup slow worst slack    4.935 ns (limit 0.000) ok
   capture: hold  fast worst slack    0.013 ns (limit 0.000) ok
   scan shift: PASS
   bist netlist: PASS                       (bank 5 and result memory B faults, make bist-fault-sim-netlist)
   bist-fault-sim-netlist-bad: the run failed as it must, on the expected address alone
   bist netlist: PASS                       (make bist-sim-sdf, slow and fast)

``make scan-sim-sdf`` and ``make bist-sim`` were stopped once the open nets
were found, and run 018 repeats every own check. The whole sign-off run was
not started on this database.
