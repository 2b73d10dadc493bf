Clock tree of release 2.2
=========================

Release 2.1 signed off with the project's clock check failing four items on
its layout, at the slow corner with extracted parasitics: the latest register
at 2.409 ns against 2.4 ns, one setup pair at -0.357 ns and two hold pairs at
+0.362 ns against 0.35 ns, and 63 SRAM setup pairs beyond 0.35 ns of the
0.75 ns lead.
Release 2.2 changes only the clock scripts.
Every trial below starts from the spare-cell checkpoint of a rebuild of
release 2.1, whose synthesis and placement release 2.2 keeps, so that each
step changes the clock tree alone.

What the figures of release 2.1 showed
--------------------------------------

``make check-clocks`` on a rebuild of release 2.1 reproduced the four misses.
Read by branch and leaf, they had two causes, neither of them the spread that
the release record had named:

* The latest register was a spare flop in channel Q (``spare_64_flop_0``,
  between ``acc3`` and ``fb1``), clocked from band C's tap, whose wire goes
  round the macros (2.409 ns, against 2.109 ns for the latest band register).
* Each lane's datapath gate was placed at the centre of its registers, but
  36 to 46 of each lane's registers, those beside its accumulator macro, lie
  1,500 um from the rest of the lane.
  Lane 3's tree reached them 0.2 ns after its other leaves (1.877 to
  2.098 ns), and every failing pair and SRAM pair had one end there or on
  lane 2's tree, whose mean was 0.1 ns above the others.

The placement estimate on which the branches were balanced misjudged single
branches by up to 0.3 ns where their wires go round the macros: ``sb3``'s
port B capture gate was the latest branch on the placement (1.984 ns) and the
earliest on the global routes (1.858 ns).

Steps
-----

Each step was judged on the global-route checkpoint with the clock check on
estimated wires (``make check-clocks-stage``), and the steps marked routed
were taken through the routed repair and judged with extracted parasitics.
Skew is the worst setup and hold pair, from late launch against early
capture with 5% OCV, as the check measures it.

.. list-table::
   :header-rows: 1
   :widths: 10 40 14 18 18

   * - trial
     - change
     - latest register (ns)
     - worst setup / hold pair (ns)
     - other misses
   * - 2.1
     - release 2.1's scripts, routed
     - 2.409
     - -0.357 / +0.362
     - 63 SRAM setup pairs
   * - 2
     - gates split by tap region (copy for a region with 16 or more
       registers), channel taps at the spine; routed
     - 2.246
     - -0.374 / +0.376
     - 33 SRAM setup pairs; global-route setup +0.079 ns
   * - 3
     - a copy's test enable from the ``scan_en`` net beside it
     - 2.267
     - -0.393 / +0.468
     - global-route setup back to +0.174 ns
   * - 4
     - balance again on the global routes, macro buffers included
     - 2.649
     - -0.340 / +0.358
     - 1,226 SRAM pairs: the capture gates behind each macro buffer followed
       its delay past the aim, and the last pass chased them
   * - 5
     - capture gates on the feeders; a late branch's delay cells shortened
       on the global routes
     - 2.466
     - -0.375 / +0.375
     - spare flop in channel Q east 0.3 ns behind its tap
   * - 6
     - copy for a region with 8 or more registers; channel taps at their
       registers' centre; routed
     - 2.186
     - -0.341 / +0.349
     - 28 SRAM hold pairs; spines drove 10 and 13 feeders
   * - 7
     - two spines a gap, at most eight feeders each
     - 2.036
     - -0.346 / +0.354
     - one hold pair
   * - 8
     - every tap at the centre of its registers
     - 1.960
     - -0.262 / +0.303
     - routed: -0.358 / +0.391 (24 hold pairs), the west taps 0.06 to
       0.11 ns later than on the global routes
   * - 8, routed again
     - balance once more on the extracted wires before the routed repair
     - 2.058
     - -0.303 / +0.300
     - none; setup +0.217 ns after two repair rounds

Trial 8 with the balance on the extracted wires and a third round of the
routed repair is the released state; the clean rebuild of release 2.2
reproduces its layout to the last figure of the flow's reports.

The scripts as released
-----------------------

* Every clock gate but the capture gates is split by tap region: a region
  (band or channel, west or east of the centre column's middle) that holds at
  least eight of a gate's registers gets a copy of the gate, with the same
  enable, a test enable from the ``scan_en`` tree beside it, and its own leaf
  tree.
  On this placement ten gates are split: the four lanes' datapath gates, the
  detector's and the inverse FFT's datapath gates, the inverse FFT's load
  gate, and the register file's answer, command and configuration gates.
* Registers in a channel or edge strip go to a tap of that channel, and every
  tap stands at the centre of its registers.
* Capture gates are fed from their band's feeder; the macro's buffer drives
  the macro's clock pins only.
* A gap gets a second spine once one carries eight feeders, and the script
  stops if any trunk net drives more than eight loads.
* The branches are balanced on the placement (as before), again on the global
  routes, where a branch later than the aim first has its delay cells
  shortened, and once more on the extracted wires of the routed layout, in
  one round of as many delay cells as each deficit takes.
  The global-route stage added 54 delay cells, the routed round 99.

Judged before routing
---------------------

On the global-route checkpoint of the released scripts the check gave the
latest register at 1.960 ns and pairs of -0.262 / +0.303 ns, against the stage
limits of 2.35 ns and 0.32 ns.
Routing then moved the west taps later by up to 0.11 ns, which is what the
balance on the extracted wires takes up; the stage limits, set from trial 6
(under 0.02 ns of movement), did not foresee it, so a stage pass is a
necessary condition, not a promise.

Leaf clusters
-------------

The leaf level's share of the clock network's power was estimated first, from
sign-off's power report by instance of the release 2.0 rebuild: the 1,412 leaf
buffers took 9.46 mW (internal 3.00 mW, their nets 6.46 mW) of the clock
network's 21.7 mW, against 10.44 mW for the 516 inner tree buffers.
Leaves average 5.8 sinks and the kit's fanout limit of 8 bounds them, so
fuller leaves could save at most about a quarter of the leaf buffers, about
0.8 mW of their internal power and some of the inner nets' load, before the
longer leaf wires are counted.
That was not judged worth a change of the tree builder's clustering in the
same release as the clock closure, and it was not built.

Not run
-------

* The placement-stage check was run on every trial but is not judged, since
  the global-route balance replaces its figures.
* Trials 3, 4, 5 and 7 were not routed.
