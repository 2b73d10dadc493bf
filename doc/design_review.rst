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

Release 2.2
-----------

The clock change of release 2.2 was reviewed before it was taken, by an
engineer who had no part in the plan, working from the requirements, the
specification, the plan and the three clock scripts.
The reviewer worked the plan's first trial layout (the changed scripts on
release 2.1's placement), on its clock-tree checkpoint with estimated wires and
on its routed layout with extracted parasitics.
The timer was run in shift mode at both corners, every clock gate's test
enable, enable and clock were traced to their ports, the loads of every clock
net counted, a typical-corner power report made, and the equivalence script run
on the trial's netlists.
Sign-off, the fill timing check, the workload's power step, the hand-off views
and the scan shift simulation were not run by the review.
Cases 1 to 6 of the plan held, apart from the inverse FFT's split in case 1,
and the review found the misses C7 to C15, which the scripts as released
answer as the last column says.

.. list-table:: Review of the clock plan for release 2.2
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by (test or run)
   * - C1
     - Large gated trees against the taps (case 1).
       Lane 3 holds.
       In the routed run its original (510 registers) lies at 2.041 to 2.056 ns, the copy in band B east (36 registers) at 2.069 to 2.102 ns, and the copy in band B west (16 registers) at 2.076 ns, against a tap mean of 2.061 ns (slow).
       At the fast corner the three lie at means of 0.907, 0.991 and 0.959 ns against 0.972 ns.
       In release 2.1 one tree spread from 1.877 to 2.098 ns.
       The inverse FFT's datapath fails.
       Its original (845 registers) and its copy in band C west (90 registers) were 0.043 ns apart at their means on the estimate (2.003 and 1.960 ns).
       Once routed they are 0.153 ns apart (2.141 to 2.191 ns against 2.010 to 2.017 ns), because the large tree gained 0.164 ns from estimate to extraction and the copy only 0.054 ns.
       This gives 21 setup pairs at up to 0.374 ns and 36 hold pairs at up to 0.374 ns between the two halves of one gate.
     - high
     - Both trees of a split gate are now balanced again after global routing on the global routes, and once more on the extracted wires of the routed layout before the routed repair, each by delay cells in front of the early root.
       The inverse FFT's split is kept, since its 90 registers form a tap region of their own, and the copy and its original are held together by the balance.
     - ``make check-clocks`` on the routed layout (pair skew, gated branch lines)
   * - C2
     - SRAM clock pins and their lead (case 2).
       In the routed run the registers' mean is 2.086 ns (slow) and 0.968 ns (fast), and the SRAM pins' mean is 1.211 ns and 0.581 ns, so the lead is 0.875 ns and 0.387 ns (ratio 0.44).
       At the fast corner the Liberty gives 0.30 to 0.40 ns of hold on DIN, 0.29 to 0.35 ns on BM and 0.26 to 0.41 ns on the address, against 0.77 to 1.08, 0.76 to 0.91 and 0.64 to 1.07 ns at slow.
       The enables need 0.09 to 0.23 ns, and the launching flop's clock-to-output is 0.12 to 0.25 ns (0.27 to 0.68 ns at slow).
       After the 5% derates and the pessimism credit, each DIN path sees at least 0.262 ns of lead at fast (0.316 ns on average) and needs at most 0.285 ns for zero slack without hold cells.
       Four DIN paths are short by up to 0.012 ns at fast, and eight by up to 0.038 ns at slow.
       The routed repair covers them with 288 hold cells on 215 DIN paths and 74 on the address.
       At fast the hold into the macros is then at least +0.103 ns on DIN, +0.101 ns on the address, +0.138 ns on BM and +0.137 ns on the BIST inputs.
       Out of the macros, the read data keeps +1.409 ns of hold at fast (access 1.87 to 2.03 ns) and +0.542 ns of setup at slow (release 2.1 had +0.679 ns).
     - holds
     - No change to the lead.
       The specification's clocking section derives the fast-corner lead with these figures and says that the shortest paths rest on the hold repair, as at the slow corner.
     - ``make check-clocks`` (sram hold pairs, fast), sign-off hold in func at fast
   * - C3
     - Hold at the fast corner between gated trees, copies included, and the taps (case 3).
       The routed minima after the routed repair are as follows.
       Copy to tap and tap to copy give +0.125 ns.
       An original of a split gate to a tap gives +0.118 ns, and a tap to an original +0.141 ns.
       A copy to its original or another split original gives +0.144 ns, and the reverse +0.129 ns.
       A capture register to a copy gives +0.123 ns, and another gate to an original +0.118 ns.
       The block's hold at fast is +0.101 ns (release 2.1, +0.093 ns).
       Without the hold cells the worst such path is at -0.033 ns (capture register into lane 1's original, 4 paths).
       Branch means at fast spread from 0.843 ns (channel tap south west) to 1.008 ns (lane 0's original).
       The flow inserted 3,242 hold buffers against release 2.1's 3,153.
     - holds
     - None needed.
     - sign-off hold in func and shift at fast, ``make check-clocks`` (fast lines)
   * - C4
     - Scan shift through every gate and copy (case 4).
       All 83 clock gates (75 and 8 copies) were traced.
       Each SCE reaches the ``scan_en`` port through the buffer tree with an even number of inverters (4 to 14).
       Each CLK reaches ``clk``, and each copy's GATE is on its original's enable net.
       No register is on a gate whose test enable is other than ``scan_en``.
       In shift mode (``scan_en`` and ``test_mode`` at 1) on the routed layout, the 8,027 scan data pins keep at least +0.107 ns of hold at fast and +0.266 ns at slow.
       Hops that touch a copy keep at least +0.123 ns at fast, and setup at 40 ns keeps more than 17 ns.
     - holds
     - None needed.
       Each copy now takes its test enable from a net of the ``scan_en`` tree beside it, with the original's polarity: on the original's net, which then ran across the die, the first trial lost 0.21 ns of setup on the scan enable paths at global route.
     - ``make check-scan-shift`` on the final netlist, sign-off timing in shift
   * - C5
     - Gate enable setup where a gate is moved or split (case 5).
       On the routed layout the worst enable setup at slow is +1.747 ns, on lane 1's original (enable through 10 cells, launch 2.151 ns, gate CLK 1.114 ns).
       The copies keep at least +2.037 ns (detector, C east, enable through 15 cells).
       Lane 3's copies keep +2.305 ns (B east, CLK at 0.990 ns) and +3.304 ns (B west).
       At fast the worst is +4.913 ns.
       The enable hold is at least +1.412 ns at slow and +0.518 ns at fast.
       Release 2.1 had +1.335 ns, with the gates' CLK at 0.52 to 0.69 ns.
     - holds
     - None needed.
     - sign-off setup in func (clock gating checks)
   * - C6
     - MBIST through the capture registers (case 6).
       The 32 capture gates are kept out of the split by their names, stay behind the macro buffers and are balanced as in release 2.1.
       Their branch means lie -0.152 to +0.122 ns from the free-running mean (release 2.1, -0.172 to +0.061 ns).
       On the routed layout the macro to capture register path keeps +0.542 ns of setup at slow and +1.409 ns of hold at fast.
       The capture register to ``bist_fail`` path keeps +5.610 ns of setup and +0.121 ns of hold at fast, and MBIST into the macros keeps +0.137 ns of hold at fast.
       MBIST's write enable into ``sb0`` keeps only +0.264 ns of setup at slow (data path 5.15 ns), against +0.566 ns in release 2.1.
       The specification's statement that writes keep over 4 ns of setup is wrong for the MBIST controls in both releases.
     - low
     - Changed after the review: the capture gates are fed from their band's feeder, not from the macro's buffer, because every delay the buffer took for the lead dragged them 0.85 to 1 ns behind the macro pins and past the aim (trials 4 and 5 of the clock run record).
       Their balance against the registers and the macros' lead are then set apart.
       The specification no longer claims over 4 ns of write setup for the MBIST controls.
     - sign-off setup and hold in func, ``make bench-edge`` (MBIST port tests)
   * - C7
     - The plan's routed targets for pairs and SRAM pins are missed.
       The routed check fails three items.
       Setup has 21 pairs beyond 0.35 ns (worst 0.374 ns, inverse FFT original to its copy).
       Hold has 96 pairs beyond 0.35 ns (36 between the inverse FFT copy and its original, and 60 from ``sb3``'s port B capture registers, at 1.909 ns, to lane 3's bin delay trees, at 2.072 to 2.100 ns).
       SRAM setup has 33 pairs beyond the lead (worst -1.139 ns, from the large originals of lane 0, lane 2 and the inverse FFT, now 0.05 to 0.11 ns above the free-running mean, to ``nt0``, ``nt2``, ``fb2`` and ``fb3``).
       Release 2.1 had 1, 2 and 63 such pairs.
       The latest register improves from 2.409 ns to 2.246 ns.
     - high
     - Fixed by the balance on the global routes and on the extracted wires (C1), the capture gates on the feeders (C6), the taps at their registers' centre and the spines within the fanout limit (C9).
       Release 2.2's final layout meets every item, figures in the run record of release 2.2's sign-off.
     - ``make check-clocks`` on the routed layout
   * - C8
     - The pre-route judgment (plan step 4) has no margin.
       ``make check-clocks-stage`` uses the routed limits, and on trial 2's checkpoint it passed all 10 items.
       The estimate gave a latest register of 2.149 ns and worst pairs of 0.304 ns (setup) and 0.304 ns (hold).
       The routed check then failed three items.
       From estimate to routed, the latest register moved +0.097 ns and the worst pairs +0.070 ns and +0.072 ns.
       In release 2.1 they moved +0.111 ns and +0.059 ns and +0.061 ns.
     - medium
     - ``make check-clocks-stage`` now judges the global-route checkpoint, whose estimate moved under 0.02 ns from routing in the trials, with limits of 0.32 ns on pairs and 2.35 ns on insertion.
       The placement estimate, which moved up to 0.3 ns on a branch, is not judged.
       Trial 5's global-route checkpoint failed it (latest register 2.565 ns).
     - ``make check-clocks-stage`` with the stage limits, seen to fail once on trial 2's checkpoint
   * - C9
     - The spines exceed the fanout limit.
       Each side gains four channel feeders, each driving one channel tap.
       ``clock_spine_east_net`` therefore drives 10 feeders and ``clock_spine_west_net`` 9 in the checkpoint and in the final layout, against 6 and 5 in release 2.1.
       The kit's limit of 8 holds on clock nets (constraints ``set_max_fanout 8``, and sign-off's electrical check on clocks too).
       The repair does not touch clock nets.
     - high
     - A gap gets a second spine once one carries eight feeders (8 and 2 feeders west, 8 and 5 east), and the clock tree script stops with an error when a trunk net drives more than eight loads.
     - sign-off electrical (fanout), and an error in the clock tree script seen to fail once
   * - C10
     - The channel taps.
       The plan says that the channels and strips hold only spare flops.
       In fact 10 of their 76 registers are functional: the core reset synchronizer (``u_core_reset.release_q`` and ``stage``, south east), three ``pass_out`` and three ``west_stage`` registers of the pass-through (P east and west), and two lane ``stage_buffer`` registers (P east).
       Five taps have fewer than 10 registers (south west 2, north west 6, north east 7, Q west 8, south east 9).
       The latest register is still a spare flop in channel Q east (``spare_63_flop_0``, 2.246 ns routed), and that tap's 10 flops spread from 1.919 to 2.246 ns.
     - medium
     - Kept: a spare flop in channel Q east from band C's tap was release 2.1's latest register (2.409 ns).
       Each channel's tap now stands at the centre of its registers, and the functional registers in the channels are named in the specification.
       Taps of fewer than ten registers are judged by sign-off's clock checks like any other.
     - sign-off clocks (port skew, tree), ``make check-clocks`` (insertion)
   * - C11
     - Equivalence with cloned gates.
       The project's equivalence script on trial 2's checkpoint netlist ended INCONCLUSIVE at its 1,800 s budget, with 69 compare points undecided (lane 2's reciprocal register).
       On trial 2's final netlist it ended INCONCLUSIVE too (1,793 s, 110 points undecided in lane 1's reciprocal seed and lane 2's correlation register).
       Both times the checker lists the 8 copies as registers without partner (clock gates).
       The same script proved release 2.1's final netlist equivalent in about 2 minutes.
       The machine was shared during both runs, so the run time alone proves little, but the unpartnered copies are named outright.
       An undecided proof is a failure under the project's rules.
     - high
     - The netlist for the proof hangs each copy's tree back on its original, after holding the copy to the original's enable (through the repair's buffers) and to ``clk`` through buffers, and a planted copy on another enable is refused.
       The checker then proved the folded final netlist of the clock trial equivalent in 3 minutes; with its option for cloned gates it still did not decide in 30.
       Sign-off's ``equiv`` and ``rtl`` checks judge the final netlist with its copies.
     - ``make equivalence-final``, sign-off equiv and rtl
   * - C12
     - The routed slack misses the plan's own margins.
       Routed in func, setup at slow is +0.216 ns against the target of +0.257 ns, and hold at slow is +0.148 ns against +0.189 ns.
       Hold at fast meets the target (+0.101 ns against +0.093 ns).
       The worst setup path runs from ``g_lane[1].u_lane.bin_pointer[0]`` on a tap (clock 2.224 ns) to lane 1's correlation register on its gate (clock 1.969 ns).
       The fill check was not run.
     - medium
     - Judged again on the final layout with a third round of the routed repair, figures in the run record of release 2.2's sign-off.
     - sign-off timing, ``make check-fill-timing``
   * - C13
     - Power.
       On the checkpoints at typical with default activity, the clock group is 21.76 mW against 21.34 mW (+0.42 mW).
       The clock now has 8 more gates, 8 channel taps and 8 more feeders (each ``sg13g2_buf_16``), and 340 delay cells against 271 (leaf buffers 1,792 against 1,843).
       Release 2.1 signed off at 227.9 mW against a 230 mW goal.
     - low
     - Measured with the workload's activity on the final layout, in the run record of release 2.2's sign-off.
     - sign-off power, ``make power-tables``
   * - C14
     - The hand-off model's clock latency moves.
       The registers' mean insertion goes from 1.977 to 2.086 ns at slow and from 0.906 to 0.968 ns at fast, and the SRAM pins' mean from 1.122 to 1.211 ns and from 0.526 to 0.581 ns.
       The port budgets follow the mean, but the block's timing views change.
       The integration document must say so, since its release 2.1 section says that the clock distribution is unchanged and its insertion table still gives release 1.x's figures.
     - medium
     - The hand-off views are built again from the final layout, and the integration notes have a release 2.2 section with the new insertion at both corners.
     - ``make handoff-checks``, ``make handoff-signoff-slack``
   * - C15
     - The specification's clocking section describes release 2.1's tree.
       It says that no gate is cloned, that there are six taps, and that trees above 256 registers are balanced by their first level.
       The plan only adds the fast-corner derivation of the lead.
     - low
     - Rewritten with the split rule, the channel taps, the capture gates on the feeders and the three balances.
     - document review

Rows C16 and C17 were not found by the review: they came from the power
trials that followed release 2.2's first rebuild (run record of release 2.2's
power trials), where the tree builder was given inverters alone.

.. list-table:: Findings of release 2.2's power trials
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by (test or run)
   * - C16
     - The balance on the extracted wires puts a delay cell at its root, and legalization may move it far where the channel is full.
       A buffer 154 um from channel P's east tap drove the tap through about 300 um of the trunk's wire, and the tap's 19 registers came 0.2 ns after the others: 10 setup and 8 hold pairs beyond 0.35 ns.
     - high
     - A delay cell of that balance that legalization puts over 50 um from its root is taken out again before the route.
     - ``make check-clocks`` on the release build
   * - C17
     - With inverters alone, the tree builder gives three far registers of the lane control's ``load_words`` gate (bits 119, 121 and 127, 200 to 500 um from the gate) a leaf inverter each, and reaches them 0.13 to 0.18 ns after the branch's other registers.
       Setup pairs from them to the inverse FFT's load gate copy in band C east read up to -0.393 ns; their paths keep over 1.19 ns of slack.
     - medium
     - None in release 2.2: the power goal needs the inverters' tree, and no fix for these leaves was tried in this release's time; the item is in the pending list.
     - ``make check-clocks`` on the release build

Rows C18 to C20 come from release 2.3's work on release 2.2's two failing
own checks (run record of release 2.3's clock trials, tools notes on the
hand-off constraints), and row C21 from release 2.3's first build.

.. list-table:: Findings of release 2.3
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by (test or run)
   * - C18
     - C17 at its cause: the splitter copies a gate only into a region with at least eight of its registers, so the ``load_words`` gate kept two groups about 630 um from the rest.
       The tree builder put two of them (bits 119 and 121) and the main group's easternmost register (bit 127) on one branch of three single-sink leaves, 0.13 to 0.20 ns after the gate's other leaves.
     - medium
     - A group of fewer than eight registers that lies over 600 um from the centre of the nearest group with a copy gets a copy of its own (three copies on release 2.2's placement).
       At 300 um four more copies gave band C's west side another trunk feeder, the whole tree came 0.13 ns later and the power goal was missed (trial A).
     - ``make check-clocks`` on the release build; trials A to D
   * - C19
     - With C18 alone the register file's answer gate, aimed 0.08 ns early since release 2.1, came 0.22 ns before lane 2's tap in band B east: 3 setup and 2 hold pairs beyond 0.35 ns (trial C).
       Every setup pair into the answer registers already had negative skew in release 2.2.
     - medium
     - No branch is aimed off the latest.
       The tree comes about 0.06 ns later on average, the repair takes about 1,700 more buffers and the power rises by 2.2 mW, to 229.80 mW in trial D.
     - ``make check-clocks`` and sign-off power on the release build
   * - C20
     - The hand-off constraints were written by the router's timer, which takes a reference pin's late arrival for an output's hold check and its early arrival for an output's setup check, where sign-off's timer takes the early and the late one.
       On release 2.2 the views gave ``pass_out[120]`` +0.0705 ns of fast hold against sign-off's +0.1536 ns, and the SPEF check compared that output figure with sign-off's register hold.
     - medium
     - Sign-off's timer writes every port budget as a plain number, and the SPEF check compares register and output figures apart at both corners.
       On release 2.2's layout every figure then came within 1 ps of sign-off.
     - ``make handoff-checks`` and ``make test-handoff-checks`` on the release build
   * - C21
     - The router's antenna check leaves out a Metal2 wire that joins a macro pin.
       On release 2.3's first build it read net32515 at ``sb0``'s ``A_ADDR[2]`` at 108.40 where sign-off read 202.33 against 200, and sign-off's ``antenna`` check failed.
     - high
     - An antenna stage after the routed repair lists the nets over a limit with sign-off's checker on the routed DEF and puts a diode beside each gate pin (trial E: one diode, sign-off's antenna check passed).
     - sign-off ``antenna`` on the next build
