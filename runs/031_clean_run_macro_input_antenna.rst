Run 031: clean make signoff, one memory input over the strict antenna deck
==========================================================================

``make signoff NUM_CORES=14`` ran once, without a stop, in a clean clone of
commit ``540b2e7``, from 23:15 to 01:32 (2 h 17 min). That commit gives a
diode again to each memory input whose pin a repair's buffer had taken onto
a new net. Everything else is run 030's flow.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run 031
   * - synthesis to placement
     - about 3 min
   * - scan stitching and clock tree
     - 540 s tree stage
   * - route stage
     - 1,568 s: global route 25 s, detailed route 982 s, 1 round of 539 s
       (52 nets, 195 diodes, 2 left)
   * - repair stage
     - 1,183 s: 564 s route of 2,203 nets, 1 round of 551 s (78 nets, 303
       diodes, 7 left); 8 new diodes at memory inputs on new nets
   * - antenna closing stage
     - 631 s, 1 round of 586 s (10 nets, 42 diodes, 0 left)
   * - closing repair
     - 1,869 s: 611 s route of 306 nets, rounds of 555 s (6 nets, 20
       diodes) and 593 s (1 net, 8 diodes); 2 new diodes at memory inputs
   * - final database, GDS and picture
     - about 5 min
   * - detailed routes, full and incremental
     - 8 (1 full, 7 incremental)

Timing and sign-off
-------------------

.. code-block:: text

   GCI: timing func slow setup WNS 0.070 ns, TNS 0.000 ns, hold WNS 0.092 ns, TNS 0.000 ns
   GCI: timing func typ setup WNS 2.994 ns, TNS 0.000 ns, hold WNS 0.074 ns, TNS 0.000 ns
   GCI: timing func fast setup WNS 3.266 ns, TNS 0.000 ns, hold WNS 0.049 ns, TNS 0.000 ns

   PASS  slack        63 of 63 items passed, 106 s
   PASS  electrical   28 of 28 items passed, 104 s
   OPEN  routing      4 of 5 items passed, 877 s
   PASS  drc          3 of 3 items passed, 1180 s
   PASS  lvs          26 of 26 items passed, 1230 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN gci_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The routing row is the same ``tool:`` row as before: the 44 bond-pad ports
on TopMetal2. Run 031 tried it again with the command's version 1.6d, as the
full sign-off run does, and the figures are unchanged. The sign-off report
gives 45,492 placed cells, 917,805 um2 of cell area, 61.62 mW, 3.14 m of
wire and an IR drop of 0.42%.

Own checks
----------

The clock report (insertion 2.728 ns, skew 0.556 ns), capture timing, the
top layer, the GDS, the netlist scan, BIST and fault simulations with and
without SDF, the three mutant proofs and their three bad variants (which
fail as they must) and the hand-off all passed. The bin end proof passed
with its default folder. ``make antenna-strict`` failed, with run 030's
markers:

.. code-block:: text

   antenna-strict: flagged gates (gate centre in um, first rule broken, largest ratio)
     (1073.490, 662.977)          Ant.b_Metal3       ratio      238.3   5 rules
     (1073.490, 664.790)          Ant.b_Metal3       ratio      238.3   5 rules
   antenna-strict: 10 markers on 2 gates

``make pad-map`` rewrote the pad table in the integration notes for the new
die; that table is now committed.

Cause
-----

The deck's figures for the two gates were the same as run 030's to every
digit, although the diode fix had changed the net of bank 5's enable
nearby. A net whose wires are the same in both runs was therefore more
likely than the enable. klayout's netlist extraction through Metal3, on a
clip of the GDS around the gates, took them to bank 5's BIST address input
``A_BIST_ADDR[0]`` (``net5162``). That net was routed by the route stage and
never touched again. From the pin it runs 6 um up on Metal2, 81 um on Metal1
and about 120 um on Metal2. Its route-stage diode, ``macro_diode_826`` at
(1057.92, 733.32) um, is joined only through Metal4 and Metal5.

``check_antennas -verbose -net net5162`` on the final database:

.. code-block:: text

   Pin:   u_core.u_sample_buffer.g_bank\[5\].u_bank_ram.u_sram/A_BIST_ADDR[0] (RM_IHPSG13_1P_1024x32_c2_bm_bist)
     Layer: Metal2
       Partial area ratio:  129.78
       Cumulative area ratio:  129.78
     Layer: Metal3
       Partial area ratio:   43.38
       Cumulative area ratio:  173.16
       Required ratio:  200.00 (Cumulative area)

The deck reads 178.39 on Metal2 and 222.68 from Metal1 to Metal3. The
difference, 48.6 on Metal2 and 0.9 on Metal1, is the memory's own wiring to
the gate. The memory's LEF gives the pin ``ANTENNAPARTIALMETALAREA 9.6967
LAYER Metal2`` over ``ANTENNAGATEAREA 0.20085``, and ``ANTENNAMAXAREACAR
49.184466``. OpenROAD's count leaves that ratio out, so the antenna rounds
saw this pin at 173 against 200, under their 95% margin.

Fix
---

Commit ``2cd2090`` reads ``ANTENNAMAXAREACAR`` from the memory and pad LEFs
and adds it to OpenROAD's cumulative count of each macro input in the
antenna rounds' near-pin test. With that, a probe of the count on this run's
final database finds one near pin, this one, at 238.0 (the deck: 238.3).
A macro input's round diode now takes the nearest filler cell within 60 um
in any row, as the pin lies across the halo from the rows. Before, the
search covered only the pin's own row and two rows on either side, and
found nothing there.

The first reading had blamed the enable ``A_MEN``, since a hold buffer had
taken its pin onto a net with no diode. That was wrong, but the search
found ten memory inputs in run 030 that had lost their diode to a repair's
buffer. Commit ``540b2e7`` placed new diodes for them. Run 031's new diode
for the enable was legalised 42 um from its pin and joined on Metal4.
Commit ``6171c58`` therefore moves the diode that the pin left behind back
onto the pin's new net, within 60 um, and places a new one only where none
is left. On run 030's database that moves 8 and places 2.

Run 032, a clean run of ``6171c58``, was stopped in its route stage once
the cause was found. Its route stage is the same as run 031's, and
``net5162`` is not touched after it, so it would have failed the same way.

Extra DRC rules
---------------

``make drc-extra`` ran the drc check alone with the kit's extra rule tables
on this run's GDS, beside runs 032 and 033, one check at a time:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7384 s
           note: not counted: 977 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

This is the first GDS with the delay cells of commit ``5587008`` to pass
them. The later runs' GDS files differ from it by the diodes of the memory
inputs and the nets that were routed again.
