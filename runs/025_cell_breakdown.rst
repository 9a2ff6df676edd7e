Run 025: placed cells by cause
==============================

Run 024 placed 51,561 standard cells, against the estimate of about 33,000
that was made before the RTL. This record breaks that count down by the
stage that added each cell and by the reason that the stage had, and it
counts the buffers and diodes that a later stage made needless. It reads run
024's databases, logs and final parasitics (the build of commit ``0a7e193``)
and changes nothing in the flow. The table at the end was produced by
``make cell-breakdown`` on run 024's databases:

.. code-block:: text

   make cell-breakdown GCI_BUILD=<run 024 build folder> BREAKDOWN_DIR=<scratch folder> \
     SIGNOFF_REPORT=<run 024 signoff_full/report.json>

The target runs ``scripts/gci_cell_breakdown.py`` with four OpenROAD
sessions of one thread at a time, and takes 4 to 6 minutes. Two runs gave
the same output.

Method
------

The script dumps the twelve stage databases from ``2_floorplan.odb`` to
``6_final.odb`` and traces each instance of the final database back to the
stage from which it stays to the end. An instance is the same in two
databases when its name and its database id both match. The flow breaks this
rule in two places, and the script allows for both. Scan replacement makes a
new object under the old name for each of the 7,148 flip-flops that it
swaps. The antenna closing stage renames the repair stage's 18 margin diodes
to ``closing_1_margin_antenna_N`` under the same id, and then numbers its own
4 diodes from ``margin_antenna_0`` again, so those 4 names come back under new
ids and count as new cells. No other name was found with a new id. Names
that are in ``1_synth.v`` count as synthesis.

The table names the stages as the flow does: placement (``gci_place.tcl``),
scan stitching, the tree stage (``gci_cts.tcl``, which also builds the reset
tree and repairs slew and capacitance after it), global and detailed route
(``gci_route.tcl``), the repair stage (``gci_eco.tcl``) and antenna closing.
The route stage adds no buffers, only diodes.

Within a stage, the instance names give the command and its reason. Every
cell that a stage added carries one of the names that the stage's scripts
and commands give, so the other group is empty.

.. list-table::
   :header-rows: 1

   * - prefix
     - command
     - reason
   * - ``fanout``
     - ``repair_design``
     - more loads than the fanout limit of 8
   * - ``wire``
     - ``repair_design``
     - slew or capacitance along one wire segment
   * - ``load_slew``, ``max_cap``
     - ``repair_design``
     - slew or capacitance of a branch at a Steiner junction
   * - ``rebuffer``
     - ``repair_timing -setup``
     - setup
   * - ``hold``
     - ``repair_timing -hold``
     - hold
   * - ``clkbuf_``
     - ``clock_tree_synthesis``
     - clock tree
   * - ``ANTENNA_``
     - ``repair_antennas``
     - antenna ratio on the global or detailed route

The flow's own cells carry the names that its scripts give them:
``core_reset_tree_`` and ``tap_clock_tree_`` (reset tree builder),
``clock_trunk_``, ``clock_feed_``, ``clock_pad_`` and ``link_clock_pad_``,
``<gate>_branch`` and ``<macro>_clock_N`` (clock trunk helpers),
``spare_<column>_<row>_`` (spare groups), ``scan_lockup_`` (stitching),
``macro_diode_`` (route stage), ``margin_antenna_`` (margin and closing
diodes), and ``<net>_pin_tie_N``, ``<buffer>_split`` and
``<flip-flop>_clkbuf`` (repair stage). The logs' ``RSZ-0034`` to ``RSZ-0036``
lines count violating nets, not buffers, so the table takes the reasons from
the names and prints the log lines beside it.

The flat netlist keeps each register's module path in its name
(``u_core.g_lane\[3\].u_lane.sum_i\[7\]_reg``) but ABC numbers every gate
(``_31675_``), so flip-flops are split by unit from their names and gates are
attributed. Each gate takes the unit that most of its loads have, registers
and macros by name and gates by the same rule, in a walk back from the
registers. A gate that feeds no register takes the unit of its drivers.
Logic between two units therefore counts with the unit that it feeds: the
crossbar's multiplexers count with the lanes, and much of the sequencer's
output logic with the crossbar and the lanes. The units synthesized alone
(the specification, section Floorplan) compare as follows.

.. list-table::
   :header-rows: 1

   * - unit
     - alone (specification)
     - flat netlist, flip-flops and attributed gates
   * - ``gci_link_rx``
     - 215
     - 156
   * - ``gci_sample_buffer``
     - 2,605
     - 2,166
   * - ``gci_sequencer``
     - 995
     - 433
   * - ``gci_xbar``
     - 1,736
     - 269
   * - ``gci_lane``, eight copies
     - 21,424
     - 23,036
   * - ``gci_sign_tree``
     - 8,847
     - 8,109
   * - ``gci_result_buffer``
     - 1,001
     - 757
   * - ``gci_out_port``
     - 180
     - 300
   * - ``gci_cfg_ring``
     - 346
     - 257
   * - ``gci_tap`` and ``gci_mbist``
     - 891
     - 730
   * - glue in ``gci_core`` and ``gci_chip``
     - 681
     - 1,743
   * - clock gates, ring clock mux and clock inverter
     -
     - 209
   * - total
     - 38,921
     - 38,165

Groups
------

Synthesis accounts for 38,165 of the 51,561 cells: 30,710 gates, 7,246
flip-flops and 209 cells on clock nets. That is the flat netlist's 39,817
instances less its 72 pads and 10 macros, the 1,568 buffers that placement
takes out with ``remove_buffers``, and its 2 tie cells. The estimate was
passed in synthesis already. The flow added the other 13,396 cells.

.. list-table::
   :header-rows: 1

   * - added by the flow
     - cells
     - area (um2)
   * - ``repair_design`` buffers: placement 3,396, stitching 1,632, tree stage 69, repair stage 204
     - 5,301
     - 45,723
   * - clock tree after synthesis: tree builder 2,117, padding, feed, macro and branch buffers 128, repair stage 25, TAP trees 24, trunk 5
     - 2,299
     - 99,398
   * - hold buffers: tree stage 1,810, repair stage 157
     - 1,967
     - 32,120
   * - antenna diodes: macro and pad inputs 1,052, router repair 506, margin and closing 22
     - 1,580
     - 8,600
   * - reset tree
     - 1,171
     - 18,817
   * - tie cells: one per tied pin 799, spare groups 71, split tie nets 11, lockup latch ties 2
     - 883
     - 6,408
   * - spare cells
     - 180
     - 4,376
   * - setup buffers (tree stage)
     - 13
     - 319
   * - lockup latches
     - 2
     - 58
   * - total
     - 13,396
     -

Scan replacement adds no cells, but it adds 103,755 um2 of area, because
7,148 flip-flops became ``sg13g2_sdfrbpq`` cells and only the 98 TAP
registers stay plain. The flow adds no scan multiplexers, since the scan
flip-flop holds its own. The RTL's own test multiplexers come from
synthesis: the reset bypass counts with the gates, and the ring clock mux
with the clock tree's cells from synthesis. Repair sizing of existing cells
adds 156 um2 more.

The 51,561 cells leave out the 157,546 fill and decap cells (1,247,253 um2),
the 72 pads, the 10 macros, the 228 I/O fillers and corners and the 72 bond
pads. The count and the area of 1,000,296.86 um2 equal run 024's sign-off
figures ``placed_cells`` and ``cell_area_um2``, which the script reads and
compares.

The log counts agree with the stage differences except in two places. The
tree stage's setup repair reports 14 buffers inserted and 2 removed, and 13
of its buffers reach the database. Of the 1,250 placement buffers that leave
between ``7_stitch.odb`` and ``8_cts.odb``, the reset tree replaces 1,249 on
the core reset net, so the setup repair removed one placement buffer and one
of its own. The repair stage's hold repair reports 122 buffers
(``RSZ-0032``), but 157 new hold buffers, ``hold9176`` to ``hold9335`` less
three numbers, appear between ``10_droute.odb`` and ``10_eco.odb``. This
record does not explain that difference.

Needless cells
--------------

Placement's ``repair_design`` buffered the core reset net with 1,249 fanout
buffers, which the tree stage took out again for the reset tree. They are
the largest group that a later stage made needless, and they are already
gone from the final database.

Of the remaining repair buffers, 109 drive exactly one other repair buffer,
and 32 of those pairs stand within 20 um of each other, where one buffer of
the two does the work of both. In 30 of the 32, a placement fanout buffer
(``fanout2701``, ``fanout2708`` and others) drives nothing but a repair-stage
fanout buffer (``fanout9067``, ``fanout9012``). The other 77 pairs lie more
than 20 um apart, most of them wire and branch buffers in a row along a long
wire, which are repeaters. In all, 94 repair-stage and
tree-stage ``repair_design`` buffers hang directly on a placement or
stitching buffer, 71 of them repair-stage fanout buffers behind placement
fanout buffers, so the repair stage rebuffered those nets on their routed
parasitics.

The tree stage's hold buffers have far more slack than they need on the
final parasitics. Of its 1,810, 399 see more than 1 ns of hold slack in
every mode and corner and 100 between 0.5 and 1 ns. One, ``hold7481``,
delays ``scan_mode`` into a mux select and is on no timed path in any mode.
Taking a chain of hold buffers as a whole, 725 of the 1,967 (724 of the
tree stage's and 1 of the repair stage's) can go while every path keeps its
slack less the removed delay at 0.05 ns or more. With those 725 taken out
in memory, the script times all 9 modes and corners again, and neither hold
WNS (0.0115 ns at the fast corner, 0.0445 ns at the typical and 0.0989 ns at
the slow) nor setup WNS changes. They delay 326 gate inputs, 261 scan inputs
and 127 data inputs, in the lanes (138), the output port (113), the result
buffer (46) and the link receiver (45) above all, and 11 macro inputs. At
16.3 um2 each they take about 11,800 um2.

With every diode taken out of the final database, 253 router and margin
diodes (165 of global-route repair, 37 of the detailed-route rounds, 43 of
the repair-stage rounds and 8 margin diodes) sit on nets whose worst antenna
ratio is under half its limit, and 92 more on nets between half and 95% of
it, so by OpenROAD's check with the 5% margin of the margin diodes these 345
diodes are needless. Global-route repair placed its diodes against the
global routes, before the detailed router laid the wires that count now.
198 diodes sit on nets that fail without any diode and 6 on nets within 5%
of the limit. The 1,052 diodes at macro and pad inputs are placed by rule,
because the check cannot see the gates behind those pins. OpenROAD finds
1,005 of them on nets under half the limit of the other gates, and 6 on nets
with no gate at all.

Not checked
-----------

The unit split of the gates is an attribution by the rule above, not a
mapping, and no hierarchical netlist was built to check it. The hold removal
was timed with the removed buffers' output wires missing from the
parasitics. That makes the paths faster, so the check holds for hold but
proves nothing for slew, capacitance and setup on those nets, and nothing
was placed or routed again. The series pairs were not timed without one of
their buffers. The diode counts rest on OpenROAD's antenna check alone, and
the kit's stricter deck (``make antenna-strict``) was not run without the
diodes. A net with several diodes that fails without any of them counts all
its diodes as needed, though fewer might do. The difference between 122 and
157 repair-stage hold buffers is not explained. ``make unit-cells`` was not
run again. The unit figures are the specification's, which date from after
the last RTL change before run 024.

Failing cases
-------------

The script fails, and the target with it, when a database cannot be read or
the groups do not add up. A copy of the build folder without
``8_cts.odb``, one with ``10_eco.odb`` cut to its first megabyte, and run
024's sign-off report with ``placed_cells`` set to 51,560 each stop it:

.. code-block:: text

   cell breakdown: FAIL, missing database <folder>/8_cts.odb
   make: *** [Makefile:61: cell-breakdown] Error 1

   cell breakdown: FAIL, 10_eco.odb could not be read: session stopped with status -6, see <out>/dump_10_eco.log
   make: *** [Makefile:61: cell-breakdown] Error 1

   sign-off report: placed_cells 51,560, cell_area_um2 1,000,296.86, NOT equal to the placed standard cells above, ...
   cell breakdown: FAIL, the groups do not add up to the database or to the sign-off figures
   make: *** [Makefile:61: cell-breakdown] Error 1

Table
-----

Produced by ``make cell-breakdown`` on run 024's databases.

.. code-block:: text

   Placed instances of 6_final.odb by cause, traced through the stage databases of the same build

   group and cause                                                           instances       area um2

   synthesis logic, by unit
     gci_link_rx                                                                    78         680.40
     gci_sample_buffer                                                           1,635      15,153.87
     gci_sequencer                                                                 333       3,106.25
     gci_xbar                                                                      189       1,886.98
     gci_lane, 8 copies                                                         18,932     202,243.91
     gci_sign_tree                                                               7,269      74,544.62
     gci_result_buffer                                                             494       4,701.11
     gci_out_port                                                                  236       2,023.06
     gci_cfg_ring                                                                   38         595.12
     gci_tap                                                                       133       1,159.40
     gci_mbist                                                                     432       4,399.92
     gci_core glue                                                                 901       8,406.12
     gci_chip glue                                                                  40         353.81
     total                                                                      30,710     319,254.57

   synthesis flip-flops, by unit
     gci_link_rx                                                                    78       5,007.74
     gci_sample_buffer                                                             531      33,727.88
     gci_sequencer                                                                 100       6,350.40
     gci_xbar                                                                       80       5,080.32
     gci_lane, 8 copies                                                          4,104     260,620.42
     gci_sign_tree                                                                 840      53,345.17
     gci_result_buffer                                                             263      16,701.55
     gci_out_port                                                                   64       4,064.26
     gci_cfg_ring                                                                  219      13,907.38
     gci_tap                                                                        75       3,674.16
     gci_mbist                                                                      90       5,715.36
     gci_core glue                                                                 788      49,758.11
     gci_chip glue                                                                  14         860.03
     total                                                                       7,246     458,812.77

   scan
     lockup latches, stitching                                                       2          58.06
     lockup latch tie cells, stitching                                               2          14.52
     total                                                                           4          72.58

   clock tree
     clock gates, mux and inverter from synthesis                                  209       6,408.46
     TAP clock trees, tree stage                                                    24         393.72
     clock trunk, tree stage                                                         5         226.80
     tree builder (clock_tree_synthesis)                                         2,116      95,981.76
     long clock wires of the tree builder (repair_clock_nets)                        1          45.36
     link clock gate branch, tree stage                                              4         116.12
     feed buffers of re-tapped gates, tree stage                                    15         680.40
     delay chains of early loads, tree stage                                        63         914.46
     macro clock chains, tree stage                                                 46         667.70
     split clock buffers, repair stage                                               4         181.44
     buffers at flip-flops on upper tree nets, repair stage                         21         190.51
     total                                                                       2,508     105,806.74

   reset tree
     core reset tree, tree stage                                                 1,171      18,817.14
     total                                                                       1,171      18,817.14

   slew, capacitance and fanout repair buffers (repair_design)
     placement, fanout                                                           3,025      22,063.10
     placement, slew or capacitance along a wire                                   275       5,307.12
     placement, slew at a branch                                                    95       1,202.95
     placement, capacitance at a branch                                              1          23.59
     scan stitching, fanout                                                      1,558      11,307.34
     scan stitching, slew or capacitance along a wire                               48       1,077.75
     scan stitching, slew at a branch                                               26         449.97
     tree stage, after the reset tree, slew or capacitance along a wire             61       1,366.24
     tree stage, after the reset tree, slew at a branch                              8         119.75
     repair stage, fanout                                                          120         874.54
     repair stage, slew or capacitance along a wire                                 46       1,075.94
     repair stage, slew at a branch                                                  5          76.20
     repair stage, capacitance at a branch                                          33         778.38
     total                                                                       5,301      45,722.88

   setup repair buffers (repair_timing -setup)
     tree stage                                                                     13         319.33
     total                                                                          13         319.33

   hold buffers (repair_timing -hold)
     tree stage                                                                  1,810      29,556.58
     repair stage                                                                  157       2,563.75
     total                                                                       1,967      32,120.32

   tie cells
     spare groups, placement                                                        71         515.29
     one per tied pin, placement (repair_tie_fanout)                               799       5,798.82
     split tie nets, repair stage                                                   11          79.83
     total                                                                         881       6,393.95

   antenna diodes
     macro and pad inputs, route stage                                           1,052       5,726.25
     global-route repair (repair_antennas)                                         276       1,502.32
     detailed-route rounds                                                          80         435.46
     repair-stage rounds                                                           150         816.48
     margin diodes, repair stage                                                    18          97.98
     closing rounds, antenna closing stage                                           4          21.77
     total                                                                       1,580       8,600.26

   spare cells
     spare groups, placement                                                       180       4,376.33
     total                                                                         180       4,376.33

   other
     total                                                                           0           0.00

   placed standard cells (sign-off placed_cells)                                51,561   1,000,296.86

   pads, macros and I/O ring (counted apart)
     I/O fillers and corners, floorplan                                            228     573,840.00
     bond pads, floorplan                                                           72     352,800.00
     macros, synthesis                                                              10   1,421,666.36
     pads, synthesis                                                                72   1,036,800.00
     total                                                                         382   3,385,106.36

   fill and decap (counted apart)
     decap (sg13g2_decap_4)                                                      6,640      48,190.46
     decap (sg13g2_decap_8)                                                     74,328     944,025.06
     fill (sg13g2_fill_1)                                                       12,593      22,848.74
     fill (sg13g2_fill_2)                                                       63,985     232,188.77
     total                                                                     157,546   1,247,253.03

   counted apart                                                               157,928   4,632,359.40
   all instances                                                               209,489   5,632,656.26
   sign-off report: placed_cells 51,561, cell_area_um2 1,000,296.86, equal to the placed standard cells above, which leave out fill, decap, pads, macros and the I/O ring
   other: 0 instances

   Area changed without new instances (cells given another master by a stage)
     scan replacement      7,148 cells scan twins, area +103,754.65 um2
     placement                57 cells resized, area +116.12 um2
     tree stage                6 cells resized, area +12.70 um2
     repair stage              8 cells resized, area +27.22 um2

   Violations and removals that repair_design, repair_timing and remove_buffers report in the logs
     stage                          slew      capacitance           fanout       long wires  buffers removed
     placement                       341               64            1,048                0            1,568
     scan stitching                   22                1              242                0                0
     tree stage                       25               54                0                1                2
     repair stage                     18              123               69                0                0

   Cells inserted by each stage: the log's count against the stage difference (cells that the stage
   added, whether or not a later stage removed them)
     stage              inserted                     log  databases
     placement          repair_design buffers      4,646      4,646
     placement          tie cells                    799        799
     scan stitching     repair_design buffers      1,632      1,632
     tree stage         repair_design buffers         69         69
     tree stage         clock net buffers              1          1
     tree stage         setup buffers                 14         13  differs
     tree stage         hold buffers               1,810      1,810
     global route       router diodes                276        276
     global route       macro and pad diodes       1,052      1,052
     detailed route     router diodes                 80         80
     repair stage       repair_design buffers        204        204
     repair stage       hold buffers                 122        157  differs
     repair stage       router diodes                150        150
     repair stage       margin diodes                 18         18
     antenna closing    margin diodes                  4          4

   Cells that a later stage made needless

   removed by a later stage, so absent from the final database
       1,568  synthesis logic, by unit: buffers from synthesis (insbuf), removed in placement
       1,250  slew, capacitance and fanout repair buffers (repair_design): placement, fanout, removed in tree stage
           2  tie cells: tie cells from synthesis (hilomap), removed in placement
           1  tie cells: spare groups, placement, removed in repair stage

   repair buffers whose only load is another repair buffer: all pairs, and pairs within 20 um, where one
   buffer of the two does the work of both
       pairs   close  first buffer  ->  second buffer
          35      30  placement, fanout  ->  repair stage, fanout
          26       0  placement, slew or capacitance along a wire  ->  placement, fanout
          25       0  tree stage, after the reset tree, slew or capacitance along a wire  ->  placement, fanout
           9       0  placement, slew or capacitance along a wire  ->  placement, slew or capacitance along a wire
           5       0  placement, slew at a branch  ->  placement, slew or capacitance along a wire
           5       0  repair stage, slew or capacitance along a wire  ->  placement, fanout
           2       1  tree stage, after the reset tree, slew at a branch  ->  repair stage, fanout
           1       0  placement, slew or capacitance along a wire  ->  repair stage, fanout
           1       1  repair stage, fanout  ->  placement, fanout
         109      32  total
     close pairs, first 5: fanout2701 -> fanout9067 (6.2 um); fanout2702 -> fanout9016 (7.6 um); fanout2704 -> fanout9065 (17.2 um); fanout2707 -> fanout8987 (12.3 um); fanout2708 -> fanout9012 (1.9 um)

   later repair_design buffers driven by a placement or stitching repair buffer, whose net was repaired again
          71  placement, fanout  ->  repair stage, fanout
          13  placement, fanout  ->  tree stage, after the reset tree, slew or capacitance along a wire
           3  placement, fanout  ->  repair stage, slew or capacitance along a wire
           3  placement, fanout  ->  tree stage, after the reset tree, slew at a branch
           2  placement, fanout  ->  repair stage, capacitance at a branch
           1  placement, slew or capacitance along a wire  ->  repair stage, fanout
           1  scan stitching, slew or capacitance along a wire  ->  repair stage, fanout
          94  total

   hold buffers by their worst hold slack in ns over 9 modes and corners of the final SPEF;
   one can go alone when its slack less its own delay stays at 0.05 ns or more in every one, and a
   chain of hold buffers gives up as many as its smallest slack pays for at its largest delay (removable)
     added by                      buffers     <0.1  0.1-0.3  0.3-0.5    0.5-1       >1   alone  removable
     tree stage                      1,810       13      944      353      100      399     781        724
     repair stage                      157        0      139       17        0        1       8          1
     382 chains of two or more hold buffers hold 859 buffers, the longest 5
     with the 725 removable buffers taken out in memory, their loads moved to the buffer's input
     net without extracted wire (which only speeds the paths):
       func fast    hold WNS 0.0116 -> 0.0116 ns, setup WNS 3.2260 -> 3.2260 ns
       func slow    hold WNS 0.0989 -> 0.0989 ns, setup WNS 0.1273 -> 0.1273 ns
       func typ     hold WNS 0.0446 -> 0.0446 ns, setup WNS 2.9066 -> 2.9066 ns
       mbist fast   hold WNS 0.0116 -> 0.0116 ns, setup WNS 3.2260 -> 3.2260 ns
       mbist slow   hold WNS 0.0989 -> 0.0989 ns, setup WNS 0.1273 -> 0.1273 ns
       mbist typ    hold WNS 0.0446 -> 0.0446 ns, setup WNS 2.9066 -> 2.9066 ns
       shift fast   hold WNS 0.0115 -> 0.0115 ns, setup WNS 8.8530 -> 8.8530 ns
       shift slow   hold WNS 0.0991 -> 0.0991 ns, setup WNS 4.9119 -> 4.9119 ns
       shift typ    hold WNS 0.0445 -> 0.0445 ns, setup WNS 7.5082 -> 7.5082 ns
     the removable ones delay 326 gate inputs, 261 scan data inputs (SCD), 127 register data inputs (D), 11 macro inputs
     their registers lie in gci_lane, 8 copies 138, gci_out_port 113, gci_result_buffer 46, gci_link_rx 45, gci_core glue 18, gci_sign_tree 13, gci_chip glue 9, gci_mbist 3, gci_xbar 2, gci_sample_buffer 1

   diodes by their net's worst antenna ratio, as a fraction of its limit, with every diode taken out
     added by                                                        over 1    0.95-1  0.5-0.95 under 0.5   no gate
     macro and pad inputs, route stage                                   17         4        20     1,005         6
     global-route repair (repair_antennas)                               76         0        35       165         0
     detailed-route rounds                                               29         0        14        37         0
     repair-stage rounds                                                 67         0        40        43         0
     margin diodes, repair stage                                          5         2         3         8         0
     closing rounds, antenna closing stage                                4         0         0         0         0
     total                                                              198         6       112     1,258         6
