Run 038: release 2.1 laid out anew, with the BIST status repair
================================================================

Release 2.1 carries three changes of function: the ``out_irq`` rule and the
IDCODE version of the metal-only ECO (run 037), and the BIST status crossing.
The status repair needs new registers in the memory BIST and the TAP, so
release 2.1 was laid out anew from the patched RTL instead of being wired
into release 2.0's database.

``make signoff-eco NUM_CORES=14`` ran in a clean clone of commit ``26ab7c8``
from 05:20 UTC. It reached the GDS at 07:32 and the sign-off command's verdict
at 08:06. Its misses were mended by a new scripted stage on the routed
database, committed as ``d06dc3e``. The same clone was then brought to that
commit and ``make signoff-eco NUM_CORES=14`` ran again from 08:30. Make
redid only the stages whose inputs had changed, from the new mend stage on
(``GCI_FINAL_FROM=10_mend``), then the sign-off command and every own check.
Commit ``0dafb15``, which adds the BIST status steps to the netlist BIST
bench, lies between the two commits, so the second pass ran them on the
netlist.

The bug
-------

In release 2.0 the core dropped ``busy`` and raised ``done`` on one edge. The
TAP took run, busy and done through one synchronizer and read ``done``
through one more ``tck`` register, which also loaded the fail flags. A
capture one ``tck`` edge after busy fell read ``run`` 1, ``busy`` 0 and
``done`` 0, the code for a run that ``rst_n`` cancelled, and with ``tap_tck``
stopped between polls the first poll after every run read it. After ``rst_n``
the first poll still showed the previous ``done`` and fail flags.

The patched core keeps run, busy and done for the TAP in registers of their
own and changes one at a time, at least a cycle apart, so that every state in
between is a true status. The fail flag copy changes only while done is 0 and
has no reset. The TAP reads all thirteen bits from its synchronizer's last
stage. ``make eco-status-proof`` proves five properties of the order from
reset with PDR in 1 s, and its ``-bad`` twin, which lets busy fall before done
rises, fails on ``cancel_after_reset``. The netlist BIST bench's new status
steps fail on release 2.0's RTL (``038_bist_status_fails_on_2_0.txt``) and
pass on the patched RTL, with 17 captures and 0 errors.

First pass
----------

.. code-block:: text

   FAIL  slack        61 of 63 items passed
         fail setup/func/slow_1p08V_125C: -0.047751 ns (at least 0), u_core.commit_ring_reg/Q to
              u_core.u_sample_buffer.g_bank[7].u_bank_ram.wen_reg/D; 1 of 14689 endpoints miss
   FAIL  clocks       33 of 36 items passed
         fail slew/func/typ_1p20V_25C: 187.82 ps (at most 150), u_core.g_lane[5].u_lane.phase_step[23]_reg/CLK
   FAIL  record       17 of 19 items passed
         fail power_mw: 64.762, recorded as 61.607 (within 1.23)
         fail setup_slack_ns: -0.047751, recorded as 0.16424 (within 0.196)
   OPEN  routing      4 of 5 items passed
   SIGNOFF FAIL gci_chip_eco (not signed off): 26 passed; failed: slack, clocks, record; open: routing

Every other check passed, among them DRC, LVS, crossings (12 of 12, with the
new BIST status entry), equivalence, gatesim, electrical, IR and mutants. The
own checks failed on ``make clock-report`` alone (skew 0.659 ns against 0.600).

- **Setup.** The path runs from ``commit_ring_reg`` through a chain of eight
  fanout buffers, most of them ``buf_1``, to the bank 7 write enable. The
  closing repair had read +0.040 ns on placement estimates for the 337 nets
  it then routed again, and the routed wires gave -0.048 ns.
- **Clock slew.** The tree hung ``phase_step[23]_reg`` of lane 5 on the leaf
  net ``clknet_3_4_0__26356_``, about 600 um from the leaf buffer and the
  net's nine other sinks. Its routed slew is 230 ps at the slow corner and
  187.8 ps at the typical corner. The repair stage's rule buffers such a
  flip-flop only on an upper tree net.
- **Record.** ``runs/signoff.csv`` holds the metal-only ECO's figures under
  ``gci_chip_eco``, which were release 2.0's. The new layout draws 5% more
  power at the workload (64.76 against 61.61 mW).
- **Skew.** The latest sinks, ``u_core.u_mbist.expect_zero[3]_reg`` and eight
  others at 2.806 to 2.809 ns, hang on ``clkbuf_leaf_80``, which sits at the
  far end of the 14-load, 0.427 pF net of ``clkbuf_5_30_0``. That leaf takes
  0.485 ns from its input net's driver to its output. The earliest sink,
  ``u_core.commit_zero_reg`` at 2.150 ns, is alone on ``clkbuf_leaf_14``.

The mend
--------

``flow/gci_mend.tcl`` (``make mend``) runs after the closing repair on that
stage's own extraction. It upsizes cells on paths under 0.1 ns of setup
slack, by sizing alone, so that every kept net keeps its routed parasitics in
the timing. It gives a flip-flop a clock buffer of its own where the routed
slew at its clock pin is over 0.18 ns at the slow corner, which is 150 ps
scaled by the typical-to-slow ratio of the failing pin (0.82). The port
register trees are left out. It then puts a delay cell at each endpoint under
the 0.05 ns hold margin and routes only the nets of the changed and moved
cells, with up to four antenna rounds. The stage runs only in builds that set
``GCI_FINAL_FROM=10_mend``, so release 2.0's flow is unchanged.

A trial in the main checkout's build folder, on a copy of the first pass's
database at 6 threads, gave:

.. code-block:: text

   GCI: routed setup WNS -0.048 ns, TNS -0.048 ns, hold WNS 0.022 ns, TNS 0.000 ns
   GCI: 4 endpoints under the setup margin of 0.1 ns on the routed parasitics
   GCI: u_core.g_lane\[5\].u_lane.phase_step\[23\]_reg/CLK on clknet_3_4_0__26356_ has a routed clock slew of 0.230035 ns at the slow corner
   GCI: edited setup WNS -0.048 ns, TNS -0.048 ns, hold WNS 0.008 ns, TNS 0.000 ns
   GCI: 5 delay cells at endpoints under the hold margin
   GCI: mended setup WNS 0.106 ns, TNS 0.000 ns, hold WNS 0.051 ns, TNS 0.000 ns
   GCI: 37 cells changed or moved, 58 nets to route again
   GCI: timing func slow setup WNS 0.106 ns, TNS 0.000 ns, hold WNS 0.137 ns, TNS 0.000 ns
   GCI: timing func fast setup WNS 3.207 ns, TNS 0.000 ns, hold WNS 0.051 ns, TNS 0.000 ns

The clock buffer took hold at ``u_core.g_lane[5].u_lane.word[16]_reg/SCD``
from +0.022 to +0.008 ns, and a delay cell mended it. The trial's skew stayed
at 0.660 ns, since nothing moves a leaf.

The first bank read fault run left one mutant alive in the new TAP logic,
the status synchronizer's bit 6 (the fail flag of bank 6) stuck at 0. A
second extra bench with a read fault in bank 6 catches it. With it, the
mutant run on the patched RTL leaves only survivors 20, 24 and 30, the three
with proofs of their own.

Second pass
-----------

The continued run redid the mend stage in 1,708 s at 14 threads, with the
same edits, 58 nets routed again, and antenna rounds of 4 nets with 22
diodes and 1 net with 6 diodes. Then came the final database, the GDS, the
timing report, the sign-off command and the own checks:

.. code-block:: text

   GCI: timing func slow setup WNS 0.106 ns, TNS 0.000 ns, hold WNS 0.137 ns, TNS 0.000 ns
   GCI: timing func typ setup WNS 2.888 ns, TNS 0.000 ns, hold WNS 0.097 ns, TNS 0.000 ns
   GCI: timing func fast setup WNS 3.207 ns, TNS 0.000 ns, hold WNS 0.051 ns, TNS 0.000 ns
   PASS  slack        63 of 63 items passed
   PASS  clocks       36 of 36 items passed
   FAIL  record       18 of 19 items passed
         fail power_mw: 64.766, recorded as 61.607 (within 1.23)
   SIGNOFF FAIL gci_chip_eco (not signed off): 28 passed; failed: record; open: routing

The figures recorded under ``gci_chip_eco`` were the metal-only ECO's, which
were release 2.0's. A sign-off run of the same database with ``--record``
then gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1113 s
   PASS  drc          3 of 3 items passed, 1382 s
   PASS  lvs          26 of 26 items passed, 1838 s
   SIGNOFF OPEN gci_chip_eco (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The routing row is the top layer on the 44 signal bond pads, as for every
release (the ``tool:`` rows of ``tb/pending``).

Own checks of the second pass: ``make capture-timing``, ``make top-layer``,
``make antenna-strict`` (0 markers on 0 gates), the netlist scan, BIST and
fault simulations with and without SDF (the BIST status steps read 17
captures with 0 errors on the netlist, without SDF and at both SDF corners),
``make bist-fault-sim-netlist-bad`` (fails as it must) and the hand-off
read-backs passed. Two failed, and both stand in ``tb/pending``:

- ``make clock-report``: skew 0.660 ns against 0.600 (insertion 2.809 ns).
  The mend moves no leaf, so the first pass's cause stands.
- ``make fill-check``: 6 gaps of 0.48 to 1.92 um in rows 597 to 603, each
  beside a diode of the mend's second antenna round that took the place of a
  wider fill or decap cell. The round places no fill in what the diode
  leaves, and no later stage places fill again.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0, run 036
     - release 2.1, run 038
   * - setup, slow (ns)
     - +0.164
     - +0.106
   * - hold, fast (ns)
     - +0.013
     - +0.051
   * - placed cells
     - 45,411
     - 45,539
   * - cell area (um2)
     - 917,437
     - 919,736
   * - die (um)
     - 2,667 square
     - 2,671 square
   * - power at the workload (mW)
     - 61.61
     - 64.77 (clock 20.49)
   * - wire length (m)
     - 3.14
     - 3.16
   * - clock insertion and skew, slow (ns)
     - 2.767, 0.527
     - 2.809, 0.660
   * - flow to GDS
     - 2 h 57 min
     - 2 h 12 min (05:20 to 07:32), then 34 min for the mend and GDS

Not run or not looked into: the kit's extra DRC rule tables on release 2.1's
GDS, the cause of the 5% higher power, and the release run
(``signoff run --release``). ``runs/gci_038_release_2_1.png`` is the final
layout, and ``038_netlist_sims_excerpts.txt`` holds the netlist simulation
excerpts of the second pass.
