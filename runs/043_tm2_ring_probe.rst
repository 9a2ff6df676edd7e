Run 043: the core ring against TopMetal2's wide-line space rule
===============================================================

TM2.bR is a recommended rule of the SG13G2 Layout Rules (section 5.25,
TopMetal2): a TopMetal2 line keeps 5.0 um from a line wider than 5.0 um where
the two run parallel for more than 50 um. The sign-off command's DRC runs the
kit's deck without its recommended rules, so it does not run this one.

What was run
------------

- ``make pdn NUM_CORES=1`` in a clean clone of commit ``0d51a52`` (the core
  ring's two 10 um rings 2.0 um apart), for release 2.0, and the same stage
  of release 2.1 in that clone (``make eco-src``, then ``make pdn`` with the
  release 2.1 build folder and RTL, as ``eco/eco.mk`` sets them); and the
  same stage of run 044 at commit ``a39ea54`` (5.0 um apart).
- Each stage database written as DEF by OpenROAD, streamed by
  ``flow/gci_gds.py`` with the pads, bond pads and macros, and given the kit's
  seal ring by its ``sealring.py`` at the die's size, as the GDS stage does. The
  standard cells are not placed at this stage, and the streams have no
  routing and no fill.
- ``scripts/gci_tm2_wide_space.sh`` (commit ``95d2013``) on each stream.
- On the TopMetal2 layers of the same streams, the kit's ``run_drc.py``
  with the table ``topmetal2`` and its recommended rules on, and the flow
  platform's ``sg13g2_maximal.lydrc`` with ``recommendedRules`` on.

Results
-------

Release 2.0 at ``0d51a52``: the deck finds the two ring gaps.

.. code-block:: text

   tm2-wide-space: running scripts/gci_tm2_wide_space.drc on old_seal.gds (top gci_chip), log rec_old/tm2_wide_space.log
   tm2-wide-space: deck finished in 4 s with status 0
     TM2.bR at (1333.44, 343.10), gap 2.00 um over 1976.88 um
     TM2.bR at (1333.44, 2321.80), gap 2.00 um over 1976.88 um
   tm2-wide-space: 2 TM2.bR markers in rec_old/tm2_wide_space.lyrdb
   tm2-wide-space: FAIL

Release 2.1 at ``0d51a52``, on its 2,671 um die:

.. code-block:: text

   tm2-wide-space: running scripts/gci_tm2_wide_space.drc on oldeco_seal.gds (top gci_chip), log rec_oldeco/tm2_wide_space.log
   tm2-wide-space: deck finished in 5 s with status 0
     TM2.bR at (1335.60, 343.10), gap 2.00 um over 1980.24 um
     TM2.bR at (1335.60, 2325.58), gap 2.00 um over 1980.24 um
   tm2-wide-space: 2 TM2.bR markers in rec_oldeco/tm2_wide_space.lyrdb
   tm2-wide-space: FAIL

The TopMetal2 ring segments of release 2.0's stage database at ``0d51a52`` (south
side; the north side is alike) are VDD from y = 332.1 to 342.1 um and VSS
from y = 344.1 to 354.1 um, the core starting at 359.1 um. Release 2.0 at ``a39ea54``:

.. code-block:: text

   tm2-wide-space: running scripts/gci_tm2_wide_space.drc on new_seal.gds (top gci_chip), log rec_new/tm2_wide_space.log
   tm2-wide-space: deck finished in 3 s with status 0
   tm2-wide-space: 0 TM2.bR markers in rec_new/tm2_wide_space.lyrdb
   tm2-wide-space: PASS

The kit's ``run_drc.py`` (table ``topmetal2``) and the flow platform's
maximal deck both gave 0 TM2.bR markers on the stream of ``0d51a52``. On
small layouts they flag a 4 um line 2.0 um from a 10 um line, and pass two
10 um lines 2.0 um apart over 100 um. Both compare TopMetal2 with its own
wide part by a separation check between the two layers. With both lines
wide, each line's edges lie in both layers, which is the likely reason that
the pair is not reported; KLayout's source was not read for it. The
project's deck compares the wide lines' edges with every TopMetal2 edge
instead.

What it decided
---------------

The ring's spacing of 2.0 um was the cause, and 5.0 um clears it on both top
metals. Both releases were laid out again from that commit in runs 044 and
045.
