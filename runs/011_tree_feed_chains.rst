Run 011: re-taps through feed chains
====================================

Four tree-stage runs were made on the stitched database of run 008 at
``NUM_CORES=4``, in a build folder of their own (``openroad -no_init -exit
flow/gci_cts.tcl``, then ``make clock-report capture-timing``'s two scripts).
They were judged at the tree stage only, and none of them was routed.

In run 008 the latest registers (``bank_read[128..159]``, 3.18 ns) sat behind
a clock gate that the re-tap step had moved to a tap 1,670 um away, with a
clock slew of 0.89 ns at the gate. Six more gates in the southwest were moved
789 to 1,423 um in the same way. Each move was measured only at the gate
being moved, so the gates moved first drifted late as later moves loaded the
same upper nets, and the mean of the free registers rose from 2.664 to 2.851
ns. The earliest registers, the link receiver's capture registers at 2.50
ns, sat on a padded net whose chain had been sized from the delay of its
first stage, which drives the spread loads and is about twice as slow as
each stage added behind it.

The tree stage now feeds a gate from a tap more than 450 um away through a
chain of trunk buffers, judges a tap by its arrival plus one measured trunk
stage (0.175 ns) for each feed buffer, measures the balance target again
before each step, sizes padding and macro chains in two rounds from the
measured delay of the stages added in the first, and holds the legal tree
FIRM through timing repair.

.. code-block:: text

   GCI: 62 of 62 late clock gates moved up the tree, 19 of them through feed buffers, target 2.962 ns
   GCI: after_repair setup WNS -0.094 ns TNS -12.430 ns (slow), hold WNS 0.037 ns TNS 0.000 ns (fast)
   clock report: insertion 2.968 ns, limit 3.500 ns: PASS
   clock report: skew 0.365 ns, limit 0.600 ns: PASS
   capture: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - run 008
     - run 011
   * - insertion from the clk pad (ns)
     - 3.184
     - 2.968
   * - skew, registers and macro pins (ns)
     - 0.684
     - 0.365
   * - setup WNS / TNS after repair, flow constraints (ns)
     - -0.164 / -0.731
     - -0.094 / -12.43
   * - hold WNS, fast corner (ns)
     - +0.023
     - +0.037
   * - tree stage time (s)
     - 1,960
     - 1,750

The first try (no FIRM step, padding net by net) reached a skew of 0.387 ns
but failed capture hold by 0.015 ns, which led to holding the tree in place
through repair. Of the TNS of -12.43 ns, -12.33 ns is the flow's own bound
from ``rst_n`` through the scan bypass mux to the clears (575 endpoints,
worst -0.07 ns), a path that the functional mode does not have; with the
functional constraints the stage gives WNS -0.094 and TNS -0.097 ns. These
figures rest on placement estimates. The routed database of runs 009 and
later carries run 008's tree, and this tree is routed by the next full build.
