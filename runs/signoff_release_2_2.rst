Release 2.2: clean rebuild and sign-off
=======================================

A fresh clone of commit 15eeb20 was built into an empty build folder by one
uninterrupted ``make signoff SIGNOFF_ARGS=--record``.
While its sign-off run and own checks ran, the machine also ran the power
trial named below (a routed repair on eight threads and a power check) and the
equivalence proof of this build.
The trial's power check (sign-off with ``--only power``, 10.5 minutes) still
ran during the first eleven minutes of the extra DRC rules, which started at
18:29; after that they ran alone.
The layout reproduced the clock trial that the clock run record of release
2.2 ends with, to the last figure of the flow's stage reports.
Later commits change no input of the layout stages: the equivalence netlist,
the cell count and the documents.

Verdict: ``SIGNOFF FAIL kanyakumari (not signed off): 28 passed; failed:
goals``, on one item::

    FAIL  goals        4 of 5 items passed, 0 s
            fail power_mw: 231.23 (at most 230)

Every other check passed, among them ``slack``, ``clocks``, ``electrical``,
``ir``, ``drc`` (with density), ``lvs``, ``antenna``, ``equiv``, ``rtl``,
``gatesim`` (24 of 24, MBIST runs included), ``coverage`` and ``mutants``
(30 of 30 and 18 of 20).
``make signoff`` then ran the own checks, the hand-off checks, the worst
paths and the cell count, and last the kit's extra DRC rules.

Stage times
-----------

Synthesis 26 s, placement stages 86 s, clock tree 88 s, global route 47 s,
detailed route 25 s, routed repair with the clock round 692 s, finishing
140 s, GDS merge and fill 1,221 s, sign-off 3,117 s, own and hand-off checks
716 s, the kit's extra DRC rules 5,173 s; 194 minutes in all.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.1
   * - setup slack, func, slow corner with 5% OCV
     - +0.253 ns
     - +0.257 ns
   * - setup slack, shift
     - +18.6 ns
     - +18.6 ns
   * - hold slack, slow / fast corner
     - +0.227 / +0.091 ns
     - +0.189 / +0.093 ns
   * - with the metal fill as grounded metal, setup / hold
     - +0.059 / +0.090 ns
     - +0.050 / +0.096 ns
   * - peak-workload power
     - 231.23 mW (over 230 mW)
     - 227.90 mW
   * - static IR drop, VDD / VSS
     - 0.95% / 0.98%
     - 0.93% / 0.97%
   * - utilization; spares; decap
     - 51.88%; 2.23%, 145.1 um; 5.97%
     - 51.88%; 2.29%, 145.1 um; 6.09%
   * - cells after synthesis; flops
     - 77,543; 8,028
     - 77,543; 8,028

Setup moved by -0.004 ns and hold at the fast corner by -0.002 ns from release
2.1, on the lanes' paths from the bin pointer into the correlation and on a
lane's address into ``acc1``: the routed repair stopped at its 0.25 ns margin
in its third round, and the hold repair at its 0.05 ns margin plus what the
last routing took.
Hold at the slow corner gained 0.038 ns and the fill margin for setup
0.009 ns.

Own checks
----------

.. code-block:: text

    check-scan-shift        17 passed, 0 failed
    check-reset             7 passed, 0 failed
    check-passthrough       10 passed, 0 failed
    check-layout            42 passed, 0 failed
    check-fill-timing       2 passed, 0 failed
    check-clocks            12 passed, 0 failed
    handoff-check-sdc       4 passed, 0 failed
    handoff-check-liberty   1055 passed, 20 known limits, 0 failed (slow); 656 passed, 1 known limit (fast)
    handoff-check-lef       7 passed, 0 failed
    handoff-check-spef      2 passed, 0 failed
    handoff-check-pins      PASS  pins equal release 1.1's: 545 rows
    cell classes            FAIL, 121 failures

The clock check passes every item at the slow corner::

    PASS  insertion clk slow       latest 2.058 ns, limit 2.400 ns
    PASS  skew clk slow setup      15701 pairs, +0.031 / -0.303 ns, 0 beyond 0.350 ns
    PASS  sram skew clk slow setup 3352 pairs, +0.696 / -0.949 ns, 0 beyond 0.350 ns of the 0.750 ns lead
    PASS  skew clk slow hold       15717 pairs, +0.300 / -0.034 ns, 0 beyond 0.350 ns
    PASS  sram skew clk slow hold  3352 pairs, +0.949 / -0.723 ns, 0 beyond 0.350 ns of the 0.750 ns lead

Registers reach 1.853 to 2.058 ns (mean 1.960 ns) at the slow corner and
0.828 to 0.982 ns at the fast one; the SRAM clock pins 1.197 to 1.277 ns and
0.550 to 0.628 ns.

The cell count failed on the 121 clock cells below the gate copies and the
copies themselves, whose names its rules did not know; the rules were
extended at commit 43952d4, and the count run again on the same build
classified every instance.
With that, ``make signoff`` exited non-zero on the power goal and the cell
count.

``make equivalence-final`` with the folded netlist of commit b670d69 proved
the final netlist of this build equivalent to the RTL (the twelve copies held
to their originals' enables and clocks).

Ten worst setup paths
---------------------

Slow corner, functional mode, from ``make worst-paths`` on this build.
The skew cost is the launch clock's arrival less the capture clock's.

.. list-table::
   :header-rows: 1
   :widths: 32 36 10 10 12

   * - start
     - end
     - skew cost (ns)
     - slack (ns)
     - limited by
   * - ``g_lane[1].u_lane.bin_pointer[0]``
     - ``g_lane[1].u_lane.correlation_q_low_9[17]``
     - 0.162
     - +0.253
     - clock skew -0.16 ns, capture gated
   * - ``g_lane[1].u_lane.bin_pointer[0]``
     - ``g_lane[1].u_lane.correlation_q_low_9[16]``
     - 0.162
     - +0.253
     - clock skew -0.16 ns, capture gated
   * - ``g_lane[1].u_lane.bin_pointer[0]``
     - ``g_lane[1].u_lane.correlation_q_low_9[15]``
     - 0.172
     - +0.261
     - clock skew -0.17 ns, capture gated
   * - ``g_lane[0].u_lane.u_reciprocal.reciprocal[10]``
     - ``g_lane[0].u_lane.scaled_q_high_11[31]``
     - 0.027
     - +0.266
     - logic depth, 36 cells
   * - ``g_lane[0].u_lane.u_reciprocal.reciprocal[10]``
     - ``g_lane[0].u_lane.scaled_q_high_11[30]``
     - 0.027
     - +0.312
     - logic depth, 35 cells
   * - ``g_lane[1].u_lane.template_pointer``
     - ``g_lane[1].u_lane.correlation_q_high_9[14]``
     - 0.160
     - +0.331
     - clock skew -0.16 ns, capture gated
   * - ``g_lane[0].u_lane.u_reciprocal.reciprocal[10]``
     - ``g_lane[0].u_lane.scaled_q_high_11[32]``
     - 0.028
     - +0.339
     - logic depth, 35 cells
   * - ``g_lane[3].u_lane.template_pointer``
     - ``g_lane[3].u_lane.correlation_i_high_9[16]``
     - 0.166
     - +0.345
     - clock skew -0.17 ns, capture gated
   * - ``g_lane[3].u_lane.template_pointer``
     - ``g_lane[3].u_lane.correlation_i_high_9[14]``
     - 0.164
     - +0.346
     - clock skew -0.16 ns, capture gated
   * - ``g_lane[3].u_lane.template_pointer``
     - ``g_lane[3].u_lane.correlation_q_low_9[17]``
     - 0.167
     - +0.348
     - clock skew -0.17 ns, capture gated

The lanes' correlation paths still start at the one-hot bin and template
pointers on a tap and end in the lane's datapath tree, now 0.16 to 0.17 ns
earlier (release 2.1: 0.21 ns).
The balance brings every branch's mean to the aim, and these two ends lie at
the two sides of the taps' and the lane tree's spread.

Power
-----

.. list-table:: Power by class, typical corner, workload's peak window
   :header-rows: 1

   * - class
     - release 2.2 cells
     - release 2.2 (mW)
     - release 2.1 (mW)
   * - macros
     - 16
     - 88.10
     - 88.13
   * - flops
     - 8,028
     - 66.89
     - 67.26
   * - synthesized logic, inverters and buffers
     - 66,821
     - 32.16
     - 32.52
   * - clock network (tree, trunk, gates and copies, delay cells)
     - 2,508
     - 23.56
     - 21.91
   * - setup buffers and rebuilt logic
     - 7,640
     - 10.63
     - 9.35
   * - slew, fanout and capacitance buffers
     - 6,184
     - 6.67
     - 5.49
   * - hold cells
     - 2,953
     - 1.44
     - 1.47
   * - spare cells, port buffers, ties, decap, fill
     -
     - 1.79
     - 1.79
   * - total
     -
     - 231.23
     - 227.90

The clock network takes 1.65 mW more: 525 delay cells (2.11 mW) from the
three balances, 58 trunk cells (2.36 mW) where the taps now stand at their
registers' centre and the capture gates and channels need more feeders and
spines, and 87 gates (0.46 mW).
The routed repair's buffers take 2.46 mW more.
Its log shows where: the first round, after the clock round, inserted 1,339
hold buffers and then gave slack back for power by downsizing 2,043 cells;
the routing that followed left setup at -0.010 ns, and the second round
inserted 1,639 setup buffers and upsized 1,728 cells to get back to
+0.217 ns.
The power given back in the first round was thus bought back at a higher
price, which points to the recovery's place in the rounds as the next lever
(after the last round, or with a margin that keeps what routing takes).
A trial that gave the slack back for power in every round of the routed
repair, not only in the first, reached 231.23 mW as well.
The power goal stays open in the pending list.
The leaf level is not the cause: its 1,345 leaf buffers take 9.31 mW, against
9.46 mW for 1,412 in release 2.0.

Extra DRC rules
---------------

The kit's extra rules ran last on this build's GDS, alone on the machine but
for their first eleven minutes.
They passed: ``PASS  drc  3 of 3 items passed, 5165 s`` (the wires and cells
held to the database, and the deck with no marker), 5,173 s for the make step.
The longest part, 181 rules from the well and active-area groups, took
4,566 s; the others 660 to 2,324 s, side by side.
On release 2.0's GDS, beside other runs, the same rules were clean in
7,208 s, that part taking 6,409 s.
``make signoff`` exited with status 2 on the power goal and the cell count.

Release run
-----------

No release run was made: the power goal fails in the main run, and a release
run allows nothing open.
The tape-out checklist of release 2.2 was therefore not generated.

Not run
-------

* A release run (above).
* ``make test-own-checks`` on this build.
* The stricter antenna deck on this GDS.
* Pictures: ``runs/layout.png``, ``runs/clock_tree.png`` and
  ``runs/floorplan.png`` are from this build.
