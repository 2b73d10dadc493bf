Clean rebuild and sign-off of release 2.1
=========================================

A fresh clone of commit 795774c was built into an empty build folder by one
``make signoff SIGNOFF_ARGS=--record``, which ran through without a stop:
synthesis 18 s, placement to routing about 7 minutes, the routed repair
287 s, the GDS merge 1,074 s, sign-off 2,509 s and the own and hand-off
checks 764 s, with other runs sharing the machine.
A first clone of the commit before (9731924, which still held the power row
in ``signoff/pending``) built the same layout: its DEF is identical and its
GDS equal by ``strmcmp``, so the kit's extra DRC rules and the stricter
antenna deck were run on that GDS; its own sign-off run was stopped by the
machine's memory running out while the two runs overlapped.

Sign-off
--------

.. code-block:: text

    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    figures: power_mw=227.9 setup_slack_ns=0.25676 hold_slack_ns=0.093009 synth_cells=77543
    SIGNOFF PASS kanyakumari: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup +0.257 ns (functional mode, slow corner), +18.6 ns (shift), hold
+0.189 ns (slow) and +0.093 ns (fast), IR drop 0.93% on ``VDD`` and 0.97% on
``VSS`` at 227.9 mW, DRC with density, LVS and antennas clean, MBIST of all
16 macros on the final netlist, coverage 99.3% of lines and 98.7% of
branches, mutants 30 of 30 and control 18 of 20 (survivors 93 and 97, as in
release 2.0).

Own and hand-off checks
-----------------------

.. code-block:: text

    check-scan-shift        17 passed, 0 failed
    check-reset             7 passed, 0 failed
    check-passthrough       10 passed, 0 failed
    check-layout            42 passed, 0 failed
    check-fill-timing       2 passed, 0 failed
    check-clocks            8 passed, 4 failed
    handoff-check-liberty   1055 passed, 18 known limits, 2 failed (slow and fast)

The metal fill as grounded metal takes setup to +0.050 ns and hold at the
fast corner to +0.096 ns.
The clock check fails on four items, each by a few picoseconds::

    FAIL  insertion clk slow       latest 2.409 ns, limit 2.400 ns
    FAIL  skew clk slow setup      15701 pairs, +0.160 / -0.357 ns, 1 beyond 0.350 ns
    FAIL  sram skew clk slow setup 3352 pairs, +0.925 / -1.132 ns, 63 beyond 0.350 ns of the 0.750 ns lead
    FAIL  skew clk slow hold       15711 pairs, +0.362 / -0.158 ns, 2 beyond 0.350 ns

Registers reach 1.805 to 2.409 ns (mean 1.977 ns) and the SRAM clock pins
1.061 to 1.199 ns; release 2.0 had 1.712 to 1.936 ns.
The latest registers stand in the lanes' large gated trees (lanes 2 and 3,
562 registers each, whose leaves spread over about 0.4 ns), and every failing
pair has one end there.
The balance step takes such a tree by the buffers below its gate, so neither
its mean nor its spread is set by the step.
A fix needs the clock scripts to balance a large gated tree by its registers
again, or to split it, and a new layout; it is left open.
Every failing pair still has slack (+5.4 ns for setup, +0.55 ns for hold).

The hand-off model check failed on the setup of ``det_ready`` and ``hwrite``
(the model 0.057 ns and 0.014 ns above the flat block at the slow corner),
which follow the output loads as the other address-phase inputs do: with the
flat block under the model's loads they agree to 0.01%.
Both were added to the check's list of load-dependent figures at commit
89350c4, and the hand-off checks were run again on the same build.

Release run and checks on the same build
----------------------------------------

``signoff run signoff/kanyakumari.toml --release`` on the same build, into its
own folder: ``SIGNOFF PASS kanyakumari: 29 passed`` with the release bars
(the edge bench not counted), setup +0.257 ns and +17.8 ns in shift, the
other figures as above.
The tape-out checklist of release 2.1 is generated from that run.
On the same build, after the two hand-off figures were listed, ``make
test-own-checks`` passed in full (every planted fault of the own checks, the
hand-off checks, the pin table, the white-box run, the gating checks with
three gates held open, the edge bench's nine planted mutants and the antenna
summary; the edge bench's planted noise-read mutant was first moved to the
read's new stage at commit c5b3277), and ``make equivalence
equivalence-final`` proved the placed and the final netlists equal to the
RTL.
The stricter antenna deck found no violation of its 31 rules on the GDS.
The kit's extra DRC rules were started on it at the same time and had not
finished two hours later; they were not judged.

Ten worst setup paths
---------------------

Slow corner, functional mode, from ``make worst-paths`` on the same build.

.. list-table::
   :header-rows: 1
   :widths: 32 36 10 10 12

   * - start
     - end
     - skew cost (ns)
     - slack (ns)
     - limited by
   * - ``g_lane[1].u_lane.bin_pointer[3]``
     - ``g_lane[1].u_lane.correlation_q_low_9[17]``
     - 0.208
     - +0.256
     - clock skew -0.21 ns, capture gated
   * - ``g_lane[1].u_lane.bin_pointer[3]``
     - ``g_lane[1].u_lane.correlation_q_low_9[16]``
     - 0.208
     - +0.256
     - clock skew -0.21 ns, capture gated
   * - ``u_spectrum_input.g_power[0].u_power.power[1]``
     - ``u_spectrum_input.energy[21]``
     - 0.183
     - +0.260
     - clock skew -0.18 ns
   * - ``u_ifft.twiddle_cosine[1][9]``
     - ``u_ifft.u_second_multiplier.imag_cosine_high[21]``
     - 0.001
     - +0.260
     - logic depth, 29 cells
   * - ``u_ifft.twiddle_cosine[1][9]``
     - ``u_ifft.u_second_multiplier.real_cosine_high[21]``
     - 0.016
     - +0.260
     - logic depth, 26 cells
   * - ``g_lane[2].u_lane.u_reciprocal.reciprocal[7]``
     - ``g_lane[2].u_lane.scaled_i_high_11[32]``
     - 0.013
     - +0.261
     - logic depth, 30 cells
   * - ``u_ifft.twiddle_cosine[1][9]``
     - ``u_ifft.u_second_multiplier.real_cosine_high[20]``
     - 0.016
     - +0.266
     - logic depth, 26 cells
   * - ``g_lane[0].u_lane.u_reciprocal.correction_2[2]``
     - ``g_lane[0].u_lane.u_reciprocal.reciprocal[13]``
     - 0.024
     - +0.273
     - logic depth, 30 cells
   * - ``g_lane[3].u_lane.bin_pointer[1]``
     - ``g_lane[3].u_lane.correlation_q_low_9[17]``
     - 0.215
     - +0.273
     - clock skew -0.21 ns, capture gated
   * - ``g_lane[3].u_lane.bin_pointer[1]``
     - ``g_lane[3].u_lane.correlation_q_low_9[16]``
     - 0.214
     - +0.274
     - clock skew -0.21 ns, capture gated

The skew cost is the launch clock's arrival less the capture clock's.
The lanes' correlation paths start at the one-hot bin pointer, on the taps'
tree, and end in the lane's large gated tree, which arrives 0.21 ns earlier.

Cells and power by class
------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - class
     - release 2.0 cells
     - release 2.1 cells
     - release 2.1 power (mW)
   * - macros
     - 16
     - 16
     - 88.13
   * - flops
     - 8,232
     - 8,028
     - 67.26
   * - synthesized logic, inverters and buffers
     - 65,183
     - 66,500
     - 32.52
   * - clock tree, trunk, delay cells, gates
     - 2,146
     - 2,225
     - 21.91
   * - setup buffers and rebuilt logic
     - 6,484
     - 6,568
     - 9.35
   * - slew, fanout and capacitance buffers
     - 5,660
     - 4,997
     - 5.49
   * - hold cells
     - 2,199
     - 3,178
     - 1.47
   * - spare cells, port buffers, tie cells, decap, fill
     - 2,244, 486, 3,621, 6,884, 140,866
     - 2,244, 470, 3,565, 6,917, 137,693
     - 1.79
   * - total
     -
     -
     - 227.90 (release 2.0 234.42)

Release 2.1 has 77,543 cells after synthesis and 8,028 flops in 16 scan
chains of 529 or 530 (``clk``) and one of 84 (``hclk``).

Pictures: ``runs/layout.png`` (routed layout), ``runs/floorplan.png`` (units
in colour) and ``runs/clock_tree.png`` (the trunk in red, gated branches in
green, leaf levels in yellow).
