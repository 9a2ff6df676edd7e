Run 009: routing the clock-tree database
========================================

``make route NUM_CORES=10`` took the database of run 008 through global
routing, antenna repair, decap and fill, detailed routing and a second
antenna round on the routed wires in 98 minutes.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - global route, Metal1 to Metal5
     - 41 s, no overflow (the stage stops on any)
   * - antenna repair after global route (3 rounds, margin 30)
     - 253 violations down to 1 net in 94 s, 328 diodes and 206 jumpers
   * - timing at global route, estimates
     - setup WNS -1.113 ns, TNS -8.99 ns; hold WNS -0.361 ns
   * - decap and fill before detailed route
     - 122,267 filler instances, decap first
   * - detailed route
     - 62 minutes, 0 violations after 6 passes (29,703, 8,593, 8,101, 292,
       2, 0); 3,417 mm of wire and 391,129 vias
   * - antennas after detailed route
     - 46 nets
   * - antenna repair on the routed wires
     - 21,107 fill cells cleared round the failing pins, 75 diodes, a new
       detailed route (1,821, 580, 461, 34, 0), 5 nets left, 33 minutes

.. code-block:: text

   GCI: detailed route 3715 s, 0 violations
   GCI: 46 antenna nets after detailed route
   GCI: antenna repair on the wires 1977 s, 21107 fill cells cleared, 5 nets left
   GCI: 0 router violations after the antenna repair

The first pass of detailed routing met about 30,000 violations, three times
as many as routing without a tree (run 006), mostly Metal1 and Metal2 shorts
and spacing at the cell pins. The router cleared them in its later passes.
The 1,200 reset and padding buffers and the trunk's double-width rule on
Metal4 and Metal5 are the new load on the lower layers.

The global-route timing is the first with a routed estimate of the tree. The
setup misses are a few long paths through weak cells (a ``sg13g2_nand2_1``
taking 1.98 ns into a bank address register) on which the capture clock came
0.5 ns early, and the hold misses are at the address and data pins of the
bank 7 macro, whose clock is hung ahead of its read registers. Neither was
repaired here. Run 010 repairs both on extracted parasitics, as its own stage
on the routed database.

The database was built with synthesis that split the top ports into escaped
bits, which the sign-off command's netlist runs cannot connect to the RTL's
vector ports. Synthesis now keeps them as vectors, which gives the same
placement. The 24 port bits of this database were renamed by
``scripts/gci_port_names.tcl`` after routing, which changes no shape.
