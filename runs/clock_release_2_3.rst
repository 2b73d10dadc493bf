Release 2.3: clock trials for the far registers of a gated tree
================================================================

Release 2.2's layout failed one item of the clock check (design review C17):
six setup pairs at the slow corner beyond 0.35 ns, worst -0.393 ns, each
launched by bit 119, 121 or 127 of the lane control's ``load_words``
register and captured in the inverse FFT's load gate copy in band C east.
The trials below changed only the clock scripts.
Each started from release 2.2's spare-cell checkpoint (commit 6607bb4, second
clean rebuild) in a folder of its own, on eight threads like the flow
(trial B on four), and was judged first on its global-route database with
the clock check's sessions and judge on estimated wires, then on its final
layout with its own extraction.
Power is sign-off's power check alone (``signoff run --only power``) on the
trial's final layout, and slack sign-off's slack check alone (``--only
slack``) on the same layout.

The tree builder's leaves
-------------------------

The gate ``u_lane_control.u_load_words_gate.gate`` drives 128 registers.
On release 2.2's placement 122 of them lie within 220 um of the gate, 4
(bits 16 to 19) lie in band A east and 2 (bits 119 and 121) in band C east,
each group about 630 um from the rest.
The clock splitter copies a gate only into a region holding at least eight
of its registers, so the gate kept all 128 and the tree builder built one
tree for them.
The final layout of release 2.2, read cell by cell from each register's
clock pin back to the gate, shows why three of them were late:

.. code-block:: text

   clkbuf_leaf_29 (inv_4, 2201,404)  -> load_words[119]
   clkbuf_leaf_28 (inv_4, 2196,404)  -> load_words[121]
   clkbuf_leaf_30 (inv_4, 2238,786)  -> load_words[127]
     all three <- clkbuf_4_5__f (inv_16, 2212,408)
               <- clkbuf_3_2_0  (inv_8,  2176,771), fanout 1
               <- clkbuf_2_1_0  (inv_4,  2459,771), fanout 1
               <- clkbuf_1_0_0  (inv_16, 2323,854)

The builder grouped the two registers of band C east with bit 127, the
easternmost register of the main group, into one branch of three sinks.
It placed that branch's last inverter beside the two far registers, so bit
127's leaf is driven back up 380 um, and gave each of the three a leaf of its
own, since no two of them lie close enough to share one.
The branch above runs through two single-fanout inverters, one of them an
``inv_4``, over about 650 um of wire.
The three leaves reached their registers at 2.20 to 2.25 ns (late arrival,
slow corner) against 2.04 to 2.07 ns for the gate's other 28 leaves.
The four registers of band A east had a leaf of their own at 2.044 ns and
were not late.

Trials
------

.. list-table:: Trials at the slow corner; release 2.2 is its second clean rebuild
   :header-rows: 1
   :widths: 6 30 16 16 8 8 16

   * - trial
     - change
     - clock check, global route
     - clock check, final layout
     - power (mW)
     - clock power (mW)
     - slack: setup / hold slow / hold fast (ns)
   * - 2.2
     - as released
     - failed: latest 2.054 ns, pairs -0.422 / +0.389 ns, 1 setup and 1
       hold pair beyond 0.35 ns
     - failed: latest 2.138 ns, 6 setup pairs beyond 0.35 ns, worst -0.393 ns
     - 227.95
     - 23.10
     - +0.245 / +0.164 / +0.103
   * - A
     - a group of fewer than eight registers over 300 um from the nearest
       copy's group gets a copy of its own
     - passed: latest 2.053 ns, pairs -0.308 / +0.298 ns
     - passed: latest 2.232 ns, pairs -0.305 / +0.305 ns
     - 230.77
     - 23.41
     - not run
   * - B
     - A, over 600 um (four threads)
     - passed: latest 1.923 ns, pairs -0.271 / +0.267 ns
     - not routed (C is the same change on eight threads)
     -
     -
     -
   * - C
     - B on eight threads
     - passed: as B, to the figure
     - failed: latest 2.085 ns, 3 setup and 2 hold pairs beyond 0.35 ns,
       worst -0.390 ns, every one between lane 2's tap in band B east and
       the register file's answer gate
     - 227.58
     - 22.70
     - +0.252 / +0.205 / +0.093
   * - D
     - C, and the answer gate no longer aimed 0.08 ns early
     - passed: latest 1.998 ns, pairs -0.282 / +0.281 ns
     - passed: latest 2.130 ns, pairs -0.310 / +0.306 ns
     - 229.80
     - 23.03
     - +0.180 / +0.189 / +0.104

Trial A copied four gates more than B: lane 2's datapath gate for 3
registers in band C west (554 um away) and two of the inverse FFT's write
gates for 5 registers each in band C west (432 and 436 um).
Release 2.2 had reached those registers within 0.03 ns of their branches.
The three copies gave the west spine a further feeder in band C, the channel
Q taps came 0.1 ns later at the tree stage, and the balance on the global
routes aimed every branch at 2.007 ns against release 2.2's 1.880 ns.
The repairs after that later tree took 2.6 mW more in the logic, and A
missed the power goal.
At 600 um (B and C) the splitter copies only the two groups of the
``load_words`` gate and 3 registers of lane 3's datapath gate in band C east
(718 um).
The ``load_words`` branch then reached its registers within 0.04 ns of the
free-running mean on the final layout of C (gate 2.032 ns, copies 1.996 and
1.969 ns), and no pair of C's clock check involves it.

C failed on a different branch.
The register file's answer gate had been aimed 0.08 ns early since release
2.1, and on C's final layout its registers came at 1.884 ns against 2.100 ns
for lane 2's tap in band B east, the latest free-running branch.
Every setup pair into the answer registers had negative skew on release
2.2's layout as well (worst -0.365 ns, from the command gate's copy in band
B west) and every hold pair out of them positive skew, so an earlier aim
only widened these pairs.
D aims the answer gate at the latest like every other branch.
Its answer pairs read -0.22 / +0.22 ns on the global routes, and on its
final layout the setup pairs into the answer registers lie between -0.226
and -0.120 ns and the hold pairs out of them between +0.122 and +0.219 ns.
The final layout passes every item of the clock check.

D's tree is later than C's by about 0.06 ns on average (mean register
insertion 1.970 ns against 1.918 ns, release 2.2 1.943 ns), and on its global
routes the tap of band B west came 0.13 ns later than in C.
The repair at global route then fixed 18 setup endpoints of lane 2 (worst
-0.550 ns before repair), and the final layout holds 7,402 repair buffers
against 5,692 in C and 5,743 in release 2.2.
That cost 2.2 mW in the logic (50.60 mW against 48.42 mW in C) and left D at
229.80 mW, within the goal by 0.2 mW.
The cause of the later B west tap was not traced further in this release's
time.

D was taken for release 2.3 because it is the only trial that passes the
clock check and the power goal together.
Against release 2.2 it moves the setup margin from +0.245 to +0.180 ns, on
lane 1's ``bin_pointer[3]`` (on a tap) into its correlation register (on the
lane's gate), and keeps hold at both corners.

Not run
-------

* Trial B was not routed; trial A's slack was not taken.
* No trial was run with the answer gate at a smaller lag than 0.08 ns, or
  with the routed balance's threshold for a last buffer changed.
* The fill check and the hand-off checks were not run on any trial.
