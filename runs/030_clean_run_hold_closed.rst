Run 030: clean make signoff with the hold mend and the guard recount
=====================================================================

``make signoff NUM_CORES=14`` in a clean clone of commit ``445cfcb``, started
at 19:56 with nothing else running but a CI dry run for its first 13
minutes. Every stage up to the antenna closing stage printed run 029's
figures.

.. code-block:: text

   GCI: 1 antenna nets and 1 pins within 5% of their cumulative limit or over it after closing round 3
   GCI: 0 pins within 5% of their cumulative limit or over it after closing round 4
   GCI: 0 antenna nets after the closing rounds
   GCI: antenna closing stage 1921 s

   GCI: routed setup WNS 0.019 ns, TNS 0.000 ns, hold WNS -0.004 ns, TNS -0.004 ns
   GCI: 3 delay cells at endpoints under the hold margin
   GCI: 260 cells changed or moved, 335 nets to route again
   GCI: antenna round after the closing repair's route, round 2 580 s, 1 nets routed again, 3 diodes (1 in place of a filler cell, 2 legalised with 213 fill cells cleared), 0 nets left, 0 router violations
   GCI: closing repair stage 1780 s

The recount after the fourth closing round found no near pin, so the guard
passed where run 029's failed. On the extraction after the closing rounds
the routed timing was already +0.019 ns setup and -0.004 ns hold, against
-0.004 ns and -0.061 ns in run 028, since the repair stage had mended both
result memory data pins. The closing repair then mended three endpoints
between +0.045 and +0.049 ns.

``make timing-report`` on the final extraction:

.. code-block:: text

   GCI: timing func slow setup WNS 0.176 ns, TNS 0.000 ns, hold WNS 0.095 ns, TNS 0.000 ns
   GCI: timing shift slow setup WNS 5.214 ns, TNS 0.000 ns, hold WNS 0.095 ns, TNS 0.000 ns
   GCI: timing func typ setup WNS 2.994 ns, TNS 0.000 ns, hold WNS 0.076 ns, TNS 0.000 ns
   GCI: timing func fast setup WNS 3.266 ns, TNS 0.000 ns, hold WNS 0.049 ns, TNS 0.000 ns
   GCI: timing shift fast setup WNS 8.962 ns, TNS 0.000 ns, hold WNS 0.049 ns, TNS 0.000 ns

Setup and hold are met in every mode at every corner (mbist equals func),
against +0.127 ns and +0.012 ns at release 1.1.

Sign-off and own checks
-----------------------

.. code-block:: text

   PASS  slack        63 of 63 items passed, 124 s
   PASS  electrical   28 of 28 items passed, 121 s
   OPEN  routing      4 of 5 items passed, 970 s
   PASS  lvs          26 of 26 items passed, 1372 s
   PASS  drc          3 of 3 items passed, 1418 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN gci_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The sign-off command gives OPEN with only the routing ``tool:`` row, with the
record of run 028 met (45,449 placed cells, cell area 917,638 um2, power 61.61 mW, setup +0.176
ns, hold +0.049 ns). The own checks failed on two items, so ``make signoff``
failed:

- ``make antenna-strict`` finds 10 markers on 2 gates, at (1073.49, 662.98)
  and (1073.49, 664.79) um, ratio 238.3 against 200 from Metal3 up. The
  integration notes let a ratio up to 220 stand, and this is over it.
  After the run, the gates were traced in the GDS (klayout's netlist
  extraction through Metal3, clipped around them) to sample bank 5's BIST
  address input ``A_BIST_ADDR[0]`` (``net5162``). From the pin, the net runs
  81 um on Metal1 and about 120 um on Metal2 before it climbs, and its
  route-stage diode is joined only through Metal4 and Metal5. OpenROAD
  counts 129.8 on Metal2 and 173.2 from Metal1 to Metal3 there; the deck
  reads 178.4 and 222.7, and the difference is the memory's own wiring to
  the gate, 9.70 um2 of Metal2 that its LEF gives the pin as
  ``ANTENNAPARTIALMETALAREA`` (``ANTENNAMAXAREACAR`` 49.2), which OpenROAD's
  count leaves out. Run 031 gave the same figures on the same piece.
  A first reading put the gates on bank 5's enable ``A_MEN``, whose net a
  hold buffer had taken over with no diode; that was wrong, but it found a
  fault of its own: ten memory inputs had lost their diode to a repair's
  buffer (three hold buffers, five delay cells, two fanout buffers), and
  the commits after this record give them back.
- ``make mutant-equiv-core`` and ``make mutant-equiv-core-bad`` stopped
  before their proof: sby reads the files from a folder of its own, and the
  script named its folder relatively (``cells.v not found``). The runs that
  passed had been given an absolute ``GCI_EQUIV_OUT``. Fixed by naming the
  folder absolutely (see the commit after this record).

Every other own check passed: ``make capture-timing`` (setup +5.214 ns, hold
+0.049 ns), the clock report, fill-check, top-layer, the netlist scan, BIST
and fault simulations with and without SDF, the other mutant proofs and the
hand-off. Release 2.0 is therefore not released from this run.
