Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it: ordinary operation, limits and mode changes, and
the budgets. A second set of cases came from a later reading of the plan, and a third (D1
to D3) from the plan of release 2.0, which recovers area and turnaround. A
fourth (E1 to E4) came from a review of the requirements, the plan's section
on the metal-only ECO of release 2.1, and release 2.0's RTL, testbench and
flow, in which cases were worked through the new ``out_irq`` rule, the IDCODE
change, the spare cells and the frozen layers. Release 2.1 is now laid out
anew, so E1 and E3 hold only for the metal-only ECO, whose scripts run at
commit ``1c41776``. Each row gives the failing case, its severity, the fix,
and the test or run that covers it. Bench runs are named by their plusargs.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 26 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Lanes that took an octet's words in rotated order saw a phase step of
       +9 at octet boundaries, so for a window start that is not a multiple
       of 8 most bit sums depended on the window position.
     - serious
     - Lanes are staggered by one cycle and take the window in time order,
       adding one phase step per word.
     - ``+test=window`` (every window start modulo 8, frequencies off the
       grid, bit-exact against the model)
   * - R2
     - A binary sub-epoch count made the ring row jump at its wrap and
       overwrote live entries, losing up to 16 of 40 words.
     - serious
     - The count runs modulo 120, and bank, row, tag and bit index derive
       from it.
     - ``+test=wrap``
   * - R3
     - One read held for eight cycles reached the last lane's accumulator 12
       cycles after the bank read, against the sequencer's 7.
     - serious
     - Each bank reads its word in three slots of every eight cycles, so a
       lane takes a word one to three edges after it was loaded.
     - RTL assertion on the age of every word a lane takes, active in every
       bench run
   * - R4
     - ``64 / LANES`` passes is not whole for 6 or 7 lanes, so hypothesis 63
       was missed or hypotheses 64 to 69 entered the results.
     - serious
     - ``ceil(64 / LANES)`` passes, lanes with ``h`` of 64 or more masked.
     - model tests at 6, 7 and 8 lanes; ``make lanes-sim`` runs the
       core's unit bench at 6, 7 and 8 lanes
   * - R5
     - A link phase taken from an asynchronous reset release, or from a
       sampled ``link_frame`` edge, could put the capture edge inside the
       input change window.
     - serious
     - ``rst_n`` is released synchronously on a correlator link edge, a timed
       register captures it, and the phase counter starts from it.
     - ``+test=phase`` (all four release offsets); STA of the release path
       in every mode
   * - R6
     - After reset the receiver counted bins without a strobe or beat
       alignment, and the bin counter had no bound.
     - serious
     - Nothing is accepted until the first strobe after the clear, beats
       align on ``link_frame``, sums beyond the bin count are dropped and
       counted.
     - ``+test=link_errors``, ``+test=reset_core``
   * - R7
     - Memory BIST could take the banks during a search and break the
       macro's idle-cycle rule around ``A_BIST_EN``, and left patterns that
       read as valid samples.
     - serious
     - BIST enters through a handshake with idle cycles, ``A_BIST_EN`` comes
       from a register, and the banks are cleared after every exit.
     - ``+test=bist``; RTL assertion of the idle cycles in both RAM wrappers
   * - R8
     - A result overrun overwrote the buffer being drained, mixing two
       searches in one stream.
     - serious
     - A buffer being drained is never written. Every buffer has a header
       with the window start and the incomplete and overrun flags.
     - ``+test=backpressure``
   * - R9
     - Staged words were never invalidated, so a silent bin's old sum
       matched again when the tag repeated.
     - serious
     - The commit writes the staging word back as zero.
     - ``+test=wrap`` (one bin silent for over 120 sub-epochs)
   * - R10
     - A 2.4 mm die could not hold a 1.96 mm core inside the pad frame.
     - serious
     - The die is derived from the core, core ring, I/O row and pad frame.
     - floorplan stage and the floorplan check
   * - R11
     - Bit accumulators indexed from a sliding window start split bits
       across accumulators in 9 of 10 searches.
     - moderate
     - Each search assumes a bit edge at its window start and reports it,
       and a configuration bit restricts searches to one bit phase.
     - ``+test=window``
   * - S1
     - Bins switched off and on again were searched with old samples,
       because only configured bins were committed and tags repeat every
       120 sub-epochs.
     - serious
     - The commit covers all 192 bins and writes invalid words for bins
       that received nothing.
     - ``+test=off_on``
   * - S2
     - A configuration load in mid-sub-epoch filed later sums under the
       wrong bins, and a new ``f_step`` changed frequencies within a search.
     - serious
     - A load becomes active only at the next strobe, for every unit
       together, and each result buffer keeps its own bin count.
     - ``+test=link_errors``, ``+test=ring``
   * - S3
     - Memory BIST overwrote undrained results, which were then sent as
       valid.
     - serious
     - BIST entry ends the drain and frees both result buffers, and
       ``out_valid`` stays low until a search completes after the run.
     - ``+test=bist``
   * - S4
     - In a scan capture cycle the ring and core flip-flops both run from
       ``clk``, and no sign-off mode times the paths between them, so a hold
       miss there fails good chips at test.
     - serious
     - A capture timing run with ``scan_mode`` 1 and ``scan_en`` 0 at both
       corners, on the clock-tree database, ahead of routing.
     - ``make capture-timing`` (run 005: hold +0.007 ns at the fast corner)
   * - S5
     - It was open whether the top two rank all 512 magnitudes or each
       frequency's best, and which magnitudes the noise floor sums.
     - moderate
     - Each frequency counts once with its best pattern, ties go to the
       lower pattern and the lower frequency, and the noise floor sums the
       64 best magnitudes. The choice still needs the customer's
       confirmation.
     - model tests; ``+test=window``
   * - S6
     - A reset of only the TAP or only the core during BIST had no defined
       outcome.
     - moderate
     - A TAP reset cancels BIST through the normal exit. ``rst_n`` cancels
       it, and the run needs a new rising edge of the request.
     - ``+test=reset_tap``, ``+test=reset_core``
   * - D1
     - A sign tree that formed patterns ``p`` and ``p + 4`` in one cycle
       passed them to the running best as 0, 4, 1, 5, 2, 6, 3, 7. With
       ``B[0] = (3, 3)``, ``B[1] = (3, -3)``, ``B[2] = (3, 3)`` and
       ``B[3] = (-3, 3)``, patterns 1 and 4 tie at the maximum, and keeping
       the earlier candidate reported ``p = 4`` where the rule gives 1.
     - moderate
     - Cycle ``k`` fixes the signs of ``B[2]`` and ``B[3]`` and forms
       ``X[2k]`` and ``X[2k + 1]``, so patterns arrive in ascending ``p``, and
       only a strictly larger magnitude replaces the running best.
     - model test ``test_tied_patterns_across_cycles``, and the tie case of
       the tree's unit bench (``make tree-sim``)
   * - D2
     - A tree that ends a pass up to 32 cycles after lane 0's result, flushed
       by a strobe, lost a bin whose lanes had ended, and a strobe 8 to 32
       cycles after the last bin's lanes ended turned a finished search into
       an aborted one.
     - moderate
     - A bin is finished when its lanes end its last pass. On an abort the
       tree completes the pass it holds, then the finished bins' records and
       the header are written. A strobe after the last bin's lanes end finds
       the search finished. BIST entry and reset still flush.
     - strobe bench (``make strobe-sim``): a strobe at every offset from 0 to
       40 cycles after the last lane result of a bin and of the last bin, and
       at offsets before it, with the header's bin count, the incomplete flag
       and the search-overrun counter checked against the model
   * - D3
     - Antenna diodes put in from the global route did not make the first
       detailed route final. Where the detailed router kept a run on a lower
       layer than its guide, a sink's ratio grew by the whole run, and a diode
       then needed a free site that the row-gap decap had taken.
     - moderate (turnaround)
     - The misses of the global-route repair are read from the failing nets
       and fixed where they arise. At most one round follows each detailed
       route, and it routes only the changed nets.
     - the run record of the first build of release 2.0, with antenna nets
       after each detailed route, diodes and nets rerouted in each round, and
       stage times beside run 024's
   * - E1
     - With no diode and no jumper above Metal4, an ECO net of about 300 um
       that the router lays on Metal2 from a spare's input (gate area
       0.2262 um2) reaches a cumulative ratio of about 265 against 200 before
       Metal3 joins it to its driver, and the strict deck fails.
     - serious
     - Each long ECO net runs on Metal4 between short stubs at its pins, and
       a long run ends on a larger gate (a mux select) where the change
       allows. OpenROAD's antenna check and the strict deck run on the ECO
       database, and the ECO stage fails on any marker.
     - the ECO's run record (layers, length and ratio of each ECO net), and
       the antenna check and strict deck (``make antenna-strict``) on the ECO
       database
   * - E2
     - A rule of one ``out_irq`` rise for every buffer drained fails on a
       correct design, because the testbench's BIST and core reset runs cut a
       buffer short in mid-drain and see one rise more than buffers drained.
     - moderate
     - The testbench counts one rise for each buffer whose first byte it
       sees, a buffer cut short by BIST entry or reset included, and starts
       the count again after each reset.
     - ``+test=bist`` and ``+test=reset_core`` of the patched testbench on the
       patched RTL and release 2.1's netlists, and the back-to-back part of
       ``+test=backpressure``, which fails on release 2.0
   * - E3
     - Metal5 carries signal wires in release 2.0. An ECO that removes the
       whole wire of a touched net with a Metal5 segment, or of a net that
       the router must clear after DRT-1231, reroutes it on Metal1 to Metal4
       and changes the frozen Metal5.
     - moderate
     - The ECO routes on Metal1 to Metal4 only and never reroutes a net with
       a Metal5 or Via4 wire. The detailed router runs only its first two
       passes, since its later passes reroute nets far from the change to
       clear markers that release 2.0 already gives it. Every net's wire is
       compared with the start, and the sign-off command's frozen check runs
       on the ECO database before the fill (``make eco-frozen``).
     - the frozen check with Metal5, TopMetal1 and TopMetal2 frozen, and the
       list of rerouted nets in the ECO's run record
   * - E4
     - The new low time of ``out_irq`` is one link cycle, but the pads change
       0 ns to 12 ns after an edge, so the low time at the pad is only
       27.1 ns, and a host that samples on a slower clock can still miss the
       second buffer.
     - moderate
     - The interface gives the low time at the pad (at least 27.1 ns) and
       requires the host to sample ``out_irq`` on ``link_clk`` or to read it
       again one link cycle after the byte with ``out_last``.
     - the output port timing in release 2.1's sign-off (clock-to-out within
       12 ns), and the patched testbench's check of the low cycle

Budgets
-------

The budgets below were recomputed by hand in the review and found to close.
They are estimates until the runs in ``runs/`` replace them.

.. list-table::
   :header-rows: 1

   * - budget
     - estimate
   * - SRAM read path to the bank read register at the pins
     - about 1.4 ns of slack at the slow corner
   * - crossbar stage over about 2.2 mm
     - about 3.5 ns of slack
   * - clock-to-out of the output port
     - about 9 ns of 12 ns
   * - hold delay on the link inputs
     - about 1.7 ns to add
   * - static IR drop with a top-metal mesh
     - about 4 mV against 19 mV
   * - clock insertion from the corner pad
     - about 2.8 ns against 3.5 ns
