Kanyakumari specification
=========================

Kanyakumari is the whitened preamble detector of a UWB HRP anchor receiver.
It takes one 512-bin spectrum for every preamble symbol from the front-end FFT,
whitens each bin by a recursive noise estimate, correlates it with the
conjugate of a code template, and accumulates 16 symbols coherently.
A 512-point inverse FFT of each block gives the correlation against lag, and the
detector reports the peak lag, its metric and a detection flag.
A 130-bit sample bus from the front end to the impulse-response accumulator
crosses the block through two register stages.

The block is one flat level, ``kanyakumari``, in IHP SG13G2 at 142 MHz, with 16
two-port 256x32 SRAM macros and about 34,000 standard cells.
Ports, registers and the outcome of concurrent requests are specified in the
Kanyakumari interface document.
The units and their internal signals are described in the Kanyakumari
microarchitecture document.
The bit-accurate reference model (``tb/kk_model_pkg.sv``) implements the
arithmetic of this document and is the reference for every result.
Release 1.1 adds one status bit to release 1.0 and is built from release 1.0's
layout as a metal-only change.

Data flow
---------

The front-end FFT delivers a spectrum as 128 beats of four bins.
Bin 4t+k of a symbol arrives in beat t, bits [32k+31:32k] of ``fft_data``, as
{I[15:0], Q[15:0]} in two's complement.
Bin 4t+k belongs to lane k at address t.

The spectrum input registers the west inputs, checks the framing, writes every
bin into its lane's symbol buffer, and sums the symbol energy with its own four
squarers.
When a symbol is complete and its energy decision is known, the symbol is
handed to the four whitening lanes, which read it back one bin per lane and
cycle during the next 128 cycles, while the following symbol is written into
the other half of the symbol buffers.

Each lane computes the bin's power, updates the bin's noise estimate (gated by
the symbol's energy decision), takes the reciprocal of the estimate, multiplies
the bin by the conjugate template and by the reciprocal, and adds the result
into its coherent accumulator.
After the 16th symbol of a block has been accumulated, the load moves the block
from the four accumulator macros into one frame of the inverse-FFT banks.
The inverse FFT runs four radix-4 passes and one radix-2 pass, alternating
between the two frames of its banks, and the detector streams the result
frame, finds the peak and the mean, and presents one result on ``det_*``.

Schedule
--------

A symbol takes 144.5 cycles at 142 MHz (508 chips at 499.2 MHz), of which 128
carry beats.
A block of 16 symbols takes 2,312 cycles.

.. list-table:: Planned events, in cycles from the cycle in which the last beat of a block's last symbol is on ``fft_data``
   :header-rows: 1

   * - event
     - cycles
   * - energy decision ready, lanes start the symbol
     - 5
   * - last symbol accumulated
     - 147
   * - load finished
     - 283
   * - transform finished (1,325 cycles)
     - 1,608
   * - result valid
     - 1,898
   * - last beat of the next block
     - 2,312

The lanes start a symbol as soon as its energy decision is ready, and the load
starts as soon as the block's last accumulator write is done.
Neither waits for another input symbol, so a block that is followed by a pause
of the front end is still transformed and reported.

Arithmetic
----------

All values are two's complement unless called unsigned.
``>>>`` is an arithmetic shift right (floor), ``sat(v, m)`` limits v to the
range [-m, m].

Symbol energy
~~~~~~~~~~~~~

For every bin, P = I*I + Q*Q (unsigned, at most 2^31) and
P16 = min(P >> 15, 65535).
The symbol energy E is the sum of P16 over the 512 bins (25 bits, unsigned).
The noise update of a symbol is enabled when E <= ``ENERGY_LIMIT``.

Noise estimate
~~~~~~~~~~~~~~

Each bin has a 16-bit unsigned noise estimate N in bits [15:0] of its noise and
template word.
For each bin of a symbol the lane computes the new estimate Nn:

* In the first symbol processed after ``ENABLE`` rises or after a core reset,
  Nn = max(P16, 1), and the stored N is not read.
* Otherwise, when the symbol's noise update is enabled,
  Nn = N + ((P16 - N) >>> ``NOISE_SHIFT``), computed in 18 bits, which always
  lies in [0, 65535].
* Otherwise Nn = N.

Nn is written back in every symbol.

Reciprocal
~~~~~~~~~~

The reciprocal is taken of D = max(Nn, 1).
With e = floor(log2 D) (0 to 15) and the normalized nn = D << (15 - e)
(16 bits, bit 15 set):

* y0 = RTAB[nn[14:9]], with RTAB[i] = floor(2^30 / (32768 + 512 i + 256)),
  a table of 64 entries from 16,448 to 32,513.
* t = (nn * y0) >> 15, and u = 65536 - t (17 bits, always 32,516 to 33,023).
* r = (y0 * u) >> 15, always 16,384 to 32,766.

r * 2^-e approximates 2^15 / D with a relative error below 1e-4.

Whitening and correlation
~~~~~~~~~~~~~~~~~~~~~~~~~

The template of a bin is T = (TI, TQ), two signed bytes in bits [31:24] and
[23:16] of its noise and template word.
The bin X = (XI, XQ) is multiplied by the conjugate template:

* CI = XI*TI + XQ*TQ
* CQ = XQ*TI - XI*TQ

(25 bits each), and then by the reciprocal:

* YI = sat((CI * r) >>> (e + ``GAIN_SHIFT``), 2047)
* YQ = sat((CQ * r) >>> (e + ``GAIN_SHIFT``), 2047)

Every lane output fits 12 bits, so the sum of 16 symbols (at most 32,752) fits
the 16-bit accumulators without saturation.

Accumulation
~~~~~~~~~~~~

The accumulator word of a bin is {AI[15:0], AQ[15:0]}.
The first symbol of a block writes A = Y without reading the accumulator, and
the other symbols write A = A + Y.

Load and guard bit
~~~~~~~~~~~~~~~~~~

The load halves every accumulator component with rounding,
L = (A + 1) >>> 1, and writes L into the inverse-FFT banks.
This is the transform's guard bit: every component is then at most 16,376 and
every magnitude at most 23,160, and no later stage can grow a magnitude, so no
stored component overflows 16 bits even for full-scale inputs.

Inverse FFT
~~~~~~~~~~~

The transform computes x[n] = (1/512) sum over k of L[k] exp(+j 2 pi n k / 512)
as a decimation-in-frequency transform with four radix-4 passes and one radix-2
pass, each pass reading one frame of the banks and writing the other.
Position p of a frame holds one complex point.
Before the first pass, position p holds L[p].

A radix-4 pass with quarter Q (128, 32, 8 and 2 in passes 1 to 4) combines the
points a, b, c and d at positions g + j, g + j + Q, g + j + 2Q and g + j + 3Q,
where g is a multiple of 4Q and 0 <= j < Q.
It computes

* s0 = a + b + c + d
* s1 = a + jb - c - jd
* s2 = a - b + c - d
* s3 = a - jb - c + jd

scales each component by s' = (s + 2) >>> 2, multiplies s'q by the twiddle
W[(q * j * 128 / Q) mod 512], and writes the products to the same four
positions of the other frame.
The radix-2 pass combines a and b at positions 2i and 2i + 1 into
(a + b + 1) >>> 1 and (a - b + 1) >>> 1, with no twiddle.

The twiddle W[m] is (round(16384 cos(2 pi m / 512)), round(16384 sin(2 pi m / 512))).
A product (a_i + j a_q)(w_c + j w_s) is
((a_i w_c - a_q w_s + 8192) >>> 14, (a_i w_s + a_q w_c + 8192) >>> 14),
kept to 16 bits.
W[0] = (16384, 0) passes a point unchanged.

After the five passes, position p = 128 p0 + 32 p1 + 8 p2 + 2 p3 + p4
(p0 to p3 from 0 to 3, p4 from 0 to 1) holds lag n = p0 + 4 p1 + 16 p2 + 64 p3 + 256 p4.

Bank layout
~~~~~~~~~~~

Position p lies in bank (p[1:0] + p[3:2] + p[5:4] + p[7:6] + p[8]) mod 4, at
index p >> 2 of the frame.
The four points of every radix-4 butterfly, and the two of every radix-2
butterfly, lie in different banks, and the load writes one word into each bank
per cycle through a rotator, since bins 4t to 4t+3 lie at index t of banks
rotated by the digit sum of t.

Detector
~~~~~~~~

For every lag n, the power is PW = xi*xi + xq*xq (31 bits, unsigned).
The peak is the largest PW, and the peak lag is the smallest lag with that
power.
The mean is M = (sum of PW over the 512 lags) >> 9.
A block is above the floor when M >= ``MEAN_FLOOR`` and M is not zero.
Then

* the flag is set when PW_peak * 256 > ``THRESHOLD`` * M,
* the metric is min(floor(PW_peak * 256 / M), 65535),

and below the floor both the flag and the metric are 0.
The lag is reported in every case.

Symbol framing
--------------

A symbol is 128 beats, the first with ``fft_sos``.
It is complete at its 128th beat, and beats after that without a start are
stray.
Accepted starts must lie at least 144 cycles apart.
The spectrum input keeps the symbol count of the block being received (0 to
15) and the accumulator buffer that the block writes.

The framing errors are:

* a short symbol, when a start arrives before the open symbol's 128th beat,
* an early start, when a start arrives less than 144 cycles after the last
  accepted start,
* a stray beat, when ``fft_valid`` is high without ``fft_sos`` and no symbol is
  open.

Each error event counts once in ``FRAMING_ERRORS``, even when a start is both
early and cuts a symbol short.
While ``ENABLE`` is clear the spectrum input ignores its inputs and counts no
framing error.
An error discards the block being received: its symbol count returns to 0 and
the next accepted symbol starts a new block in the same accumulator buffer,
which its first symbol overwrites.
A block whose 16th symbol was complete has already been handed on and is never
discarded by a later error.
The start that reveals a short symbol, if it is not early, opens the first
symbol of the new block.
An early start is dropped with all of its beats, which end at its 128th beat or
at the next start, and the next start is measured against the last accepted
one.
A stray beat is dropped.
After ``ENABLE`` rises, beats before the first start are stray beats, and so
are the remaining beats of a symbol that was in progress when it rose.
Only complete symbols are handed to the lanes, each tagged with its buffer and
its place in the block, so the lanes never have to undo a symbol.

Each accumulator buffer has a complete flag.
It is cleared by a core reset, while ``ENABLE`` is clear, when a new block
starts writing the buffer, and when the buffer's load starts.
It is set when the block's 16th symbol has been accumulated, and only a
complete buffer is loaded and reported.

Enable, disable and idle
------------------------

Setting ``ENABLE`` clears the counters, makes the next processed symbol
initialize the noise estimates, and makes the spectrum input wait for a start,
which is never early.
Clearing ``ENABLE`` cancels the lanes, the load, the transform and the
detector: no new memory access is started, the pipelines discard what they
hold, the complete flags are cleared, and ``STATUS.IDLE`` rises within 32
cycles.
A result already on ``det_valid`` stays there until ``det_ready`` takes it.
The memory windows, MBIST and a new ``ENABLE`` are accepted only while
``STATUS.IDLE`` is set, which stays set while MBIST runs.

A core reset leaves the macros' contents undefined, because the reset may
assert inside a macro's setup and hold window.
Software must write the templates again after a core reset and after MBIST,
before it sets ``ENABLE``.
The noise estimates need no rewrite, since the first processed symbol
initializes them.

Detection status
----------------

Release 1.1 adds the sticky bit ``STATUS.DETECTED``, because software that
polls ``STATUS`` can miss a detection whose result the east port has already
taken.
The bit is a register in the core half of the bridge, beside the counters.
It is set by every take of a result with ``det_flag`` high (``det_valid``,
``det_ready`` and ``det_flag`` high at a clk edge), is cleared when ``ENABLE``
rises, and is reset by a core reset.
Release 1.0 has no such register and reads ``STATUS`` bit 6 as 0.

``ENABLE`` rises at the end of the cycle in which the core decodes the write
that sets it, called S here, and reads 1 from cycle S + 1.
The clear at the end of S wins over a take in S.
A take in S or an earlier cycle therefore leaves the bit 0, and a take in
S + 1 or later sets it.
This is the boundary of the counters, which lose an event in S and count one
in S + 1.
A ``STATUS`` read returns the bit as it stands in the read's decode cycle, and
a counter read returns the count in the same way.
The outcome of a read and a set in one cycle is given in the Kanyakumari
interface document, Order of concurrent requests.

MBIST
-----

The MBIST controller tests all 16 macros in parallel through their BIST ports.
It runs March C- on port A with port B idle, then March C- on port B with port
A idle, and then one element that writes each word on port A and reads it on
port B in the next cycle, with a pattern of alternating bits and its inverse.
Every read is compared at the macro's capture register.
A start is accepted from ``MBIST_CTRL.START`` or a rising edge of
``mbist_start`` only while ``ENABLE`` is clear, ``STATUS.IDLE`` is set, no
bridge request is in progress and MBIST is not running.
The span of a bridge request for the pin is given in the Kanyakumari interface
document, Order of concurrent requests.
The controller keeps both ports of every macro idle for one cycle before and
after ``BIST_EN`` changes, and the spectrum input ignores ``fft_valid`` while
it runs.
A core reset during a run stops both BIST ports at once and holds ``BIST_EN``
up to the next clk edge, so that ``BIST_EN`` falls only after both ports have
rested for an edge; the macros' contents are then undefined, as after every
core reset.
The mask collects failures during the run and is final when ``mbist_done``
rises.
``mbist_done`` is high from the 5,639th clk edge after the edge that samples
``mbist_start`` high, or after the edge that ends the decode cycle of the
write of ``MBIST_CTRL.START``.
``mbist_fail`` is the OR of the mask.
A start clears ``mbist_done`` and the mask, and an ``mbist_start`` held high
through a core reset is not a rising edge.
MBIST leaves 0xAAAA_AAAA in every even word and 0x5555_5555 in every odd word
of every macro.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
     - setup / hold uncertainty
   * - ``clk``
     - ``clk``
     - 7.042 ns (142 MHz)
     - 40 ns
     - 200 / 50 ps
   * - ``hclk``
     - ``hclk``
     - 16.025 ns (62.4 MHz)
     - 40 ns
     - 400 / 50 ps

The clocks are asynchronous.
Every crossing is a two-flop synchronizer or data held stable under a
synchronized handshake, and its path is bounded by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.
The two modes are ``func`` (``scan_en`` and ``test_mode`` at 0, MBIST included)
and ``shift`` (both at 1, both clocks at 25 MHz).
The flow's own constraints leave ``scan_en`` free, so that shift paths are
repaired too, and do not time ``test_mode``, which is static in both modes.
Scan chains never mix clock domains.

``rst_n`` asserts asynchronously and deasserts through a two-flop synchronizer
on ``clk``, which ``test_mode`` bypasses.
``hresetn`` is deasserted synchronously to ``hclk`` by the fabric and is used
directly, so its removal and recovery are timed and the slave samples a
transfer in the first cycle after reset.
Each reset clears only its own domain.
Their minimum lengths and their effect on a bridge transfer in each phase are
given in the interface document.

Clock distribution
~~~~~~~~~~~~~~~~~~

``clk`` enters at the south edge under ``fb2``, and its 8,131 register clock
pins (the spare flops among them), 64 SRAM clock pins and 75 clock gates lie
in three logic bands between the macro rows, in the west and east margins and
west of ``fb0`` and ``fb2``.
The channels between the macro rows and the strips along the north and south
edges hold the spare cells and ten functional registers: the core reset
synchronizer's two stages (south strip, east), three ``pass_out`` and three
``west_stage`` registers of the pass-through and two lane ``stage_buffer``
registers (channel P).
The macro columns leave two gaps free of cells from south to north, 100 um
wide between the symbol-buffer and centre columns and 140 um wide between the
centre and accumulator columns, and the trunk runs up these gaps.

* A root buffer (``sg13g2_buf_16``) stands in the south band at the pin.
  It drives the spine buffers at the foot of each gap.
* Each spine is one net from its foot up its gap, routed with a rule of twice
  the width and spacing, and carries at most eight feeders, since the kit's
  fanout limit of 8 holds on clock nets too.
  A gap has two spines, the first for the feeders of the lower bands and
  channels and the second for the upper ones.
* At the mouth of each gap in every band and channel a feeder
  (``sg13g2_buf_16``) drives at most eight early loads of its band (or
  channel) and side.
  The early loads are the taps of the free-running registers, the clock
  gates, the capture gates included, and one buffer beside each macro.
* Registers are assigned to the tap of their band and side of the middle of
  the centre column, or of their channel and side.
  Each tap stands at the centre of its registers, so that its tree reaches
  half the band's width at most.
  The tree builder builds only the leaf levels below the taps and the clock
  gates, with inverters alone (4x, 8x and 16x), at most eight sinks a cell.
  Given buffers as well, it took 8x buffers for 264 of its 1,838 cells, whose
  second stage costs power, and the repair after the tree took about 2,000
  more buffers (release 2.2's power trials: 231.2 mW against 227.9 mW with
  inverters alone).
* Every clock gate stands at the centre of its registers.
  A gate whose registers lie in more than one tap region gets a copy in each
  further region that holds at least eight of them, with the same enable and
  a test enable from the ``scan_en`` tree beside it.
  A smaller group gets a copy as well where its centre lies over 600 um
  (Manhattan) from the centre of the nearest group with a copy, and the
  registers of the other small groups go to the nearest copy.
  On release 2.1's placement the first rule splits ten gates, among them each
  lane's datapath gate, whose registers beside the accumulator macro lie
  1,500 um from the rest of the lane.
  The second rule copies the lane control's ``load_words`` gate into band A
  east (4 registers) and band C east (2), and lane 3's datapath gate into band
  C east (3).
  The tree builder had reached the two far registers of band C east through
  leaves of their own 0.13 to 0.20 ns after the gate's other leaves, while
  groups 430 to 560 um away came within 0.03 ns; copies for those nearer
  groups gave the trunk another feeder and made the whole tree 0.13 ns later.
  The copies are named after their gate, with the band and side appended.
* The buffer beside each macro drives only the macro's four clock pins.
  The two capture gates of its wrapper are fed from their band's feeder like
  any other gate, so that the macro's lead and the capture registers' time
  are set apart.

The branches are balanced twice by delay cells in front of their roots, each
cell placed beside its root.
After the leaf levels are built, the mean clock arrival of every branch's
registers is timed at the slow corner on placement parasitics.
The latest branch sets the aim, the macro buffers are brought to the aim less
the designed lead of 0.75 ns, every other branch to within 0.04 ns of the aim,
and a last pass aims at the latest branch as the delay cells left it, since
they load the trunk.
The placement estimate misjudges a branch by up to 0.3 ns where its wires go
round the macros, so after global routing the branches are timed again on the
global routes.
A branch that is then later than the aim has its delay cells replaced by
shorter ones, and the aim is the latest that any branch can reach so.
The macro buffers and the other branches are then brought to it again.
Every branch is aimed at the latest.
Releases 2.1 and 2.2 aimed the register file's answer gate 0.08 ns early,
but every setup pair into its registers then had negative skew, and with the
far ``load_words`` registers on copies of their own its pairs with lane 2's
tap reached -0.39 ns.
Once routed, the branches are timed on the extracted wires and brought to the
latest once more, before the routed repair.
A delay cell of that pass which legalization puts over 50 um from its root,
where the channels are full, is taken out again before the route, since it
would drive the tap through the trunk's wire: one such buffer, 154 um from
channel P's east tap, left that tap's registers 0.2 ns after the others.

The SRAM lead of 0.75 ns covers hold into the macro inputs at the slow corner:
a lead L leaves 0.95 L + 0.38 ns of clock-to-output against 0.98 ns of hold on
``DIN`` and ``BM`` and 0.05 ns of uncertainty, which is positive from
L = 0.69 ns, and the routed repair adds hold cells where a path falls short.
Every clock delay scales by about 0.45 from the slow to the fast corner, so
the lead is about 0.35 ns there.
The macros' hold times scale further, to 0.30 to 0.40 ns on ``DIN``, 0.29 to
0.35 ns on ``BM`` and 0.26 to 0.41 ns on the address, against a launching
flop's clock-to-output of 0.12 to 0.25 ns, so the fast-corner lead covers hold
in the same way, with the same repair for the shortest paths.
Out of the macros the read data keeps over 1.4 ns of hold at the fast corner,
since the access time is 1.87 to 2.03 ns.
Reads gain the lead, and functional writes into the macros keep over 4 ns of
setup.
The MBIST controls reach the macros through longer paths and keep about
0.26 ns (the write enable into ``sb0``, in release 2.1 as well).

``hclk`` has its own tree from its pin, built whole by the tree builder.
In the shift mode the same pins and trees carry the 25 MHz shift clock, and
every clock gate and copy is open, since its test enable is ``scan_en``.

The project's clock check holds the tree on the final layout with extracted
parasitics at the slow corner, and reports the same figures at the fast one:

* no register or SRAM clock pin later than 2.4 ns,
* the skew between the launch and capture registers of every timed pair of
  ``clk`` within 0.35 ns for setup and for hold, a pair with an SRAM clock pin
  measured against the 0.75 ns lead,
* the clock edge at every register and SRAM clock pin within the constraints'
  transition limit of 1.0 ns.

Memories
--------

All 16 macros are ``RM_IHPSG13_2P_256x32_c2_bm_bist`` behind the wrapper
``kk_sram_2p``, with A_DLY and B_DLY tied to 1.
No step uses both ports of one macro on one word in one cycle.
Every read port drives one capture register at the macro's pins, which feeds the
function and the MBIST comparator.
The capture register is clocked only in the cycle after a read of its port,
function or MBIST, through a clock gate of its own, because the macro holds its
output between reads; every reader takes the register in that cycle.

.. list-table::
   :header-rows: 1

   * - group
     - instances
     - port A
     - port B
     - word
     - address
   * - symbol buffer
     - ``sb0`` to ``sb3``
     - input write
     - lane read
     - {I16, Q16}
     - {half, t[6:0]}
   * - noise and template
     - ``nt0`` to ``nt3``
     - noise write, mask [15:0]; template write, mask [31:16]
     - lane read; register read
     - {TI8, TQ8, N16}
     - {0, t[6:0]}, upper half unused but tested
   * - accumulator
     - ``acc0`` to ``acc3``
     - lane read; load read
     - lane write
     - {AI16, AQ16}
     - {buffer, t[6:0]}
   * - inverse-FFT bank
     - ``fb0`` to ``fb3``
     - pass and detector read
     - load and pass write
     - {I16, Q16}
     - {frame, index[6:0]}

Every address is touched once per symbol by the lanes, so their
read-modify-write latency, which is far below 128 cycles, has no hazard.
The load reads accumulator port A only in cycles in which no lane reads it.

Sizes and budgets
-----------------

Cells and area
~~~~~~~~~~~~~~

The size of the block is taken from the synthesized design at RTL freeze.
The first estimate was about 34,000 cells.
Synthesis of the frozen RTL gives 76,972 standard cells with 8,199 flops and
1.067 mm2 of cell area, 2.3 times the estimate.
Release 2.3's RTL gives 77,563 cells with 8,029 flops and 75 clock gates.
The table compares each unit with its estimate.
Its counts come from a synthesis that keeps the hierarchy (Cell counts by
unit, run record), which totals 77,214 cells because it cannot optimise
across unit borders.

.. list-table:: Cells by unit after synthesis, against the first estimate
   :header-rows: 1

   * - unit
     - estimate
     - cells
     - flops
     - ratio
   * - spectrum input
     - 2,000
     - 6,270
     - 577
     - 3.1
   * - whitening lanes (4)
     - 20,000
     - 44,348
     - 3,704
     - 2.2
   * - lane control
     - 
     - 731
     - 221
     - 
   * - inverse FFT (2 points per cycle)
     - 7,000
     - 15,588
     - 1,342
     - 2.2
   * - detector
     - 1,500
     - 4,734
     - 613
     - 3.2
   * - AHB slave, bridge and registers
     - 1,500
     - 1,398
     - 305
     - 0.9
   * - MBIST controller and memory wrappers
     - 1,500
     - 3,383
     - 1,175
     - 2.3
   * - pass-through
     - 300
     - 260
     - 260
     - 0.9
   * - core reset and top level
     - 
     - 502
     - 2
     - 
   * - total
     - 33,800
     - 77,214
     - 8,199
     - 2.3

The estimate counted the arithmetic at its nominal widths and left out most
pipeline registers.
The units came out larger for these reasons:

* A whitening lane has 11,087 cells and 926 flops.
  It holds the bin power (two 16-bit squares), the reciprocal (a 64-entry
  seed table, a remainder table and two 16-bit products over three stages),
  the conjugate correlation as eight partial products of 8 or 9 by 8 bits,
  the scaling as four partial products of 25 by 8 or 9 bits, a 40-bit
  shifter with saturation and the 16-bit accumulator adders.
  Every product is split into high and low halves to meet the period, and
  the 13 pipeline stages carry the bin, the template, the noise estimate and
  the exponent alongside.
* The spectrum input has four bin-power units (eight 16-bit squares) for the
  symbol energy, the 128-bit port and write-data registers, the 25-bit energy
  sum and the framing checker.
* The inverse FFT has two complex multipliers built from split partial
  products, two twiddle tables in logic, the radix-4 butterfly with 17-bit to
  19-bit sums and rounding, and the bank rotators and address generators.
* The detector squares two points per cycle, keeps a 40-bit sum and a 31-bit
  peak, and divides bit-serially for the metric.
* Every macro read port has a 32-bit capture register and a comparator in
  its wrapper (1,040 flops over the 16 macros), which the estimate did not
  include.

The floorplan then sizes every flop as the scan flop ``sg13g2_sdfrbp_1``
that it becomes, which raises the flop area from 0.40 to 0.57 mm2 and the
cell area to 1.231 mm2.
One macro is 702.83 x 136.97 um (96,267 um2), so the 16 macros take
1.540 mm2.

.. list-table:: Outline
   :header-rows: 1

   * - item
     - first estimate
     - frozen outline
   * - cell area after scan insertion
     - 0.82 mm2
     - 1.231 mm2
   * - core area at 52% utilization
     - 4.54 mm2
     - 5.328 mm2
   * - core
     - 2,695 x 1,685 um
     - 2,918.4 x 1,825.7 um (aspect 1.598)
   * - die
     - 
     - 2,937.6 x 1,840.8 um
   * - height left to bands and channels
     - 870 um
     - 1,004 um

The six macro rows take 6 x 136.97 = 822 um of the core height.
The die adds a margin of 9.6 um west and east and 7.56 um north and south.
Utilization after global placement is held at 52% on this outline.

The layout adds cells that synthesis does not make: repair and hold cells,
tie cells, the clock tree, port buffers and spare cells.
The final layout of release 2.3 holds 99,742 standard cells and the 16
macros, without fill and decap.

The parameter ``IFFT_POINTS`` (points per cycle of the inverse FFT) sets the
size.
It is planned at 2, and 4 is accepted, where blocks shrink to eight symbols.
The RTL implements 2, and other values stop elaboration.

Timing
~~~~~~

The usable core period is 7.042 ns less 0.2 ns of uncertainty, and a 5% late
derate leaves 6.52 ns for clock-to-output, logic and setup.
A macro read takes 5.32 ns at the slow corner, which leaves about 1 ns to the
capture register, so no logic or long wire stands between a macro output and
its capture register, and the macro clock pins are clocked 0.75 ns early.
Wide multipliers take two stages and the reciprocal three.

.. list-table:: Port budgets in the functional mode
   :header-rows: 1

   * - ports
     - side
     - outside delay
     - left inside
   * - ``fft_*``
     - west
     - 2.5 ns
     - 4.3 ns to a register within 150 um of the edge
   * - ``pass_in``
     - west
     - 3.5 ns
     - 3.3 ns
   * - ``pass_out``
     - east
     - 3.5 ns
     - 3.3 ns from a register within 150 um of the edge
   * - ``det_*``
     - east
     - 2.8 ns
     - 4.0 ns
   * - AHB
     - north
     - 7.2 ns
     - 8.4 ns of the 16.025 ns hclk period

The two pass-through stages lie about 2.6 mm apart with buffered wires between
them.
Before routing starts, placed timing at the slow corner, with scan flops, clock
gates, OCV and uncertainty in, must be within 5% of the period (worst setup
slack no worse than -0.35 ns).

The clock tree and its targets are given under clock distribution.
A tree cell whose edge is slower than 0.3 ns at the slow corner is replaced by
a 4x cell, because one weak buffer on a heavy branch once made its registers
1.2 ns late.

Parasitics for timing after routing are extracted at each corner as sign-off
defines it: the nominal rules with wire capacitance 12% higher at the slow
corner and 12% lower at the fast one, resistance as drawn.
The metal fill lies in the GDS alone, so the repair after routing aims at
0.25 ns of setup slack at the slow corner, which covers the shift that
grounded fill causes on the worst paths, and 0.05 ns of hold slack at the
fast corner.
The MBIST compare registers end the broadcast wires from the controller,
which cross the die, and grounded fill took up to 0.39 ns from their paths, so
the repair times them with 0.35 ns of clock uncertainty in place of 0.2 ns.
Setup and hold must stay positive when the final layout is timed with its
fill as grounded metal.

Power grid
~~~~~~~~~~

The static drop limit is 2% of the 1.2 V supply at 1.25 times the peak
workload, which is 1.6% (19.2 mV) at the workload itself.
The grid is designed for 1.2% (14.4 mV).
The peak workload is the testbench's ``workload`` run (symbols at the line rate,
all lanes and the inverse FFT busy, random data on the pass-through), averaged
over one steady-state transform between the figures ``peak_start_ns`` and
``peak_end_ns`` that the run prints.

Floorplan
---------

The core is 2,918.4 x 1,825.74 um (1.6:1), with its long axis west to east.
It was sized by the 52% rule at the first revision, and the floorplan holds it
since then, so the die stays 2,937.6 x 1,840.86 um; cells and macros may fill
less of it, never more than 52%.
The macros sit in six rows of up to three, in three pairs facing a shared logic
band, in R0 (pins south) or MX (pins north) only.
Each lane's macros run west to east in pipeline order, so the lane's logic
follows its band.

.. list-table::
   :header-rows: 1

   * - from north
     - contents
   * - north band, 50 um
     - AHB slave, bridge, registers
   * - row 1, R0
     - ``sb0``, ``nt0``, ``acc0``
   * - band A, 230 um
     - lanes 0 and 1
   * - row 2, MX
     - ``sb1``, ``nt1``, ``acc1``
   * - channel P, 60 um
     - pass-through wires and repeaters on Metal3 and Metal5, grid
   * - row 3, R0
     - ``sb2``, ``nt2``, ``acc2``
   * - band B, 230 um
     - lanes 2 and 3
   * - row 4, MX
     - ``sb3``, ``nt3``, ``acc3``
   * - channel Q, 40 um
     - grid, load path
   * - row 5, R0
     - control and MBIST sequencer, ``fb0``, ``fb1``
   * - band C, 210 um
     - inverse FFT, detector at the east end
   * - row 6, MX
     - control, ``fb2``, ``fb3``
   * - south band, 50 um
     - clock and reset entry, synchronizers

The west and east margins hold the input registers, the energy squarers and the
pass-through stages.
The ``fft_data`` pins of lanes 0 and 1 face band A, those of lanes 2 and 3 face
band B, and both pass-through buses sit at channel P.
The gaps between macros are kept free of cells for routing, and only Metal5
crosses a macro.
Signals use Metal1 to Metal5.
TopMetal1 stripes run north to south over the core and Metal5 stripes west to
east over rows and macros, where they meet the macros' Metal4 supply pins.
The block's supply pins are TopMetal1 shapes at three places per rail on the
north edge and three on the south (near W/6, W/2 and 5W/6), and these twelve
points are the IR analysis's only sources.

Test
----

Every flop is a scan flop with reset (``sg13g2_sdfrbp_1``), in 16 chains of at
most 600: chains 0 to 14 on ``clk`` and chain 15 on ``hclk``, stitched by
location after global placement.
No chain ends on a synchronizer's first stage.
Clock gates are ``sg13g2_slgcp_1`` behind ``kk_clock_gate``, with the test
enable on ``scan_en``, so scan shift reaches every register through them.
Tied-off spare-cell groups make up about 2% of the instances, with no core
point more than 150 um from one.
Decap cells cover at least 5% of the standard-cell area and are placed before
detailed routing, and filler fills the rest.

Revisions
---------

Release 1.0 was the first layout.
Release 1.1 added ``STATUS.DETECTED`` as a metal-only change on the spare
cells of release 1.0.
Release 2.0 is the second base-mask revision on the same outline, pins, pin
order, macro places, supply taps and routing layers.
It carries release 1.1's function in the RTL, the clock distribution above in
place of a tree built from the clock pin by the tree builder alone, and the
clock gating below.
Release 2.1 takes release 2.0's place for the same masks, on its footprint and
clock distribution, with the register-transfer changes of the second table,
which bring the peak-workload power within its goal.
Release 2.2 keeps release 2.1's RTL and changes the clock distribution
alone, with the tree builder's cells inverters alone and no far delay cell in
the routed balance.
Release 2.3 copies the clock gates of small far groups, aims every branch at
the latest, adds an antenna step to the layout and a larger repair margin on
the MBIST compare paths, and holds ``BIST_EN`` up to the clk edge after a core
reset (MBIST, above); its register map, ports and footprint are release
2.2's.

The RTL of release 1.0 stays frozen but for the changes in the table, each
made for a figure of the power report at the peak workload.
The figures are sign-off ``power`` runs of the layout of each step, at the
typical corner, on release 1.0's flow for the first row and on release 2.0's
for the others (run record of the clock tree and power steps).

.. list-table:: RTL changes of release 2.0
   :header-rows: 1
   :widths: 26 40 34

   * - change
     - reason in the power report
     - figure gained
   * - ``STATUS.DETECTED`` and its two assertions (release 1.1's change)
     - none; the function of release 1.1
     - 241.1 mW with it on release 1.0's flow, against 242.4 mW
   * - each read port's capture register clocked through a gate of its own,
       opened in the cycle after a read by a registered read strobe
       (``a_read``, ``b_read``, without reset)
     - 1,024 capture registers clocked in every cycle took 10.07 mW, 16 of
       the 32 ports being read only by MBIST
     - capture registers 10.07 to 6.58 mW
   * - gates on the lane control's ``load_words`` and on the register file's
       command, answer and configuration registers, each opened by the
       register's existing load condition; the command and configuration
       gates are also open while the core reset is asserted
     - 292 registers with a load enable held their value in most cycles, at
       about 6 uW each
     - register file 1.38 to 0.44 mW, lane control 1.37 to 0.94 mW

.. list-table:: RTL changes of release 2.1
   :header-rows: 1
   :widths: 26 40 34

   * - change
     - reason in the power report
     - figure gained
   * - each lane's bin delay (cycle 4 to 8) and template delay (cycle 6 to
       8) held in gated entries read by a pointer, four of 32 bits and two
       of 16 bits, in place of shift registers; the symbol-buffer and noise
       reads one cycle later, so that the bin power and the noise update
       take the capture registers and ``bin_stage[4]`` and ``noise_6`` go
     - 896 lane registers (``bin_stage``, ``template_stage``, ``noise_6``)
       loaded new data in 95% of the window's cycles and took 10.85 mW
     - lane registers 10.85 to 3.45 mW; 234.42 to 229.79 mW in the first
       layout
   * - gates on each inverse FFT write bank's address and data (opened at
       the edge before the bank's write) and on each lane's template write
       word (opened by ``reg_nt_wen``)
     - 224 registers clocked in every cycle loaded in about half of them or,
       for the template word, only for template writes, and took 2.36 mW
     - write banks 1.96 to 1.24 mW, template words 0.40 to 0.02 mW;
       227.9 mW in the released layout

