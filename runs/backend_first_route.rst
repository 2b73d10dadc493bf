First route of the full design
==============================

The placed design of the first full RTL was taken through spare cells, the
clock tree, decap, global and detailed routing, timing repair on the routed
wires, fill cells and the GDS merge
(``make -o build/flow/6_place.odb finish gds``, which keeps the placement as
it stood). The layout stages ran on eight threads. A subset of sign-off was
run on the result.

Power grid
----------

The first detailed route ended with 369 markers, all of them between VDD
and VSS on Metal5. Two faults of the grid were behind them, and
``flow/pdn.tcl`` was changed for both. The stages from ``3_pdn`` to
``6_place`` were then run again. Placement came out with 0.551 ns of setup
slack in place of 0.563.

* Each Metal5 strap over the logic bands was 4.0 um wide on a rail 3.78 um
  from a rail of the other net, and the straps of the two nets were picked
  by separate counts that started together. Every VDD strap therefore
  overlapped a VSS strap by 0.22 um, which gave 311 shorts. The straps are
  now picked by the rail's place on the row grid, and those of VSS lie half
  a strap pitch from those of VDD.
* The rows in the column channels kept their rails and the stacks from them
  up to TopMetal1. The Metal5 landings of these stacks stood 0.13 to 0.23 um
  from the Metal5 bridges of the other net between the macros, which gave 58
  spacing markers. The channels hold no cells, so their rails and stacks are
  now taken out. ``check_power_grid`` still finds both nets in one piece.

Stages
------

==================  ====================  ========  ================================================
Stage               Script                Run time  What it does
==================  ====================  ========  ================================================
``7_spares``        ``spares.tcl``        16 s      spare groups, tied off, clocked from ``clk``
``8_cts``           ``cts.tcl``           26 s      port buffers, clock tree, repair at both corners
``9_global_route``  ``global_route.tcl``  14 s      decap, global route, repair, antenna diodes
``10_route``        ``route.tcl``         8 s       detailed route, Metal2 to Metal5
``11_eco``          ``eco.tcl``           11 s      two rounds of repair on extracted wires
``12_finish``       ``finish.tcl``        2 s       fill cells, final files, extraction, reports
GDS                 ``merge_gds.py``      6 min     cells from the kit's GDS, metal fill
==================  ====================  ========  ================================================

Timing is reported at the slow corner (1.08 V, 125 C) and the fast corner
(1.32 V, -40 C, SRAM at -55 C) in one session. Up to ``9_global_route`` the
wires are estimated, from placement or from the global routes. From
``11_eco`` on they are extracted with the kit's nominal rules.

=======================  ==========  =========  =========  =========  ==========
Stage                    Setup slow  Setup clk  Hold slow  Hold fast  Setup TNS
=======================  ==========  =========  =========  =========  ==========
``7_spares`` (ideal)     +0.551      +0.551     -0.656     -0.266     0.000
``8_cts``                -0.235      +0.359     +0.137     +0.100     -5.947
global route, first      -0.247      +0.115     -0.139     -0.156     -7.638
``9_global_route``       +0.136      +0.136     +0.121     +0.093     0.000
routed, before repair    +0.111      +0.111     +0.059     +0.025     0.000
``11_eco``, round 1      +0.392      +0.392     +0.199     +0.120     0.000
``11_eco``, round 2      +0.402      +0.402     +0.249     +0.129     0.000
``12_finish``            +0.401      +0.401     +0.249     +0.129     0.000
=======================  ==========  =========  =========  =========  ==========

All times are in ns. "Setup clk" is the worst end of the ``clk`` group
alone. At ``8_cts`` and at the first global route the worst setup end is in
the asynchronous group: ``test_mode`` reaches every core reset pin through
the reset bypass and a long tree of repair buffers. The flow's constraints
time ``test_mode`` as an ``hclk`` input under the 7.042 ns bound between the
clocks, and both sign-off modes hold it by case analysis, so this path is
timed by the flow alone. On extracted wires it has 0.450 ns to spare. The
repair on routed wires aims 0.4 ns past zero, because sign-off times the
slow corner with 12 % more capacitance than the kit's nominal extraction
rules give (see the sign-off subset below). The fast corner's setup slack
is above 1.8 ns at every stage.

Clock tree
----------

The tree is built by ``clock_tree_synthesis`` with clusters of at most 8
sinks, the kit's fanout limit, and a bound of 0.15 ns on skew. The 64 clock
pins of the 16 SRAMs carry a latency of -0.25 ns into the tree builder, which
builds it as skew and takes it off again. With -0.3 ns, some of them came
out 0.35 ns before the mean.

==================================  ==========================
Figure                              Value
==================================  ==========================
``clk`` sinks                       8,366 (187 spare flops)
``clk`` buffers, depth              1,632, 15 to 20 levels
``clk`` latency at placement        2.39 to 2.71 ns
``hclk`` sinks, buffers, latency    84, 25, 1.17 to 1.22 ns
Mean register arrival, slow, fast   2.671 ns, 1.372 ns
SRAM clock pins, slow               0.22 to 0.28 ns before the mean
``scan_en`` tree                    1,595 buffers, 23 levels, 8,206 pins
Ports given a buffer                446
==================================  ==========================

A distance between buffers was tried first. The tool takes no value under
40 rows (151 um), and at 160 um the tree of ``clk`` grew to 57 levels and
7.2 ns of latency. Without it the tree has 15 to 20 levels. The SRAMs'
early clock gives the read paths into the capture registers their room, and
the worst hold end at an SRAM pin has 0.133 ns at the fast corner, against
a margin of 0.1 ns in each repair.

Spare cells and decap
---------------------

A spare group holds two NAND2, two NOR2, two inverters, a buffer, a MUX2 and
a scan flop, with their inputs on three tie-low cells. The 187 groups stand
on a grid of tiles 172 by 166 um over the core, each cell in the free site
nearest the tile's centre. The spare flops hang on ``clk`` before the tree
is built, so the tree reaches them. An earlier try that hung them on the
built tree near by put up to 620 um of wire on a leaf net and broke the
clock slew limit there.

=========================================  =====================
Figure                                     Value
=========================================  =====================
Spare instances                            2,244, 2.49 % of 90,175
Farthest point of the open rows            120.7 um from a spare
Farthest point of the core                 212.6 um
Decap (``sg13g2_decap_8``, ``_4``)         85,152 um2, 6.01 %
=========================================  =====================

The rows of channels P and Q are held to 30 % density and are left out of
the reach, and so is the inside of the macro stacks. A spare placed in
channel P was moved out again by the legalizer, and one fixed there fails
the placement check, which holds fixed cells to the blockage. The farthest
point of the core lies in channel P between two macro rows. Measured from
the groups' centres on a 10 um grid over the whole core, 3,294 of 53,436
points lie beyond 150 um, 1,562 of them over macros, and the worst is
239 um away. Within 150 um of every point would need spares in channel P
and in the column channels, which the floorplan keeps free of cells. The decap fills the free
sites, is thinned evenly to 6 % of the cell area, and stays out of the
channels.

Routing
-------

Global routing uses the adjustments 0.65 on Metal2, 0.5 on Metal3 and 0.15
on Metal4 and Metal5. The first route leaves 653 tracks over the adjusted
capacity on 546 gcell edges, and 705 on 600 after repair, but none over the
tracks that exist. Lower adjustments were tried on the tree of an earlier
pass of the same flow:

======================================  ===========================
Adjustments Metal2, 3, 4, 5             Over the adjusted capacity
======================================  ===========================
0.65, 0.5, 0.15, 0.15 (in use)          821 tracks on 714 edges
0.5, 0.4, 0.15, 0.15                    146 tracks on 138 edges
0.4, 0.3, 0.1, 0.1                      23 tracks on 23 edges
0.3, 0.25, 0.1, 0.1                     6 tracks on 6 edges
======================================  ===========================

Detailed routing took 8 s, so the speed that the higher adjustments bring
on this kit is not needed at this size. They were kept because detailed
routing closed with them.

=================================  =========================
Figure                             Value
=================================  =========================
Router markers after routing       0
Antenna violations                 0 (32 diodes, 283 jumpers)
``check_wiring`` faults            0
Signal wire                        5.81 m, Metal2 to Metal5
=================================  =========================

GDS
---

``flow/merge_gds.py`` reads the final DEF in KLayout with the technology,
cell and SRAM LEF files given by their full paths, so the vias do not depend
on the folder the DEF lies in. The LEF views of the cells and the SRAM are
then replaced by the kit's GDS. The script stops if a placed cell has no
layout, if a via layer below TopVia1 is empty, or if the top cell has no pin
shapes. The kit's map puts pins on datatype 2 and their labels on
datatype 25, as the decks want them, so nothing is copied.

=========  ==========  =====================
Layer      Shapes      Source
=========  ==========  =====================
Via1       2,826,777   signal and grid vias
Via2       1,646,928
Via3       886,110
Via4       878,357
TopVia1    404,072     grid
Pins       947         datatype 2
Labels     559         datatype 25
=========  ==========  =====================

Metal fill goes into the top cell in tiles of 200 um. Each tile gets a grid
of the kit's fill shapes (``fill.json``: shape, spacing to fill and to other
metal), and a shape stays where it lies clear of drawn metal and pins by
the kit's spacing and clear of the SRAMs. Densities are of the die.

=========  ===========  =======  =========
Layer      Fill shapes  Drawn    With fill
=========  ===========  =======  =========
Metal1     30,270       26.0 %   31.6 %
Metal2     52,784       16.1 %   25.8 %
Metal3     50,276       20.2 %   29.5 %
Metal4     48,400       18.3 %   27.2 %
Metal5     25,637       33.4 %   38.1 %
TopMetal1  0            66.0 %   66.0 %
TopMetal2  33,739       0.0 %    31.2 %
=========  ===========  =======  =========

TopMetal1 takes no fill, since its straps leave gaps of 5 um and its fill
shape needs 4.9 um to other metal on each side. Active and poly fill are not
made.

Sign-off subset
---------------

Each pass of the flow was judged by
``signoff run signoff/kanyakumari.toml --only placement,macros,grid,routing,antenna,slack,clocks,electrical,parasitics,corners``,
into a folder of its own (``--out``). Placement, grid, antenna, parasitics,
corners, routing and macros passed every time. The other checks led to the
changes below, one pass after another.

======  ====================================================  ==============================================
Pass    Flow                                                  Failed items
======  ====================================================  ==============================================
1       spare flops on the built tree, routed repair aims     setup -0.102 ns at the slow corner (12 ends);
        0.05 ns past zero                                     23 clock pins over 150 ps at the typical
                                                              corner; 4 pins over the 1 ns slew limit;
                                                              7 inputs with no buffer
2       spare flops on ``clk`` before the tree, input         setup -0.032 ns (2 ends); the same 7 inputs,
        buffers, repair aims 0.15 ns, 10 % kept on limits     whose buffers the repair had taken out
3       every port buffer kept from the repairs, outputs      setup -0.053 ns (1 end, between two ``clk``
        too, repair aims 0.25 ns                              registers of the bridge)
4       repair aims 0.4 ns                                    none: all ten checks passed
======  ====================================================  ==============================================

Sign-off times the slow corner with the nominal extraction rules' capacitance
times 1.12, and the fast corner times 0.88. The flow extracts with the
nominal rules only, so the routed repair aims past zero at the slow corner
by enough to cover that. The rule of the clocks check on port registers
passed in every pass: each lies within 300 ps of the mean at every corner.

The figures of pass 4, on the final layout:

=========================================  ==================
Figure                                     Value
=========================================  ==================
Setup slack, func, slow                    +0.156 ns
Setup slack, func, typical, fast           +1.568, +2.177 ns
Setup slack, shift, slow                   +18.035 ns
Hold slack, slow, typical, fast            +0.325, +0.214, +0.106 ns
Clock latency, slow (``clk``)              2.801 ns
Clock skew, port skew                      0.432 ns, 0.246 ns
Clock slew                                 69 ps
Cell area (no fill or decap)               1,446,705 um2
Utilisation                                56.2 %
Router violations                          0
=========================================  ==================

Equivalence
-----------

The final netlist, with the scan outputs taken off and ``scan_en`` held low,
was proved equal to the committed RTL by the same job as at placement
(``make equivalence-final`` does it; this run gave the RTL of the last
commit, since the working copy had moved on)::

  Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
  instances dropped: 0 in the golden, 137383 in the candidate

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
Layout picture         ``build/flow/routed.png``
=====================  ===================================

DRC
---

The kit's DRC ran on the final GDS
(``signoff run signoff/kanyakumari.toml --only drc``). Its density part
failed: with no active fill and the metal fill as it is, Activ and Metal1
to Metal4 stay under the kit's least density.

=======  ==========================================  =======
Rule     Bound                                       Markers
=======  ==========================================  =======
AFil.g   global Activ density at least 35 %          1
M1.j     global Metal1 density at least 35 %         1
M2.j     global Metal2 density at least 35 %         1
M3.j     global Metal3 density at least 35 %         1
M4.j     global Metal4 density at least 35 %         1
M1Fil.h  Metal1 and fill, 25 % in any 800 um window  1
M2Fil.h  Metal2 and fill, 25 % in any 800 um window  8
M3Fil.h  Metal3 and fill, 25 % in any 800 um window  2
M4Fil.h  Metal4 and fill, 25 % in any 800 um window  8
=======  ==========================================  =======

The run took 45 minutes and failed on these nine density rules alone: the
main rules (front end, back end and wells) and all six extra rule sets found
no marker, and the GDS matched the database. Active and poly fill, and a
denser metal fill (a second grid offset by half a step into the gaps the
first leaves, and fill up to the macros' edges), are the next steps.

Not run
-------

The kit's LVS deck, the functional, logic and power checks of sign-off and
the stricter antenna deck were not run.
