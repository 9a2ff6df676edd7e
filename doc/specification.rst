GNSS coherent integrator specification
======================================

The ``gci_chip`` is a coprocessor that sits beside a GNSS correlator. The
correlator sends one complex partial sum per code-phase bin every 2 ms
sub-epoch. The chip keeps the last 40 sub-epochs of every bin, rotates them by
64 residual-frequency hypotheses, sums each 20 ms navigation bit, combines the
four bit sums of the 80 ms span under 8 sign patterns, and reports the two
strongest frequencies of each bin with a noise-floor sum. It is a 72-pad chip
on IHP SG13G2, clocked at 102.3 MHz, with ten SRAM macros.

This document is the reference for the RTL, the Python reference model and the
testbench. The ports, registers and protocols seen from outside are tabulated
in *GNSS coherent integrator interface*, and the board's duties in *GNSS
coherent integrator integration notes*.

Overview of operation
---------------------

You configure the chip over the configuration ring, then the correlator
streams sums on the input link. Each ``link_strobe`` closes a sub-epoch. At
every strobe after the first, the chip commits the sub-epoch just received
into the sample window and, when searches are enabled, searches the window of
the 40 most recent committed sub-epochs. A search writes one result buffer,
which the output port then drains as a byte stream and signals with
``out_irq``.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - function
   * - ``gci_link_rx``
     - captures the 8-bit link, assembles 24-bit sums, counts bins since the strobe
   * - ``gci_sample_buffer``
     - eight bank wrappers, per-bank access arbitration, bank read registers
   * - ``gci_sequencer``
     - clear, commit, search schedule, crossbar selects, lane pass control, abort, BIST handshake
   * - ``gci_xbar``
     - for each lane a 24-bit 8:1 mux into the lane input register
   * - ``gci_lane``
     - phase accumulator, sine table, complex multiply, four bit accumulators, holding register
   * - ``gci_sign_tree``
     - sign patterns, magnitude, best pattern per frequency, top two per bin, noise floor
   * - ``gci_result_buffer``
     - two 512x64 result memories in ping-pong, buffer states
   * - ``gci_out_port``
     - byte stream on ``link_clk`` with a valid/ready handshake, ``out_irq``
   * - ``gci_cfg_ring``
     - ring shift register, shadow configuration, status capture, crossing to ``core_clk``
   * - ``gci_tap``
     - IEEE 1149.1 controller with BYPASS, IDCODE and the BIST registers
   * - ``gci_mbist``
     - March C- controller for all ten macros

The sizing parameter ``LANES`` is the number of rotator lanes, 6 to 8. The
chip is built with ``LANES = 8``. Everything below holds for any of the three
values unless stated.

Number formats
--------------

All sums are two's complement. ``>>`` is an arithmetic shift to the right
(rounding toward minus infinity), as in Python. A field written ``[m:n]`` has
bit ``m`` as its most significant bit.

Clocks and the link phase
-------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - registers
   * - ``core_clk``
     - pad ``clk``
     - 9.775 ns (102.3 MHz)
     - everything not listed below
   * - ``link_clk``
     - ``core_clk`` through the link clock gate
     - 39.1 ns, every fourth ``core_clk`` edge
     - link capture registers, output port registers
   * - ``ring_clk``
     - pad ``ring_clk``
     - 100 ns, asynchronous
     - configuration ring shift register and shadow
   * - ``tck``
     - pad ``tap_tck``
     - 100 ns, asynchronous
     - TAP controller and its data registers

``link_clk`` is ``core_clk`` passed by a clock gate whose enable comes from a
two-bit phase counter, so the link registers see a true divided clock and paths
between ``link_clk`` and ``core_clk`` are ordinary single-cycle paths.

The link carries no clock, so the link phase is set by the reset release. The
board releases ``rst_n`` synchronously to ``clk`` on a cycle that is a link
edge of the correlator. Let E0 be the first ``core_clk`` rising edge at which
``rst_n`` is sampled high by the timed release register. The ``link_clk``
rising edges are then the ``core_clk`` edges E0 + 4m for m = 1, 2, 3 and so on.
The correlator must launch each link beat from the same edges, changing its
outputs between 2 ns and 18 ns after them at the pads. Every reset gives the
same phase.

The phase counter is cleared while the release register holds 0 and counts
from E0, so it needs no synchronizer. The release register is an ordinary
``core_clk`` register with no reset, sampling ``rst_n``.

Resets
------

``rst_n`` is the chip reset. It asserts asynchronously and is released through
a two-stage synchronizer in each of the ``core_clk`` and ``ring_clk`` domains.
``tap_trst_n`` resets the TAP alone, asynchronously, and is released through a
synchronizer in the ``tck`` domain. A TAP reset is also reached by holding
``tap_tms`` high for five ``tck`` cycles. Release 2.1 selects IDCODE and
clears the BIST request on each falling ``tck`` edge in Test-Logic-Reset, so
the five cycles clear the request from any state even if ``tck`` then stops.
Release 2.0 does so on each rising edge in Test-Logic-Reset and needs a
sixth cycle when the five start in a Capture, Shift or Pause state.

.. list-table:: What each reset alone does
   :header-rows: 1

   * - reset
     - domains reset
     - effect
   * - ``rst_n``
     - ``core_clk``, ``link_clk``, ``ring_clk``
     - Search, commit and drain stop at once. Configuration returns to zero
       (no bins, searches off). Result buffers are empty, status counters are
       zero, a BIST run in progress is cancelled, and the last run's ``done``
       and fail flags are cleared. The TAP keeps its state and its BIST
       request.
   * - ``tap_trst_n``
     - ``tck``
     - The TAP goes to Test-Logic-Reset with IDCODE selected and the BIST
       request cleared. A BIST run in progress is cancelled through the normal
       exit sequence. Searches, the link and the output port are not disturbed.

While a domain is in reset its ports accept nothing and drive their idle
values: ``out_valid``, ``out_last``, ``out_irq``, ``out_data`` and
``ring_sdo`` are 0, and ``tap_tdo`` is not driven.

After ``rst_n`` releases, the sequencer clears every word of the eight sample
banks to zero (1,024 cycles, all banks in parallel). The link receiver accepts
nothing until the clear has finished and a ``link_strobe`` has then been seen.
A strobe sampled at a link edge before E0 + 1,024 is ignored, and one sampled
from E0 + 1,024 on is taken. Beats dropped before the first strobe taken are
counted in the status. The same clear and wait follow every exit from memory
BIST.

Cancelling a BIST run by ``rst_n`` leaves the TAP's request set but the core
does not act on it. A run starts only on a rising edge of the request seen by
the core, so the TAP user must clear the request and set it again. The BIST
status then reads neither busy nor done, which marks the run as cancelled or
its result cleared. Release 2.0 can still show the previous ``done`` and fail
flags at the first poll after ``rst_n`` (see *GNSS coherent integrator
interface*, section *TAP*).

Input link
----------

The link runs on ``link_clk``. In every link cycle the chip samples
``link_data[7:0]``, ``link_valid``, ``link_frame`` and ``link_strobe``. A cycle
with ``link_valid`` high carries a beat. A sum is three beats, the first of
which has ``link_frame`` high:

.. list-table::
   :header-rows: 1

   * - beat
     - ``link_data[7:0]``
   * - 0 (``link_frame`` = 1)
     - ``i[7:0]``
   * - 1
     - ``{q[3:0], i[11:8]}``
   * - 2
     - ``q[11:4]``

Beats of one sum need not be in consecutive link cycles. ``link_frame`` is
ignored when ``link_valid`` is low. ``link_strobe`` is read in every link
cycle, whatever ``link_valid`` is.

The receiver handles each link cycle in this order:

1. A strobe cuts any partial sum (counted as dropped), resets the bin counter
   to 0 and closes the sub-epoch (see *Sub-epoch count and commit*).
2. A framed beat cuts any partial sum (counted as dropped) and starts a new
   sum.
3. An unframed beat completes the next byte of the sum in progress. An
   unframed beat with no sum in progress is dropped and counted.
4. When the third beat arrives the sum is complete. It is numbered by the bin
   counter, which then advances, and it is accepted if its bin number is below
   the active bin count. A sum at or beyond the bin count is dropped and
   counted, and the bin counter stops at the bin count.

A beat in the same cycle as a strobe therefore belongs to the new sub-epoch.
Before the first strobe that follows a clear, during the clear and during
memory BIST every beat is dropped and counted, and a strobe is ignored.

Sub-epoch count and commit
--------------------------

The sub-epoch count ``s`` runs modulo 120, which is a multiple of 8, 10 and 40,
so bank, row, tag and bit phase never jump when it wraps. After a clear ``s`` is
0 and the receiver waits. The first strobe starts reception of sub-epoch 0 and
commits nothing. Every later strobe commits sub-epoch ``s``, then sets ``s`` to
``(s + 1) mod 120``.

Sample word
~~~~~~~~~~~

Each word of a sample bank is 32 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31]
     - valid
   * - [30:24]
     - tag, the sub-epoch count ``s`` of the sum
   * - [23:12]
     - ``q[11:0]``
   * - [11:0]
     - ``i[11:0]``

A cleared word is all zero, so its valid bit is 0. A word with valid 0 enters
the lanes as ``i = q = 0``.

Memory map
~~~~~~~~~~

The word for bin ``b`` and sub-epoch ``s`` lives in bank ``(s + b) mod 8``. Any
eight consecutive sub-epochs of one bin therefore lie in eight different
banks, whatever the window's start.

.. list-table::
   :header-rows: 1

   * - rows of a bank
     - region
     - content
   * - 0 to 959
     - window ring
     - bin ``b``, sub-epoch ``s`` at row ``5*b + (s div 8) mod 5``
   * - 960 to 1007
     - staging
     - bin ``b``, sub-epoch ``s`` at row ``960 + 2*(b div 8) + (s mod 2)``
   * - 1008 to 1023
     - spare
     - cleared, never used

The ring holds 40 sub-epochs a bin and staging two more: the one being received
and the one awaiting commit. Because ``s mod 40`` fixes both the bank and the
ring row of a bin, the ring of a bin holds exactly its last 40 committed
sub-epochs.

Accepted sums are always written to staging, as ``{1, s[6:0], q, i}`` with
``s`` the sub-epoch being received.

Commit
~~~~~~

At a strobe the sequencer commits sub-epoch ``s`` for every bin from 0 to 191,
whatever the bin count. For each bin it reads the staging word, writes the ring
row of ``(b, s)`` and writes the staging word back as zero:

.. code-block:: text

   staged = bank[(s + b) mod 8][960 + 2*(b div 8) + (s mod 2)]
   ring   = staged if staged.valid == 1 and staged.tag == s else 0
   bank[(s + b) mod 8][5*b + (s div 8) mod 5]    = ring
   bank[(s + b) mod 8][960 + 2*(b div 8) + (s mod 2)] = 0

The commit covers all 192 bins so that a bin that is switched off holds
invalid words for the sub-epochs it missed, and old sums cannot return when it
is switched on again. Writing staging back as zero keeps a silent bin's old sum
from matching again when the tag repeats 120 sub-epochs later. Eight bins are
committed in parallel, one in each bank, in three bank cycles (read, staging
write, ring write), so the commit takes 72 cycles plus one for each link write
that falls inside it. Link writes to the other staging row continue during the
commit, so the input never stalls.

The commit finishes before the search starts, so the search window is the 40
most recent complete sub-epochs. A strobe that arrives during a commit is held
and acted on when the commit finishes: the search of the commit just finished
is skipped, neither started nor counted, and the next commit starts at once.
Only one strobe is held. The minimum strobe spacing for correct operation is
128 link cycles.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

A configuration loaded on the ring is held as pending and becomes active at
the next accepted strobe (the first strobe after a clear included), for every unit together: the commit and the search
that follow it, and the sums of the sub-epoch that starts. It stays active
until the next strobe that finds a newer pending configuration. A load during
a search therefore changes nothing in that search. The bin count of each
search is stored in its result buffer, so a drain's length never depends on a
later load.

Search
------

Window and trigger
~~~~~~~~~~~~~~~~~~

After the commit of sub-epoch ``s`` the search window is the sub-epochs
``W0, W0 + 1, ..., W0 + 39`` (modulo 120) with window start
``W0 = (s - 39) mod 120``. Time index ``j`` of the window is sub-epoch
``(W0 + j) mod 120``. A search runs when the active configuration has
``search_enable`` set, a bin count above zero, and either ``phase_restrict``
clear or ``W0 mod 10`` equal to ``bit_phase``.

Each search assumes a navigation bit edge at its window start and reports the
start, so ten successive searches cover the ten bit phases. Bit ``k`` (0 to 3)
of the window is time indices ``10*k`` to ``10*k + 9``.

Schedule
~~~~~~~~

The search visits bins 0 to ``bin_count - 1`` in order. Each bin takes
``P = ceil(64 / LANES)`` passes. In pass ``p`` lane ``l`` runs hypothesis
``h = LANES*p + l``. A lane whose ``h`` is 64 or more in the last pass (six or
seven lanes) is idle and feeds neither the top two nor the noise floor.

Every lane takes the 40 words of the window in time order, one a cycle, and
lane ``l`` starts one cycle after lane ``l - 1``. If lane 0 takes time index
``j`` in cycle ``t``, lane ``l`` takes ``j - l`` in that cycle, from bank
``(W0 + j - l + b) mod 8``. The eight lanes therefore take eight different
banks in every cycle, and the crossbar selects rotate by one each cycle.

Passes of one bin follow back to back. At a change of bin every lane idles for
one cycle, because the bank of time index 0 shifts by one with the bin. A bin
therefore takes ``40*P + 1`` cycles of lane 0: 321 with eight lanes, 401 with
seven and 441 with six. With eight lanes 192 bins take 61,632 cycles of the
204,600 in a sub-epoch.

Read slots and latency
~~~~~~~~~~~~~~~~~~~~~~

Each bank serves lanes 0 to 7 in turn with the same word during eight cycles.
Let lane 0 load word ``j`` into its lane input register at the edge that ends
cycle ``c``. The bank reads that word in cycles ``c - 2``, ``c + 1`` and
``c + 4`` (the macro samples the address at the end of the cycle, and the bank
read register samples ``A_DOUT`` one edge later). The bank's next word is read
from cycle ``c + 6``. Every bank thus reads in three cycles of each group of
eight and never in two cycles running. The other five cycles of each group are
its write slots, used by link writes to staging. A link write waits at most
one cycle for a slot, so searches never stall the input.

A lane takes a word from the bank read register one to three edges after the
register loaded it. The latency from the bank read (address edge) to the lane
accumulator is 5 to 7 cycles: bank read register, lane input register, two
multiply stages, accumulate. The RTL asserts that every word taken by a lane
was loaded into its bank read register one to three edges before.

Lane arithmetic
~~~~~~~~~~~~~~~

For hypothesis ``h`` the phase increment is

.. code-block:: text

   step(h) = (f_base + h * f_step) mod 2**24

The step is in units of 2**-24 cycles per sub-epoch, so one cycle per
sub-epoch is a frequency of 500 Hz. Hypotheses whose steps differ by a whole
cycle are aliases of one another, so ``64 * f_step`` should not exceed 2**24.

The phase of time index ``j`` is ``phase(j) = (j * step(h)) mod 2**24``, so the
accumulator starts at 0 with each pass and adds one step per word. The table
index is ``k = phase(j) >> 19`` (the top five bits). The sine table holds, for
``k`` from 0 to 31,

.. code-block:: text

   C[k] = round(127 * cos(2*pi*k/32))
   S[k] = round(127 * sin(2*pi*k/32))

which is, for ``k`` from 0 to 8 (the rest follows by symmetry),

.. list-table::
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - C[k]
     - 127
     - 125
     - 117
     - 106
     - 90
     - 71
     - 49
     - 25
     - 0
   * - S[k]
     - 0
     - 25
     - 49
     - 71
     - 90
     - 106
     - 117
     - 125
     - 127

with ``C[16 - k] = -C[k]``, ``S[16 - k] = S[k]``, ``C[32 - k] = C[k]`` and
``S[32 - k] = -S[k]``.

Each word ``(i, q)`` is rotated by minus the phase and rounded to 13 bits:

.. code-block:: text

   xi = i*C[k] + q*S[k]          (20 bits)
   xq = q*C[k] - i*S[k]          (20 bits)
   ri = (xi + 64) >> 7           (13 bits)
   rq = (xq + 64) >> 7           (13 bits)

The four bit sums of a pass are

.. code-block:: text

   B[k] = sum of (ri, rq) over j = 10*k .. 10*k + 9     (17 bits each part)

Sign tree and magnitude
~~~~~~~~~~~~~~~~~~~~~~~

For each frequency ``h`` the tree forms the eight sign patterns ``p`` (0 to 7)
with the first bit's sign fixed:

.. code-block:: text

   X[p] = B[0] + sgn(p, 0)*B[1] + sgn(p, 1)*B[2] + sgn(p, 2)*B[3]   (19 bits)
   sgn(p, n) = -1 if bit n of p is 1, else +1

The magnitude is alpha-max-plus-beta-min with alpha 1 and beta 3/8:

.. code-block:: text

   a = |X[p].i|, b = |X[p].q|
   mag[p] = max(a, b) + (min(a, b) >> 2) + (min(a, b) >> 3)       (18 bits)

Each frequency is represented by its best pattern only, ``best(h) = max over p
of mag[p]``, and ``sign(h)`` is the lowest ``p`` that reaches it. The top two of
a bin rank the frequencies by ``best(h)``, never two patterns of one
frequency. The frequencies are taken in the order ``h = 0, 1, ..., 63``. A
candidate strictly larger than the first place takes it, and the old first
place moves to second. Otherwise a candidate strictly larger than the second
place takes that. On a tie the lower frequency therefore ranks first. Both places start at magnitude 0, frequency 0 and sign
0, so a bin whose magnitudes are all zero reports zeros. The noise-floor sum is
the sum of ``best(h)`` over all 64 frequencies, the peaks included (25 bits).

The tree takes two sign patterns a cycle. Every lane holds its four bit sums
in its result register from the end of a pass until it ends the next one, at
least 40 cycles later, so the tree reads lane ``l`` in the four cycles that
start ``4*l`` cycles after lane 0 presented its result. A pass of eight lanes
thus takes the tree 32 cycles, and one of six or seven lanes 24 or 28. The
tree skips a lane that did not end the pass (an idle lane of the last pass, or
a lane stopped by an abort). In its cycle ``k`` (0 to 3) for a lane, the tree
fixes the signs of ``B[2]`` and ``B[3]`` and forms the two patterns that differ
in the sign of ``B[1]``:

.. code-block:: text

   T      = B[0] + sgn(2k, 1)*B[2] + sgn(2k, 2)*B[3]
   X[2k]     = T + B[1]
   X[2k + 1] = T - B[1]

The patterns of a frequency therefore reach its running best in ascending
``p``, the lower of each pair first, and a pattern replaces the running best
only when its magnitude is strictly larger. That gives the lowest ``p`` on a
tie, across cycles as well as within one. An order that varied the sign of
``B[3]`` within a cycle (``p`` = 0 and 4, then 1 and 5) would break the rule:
with ``B[0] = (3, 3)``, ``B[1] = (3, -3)``, ``B[2] = (3, 3)`` and
``B[3] = (-3, 3)``, patterns 1 and 4 tie at the maximum, and ``sign(h)`` must
be 1.

The tree is a pipeline. The selected lane's bit sums are registered first,
then the three-term sum ``T`` with ``B[1]``, the two patterns, their absolute
values, their magnitudes, and the running best of the frequency, which enters
the top two and the noise floor after its fourth pair. With eight lanes the top
two of a bin are final 38 cycles after lane 0 of its last pass presented its
result, and never later than 40 cycles. Frequencies still enter the top two in
the order ``h = 0, 1, ..., 63``, because lanes are read in order within a pass
and passes in order within a bin.

A bin is finished when its lanes end its last pass, that is, in the cycle in
which the last active lane of that pass presents its result. The tree then
writes the bin's records A and B within 40 cycles. The next bin's first pass
ends 41 cycles after the last one, so records of successive bins never
overlap.

Results
-------

Result buffers
~~~~~~~~~~~~~~

The two result memories A and B (512 words of 64 bits) are used in ping-pong.
Each buffer is in one of four states: free, filling, ready or draining. A
search fills a free buffer, taking A if both are free. The output port drains
the oldest ready buffer. A ready buffer becomes draining in the next cycle
unless the other buffer is draining, so at most one buffer waits. A buffer
that is being drained is never written. When
no buffer is free at the start of a search, the search overwrites the buffer
that is waiting to be drained and sets ``result_overrun`` in its header.

Buffer layout
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 0
     - header
   * - ``1 + 2*b``
     - record A of bin ``b``
   * - ``2 + 2*b``
     - record B of bin ``b``

.. list-table:: Header
   :header-rows: 1

   * - bits
     - field
   * - [63:56]
     - ``8'hC5``, start of buffer
   * - [55:48]
     - ``bins``, number of bins whose records follow (0 to 192)
   * - [47:41]
     - ``W0``, window start
   * - [40]
     - ``incomplete``, the search was aborted by a strobe
   * - [39]
     - ``result_overrun``, the search overwrote a buffer waiting to be drained
   * - [38:32]
     - zero
   * - [31:0]
     - search number, counting searches started since reset from 0

.. list-table:: Record A
   :header-rows: 1

   * - bits
     - field
   * - [63:56]
     - bin ``b``
   * - [55:50]
     - frequency of the first place
   * - [49:47]
     - sign pattern of the first place
   * - [46:41]
     - frequency of the second place
   * - [40:38]
     - sign pattern of the second place
   * - [37:32]
     - zero
   * - [31:0]
     - noise-floor sum, zero-extended

.. list-table:: Record B
   :header-rows: 1

   * - bits
     - field
   * - [63:32]
     - magnitude of the first place, zero-extended
   * - [31:0]
     - magnitude of the second place, zero-extended

Abort and overrun
~~~~~~~~~~~~~~~~~

A strobe that arrives while a search is running aborts it. The lanes stop at
once and the input never stalls. The tree completes the pass that it holds,
taking only the lanes that ended it, so the records of every finished bin are
written, and a bin whose last pass the lanes did not end gets no record. The
header is written after the last record, with ``incomplete`` set and ``bins``
equal to the number of finished bins. The buffer then becomes ready, the
search-overrun counter advances, and the commit starts. The commit uses
neither the lanes nor the tree.

A search is running from its start until the lanes end the last bin's last
pass. A strobe after that finds the search finished, even while the tree
writes the last records and the header, so it aborts nothing, sets no
``incomplete`` flag and does not advance the counter. Its commit runs while
the tree finishes, and the next search's first lane result comes at least 40
cycles after that search starts, so the two never meet.

Timed in core cycles from the cycle in which the last active lane of a bin's
last pass presents its result (offset 0) to the cycle in which the strobe
reaches the sequencer, a strobe at offset 0 or later keeps the bin, and a
strobe at offset -1 or earlier loses it. A lane result presented in the cycle
in which the strobe reaches the sequencer still counts, and one presented
later does not. For the last bin, offset 0 or later means that the search
has finished. Memory BIST entry and reset stop the
lanes and the tree at once and discard the buffer being filled.

Output port
~~~~~~~~~~~

The port sends each ready buffer as ``8*(1 + 2*bins)`` bytes: the header, then
records A and B of bin 0, bin 1 and so on, each 64-bit word most significant
byte first. ``out_last`` marks the last byte. A buffer becomes free when its
last byte has been transferred.

``out_irq`` is a ``link_clk`` register. Let ``buffer_end`` be the link edge
that takes a buffer's last byte (``out_valid``, ``out_ready`` and
``out_last`` high). Release 2.1 registers
``out_irq <= !buffer_end && (drain_ready || drain_active)``, so ``out_irq`` is
high while any buffer is ready or draining, except for exactly one link cycle
after each last byte, in which ``out_valid`` is low as well. Release 2.0
registered ``out_irq <= drain_ready || (drain_active && !buffer_end)``, which
stays high through the gap when the next buffer is ready before the last byte
of the current one is taken.

Memory BIST
-----------

The memory BIST runs March C- on the selected macros in parallel, through
their BIST ports, over addresses 0 to ``last`` (clipped to each macro's last
address):

.. code-block:: text

   up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

A 0 is a word of zeros and a 1 a word of ones. A macro fails when any read
differs from the expected word. The run is started and read through the TAP.
March C- takes ten core cycles a word, so a run takes 10 x (``last`` + 1)
cycles plus 19 cycles of entry and exit in release 2.0 and 20 in release 2.1
(21 when the last read fails), from the ``core_clk`` edge at which the
synchronized request rises to ``done``. Searches, drains and commits in
progress do not lengthen it. The bank clear after the run comes on top.

BIST takes the macros only through a handshake with the sequencer. On a
rising edge of the BIST request, as seen in ``core_clk``:

1. The sequencer aborts any search (no header is written and the buffer is
   discarded), stops link writes (beats are dropped and counted, but a partial
   sum cut by the entry is not), ends any
   drain and marks both result buffers free. The drain ends without
   ``out_last``, and ``out_valid`` falls at the next link edge whether or not
   the byte on the port was taken. ``out_irq`` falls with it.
2. ``A_MEN`` is held low on every macro for one idle cycle, then ``A_BIST_EN``
   rises on every macro, then one more idle cycle passes.
3. March C- runs.
4. One idle cycle, ``A_BIST_EN`` falls, one more idle cycle.
5. The sample banks are cleared and the link receiver waits for a strobe, as
   after reset.

``A_BIST_EN`` is driven from a ``core_clk`` register. A falling edge of the
request during a run cancels it at once through steps 4 and 5. ``out_valid``
stays low after BIST until a search completes.

BIST status
~~~~~~~~~~~

The TAP reads the request as seen by the core, ``busy``, ``done`` and the fail
flags through a two-stage synchronizer in the ``tck`` domain, one for each
bit. In release 2.1 the core drives them from registers of their own, which
change one at a time, at least one ``core_clk`` cycle apart, in this order:

- At a rising edge of the request, ``busy`` rises, then ``done`` clears, then
  the request bit rises.
- At the end of a run, ``done`` rises once the fail flags are copied, then
  ``busy`` falls.
- At a falling edge of the request, the request bit falls before ``busy``.

The copy of the fail flags changes only while ``done`` is 0 and has no reset,
so a capture that sees ``done`` as ``rst_n`` clears it reads the flags of
that run. The TAP reads every bit from the synchronizer's last stage, so a
capture always shows a state that the core held. Release 2.0 changes
``busy`` and ``done`` on one edge and takes ``done`` through one more ``tck``
register, which loads the fail flags.

Status and counters
-------------------

.. list-table::
   :header-rows: 1

   * - counter
     - advances on
   * - ``link_drops``
     - a beat dropped while not accepting, an unframed beat with no sum in
       progress, a partial sum cut by a framed beat or a strobe, a sum beyond
       the bin count
   * - ``search_overruns``
     - a search aborted by a strobe
   * - ``result_overruns``
     - a search that overwrote a buffer waiting to be drained

Each counter is 8 bits, saturates at 255 and is cleared only by ``rst_n``.

Test modes
----------

Every functional flip-flop outside the TAP is on one of four scan chains
(``scan_in[3:0]`` to ``scan_out[3:0]``), inserted by the flow. With
``scan_mode`` high the ring domain is clocked from ``clk`` through the ring
clock mux, the reset synchronizers are bypassed so that ``rst_n`` acts
directly, and with ``scan_en`` high every clock gate is open through its test
enable. The TAP registers are left out of the chains because they control test
access. The chip has no boundary-scan register, so SAMPLE/PRELOAD and EXTEST
are not provided and board interconnect test is not supported.

.. list-table:: Sign-off modes
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - all at their functional periods
   * - ``shift``
     - 1
     - 1
     - every clock at 40 ns (25 MHz), ``link_clk`` not created
   * - ``mbist``
     - 0
     - 0
     - functional periods, BIST ports of the macros active

Verification model
------------------

The Python reference model in ``model/`` is bit-exact to this document for the
sample buffer contents, the commit, the lane arithmetic, the sign tree and the
result buffer contents, for 6, 7 and 8 lanes. It does not model cycle timing,
apart from the rule of the section *Abort and overrun* on a strobe near the end
of a bin, which it gives as the header, records and search-overrun count that
follow from a strobe at an offset from a bin's last lane result. Whether a
search completes or is aborted depends on strobe spacing, so the testbench
compares complete buffers word for word and the finished bins of an
incomplete buffer against the model's records for those bins.

Floorplan
---------

The chip is implemented flat as one level, ``gci_chip``. The core is square
and sized so that standard cells and macros fill 54% of it. The eight sample
banks (416.64 x 336.46 um) stand in two rows of four along the north and
south core edges, flush with the edge, the north row in R0 and the south row
mirrored (MX), so that every pin edge faces the middle band. The two result
memories (784.48 x 191.34 um) stand at the east end of the middle band, A
mirrored and B in R0, with the sign tree and output port between them near
the east pads. The lanes fill the middle band between the two strips of bank
read registers, so the crossbar runs from the strips into the lanes on
Metal2 to Metal4 and never crosses a macro.

.. list-table:: Cells of each unit, synthesized alone (``make unit-cells``)
   :header-rows: 1

   * - unit
     - planned cells
     - synthesized cells
   * - ``gci_link_rx``
     - 500
     - 215
   * - ``gci_sample_buffer``
     - 1,500
     - 2,605
   * - ``gci_sequencer``
     - 1,500
     - 1,034
   * - ``gci_xbar``
     - 1,200
     - 1,736
   * - ``gci_lane``, eight copies
     - 8 x 2,700 = 21,600
     - 8 x 2,678 = 21,424
   * - ``gci_sign_tree``
     - 3,500
     - 3,253
   * - ``gci_result_buffer``
     - 400
     - 1,001
   * - ``gci_out_port``
     - 400
     - 180
   * - ``gci_cfg_ring``
     - 600
     - 346
   * - ``gci_tap`` and ``gci_mbist``
     - 2,000
     - 891
   * - glue in ``gci_core``
     -
     - 1,165
   * - total
     - 33,200
     - 33,850

The planned size of about 33,000 placed cells was an estimate made before the
RTL. Eight lanes are needed for the throughput of 330 cycles a bin, and six or
seven break it, so the lane count cannot bring the size down. The sign tree
formed all eight sign patterns of a frequency in one cycle until release 1.1,
and synthesized to 8,847 cells; it now takes two patterns a cycle and comes
to 3,253.

The placed count breaks down by cause with ``make cell-breakdown``. Release
1.1 (run 025, reading run 024's databases) placed 51,561 cells, and the first
clean build of release 2.0 (run 028) 45,431. Release 2.0 itself, built by run
036, places 45,411:

.. list-table:: Placed cells by cause
   :header-rows: 1

   * - group
     - release 1.1
     - run 028
     - release 2.0 (run 036)
   * - synthesis logic and flip-flops
     - 38,165
     - 32,269
     - 32,269
   * - repair buffers for fanout, slew and capacitance
     - 5,301
     - 4,877
     - 4,875
   * - clock tree, clock gates included
     - 2,508
     - 2,434
     - 2,431
   * - reset tree
     - 1,171
     - 1,171
     - 1,171
   * - hold buffers
     - 1,967
     - 1,805
     - 1,818
   * - setup buffers
     - 13
     - 12
     - 12
   * - tie cells
     - 881
     - 862
     - 862
   * - antenna diodes (1,052 of them beside macro and pad inputs)
     - 1,580
     - 1,817
     - 1,789
   * - spare cells
     - 180
     - 180
     - 180
   * - scan lockup latches and their tie cells
     - 4
     - 4
     - 4

Of release 1.1's repair buffers, 3,025 are fanout buffers of the placement
stage, since the cells' Liberty allows a fanout of 8 (2,854 in run 028). On
release 1.1's final parasitics 725 of the hold buffers and 345 of the diodes
were found needless, on run 028's 624 of the hold buffers, and on release
2.0's (run 036) 619 of the 1,818 hold buffers and delay cells. Each antenna
round gives every gate of a net near its limit a diode, so run 028 has more
diodes than release 1.1. The ceiling of 66,000 cells in the limits holds.

.. list-table:: Main sizes (release 2.0 synthesis, run 027)
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - standard-cell area
     - synthesized netlist
     - 0.624 mm2
   * - macro area
     - 8 x 416.64 x 336.46 + 2 x 784.48 x 191.34 um2
     - 1.422 mm2
   * - core side
     - square root of (cells + macros) / 0.54, on the row grid
     - 1946.7 um
   * - die side
     - core + 2 x (40 um ring margin + 180 um I/O row + 140 um bond pad and
       seal ring)
     - 2667 um
   * - bank row width
     - 4 x 416.64 um + 3 gaps of at least 60 um
     - 1846.6 um of 1946.7 um
   * - middle band height
     - core side - 2 x 336.46 um
     - 1273.8 um

Signal routing uses Metal2 to Metal5; Metal1 carries only the cells' pin
access and rails. A signal run on Metal1 would join the Metal2 wires at its
ends below Metal3, so that a diode which the router joins to the net on Metal3
or above would not guard a gate on them. Macros block Metal1 to Metal4, so only
Metal5 passes over them. The power grid uses Metal1 rails, Metal5 straps
across every macro to reach its Metal4 supply pins, TopMetal1 and TopMetal2
straps, and a core ring on the two top metals fed from the six VDD and six VSS
pads. The ring is two 10 um wide rings 5 um apart, so that the kit's
recommended TopMetal2 rule TM2.bR (5.0 um beside a line wider than 5.0 um over
a parallel run of more than 50 um) holds along each core side. Release 2.0.1
has them so; the GDS of releases 2.0 and 2.1 have them 2.0 um apart, which
breaks that rule (the README's open items). Metal5 runs parallel to the
Metal1 rails on this kit, so Metal5 straps over the standard cells could not
reach the rails. The rails are fed from
TopMetal1 by via stacks instead, and Metal5 straps are kept to the macros.

The static drop budget is 2% per rail at 1.25 times the power of a full
search, so the sign-off limit at the workload's power is 1.6%. The clock
enters at the southwest corner and runs on a buffered trunk to a root at the
centre of the lane row, with the macro clock pins hung on the register tree.
The 36 spare-cell groups lie on a 6 x 6 grid so that no instance is farther
than 250 um from one. Each group contains an ``sg13g2_nand2_2``, an
``sg13g2_nor2_2``, an ``sg13g2_inv_4``, an ``sg13g2_mux2_2`` and a scan
flip-flop ``sg13g2_sdfrbp_1``, with their inputs on a tie-low and a tie-high
cell of the group.

Release 2.1
-----------

Release 2.1 is laid out anew from release 2.0's RTL with four changes of
function. The floorplan, pads, clocks, modes, limits and flow scripts are
release 2.0's, so both releases have the same pinout and pad order, and the
spare-cell groups are placed in the same way. The floorplan sizes the die
from the synthesized cell area, so release 2.1's die is 2,671 um square
against release 2.0's 2,667 um. After the closing repair, release 2.1 adds
one stage, the last timing mend (``make mend``). On the closing repair's
extraction it buffers a flip-flop clock pin with a slow routed edge, moves the
register clock pins that arrive more than 0.55 ns ahead of the latest sink
behind a clock buffer, upsizes cells on paths under 0.1 ns of setup slack and
puts a delay cell at each endpoint under the hold margin. The final stage
fills any row gap that the mend's diodes leave. Release 2.1's TAP clocks 27
registers on the falling ``tck`` edge, through one inverter, and the tree
stage builds a tree under that inverter, as it does wherever an inverted TAP
clock has more than eight loads. Release 2.0's inverter clocks two registers
and gets none.

.. list-table::
   :header-rows: 1

   * - function
     - release 2.0
     - release 2.1
   * - ``out_irq`` (see *Output port* under *Results*)
     - high through the gap between two ready buffers
     - low for one link cycle after each last byte
   * - IDCODE version field
     - 1
     - 2
   * - BIST status (see *Memory BIST*)
     - ``done`` one ``tck`` register behind ``busy``
     - bits changed one at a time and read from one synchronizer stage
   * - TAP updates in Update-IR, Update-DR and Test-Logic-Reset (see
       *GNSS coherent integrator interface*, section *TAP*)
     - on the rising ``tck`` edge in the state, which leaves Update-IR and
       Update-DR
     - on the falling ``tck`` edge in the state

Release 2.0's RTL, testbench and scripts are left as they are, so ``make``
still rebuilds release 2.0's database. The changes are kept as patches
(``eco/gci_rtl.patch`` and ``eco/gci_tb.patch``), and the build applies them
to a copy.

.. list-table::
   :header-rows: 1

   * - target
     - step
   * - ``make eco-src``
     - copies the RTL and testbench to ``build/eco_src`` and applies the
       patches
   * - ``make eco-gds``
     - runs the flow on the patched RTL into ``build/gci_chip_eco``, from
       synthesis to the GDS and the timing report
   * - ``make eco-status-proof``
     - proves the order of the BIST status bits on the patched RTL
   * - ``make eco-checks``
     - the own checks on release 2.1's database
   * - ``make eco-signoff``
     - the sign-off command on ``signoff/gci_chip_eco.toml``
   * - ``make signoff-eco``
     - all of the above in one run, as ``make signoff`` does after release
       2.0

The sign-off configuration of release 2.1 has the same limits as release
2.0's and the same crossing entries, except that the BIST status entry gives
the new structure.
