Run 037: metal-only ECO of release 2.1 on release 2.0's database
================================================================

Run 037 is the first build of the metal-only ECO. It started from run 036's
final database (release 2.0, commit ``27a1106``), kept from that run's clean
clone, and not from a new ``make signoff``. The ECO stage ran with
``make metal-eco NUM_CORES=7 ECO_BASE=<run 036's build>``, then
``eco-frozen``, ``eco-gds``, ``eco-timing``, ``eco-checks`` and
``eco-signoff`` with the ECO's database taken as made (``-o``). It is a
development run, so release 2.1 is not made by it.

Changes wired in
----------------

The ECO script finds every pin by query and prints what it found:

.. code-block:: text

   GCI: out_irq next state _00620_ from _34949_, held by hold6835/A, buffer_end _21251_ from _34929_/Y
   GCI: IDCODE bit 28 from _46648_ (a21o), bit 29 from _46644_ (and2)
   GCI: spare spare_5_3_sg13g2_mux2_2 (sg13g2_mux2_2) at 2149.1 1491.2 um, 235.6 um from the driver, 235.0 um from buffer_end's driver, 246.7 um from the hold cell
   GCI: spare_5_3_sg13g2_mux2_2/A0 moved from spare_5_3_low to _00620_
   GCI: spare_5_3_sg13g2_mux2_2/S moved from spare_5_3_low to _21251_
   GCI: spare_5_3_sg13g2_mux2_2/X moved from none to eco_out_irq_next
   GCI: hold6835/A moved from _00620_ to eco_out_irq_next
   GCI: u_core.u_tap.data_shift\[28\]_reg/D moved from _25423_ to _25424_
   GCI: u_core.u_tap.data_shift\[29\]_reg/D moved from _25424_ to _25423_
   GCI: _46648_/A2 moved from u_core.u_tap.data_shift\[29\] to u_core.u_tap.data_shift\[30\]
   GCI: _46644_/B moved from u_core.u_tap.data_shift\[30\] to u_core.u_tap.data_shift\[29\]

.. list-table:: Spare cell used
   :header-rows: 1

   * - instance
     - master
     - place (um)
     - distance to its pins' drivers and sink (um)
   * - ``spare_5_3_sg13g2_mux2_2``
     - ``sg13g2_mux2_2``
     - 2149.1, 1491.2
     - A0 to ``_34949_/Y`` 235.6, S to ``_34929_/Y`` 235.0, X to ``hold6835/A`` 246.7

The IDCODE change uses no spare. The a21o and the and2 that form the next
state of ``data_shift[28]`` and ``[29]`` swap their registers and data inputs.

Routing
-------

Three ways of routing the touched nets were tried on the same edits.

.. list-table::
   :header-rows: 1

   * - detailed route
     - router markers at the end
     - nets whose wires changed
     - result
   * - every pass (``-droute_end_iter 64``, as the flow)
     - 0
     - 75, 10 of them with Metal5 wires
     - rejected, E3
   * - first pass alone (``-droute_end_iter 0``)
     - 274, 9 on touched nets
     - not compared
     - rejected, markers on touched nets
   * - first two passes (``-droute_end_iter 1``)
     - 265, 0 on touched nets
     - 8, the touched nets alone
     - kept

The router's first pass reads markers all over the die that the change has
nothing to do with. The same two passes on release 2.0's database with no
edit (an incremental global route and a detailed route, run by hand) read
the same 265 markers: 220 Metal1 and 45 Metal2 spacing. Of the 265 in the ECO
database, 212 are between a clock net and a VDD or VSS rail, 25 between a
clock net and a signal net, 23 between signal nets and 5 between a signal net
and VSS. Clock nets carry the tree's non-default rule of 0.36 to 0.42 um
spacing. The kit's deck, which judges the GDS, found none of them in release
2.0 (run 036's drc check and the extra rules below). With every pass the
router cleared them by rerouting 75 nets, among them 10 with Metal5 wires,
which the plan forbids (finding E3). With two passes it clears the markers on
the touched nets and leaves the others as they were.

.. code-block:: text

   GCI: detailed route 1655 s, 265 markers, 0 on touched nets
   rerouted nets: 43842 nets before, 43843 after, 8 rerouted
   rerouted nets: no rerouted net has a wire on a frozen layer

Each ECO net, from the stage's own listing and OpenROAD's antenna check:

.. list-table::
   :header-rows: 1

   * - net
     - pins
     - Metal2 / Metal3 / Metal4 (um)
     - worst cumulative antenna ratio
   * - ``_00620_`` (old next state to mux A0)
     - 2
     - 0.7 / 110.6 / 124.7
     - 111.7 on Metal4 at mux A0, against 13,544 (driver joined)
   * - ``_21251_`` (buffer_end, to mux S)
     - 4
     - 4.8 / 122.4 / 127.5
     - 2.6 on Metal2 at ``_34949_/A2``, against 200
   * - ``eco_out_irq_next`` (mux X to the hold cell)
     - 2
     - 1.3 / 116.1 / 142.3
     - 8.9 on Metal3 at ``hold6835/A``, against 200
   * - ``spare_5_3_low`` (tie net left with the other spares)
     - 10
     - 16.9 / 6.2 / 0
     - 0.3 on Metal2
   * - ``_25423_``, ``_25424_``, ``data_shift[29]``, ``data_shift[30]``
     - 2 each
     - 1.5 to 8.0 / 6.4 to 10.3 / 0
     - 4.2 at most, on Metal2

No ECO net has a wire on Metal1 beyond its pins' vias or on Metal5. The
three long nets run on a Metal4 trunk at the sink's column and a Metal3 run
on the driver's row, as guided, so each sink's gate sees only its stub until
Metal4 joins the driver: the worst sink ratio of a long net is 8.9. OpenROAD's
check found 0 antenna nets.

.. image:: gci_037_eco_nets.png
   :width: 500

The picture shows the ECO's wires over the layout around the out_irq
register (upper left) and the spare group (lower right): Metal4 in red,
Metal3 in blue.

Frozen layers and cells
-----------------------

``make eco-frozen`` (the sign-off command's frozen check alone, on the
database before the fill):

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 107 s
   eco-frozen: {'cells_added': 0, 'cells_moved': 0, 'cells_removed': 0, 'cells_resized': 0, 'nets_rerouted': 108}

Ports, pins, pin order, outline, placement, base layers, clock tree and the
layers Metal5, TopMetal1 and TopMetal2 show 0 changes. The command counts 108
rerouted nets where the wire comparison finds 8. A comparison of the two
databases' DEF text finds 119 nets whose routing differs: the 8 touched nets,
and 111 nets whose only change is that the router's second pass wrote their
pin segments without the ``TAPER`` mark. Their wire shapes and vias are the
same. 99 of them are clock nets, and 102 of the 111 are named in the 265
markers, which the second pass reads again. 17 of them have Metal5 wires, whose shapes the
frozen check finds unchanged. The 108 nets that the command counts were not
listed by it, so which 11 of the 119 it leaves out was not found.

Timing of the touched nets
--------------------------

Worst slack through each touched net over the func, shift and mbist modes,
each mode and corner in a session of its own, on release 2.0's parasitics
(before) and the ECO's (after), in ns:

.. list-table::
   :header-rows: 1

   * - net
     - slow setup before / after
     - slow hold before / after
     - fast setup before / after
     - fast hold before / after
   * - ``_00620_``
     - 3.306 / 2.570
     - 1.478 / 2.554
     - 6.914 / 6.646
     - 0.748 / 1.044
   * - ``_21251_``
     - 18.759 / 17.750
     - 0.820 / 1.207
     - 19.997 / 19.647
     - 0.445 / 0.504
   * - ``eco_out_irq_next``
     - new / 2.570
     - new / 2.150
     - new / 6.646
     - new / 0.869
   * - ``_25423_``
     - 37.468 / 37.463
     - 0.414 / 0.426
     - 38.831 / 38.829
     - 0.144 / 0.147
   * - ``_25424_``
     - 37.908 / 37.912
     - 0.352 / 0.357
     - 38.988 / 38.990
     - 0.118 / 0.120
   * - ``data_shift[29]``
     - 39.053 / 39.078
     - 0.414 / 0.357
     - 39.438 / 39.449
     - 0.144 / 0.120
   * - ``data_shift[30]``
     - 39.084 / 39.038
     - 0.352 / 0.426
     - 39.450 / 39.434
     - 0.118 / 0.147

The worst slack of the whole chip is unchanged in every mode and corner
(``make timing-report`` on the ECO database): setup +0.164 ns at the slow
corner and hold +0.013 ns at the fast corner, as in run 036.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - ``make metal-eco`` (7 threads), of it the detailed route
     - 1681 s, 1655 s
   * - wire dumps and comparison
     - about 30 s
   * - ``make eco-frozen``
     - 107 s
   * - ``make eco-gds`` (stream, seal ring, fill, picture)
     - about 15 minutes
   * - ``make eco-timing`` (extraction, final timing, touched nets)
     - about 15 minutes
   * - ``make eco-signoff`` (``-j 6``, beside the own checks and the extra
       DRC rules)
     - 4291 s, lvs last
   * - ``make drc-extra`` on the ECO's GDS (``-j 6``)
     - 5389 s

Sign-off command
----------------

``make eco-signoff`` on the ECO database, the patched RTL, its synthesized
netlist and the patched testbench:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 493 s
   PASS  coverage     3 of 3 items passed, 514 s
   PASS  equiv        6 of 6 items passed, 288 s
   PASS  frozen       10 of 10 items passed, 708 s
   PASS  gatesim      24 of 24 items passed, 2806 s
   PASS  rtl          6 of 6 items passed, 2944 s
   PASS  mutants      2 of 2 items passed, 3396 s
   PASS  drc          3 of 3 items passed, 3995 s
   PASS  lvs          26 of 26 items passed, 4291 s
   PASS  slack        63 of 63 items passed, 701 s
   PASS  electrical   28 of 28 items passed, 694 s
   FAIL  routing      4 of 5 items passed, 2293 s
           fail top_layer: 44 nets above Metal5: clk on TopMetal2 at 105.000 368.000 um, ...
   PASS  goals        7 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for gci_chip_eco: run once with --record, and commit it
   SIGNOFF FAIL gci_chip_eco (not signed off): 29 passed; failed: routing, record; not applicable: rebuilt, levels, faults

Every other check passed too (lock, design, size, structure, crossings,
placement, macros, grid, antenna, power, ir, corners, parasitics, clocks,
electrical, sdc, constrained, exceptions). The routing miss is release 2.0's
``tool:`` row, the 44 signal bond pads on TopMetal2: the configuration had no
pending row of its own when the run started, and ``gci_chip_eco:routing`` was
added to ``tb/pending`` during it. The record miss is the first run of a new
configuration. The configuration was then run once more with ``--record``
(``-j 10``, 3683 s), which wrote its 17 figures to ``signoff.csv``:

.. code-block:: text

   OPEN  routing      4 of 5 items passed, 2239 s
   PASS  drc          3 of 3 items passed, 2839 s
   PASS  lvs          26 of 26 items passed, 3683 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN gci_chip_eco (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

Figures: setup +0.164 ns, hold +0.013 ns, 45,411 placed cells
unchanged, cell area 917,440 um2, power 61.607 mW, wire length 3,143,800 um.

Own checks on the ECO database
------------------------------

``make eco-checks`` passed clock-report (insertion 2.765 ns, skew 0.527 ns),
capture-timing, fill-check, top-layer (0 signal wires or vias above Metal5),
antenna-strict (0 markers), scan-sim-sdf, bist-sim, bist-sim-sdf,
bist-fault-sim-netlist, bist-fault-sim-netlist-bad (failing as it must) and
handoff with its read-backs. The netlist BIST benches read the new IDCODE
(``--idcode 26C1B001``); their excerpts are in
``037_netlist_sims_excerpts.txt``. scan-sim failed first because the ECO's
build had no scan chain report; ``make metal-eco`` now copies release 2.0's,
since the chains are unchanged, and the rerun passed (423 s). pad-map ran and
rewrote the integration notes' pad table with the ECO database's name. The
pads are frozen, so it was taken out of the ECO's own checks, and the
hand-off's pad table is still checked against the RTL.

The patched testbench failing on release 2.0's RTL and netlists is in
``037_eco_bench_fails_on_2_0.txt``.

Kit DRC deck with the extra rules
---------------------------------

On release 2.0's GDS (run 036's), ``make drc-extra DRC_EXTRA_JOBS=8`` passed
in 4499 s (``037_drc_extra_release_2_0.txt``). On the ECO's GDS,
``make drc-extra DRC_EXTRA_BUILD=build/gci_chip_eco DRC_EXTRA_JOBS=6`` passed
in 5389 s beside the sign-off run and own checks
(``037_drc_extra_release_2_1.txt``). Both count no marker beyond the 977
Pad.fR markers inside the kit's pads, which the command notes and does not
count. The command splits the extra
rule tables into six parts that run side by side, so ``-j`` sets the speed; at
``-j 1`` it had not finished after two hours in the previous session.

What is not done
----------------

- Run 037 started from run 036's kept database, not from a clean
  ``make signoff`` of release 2.0 followed by the ECO, so release 2.1 is not
  made by it.
- The metal ECO ran at 7 threads here; a release run at another thread count
  can route the touched nets otherwise.
- The router's 265 spacing markers of release 2.0's database stay in the
  router's view. The kit's deck and the sign-off command's routing check do
  not find them.
- 111 nets besides the touched ones lost the ``TAPER`` mark on pin segments
  (same shapes), and the sign-off command counts 108 rerouted nets.
