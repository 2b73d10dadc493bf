Design review
=============

The plan was reviewed twice by engineers who had no part in it, working only
from the requirements and the plan.
Each finding below was shown on a concrete case.
The first review's findings (R1 to R11) were fixed in the plan before the RTL
was written.
The second review's cases (C1 to C6) were checked against the specification as
it then stood, and the specification was changed where a case held.
The last column names the testbench run (``+test=NAME``) or the flow run that
covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - After enable or a core reset, the first block's load takes the other
       accumulator buffer, which holds power-up contents, and an all-ones start
       reports a detection at lag 0.
     - high
     - A complete flag for each buffer, cleared by reset and enable; only
       complete buffers are loaded and reported.
     - ``reset``, ``workload`` (first result is the first complete block, from
       random and all-ones starts in gate-level runs)
   * - R2
     - The noise estimate has no start value: after MBIST it is 0 and the first
       reciprocal is 1/0, and from all ones the gain is far too low.
     - high
     - The first symbol after enable or a core reset writes each estimate as
       the bin's own power floored at 1, and the reciprocal's input is floored
       at 1.
     - ``mbist`` (results after MBIST), ``reset``, ``zero`` (a zero-power bin)
   * - R3
     - A synchronizer on ``hresetn`` keeps the slave in reset for two cycles,
       so a transfer in the first cycle after reset is lost but answered OKAY.
     - high
     - ``hresetn`` is deasserted synchronously by the fabric and used directly,
       with removal and recovery timed.
     - ``reset`` (write and read in the first cycle after each reset)
   * - R4
     - A core reset between the slave's two acknowledge flops returns cleared
       read data with OKAY, and the mirror case makes the core execute a
       cleared request.
     - high
     - Only request and acknowledge are reset; address, data, direction, read
       data and error are held in registers without reset. The outcome of each
       reset in each phase is given in the interface document.
     - ``bridge`` (each reset swept over every cycle of a transfer)
   * - R5
     - The IR check on whole-run average power misses the transform's peak,
       which is busy only 57% of a block.
     - high
     - The workload prints ``peak_start_ns`` and ``peak_end_ns`` around a
       steady-state transform, and the power window is taken from them.
     - ``workload``; sign-off power and ir checks
   * - R6
     - With bin 4t+k in bank k, a radix-4 butterfly of stride 128, 32 or 8
       finds all four points in one bank, and the transform takes about 2,093
       cycles.
     - medium
     - Bank is the digit sum of the position mod 4 at index p/4, with a
       rotator on the load.
     - ``workload`` (``transform_cycles``), bank-conflict assertion in the RTL
   * - R7
     - MBIST with both ports on one word hides a stuck bit in one port's write
       path and is outside the macro's terms.
     - medium
     - March C- on port A with B idle, then on port B, then one cross-port
       element.
     - ``mbist`` (a stuck bit in one port's write path of one macro fails it)
   * - R8
     - An MBIST start during input traffic breaks the idle cycle around
       BIST_EN, and template writes during MBIST are dropped with OKAY.
     - medium
     - MBIST starts only while disabled, idle and with no bridge request,
       keeps ports idle around BIST_EN, ignores ``fft_valid``, and the windows
       and the start register answer ERROR while it runs.
     - ``mbist``
   * - R9
     - Sixteen zero spectra or a zero template give peak = mean = 0 and a
       detection at lag 0 every block.
     - medium
     - The flag needs the mean at or above ``MEAN_FLOOR`` and non-zero; the
       metric is 0 below it.
     - ``zero``
   * - R10
     - A transform goal of 1,400 cycles admits a read-to-write latency of 24.
     - medium
     - The goal is 1,330 cycles, and an RTL assertion holds the latency at 9
       or less.
     - ``workload`` (``transform_cycles``), latency assertion in the RTL
   * - R11
     - The size ceiling of 68,000 cells is three times the planned size after
       sign-off's own factor of 1.5.
     - medium
     - Not changed. The ceiling allows for synthesis settings, which move the
       count on this kit by about half. The count is reported against the
       planned 34,000.
     - synthesis cell count in the run records
   * - C1
     - Complete flags are cleared only by reset and enable, so after two good
       blocks a discarded block in buffer 0 can let a stale flag report a
       partial or repeated block.
     - high
     - A buffer's flag is also cleared when a new block starts writing it and
       when its load starts.
     - ``framing`` (errors after at least two good blocks, in both buffers)
   * - C2
     - A core reset in mid-traffic clears the macros' driving registers inside
       their setup and hold window, which can corrupt any word, templates
       included, while the plan kept the templates.
     - high
     - A core reset leaves the macros' contents undefined, and software writes
       the templates again before enabling. The bench's macro model randomizes
       a macro whose inputs change away from a clock edge.
     - ``reset``
   * - C3
     - Disabling opens the windows and MBIST while the lanes and the transform
       still run, and a re-enable can report the old code's result.
     - high
     - Disable cancels the lanes, the load, the transform and the detector;
       windows, MBIST and a new enable are accepted only while
       ``STATUS.IDLE`` is set.
     - ``disable``
   * - C4
     - Because the lanes run one symbol behind the input, a framing error can
       discard the block that the lanes hold instead of the faulty one.
     - high
     - Only complete symbols are handed on, tagged with their buffer and place
       in the block. An error discards only the block being received, and a
       block whose 16th symbol was complete is never discarded later.
     - ``framing`` (short 16th symbol, short first symbol of the next block)
   * - C5
     - The lanes and the load waited for the next input symbol, so a block
       followed by a pause of the front end gave no result.
     - medium
     - The lanes start when a symbol's energy decision is ready and the load
       when the block's last accumulator write is done.
     - ``pause``
   * - C6
     - Sixteen full-scale lane outputs fill the 16-bit words, and a 45-degree
       twiddle after a radix-4 sum wraps a stored component.
     - medium
     - The load halves each component with rounding, which is the guard bit;
       no magnitude can then exceed 23,170.
     - ``fullscale``

Release 1.1
-----------

The change that adds ``STATUS.DETECTED`` as a metal-only change on the spare
cells was reviewed before its RTL was written, by an engineer who had no part
in it, working from the requirements and the plan of the change.
The reviewer worked takes in each cycle from two before to two after the
``ENABLE`` rise, a core reset during a take, reads of ``STATUS`` in and around
the cycle of a set, scan shift with the new flop, and the setup and hold of the
``det_ready`` path, and found the mapped gates equal to the RTL in every case.
The findings below were fixed in the plan before the change was made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - The nearest core reset leaf and the read qualifier net that the plan
       tapped already had 8 loads, the fanout limit, so the change made 9. A
       query for the nearest net on a ``RESET_B`` pin could also find a tie net
       of a flop without reset, and the bit would then never clear.
     - medium
     - The change script traces the reset leaves from the root of the tree
       that resets the register file, and taps only nets below the fanout
       limit whose wiring stays on Metal1 to Metal4. It stops if any net it
       joins exceeds the limit.
     - sign-off ``electrical`` on release 1.1; bench run ``ready`` (core
       reset with the bit set, and during a take)
   * - E2
     - The new flop makes chain 7 542 flops long. The stitch record, the scan
       shift simulation, the floorplan check's scan coverage and the
       integration notes still gave 541, and the floorplan check counted a
       spare flop in a chain as unchained.
     - medium
     - The change writes its own chain record, which the scan shift
       simulation of release 1.1 reads. The layout and floorplan checks
       count a spare cell that drives a load as logic. The integration notes
       give the chain lengths of release 1.1.
     - ``make signoff`` (own checks of release 1.1)
   * - E3
     - A testbench that sees only the ports cannot place a take in the cycle
       of the ``ENABLE`` rise, so a mutant in which the set wins over the
       clear survives.
     - medium
     - The bench derives the rise cycle from port events and sweeps takes
       over three cycles either side of it. Two RTL assertions hold the
       clear and the set.
     - bench run ``disable`` (takes swept from three cycles before the rise
       to three after); RTL assertions; hand-made mutants of the new logic
   * - E4
     - The read mux adds about 0.25 ns to every path into ``ack_rdata[6]``,
       and the mux lies 537 um from the sticky register's group.
     - medium
     - The mux stands in the group next to ``ack_rdata[6]``, the select
       gates next to the STATUS decode, and spare drivers carry the select
       and the bit north. The new paths were timed at both corners.
     - sign-off ``slack``; the change's path report in the run record
   * - E5
     - A result held across a restart and taken in the cycle after the rise
       sets the bit in the new run, which firmware may read as a new
       detection.
     - low
     - Kept, since it follows the requirement. The interface document tells
       firmware to drain the port before it sets ``ENABLE``.
     - bench run ``disable`` (the sweep holds a flagged result across the
       restart)
   * - E6
     - The spare flop keeps its name, so the new register ``detected`` has no
       namesake in the changed netlist.
     - low
     - Equivalence compares registers by function from reset, not by name.
     - sign-off ``equiv`` and ``rtl`` on release 1.1

Release 2.0
-----------

The clock distribution and the clock and capture gating of the second
base-mask revision were reviewed before the RTL and the clock scripts changed,
by an engineer who had no part in them, working from the requirements and the
plan.
The reviewer worked a clock gate's enable at the slow and fast corners, scan
shift through every new gate, MBIST through a gated capture register, a core
reset while a branch is gated off, a read in the first cycle after a gate
opens, the SRAM lead under the new tree and the power window against the
workload, and recomputed the tree's distances and delays from the libraries.
Cases 1 to 5 and 7 held: the gate's clock arrives about 1 ns before the
launching register's, ``SCE`` on ``scan_en`` opens every gate in shift,
the registered read strobe opens the edge that loads the capture register and
MBIST compares in the cycle after, asynchronous clears reach registers behind
a closed gate, every consumer reads a capture register in the cycle after its
read, and no change moves work in or out of the power window.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - The plan hung the SRAM clock pins on the taps and balanced the
       registers to the latest gated branch, which gives a lead of the whole
       tap-to-register depth (about 0.75 to 1.4 ns), outside the band around
       the designed lead on all 16 macros.
     - high
     - Each macro's clock pins get a buffer of their own, fed from the
       band's feeder, and the balance step delays it to the registers' aim
       less the designed lead.
     - ``make check-clocks`` (SRAM pairs against the lead); the clock tree
       stage's branch report
   * - F2
     - With a 0.25 ns lead, hold into the SRAM inputs fails at the slow
       corner: 0.95 x 0.25 + 0.38 ns clock-to-output against 0.98 ns hold on
       ``DIN`` and ``BM`` and 0.05 ns uncertainty leaves -0.41 ns, which
       about 900 nets would repay in delay cells.
     - high
     - The designed lead is 0.75 ns. Writes into the SRAM keep over 4 ns of
       setup and reads gain the lead.
     - sign-off ``slack``; hold cells by class in the run record
   * - F3
     - Gates, macro buffers and taps hung on the spines and taps exceed the
       fanout limit of 8.
     - medium
     - Feeders at each gap's mouth take at most eight of a band's early loads
       each, and each spine drives at most one feeder a band and side.
     - sign-off ``electrical`` (fanout)
   * - F4
     - A gated branch of 786 or 1,095 registers needs three buffer levels
       below a gate of 0.45 to 0.57 ns, so tap to register is 1.1 to 1.4 ns,
       not 0.5 to 0.8 ns, and the latest insertion comes close to 2.4 ns.
     - medium
     - The budget is taken from the built tree: the gated branches set the
       aim, and every other branch is delayed to it.
     - ``make check-clocks`` (latest insertion)
   * - F5
     - The trunk figures were wrong: repeaters only in the bands leave
       unrepeated runs of 560 to 580 um, and the tap arrivals spread by about
       0.4 ns.
     - low
     - Each spine is one net driven from its foot, with the wide rule, and
       the spread between taps is taken up by the balance step.
     - clock tree stage log (tap arrivals); ``make check-clocks``
   * - F6
     - A gate for the inverse FFT's ``scaled`` would sit behind the datapath
       gate and make its registers the latest branch.
     - low
     - ``scaled`` is not gated.
     - not applicable
   * - F7
     - An uncloned gate whose registers span two regions (lane 3 in band B
       and west of ``fb0``) is balanced only by its mean.
     - low
     - Kept uncloned. A gated tree of more than 256 registers is balanced by
       the first level below its gate, and the skew of every timed pair is
       measured.
     - ``make check-clocks`` (pairs of each class)

Release 2.1
-----------

The power changes of release 2.1 were reviewed in two parts before the RTL
changed, each by an engineer who had no part in the plan, working from the
requirements, the specification, the plan and the RTL it changes.
Each reviewer applied the plan to a copy of the RTL, ran the testbench on it
in four states and from a random start, with the gating checks bound in and
with the old registers kept beside the new ones as shadows, and counted loads
and toggles over the workload's peak window.

The first part (delays held in place, reads one cycle later) was worked for a
pointer wrap at the first symbol after ``ENABLE`` rises and after a cancel, a
core reset in mid-symbol, scan shift through every new gate, the gates'
enables at both corners, MBIST through the capture registers, the power
window, the symbol buffer's double buffering at the smallest symbol spacing,
and reads against writes on the noise and template macro.
Every case held: the entry read is the one written four (two) datapath edges
earlier whatever the pointer's start, the later symbol-buffer read stays at
least 123 cycles clear of the next write into its half, and the noise macro's
two ports never meet on one address.
The second part (gates on the inverse FFT's write port and adders and on the
lanes' template word, of which the adders' gates were later taken out) was worked for load beats and pass writes into every
bank, pass boundaries, a cancel in mid-pass and mid-load, a core reset in
mid-transform, template writes next to symbols, MBIST and scan; every macro
write and every adder output equalled the shadow's in all runs.
Neither part ran synthesis or layout; the first layout of the changed RTL
measured what the reviewers could only estimate.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - The bin power and the correlation lose setup margin once they start
       at the capture registers beside the macros and behind a 4:1 read mux:
       a synthesis of the lane alone gave 0.69 ns less on the squares and
       0.24 ns less on the correlation, against 0.18 ns of margin on the
       placed release 2.0.
     - medium
     - The bin pointer is one-hot, so that the read is an AND-OR of
       register outputs. The layouts with it met setup at sign-off; one with
       the binary pointer was laid out first and not judged by sign-off.
     - sign-off ``slack`` on the trial layouts and the release
   * - P2
     - A binary pointer changes both bits from 1 to 2 and from 3 to 0, so
       the read mux can glitch into the correlation products.
     - low
     - Removed with the one-hot pointer of P1.
     - not applicable
   * - Q1
     - The planned gating checks of the inverse FFT's adders cannot fail:
       their load condition is the ``if`` of the always block, so the
       registers hold unless loaded whether gated or not. The release 2.0
       RTL with those checks bound passed the workload and AHB runs.
     - medium
     - A second check watches every gated clock: it may rise only at an
       edge whose load condition was true. ``make test-bench-gating`` plants
       three gates held open (command registers, load words, write banks)
       and each must be reported; the adders' gate was seen reported too
       before the adders' gates were taken out (see Q2).
     - ``make bench-gating``, ``make test-bench-gating``
   * - Q2
     - The adders' estimate counted ``scaled[2]`` and ``scaled[3]`` as closed
       in the radix-2 pass, but one gate serves all four words, so they are
       clocked in 256 cycles of the window while they hold: 0.61 mW, not
       0.7 mW.
     - low
     - The estimate is corrected; a fifth gate for those two words would
       gain about 0.07 mW and was not added. The layout then showed a
       larger cost that neither review had weighed: with the adders gated,
       the routed repair stopped 0.04 ns above zero on the multiplier and
       lane paths, and the metal fill took setup to -0.022 ns, so the
       adders went back on the datapath clock.
     - sign-off ``power`` by register group; ``make check-fill-timing`` on
       the trial layouts
