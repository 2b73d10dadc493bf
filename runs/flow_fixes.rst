Flow fixes from the project's own checks
========================================

The project's own checks (``make own-checks``) failed on the first routed
layout in four places: scan outputs unknown after reset, port registers far
from their edges, spare groups out of reach of parts of the core, and the
utilization window applied to the finished layout. The flow and two of the
checks were changed, and the design was rebuilt from synthesis, since the
RTL of the lane control had changed too, through ``make gds``. The layout
stages after placement ran on eight threads.

Faults and changes
------------------

Scan outputs after reset
   Chains were stitched as strips by location, and each ended on the last
   flop of its strip that was no synchronizer's first stage. Most strips end
   on datapath flops, whose reset is tied high, so 14 of the 16 ``scan_out``
   bits stayed unknown after reset in the four-state netlist simulation.
   ``flow/scan_stitch.tcl`` now ends every chain on a flop whose reset is
   driven. Only 1,263 of the 8,199 flops have one, and the strip of chain 1
   has none, so such a strip swaps its last flop for the first such flop of
   the nearest strip of its clock that holds two or more. Chain lengths stay
   at 541 (clk) and 84 (hclk).

Port registers
   The registers of ``fft_*``, ``pass_in``, ``pass_out`` and ``det_*`` are
   now fixed before global placement (``flow/place.tcl``), each in the free
   slot nearest its pin's row within 140 um of its edge, outside every
   blockage. Slots lie two flop widths apart so that buffers fit between
   them. Global placement and the repairs then fill in around them, and the
   repair at placement buffers the 2.6 mm between the two pass-through
   stages. Before, stage 1 of the pass-through stood up to 2,842 um from the
   west edge and the detector's outputs up to 1,218 um from the east edge.

Spare reach
   The reach is now measured as the layout check measures it, from the
   centre of each group to every point of a 10 um grid over the whole core,
   macros and channels included, and a group is added at the farthest point
   until none is beyond 150 um. The middle of channel P and of channel Q
   lies more than 150 um from any row of the logic bands, so spares now
   stand in the channels. The legalizer treats the channels' partial
   blockages as full, so ``flow/spares.tcl`` cuts a window into them where
   each spare cell stands, and the spare cells are fixed once legal, since
   the legalizer of the clock tree stage had moved 12 of them out of channel
   Q to make room for clock buffers.

   Channel Q is 40.7 um high between two macro faces without pins, and the
   20 um halo left it no row over the macro columns. ``flow/floorplan.tcl``
   now lays one row across it, 18.0 um and 18.9 um from the two faces, and
   the grid of the SRAMs keeps a halo of 17 um above and below
   (``macro_halo_y``) so that the row gets its rails. With the smaller halo
   the grid generator left 78 small Metal5 patches of removed rail stacks
   inside the column channels, which the power grid check reported as
   unconnected. ``flow/pdn.tcl`` now takes those patches out with the
   stacks.

Utilization and chain coverage in the checks
   ``check-layout`` ran the floorplan check at its global-placement stage on
   the finished layout and held its 55.19% to the 52 +-1% window. The
   floorplan check now has a ``final`` stage that reports the figure
   without a verdict, and ``check-layout`` judges the window on the
   checkpoint after global placement (``5_scan_stitch.odb``). The chain
   coverage of the floorplan check skips the spare flops, which belong to
   no chain.

The pass-through check (``scripts/check_passthrough.py``) also holds the
registers that sample ``fft_*`` and those that drive ``det_*`` to 150 um of
their edges. ``make test-check-passthrough`` now plants a DEF with the
register of ``fft_data[5]`` and that of ``det_valid`` moved to the middle of
the die, and requires both faults to be reported.

Own checks
----------

=====================  ==============================================  ==============================================
Check                  Before                                          After
=====================  ==============================================  ==============================================
``check-scan-shift``   17 passed                                       17 passed
``check-reset``        ``scan_out`` unknown, 14 of 16 bits             7 passed
``check-passthrough``  stage 1 worst 2,842 um, stage 2 worst 1,060 um  10 passed, stages worst 128.2 um
``check-layout``       spare reach 3,841 of 53,436 points beyond       42 passed, spare reach 0 points beyond
                       150 um (worst 254.9 um), utilization 55.19%     150 um (worst 144.9 um)
                       held to the 52% window
=====================  ==============================================  ==============================================

The planted-fault tests (``make test-own-checks``) and the floorplan check
with its test (``make check-floorplan test-check-floorplan``) passed on the
rebuilt layout.

===========================================  =================  =================
Figure                                       Before             After
===========================================  =================  =================
Utilization after global placement           52.00%             52.00%
Utilization of the final layout              55.19%             55.38%
``fft_*`` registers, worst distance to west  618 um             18.7 um
``det_*`` registers, worst distance to east  1,218 um           18.7 um
``pass_in`` stage, worst distance to west    2,842 um           128.2 um
``pass_out`` stage, worst distance to east   1,060 um           128.2 um
Spare groups, instances, share               187, 2,244, 2.49%  188, 2,256, 2.29%
Core points beyond 150 um of a spare group   3,841 of 53,436    0 of 53,436
Spare cells in channel windows (P, Q)        0, 0               247, 204
Decap share of the cell area                 6.01%              6.01%
Router markers, antenna violations           0, 0               0, 0
Global route overflow after repair           705 tracks         486 tracks
Signal wire                                  5.81 m             5.84 m
===========================================  =================  =================

The spare share falls from 2.49% of the instances at the spare stage to
2.29% of the finished layout, which counts the clock tree and repair
buffers too. The distances of the pass-through stages are those of the
slots farthest from the edge, since 130 registers fill 33 rows around each
channel P pin stretch. The ``fft_*`` distance before is that of
``fft_valid`` and ``fft_sos``. The data registers already lay at the edge.

Timing
------

Timing is reported at the slow corner (1.08 V, 125 C) and the fast corner
(1.32 V, -40 C) by the flow. From ``11_eco`` on the wires are extracted.

=======================  ==========  ==========  =========  =========
Stage                    Setup slow  Setup clk   Hold slow  Hold fast
=======================  ==========  ==========  =========  =========
``6_place``              +0.371      +0.371      -0.663
``8_cts``                -0.167      +0.053      +0.129     +0.100
``9_global_route``       +0.021                  +0.136     +0.100
``11_eco``, before       -0.052                  +0.079     +0.060
``11_eco``               +0.247                  +0.321     +0.124
``12_finish``            +0.246      +0.285      +0.321     +0.124
=======================  ==========  ==========  =========  =========

All times are in ns, and an empty cell was not read off. The worst setup
end of ``12_finish`` is again in the asynchronous group, from ``test_mode``
to the reset pins of the ``pass_out`` stage, which sign-off holds by case
analysis. The repair on routed wires stopped at +0.247 ns, short of its
aim of 0.4 ns. Placement came out with +0.371 ns in place of +0.563 ns,
within the bound of -0.35 ns, with the worst end at the capture register of
an SRAM read.

Equivalence and CI
------------------

``make ci-flow`` (placement, floorplan check and its planted faults, early
sign-off, equivalence of the placed netlist) passed. With the placement up
to date it took 2 min 4 s. Synthesis takes about a minute and the stages up
to detailed placement about four, so a run from scratch stays under ten
minutes. The equivalence check proved the placed netlist, scan outputs off
and ``scan_en`` low, equal to the RTL (exit 0). ``make equivalence-final``
proved the routed netlist, spare cells and fill included, equal to the RTL
in the same way, in 1 min 31 s.

Sign-off subset
---------------

``signoff run signoff/kanyakumari.toml --only
slack,electrical,clocks,routing,antenna,placement,grid,macros --out
build/signoff/flowfix`` passed all eight checks in 5 min. DRC, LVS and the
other checks were not run.

==========================================  ==================  ==================
Figure                                      Before              After
==========================================  ==================  ==================
Setup slack, func, slow                     +0.156 ns           +0.087 ns
Setup slack, func, typical, fast            +1.568, +2.177 ns   +2.114, +2.615 ns
Setup slack, shift, slow                    +18.035 ns          +17.916 ns
Hold slack, slow, typical, fast             +0.325, +0.214,     +0.329, +0.193,
                                            +0.106 ns           +0.107 ns
Clock latency, slow (``clk``)               2.801 ns            2.730 ns
Clock skew, port skew                       0.432 ns, 0.246 ns  1.441 ns, 0.248 ns
Clock slew, typical                         69 ps               138 ps
Cell area (no fill or decap)                1,446,705 um2       1,443,506 um2
Utilisation                                 56.2%               56.0%
Router violations                           0                   0
==========================================  ==================  ==================

The worst clock slew, 138 ps against a limit of 150 ps, is at the clock
pin of a spare flop in a channel window. Setup at the slow corner keeps
only +0.087 ns, since the routed repair stopped short of its aim.

DRC
---

The kit's DRC on the previous GDS (``signoff run ... --only drc``) found 24
markers, all of them density rules: global Activ, Metal1 to Metal4 below
35% (31.5%, 31.7%, 25.8%, 29.5%, 27.3%) and Metal1 to Metal4 with fill below
25% in 19 windows of 800 um. No width, spacing or enclosure rule failed.
The metal fill of ``flow/merge_gds.py`` is too sparse and there is no
active fill. Neither was changed, so the same markers are expected on the
rebuilt GDS, on which DRC was not run.

Files
-----

=====================  ===================================
File                   Path
=====================  ===================================
Final database         ``build/flow/final/kanyakumari.odb``
Final DEF              ``build/flow/final/kanyakumari.def``
Final netlist          ``build/flow/final/kanyakumari.v``
Parasitics             ``build/flow/final/kanyakumari.spef``
GDS with metal fill    ``build/flow/final/kanyakumari.gds``
=====================  ===================================
