GNSS coherent integrator integration notes
==========================================

These notes tell you what the board and the correlator must do for
``gci_chip`` to work. The function is described in *GNSS coherent integrator
specification* and the ports in *GNSS coherent integrator interface*.

Supplies and power-up
---------------------

The core runs from 1.2 V (1.08 V to 1.32 V) on the six VDD and six VSS pads.
The I/O ring runs from 3.3 V (3.0 V to 3.6 V) on the eight IOVDD and eight
IOVSS pads. Inputs are ``sg13g2_IOPadIn`` cells and outputs
``sg13g2_IOPadOut16mA`` cells, except ``tap_tdo`` (see *Test access port*).

Bring VDD up before IOVDD or together with it, and hold ``rst_n`` and
``tap_trst_n`` low until both supplies are in range and ``clk`` runs. While
VDD is off, the core side of every pad is undriven, so the outputs and the
enable of ``tap_tdo`` can take any level. The kit's I/O library gives no
sequencing rule of its own. Power down in the reverse order.

Board conditions
----------------

The chip's timing assumes the conditions below at its pads. A link edge is
one of the ``clk`` rising edges that the reset release selects, one in four
(see *Clock and reset release*).

.. list-table::
   :header-rows: 1

   * - ports
     - condition
   * - ``clk``
     - 102.3 MHz (9.775 ns), with the jitter given in *Clock and reset
       release*
   * - ``rst_n``
     - released 2.0 ns to 6.0 ns after a rising edge of ``clk``
   * - ``link_data[7:0]``, ``link_valid``, ``link_frame``, ``link_strobe``,
       ``out_ready``
     - change only 2 ns to 18 ns after a link edge
   * - ``out_data[7:0]``, ``out_valid``, ``out_last``, ``out_irq``
     - 10 pF load, changed by the chip 0 ns to 12 ns after a link edge
   * - ``ring_clk``
     - up to 10 MHz, running or stopped between frames
   * - ``ring_sdi``, ``ring_load``
     - change only 0 ns to 45 ns after a rising edge of ``ring_clk``
   * - ``ring_sdo``
     - 10 pF load, changed by the chip 0 ns to 55 ns after a rising edge of
       ``ring_clk``
   * - ``tap_tck``
     - up to 10 MHz
   * - ``tap_tms``, ``tap_tdi``
     - change only in the first 20% of the ``tap_tck`` period after a falling
       edge
   * - ``tap_tdo``
     - at most 8 pF load, changed by the chip on the falling edge of
       ``tap_tck`` and valid 20% of the period before the next rising edge
   * - ``tap_trst_n``
     - low at power-up, then high, or tied low if you do not use the TAP
   * - ``scan_mode``, ``scan_en``
     - tied low in operation
   * - ``scan_in[3:0]``
     - any level in operation
   * - ``scan_out[3:0]``
     - 10 pF load, no meaning in operation

Clock and reset release
-----------------------

Drive ``clk`` at ten times the 10.23 MHz reference. The chip's timing holds
back 0.3 ns of setup uncertainty on every clock and times the skew of its own
clock tree from the layout, so the 0.3 ns is the whole allowance for the
jitter of the clock you supply. No single ``clk`` period may be shorter than
9.475 ns, and no four consecutive periods together shorter than 38.8 ns,
because the link registers are timed over four periods with the same
allowance. ``ring_clk`` and ``tap_tck`` have the same 0.3 ns against their
100 ns periods.

The link has no clock pin, so the chip takes its link phase from the release
of ``rst_n``:

1. Hold ``rst_n`` low for at least four ``clk`` cycles.
2. Release it synchronously to ``clk``, inside the window given in *Board
   conditions*. Choose the edge so that the next rising edge (E0, the first
   that samples ``rst_n`` high) is a link edge of the correlator.
3. The chip's link edges are then E0 + 4m ``clk`` edges, for m = 1, 2 and so
   on. The correlator launches each beat from one of these edges and changes
   its outputs inside the link window given in *Board conditions*.
4. Wait 1,100 ``clk`` cycles for the sample banks to be cleared before the
   first ``link_strobe``. Strobes sampled before E0 + 1,024 are ignored and
   beats are dropped until the first strobe taken, so 1,100 cycles leave a
   margin.

Every reset gives the same phase, so a correlator that keeps its own link
phase across the chip's resets stays aligned. The phase is described in
*GNSS coherent integrator specification*, section *Clocks and the link phase*.

Configuring the chip
--------------------

After ``rst_n`` give ``ring_clk`` at least two edges before the first frame.
Shift the 96-bit frame in bit 0 first, then pulse ``ring_load`` for one
``ring_clk`` cycle. The configuration takes effect at the next
``link_strobe``, so load it at least 400 link cycles before the strobe at
which it is to apply. A load whose ``ring_clk`` edge comes up to 19 ns after
the link edge that samples a strobe applies at that strobe, one 20 ns or more
after it applies at the next, and one in between may apply at either. Reset
leaves no bins configured and searches off.

The same load captures the status counters into bits 64 to 95 of the ring.
Shift the next frame in, or shift 96 bits of any value if you only read, and
the status leaves on ``ring_sdo`` after the 64 configuration bits. The fields
are listed in *GNSS coherent integrator interface*, section *Configuration
ring*.

Reading results
---------------

``out_irq`` is high while a result buffer is ready or being sent, and what
it does after the last byte depends on the release (see *Telling the releases
apart*). Keep ``out_ready`` high whenever you can take a byte. A byte is taken at each link
edge where ``out_valid`` and ``out_ready`` are both high, and ``out_last``
marks the last byte of a buffer. A buffer is ``8*(1 + 2*bins)`` bytes, with
the layout given in *GNSS coherent integrator specification*, section
*Results*, and the handshake in *GNSS coherent integrator interface*, section
*Output port*.

When you hold ``out_ready`` low across more than one search, the chip
overwrites the buffer that is waiting and marks the next header with
``result_overrun``, and the status counter ``result_overruns`` advances.

Test access port
----------------

``tap_tdo`` is driven by the tri-state pad ``sg13g2_IOPadTriOut16mA``,
because IEEE 1149.1 requires TDO to be at high impedance outside the Shift-DR
and Shift-IR states. The kit characterises every tri-state pad only up to
10 pF of total load, and the pad's own pin adds about 0.25 pF, so the board
may put at most 8 pF on ``tap_tdo``. The constraints time ``tap_tdo`` with
an 8 pF load.

The chip has no boundary-scan register, so board interconnect test through
the TAP is not supported. The TAP gives access to the memory BIST, described
in *GNSS coherent integrator interface*, section *TAP*.

Telling the releases apart
--------------------------

Releases 2.0 and 2.1 have the same ports, pads and registers. Software tells
them apart by IDCODE, whose version field (bits 31:28) is 1 or 2:

.. list-table::
   :header-rows: 1

   * - release
     - IDCODE
     - ``out_irq`` when the next buffer is ready before the last byte is taken
     - BIST_STATUS
     - TAP update in Update-IR, Update-DR and Test-Logic-Reset
   * - 2.0
     - ``32'h16C1_B001``
     - stays high, with no rising edge for the second buffer
     - the first poll after a run's end or after ``rst_n`` can be stale
     - on the rising ``tap_tck`` edge in the state
   * - 2.1
     - ``32'h26C1_B001``
     - low for exactly one link cycle, then high again
     - every poll shows a state that the core held
     - on the falling ``tap_tck`` edge in the state

To read IDCODE, reset the TAP (``tap_trst_n`` low, or ``tap_tms`` high for
five ``tap_tck`` cycles) and clock 32 bits out in Shift-DR. The TAP's reset
synchronizer takes the first two ``tap_tck`` rising edges after
``tap_trst_n`` rises, so hold ``tap_tms`` high over them. IDCODE is selected
after Test-Logic-Reset, so no instruction needs to be loaded. Nothing else at
the ports or registers changes. A BIST driver written for release 2.1 that
polls BIST_STATUS once and acts on it needs, on release 2.0, a second poll
before it restarts a run that reads as cancelled or takes a ``done`` read
just after ``rst_n`` (see *GNSS coherent integrator interface*, section
*TAP*). A driver that stops ``tap_tck`` in Update-IR or Update-DR, or right
after five cycles with ``tap_tms`` high, works on release 2.1. On release 2.0
it must give one more ``tap_tck`` cycle before it stops the clock, because
the new instruction, the BIST request and the clearing of the request wait
for the next rising edge.

A driver that takes one buffer for each rising edge of ``out_irq`` works on
release 2.1. It must sample ``out_irq`` on ``link_clk``, or read it again one
link cycle after the byte with ``out_last``, because the low time at the pad
is only 27.1 ns (see *GNSS coherent integrator interface*, section *Output
port*). On release 2.0 the same driver misses buffers when you are slow to
drain, because a buffer that becomes ready before the last byte of the
previous one is taken gives no rising edge. On release 2.0, read ``out_irq``
one link cycle after each byte with ``out_last``, and if it is still high,
take the next buffer without waiting for a rising edge.

Pad map
-------

Pads are listed west to east on the north and south edges and south to north
on the east and west edges. The table gives release 2.0's bond-pad centres.
Release 2.1 has the same pads in the same order on a die 2,671 um square, and
its hand-off lists its own centres (``gci_chip.pads.csv``). ``clk`` is the southernmost pad of the west edge,
next to the southwest corner.

.. pad map begin

This table is generated from the final database
(``build/gci_chip/6_final.odb``) by ``scripts/gci_pad_map.py``, which also
checks it against the pad instances of the RTL top. Run ``make pad-map`` to
regenerate it. Bond-pad centres are in um from the southwest corner of the
2,667 um by 2,667 um die.

.. list-table::
   :header-rows: 1

   * - edge
     - order
     - pad instance
     - pad cell
     - signal
     - direction
     - bond-pad centre (um)
   * - north
     - 1
     - ``u_pad_iovdd_north_0``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - I/O supply
     - 385.0, 2562.0
   * - north
     - 2
     - ``u_pad_vdd_north_0``
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - core supply
     - 491.0, 2562.0
   * - north
     - 3
     - ``u_pad_link_data_0``
     - ``sg13g2_IOPadIn``
     - ``link_data[0]``
     - input
     - 596.0, 2562.0
   * - north
     - 4
     - ``u_pad_link_data_1``
     - ``sg13g2_IOPadIn``
     - ``link_data[1]``
     - input
     - 701.0, 2562.0
   * - north
     - 5
     - ``u_pad_link_data_2``
     - ``sg13g2_IOPadIn``
     - ``link_data[2]``
     - input
     - 807.0, 2562.0
   * - north
     - 6
     - ``u_pad_link_data_3``
     - ``sg13g2_IOPadIn``
     - ``link_data[3]``
     - input
     - 912.0, 2562.0
   * - north
     - 7
     - ``u_pad_vss_north_0``
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - core ground
     - 1017.0, 2562.0
   * - north
     - 8
     - ``u_pad_iovss_north_0``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - I/O ground
     - 1123.0, 2562.0
   * - north
     - 9
     - ``u_pad_link_data_4``
     - ``sg13g2_IOPadIn``
     - ``link_data[4]``
     - input
     - 1228.0, 2562.0
   * - north
     - 10
     - ``u_pad_link_data_5``
     - ``sg13g2_IOPadIn``
     - ``link_data[5]``
     - input
     - 1334.0, 2562.0
   * - north
     - 11
     - ``u_pad_link_data_6``
     - ``sg13g2_IOPadIn``
     - ``link_data[6]``
     - input
     - 1439.0, 2562.0
   * - north
     - 12
     - ``u_pad_link_data_7``
     - ``sg13g2_IOPadIn``
     - ``link_data[7]``
     - input
     - 1544.0, 2562.0
   * - north
     - 13
     - ``u_pad_iovdd_north_1``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - I/O supply
     - 1650.0, 2562.0
   * - north
     - 14
     - ``u_pad_vdd_north_1``
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - core supply
     - 1755.0, 2562.0
   * - north
     - 15
     - ``u_pad_link_valid``
     - ``sg13g2_IOPadIn``
     - ``link_valid``
     - input
     - 1860.0, 2562.0
   * - north
     - 16
     - ``u_pad_link_frame``
     - ``sg13g2_IOPadIn``
     - ``link_frame``
     - input
     - 1966.0, 2562.0
   * - north
     - 17
     - ``u_pad_link_strobe``
     - ``sg13g2_IOPadIn``
     - ``link_strobe``
     - input
     - 2071.0, 2562.0
   * - north
     - 18
     - ``u_pad_vss_north_1``
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - core ground
     - 2176.0, 2562.0
   * - north
     - 19
     - ``u_pad_iovss_north_1``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - I/O ground
     - 2282.0, 2562.0
   * - east
     - 1
     - ``u_pad_iovss_east_0``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - I/O ground
     - 2562.0, 380.0
   * - east
     - 2
     - ``u_pad_vss_east_0``
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - core ground
     - 2562.0, 481.0
   * - east
     - 3
     - ``u_pad_out_data_0``
     - ``sg13g2_IOPadOut16mA``
     - ``out_data[0]``
     - output
     - 2562.0, 581.0
   * - east
     - 4
     - ``u_pad_out_data_1``
     - ``sg13g2_IOPadOut16mA``
     - ``out_data[1]``
     - output
     - 2562.0, 681.0
   * - east
     - 5
     - ``u_pad_out_data_2``
     - ``sg13g2_IOPadOut16mA``
     - ``out_data[2]``
     - output
     - 2562.0, 782.0
   * - east
     - 6
     - ``u_pad_out_data_3``
     - ``sg13g2_IOPadOut16mA``
     - ``out_data[3]``
     - output
     - 2562.0, 882.0
   * - east
     - 7
     - ``u_pad_vdd_east_0``
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - core supply
     - 2562.0, 982.0
   * - east
     - 8
     - ``u_pad_iovdd_east_0``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - I/O supply
     - 2562.0, 1083.0
   * - east
     - 9
     - ``u_pad_out_data_4``
     - ``sg13g2_IOPadOut16mA``
     - ``out_data[4]``
     - output
     - 2562.0, 1183.0
   * - east
     - 10
     - ``u_pad_out_data_5``
     - ``sg13g2_IOPadOut16mA``
     - ``out_data[5]``
     - output
     - 2562.0, 1283.0
   * - east
     - 11
     - ``u_pad_out_data_6``
     - ``sg13g2_IOPadOut16mA``
     - ``out_data[6]``
     - output
     - 2562.0, 1384.0
   * - east
     - 12
     - ``u_pad_out_data_7``
     - ``sg13g2_IOPadOut16mA``
     - ``out_data[7]``
     - output
     - 2562.0, 1484.0
   * - east
     - 13
     - ``u_pad_iovss_east_1``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - I/O ground
     - 2562.0, 1584.0
   * - east
     - 14
     - ``u_pad_vss_east_1``
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - core ground
     - 2562.0, 1685.0
   * - east
     - 15
     - ``u_pad_out_valid``
     - ``sg13g2_IOPadOut16mA``
     - ``out_valid``
     - output
     - 2562.0, 1785.0
   * - east
     - 16
     - ``u_pad_out_last``
     - ``sg13g2_IOPadOut16mA``
     - ``out_last``
     - output
     - 2562.0, 1885.0
   * - east
     - 17
     - ``u_pad_out_ready``
     - ``sg13g2_IOPadIn``
     - ``out_ready``
     - input
     - 2562.0, 1986.0
   * - east
     - 18
     - ``u_pad_out_irq``
     - ``sg13g2_IOPadOut16mA``
     - ``out_irq``
     - output
     - 2562.0, 2086.0
   * - east
     - 19
     - ``u_pad_vdd_east_1``
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - core supply
     - 2562.0, 2186.0
   * - east
     - 20
     - ``u_pad_iovdd_east_1``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - I/O supply
     - 2562.0, 2287.0
   * - south
     - 1
     - ``u_pad_iovdd_south_0``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - I/O supply
     - 472.0, 105.0
   * - south
     - 2
     - ``u_pad_vdd_south_0``
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - core supply
     - 663.0, 105.0
   * - south
     - 3
     - ``u_pad_iovss_south_0``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - I/O ground
     - 855.0, 105.0
   * - south
     - 4
     - ``u_pad_vss_south_0``
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - core ground
     - 1046.0, 105.0
   * - south
     - 5
     - ``u_pad_iovdd_south_1``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - I/O supply
     - 1238.0, 105.0
   * - south
     - 6
     - ``u_pad_iovss_south_1``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - I/O ground
     - 1429.0, 105.0
   * - south
     - 7
     - ``u_pad_vdd_south_1``
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - core supply
     - 1621.0, 105.0
   * - south
     - 8
     - ``u_pad_iovdd_south_2``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - I/O supply
     - 1812.0, 105.0
   * - south
     - 9
     - ``u_pad_vss_south_1``
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - core ground
     - 2004.0, 105.0
   * - south
     - 10
     - ``u_pad_iovss_south_2``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - I/O ground
     - 2195.0, 105.0
   * - west
     - 1
     - ``u_pad_clk``
     - ``sg13g2_IOPadIn``
     - ``clk``
     - input
     - 105.0, 368.0
   * - west
     - 2
     - ``u_pad_rst_n``
     - ``sg13g2_IOPadIn``
     - ``rst_n``
     - input
     - 105.0, 456.0
   * - west
     - 3
     - ``u_pad_ring_clk``
     - ``sg13g2_IOPadIn``
     - ``ring_clk``
     - input
     - 105.0, 543.0
   * - west
     - 4
     - ``u_pad_ring_sdi``
     - ``sg13g2_IOPadIn``
     - ``ring_sdi``
     - input
     - 105.0, 631.0
   * - west
     - 5
     - ``u_pad_ring_load``
     - ``sg13g2_IOPadIn``
     - ``ring_load``
     - input
     - 105.0, 719.0
   * - west
     - 6
     - ``u_pad_ring_sdo``
     - ``sg13g2_IOPadOut16mA``
     - ``ring_sdo``
     - output
     - 105.0, 807.0
   * - west
     - 7
     - ``u_pad_iovdd_west_0``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - I/O supply
     - 105.0, 895.0
   * - west
     - 8
     - ``u_pad_tap_tck``
     - ``sg13g2_IOPadIn``
     - ``tap_tck``
     - input
     - 105.0, 982.0
   * - west
     - 9
     - ``u_pad_tap_tms``
     - ``sg13g2_IOPadIn``
     - ``tap_tms``
     - input
     - 105.0, 1070.0
   * - west
     - 10
     - ``u_pad_tap_tdi``
     - ``sg13g2_IOPadIn``
     - ``tap_tdi``
     - input
     - 105.0, 1158.0
   * - west
     - 11
     - ``u_pad_tap_trst_n``
     - ``sg13g2_IOPadIn``
     - ``tap_trst_n``
     - input
     - 105.0, 1246.0
   * - west
     - 12
     - ``u_pad_tap_tdo``
     - ``sg13g2_IOPadTriOut16mA``
     - ``tap_tdo``
     - tri-state output
     - 105.0, 1334.0
   * - west
     - 13
     - ``u_pad_iovss_west_0``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - I/O ground
     - 105.0, 1421.0
   * - west
     - 14
     - ``u_pad_scan_en``
     - ``sg13g2_IOPadIn``
     - ``scan_en``
     - input
     - 105.0, 1509.0
   * - west
     - 15
     - ``u_pad_scan_mode``
     - ``sg13g2_IOPadIn``
     - ``scan_mode``
     - input
     - 105.0, 1597.0
   * - west
     - 16
     - ``u_pad_scan_in_0``
     - ``sg13g2_IOPadIn``
     - ``scan_in[0]``
     - input
     - 105.0, 1685.0
   * - west
     - 17
     - ``u_pad_scan_in_1``
     - ``sg13g2_IOPadIn``
     - ``scan_in[1]``
     - input
     - 105.0, 1772.0
   * - west
     - 18
     - ``u_pad_scan_in_2``
     - ``sg13g2_IOPadIn``
     - ``scan_in[2]``
     - input
     - 105.0, 1860.0
   * - west
     - 19
     - ``u_pad_scan_in_3``
     - ``sg13g2_IOPadIn``
     - ``scan_in[3]``
     - input
     - 105.0, 1948.0
   * - west
     - 20
     - ``u_pad_scan_out_0``
     - ``sg13g2_IOPadOut16mA``
     - ``scan_out[0]``
     - output
     - 105.0, 2036.0
   * - west
     - 21
     - ``u_pad_scan_out_1``
     - ``sg13g2_IOPadOut16mA``
     - ``scan_out[1]``
     - output
     - 105.0, 2124.0
   * - west
     - 22
     - ``u_pad_scan_out_2``
     - ``sg13g2_IOPadOut16mA``
     - ``scan_out[2]``
     - output
     - 105.0, 2211.0
   * - west
     - 23
     - ``u_pad_scan_out_3``
     - ``sg13g2_IOPadOut16mA``
     - ``scan_out[3]``
     - output
     - 105.0, 2299.0

.. pad map end
