Run 026: why the global route's antenna repair misses nets
==========================================================

Release 1.1 repairs antennas on the global route with a 30% margin, yet run
024 found 53 nets over the limit after its first detailed route and 56 after
the repair stage's route, and it took nine rounds of diodes and detailed
routing, each about as long as a third of a full detailed route. This run
reads the failing nets on run 024's own databases and tries the flow's new
single round on them.

Run 024's ``9_groute.odb`` was routed in detail again with the flow's
settings (6 threads, 5,366 s, 0 router violations) and kept before any
antenna repair. ``check_antennas`` then found the same 53 nets as run 024's
log. Every one fails its cumulative limit of 200 (Metal4 30 pins, Metal2 16,
Metal3 15), at ratios of 200 to 662.

Cause
-----

The detailed router follows the guides closely. On 38 of the 53 nets the
wire on the failing layer is within 15% of the guide's length there, and on
all of them the long run lies where the global route put it (``net963``:
559 um of Metal4 against a guide of 562 um). What differs is where the
pieces join. The same check on the global route, restored from the guides of
``9_groute.odb``, gives ``net963`` a cumulative Metal4 ratio of 492.6
against a required ratio of 56,544: the global route joins the driver's
output to the long run on Metal4 or below, so the check credits the
driver's diffusion and lifts the limit (the technology's cumulative
diffusion rule gives 3,200 and more from 0.16 um2 of diffusion). The
detailed router often reaches a pin through a via stack with a short hop on
a higher layer. On 51 of the 53 nets the wire has metal above the failing
layer, and on 16 of them the guide has none there (``net962``: 21 um of
Metal5 against none). The run then joins the driver only through the higher
layer, the credit is gone, and the limit falls back to 200.

The 5% gap between OpenROAD's count and the strict deck, and the repair
stage's incremental guides, do not explain these nets. The margin of the
global-route repair cannot reach them either, because the check there sees
ratios far under a limit that has been lifted.

Preventing the miss on the global route would mean a diode at every pin
whose cumulative ratio reaches 95% of 200 without the driver's credit: 1,298
pins on 911 nets of run 024, of which 33 of the 53 failing nets are among
them (the other 20 read under 190 on the global route). That is about 1,300
diodes, where the detailed routes need a few hundred, so the flow repairs
after each detailed route instead, in one round.

Single round
------------

The new round (``repair_routed_antennas`` in ``flow/gci_antennas.tcl``) takes
every pin at or above 95% of its limit, gives every gate of those nets a
diode in place of the nearest decap or fill cell within 15 um, legalises the
few that find none, and routes only those nets again. On the kept database:

.. code-block:: text

   GCI: 53 antenna nets and 72 pins within 5% of their cumulative limit or over it after detailed route
   GCI: antenna round after detailed route 2626 s, 70 nets routed again, 224 diodes (202 in place of a filler cell,
        22 legalised with 1170 fill cells cleared), 2 nets left, 0 router violations

.. list-table::
   :header-rows: 1

   * - after the first detailed route
     - run 024 (release 1.1)
     - this run
   * - rounds
     - 2
     - 1
   * - fill cells cleared
     - 19,926 and 4,301
     - 1,170
   * - diodes
     - 80
     - 224
   * - nets left
     - 3 after the first round, 0 after the second
     - 2

The round took 2,626 s on 6 threads while two other runs shared the
machine, so its time cannot be set beside run 024's 832 s and 868 s on 14
threads. Most of any detailed route's time here is its sweep over the whole
die (pin access, track assignment and the first two iterations), whatever
the number of nets, so the count of routes is what the flow can reduce.

The two nets left (``net7086`` and ``net7145``) were not among the 72 pins:
the router moved their wires while clearing the rerouted nets' violations,
and ``net7145`` rose to 593.9 on Metal4. A single round therefore cannot
promise zero, and the leftovers go to the next stage's round, with the
closing stage as the guard. Not checked: the strict deck on this database,
and the timing of the added diodes' loads.
