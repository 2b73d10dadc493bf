Release 2.2: second clean rebuild, sign-off and release run
===========================================================

A fresh clone of commit 6607bb4 (the tree builder's cells inverters alone, and
no far delay cell in the balance on the extracted wires; run record of
release 2.2's power trials) was built into an empty build folder by one
uninterrupted ``make signoff SIGNOFF_ARGS=--record``.
The layout stages repeated the trials exactly: the spare-cell stage's DEF
equals the first rebuild's, the tree stage's equals trial E's and the routed
repair's equals trial G's.

Runs on the machine
-------------------

To save time, the release run (``signoff run signoff/kanyakumari.toml
--release``, into its own folder) and the stricter antenna deck were started
on the same build as soon as ``make signoff`` began its sign-off run.
Two sign-off runs and the deck did not fit in the machine's 48 GB: after
2,374 s the kernel killed ``make signoff``'s sign-off run for memory, with
27 of its checks passed and ``routing``, ``rtl``, ``ir``, ``drc``, ``lvs`` and
``goals`` unfinished.
``make signoff`` went on to the own checks, the hand-off checks, the worst
paths, the cell count and the kit's extra DRC rules, as it is written to.
The release run went to its end and passed every check but ``record``: the
layout's cell area (1.4195e+06 um2) and wire length (5.6943e+06 um) lie
beyond the tolerance of the figures last recorded, which were the first
rebuild's, since the recording run of this build had been killed.
The recording run was then made again on the same build, alone but for the
extra DRC rules, and a second release run after it (see below).
The extra DRC rules thus shared the machine with the first release run's
DRC and LVS for their first 30 minutes and with the recording run after that.

Verdicts
--------

The kit's extra DRC rules, last step of ``make signoff``::

    PASS  drc          3 of 3 items passed, 6834 s
            pass deck ran 862 KLayout rules, density

``make signoff`` exited with status 2 (its sign-off run killed, the clock
check, the hand-off SPEF check).

The recording run (``signoff run signoff/kanyakumari.toml --record``, the
command that ``make signoff`` runs), made again on the same build after the
first was killed, 3,143 s::

    SIGNOFF PASS kanyakumari: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The second release run, on the same build after the figures were committed
(commit 1d3cb2c; the clone fast-forwarded to it, which changes no input of
a layout stage), 2,981 s, alone on the machine but for the equivalence proof
below::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kanyakumari: 30 passed; not applicable: frozen, rebuilt, levels, faults

The tape-out checklist of release 2.2 is generated from this run by
``scripts/checklist.py`` (as ``make checklist`` calls it, with the run
``release``, the extra DRC rules' report, the stricter antenna deck's
summary, and the pending list of commit c9209a1, which adds the hand-off
SPEF row).

The first release run, on the same build, before this layout's figures were
recorded::

    FAIL  record       17 of 19 items passed, 0 s
            fail cell_area_um2: 1.4195e+06, recorded as 1.4507e+06 (within 2.9e+04)
            fail wire_length_um: 5.6943e+06, recorded as 5.8291e+06 (within 1.17e+05)
    SIGNOFF FAIL kanyakumari (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every other check of that run passed: ``slack``, ``clocks``, ``electrical``,
``ir``, ``drc`` (590 rules with density, 4,775 s), ``lvs`` (242,544
instances, 107,390 nets, 547 ports), ``antenna``, ``equiv``, ``rtl``,
``gatesim`` (24 of 24, MBIST runs included), ``coverage`` (99.3% lines,
98.7% branches) and ``mutants`` (30 of 30 and 18 of 20), and ``goals``::

    PASS  goals
            pass power_mw 227.95 (at most 230)

Stage times
-----------

Synthesis 25 s, placement stages 63 s, spare cells 33 s, clock tree 118 s,
global route 50 s, detailed route 19 s, routed repair with the clock round
585 s, finishing 88 s, GDS merge and fill 1,393 s, the killed sign-off run
2,556 s, own and hand-off checks 1,116 s (beside the release run), the kit's
extra DRC rules 6,842 s (862 rules with density, clean).

Figures
-------

From the release run's report on this build, the own checks and the
hand-off checks.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2, second rebuild
     - release 2.2, first rebuild
     - release 2.1
   * - setup slack, func, slow corner with 5% OCV
     - +0.245 ns
     - +0.253 ns
     - +0.257 ns
   * - setup slack, shift
     - +18.0 ns
     - +18.6 ns
     - +18.6 ns
   * - hold slack, slow / fast corner
     - +0.164 / +0.103 ns
     - +0.227 / +0.091 ns
     - +0.189 / +0.093 ns
   * - with the metal fill as grounded metal, setup / hold
     - +0.103 / +0.055 ns
     - +0.059 / +0.090 ns
     - +0.050 / +0.096 ns
   * - peak-workload power
     - 227.95 mW
     - 231.23 mW (over 230 mW)
     - 227.90 mW
   * - clock network; sequential; combinational; macros (mW)
     - 23.10; 68.34; 48.38; 88.13
     - 23.56; 68.00; 51.57; 88.10
     - 21.91 (clock network)
   * - static IR drop, VDD / VSS
     - 0.93% / 0.97%
     - 0.95% / 0.98%
     - 0.93% / 0.97%
   * - utilization; spares; decap
     - 51.88%; 2.29%, 145.1 um; 6.10%
     - 51.88%; 2.23%, 145.1 um; 5.97%
     - 51.88%; 2.29%, 145.1 um; 6.09%
   * - clock tree, delay cells, hold cells, setup buffers, fanout buffers
     - 1,889; 582; 2,882; 5,743; 1,437
     - 1,838; 525; 2,953; 6,757; 2,488
     - 2,150 (tree); 3,178 (hold); 5,375 (setup)
   * - cells after synthesis; flops
     - 77,543; 8,028
     - 77,543; 8,028
     - 77,543; 8,028

Moved margins, against release 2.1:

* Setup moved by -0.012 ns, to +0.245 ns on the detector's squaring path
  (``u_detector.low_square[46]`` to ``u_detector.power[61]``, 33 cells of
  logic): the routed repair stops at its 0.25 ns margin, and the margin's
  last 0.005 ns are what the final route took.
* Hold at the slow corner moved by -0.025 ns, to +0.164 ns on a write data
  bit into ``sb1``'s port A (``u_spectrum_input.sb_din[39]``), far above
  the 0.05 ns to which the hold repair works; the path was not traced
  further.
* Hold at the fast corner gained 0.010 ns, and setup with the fill
  0.053 ns.
* Hold with the fill, fast corner, moved by -0.041 ns, to +0.055 ns
  (+0.057 ns without the fill) on the output ``pass_out[120]``: the
  pass-through's output registers now get their clock up to 0.094 ns (slow)
  and 0.070 ns (fast) before the registers' mean, which sets the port budgets
  (sign-off's port skew; first rebuild 0.054 and 0.055 ns), so their outputs
  change that much earlier against the budget's hold.
  Sign-off's own output hold on the same path is +0.154 ns at the fast
  corner.

Own checks
----------

.. code-block:: text

    check-scan-shift        17 passed, 0 failed
    check-reset             7 passed, 0 failed
    check-passthrough       10 passed, 0 failed
    check-layout            42 passed, 0 failed
    check-fill-timing       2 passed, 0 failed
    check-clocks            11 passed, 1 failed
    handoff-check-sdc       4 passed, 0 failed
    handoff-check-liberty   1055 passed, 20 known limits, 0 failed (slow); 656 passed, 1 known limit (fast)
    handoff-check-lef       7 passed, 0 failed
    handoff-check-spef      FAIL  no sign-off figures (the recording run was killed); run again with them:
                            slow setup -0.4 ps from sign-off, fast hold -32.5 ps (+0.0705 ns against +0.1030 ns)
    handoff-check-pins      PASS  pins equal release 1.1's: 545 rows
    cell classes            PASS, every instance classified
    antenna-strict          PASS  31 rules, 0 violations

The clock check at the slow corner::

    PASS  insertion clk slow       latest 2.138 ns, limit 2.400 ns
    PASS  clock slew clk slow      8195 pins, slowest edge 0.110 ns at spare_42_flop_0/CLK, limit 1.000 ns
    FAIL  skew clk slow setup      15701 pairs, +0.112 / -0.393 ns, 6 beyond 0.350 ns (least slack +1.194 ns)
    PASS  sram skew clk slow setup 3352 pairs, +0.668 / -0.926 ns, 0 beyond 0.350 ns of the 0.750 ns lead
    PASS  skew clk slow hold       15717 pairs, +0.319 / -0.082 ns, 0 beyond 0.350 ns
    PASS  sram skew clk slow hold  3352 pairs, +0.940 / -0.710 ns, 0 beyond 0.350 ns of the 0.750 ns lead

The six setup pairs are launched by bits 119, 121 and 127 of the lane
control's ``load_words`` (design review C17; pending list).
Registers reach 1.845 to 2.138 ns (mean 1.943 ns) at the slow corner and
0.822 to 0.994 ns (mean 0.900 ns) at the fast one; the SRAM clock pins
1.184 to 1.283 ns and 0.554 to 0.644 ns.

Ten worst setup paths
---------------------

The first five, slow corner, functional mode, from ``make worst-paths`` on
this build (launch and capture clock arrivals in ns):

.. code-block:: text

    u_detector.low_square[46]            -> u_detector.power[61]                      2.052 2.017 +0.245 logic depth, 33 cells
    g_lane[0].u_lane.correlation_q_10[3] -> g_lane[0].u_lane.scaled_q_high_11[31]    2.059 2.008 +0.249 logic depth, 30 cells
    u_ifft.later_phase[1]                -> u_ifft.u_second_multiplier.imag_cosine_high[21]  2.097 1.834 +0.250 clock skew -0.26 ns, capture gated
    u_ifft.later_phase[1]                -> u_ifft.u_second_multiplier.real_sine_low[22]     2.097 1.836 +0.251 clock skew -0.26 ns, capture gated
    u_registers.gain_shift[0]            -> g_lane[1].u_lane.whitened_q_13[2]         2.013 1.894 +0.251 logic depth, 30 cells

The lanes' pointer paths into the correlation, which led release 2.1's and
the first rebuild's lists, are no longer among the first five; the inverse
FFT's phase register to its second multiplier now pays 0.26 ns of skew.

Pictures
--------

``runs/layout.png`` (routed layout) and ``runs/clock_tree.png`` (the clock
distribution) are drawn from this build's final layout.

The hand-off SPEF check's fast-corner hold is that of the output
``pass_out[120]`` under the hand-off constraints (+0.07 ns against its port
budget, timed again by hand in a session on the hand-off netlist and SPEF),
while sign-off's figure that it is compared with is the register hold
(+0.103 ns); sign-off's own output hold on that path is +0.154 ns.
In the first rebuild the outputs were not the worst hold endpoints, and the
two figures agreed.

Further checks on the build
---------------------------

``make test-own-checks HANDOFF_SIGNOFF=build/signoff/kanyakumari/report.json``
on this build, after the release run: every planted fault caught (own
checks, hand-off checks, pin table, white-box run, gating checks, the edge
bench's planted mutants, antenna summary), 170 s.
Run first without the variable, it stopped at the hand-off SPEF check's
planted fault, since the target's default sign-off report is the one that
``make handoff-signoff-slack`` writes, which this build does not have; the
target needs the variable, or that run, outside ``make signoff``.

``make equivalence-final`` (the folded netlist of the final layout against
the RTL), run beside the release run: EQUIVALENT, 128 s.
