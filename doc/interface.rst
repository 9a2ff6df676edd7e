GNSS coherent integrator interface
==================================

This document gives what is seen at the ports and registers of ``gci_chip``,
fully enough to verify the chip from outside. The function behind it is in
*GNSS coherent integrator specification*. Releases 2.0 and 2.1 differ only
in ``out_irq`` after the last byte of a buffer (see *Output port*), in the
IDCODE, in the ``tap_tck`` edge on which the TAP updates its instruction and
BIST_CTRL, and in how BIST_STATUS reads around the end of a run and after
``rst_n`` (see *TAP*).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``clk``
     - in
     - clock
     - 102.3 MHz core clock
   * - ``rst_n``
     - in
     - ``core_clk``
     - chip reset, active low; released synchronously, see the integration notes
   * - ``link_data[7:0]``
     - in
     - ``link_clk``
     - link beat
   * - ``link_valid``
     - in
     - ``link_clk``
     - beat present
   * - ``link_frame``
     - in
     - ``link_clk``
     - first beat of a sum
   * - ``link_strobe``
     - in
     - ``link_clk``
     - sub-epoch boundary
   * - ``out_data[7:0]``
     - out
     - ``link_clk``
     - result byte
   * - ``out_valid``
     - out
     - ``link_clk``
     - byte present
   * - ``out_last``
     - out
     - ``link_clk``
     - last byte of a result buffer
   * - ``out_ready``
     - in
     - ``link_clk``
     - host takes the byte
   * - ``out_irq``
     - out
     - ``link_clk``
     - a result buffer is ready or draining, and in release 2.1 low for one
       link cycle after each last byte
   * - ``ring_clk``
     - in
     - clock
     - configuration ring clock, up to 10 MHz
   * - ``ring_sdi``
     - in
     - ``ring_clk``
     - ring serial input
   * - ``ring_load``
     - in
     - ``ring_clk``
     - ring update and capture
   * - ``ring_sdo``
     - out
     - ``ring_clk``
     - ring serial output
   * - ``tap_tck``
     - in
     - clock
     - TAP clock, up to 10 MHz
   * - ``tap_tms``
     - in
     - ``tck``
     - TAP mode select
   * - ``tap_tdi``
     - in
     - ``tck``
     - TAP data in
   * - ``tap_tdo``
     - out
     - ``tck``
     - TAP data out, launched on the falling edge, not driven outside Shift-DR and Shift-IR
   * - ``tap_trst_n``
     - in
     - async
     - TAP reset, active low
   * - ``scan_en``
     - in
     - test
     - scan shift enable, 0 in functional use
   * - ``scan_mode``
     - in
     - test
     - scan test mode, 0 in functional use
   * - ``scan_in[3:0]``
     - in
     - test
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - test
     - scan chain outputs

Input link
----------

The link has no clock pin. Its cycles are the ``link_clk`` edges, every fourth
``clk`` edge from the reset release (see *GNSS coherent integrator
specification*, section *Clocks and the link phase*). The inputs may change
only between 2 ns and 18 ns after a link edge at the pads, and each beat is
sampled at the next link edge.

.. code-block:: text

   link cycle   n     n+1   n+2   n+3   n+4   n+5
   strobe       1     0     0     0     0     0
   valid        1     1     1     0     1     1
   frame        1     0     0     0     1     0
   data         i0lo  mix0  q0hi  -     i1lo  mix1
                bin 0 of the new sub-epoch  bin 1 ...

``link_frame`` marks the first beat of a sum. Beat 0 carries ``i[7:0]``,
beat 1 ``{q[3:0], i[11:8]}`` and beat 2 ``q[11:4]``. Bins are numbered from 0
after each strobe. Sums at or beyond the configured bin count, beats outside
a sum and partial sums are dropped and counted in ``link_drops``.

Output port
-----------

A byte is transferred at a ``link_clk`` edge where ``out_valid`` is high and
``out_ready`` is high at the pad. The chip changes ``out_data``, ``out_valid``
and ``out_last`` only at link edges, from 0 ns to 12 ns after the edge at the
pads into 10 pF, and holds them while ``out_valid`` is high and ``out_ready``
is low. A new byte can follow at the very edge that took the previous one. The
only exception is memory BIST entry, when ``out_valid`` falls at the next link
edge whether or not the byte was taken.

A buffer is ``8*(1 + 2*bins)`` bytes: the header, then records A and B of each
bin, each 64-bit word most significant byte first. ``out_last`` is high with
the last byte. Formats are in the specification, section *Results*.
``out_data`` and ``out_last`` carry meaning only while ``out_valid`` is high.
At least one link cycle separates two buffers.

``out_irq`` is registered on ``link_clk`` and is high while a buffer is ready
or draining. The two releases differ only at the link edge that takes a
buffer's last byte (``out_valid``, ``out_ready`` and ``out_last`` high):

.. list-table:: ``out_irq`` after the edge that takes the last byte
   :header-rows: 1

   * - release
     - behaviour
   * - 2.0
     - Low if no other buffer is ready, otherwise high. When the next buffer
       is ready before you take the last byte of the current one, ``out_irq``
       stays high through the gap between them and the second buffer gives no
       rising edge.
   * - 2.1
     - Low for exactly one link cycle, then high again at the next edge if a
       buffer is ready or draining. Each buffer therefore gives a rising edge
       of its own.

In release 2.1 ``out_valid`` is also low in that cycle, because the same edge
clears it, so ``out_valid`` is never high while ``out_irq`` is low. Since the
outputs change up to 12 ns after the edge, the low time at the pad is at
least 27.1 ns (the 39.1 ns link period less 12 ns). You must sample
``out_irq`` on ``link_clk``, or read it again one link cycle after the byte
with ``out_last``. A host that samples on a slower clock can miss the low
pulse and with it the second buffer. At memory BIST entry and in reset
``out_irq`` behaves the same in both releases.

Configuration ring
------------------

The ring register is 96 bits, ``R[95:0]``. At each rising edge of ``ring_clk``
with ``ring_load`` low it shifts toward bit 0:
``R <= {ring_sdi, R[95:1]}``, and ``ring_sdo`` shows ``R[0]``. You send bit 0
first, and read the previous contents on ``ring_sdo`` bit 0 first. Other
devices may share the chain.

``ring_clk`` may run freely or stop between frames. After ``rst_n`` the ring
register is zero, and its reset synchronizer takes the first two ``ring_clk``
edges after the release, so give at least two edges before the first frame.

At a rising edge with ``ring_load`` high nothing shifts. ``R[63:0]`` is copied
to the pending configuration, ``R[63:0]`` keeps its value, and ``R[95:64]`` is
loaded with the status. The pending configuration becomes active at the next
accepted ``link_strobe``. The status shown at a load was sampled after the
sixth ``ring_clk`` rising edge before it, so while ``ring_clk`` runs at 10 MHz
it is at most 0.58 us old. Two loads must be at least two ``ring_clk`` cycles
apart.

.. list-table:: Configuration, ``R[63:0]``
   :header-rows: 1

   * - bits
     - field
     - reset
     - function
   * - [7:0]
     - ``bin_count``
     - 0
     - bins received and searched; values above 192 act as 192
   * - [31:8]
     - ``f_base``
     - 0
     - phase increment of hypothesis 0, in 2**-24 cycles per sub-epoch
   * - [55:32]
     - ``f_step``
     - 0
     - increment step between hypotheses
   * - [56]
     - ``search_enable``
     - 0
     - search after each commit
   * - [57]
     - ``phase_restrict``
     - 0
     - search only windows with ``W0 mod 10 == bit_phase``
   * - [61:58]
     - ``bit_phase``
     - 0
     - 0 to 9; values 10 to 15 never match
   * - [63:62]
     - reserved
     - 0
     - write 0

.. list-table:: Status, ``R[95:64]`` (read only)
   :header-rows: 1

   * - bits
     - field
   * - [71:64]
     - ``link_drops``
   * - [79:72]
     - ``search_overruns``
   * - [87:80]
     - ``result_overruns``
   * - [88]
     - ``receiving``, sums are being taken: from the first strobe after a
       clear until ``rst_n`` or BIST entry
   * - [89]
     - ``bist_active``
   * - [95:90]
     - zero

TAP
---

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register. Capture-IR loads ``4'b0001``. ``tap_tdo`` changes on the falling
edge of ``tap_tck``. Unused codes select BYPASS. The TAP's reset synchronizer
takes the first two ``tap_tck`` rising edges after ``tap_trst_n`` rises, and
the TAP ignores ``tap_tms`` at them, so hold ``tap_tms`` high over them.

.. list-table:: Instructions
   :header-rows: 1

   * - code
     - name
     - data register
   * - ``4'b0001``
     - IDCODE (after reset)
     - 32 bits, ``32'h16C1_B001`` in release 2.0 and ``32'h26C1_B001`` in
       release 2.1
   * - ``4'b1111``
     - BYPASS
     - 1 bit, captures 0
   * - ``4'b1000``
     - BIST_CTRL
     - 21 bits, captures its current value, written in Update-DR
   * - ``4'b1001``
     - BIST_STATUS
     - 16 bits, captures the status, read only

The version field of IDCODE (bits 31:28) is 1 in release 2.0 and 2 in release
2.1, so only bits 28 and 29 differ. Because IDCODE is selected in
Test-Logic-Reset, 32 ``tap_tck`` cycles in Shift-DR after a TAP reset read it
without an instruction being loaded.

The TAP captures and shifts on the rising edge of ``tap_tck`` and updates on
the edges below. ``tap_trst_n`` low selects IDCODE and clears BIST_CTRL at
once in both releases.

.. list-table:: TAP updates
   :header-rows: 1

   * - state
     - update
     - release 2.0
     - release 2.1
   * - Update-IR
     - the shifted instruction takes effect
     - rising edge in the state, which leaves it
     - falling edge in the state
   * - Update-DR
     - BIST_CTRL is written when it is the instruction
     - rising edge in the state, which leaves it
     - falling edge in the state
   * - Test-Logic-Reset
     - IDCODE is selected and BIST_CTRL is cleared
     - every rising edge in the state
     - every falling edge in the state

In release 2.1 you may stop ``tap_tck`` low in any of these states, and the
update has already been made. Five cycles with ``tap_tms`` high therefore
clear the BIST request from any state. In release 2.0 the update waits for
the next rising edge. On that release, give one more ``tap_tck`` cycle after
Update-IR or Update-DR before you stop the clock, and six cycles with
``tap_tms`` high for a TMS reset, because five reach Test-Logic-Reset only on
their last rising edge when they start in a Capture, Shift or Pause state.

.. list-table:: BIST_CTRL
   :header-rows: 1

   * - bits
     - field
     - reset
   * - [9:0]
     - macro select: bits 0 to 7 the sample banks, 8 and 9 the result memories A and B
     - 0
   * - [19:10]
     - ``last``, highest address tested
     - 0
   * - [20]
     - ``run``, the BIST request
     - 0

.. list-table:: BIST_STATUS
   :header-rows: 1

   * - bits
     - field
   * - [9:0]
     - fail flag of each macro of the last run
   * - [10]
     - ``done``, the last run finished, 0 after a cancelled run
   * - [11]
     - ``busy``, a run is in progress
   * - [12]
     - ``run`` as seen by the core
   * - [15:13]
     - zero

A run starts on a rising edge of ``run``. Keep select and ``last`` unchanged
while ``run`` is 1. ``done`` and the fail flags hold until the next run
starts or ``rst_n``. A run with ``run`` still 1 but neither ``busy`` nor
``done`` was cancelled, or its result cleared, by ``rst_n``. Clear ``run`` and
set it again.

In release 2.1 the core changes the status bits one at a time, at least one
core cycle apart, and the TAP reads all of them from the last stage of its
synchronizer, so every capture shows a true state. After a rising edge of
``run``, bit 12 reads 1 only once ``busy`` is 1 and the previous ``done`` is
cleared. At the end of a run ``done`` rises with the run's fail flags while
``busy`` is still 1, and ``busy`` falls a cycle later. Read a capture with
both ``busy`` and ``done`` set as busy. Capture-DR shows the status that the
first ``tap_tck`` edge of the poll sampled, so you may stop ``tap_tck``
between polls.

Release 2.0 takes ``done`` through one ``tap_tck`` register more than
``busy``. A capture at the end of a run can read ``run`` 1, ``busy`` 0 and
``done`` 0, and with ``tap_tck`` stopped between polls the first poll after
the end always reads it. The first poll after ``rst_n`` can still show the
previous ``done`` and fail flags. On release 2.0, poll again before you act on
either reading.

Where requests meet
-------------------

Times below are in core cycles from the link edge that samples a strobe.
``w`` is the number of link writes during the commit, ``l`` the last active
lane of the last pass (7 with eight lanes, 3 with six) and P the number of
passes a bin takes (8 with eight lanes, 11 with six).

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - staging write and commit on one bank
     - The link write goes first and the commit waits one cycle. They never
       touch the same row, because the commit reads the other staging row.
   * - search read and link write on one bank
     - The search read keeps its slot and the write takes the next free slot,
       at most one cycle later.
   * - strobe during a commit
     - The strobe is held and acted on when the commit finishes. A second
       strobe in that time is lost, and the minimum spacing of 128 link
       cycles prevents it.
   * - strobe during a search
     - The search is aborted, its buffer is marked incomplete and becomes
       ready, ``search_overruns`` advances, and the commit starts. The
       strobe keeps bin ``b`` when its link edge comes at least
       81 + ``l`` + (``b`` + 1)(40P + 1) + ``w`` cycles after the link edge
       of the strobe that started the commit, and loses it if the edge comes
       earlier. If that strobe itself aborted a search, add 11 cycles, and
       the link writes of those 11 cycles do not count in ``w``.
   * - beat in the same link cycle as a strobe
     - The beat belongs to the new sub-epoch.
   * - ring load during a search
     - The new configuration waits for the next strobe. The search finishes
       with the configuration it started with.
   * - two ring loads before a strobe
     - The later one becomes active.
   * - BIST start during a search
     - The search is aborted and discarded, the drain ends, both result
       buffers are freed, and the banks are cleared after the run.
   * - BIST start during reset
     - Ignored: the core acts only on a rising edge of ``run`` seen after
       reset.
   * - host back-pressure against the next search
     - A buffer being drained is never written. With the other buffer free
       the search uses it. Otherwise the search overwrites the buffer that is
       waiting and sets ``result_overrun`` in its header. A buffer whose last
       byte is taken at a link edge up to 78 + ``w`` cycles after the link
       edge of the strobe that started the commit is free for that search,
       and one taken later is not. If that strobe aborted a search, add 11
       cycles, as above.
   * - BIST request during a drain
     - A last byte due up to 88 ns (nine core cycles) after the falling
       ``tap_tck`` edge in Update-DR that sets ``run`` is taken, and one due
       more than 98 ns after it is cut. Between the two the order is free.
       In release 2.0 the same figures count from the rising edge that leaves
       Update-DR.
   * - two ready buffers
     - The older one is drained first.
