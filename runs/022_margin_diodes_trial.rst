Run 022: diodes at pins near the antenna limit, a trial outside the flow
========================================================================

Run 021's strict antenna deck flags three inputs at 200.6 to 201.0 against
200. OpenROAD counts the same pins at 198.4 to 199.6, just under its limit,
and the flow's antenna rounds stop once no net is over 200. Run 022 tried the
fix that follows from this on a copy of run 020's build folder (the same
database as run 021), outside the committed flow: a diode beside every pin
whose cumulative antenna ratio in OpenROAD lies within 5% of its limit.
Nothing was written back to the release's build, and the flow was not
changed.

The trial script read the repair stage's database, listed the pins from
``check_antennas -verbose``, placed an ``sg13g2_antennanp`` beside each pin
with only the new diodes free to move, stripped the wires of their nets, and
routed them again at 14 threads. One antenna round of the flow's own
procedure followed, and then ``make gds timing-report antenna-strict`` in the
copied folder ran the final stage, the GDS, the timing report and the strict
deck.

.. code-block:: text

   GCI: 18 pins within 5% of their cumulative antenna limit
   GCI: near u_core.g_lane\[4\].u_lane.word\[9\]_reg/D _00153_ Metal4 199.64 200.00
   GCI: near u_core.g_lane\[1\].u_lane.sum_i\[7\]_reg/SCD {u_core.g_lane\[1\].u_lane.sum_i\[6\]} Metal4 198.38 200.00
   GCI: near u_core.g_lane\[7\].u_lane.pass_active_reg/CLK clknet_3_4_0__31566_ Metal3 199.47 200.00
   ...
   GCI: 18 margin diodes, detailed route 860 s, 0 violations
   GCI: 1 antenna nets after the margin diodes
   GCI: antenna round 1 after the margin diodes 678 s, 1442 fill cells cleared, 0 nets left, 0 router violations
   GCI: 0 nets with pins and no wire
   GCI: 0 antenna nets
   GCI: timing func slow setup WNS 0.124 ns, TNS 0.000 ns, hold WNS 0.101 ns, TNS 0.000 ns
   GCI: timing func fast setup WNS 3.226 ns, TNS 0.000 ns, hold WNS 0.012 ns, TNS 0.000 ns

The list holds all three pins that the deck flags, which names the second
one: the scan data input of ``sum_i[7]_reg``, and the data input of
``word[9]_reg``. Rerouting a whole net to its new diode broke the rule once
on another pin of one of the 18 nets (``net3648``, 241.84 on Metal4), and the
flow's antenna round closed it with one more diode. Setup moved from +0.128
to +0.124 ns at the slow corner; hold stayed at +0.012 ns.

The strict deck on the trial's GDS:

.. code-block:: text

   antenna-strict: deck finished in 1386 s with status 0
   antenna-strict: 0 markers on 0 gates in /var/cache/gci/scratch/gci_chip/antenna_strict/antenna_strict.lyrdb
   antenna-strict: PASS

So a margin of 5% on OpenROAD's count covers the difference from the deck on
this chip. The final stage's placement check and antenna check passed; the
sign-off command, and with it DRC, LVS and the routing check, was not run on
this database, since its configuration reads the release's build folder.

Decision: the repair stage should list the pins within 5% of their limit
after its antenna rounds, give each a diode, route again and run its rounds
once more. That changes the repair stage, so it needs a full rebuild from
that stage and a whole sign-off run; neither has been done, and release 1.0
keeps the three inputs.
