Kanyakumari interface
=====================

This document gives what is seen at the ports and registers of
``kanyakumari``, fully enough to verify the block from.
The arithmetic, the framing rules and the schedule are in the Kanyakumari
specification.
This document describes release 2.0, which behaves as release 1.1 at every
port and register.
Release 1.1 differs from release 1.0 only by the ``DETECTED`` bit of
``STATUS``, and every entry that concerns it is marked with its release.

Ports
-----

.. list-table::
   :header-rows: 1

   * - side
     - port
     - dir
     - width
     - clock
     - description
   * - west
     - ``fft_valid``
     - in
     - 1
     - clk
     - one beat of four bins
   * - west
     - ``fft_sos``
     - in
     - 1
     - clk
     - start of symbol, with the first beat, ignored in a cycle without
       ``fft_valid``
   * - west
     - ``fft_data``
     - in
     - 128
     - clk
     - bin 4t+k of beat t in bits [32k+31:32k], I in the upper half
   * - west
     - ``pass_in``
     - in
     - 130
     - clk
     - sample bus from the front end
   * - east
     - ``pass_out``
     - out
     - 130
     - clk
     - ``pass_in`` two cycles later
   * - east
     - ``det_valid``
     - out
     - 1
     - clk
     - a result is presented
   * - east
     - ``det_ready``
     - in
     - 1
     - clk
     - the result is taken in a cycle with both high
   * - east
     - ``det_lag``
     - out
     - 9
     - clk
     - peak lag
   * - east
     - ``det_metric``
     - out
     - 16
     - clk
     - peak over mean, unsigned 8.8
   * - east
     - ``det_flag``
     - out
     - 1
     - clk
     - detection
   * - north
     - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - 
     - hclk
     - AHB-Lite slave, 4 KiB window
   * - north
     - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - 
     - hclk
     - 
   * - south
     - ``clk``, ``rst_n``
     - in
     - 1, 1
     - 
     - core clock and reset, active low
   * - south
     - ``hclk``, ``hresetn``
     - in
     - 1, 1
     - 
     - fabric clock and reset, active low
   * - south
     - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - 
     - 0 in the functional mode
   * - south
     - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - 
     - scan chains, ``scan_out`` low in the RTL
   * - south
     - ``mbist_start``
     - in
     - 1
     - clk
     - a rising edge starts MBIST
   * - south
     - ``mbist_done``, ``mbist_fail``
     - out
     - 1, 1
     - clk
     - MBIST finished, any macro failed

``pass_out`` in cycle c equals ``pass_in`` in cycle c - 2, and both stages
are cleared by a core reset.
All outputs are driven from registers, except ``scan_out`` after stitching.

Results
-------

One result is produced for every complete block.
``det_valid`` rises with ``det_lag``, ``det_metric`` and ``det_flag`` and they
hold until the cycle in which ``det_ready`` is high, after which ``det_valid``
falls unless a new result is loaded in the same cycle.
A result that is ready while the output register still holds an untaken result
is dropped and counted in ``DROPPED_RESULTS``, and the held result is kept.
``det_valid`` rises exactly 290 cycles after the last write of the fifth
transform pass when the output register is empty.
Clearing ``ENABLE`` does not withdraw a result already on ``det_valid``.
A core reset clears ``det_valid``.

AHB-Lite slave
--------------

The slave has no HBURST, HPROT or HMASTLOCK input.
It accepts single word transfers (``hsize`` = 2) with ``haddr[1:0]`` ignored,
and samples an address phase when ``hsel``, ``htrans[1]`` and ``hready`` are
high.
IDLE and BUSY transfers get a zero-wait OKAY.
Every accepted transfer has a data phase with ``hreadyout`` low while the
request crosses to the core domain and back.
A transfer refused for its ``hsize`` or an unmapped address gets the two-cycle
ERROR response at once, without crossing.
ERROR is the usual two-cycle response: ``hresp`` high with ``hreadyout`` low,
then ``hresp`` and ``hreadyout`` high.
``hrdata`` is 0 for writes and errors.

A transfer is answered with ERROR, and has no effect, when:

* ``hsize`` is not 2,
* the address is unmapped,
* the core domain is in reset, as seen by the slave,
* it reaches a memory window while ``ENABLE`` is set, ``STATUS.IDLE`` is clear
  or MBIST runs,
* it writes ``MBIST_CTRL.START`` as 1 while ``ENABLE`` is set, ``STATUS.IDLE``
  is clear or MBIST runs,
* it writes ``CTRL.ENABLE`` as 1 while ``ENABLE`` is clear and either
  ``STATUS.IDLE`` is clear or MBIST runs.

Writes to read-only registers and fields are answered with OKAY and ignored.

Registers
---------

Offsets are in bytes.
Reset values apply at a core reset.
Bits outside the listed fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - rw
     - 0x0000_0000
     - [0] ``ENABLE``
   * - 0x004
     - ``STATUS``
     - ro
     - 0x0000_0002
     - [0] ``ENABLED``, [1] ``IDLE``, [2] ``MBIST_BUSY``, [3] ``MBIST_DONE``, [4] ``MBIST_FAIL``, [5] ``RESULT_PENDING`` (``det_valid``), [6] ``DETECTED`` (release 1.1, reads 0 in release 1.0)
   * - 0x008
     - ``ENERGY_LIMIT``
     - rw
     - 0xFFFF_FFFF
     - [31:0] noise update when the symbol energy is at most this value
   * - 0x00C
     - ``LANE_CONFIG``
     - rw
     - 0x0000_1004
     - [2:0] ``NOISE_SHIFT``, [12:8] ``GAIN_SHIFT``
   * - 0x010
     - ``THRESHOLD``
     - rw
     - 0x0000_0800
     - [15:0] unsigned 8.8
   * - 0x014
     - ``MEAN_FLOOR``
     - rw
     - 0x0000_0001
     - [31:0]
   * - 0x018
     - ``FRAMING_ERRORS``
     - ro
     - 0
     - [15:0], saturating, cleared when ``ENABLE`` rises
   * - 0x01C
     - ``DROPPED_RESULTS``
     - ro
     - 0
     - [15:0], saturating, cleared when ``ENABLE`` rises
   * - 0x020
     - ``MBIST_CTRL``
     - rw
     - 0
     - [0] ``START`` (write 1 to start, reads ``MBIST_BUSY``)
   * - 0x024
     - ``MBIST_RESULT``
     - ro
     - 0
     - [15:0] fail mask, bit i for macro i in the order ``sb0``-``sb3``, ``nt0``-``nt3``, ``acc0``-``acc3``, ``fb0``-``fb3``
   * - 0x028
     - ``TRANSFORM_CYCLES``
     - ro
     - 0
     - [10:0] cycles from the first pass read to the last pass write, both included, of the last transform that completed since the core reset (a cancelled transform and a rise of ``ENABLE`` leave it unchanged)
   * - 0x800 to 0xFFC
     - ``TEMPLATE[b]``
     - rw, window
     - undefined
     - bin b = (offset - 0x800) / 4; write sets [31:24] ``TI`` and [23:16] ``TQ``; read returns {``TI``, ``TQ``, noise estimate [15:0]}

Other offsets are unmapped.
``STATUS.IDLE`` is set while ``ENABLE`` is clear and the lanes, the load, the
transform and the detector have no access in progress or pending.

``LANE_CONFIG``, ``ENERGY_LIMIT``, ``THRESHOLD`` and ``MEAN_FLOOR`` can be
written while ``ENABLE`` is set, and the bin, symbol or result from which a
new value applies is not specified.
A framing error is counted at the third clk edge after the edge that samples
the beat that causes it, and a dropped result at the second clk edge after the
edge at which ``det_valid`` would have risen.

``STATUS.DETECTED`` (release 1.1) is set at every clk edge at which a result
with ``det_flag`` high is taken, that is with ``det_valid`` and ``det_ready``
both high.
It stays set until ``ENABLE`` rises or a core reset clears it.
A result that is dropped, presented and not taken, or taken with ``det_flag``
low does not set it, and a read of ``STATUS`` leaves it unchanged.
A result that is still presented when ``ENABLE`` is cleared and is taken after
``ENABLE`` rises again sets the bit in the new run, because the take follows
the rise, although the result belongs to the previous run.
Firmware that must not see such a result should have the east port take it, or
wait until ``RESULT_PENDING`` is clear, before it sets ``ENABLE``.

In simulation without metastability, the cycle of the ``ENABLE`` rise can be
placed from the ports.
The slave raises its bridge request one hclk period after the hclk edge that
samples the address phase when the last transfer that crossed to the core
completed two or more hclk edges before that edge, one or two periods after it
when that transfer completed one edge before, and two or three periods after
it when the address phase is sampled at the edge that completes that transfer.
The longer delays come from the four-phase handshake, because the slave
raises a request only after it has seen the core's acknowledge of the previous
transfer low.
These delays hold when that transfer was answered OKAY.
A crossing transfer that the core answers with ERROR completes one hclk edge
later than one answered OKAY, so the request rises one or two periods after
the sampling edge when the address phase is sampled at the edge that completes
that transfer, and one period after it when the address phase is sampled at
any later edge.
The core decodes the request in the clk cycle that begins at the third rising
clk edge after the hclk edge that raised it, an edge at the same time not
counted.
A write that sets ``ENABLE`` is decoded in that cycle, and ``ENABLE`` reads 1
from the next.
A take at the clk edge that ends the decode cycle leaves ``DETECTED`` at 0, and
a take at the next edge sets it (release 1.1), which is the boundary of the
counters as well.
A read of ``STATUS`` or of a counter returns the value held in its decode
cycle, which includes the takes and counts up to the edge that begins that
cycle.

Order of concurrent requests
----------------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - template write and lane access to the same ``nt`` macro
     - cannot meet: the window answers ERROR unless the lanes are idle
   * - load read and lane read of accumulator port A
     - the lane reads, and the load waits for the next free cycle
   * - new result and an untaken result
     - the new result is dropped and counted, the held one is kept
   * - ``CTRL.ENABLE`` cleared during a block
     - the block is cancelled, no result appears, a presented result stays
   * - ``mbist_start`` edge and ``MBIST_CTRL.START`` in the same cycle
     - one MBIST run
   * - MBIST start while enabled, not idle, or during a bridge request
     - a write of ``MBIST_CTRL.START`` is answered ERROR, and a rising edge of
       ``mbist_start`` is ignored.
       For the pin, a bridge request is in progress from the second clk edge
       after the hclk edge that raises the request to the second clk edge
       after the hclk edge at which the slave answers (``hreadyout`` or
       ``hresp`` rises), both included, and the pin edge is placed at the clk
       edge that samples ``mbist_start`` high.
   * - ``fft_valid`` during MBIST
     - ignored, no framing error counted
   * - AHB access to registers during MBIST
     - served, except the windows and ``MBIST_CTRL.START``, which answer ERROR
   * - counter read and increment in the same cycle
     - the read returns the old value, and the next read the new one
   * - ``ENABLE`` rising and a counter increment in the same cycle
     - the counter is 0 afterwards
   * - ``ENABLE`` rising and a take of a result with ``det_flag`` high in the
       same cycle
     - ``DETECTED`` is 0 afterwards (release 1.1)
   * - ``STATUS`` read and a take that sets ``DETECTED`` in the same cycle
     - the read returns the old value of ``DETECTED``, and the next read the
       new one (release 1.1)
   * - core reset and a take of a result with ``det_flag`` high
     - ``DETECTED`` is 0 after the reset (release 1.1)

Resets
------

``rst_n`` resets the core domain: the registers, counters, ``DETECTED`` bit
(release 1.1), lanes, inverse FFT, detector, MBIST controller, pass-through and
the core half of the bridge.
``hresetn`` resets the AHB slave and the AHB half of the bridge.
Neither affects the other domain, except through the bridge as given below.
The macros keep no defined contents over a core reset.

.. list-table:: Minimum lengths
   :header-rows: 1

   * - reset
     - minimum low time
     - reason
   * - ``rst_n``
     - 64.1 ns (4 hclk periods), with ``hclk`` running
     - a request that the slave raised on its two-flop view of the core, still
       showing the core as running, must reach the core before the core leaves
       reset, which needs 3 hclk periods less 2 clk periods (34.0 ns)
   * - ``hresetn``
     - 80.1 ns (5 hclk periods), with ``clk`` running
     - the core drops a request that is withdrawn before it acknowledges it
       within about 22 ns, and the slave ignores its synchronizers for two
       cycles after reset, so one hclk period is enough; the figure keeps the
       margin of the fabric's reset sequencer

The core domain accepts a bridge request once its reset synchronizer has
released it and it has seen the slave's request low, which is at most four
cycles after the release.
An address phase sampled within 60.3 ns after ``rst_n`` rises (76.3 ns if a
synchronizer goes metastable) can be answered ERROR, and later ones are
served.
The figure is four clk periods for the reset synchronizer and the core's
running flag, and two hclk periods for the slave's view of that flag.
The slave samples a transfer in the first hclk cycle after ``hresetn`` rises.

Bridge transfer and resets
--------------------------

A transfer crosses the bridge with a four-phase handshake.
The slave holds the address, direction and write data in registers without
reset and raises its request.
The core samples the request through two flops, performs the access, holds the
read data and the error in registers without reset, and raises its
acknowledge.
The slave samples the acknowledge through two flops, completes the transfer,
and lowers the request, and the core then lowers the acknowledge.
A side that leaves reset raises its line again only after it sees the other
side's line low.

.. list-table:: Outcome of a reset in each phase of a transfer
   :header-rows: 1

   * - phase when the reset asserts
     - ``rst_n``
     - ``hresetn``
   * - address phase, or request raised but not yet seen by the core
     - ERROR from the third hclk edge after ``rst_n`` falls (the fourth if the
       slave's synchronizer goes metastable), no access is made
     - transfer abandoned, the access may or may not be made
   * - core performing the access
     - ERROR, the access may or may not have been made, core registers are reset anyway
     - the access is completed with the held address and data
   * - acknowledge raised, not yet seen by the slave
     - OKAY with the correct read data, or ERROR
     - transfer abandoned, no effect
   * - transfer completed, acknowledge still high
     - no effect on that transfer
     - no effect
   * - a later transfer while the core is in reset
     - ERROR
     - 

A read is never answered OKAY with data other than the addressed register's
value at the time of the access.
