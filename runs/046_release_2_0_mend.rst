Run 046: release 2.0 with the last timing mend, from run 044's closing repair
==============================================================================

Run 044 left release 2.0's layout with seven BIST data inputs of bank 2 at
0.635 ns of slew at the slow corner, against the macro's 0.5952 ns. They sit
on two nets, ``net8225`` and ``net8228``, of eight macro pins each, driven by
the ``sg13g2_buf_1`` cells ``fanout8226`` and ``fanout8229`` that the repair
stage had put in.

Commits ``cc76f38`` and ``a56f533`` give the last timing mend a step that
upsizes the driver of any macro input over 90% of that limit on the closing
repair's extraction, and make the mend the stage that release 2.0's final
database starts from, as release 2.1's already did. The first of the two
stopped the mend with a Tcl error at the new step; the second repairs it.

``make signoff NUM_CORES=14`` ran in run 044's clone, updated to commit
``a56f533``, from 23:12 UTC. Every stage up to the closing repair was kept
from run 044 (7 threads), since none of its inputs changed; the mend and the
stages after it ran at 14 threads.

The mend's lines:

.. code-block:: text

   GCI: routed setup WNS 0.005 ns, TNS 0.000 ns, hold WNS 0.046 ns, TNS 0.000 ns
   GCI: clock skew 0.577 ns over 6536 sinks ahead of padding round 1
   GCI: 1 clock pins of link_clock_pad_0_3_net padded by skew_pad_0, among them core_out_irq_reg
   GCI: clock skew 0.498 ns over 6536 sinks ahead of padding round 2
   GCI: 3 delay cells at endpoints under the hold margin
   GCI: u_core.u_sample_buffer.g_bank\[2\].u_bank_ram.u_sram/A_BIST_DIN[9] slew 0.602 ns mended to 0.311 ns by fanout8229 (sg13g2_buf_1 to sg13g2_buf_2)
   GCI: u_core.u_sample_buffer.g_bank\[2\].u_bank_ram.u_sram/A_BIST_DIN[6] slew 0.635 ns mended to 0.328 ns by fanout8226 (sg13g2_buf_1 to sg13g2_buf_2)
   GCI: 2 macro inputs over the slew goal of 0.536 ns mended
   GCI: mended setup WNS 0.119 ns, TNS 0.000 ns, hold WNS 0.050 ns, TNS 0.000 ns
   GCI: 43 cells changed or moved, 65 nets to route again
   GCI: detailed route 889 s, 0 violations
   GCI: antenna round after the setup mend's route, round 1 816 s, 1 nets routed again, 5 diodes (3 in place of a filler cell, 2 legalised with 86 fill cells cleared), 0 nets left, 0 router violations
   GCI: setup mend stage 1862 s

``make timing-report``:

.. code-block:: text

   GCI: timing func slow setup WNS 0.118 ns, TNS 0.000 ns, hold WNS 0.192 ns, TNS 0.000 ns
   GCI: timing shift slow setup WNS 5.194 ns, TNS 0.000 ns, hold WNS 0.192 ns, TNS 0.000 ns
   GCI: timing func typ setup WNS 2.993 ns, TNS 0.000 ns, hold WNS 0.106 ns, TNS 0.000 ns
   GCI: timing func fast setup WNS 3.266 ns, TNS 0.000 ns, hold WNS 0.050 ns, TNS 0.000 ns
   GCI: timing shift fast setup WNS 8.954 ns, TNS 0.000 ns, hold WNS 0.050 ns, TNS 0.000 ns

The mbist mode reads as func at each corner.

Sign-off
--------

``signoff run signoff/gci_chip.toml -j 10`` beside the own checks, from
23:54 to 00:25:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 150 s
   PASS  slack        63 of 63 items passed, 154 s
   PASS  clocks       36 of 36 items passed, 284 s
   PASS  power        5 of 5 items passed, 801 s
   PASS  ir           2 of 2 items passed, 1434 s
   OPEN  routing      4 of 5 items passed, 1622 s
   PASS  drc          3 of 3 items passed, 1856 s
   PASS  lvs          26 of 26 items passed, 1859 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN gci_chip (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

Routing stays open on its ``tool:`` row (the 44 bond pads). Figures from the
report: setup +0.118 ns at the slow corner, hold +0.050 ns at the fast corner,
45,448 placed cells, 917,393 um2 of cells, die 7,112,889 um2, power 61.61 mW
at the workload (clock network 20.40 mW), IR drop 0.42% (5.03 mV). The
layout picture is ``gci_046_release_2_0_1.png``.

Own checks
----------

``make -k -j 4`` of the own checks, beside the sign-off command:

.. code-block:: text

   clock report: earliest 2.292 ns, mean 2.502 ns, latest 2.790 ns
   clock report: insertion 2.790 ns, limit 3.500 ns: PASS
   clock report: skew 0.498 ns, limit 0.600 ns: PASS
   ok   0 unfilled stretches in the rows
   capture: hold  fast worst slack    0.050 ns (limit 0.000) ok
   top-layer: 0 signal wires and 0 signal vias above Metal5 on 0 nets
   antenna-strict: 0 markers on 0 gates in .../antenna_strict/antenna_strict.lyrdb
   tm2-wide-space: 0 TM2.bR markers in .../tm2_wide_space/tm2_wide_space.lyrdb
   tm2-wide-space: PASS
   mutant equiv: time-out after 1800 s, so the agreement is undecided
   mutant equiv: FAIL
   make[1]: *** [Makefile:81: bist-sim] Error 1
   make[1]: *** [tests/sim.mk:26: bist-sim-sdf] Error 1
   make[1]: *** [tests/checks.mk:44: mutant-equiv-core] Error 1

Three own checks failed. ``bist-sim`` and ``bist-sim-sdf`` fail on release
2.0's RTL, as the row in ``tb/pending`` says (6 errors each, as in run 044).
``mutant-equiv-core``, an RTL proof, timed out at its 1800 s limit with the
sign-off command and the other own checks running beside it; in run 044 it
passed in 704 s. ``make mutant-equiv-core`` run alone in the same clone afterwards, from
00:28 to 00:36, passed:

.. code-block:: text

   mutant equiv: the flags agree in FINISH in every state reached from reset
   mutant equiv: Found 19317 $equiv cells in equiv: Of those cells 19317 are proven and 0 are unproven.
   mutant equiv: EQUIVALENT
   mutant equiv: PASS

The scan shift runs with and without SDF, the netlist fault runs and their
failing twin, the other mutant proofs and their ``-bad`` twins, the hand-off
and the pad map passed. The kit's extra DRC rule tables (``make drc-extra``)
were not run on this GDS.
