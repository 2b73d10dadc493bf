Repair at the corners, fill coupling and the clock tree
=======================================================

The whole sign-off of the first filled layout passed with +0.087 ns of setup
at the slow corner, while the flow's own timing read +0.247 ns there.
The flow extracted with the nominal rules and stood in for the slow corner's
12% more wire capacitance with a 0.4 ns setup margin in the routed repair,
which the repair did not reach.
Neither the flow nor sign-off saw the metal fill, which lies in the GDS alone.
These runs were made on the database of that layout from the spare-cell stage
on; synthesis, placement and scan are unchanged.

Extraction at the corners
-------------------------

The router's extractor has one model of the nominal rules and no corner
scaling, so each corner is now extracted from a DEF of the layout by the open
extractor, with wire capacitance scaled by 1.12 for the slow corner and 0.88
for the fast one and resistance as drawn, as sign-off defines its corners.
The routed repair and the finishing stage read both files back.
The scaled SPEF of the first layout matched sign-off's to the last digit on
the nets compared (net ``clk``: 0.0575889 pF nominal, 0.0644996 slow,
0.0506783 fast, equal resistance).

With extraction at the corners, the setup margin of the routed repair stands
for the fill alone.
It was set to 0.25 ns, just above the largest shift that the fill caused on
the 100 worst paths of the first layout (below).

.. list-table:: Flow against sign-off, functional mode, same database
   :header-rows: 1

   * - figure
     - flow, both corners in one session
     - flow's hand-off views, one corner a session
     - sign-off
   * - setup, slow
     - +0.240 ns
     - +0.2395 ns
     - +0.2393 ns
   * - hold, slow
     - +0.335 ns
     -
     - +0.3347 ns
   * - setup, fast
     - +2.680 ns
     -
     - +2.6145 ns
   * - hold, fast
     - +0.131 ns
     - +0.1311 ns
     - +0.1311 ns

The flow's setup at the fast corner reads 65 ps high because, with both
corners loaded, the port budgets count from the register clock pin chosen at
the slow corner; the worst fast-corner setup path is a port path.
One corner to a session agrees with sign-off within 0.2 ps.
These figures are from the layout built with the corner extraction and the
0.25 ns margin, before the clock tree change below (sign-off's
``--only slack,electrical,clocks,parasitics``, all passed).

Coupling of the metal fill
--------------------------

The GDS's metal fill on Metal1 to Metal5 (about 940,000 shapes) was added to
a copy of the final DEF as grounded shapes and extracted at both corners,
then the 100 worst setup endpoints at the slow corner and the 100 worst hold
endpoints at the fast corner were timed with and without it
(``make check-fill-timing``).
Grounded fill is the pessimistic model, since floating fill couples through
in series.
Total wire capacitance rose by 5.9%.

.. list-table:: Shift by the fill, 100 worst endpoints
   :header-rows: 1

   * - layout
     - setup at slow, worst without / with fill
     - setup shift, min / mean
     - hold at fast, worst without / with fill
     - hold shift, min / max
   * - first layout, nominal repair
     - +0.087 / +0.047 ns
     - -0.229 / -0.062 ns
     - +0.104 / +0.097 ns
     - -0.010 / +0.015 ns
   * - repair at the corners, 0.25 ns margin
     - +0.239 / +0.156 ns
     - -0.188 / -0.067 ns
     - +0.131 / +0.133 ns
     - -0.008 / +0.011 ns

The fill is covered by margin in the routed repair, not by putting it into
the database: the flow and sign-off extract without it, and the own check
times the final layout with it on every ``make signoff``.
Hold hardly moves, because the fill slows data as much as it slows clocks.

The clock tree
--------------

The project's clock check measured the skew between registers that share a
timing path.
At the slow corner the largest was 1.53 ns, against 0.15 ns asked of the tree
builder, and the latest register clock arrived at 3.93 ns against a mean of
2.73 ns.
Both came from one branch: the tree builder had left ``clkbuf_12_62_0_clk``
as an ``sg13g2_buf_1`` driving 127 fF, with a 0.81 ns edge, and the 40 sinks
below it (``nt3.a_q`` and ``b_q`` bits 23 and 24, a template register of lane
3 and three spare flops) ran about 1.2 ns late.
The next slowest edge in the tree was 0.20 ns.

The gated branches sit close to the free-running registers' mean at the slow
corner: the lane gates -0.14 to 0.00 ns, the inverse FFT's two gates +0.12
and +0.14 ns, the detector's +0.28 ns.
Of the ten worst setup paths, three lose 0.15 to 0.17 ns of skew into the
inverse FFT's gated multiplier registers, and the rest are set by logic depth
and one SRAM read; hold is never set by skew.
So the branch imbalance does not set the worst paths, and the trials below
show that evening the tree out costs setup.

.. list-table:: Trials from the spare-cell stage, slow corner setup and fast hold in ns
   :header-rows: 1

   * - tree
     - tree skew (builder)
     - setup after the tree
     - setup, final, clk
     - hold, final
     - hold cells
   * - as built (before)
     - 1.204
     - -0.167
     - +0.240
     - +0.131
     - 4,339
   * - no ``buf_1`` in the tree, 0.4 ns slew aim
     - 0.730
     - -0.907
     - -0.340
     - +0.127
     - 4,029
   * - no ``buf_1`` in the tree
     - 0.684
     - -0.765
     - -0.311
     - +0.118
     - 4,341
   * - as built, weak cells with an edge over 0.3 ns replaced (adopted)
     - 1.204
     - +0.065
     - +0.222
     - +0.116
     - 4,535

The two trees without ``buf_1`` were better balanced but took the later
capture clock away from the inverse FFT's multiplier registers, whose paths
then missed by 0.3 ns after repair.
A third trial that replaced all 136 ``buf_1`` tree cells was stopped at the
tree stage, where the repair sat at -0.86 ns on the reset paths of the
pass-through.
The adopted change replaces only tree cells whose edge at the slow corner is
over 0.3 ns, which was that one buffer.
On the trial layout the largest shared-path skew at the slow corner fell from
1.53 to 0.93 ns and the latest arrival from 3.93 to 3.34 ns, for 23 ps of
setup, 15 ps of hold and 196 more hold cells.

The clock check's limits were then set: at most half the core period of
insertion delay (3.5 ns), and shared-path skew within the tree's 0.15 ns
target plus a third of the clock's mean insertion delay at the corner
(1.04 ns at the slow corner and 0.55 ns at the fast one for ``clk``), which
covers the derates on the unshared part of the tree.
The layout before the change fails it on six lines, the one after passes
all 18.

Hold margin of the routed repair
--------------------------------

On the layout with the tree change, the routed repair found 155 endpoints
under its 0.1 ns hold margin at the fast corner (the worst at +0.041 ns,
``sb3.macro/A_DIN[23]``) and inserted 1,659 hold buffers for them.
With extraction at the corners agreeing with sign-off and the fill moving
hold by under 0.02 ns, the margin was lowered to 0.05 ns, which left three
endpoints to repair.

.. list-table:: Routed repair from the same routed database
   :header-rows: 1

   * - hold margin
     - setup, slow, clk
     - hold, fast
     - hold cells in the layout
     - standard-cell area
   * - 0.1 ns
     - +0.222 ns
     - +0.116 ns
     - 4,535
     - 3,002,839 um2 with fill
   * - 0.05 ns (adopted)
     - +0.218 ns
     - +0.096 ns
     - 3,216
     - 2,979,058 um2 with fill

Not done
--------

The fill was modelled as grounded metal only, not as floating fill, so its
shift is an upper bound.
The reset paths of the flow's own mode, where ``test_mode`` is free and the
reset bypass is timed at the functional period, were left as they are,
although they cost the trials above some repair effort.
