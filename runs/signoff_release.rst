Clean rebuild, sign-off and release 1.0
=======================================

The block was built from a fresh clone of commit 1c16132 into an empty
build folder with one command, ``make signoff SIGNOFF_ARGS=--record``, which
ran synthesis, every layout stage, the GDS merge, the hand-off views, the
whole sign-off run and then the own checks, the hand-off checks, the worst
paths and the cell count.
It ended with exit 0 and SIGNOFF PASS (29 checks passed; frozen, rebuilt,
levels, faults and record not applicable) in 43 min 52 s.
The final DEF of this build is bit for bit the one that the working tree had
built stage by stage from the same scripts, and the pin table that the
hand-off regenerates was unchanged.
The figures it wrote to ``runs/signoff.csv`` were committed as d97f580, and
the release run, ``signoff run signoff/kanyakumari.toml --release``, was
then made on the same build at that commit.

.. list-table:: Stage times of the clean rebuild
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 6
   * - floorplan, scan swap, grid
     - 2
   * - global placement, scan stitching, detailed placement
     - 15
   * - spare cells
     - 10
   * - clock tree
     - 23
   * - global route
     - 14
   * - detailed route
     - 7
   * - routed repair at the corners (two rounds)
     - 150
   * - fill cells and final reports
     - 38
   * - GDS merge with metal and active fill
     - 591
   * - hand-off views
     - about 120
   * - sign-off, whole run
     - 1,478
   * - own checks, hand-off checks, worst paths, cell count
     - 214

Sign-off
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 183 s
   PASS  clocks       16 of 16 items passed, 374 s
   PASS  gatesim      24 of 24 items passed, 415 s
   PASS  mutants      2 of 2 items passed, 456 s
   PASS  ir           2 of 2 items passed, 851 s
   PASS  lvs          10 of 10 items passed, 1112 s
   PASS  drc          3 of 3 items passed, 1467 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... setup_slack_ns=0.21869 hold_slack_ns=0.095681 power_mw=242.4 ...
   SIGNOFF PASS kanyakumari: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Main figures, before and after this work
   :header-rows: 1

   * - figure
     - first filled layout
     - clean rebuild
   * - setup, functional mode, slow corner
     - +0.087 ns
     - +0.219 ns
   * - hold, fast corner
     - +0.107 ns
     - +0.096 ns
   * - setup at the slow corner with the fill as grounded metal
     - +0.047 ns
     - +0.075 ns
   * - static drop, VDD / VSS
     - 0.99% / 1.03%
     - 0.99% / 1.03% (12.3 mV)
   * - power at the peak workload
     - 242.4 mW
     - 242.4 mW
   * - standard cells, without fill and decap
     - 98,408
     - 97,790
   * - hold cells
     - 3,859
     - 3,216
   * - cell area (sign-off)
     - 1.4435 mm2
     - 1.4388 mm2

The flow's timing and sign-off's agree on this database.
The final netlist, timed by the router's timer with the flow's corner
extraction and the written constraints, one corner a session (the hand-off
check of the SPEF), gives:

.. list-table:: Functional mode, flow against sign-off
   :header-rows: 1

   * - corner
     - setup, flow
     - setup, sign-off
     - hold, flow
     - hold, sign-off
   * - slow
     - +0.2183 ns
     - +0.2187 ns
     - +0.1870 ns
     - +0.1866 ns
   * - fast
     - +2.5367 ns
     - +2.5365 ns
     - +0.0957 ns
     - +0.0957 ns

The finishing stage's own report, with both corners loaded in one session,
reads the same but for setup at the fast corner (+2.569 ns), a port path
whose budget then counts from the reference pin chosen at the slow corner.

Worst paths
-----------

Ten worst setup paths of the functional mode at the slow corner and ten
worst hold paths at the fast corner, one per endpoint (``make worst-paths``,
hand-off parasitics; clock arrivals in ns, capture with the reconvergence
pessimism removed).

.. list-table:: Setup, slow corner
   :header-rows: 1

   * - start
     - end
     - launch
     - capture
     - slack
     - limited by
   * - ``u_ifft.later_phase[1]``
     - ``u_ifft.u_first_multiplier.imag_cosine_low[22]``
     - 2.992
     - 2.844
     - +0.218
     - logic depth, 34 cells
   * - ``u_ifft.twiddle_cosine[0][9]``
     - ``u_ifft.u_first_multiplier.real_cosine_high[21]``
     - 2.921
     - 2.918
     - +0.226
     - logic depth, 28 cells
   * - ``g_lane[1].u_lane.u_power.power[4]``
     - ``g_lane[1].u_lane.noise_7[15]``
     - 2.794
     - 2.766
     - +0.231
     - logic depth, 30 cells
   * - ``u_ifft.later_phase[1]``
     - ``u_ifft.u_first_multiplier.real_cosine_low[21]``
     - 2.992
     - 2.822
     - +0.247
     - clock skew -0.17 ns into the gated branch
   * - ``u_ifft.later_phase[1]``
     - ``u_ifft.u_first_multiplier.imag_sine_high[21]``
     - 2.992
     - 2.839
     - +0.248
     - clock skew -0.15 ns into the gated branch
   * - ``u_ifft.later_phase[1]``
     - ``u_ifft.u_second_multiplier.imag_cosine_high[21]``
     - 2.992
     - 2.813
     - +0.252
     - clock skew -0.18 ns into the gated branch
   * - ``u_ifft.later_phase[1]``
     - ``u_ifft.u_first_multiplier.imag_cosine_low[23]``
     - 2.992
     - 2.833
     - +0.254
     - clock skew -0.16 ns into the gated branch
   * - ``u_ifft.later_phase[1]``
     - ``u_ifft.u_second_multiplier.real_cosine_high[20]``
     - 2.992
     - 2.817
     - +0.255
     - clock skew -0.18 ns into the gated branch
   * - ``g_lane[1].u_lane.u_reciprocal.reciprocal[9]``
     - ``g_lane[1].u_lane.scaled_q_high_11[32]``
     - 2.780
     - 2.764
     - +0.256
     - logic depth, 34 cells
   * - ``fb1.macro``
     - ``fb1.a_q[22]``
     - 2.689
     - 2.843
     - +0.256
     - SRAM read, 5.66 ns

.. list-table:: Hold, fast corner
   :header-rows: 1

   * - start
     - end
     - launch
     - capture
     - slack
     - limited by
   * - ``g_lane[2].u_lane.sb_ren``
     - ``sb2.macro``
     - 1.086
     - 1.015
     - +0.096
     - hold into the SRAM
   * - ``g_lane[3].u_lane.acc_a_ren``
     - ``acc3.macro``
     - 1.124
     - 1.026
     - +0.098
     - hold into the SRAM
   * - ``g_lane[3].u_lane.sb_ren``
     - ``sb3.macro``
     - 1.091
     - 1.017
     - +0.099
     - hold into the SRAM
   * - ``g_lane[0].u_lane.acc_b_wen``
     - ``acc0.macro``
     - 1.096
     - 1.036
     - +0.102
     - hold into the SRAM
   * - ``u_passthrough.pass_out[96]``
     - ``pass_out[96]``
     - 1.117
     - 1.234
     - +0.102
     - output budget
   * - ``g_lane[0].u_lane.sb_addr[0]``
     - ``sb0.macro``
     - 1.076
     - 0.986
     - +0.104
     - hold into the SRAM
   * - ``fb3.b_q[13]``
     - ``u_ifft.fb_b_din[70]``
     - 1.192
     - 1.265
     - +0.106
     - direct register to register
   * - ``u_passthrough.pass_out[110]``
     - ``pass_out[110]``
     - 1.117
     - 1.234
     - +0.106
     - output budget
   * - ``u_passthrough.pass_out[116]``
     - ``pass_out[116]``
     - 1.117
     - 1.234
     - +0.106
     - output budget
   * - ``haddr[10]``
     - ``u_ahb_slave.req_word[8]``
     - 0.482
     - 0.543
     - +0.109
     - input budget

Setup is set by logic depth in the inverse FFT's complex multipliers and in
the lanes, within 40 ps of one another.
Five of the ten lose 0.15 to 0.18 ns of skew because their launch register,
``u_ifft.later_phase[1]``, sits on a leaf about 0.3 ns later than the clock's
mean, while the gated multiplier registers are 0.1 ns later than the mean.
Evening the tree out was tried (the run record of the corner work) and cost
setup elsewhere, so the tree was left as it is.
Hold is set by the SRAM inputs, whose clock pins lead by 0.25 ns, and by
the port budgets, all near the 0.05 ns margin of the routed repair plus the
0.05 ns between repair and the final routes.

Own checks
----------

.. code-block:: text

   check-scan-shift        3 s  17 passed, 0 failed
   check-reset             1 s  7 passed, 0 failed
   check-passthrough       8 s  10 passed, 0 failed
   check-layout            3 s  42 passed, 0 failed
   check-fill-timing     124 s  2 passed, 0 failed
   check-clocks           29 s  18 passed, 0 failed
   handoff-check-sdc        4 passed, 0 failed (each mode and corner)
   handoff-check-liberty    1056 passed, 19 known limits, 0 failed; inputs at the writer's loads 656 passed, 1 known limit
   handoff-check-lef        7 passed, 0 failed
   handoff-check-spef       2 passed, 0 failed
   cell classes: PASS, every instance classified

The fill check, with the GDS's metal fill as grounded shapes:

.. code-block:: text

   NOTE  worst slack without fill: setup slow +0.218 ns, hold slow +0.187 ns, setup fast +2.569 ns, hold fast +0.096 ns
   NOTE  worst slack with fill: setup slow +0.075 ns, hold slow +0.194 ns, setup fast +2.542 ns, hold fast +0.099 ns
   NOTE  setup at slow, 100 worst endpoints: shift min -0.194, mean -0.064, max -0.007 ns
   NOTE  hold at fast, 100 worst endpoints: shift min -0.009, mean +0.003, max +0.023 ns

The clock check (limits: 3.5 ns of insertion, skew on shared paths within
0.15 ns plus a third of the mean insertion):

.. code-block:: text

   NOTE  insertion clk slow       8303 registers, midway between early and late: min 2.477 mean 2.698 max 3.342 ns
   NOTE  insertion clk fast       8303 registers, midway between early and late: min 1.067 mean 1.206 max 1.444 ns
   PASS  skew clk slow setup      16066 pairs, +0.357 / -0.934 ns, 0 beyond 1.040 ns
   PASS  skew clk fast setup      16065 pairs, +0.158 / -0.382 ns, 0 beyond 0.548 ns
   PASS  skew hclk slow setup     119 pairs, +0.001 / -0.065 ns, 0 beyond 0.472 ns

Each own check was seen to fail on its planted faults (``make
test-own-checks``), on this layout.

The kit's extra DRC rules
-------------------------

The release run leaves the kit's extra rules out at this size, so they were
run once on the same filled GDS through a variant of the configuration,
``signoff run signoff/kanyakumari_extra_rules.toml --only drc`` with its own
output folder, beside the record run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3131 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   deck: ran 862 KLayout rules, density (590 without the extra rules)

No marker was found, so nothing had to be mended in the layout.

The kit's antenna deck counts a net as protected where any diode area is on
it, also one that only a higher metal joins, so it was also run once by hand
on the same GDS in a copy outside the repository with that exemption taken
out (every gate's ratio counted, as for a net without a diode).
It ran for 29 min 51 s over Metal1 to TopMetal2 and their vias and reported
no item in any of its categories.

Release
-------

The figures of the record run were committed (d97f580), the clone was
brought to that commit, and the release run was made on the same build:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   figures: ... setup_slack_ns=0.21869 hold_slack_ns=0.095681 power_mw=242.4 ...
   SIGNOFF PASS kanyakumari: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 23 min 22 s, with ``signoff/pending`` empty, and its report is the
source of the tape-out checklist.
Release 1.0 is commit d97f580.
