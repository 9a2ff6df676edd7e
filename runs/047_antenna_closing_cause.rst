Run 047: why release 2.1's antenna closing stage did not converge
=================================================================

Run 045 (release 2.1's flow at commit ``a39ea54``, 7 threads) stopped at the
antenna closing stage with ``_36093_/B`` of ``net3833`` at a Metal2 ratio of
267.82 against 200 after four rounds. This run read that clone's databases
with OpenROAD (``read_db`` and the wire path iterator, as in
``flow/gci_wire_dump.tcl``) and the stage's log. It changed nothing in them.

The stage's log
---------------

The 14-thread restart of the stage read, ahead of its first round:

.. code-block:: text

   GCI: near u_core.u_result_buffer.g_result\[1\].u_result_ram.u_sram/A_BIST_ADDR[0] net3586 Metal2 356.604466 200.00
   GCI: near _36093_/B net3833 Metal2 270.46 200.00
   GCI: near _42861_/A1 net8731 Metal3 412.71 200.00

and after its first round, which gave every gate of these nets a diode and
routed them again:

.. code-block:: text

   GCI: near u_core.u_result_buffer.g_result\[1\].u_result_ram.u_sram/A_BIST_ADDR[0] net3586 Metal2 353.874466 200.00
   GCI: near _36093_/B net3833 Metal2 267.82 200.00
   GCI: near _42861_/A1 net8731 Metal3 234.7 200.00

For ``_36093_/B``, OpenROAD's verbose check gave Metal3 a required ratio of
137,160 (a diode counted) but Metal2 one of 200 (no diode counted): the net
had diodes, but none joined the wires that the Metal2 count covers.

``net3833`` in the repair stage's database
------------------------------------------

``10_eco.odb`` of run 045, the database that the closing stage starts from.
The net has one driver (``load_slew3834``, at x = 896 um), two and-gate inputs
and the repair stage's two diodes. The wires that reach ``_36093_/B``
(at 1808.6, 1646.0 um) without passing through Metal3, as the Metal2 count
takes them:

.. code-block:: text

   Via1  1808.64 1645.98                     gate pin to Metal2
   Metal2 x 1808.6 to 1808.1, y 1645.9 to 1674.2     29.2 um
   Via1  1808.16 1674.12                     down to Metal1
   Metal1 y 1674.1, x 1808.24 to 1598.32            209.92 um
   Metal1 y 1674.5, x 1598.48 to 1517.68             80.80 um
   Via1  1517.76 1674.54                     up to Metal2
   Metal2 x 1517.8 to 1518.2, y 1674.4 to 1764.1     90.5 um
   Via1  1518.24 1764.00, Metal1 4.96 um, Via1 1523.04 1764.00
   Metal2 x 1523.0, y 1763.9 to 1904.4              140.48 um, then Via2 up

That is 260 um of Metal2, 52 um2 at 0.2 um width, on a gate of about
0.19 um2: the ratio of 270. The Metal1 runs of 210 and 81 um join three
Metal2 wires that the router would otherwise have joined through Metal3. The
diode ``eco_antenna_142`` (at 1833.1, 1614.1 um) reaches the gate's first
Metal2 wire only through Metal3 (Via2 at 1833.60 and 1811.04, Via2 at
1808.64, 1645.98), so the Metal2 count leaves it out. Each closing round gave
the gates a further diode and routed the net again; the router kept the
Metal1 runs and joined the new diodes on Metal3 again, so the ratio stayed
within 1%. ``net3586`` (bank 1's result BIST address bit 0) had the same form:
Metal1 runs of 392.32 and 230.56 um joining Metal2 wires of 37.3 and 270.7 um
below the memory pin.

Metal1 signal wiring
--------------------

Metal1 was a signal layer of the global route (``signal_layers
Metal1-Metal5``, with 90% of its capacity held back) and so of the detailed
router. Signal wire pieces on Metal1, by length, counted with a short
OpenROAD script over every net's wire path:

.. list-table::
   :header-rows: 1

   * - database
     - Metal1 signal wire
     - pieces under 5 / 5 to 20 / 20 to 50 / 50 to 100 / 100 um and over
     - longest
   * - run 045, ``10_droute.odb`` (route stage, release 2.1)
     - 11,046 um
     - 247 / 407 / 73 / 12 / 14
     - 505.12 um (``core_link_valid``)
   * - run 045, ``10_eco.odb`` (repair stage, release 2.1)
     - 14,395 um
     - 286 / 455 / 86 / 21 / 22
     - 505.12 um
   * - run 046, ``6_final.odb`` (release 2.0.1)
     - 15,750 um
     - 222 / 493 / 88 / 22 / 24
     - 485.44 um (``core_link_valid``)

Every build had such runs; run 045 was the first where one joined Metal2 wires
of over 200 times a gate's area below the net's diodes.

Mend
----

Commit ``b91f1ba`` (with ``caa1ddf``) sets ``signal_layers`` to Metal2-Metal5,
which the global router and, through ``set_routing_layers``, the detailed
router take, so that Metal1 carries only the cells' pin access. A gate's
Metal2 count then covers the one Metal2 wire at its pin, up to that wire's
first via to Metal3, and no longer a chain of Metal2 wires joined below it;
a diode joined on Metal3 still does not count there. The detailed
router rejects its own ``-bottom_routing_layer`` option (DRT-0509), which the
first commit had added and ``caa1ddf`` removed.
