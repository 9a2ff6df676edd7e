Runs 044 and 045: both releases laid out with the core ring 5.0 um apart
==========================================================================

Commit ``a39ea54`` sets the core ring's two 10 um rings 5.0 um apart on
TopMetal1 and TopMetal2 (2.0 um before), for the kit's recommended rule
TM2.bR (run 043). Both releases were laid out again from that commit, side by
side in two clean clones, from 18:38 UTC:

- run 044: ``make signoff NUM_CORES=7``, release 2.0;
- run 045: ``make signoff-eco NUM_CORES=7``, release 2.1.

Both used 7 threads where runs 036 and 041 used 14, so that the two fit on
the machine's 15 cores. Run 044's processes were given a nice value of 10
from 22:05, once its GDS was written, so that run 045's stages kept their
cores.

Run 044, release 2.0
--------------------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - what it did
   * - RTL checks, synthesis to clock tree
     - 18:51
     - die 2,667 um square, as in run 036
   * - route, repair, antenna rounds, closing repair
     - 21:56
     - 0 router violations; 0 antenna nets after the closing rounds
   * - final database and GDS
     - 21:59 and 22:03
     - seal ring and fill as in run 036
   * - sign-off command and own checks side by side
     - 22:48
     - see below; ``make signoff`` then began its release 2.1 part, which
       was stopped at its first step, since run 045 builds release 2.1

Sign-off (``signoff run signoff/gci_chip.toml -j 10``):

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 336 s
           fail slew/func/slow_1p08V_125C: 7 pins over; worst u_core.u_sample_buffer.g_bank[2].u_bank_ram.u_sram/A_BIST_DIN[6] 0.6349 ns (at most 0.5952), ...
           fail slew/shift/slow_1p08V_125C: 7 pins over; ...
           fail slew/mbist/slow_1p08V_125C: 7 pins over; ...
   PASS  slack        63 of 63 items passed, 341 s
   PASS  ir           2 of 2 items passed, 2035 s
   OPEN  routing      4 of 5 items passed, 2314 s
           fail top_layer: 44 nets above Metal5: clk on TopMetal2 at 105.000 368.000 um, ... [open: tool: ...]
   PASS  lvs          26 of 26 items passed, 2354 s
   PASS  drc          3 of 3 items passed, 2537 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL gci_chip (not signed off): 27 passed; failed: electrical; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

Seven pins of bank 2's BIST data input reach 0.635 ns of slew at the slow
corner, against the macro's 0.595 ns. Run 036 passed this check; release
2.0's flow has no stage after the closing repair that reads slew on the
routed parasitics, and the cause on this layout was not looked for further.

Figures from the report: setup +0.005 ns at the slow corner, hold +0.049 ns
at the fast corner, 45,439 placed cells, 917,303 um2 of cells, power
61.61 mW at the workload (run 036: 61.61), IR drop 0.419% (5.03 mV), die
7,112,889 um2.

Own checks (``make -k -j 4`` beside the sign-off command):

.. code-block:: text

   clock report: insertion 2.788 ns, limit 3.500 ns: PASS
   clock report: skew 0.577 ns, limit 0.600 ns: PASS
   ok   0 unfilled stretches in the rows
   capture: hold  fast worst slack    0.049 ns (limit 0.000) ok
   antenna-strict: 0 markers on 0 gates in .../antenna_strict/antenna_strict.lyrdb
   PASS: 72 pads match the RTL, each once
   make[1]: *** [Makefile:81: bist-sim] Error 1
   make[1]: *** [tests/sim.mk:26: bist-sim-sdf] Error 1

Every own check passed but ``bist-sim`` and ``bist-sim-sdf``, which fail on
release 2.0's RTL as the row in ``tb/pending`` says: 6 errors each, from the
BIST status steps (``BIST_STATUS 1000`` at the first poll after a run's end,
``1401`` at the first poll after ``rst_n``) and the steps with ``tap_tck``
stopped (ring status ``00000000`` in Update-DR; A_BIST_EN falls after a TMS
reset with ``tck`` stopped).

The TopMetal2 check, ``scripts/gci_tm2_wide_space.sh`` of commit ``95d2013``,
run by hand on the final GDS at 22:04 (``make signoff`` at ``a39ea54`` does
not list it):

.. code-block:: text

   tm2-wide-space: deck finished in 11 s with status 0
   tm2-wide-space: 0 TM2.bR markers in /var/cache/gci/r20/tm2_wide_space/tm2_wide_space.lyrdb
   tm2-wide-space: PASS

Run 045, release 2.1
--------------------

The patched RTL's reset simulation, BIST status proof, its ``-bad`` twin and
the RTL BIST bench passed, and the flow ran through the repair stage (20:41).
The antenna closing stage then failed after its four rounds:

.. code-block:: text

   GCI: 1 pins within 5% of their cumulative limit or over it after closing round 4
   GCI: near _36093_/B net3833 Metal2 267.82 200.00
   GCI: FAIL 1 pins still over or near their antenna limit after 4 closing rounds
   make[2]: *** [flow/route.mk:31: build/gci_chip_eco/10_antenna.odb] Error 1
   signoff-eco: eco-gds failed

Its first round had found 12 pins on 9 nets, and each round routed the nets
again in about 20 minutes. ``make signoff-eco`` went on, as it does after a
failed step: the sign-off command gave ``SIGNOFF FAIL`` with most checks in
error for want of the final files, and ``make eco-checks`` began the antenna
stage again at 2 threads beside it, which was stopped at 22:29.

The antenna stage was started again at 22:29 from the same repair-stage
database with ``make signoff-eco NUM_CORES=14`` in the same clone. Its first
closing round gave the same figures as at 7 threads (12 pins on 9 nets, then
37 diodes, 14 of them legalised with 2,579 fill cells cleared, and 3 nets
left), and its second round the same 3 pins on 3 nets as at 7 threads. It
was stopped at 23:06, during its third round, since the rounds repeat at
either thread count.

What they decided
-----------------

The ring's new spacing is drawn as meant and clears TM2.bR on release 2.0's
GDS, with DRC, LVS, IR and the record check passing. Run 044's layout failed
sign-off's slew check, which run 046 mends from its closing repair database
(``046_release_2_0_mend.rst``). Run 045 gave no GDS.
