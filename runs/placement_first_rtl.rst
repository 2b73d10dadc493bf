First placement of the full RTL
===============================

The flow ran from synthesis through detailed placement and repair on the full
RTL (``make place``), with ``IFFT_POINTS`` at 2. The floorplan check, its
planted-fault test, the equivalence check and the early sign-off run followed.
Clock tree synthesis, routing and the sign-off timing were not run.

Floorplan
---------

The outline follows from the 52% rule at 1.6:1, with every flop counted as
the scan flop it becomes.

=============================================  ===================
Figure                                         Value
=============================================  ===================
Flops after the scan swap                      8,199
Cell area at global placement                  1,225,551 um2
Macro area                                     1,540,266 um2
Core                                           2,919.4 x 1,822.0 um
Utilization after global placement             52.00%
Aspect ratio                                   1.602
Cell area after repair                         1,318,465 um2
Instances after repair                         87,921
Scan chains 0 to 14 (clk), chain 15 (hclk)     541 or 542, and 84
=============================================  ===================

The first layout had 40 um channels between the macro columns and no limit on
the density of channels P and Q. A trial global route of the placed design
(layer adjustment 0.3 on Metal2 to Metal5) overflowed in channel P, where lane
logic had filled the rows beside the pass-through, and in both column
channels, which carry the accumulators' load path to the inverse FFT and the
MBIST broadcast between the bands. Channels P and Q now hold logic to 30% of
their rows, and the column channels are 100 um (west) and 140 um (east).

=========================================  ==============  ==============
Trial global route                         Before          After
=========================================  ==============  ==============
Column channels                            40 and 40 um    100 and 140 um
Channels P and Q                           open            30% density
Overflowing gcells, Metal2 to Metal5       17,833          32
Largest overflow of one gcell              12              2
=========================================  ==============  ==============

The layout picture is ``build/flow/layout.png`` (``make pictures``).

Timing at placement
-------------------

Timing is at the slow corner (1.08 V, 125 C) with ideal clocks, scan flops,
clock gates, 5% derates and the setup uncertainty of each clock in the
constraints.

==========================  ========
Figure                      Value
==========================  ========
Worst setup slack           +0.563 ns
Total negative setup slack  0.000 ns
Worst hold slack            -0.659 ns
==========================  ========

The placed design meets setup with 0.56 ns to spare, so it is inside the bar
of -0.35 ns. The worst clk paths are below. Depth counts the cells on the
data path, the launching flop included.

=======  =====  =====================================================  ==============================================
Slack    Depth  Start                                                  End
=======  =====  =====================================================  ==============================================
0.563    30     ``u_detector.low_square[1]``                           ``u_detector.power[30]``
0.563    2      ``acc1.macro`` (read port B)                           ``acc1.b_q[3]``
0.582    2      ``nt1.macro`` (read port A)                            ``nt1.a_q[2]``
0.585    33     ``u_detector.low_square[31]``                          ``u_detector.power[61]``
0.586    30     ``g_lane[3].u_lane.u_reciprocal.offset_1[2]``          ``g_lane[3].u_lane.u_reciprocal.correction_2[8]``
0.590    29     ``g_lane[2].u_lane.u_reciprocal.reciprocal[0]``        ``g_lane[2].u_lane.scaled_q_low_11[31]``
0.593    28     ``g_lane[3].u_lane.u_reciprocal.reciprocal[3]``        ``g_lane[3].u_lane.scaled_i_low_11[30]``
=======  =====  =====================================================  ==============================================

The hold misses are all at data inputs of the SRAMs, whose hold time is
0.97 ns at the slow corner, against 0.32 ns of arrival from their drivers::

  nt0.macro/A_DIN[22] (RM_IHPSG13_2P_256x32_c2_bm_bist)    0.97    0.32   -0.66 (VIOLATED)
  fb1.macro/B_DIN[3] (RM_IHPSG13_2P_256x32_c2_bm_bist)     0.97    0.32   -0.66 (VIOLATED)

They are left to the clock tree, which may clock the macros up to 0.3 ns early,
and to hold repair after it.

Power grid
----------

The grid has Metal1 rails joined to TopMetal1 straps (10 um every 30 um per
net pair) by stacks of four cuts, Metal5 straps over the macros joined across
the column channels, and Metal5 straps over every fourth rail of a net in the
bands. ``check_power_grid`` finds every shape of both nets connected. A
vectorless estimate (input activity 0.2, slow Liberty, 287 mW) fed at the
twelve block pins dropped 1.59% on VDD and 1.45% on VSS at worst. Only 13
instances exceed 1.2%, in one dense cluster of the spectrum input's squarers
in the west margin beside row 2, where no band strap runs. The grid is not yet
shown to meet its design aim of 1.2%; sign-off judges the drop on the
workload's activity.

Checks
------

``make check-floorplan`` passed every item: utilization, aspect, macro rows
and orientations, keep-outs, pin sides, routing layers, the scan swap and all
16 chains. ``make test-check-floorplan`` turned ``sb1`` to R0, put a cell in
a column channel, moved ``fft_data[5]`` to the north edge and cut chain 3,
and the check failed on each of the four.

The placed netlist, with the scan outputs removed and ``scan_en`` held low,
was proved equal to the RTL::

  Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
  assuming inputs held at constants: scan_en=0; the run starts from a reset

The early sign-off run on the placed DEF failed its ``sdc`` check, because
the project's sign-off configuration gives no port entries for ``clk``,
``hclk``, ``rst_n``, ``hresetn``, ``test_mode``, ``mbist_*`` and ``scan_*``,
and none for the shift mode. With such entries added to a copy of the
configuration, the same run passed ``lock``, ``constrained``, ``exceptions``
and ``sdc``.

Not run
-------

Clock tree synthesis, routing, the fast corner, the shift mode's timing with
its own constraints, spare cells, decap and the full sign-off were not run.
