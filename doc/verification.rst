Verification plan
=================

The chip is verified at its ports by a self-checking testbench that replays
stimulus written by the Python reference model and compares the result
streams with the model's records. The model follows *GNSS coherent integrator
specification* bit for bit and does not model cycle timing, apart from the
rule for a strobe near the end of a bin.

Stimulus and expected results
-----------------------------

Each case is a folder ``tests/cases/NAME/`` written by ``model/gci_vectors.py``.
The files are read with ``$readmemh``, one value a line.

.. list-table::
   :header-rows: 1

   * - file
     - line format
     - content
   * - ``link.hex``
     - 3 hex digits, ``{1'b0, strobe, frame, valid, data[7:0]}``
     - one line per link cycle, replayed from link cycle 0
   * - ``ring.hex``
     - 24 hex digits, ``{link_cycle[31:0], config[63:0]}``
     - ring loads; the frame starts shifting at that link cycle
   * - ``expect.hex``
     - 16 hex digits
     - for each search in order, its expected header, then its records A and B
       for every configured bin
   * - ``index.hex``
     - 8 hex digits, ``{offset[23:0], bins[7:0]}``
     - for search number ``n`` (line ``n``), the word offset of its header in
       ``expect.hex`` and its bin count
   * - ``info.hex``
     - 8 hex digits
     - line 0: link cycles in ``link.hex``; line 1: ring loads; line 2:
       searches; line 3: bins of the workload search window used for the
       throughput figure (0 if none)

Link cycle 0 is the first link edge after the testbench has released reset
and waited for the bank clear to finish (1,100 ``clk`` cycles, rounded up to a
link edge). The model assumes that a ring load started at link cycle ``n`` has
taken effect in the pending configuration by link cycle ``n + 400``, and it
places no strobe in between that it expects to apply the old configuration.

The expected header has ``incomplete`` and ``result_overrun`` clear and
``bins`` equal to the configured count. A received buffer is checked against
the block of its search number: ``W0`` must match, a complete buffer must
match word for word, and an incomplete one must match the model's records of
the bins it holds. Search numbers that never arrive are allowed only where the
testbench expects a result overrun or an abort.

Runs
----

The bench runs once for each plusargs entry in ``design.json``. Each run
prints its progress and ends with ``BENCH PASS`` or ``BENCH FAIL``. All twelve
take about 9 s of simulation in Verilator.

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``+test=workload``
     - a full search of 24 bins with link writes running, bit-exact; prints
       ``FIGURE bin_cycles`` and the window of the search for power
   * - ``+test=window``
     - every window start modulo 8, frequencies off the grid, navigation bit
       flips and the bit-phase restriction
   * - ``+test=wrap``
     - the sub-epoch count's wrap from 119 to 0, and a bin silent for over
       120 sub-epochs
   * - ``+test=link_errors``
     - beats before the first strobe, cut and unframed sums, a missing strobe,
       sums beyond the bin count, a bin count above 192, a load in
       mid-sub-epoch, saturation of ``link_drops``
   * - ``+test=off_on``
     - bins switched off for more than 40 sub-epochs and on again
   * - ``+test=abort``
     - a strobe during a 36-bin search, with the finished bins checked
   * - ``+test=backpressure``
     - ``out_ready`` held low across several searches, result overruns
   * - ``+test=bist``
     - BIST through the TAP during a search with undrained results, a short
       run on all ten macros and on some, IDCODE and BYPASS
   * - ``+test=reset_core``
     - ``rst_n`` alone during a search, a drain and a BIST run, and a beat in
       the first link cycle after release
   * - ``+test=reset_tap``
     - ``tap_trst_n`` alone during a BIST run and during searches, and IDCODE
       right after release
   * - ``+test=ring``
     - ring write and read back, status, a load during a search, and scan
       mode (the ring on ``clk``, ``rst_n`` without its synchronizer)
   * - ``+test=phase``
     - reset released on each of the four core cycles of a link period

RTL assertions run in every bench run: the age of each word a lane takes
(one to three edges after its bank read register loaded it), the idle cycles
around every change of ``A_BIST_EN`` in both RAM wrappers, one lane result at
a time into the sign tree, and the copies of commit state near the banks.

Sign tree bench
---------------

``make tree-sim`` runs ``tests/unit/gci_sign_tree_tb.sv`` on ``gci_sign_tree``
alone, built for 8, 7 and 6 lanes. The bench presents lane results with the
schedule's timing: lane ``l`` one cycle after lane ``l - 1``, passes 40 cycles
apart and 41 at a change of bin, each lane's bit sums held until its next
result, and the idle lanes of a last pass with their active flag low and
random bit sums. It pulses ``stop`` and ``flush`` where the vectors say.

Every record must equal the model's, in order, and must arrive after its bin's
last active lane and no later than 40 cycles after lane 0 of the bin's last
pass presented its result. A record for a bin that did not finish fails the
run. That is a bin whose last active lane presented its result after the
stop, or whose record a flush overtook. ``busy`` must be high while a record
is due and low before each scenario. The scenarios are random bins back to
back, the tie of finding D1 and ties between frequencies, all-zero bins,
full-scale 17-bit bit sums, stops from a middle pass to 20 cycles after a bin
ends, and two flushes. Lane results still arrive for a few cycles after a
stop or flush, and the tree must ignore them.

The vectors are written by ``model/gci_tree_vectors.py`` into
``tests/tree/lanesN/``, which its README lists by scenario.

.. list-table::
   :header-rows: 1

   * - file
     - line format
     - content
   * - ``events.hex``
     - 56 hex digits, ``{cycle[23:0], kind[3:0], lane[3:0], active[3:0],
       hypothesis[7:0], bin[7:0], 12'b0, B[k].i at [80 + 20k +: 17],
       B[k].q at [20k +: 17]}``
     - one event a line in cycle order; kind 0 is a lane result, 1 a stop, 2
       a flush, 3 a check that ``busy`` is low, 4 the end
   * - ``expect.hex``
     - 48 hex digits, ``{end[31:0], deadline[31:0], record A, record B}``
     - the expected records in order, each with the cycle in which its bin
       ended and the last cycle allowed for it
   * - ``info.hex``
     - 8 hex digits
     - lanes, events, records and the cycle of the end

The bench reads the folder that ``+tree`` names, relative to the project
root, takes its clock period from ``+period_ns`` and ends with ``BENCH PASS``
or ``BENCH FAIL``, so the sign-off command can run it as an extra bench at
its default of 8 lanes. ``make tree-sim`` ends with a run on a copy of the
8-lane vectors in which bit 0 of the noise sum of record 5 is flipped. The
target passes only if that run fails on record 5 alone.

Strobe bench
------------

``make strobe-sim`` runs ``tests/unit/gci_strobe_tb.sv`` on ``gci_core`` with 8
lanes and 3 bins. It checks the rule of finding D2 in *Design review*. A
strobe that reaches the sequencer 0 or more cycles after the last active lane
of a bin's last pass presented its result keeps the bin, and one that comes
earlier loses it. For the last bin a strobe at 0 or later finds the search
finished.

The bench first fills the window with 39 complete searches, and measures the
cycles from each search's strobe to the last lane result of every bin. It
then runs two searches for each target offset from -3 to 40, counted from the
last lane result of bin 1 and of bin 2. The first is ended by a strobe at
that offset, and the second runs to completion. Link strobes fall on link
edges, four core cycles apart, so the bench sends 0 to 3 sums right after the
search's strobe to set the rest of the offset. Each of their writes delays
the commit and the search by one cycle. The offset is measured from
``u_sequencer.strobe`` and the lanes' result ports in ``gci_core``. When the
strobe stops the lanes before the last result of the bin, its cycle is taken
from the first result of the last pass and the lane stagger. A missed offset
is corrected and retried twice, and a target that is never hit fails the run.

Every buffer is read from the output port. The header of an ended search
must carry the model's bin count, incomplete flag, ``W0`` and search number,
and the records of its finished bins must match the model bit for bit. The
step of ``u_sequencer.search_overruns`` across the ending strobe must match
too. The complete searches must match the model word for word and leave the
counter alone. The run prints the offsets that fail for each bin.

The vectors are written by ``model/gci_strobe_vectors.py`` into
``tests/strobe/``.

.. list-table::
   :header-rows: 1

   * - file
     - line format
     - content
   * - ``sums.hex``
     - 6 hex digits, ``{q[11:0], i[11:0]}``
     - the sums of each sub-epoch for bins 0 to 2, sent after its strobe
   * - ``expect.hex``
     - 16 hex digits
     - for search ``n`` (lines ``7n`` to ``7n + 6``), the words of the
       complete buffer
   * - ``outcome.hex``
     - 8 hex digits, ``{bin[7:0], offset[7:0], bins[7:0], incomplete[3:0],
       step[3:0]}``
     - for each target, the header's bin count and incomplete flag and the
       counter step that the model's strobe rule gives
   * - ``info.hex``
     - 16 hex digits
     - configuration word, lanes, bins, sub-epochs and targets

Model tests
-----------

``make model`` runs the model's own tests. The sign tree and the strobe rule
have these:

.. list-table::
   :header-rows: 1

   * - test
     - what it shows
   * - ``test_tied_patterns_across_cycles``
     - the bit sums of finding D1 give pattern 1, and the order 0, 4, 1, 5
       gives pattern 4 and fails the same test (a strict expected failure)
   * - ``test_pair_schedule_equals_enumeration``
     - two patterns a cycle in ascending order give the best magnitude and
       lowest pattern of all eight, for 4,000 random bit sums with many ties
   * - ``test_ties_between_frequencies``
     - equal peaks in one pass and across passes, a later peak equal to the
       first place, and all-zero bins
   * - ``test_strobe_rule_keeps_a_bin_from_offset_zero``, ``test_strobe_rule_limits``
     - the header, records and counter step at offsets -3 to 40 from a middle
       bin and from the last bin, and offsets outside the bin's span refused
   * - ``test_tree_records_follow_from_the_events_alone``
     - the sign tree vectors decoded without the generator give the same
       records

Other checks
------------

.. list-table::
   :header-rows: 1

   * - command
     - what it checks
   * - ``make model``
     - the reference model at 6, 7 and 8 lanes, and that the vectors on disk
       (``tests/cases``, ``tests/tree``, ``tests/strobe``) equal freshly
       generated ones
   * - ``make xcheck``
     - a four-state Icarus simulation of the RTL in which no control output
       is unknown during and after reset
   * - ``make lanes-sim``
     - the core's unit bench at 6, 7 and 8 lanes: every word each lane takes
       against the memory map, bank contents after each commit, read slots
       and write waits
   * - ``make tree-sim``
     - the sign tree alone at 8, 7 and 6 lanes against the model's records,
       with ties, full-scale bit sums, stops, flushes and the record deadline
   * - ``make strobe-sim``
     - the core with a strobe at every offset from -3 to 40 cycles from the
       last lane result of a middle bin and of the last bin: bin count,
       incomplete flag, records and search-overrun counter against the model
   * - ``make place-gate``
     - unmatched constraint names, unconstrained endpoints, macros off the
       core or overlapping, and unconnected supply pins after stitching
   * - ``make floorplan-check``
     - utilization, core shape, macro rows and orientation, pin edges, keep
       outs, pad sides, routing layers and the four chains
   * - ``make clock-report``
     - insertion delay from the ``clk`` pad and skew at the slow corner
   * - ``make capture-timing``
     - setup and hold of a scan capture cycle, with the ring and core
       flip-flops both on ``clk``
   * - ``make fill-check``
     - every row gap filled, and every instance within 250 um of a spare
       group, on the final database
   * - ``make scan-sim``
     - a pseudo-random flush of all four chains of the final netlist at the
       shift period, each chain's length against the stitching report and no
       unknown at ``scan_out``
   * - ``make bist-sim``
     - the memory BIST of the final netlist driven through the TAP: IDCODE,
       BYPASS, a TMS reset and a ``tap_trst_n`` reset during a running BIST,
       a full March C- on all ten macros, the fail flags, every macro access
       against the March C- sequence at its pins, and BIST_STATUS across the
       end of a run with ``tap_tck`` stopped and running, across a new
       request and after ``rst_n``. ``--rtl`` runs the same bench on the RTL,
       and ``make eco-bist-sim-rtl`` on release 2.1's
   * - ``make eco-status-proof``, ``make eco-status-proof-bad``
     - a PDR proof on release 2.1's BIST that its status bits change one at
       a time, that ``done`` shows the finished run's fail flags, and that
       ``run`` without ``busy`` or ``done`` follows only a reset, and that the
       same proof fails when ``busy`` may fall before ``done`` rises
   * - ``make bist-sim-sdf``, ``make scan-sim-sdf``
     - the same two simulations with cell delays from the final database's
       SDF at the slow and fast corners
   * - ``make bist-fault-sim``
     - a BIST run with one read bit of one bank forced low after each read of
       one address, which must flag that bank alone and find the address
       through the TAP (also run by the sign-off command's coverage and
       mutants as an extra bench)
   * - ``make bist-fault-sim-netlist``, ``make bist-fault-sim-netlist-bad``
     - on the final netlist, one read bit of a sample bank (bank 5, address
       677) and of result memory B (address 300) read wrong, each in a run
       of its own: the BIST driven through the TAP must flag that macro
       alone, and the search must find the address; the second target plants
       a fault at address 37 of result memory A, expects address 38, and
       passes only when the search reports 37 and the run ends with FAIL
   * - ``make mutant-equiv``, ``make mutant-equiv-bad``
     - an induction proof that the bin start mutant of the sequencer is
       equivalent to the RTL, and that the same proof fails on a mutant that
       changes the outputs
   * - ``make timing-report``
     - each mode at each corner on the final database, in a session of its
       own with the corner's extracted parasitics
   * - ``make top-layer``
     - no signal wire or via above Metal5 in the final database
   * - ``make antenna-strict``
     - the kit's antenna deck on the final GDS, made stricter so that a
       driver's diffusion counts only from the metal that joins it
   * - ``make tm2-wide-space``, ``make tm2-wide-space-bad``
     - the kit's recommended rule TM2.bR on the final GDS's TopMetal2, drawn
       and fill: 5.0 um of space beside a line wider than 5.0 um where the two
       run parallel for more than 50 um, wide lines against each other too;
       the second target runs the same deck on five small layouts, two of
       which must fail (two 10 um lines 2.0 um apart, and a 4 um line 2.0 um
       from a 10 um line, each over 100 um) and three pass

Each of these own checks was seen to fail on a bad input: a register
without reset (``tests/xcheck``), a misspelt port in the SDC
(``tests/gate``), a moved and mirrored bank (``--break-bank``), an empty row
gap (``--break-fill``), two 10 um TopMetal2 lines 2.0 um apart
(``make tm2-wide-space-bad``), a flip-flop skipped in a chain (``--break-chain``), a
stuck read bit in one macro (``--break-macro``), limits below the
measured clock and hold figures, a flipped bit in one expected record of the
sign tree bench, and the RTL of commit cdec278 in the strobe bench. That RTL
flushes the tree at an abort and fails at offsets 0 to 4 of bin 1, where the
bin is lost, and at offsets 0 to 10 of the last bin, where the finished search
counts as aborted. The BIST status steps fail on release 2.0's RTL, which
reads ``run`` 1 with neither ``busy`` nor ``done`` after a run's end and the
previous ``done`` after ``rst_n``.

Without SDF the two netlist simulations are functional. The kit's Icarus
models pass a new value through a zero-delay clock tree before the flip-flop
samples the old one, so those runs give every flip-flop and latch output a
delay of 100 ps in a run-time copy of the netlist. The SDF runs annotate the
cells' IOPATH delays only. Icarus drops the interconnect delays, the
conditional arcs and the timing checks, and the SRAM models have no specify
block, so the macros' read delay is zero. Shift and BIST timing therefore
rest on the sign-off command's timing in the ``shift`` and ``mbist`` modes.
