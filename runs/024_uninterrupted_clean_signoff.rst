Run 024: one uninterrupted make signoff from a clean checkout
==============================================================

Run 023 built release 1.1 in a clean clone, but it was stopped and started
again twice in the same folder after fast-forwards. This run is the same
command, run once from start to end, on a replaced machine whose build
folders were empty.

The clone was made of commit ``0a7e193``, whose files differ from release
1.1 (commit ``c83f37d``) in ``README.md`` alone, in an empty folder outside
the working tree with no ``build/`` folder, and ran

.. code-block:: text

   make signoff NUM_CORES=14

from 20:50:03 UTC. A first start in another fresh clone, at 20:49:32,
stopped at its first step, because pytest was not yet installed on the new
machine:

.. code-block:: text

   signoff: make model
   python3 -m pytest -q model/tests
   /root/.pyenv/versions/3.11.7/bin/python3: No module named pytest
   make[1]: *** [Makefile:22: model] Error 1
   signoff: model failed

It was stopped at once, pytest was installed (as ``.ci/run`` does, and as
the README asks), and the clone was deleted and made again. The run below
was not stopped, restarted or fast-forwarded. Beside it ran a CI dry run of
the same commit (00:00 to 00:17, ``make test NUM_CORES=8``, rc=0) and
nothing else; the stage times are longer than in run 023, and on this
machine every detailed route took 1.2 to 1.9 times as long as there.

Stages
------

The flow printed the same counts as run 023 at every step: 53 antenna nets
after detailed routing and 0 after two rounds, 56 after the repair's route
and 0 after three rounds, 18 margin diodes and 3 nets after them, ``net2792``
left at 430.80 after the repair stage, and one closing round of 4 diodes:

.. code-block:: text

   GCI: clock tree stage 832 s
   GCI: detailed route 2112 s, 0 violations
   GCI: 53 antenna nets after detailed route
   GCI: antenna round 1 after detailed route 832 s, 19926 fill cells cleared, 3 nets left, 0 router violations
   GCI: antenna round 2 after detailed route 868 s, 4301 fill cells cleared, 0 nets left, 0 router violations
   GCI: repaired setup WNS 0.109 ns, TNS 0.000 ns, hold WNS 0.051 ns, TNS 0.000 ns
   GCI: 1125 cells changed or moved, 1875 nets to route again
   GCI: detailed route 1280 s, 0 violations
   GCI: 56 antenna nets after the repair's route
   GCI: antenna round 1 after the repair's route 993 s, 18267 fill cells cleared, 6 nets left, 0 router violations
   GCI: antenna round 2 after the repair's route 973 s, 7388 fill cells cleared, 1 nets left, 0 router violations
   GCI: antenna round 3 after the repair's route 759 s, 1705 fill cells cleared, 0 nets left, 0 router violations
   GCI: 18 margin diodes, 6041 fill cells cleared, 1104 s, 0 router violations
   GCI: 3 antenna nets after the margin diodes
   GCI: antenna round 1 after the margin diodes 1209 s, 3693 fill cells cleared, 1 nets left, 0 router violations
   GCI: antenna round 2 after the margin diodes 1760 s, 1658 fill cells cleared, 1 nets left, 0 router violations
   GCI: timing repair stage 8282 s
   GCI: closing round 1, 1 antenna nets, 1 pins within 5% of their cumulative limit or over it
   GCI: near _37654_/A1 net2792 Metal4 430.80 200.00
   GCI: 4 margin diodes, 1450 fill cells cleared, 1091 s, 0 router violations
   GCI: closing round 2, 0 antenna nets, 0 pins within 5% of their cumulative limit or over it
   GCI: 0 antenna nets after the closing rounds
   GCI: 0 nets with pins and no wire
   GCI: antenna closing stage 1273 s

.. list-table::
   :header-rows: 1

   * - stages
     - ended
   * - model, vectors, reset simulation, synthesis to placement and its gate
     - 20:53:44
   * - scan stitching and clock tree
     - 21:08:47
   * - routing (detailed route 2,112 s)
     - 22:13:39
   * - repair of the routed database (8,282 s)
     - 00:32:18
   * - antenna closing (1,273 s)
     - 00:53:38
   * - final database
     - 00:58:08
   * - GDS with seal ring and fill, layout picture
     - 01:06:10
   * - timing report of 3 modes at 3 corners
     - 01:08:01

The timing report equals run 023's in every mode and corner:

.. code-block:: text

   GCI: timing func slow setup WNS 0.127 ns, TNS 0.000 ns, hold WNS 0.099 ns, TNS 0.000 ns
   GCI: timing shift slow setup WNS 4.912 ns, TNS 0.000 ns, hold WNS 0.099 ns, TNS 0.000 ns
   GCI: timing func typ setup WNS 2.907 ns, TNS 0.000 ns, hold WNS 0.045 ns, TNS 0.000 ns
   GCI: timing func fast setup WNS 3.226 ns, TNS 0.000 ns, hold WNS 0.012 ns, TNS 0.000 ns
   GCI: timing shift fast setup WNS 8.853 ns, TNS 0.000 ns, hold WNS 0.012 ns, TNS 0.000 ns

The layout picture that the GDS stage wrote is identical, byte for byte, to
run 023's (``runs/gci_final.png``, MD5 ``214a4205c237022aa8d40bae031d26e6``).
Run 023's databases were on the replaced machine, so they could not be
compared.

Sign-off
--------

The sign-off command ran inside ``make signoff`` (``signoff run
signoff/gci_chip.toml -j 10 --out build/signoff_full``, version 1.6d,
sign-off run 9), with the own checks and the hand-off beside it:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  bench        17 of 17 items passed, 46 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  placement    3 of 3 items passed, 177 s
   PASS  parasitics   3 of 3 items passed, 208 s
   PASS  electrical   28 of 28 items passed, 213 s
   PASS  equiv        6 of 6 items passed, 230 s
   PASS  slack        63 of 63 items passed, 231 s
   PASS  coverage     3 of 3 items passed, 234 s
   PASS  corners      15 of 15 items passed, 234 s
   PASS  antenna      1 of 1 items passed, 236 s
   PASS  crossings    11 of 11 items passed, 251 s
   PASS  grid         11 of 11 items passed, 327 s
   PASS  clocks       36 of 36 items passed, 332 s
   PASS  constrained  26 of 26 items passed, 332 s
   PASS  exceptions   3 of 3 items passed, 332 s
   PASS  sdc          31 of 31 items passed, 333 s
   PASS  macros       11 of 11 items passed, 468 s
   PASS  gatesim      24 of 24 items passed, 700 s
   PASS  power        5 of 5 items passed, 714 s
   PASS  ir           2 of 2 items passed, 1512 s
   OPEN  routing      4 of 5 items passed, 1952 s
           fail top_layer: 44 nets above Metal5: clk on TopMetal2 at 105.000 369.000 um, link_data[0] on TopMetal2 at 601.000 2592.000 um, ... [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 1957 s
   PASS  rtl          6 of 6 items passed, 1986 s
   PASS  drc          3 of 3 items passed, 2652 s
   PASS  lvs          26 of 26 items passed, 3265 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN gci_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The routing check's top layer was thereby tried again, as the command's
notice on ``tool:`` rows asks, on this run's final database: it reads the
same 44 bond-pad ports on TopMetal2, so the row stays.

Main figures, each equal to run 023's: placed cells 51,561, cell area
1,000,297 um2, utilization 61.96%, wire length 3,428,968 um with 0 router
violations and nothing on TopMetal1 or TopMetal2, power 64.36 mW, static
drop 5.12 mV (0.43%) on VDD, setup +0.127 ns and hold +0.012 ns, worst clock
slew 129.2 ps at the typical corner, mutants 93.3% and 100%, lines 98.6% and
branches 97.2%. The record check compares with ``runs/signoff.csv`` and
passes 19 of 19. No ``--release`` run was made on this build; release 1.1's
release run is run 023's.

Own checks
----------

``make -k -j 4 NUM_CORES=2 ANTENNA_THREADS=4`` of the own checks and the
hand-off (``build/gci_chip/logs/own_checks.log``). ``make signoff`` printed
``signoff: own checks passed``, no ``signoff: ... failed`` line and no make
error, and its log was last written at 02:02:39, 5 h 13 min after the start:

.. code-block:: text

   clock report: insertion 2.833 ns, limit 3.500 ns: PASS
   clock report: skew 0.583 ns, limit 0.600 ns: PASS
   PASS: rows filled and every cell within reach of a spare group
   capture: setup slow worst slack    4.912 ns (limit 0.000) ok
   capture: hold  fast worst slack    0.012 ns (limit 0.000) ok
   top-layer: 0 signal wires and 0 signal vias above Metal5 on 0 nets
   top-layer: PASS
   antenna-strict: deck finished in 2831 s with status 0
   antenna-strict: 0 markers on 0 gates in .../antenna_strict/antenna_strict.lyrdb
   antenna-strict: PASS
   mutant equiv: Found 7092 $equiv cells in equiv: Of those cells 7092 are proven and 0 are unproven.
   mutant-equiv-bad: the proof failed as it must
   mutant equiv: Found 666 $equiv cells in equiv: Of those cells 666 are proven and 0 are unproven.
   mutant-equiv-mbist-bad: the proof failed as it must
   bist-fault-sim-netlist-bad: the run failed as it must, on the expected address alone
   bist fault: PASS
   bist netlist: PASS
   scan shift: PASS
   PASS: 72 pads match the RTL, each once
   readback: PASS abstract and supply netlist
   readback: PASS func slow (and each of the 9 modes and corners)
   gds: PASS

The hand-off manifest names commit ``0a7e193`` with no tracked file changed
beside it. The netlist simulation excerpts of run 023
(``runs/023_netlist_sims_excerpts.txt``) were not written again.

Port margins
------------

After ``make signoff`` ended, ``scripts/gci_port_margins.tcl`` (at the slow
and the fast corner) and ``scripts/gci_port_slacks.py build/signoff_full``
were run on this build. Their figures equal those that the README took from
run 023: clock-to-out of the output port from the ``clk`` pad into 10 pF is
7.90 to 8.65 ns at the slow corner (worst ``out_valid``, 8.654 ns) and 3.40 to
3.60 ns at the fast corner, against 12 ns, and the ring, TAP and link port
slacks read the same to the picosecond.
