Run 033: clean make signoff with the memory's own wiring counted
================================================================

``make signoff NUM_CORES=14`` ran once, without a stop, in a clean clone of
commit ``2cd2090``, from 02:10. That commit adds to the antenna rounds'
count of each macro input the ratio that the memory's LEF gives for its own
wiring (``ANTENNAMAXAREACAR``), and seeks a macro input's diode site across
the halo. It also has commit ``6171c58``, which moves the diode that a
memory input left behind back onto the input's new net. A dry run of
``.ci/run`` shared the machine from 02:16 to 02:49, so the tree stage (760
s against 540) and the first detailed route (1,173 s against 982) took
longer than in run 031. Hours are therefore not compared with run 031.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run 024 (release 1.1)
     - run 033
   * - scan stitching and clock tree
     - 832 s tree stage
     - 760 s tree stage (slowed by the CI dry run)
   * - route stage
     - 2,112 s route, 2 rounds
     - about 1,810 s: detailed route 1,173 s, 1 round of 562 s (52 nets, 195
       diodes, 2 left)
   * - repair stage
     - 8,282 s (1 route, 5 rounds, margin diodes)
     - 1,241 s: 598 s route of 2,202 nets, 1 round of 571 s (76 nets, 296
       diodes, 4 left); 6 diodes moved back to memory inputs, 2 placed
   * - antenna closing stage
     - 1,273 s
     - 599 s, 1 round of 558 s (6 nets, 21 diodes, 0 left)
   * - closing repair
     - none
     - 1,234 s: 518 s route of 319 nets, 1 round of 601 s (7 nets, 23
       diodes, 0 left); 2 diodes moved back
   * - detailed routes, full and incremental
     - 13
     - 7 (1 full, 6 incremental)

The repair stage's round found the two memory inputs that the new count
makes near their limit and gave them diodes:

.. code-block:: text

   GCI: near u_core.u_sample_buffer.g_bank\[5\].u_bank_ram.u_sram/A_BIST_ADDR[0] net5162 Metal4 236.08446600000002 200.00
   GCI: near u_core.u_sample_buffer.g_bank\[5\].u_bank_ram.u_sram/A_BIST_ADDR[8] net5218 Metal3 536.014381 200.00

No macro input was near its limit after that round.

Timing and sign-off
-------------------

.. code-block:: text

   GCI: timing func slow setup WNS 0.219 ns, TNS 0.000 ns, hold WNS 0.104 ns, TNS 0.000 ns
   GCI: timing func typ setup WNS 2.994 ns, TNS 0.000 ns, hold WNS 0.081 ns, TNS 0.000 ns
   GCI: timing func fast setup WNS 3.266 ns, TNS 0.000 ns, hold WNS 0.050 ns, TNS 0.000 ns

   FAIL  electrical   25 of 28 items passed, 206 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.bank_read[36]_reg/Q 323.5 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_core.bank_read[36]_reg/Q 323.5 fF (at most 300)
           fail capacitance/mbist/slow_1p08V_125C: 1 pins over; worst u_core.bank_read[36]_reg/Q 323.5 fF (at most 300)
   PASS  slack        63 of 63 items passed, 218 s
   PASS  drc          3 of 3 items passed, 1603 s
   PASS  lvs          26 of 26 items passed, 1804 s
   OPEN  routing      4 of 5 items passed, 1256 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL gci_chip (not signed off): 28 passed; failed: electrical; open: routing; not applicable: frozen, rebuilt, levels, faults
   signoff: own checks passed

The net ``u_core.bank_read[36]`` runs from its flip-flop's ``Q`` to a
placement fanout buffer (``fanout3589``) 640 um away and three gates beside
the flip-flop. It carries no diode. Its routed length is 1,466 um in this
run and 1,467 um in run 031, where electrical passed 28 of 28. The
repair stages judge capacitance with a 35% margin, and this net was not
repaired. The sign-off corner's capacitance is the rules' nominal times
1.12.

A later reading of this build's databases and extractions (OpenROAD on
``10_droute.odb``, ``10_eco.odb``, ``10_antenna.odb`` and ``6_final.odb``)
found the cause:

- The route stage routed the net in 770 um (Metal2 to Metal4), 0.127 pF at
  the slow corner. The repair stage's legaliser moved one load, ``_36666_``,
  by 6.7 um, so the net was routed again, in 1,466 um (465.9 um of it on
  Metal5 and 336.0 on Metal3). Nothing touched it after that.
- The closing repair read 0.32 pF on the extraction, and ``repair_design``
  counted it among its 70 capacitance violations. It plans its buffers on
  the net's placement estimate, though, which gives 0.14 pF for the
  640 um Steiner tree, so it changed nothing and the net counted as
  repaired. The flow's final extraction equals sign-off's for this net
  (0.276745 in units of 1.12 pF in both).
- Run 031 routed the net the same way, and its extraction read 0.251 in the
  same units, about 295 fF with the pins: it passed by 5 fF. So the miss
  was there in run 031 too, under the limit by chance.

Commit ``85bea1b`` mends it in both repair stages: each driver over 85% of
its Liberty limit on the extraction gets a stronger cell of its family, or
a buffer, with the repair's 35% to spare (run 036; runs 034 and 035 of
the same commit were cut off when their machines were shut down, 034 in
its closing repair).

Every own check passed, the strict antenna deck among them:

.. code-block:: text

   antenna-strict: markers by rule
     none
   antenna-strict: 0 markers on 0 gates
   antenna-strict: PASS
   clock report: insertion 2.747 ns, limit 3.500 ns: PASS
   clock report: skew 0.567 ns, limit 0.600 ns: PASS

The netlist scan, BIST and fault simulations with and without SDF, capture
timing, the mutant proofs and their bad variants, the top layer, the GDS
and the hand-off passed too. The routing row is the bond-pad ``tool:`` row
again. The run ended at 04:27, 2 h 17 min after it began.

Cells
-----

``make cell-breakdown`` on this build and the sign-off report give 45,445
placed cells, 917,551 um2 of cell area, 61.61 mW, 3.14 m of wire and an IR
drop of 0.42%. Antenna diodes number 1,820. Of the diodes, 2 are new ones at memory inputs on new nets.
The repair stages moved 8 route-stage diodes back rather than place new
ones.
