Run 010: RTL freeze, areas and outline
======================================

The RTL is frozen at commit ``8cad06a``, the last commit that changed
``rtl/``. The figures below come from synthesis and the floorplan stage of
that RTL (``make floorplan``), which later commits reproduce unchanged: the
synthesis change to vector ports gave the same placement.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized standard cells, pads and macros aside
     - 39,592 cells, 684,949 um2
   * - I/O cells, 72 pads
     - 921,600 um2, in the pad ring outside the core
   * - SRAM macros
     - 8 x 416.64 x 336.46 um plus 2 x 784.48 x 191.34 um, 1,421,666 um2
   * - core area at 54% utilization
     - (684,949 + 1,421,666) / 0.54 = 3,901,139 um2, a square of 1,975.1 um
   * - core outline on the row and site grid
     - 1,977.12 x 1,976.94 um, lower left corner at (360.00, 359.10) um
   * - die outline
     - 2,697 x 2,697 um, set by the core and the 180 um pad ring with its
       bond pads; the 72 pads alone would need 2,528 um

.. code-block:: text

   GCI: cell_area_um2 684948.7008
   GCI: macro_area_um2 1421666.3616
   GCI: utilization_side_um 1975.1301
   GCI: core_side_um 1976.9400
   GCI: core_width_um 1977.1200
   GCI: die_side_um 2697.0000
   GCI: pad_limited_side_um 2528.0000

These are the outline figures that can join the limits: a square core of
1,977 um and a square die of 2,697 um. After placement, repair and the trees
the standard-cell area grows, so the core's final utilization is higher than
54%. The routed database of run 009 holds 2,395,083 um2 of cells and macros, 61% of the core.
