Run 012: timing repair on the routed chip, and the first whole sign-off runs
============================================================================

Two databases came out of run 009's routing. The first is the routed
database as it stands, taken through the final stage and the GDS (seal ring
and fill). The second went through the new timing repair stage first
(``make eco``), then the same final stage and GDS. ``signoff run
signoff/gci_chip.toml`` ran on each, in all three modes at the slow, typical
and fast corners: sign-off run 1 on the first (``-j 6``) and sign-off run 2 on
the second (``-D build=build/gci_chip_eco -j 8 --record``). Sign-off run 4 is
the whole run again on the second database with its GDS streamed again after
the fill was corrected (``-j 10 --record``, 66 minutes); its figures are in
``runs/signoff.csv``. Run 3, DRC and LVS alone, was stopped in favour of run 4. Both read the
synthesised netlist with vector ports, which is the same logic as the one the
database was built from (run 009).

Timing repair on the routed database
------------------------------------

Four tries were needed before the repair stage ran through.

.. list-table::
   :header-rows: 1

   * - try
     - what stopped it
     - change
   * - 1
     - ``GRT-0116`` at the end of the incremental global route, after 790
       hold endpoints were repaired
     - the first global route's layer adjustments left out, and the route
       allowed to end congested
   * - 2
     - ``DRT-1010`` (a non-orthogonal wire on Metal2), because extraction in
       the same session had changed the router's patches
     - extraction in a session of its own, written as SPEF and read back
   * - 3
     - ``RSZ-0074``: rebuffering a setup path needed global routes that the
       incremental route could not restore from the database's guides
     - setup repaired by sizing and pin swaps alone; nets that share a name
       with an instance renamed first, since the SPEF reader took their
       nodes for instance pins
   * - 4
     - ran through in 53 minutes, 52 of them in detailed routing
     -

.. code-block:: text

   GCI: routed setup WNS -0.533 ns, TNS -1.099 ns, hold WNS -0.146 ns, TNS -1.269 ns
   GCI: repaired setup WNS 0.051 ns, TNS 0.000 ns, hold WNS 0.050 ns, TNS 0.000 ns
   GCI: 357 cells changed or moved, 743 nets to route again
   GCI: detailed route 3110 s, 0 violations
   GCI: 18 antenna nets after the repair

The router cleared its 4,959 first-pass violations to 0, but the rerouted
nets left 18 antenna nets where run 009 had left 5. The stage has no antenna
round of its own yet.

The supply terminals of run 009 kept one pin each, because the route stage
kept only the largest pin of every terminal to satisfy the detailed router
(``DRT-0302``). Sign-off run 1 therefore fed each supply from one pad. The
route stage now leaves supply terminals alone, and the database of run 2 had
its pins on all 28 supply pads put back by ``scripts/gci_supply_pins.tcl``
before the final stage.

Sign-off results
----------------

.. list-table::
   :header-rows: 1

   * - check
     - run 1 (routed)
     - runs 2 and 4 (routed, repaired)
   * - setup, func, slow
     - -1.271 ns, 31 endpoints, TNS -10.41 ns
     - -0.412 ns, 20 endpoints, TNS -3.86 ns
   * - hold, func, fast
     - -0.052 ns, 17 endpoints
     - -0.042 ns, 1 endpoint
   * - antennas (check_antennas)
     - 5 nets
     - 18 nets
   * - slew, capacitance, fanout
     - 804 slew pins over at slow; tie net to the result memories' mask
       pins at 6.2 ns; ``tap_tck`` fanout 34; ``tap_tdo`` pad load 10.25 pF
     - the same
   * - clock slew, typical corner
     - 453 ps against 150 ps on the TAP registers
     - 451 ps on 91 TAP-clock pins
   * - static IR drop
     - VDD 2.27%, VSS 1.84% against 1.6%, one feed a supply
     - VDD 0.41%, VSS 0.42%, six pads a supply
   * - routing
     - 0 router violations; 44 port nets counted above Metal5
     - the same
   * - LVS
     - 15 items fail: fill touching the pad cells' Metal1
     - run 2: 27 shorts, fill squares over thin wires and pins; run 4:
       clean
   * - DRC
     - stopped after 117 minutes in the extra rule tables
     - run 2 stopped, as it read the GDS with the faulty fill; run 4:
       M2Fil.h in the central 800 um window, and 977 Pad.fR markers where the
       kit's bond pads meet their I/O cells, which sign-off does not count
   * - gate-level bench (12 runs, both netlists), equivalence, RTL match,
       crossings, power, mutants, coverage
     - pass
     - pass; power 62.96 mW at the workload

The setup misses of run 2 all run from a lane's ``result_valid`` register to
the sign tree's pair registers. The hold miss is one result-memory data pin.
The slew misses come from synthesis: ``hilomap -singleton`` gives the whole
chip one tie-high and one tie-low cell, and placement does not buffer tie
nets, so the mask pins of the result memories see 6.1 ns. The TAP clock
``tap_tck`` was left out of the clock tree stage, which gives it a fanout of
34 and a slew of 453 ps at the typical corner. The output clock-to-out
measured in run 2 is about 9.9 ns against 12 ns (``out_last``, 2.10 ns of
slack on the port budget).

The fill of both GDS files had a fault. Each square was placed by its
footprint, the square and half the distance round it, inside the keep-outs
shrunk by that half distance. Where half the distance exceeded the 0.42 um
keep-out, the shrinking removed every wire and pin narrower than the excess
twice over, and large squares landed on them. LVS read 27 shorts from it, and
run 1's faults at the pad cells' edges came from fill inside their outlines.
The fill now places each square only where it lies wholly outside the full
keep-outs, and keeps out of every black box's outline. Sign-off run 2 was
stopped during DRC, which read the faulty GDS, and run 4 repeated the whole
run on the corrected GDS. Its verdict line reads FAIL only because the pending
list of its start still held rows for checks that now pass (gatesim, equiv,
rtl, structure, crossings, placement, macros, grid, power, ir, lvs, corners,
sdc, constrained, exceptions, record). Those rows are gone, and every check
that it left open stands in the pending list.

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 3920 s
           fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 1200.00) in gci_chip
           note: not counted: 977 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   figures: bench_bin_cycles=325.33 ... power_mw=62.958 period_ns=9.775 setup_slack_ns=-0.41155 hold_slack_ns=-0.04245 ...

The one density window is the logic band at the core centre, where the
corrected fill, now clear of every wire, leaves Metal2 under 25%.

Own checks on the repaired database: ``make fill-check`` passes (171,388
cells, the farthest 239.0 um from a spare group), the scan shift simulation
passes on all four chains of the final netlist (337 s), and the memory BIST
simulation passes on all ten macros through the TAP (50 s).

.. code-block:: text

   scan-shift: chain 0 length expected 1749, measured 1749, bits compared 1879, mismatches 0, unknown 0
   scan-shift: chain 1 length expected 1749, measured 1749, bits compared 1879, mismatches 0, unknown 0
   scan-shift: chain 2 length expected 1750, measured 1750, bits compared 1878, mismatches 0, unknown 0
   scan-shift: chain 3 length expected 1749, measured 1749, bits compared 1879, mismatches 0, unknown 0
   scan shift: PASS
   bist netlist: BIST_STATUS 1400 after 10 polls, done 1 busy 0 run 1 fail flags 000, run took 112.0 us
   bist netlist: 10 of 10 macros pass, fail flags 000
   bist netlist: PASS

.. image:: gci_final.png
