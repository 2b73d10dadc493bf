Clean rebuild and sign-off of release 2.0
=========================================

A fresh clone of commit 7c18cb9 was built into an empty build folder by
``make signoff SIGNOFF_ARGS=--record``.
The machine's disk filled while the hand-off views were extracted, which
stopped every process; the synthesis, the layout stages and the GDS had
finished, and the GDS ended with its closing record.
After space was freed, the clone was brought to commit 90ced83, whose
changes touch no input of the layout stages (the tool README, the gating
checks and CI), the cut-short SPEF was deleted, and ``make signoff
SIGNOFF_ARGS=--record`` went on from the hand-off views: the stage stamps
hold the content of every input, so no stage ran again.
That sign-off run failed on one item only, a pending row that named the power
goal as ``power_mw/max`` where sign-off names it ``power_mw``; the row was
corrected at commit 87a2349 and the sign-off run was made again on the same
build, with ``--record``.
Every own check, hand-off check, the worst paths and the cell count ran in the
same ``make signoff`` and passed.

Sign-off
--------

The second run, at commit 87a2349 on the same build:

.. code-block:: text

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  placement    3 of 3 items passed, 54 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  antenna      1 of 1 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 129 s
    PASS  bench        16 of 16 items passed, 138 s
    PASS  crossings    8 of 8 items passed, 147 s
    PASS  grid         7 of 7 items passed, 154 s
    PASS  parasitics   3 of 3 items passed, 212 s
    PASS  electrical   19 of 19 items passed, 215 s
    PASS  slack        42 of 42 items passed, 218 s
    PASS  corners      12 of 12 items passed, 224 s
    PASS  coverage     3 of 3 items passed, 251 s
    PASS  exceptions   3 of 3 items passed, 367 s
    PASS  clocks       16 of 16 items passed, 367 s
    PASS  constrained  19 of 19 items passed, 367 s
    PASS  sdc          21 of 21 items passed, 371 s
    PASS  macros       11 of 11 items passed, 387 s
    PASS  gatesim      24 of 24 items passed, 459 s
    PASS  mutants      2 of 2 items passed, 554 s
    PASS  power        4 of 4 items passed, 590 s
    PASS  routing      6 of 6 items passed, 637 s
    PASS  ir           2 of 2 items passed, 742 s
    PASS  rtl          7 of 7 items passed, 891 s
    PASS  lvs          10 of 10 items passed, 954 s
    PASS  drc          3 of 3 items passed, 1273 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        4 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN kanyakumari (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, leve


The first run's 27 passing checks gave the same figures: setup +0.235 ns
(functional mode, slow corner), +18.4 ns (shift), hold +0.164 ns (slow) and
+0.098 ns (fast), IR drop 0.93% on ``VDD`` and 0.98% on ``VSS`` at 234.4 mW,
DRC with density, LVS and antennas clean, MBIST of all 16 macros on the final
netlist (24 of 24 items), coverage 99.3% of lines and 98.7% of branches,
mutants 30 of 30 and control 18 of 20.

Clock tree, release 1.x against release 2.0
-------------------------------------------

Slow corner, extracted parasitics, ``make check-clocks`` on each final
layout (release 1.x's figures from its own runs).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.x
     - release 2.0
   * - latest register insertion
     - 3.342 ns
     - 1.936 ns (registers 1.712 to 1.936, mean 1.827 ns)
   * - SRAM clock pins
     - asked 0.25 ns early
     - 0.921 to 1.060 ns, mean 0.988 ns (lead 0.84 ns on the mean)
   * - skew of timed pairs, setup / hold
     - -0.934 / +0.804 ns
     - -0.344 / +0.337 ns, SRAM pairs within 0.35 ns of the 0.75 ns lead
   * - clock gate outputs (lanes, inverse FFT, detector)
     - 1.92 to 2.38 ns
     - 0.65 to 0.84 ns for the lanes; gated branch means within -0.07 /
       +0.09 ns of the free-running mean 1.808 ns
   * - slowest clock edge at a register or SRAM pin
     - not measured
     - 0.302 ns (limit 1.0 ns)
   * - tree cells
     - 2,047 (tree builder)
     - 32 trunk cells (root, 2 spines, 7 feeders, 6 taps, 16 macro
       buffers), 1,928 leaf-level cells, 143 delay cells
   * - cells from the pin to a register
     - not recorded
     - root, spine, feeder, delay cells, tap or gate, 3 to 4 leaf levels
   * - clock network power (sign-off ``power``)
     - 22.6 mW
     - 21.7 mW
   * - hold cells
     - 3,216
     - 2,199

Ten worst setup paths
---------------------

.. list-table::
   :header-rows: 1
   :widths: 32 36 10 10 12

   * - start
     - end
     - skew cost (ns)
     - slack (ns)
     - limited by
   * - ``u_spectrum_input.energy_restart[3]``
     - ``u_spectrum_input.energy[23]``
     - 0.096
     - +0.235
     - 29 cells
   * - ``g_lane[0].u_lane.template_stage[8][2]``
     - ``g_lane[0].u_lane.correlation_q_low_9[16]``
     - 0.089
     - +0.250
     - 27 cells
   * - ``g_lane[0].u_lane.template_stage[8][2]``
     - ``g_lane[0].u_lane.correlation_q_low_9[17]``
     - 0.089
     - +0.251
     - 27 cells
   * - ``g_lane[0].u_lane.u_reciprocal.reciprocal[1]``
     - ``g_lane[0].u_lane.scaled_i_low_11[31]``
     - 0.021
     - +0.252
     - 27 cells
   * - ``u_ifft.twiddle_cosine[0][9]``
     - ``u_ifft.u_first_multiplier.real_cosine_high[21]``
     - 0.010
     - +0.254
     - 24 cells
   * - ``g_lane[2].u_lane.template_stage[8][3]``
     - ``g_lane[2].u_lane.correlation_q_low_9[17]``
     - 0.049
     - +0.256
     - 27 cells
   * - ``u_registers.gain_shift[1]``
     - ``g_lane[1].u_lane.whitened_q_13[2]``
     - 0.073
     - +0.257
     - 33 cells
   * - ``g_lane[2].u_lane.template_stage[8][3]``
     - ``g_lane[2].u_lane.correlation_i_high_9[15]``
     - 0.051
     - +0.257
     - 24 cells
   * - ``g_lane[1].u_lane.template_stage[8][9]``
     - ``g_lane[1].u_lane.correlation_i_low_9[17]``
     - 0.053
     - +0.258
     - 26 cells
   * - ``g_lane[1].u_lane.template_stage[8][9]``
     - ``g_lane[1].u_lane.correlation_i_low_9[16]``
     - 0.053
     - +0.258
     - 26 cells

The skew cost is the launch clock's arrival less the capture clock's; in
release 1.x five of the ten worst paths lost 0.15 to 0.18 ns to it, and in
release 2.0 none loses more than 0.1 ns.
Every path is limited by its logic depth.

Cells and power by class
------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - class
     - release 1.x cells
     - release 2.0 cells
     - release 2.0 power (mW)
   * - macros
     - 16
     - 16
     - 88.52
   * - flops
     - 8,199 (8,200 in 1.1)
     - 8,232
     - 75.22
   * - synthesized logic, inverters and buffers
     - 65,165
     - 65,183
     - 31.22
   * - clock tree, trunk, delay cells
     - 2,047
     - 2,103
     - 21.49
   * - setup buffers and rebuilt logic
     - 7,324
     - 6,484
     - 8.89
   * - slew, fanout and capacitance buffers
     - 5,511
     - 5,660
     - 6.00
   * - hold cells
     - 3,216
     - 2,199
     - 1.14
   * - clock gates
     - 7
     - 43
     - 0.18
   * - spare cells, port buffers, tie cells, decap, fill
     - as in release 1.x
     - 2,244, 486, 3,621, 6,884, 140,866
     - 1.76
   * - total
     - 
     - 
     - 234.42 (release 1.x 242.4)

Release 2.0 has 76,299 cells after synthesis (the capture gates, read
strobes and bank gates added 32 flops and 36 gates).

Pictures: ``runs/layout.png`` (routed layout), ``runs/floorplan.png`` (units
in colour) and ``runs/clock_tree.png`` (the trunk in red, gated branches in
green, leaf levels in yellow).

Not run or open
---------------

* The kit's extra DRC rules and the stricter antenna deck were not run on this
  GDS.
* Power stands at 234.4 mW against the locked 230 mW; the run record of the
  clock tree and power steps gives the attempts, and ``signoff/pending``
  holds the row.
* A release run (``--release``) was not made, since nothing may be open in
  it.
