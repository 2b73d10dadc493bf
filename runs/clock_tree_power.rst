Clock tree and power steps of release 2.0
=========================================

Release 2.0's clock distribution and power recovery were built in steps, each
a full layout from synthesis to the finished database, judged by sign-off's
``power``, ``slack`` and ``electrical`` checks (``--only``, with
``-D flow=`` naming the trial's build folder) and by the project's clock check
on parasitics extracted at both corners.
The figures of each step come from those runs; the released figures are in
the run record of the clean rebuild and sign-off of release 2.0.
Power is at the typical corner over the workload's peak window.

Starting point
--------------

Release 1.x's tree was built from the pin by the tree builder alone, with
fanout-8 clusters, 0.15 ns of skew asked and the SRAM pins asked 0.25 ns early.
Its gated branches hung deep in the tree: the seven gates' outputs sat at
1.92 to 2.38 ns at the slow corner, and their registers were the latest.
Release 1.1's RTL on release 1.0's flow gave 241.1 mW, against 242.4 mW for
release 1.0 (sign-off ``power``).
By class, 88.5 mW went to the macros, 80.0 mW to the flops, 22.5 mW to the
clock tree, 25.9 mW to logic and 17.4 mW to repair buffers.
A flop that only holds costs about 6 uW (its clock pin), one whose data move
10 to 13 uW, and one behind a closed gate 0.4 uW.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 12 12 16

   * - step
     - change
     - power (mW)
     - setup / hold (ns)
     - hold cells
     - clock check (slow)
   * - 1.x
     - release 1.1's RTL, release 1.0's flow
     - 241.1
     - +0.178 / +0.088
     - 3,216
     - latest 3.342 ns, skew -0.934 / +0.804 ns
   * - 1
     - trunk from the pin up both gaps, taps a band and side, gates and macro
       buffers on the spines, leaves of buffers up to 16x, lead 0.25 ns
     - 245.8
     - +0.267 / +0.103
     - 4,711
     - not run; sign-off ``electrical`` failed (spines drove 16 and 13 loads)
   * - 2
     - feeders of at most eight loads, lead 0.75 ns, macro buffers balanced
       before the branches behind them; capture registers gated
     - 238.6
     - not judged
     - 2,509
     - not run
   * - 3
     - enable banks gated; leaves of inverters and buffers up to 8x (16x
       inverters kept); test_mode timed against clk alone in the flow
     - 236.7
     - +0.251 / +0.102
     - 2,072
     - latest 1.969 ns; 86 setup and 197 hold pairs beyond 0.35 ns, from
       the inverse FFT datapath's 0.15 ns lag
   * - 4
     - spare slack given back for power after each repair
     - 235.3
     - +0.196 (flow)
     - 1,975
     - not run
   * - 5
     - no lag, branches within 0.04 ns of the aim
     - 233.5
     - +0.259 / +0.097
     - not counted
     - latest 1.887 ns; one setup pair at -0.3504 ns (lane 2 to lane 3)

Trials that were not kept:

* Placement density 0.8 and 0.9 in place of 0.7: 235.9 mW with the flow's
  setup slack at -0.296 ns, and 238.8 mW.
* Synthesis with a price on power (random inputs): 234.6 mW, but it gated 75
  bits of the AHB slave with their gates' test enables tied off, which breaks
  scan shift, and at a higher price the cells filled 52.03% of the held core.
* The same together with the spare-slack recovery and without 16x inverters:
  236.4 mW. Differences of 1 to 2 mW between these trials lie within what a
  new placement moves.
* Balancing every tap and gate by the first level of its tree: 10 setup and
  15 hold pairs beyond 0.35 ns, because a small gate far from its feeder then
  lay above the aim. Balancing only the large gated trees by their first
  level left 8 pairs of the register file's answer registers, which stand in
  the north band, at 0.38 ns; those are aimed 0.08 ns early.

What the power report left
--------------------------

The 230 mW goal was not reached.
Gating took the capture registers from 10.07 to 6.58 mW, the register file's
registers from 1.38 to 0.44 mW and the lane control's from 1.37 to 0.94 mW, and
the designed tree brought the clock network from 22.6 to about 20 mW with
about a third fewer hold cells.
The rest is held by the workload itself: 88.5 mW of macro accesses, each one
that the function needs, and about 42 mW of datapath registers in the lanes
and the inverse FFT, which the workload keeps busy in 96% and 100% of the
window's cycles, so that their gates are open.
The registers still clocked while they hold (lane templates, MBIST, spare
flops) add up to about 4 mW, and a finer gating of them would not close the
gap alone.
