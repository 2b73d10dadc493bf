Power steps of release 2.1
==========================

Release 2.0 missed the peak-workload power goal, 234.42 mW against 230 mW.
Release 2.1 closes it with register-transfer changes found in the power report
by unit and by register group, on release 2.0's footprint and clock
distribution.
Every figure below is sign-off's ``power`` check (typical corner, the
workload's peak window of 1,325 cycles, 124,246 to 133,576 ns) on a layout
built from synthesis to the finished database, read by ``make power-tables``
(``scripts/power_groups.py`` and ``scripts/register_groups.py``).
Timing is sign-off's ``slack`` on the same layout.

Starting point
--------------

Release 2.0 (commit 6ae716b) was built again from an empty build folder and
gave the recorded 234.42 mW, setup +0.235 ns and hold +0.098 ns.
By unit, with every cell that carries no unit in its name given to the unit
that its loads belong to:

.. list-table:: Release 2.0, power by unit
   :header-rows: 1

   * - unit
     - cells
     - mW
   * - memory wrappers (16 macros 88.52 mW, capture registers 6.55 mW)
     - 5,676
     - 97.55
   * - inverse FFT
     - 17,424
     - 22.21
   * - clock tree (trunk, taps, gates, leaves, delay cells)
     - 2,223
     - 21.66
   * - lanes 0 to 3
     - 12,214 / 12,037 / 12,247 / 11,867
     - 17.41 / 17.28 / 17.83 / 17.21
   * - spectrum input
     - 6,467
     - 10.15
   * - pass-through
     - 1,759
     - 8.05
   * - lane control
     - 628
     - 1.53
   * - spare cells
     - 2,244
     - 1.10
   * - MBIST
     - 552
     - 0.86
   * - detector
     - 5,389
     - 0.67
   * - registers
     - 1,343
     - 0.62
   * - AHB slave
     - 506
     - 0.23

The lanes and the inverse FFT hold 92 mW between them.
Inside them, by register group (the four lanes together), with the share of
the window's cycles in which the group is clocked and the mean share in
which a bit changes:

.. list-table:: Release 2.0, largest register groups
   :header-rows: 1

   * - group
     - bits
     - mW
     - clocked
     - changes
   * - lanes ``bin_stage[4:8]``
     - 640
     - 7.78
     - 95.1%
     - 44.1%
   * - lanes ``template_stage[6:8]``
     - 192
     - 2.41
     - 95.1%
     - 43.9%
   * - lanes ``scaled_i_12``, ``scaled_q_12``
     - 320
     - 4.01
     - 95.1%
     - 43.5%
   * - lanes ``scaled_*_11``
     - 520
     - 6.17
     - 95.1%
     - 43.5%
   * - lanes ``correlation_*``
     - 480
     - 6.09
     - 95.1%
     - 44.1%
   * - lanes ``acc_b_din``
     - 128
     - 1.54
     - 95.1%
     - 45.8%
   * - lanes ``noise_6``
     - 64
     - 0.66
     - 95.1%
     - 27.2%
   * - lanes ``template_word``
     - 64
     - 0.40
     - 100%
     - 0%
   * - inverse FFT ``fb_b_din``, ``fb_b_addr``
     - 160
     - 1.96
     - 100%
     - 49.0% / 17.2%
   * - inverse FFT ``pair``, ``pair_previous``
     - 128
     - 1.96
     - 100%
     - 48.6%
   * - inverse FFT ``sum_real``, ``sum_imag``
     - 136
     - 1.37
     - 100%
     - 28.6%
   * - inverse FFT ``scaled``
     - 128
     - 1.10
     - 100%
     - 23.7%

Most lane groups are the arithmetic itself and change in 44% of the cycles,
as the workload's data do.
Three kinds were not: a bin and a template word carried unchanged through
five and three stages, registers clocked in every cycle that load in only
some, and a word that loads in every cycle although only template writes use
it.

Two other levers were measured on the workload before anything was built and
dropped: a noise write whose value is unchanged (180 to 269 of 10,240 a lane,
worth under 0.2 mW of macro power) and an accumulator write of a zero addend
(none of 9,600 a lane).

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 18 18

   * - step
     - change
     - power (mW)
     - setup / hold (ns)
     - largest moves (mW)
   * - 2.0
     - release 2.0, rebuilt
     - 234.42
     - +0.235 / +0.098
     -
   * - 1
     - lane delays held in place (four 32-bit and two 16-bit gated entries a
       lane, one-hot bin pointer), symbol-buffer and noise reads one cycle
       later
     - 229.79
     - +0.258 / +0.104
     - flops -6.65, setup buffers and logic +2.10, pass-through +1.38
   * - 2
     - gates on the inverse FFT's write banks and adders and on the lanes'
       template word
     - 227.92
     - +0.045 / +0.077
     - inverse FFT flops -1.71, template word -0.40
   * - 3
     - ``test_mode`` no longer timed in the flow's constraints
     - 228.39
     - +0.044 / +0.094
     - setup and hold cells +0.5
   * - 4
     - the inverse FFT's adders back on the datapath clock
     - 228.57
     - +0.251 / +0.064
     - adders +0.5

Step 1 took the lanes' delay registers from 10.85 to 3.47 mW (``bin_delay``
2.55 mW, clocked in 23.8% of the cycles; ``template_delay`` 0.92 mW, 47.5%).
Part of the gain went into setup repair: the bin power and the noise update
now start at the capture registers beside the macros, and the pass-through's
repeaters came out 1.4 mW higher in this placement.
A first layout of step 1 with a binary pointer (the plan as reviewed) was not
judged by sign-off; the review's finding P1 had the pointer made one-hot.

Step 2 took the write banks' registers from 1.96 to 1.21 mW (clocked 48.3%),
the adders from 2.47 to 2.08 mW (58.0%) and the template words from 0.40 to
0.004 mW, which the review had estimated at 1.9 mW together.

Step 2's setup slack fell to +0.045 ns, on ``u_ifft.later_phase[1]`` (the
multiplier's point select, fanout 128) into
``u_second_multiplier.imag_cosine_high[21]``.
The routed repair's log showed the cause (excerpt in the tools folder's
README): with ``test_mode`` timed against ``clk`` in the flow, the recovery
of the whole reset tree from that port was its worst endpoint, at +0.001 ns,
which it could not improve, so it stopped with 258 endpoints below its
0.25 ns margin.

``test_mode`` is static in both modes, which sign-off holds by case analysis,
so step 3 no longer times it in the flow.

Step 3 let the repair work on real paths, but it still stopped at +0.063 ns
in its first round, now on the lanes' correlation and noise update and on the
inverse FFT's multipliers, with about 0.3 ns of clock skew against each: the
capture registers, the bin pointer and the small gated trees of the delay
entries reach their registers at about 2.5 ns, the lanes' large gated trees
at about 2.25 ns.
``make check-fill-timing`` on that layout failed, -0.022 ns with the metal
fill as grounded metal (+0.043 ns without).
Two trials from the same placement did not help: letting the routed repair
spend more area for each picosecond stopped it at +0.022 ns, and a lag of
0.15 ns asked for the lanes' datapath gates changed nothing, because the
balance step takes a large gated tree by the buffers below its gate, which
the lag's pattern did not name.
Step 4 took the adders' gates out again, the one change of step 2 that put
new gated branches into the inverse FFT's datapath next to its multipliers:
the routed repair then reached +0.247 ns in its first round and sign-off gave
+0.251 ns, at 228.57 mW.
The adders' gates had saved about 0.2 mW in the layout; the two other gates
of step 2 stay.


Release
-------

The released layout (clean rebuild of commit 795774c, step 4's inputs with
the delay entries written as packed arrays, which changes the cell names)
gave 227.90 mW with setup +0.257 ns and hold +0.093 ns.
By class: macros 88.13 mW, flops 67.26 mW, synthesized logic 32.52 mW, clock
network 21.91 mW, setup repair 9.35 mW, slew, fanout and capacitance buffers
5.49 mW, hold cells 1.47 mW.
By unit: memory wrappers 97.08 mW, clock tree 21.98 mW, inverse FFT
21.14 mW, lanes 15.97, 15.53, 15.97 and 15.90 mW, spectrum input 10.31 mW,
pass-through 8.82 mW.
The lanes' delay entries take 3.45 mW (``bin_delay`` 2.52 mW, clocked in
23.8% of the cycles; ``template_delay`` 0.93 mW, 47.5%), the write banks
1.24 mW (48.3%) and the template words 0.02 mW.

Lever 2 of the plan (larger leaf clusters in the clock tree) and lever 3
(the setup, slew and fanout buffers at their cause) were not built: the
register changes closed the goal with 2.1 mW to spare, and each would have
needed a clock-script change and its review.
The pass-through's repeaters (8.8 mW) move by about 1.4 mW between
placements; its 130 bits cross the die in one cycle by the requirement.
