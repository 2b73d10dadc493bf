Cell classes
============

The cells of the netlist after synthesis and of the final layout are counted
by class with ``make cell-classes``, which runs ``scripts/count_classes.py``
and writes ``build/checks/cell_classes.rst``; ``make signoff`` runs it after
the own checks.
The tables below come from the clean rebuild of commit 1c16132 (the run
record of the clean rebuild and release), whose final DEF holds 239,217
components.
Every instance fell into a class.
The analysis of causes further down was made on the first routed layout
(commit 5e128b8 of the flow, 98,408 standard cells), before the two fixes
that it led to, and its figures are marked as such.

Classes
-------

A cell is classed by its master and its instance name together, since the
flow names each kind of cell it adds.
Synthesis names its gates ``_NNNNNN_`` and keeps the hierarchical path in
the names of flops and clock gates.
The flow's names come from the stage scripts and the repair commands:

.. list-table::
   :header-rows: 1

   * - instance name
     - added by
   * - ``rebufferN``
     - setup repair, rebuffering
   * - ``remapN``
     - setup repair, logic cones rebuilt
   * - ``load_slewN``, ``fanoutN``, ``max_capN``
     - electrical repair of slew, fanout and capacitance
   * - ``holdN``
     - hold repair
   * - ``clkbuf_*_clk``, ``clkbuf_*_hclk``, ``clkbuf_*_NNN_``
     - clock tree, the trees below the clock gates named after the gated net
   * - ``clkbuf_ownN``
     - clock inverters that setup repair adds for useful skew
   * - ``port_buffer_N``
     - a buffer on each bare port, at the clock tree stage
   * - ``spare_G_KIND_N``
     - spare groups, their tie cells included
   * - ``DECAP_R_N``, ``FILLER_R_N``
     - decap before global routing, fill at finishing
   * - ``ANTENNA_N``
     - antenna repair at global routing
   * - any name on ``sg13g2_tiehi`` or ``sg13g2_tielo``
     - tie repair, which gives each tied load its own tie cell, named after the load

A cell whose master and name match no class is reported as unclassified and
fails the count.
``make test-cell-classes`` runs the count on ``tests/cases/bad_cell_classes.def``,
which holds an unknown master, a hold cell name on a NAND gate and a buffer
with a name that no step gives, and passes only if the count fails on all
three.

Cells by class
--------------

====================================  ====================================  ===============  =============  ============  ==========
class                                 added by                              synthesis cells  synthesis um2  layout cells  layout um2
====================================  ====================================  ===============  =============  ============  ==========
fill                                  fill at finishing                     0                0              134,461       1,426,853
decap                                 decap before global routing           0                0              6,950         84,705
antenna diodes                        antenna repair                        0                0              8             44
spare cells                           spare groups                          0                0              2,256         33,087
port buffers                          port buffering before the clock tree  0                0              452           4,101
clock tree                            clock tree synthesis                  0                0              2,047         30,308
hold cells                            hold repair                           0                0              3,216         37,926
setup buffers                         setup repair (rebuffering)            0                0              5,824         45,806
setup logic                           setup repair (rebuilt logic)          0                0              1,500         13,900
slew buffers                          electrical repair (slew)              0                0              3,181         34,457
fanout buffers                        electrical repair (fanout)            0                0              2,261         17,077
capacitance buffers                   electrical repair (capacitance)       0                0              69            584
tie cells                             tie repair, one tie for each load     2                15             3,605         26,164
flops                                 synthesis                             8,199            401,868        8,199         565,298
clock gates                           synthesis                             7                216            7             216
buffers                               synthesis                             2,754            26,392         1,010         7,495
inverters                             synthesis                             7,159            40,679         6,279         35,490
logic                                 synthesis                             58,851           597,908        57,876        586,839
macros                                synthesis                             16               1,540,266      16            1,540,266
Total without fill, decap and macros                                        76,972           1,067,078      97,790        1,438,792
Total                                                                       76,988           2,607,344      239,217       4,490,616
====================================  ====================================  ===============  =============  ============  ==========

The flow adds 20,818 cells to the 76,972 of synthesis, and the final layout
holds 97,790 standard cells and 16 macros without fill and decap.
The repairs took out 1,744 of synthesis's buffers, 880 of its inverters and
975 of its logic gates.
The flops grow by 41% in area at the scan swap (``sg13g2_dfrbpq_1`` to
``sg13g2_sdfrbp_1``).
Repair and hold cells number 16,051, 16.4% of the cells and 10.4% of their
area.

By stage
--------

===================  =======  ========  ======  ==============  =======  =======
class                6_place  7_spares  8_cts   9_global_route  11_eco   final
===================  =======  ========  ======  ==============  =======  =======
fill                 0        0         0       0               0        134,461
decap                0        0         0       6,950           6,950    6,950
antenna diodes       0        0         0       8               8        8
spare cells          0        2,256     2,256   2,256           2,256    2,256
port buffers         0        0         452     452             452      452
clock tree           0        0         2,047   2,047           2,047    2,047
hold cells           19       19        1,823   2,717           3,216    3,216
setup buffers        5,531    5,531     5,765   5,824           5,824    5,824
setup logic          1,151    1,151     1,508   1,500           1,500    1,500
slew buffers         3,015    3,015     3,097   3,178           3,181    3,181
fanout buffers       906      906       823     2,261           2,261    2,261
capacitance buffers  72       72        69      69              69       69
tie cells            3,624    3,624     3,605   3,605           3,605    3,605
flops                8,199    8,199     8,199   8,199           8,199    8,199
clock gates          7        7         7       7               7        7
buffers              1,069    1,069     1,032   1,010           1,010    1,010
inverters            6,459    6,459     6,315   6,279           6,279    6,279
logic                58,174   58,174    57,876  57,876          57,876   57,876
macros               16       16        16      16              16       16
all                  88,242   90,498    94,890  104,254         104,756  239,217
===================  =======  ========  ======  ==============  =======  =======

Repair and hold cells on the first layout
-----------------------------------------

Repair and hold cells numbered 16,673, which is 16.9% of the 98,408 cells
and 10.7% of their area (154,892 of 1,443,506 um2).
Setup and slew buffers came mostly at placement, before the clock tree, and
fanout buffers mostly at global routing (1,428 of 2,270).
Hold cells came in three steps: 1,798 after the clock tree, 878 at global
routing and 1,164 in the repair on routed wires.

===============  ===  ======  =====  =============  ===========  ============  ==============  ===================  ==========  =======
place            um   logic   flops  setup buffers  setup logic  slew buffers  fanout buffers  capacitance buffers  hold cells  per 100
===============  ===  ======  =====  =============  ===========  ============  ==============  ===================  ==========  =======
north            60   22      11     40             0            5             0               0                    1           139
row1             137  51      4      0              0            0             0               0                    0           0
A                279  19,696  2,482  1,836          414          793           776             22                   1,182       23
row2             137  470     236    112            5            149           7               0                    315         83
P                63   0       6      26             8            31            1               0                    3           1150
row3             137  513     124    67             21           95            11              0                    131         51
B                279  12,868  2,761  1,866          314          1,386         618             2                    1,549       37
row4             137  2,160   189    76             71           35            53              0                    19          11
Q                41   9       1      7              0            10            1               0                    0           180
row5             137  3,562   292    244            130          70            92              0                    1           14
C                252  16,614  1,926  1,405          530          589           664             45                   646         21
row6             137  1,780   159    81             21           22            47              0                    9           9
south            45   107     8      4              0            12            0               0                    3           17
west margin           7,072   727    438            113          251           221             0                    442         19
macro columns         40,039  6,080  3,990          922          2,333         1,665           62                   2,960       26
column channels       4,438   825    873            113          394           209             7                    106         32
east margin           6,303   567    463            366          219           175             0                    351         23
===============  ===  ======  =====  =============  ===========  ============  ==============  ===================  ==========  =======

Repair cells sit where the logic is, in bands A, B and C, at 21 to 37 per
100 logic cells and flops.
Band B has the most (37 per 100), mainly slew buffers (1,386) and hold
cells (1,549).
The column channels have 32 per 100, since long nets cross them.
The placement does not follow the floorplan's plan for band B, as the
floorplan picture shows: 718 of lane 3's 926 flops lie south of row 4, in
band C and beside rows 5 and 6 where they have no macro (west of ``fb0``
and ``fb2``), and 208 in band B.

===================  =====  =============  ==========  ================  =============  =============
class                cells  fanout median  fanout 90%  length median um  length 90% um  length sum um
===================  =====  =============  ==========  ================  =============  =============
setup buffers        5,764  3              7           144               741            1,702,051
setup logic          1,514  1              3           9                 112            82,720
slew buffers         3,197  3              8           138               724            881,113
fanout buffers       2,270  5              7           70                123            185,873
capacitance buffers  69     1              1           380               748            31,595
hold cells           3,859  1              1           14                52             86,275
===================  =====  =============  ==========  ================  =============  =============

Setup and slew buffers drive long nets: half of them drive more than
140 um, and a tenth more than 720 um.
Fanout buffers drive short nets at fanout 5, and hold cells drive a single
pin 14 um away.

=====================  =============  ===========  ============  ==============  ===================  ==========  =====
signal                 setup buffers  setup logic  slew buffers  fanout buffers  capacitance buffers  hold cells  all
=====================  =============  ===========  ============  ==============  ===================  ==========  =====
port scan_en           566            0            1,041         383             0                    21          2,011
MBIST flops            1,031          0            585           7               0                    270         1,893
inverse FFT logic      638            613          81            334             0                    3           1,669
inverse FFT flops      148            0            165           64              0                    485         862
pass-through flops     530            0            56            0               0                    262         848
lane 1 flops           273            0            58            163             0                    316         810
lane 0 flops           242            0            46            141             0                    377         806
lane 3 flops           267            0            76            133             0                    318         794
lane 2 flops           249            0            53            138             0                    328         768
spectrum input flops   186            0            164           90              0                    289         729
memory wrappers flops  168            0            88            0               0                    387         643
core reset logic       0              0            510           64              0                    0           574
lane 1 logic           163            187          24            145             0                    5           524
lane 0 logic           171            182          13            149             0                    1           516
lane 2 logic           192            156          18            141             0                    4           511
lane 3 logic           221            126          20            97              0                    4           468
detector flops         205            0            33            60              0                    56          354
registers flops        143            0            28            33              0                    97          301
others                 371            250          138           128             69                   636         1,592
=====================  =============  ===========  ============  ==============  ===================  ==========  =====

================  =============  ===========  ============  ==============  ===================  ==========  =====
end pins          setup buffers  setup logic  slew buffers  fanout buffers  capacitance buffers  hold cells  all
================  =============  ===========  ============  ==============  ===================  ==========  =====
logic             3,620          1,463        438           1,813           0                    54          7,388
flop scan enable  565            0            1,037         383             0                    21          2,006
flop data         787            48           156           8               69                   744         1,812
macro DIN         10             0            260           0               0                    1,019       1,289
flop scan input   55             1            56            2               0                    1,090       1,204
macro BIST DIN    299            0            347           0               0                    144         790
flop reset        0              0            544           64              0                    0           608
macro BIST ADDR   253            0            153           0               0                    91          497
macro ADDR        51             0            53            0               0                    374         478
port pass_out     0              0            1             0               0                    258         259
macro BIST REN    29             0            21            0               0                    6           56
macro BM          2              0            26            0               0                    18          46
macro BIST WEN    26             0            13            0               0                    4           43
macro BIST MEN    31             0            12            0               0                    0           43
port hrdata       0              0            32            0               0                    0           32
port scan_out     5              0            22            0               0                    3           30
macro REN         2              0            3             0               0                    18          23
macro BIST EN     21             0            0             0               0                    0           21
others            8              2            23            0               0                    15          48
================  =============  ===========  ============  ==============  ===================  ==========  =====

Cause
-----

About a third of the repair and hold cells serve a few wide signals that
cross the whole core:

* ``scan_en`` reaches 8,206 scan-enable pins at the kit's fanout limit of 8,
  which takes 2,011 buffers (1,604 in 37 levels when the clock tree stage
  began).
* The MBIST controller drives the BIST address, data and enables of all 16
  macros from one place, which takes 1,893 buffers on its flops' nets.
* The core reset reaches the flops' reset pins through 574 slew and fanout
  buffers.
* The 130 pass-through bits cross 2.6 mm and take 586 setup and slew
  buffers and 262 hold cells (258 of them on ``pass_out``).

Hold cells are the next share.
1,090 lie on scan shift paths between neighbouring flops (the clk tree's
latency spanned 2.3 to 3.5 ns at the clock tree stage), and about 1,670 on
the macros' data, address and BIST inputs, whose clock pins lead by 0.25 ns and are repaired with
0.1 ns of margin.
The remaining setup buffers and rebuilt logic are spread over the lanes'
and the inverse FFT's data paths, in line with the logic.
The share is therefore set by the block's broadcast signals and its hold
budget into the macros, not by one unit or band.

Fixes at the cause
------------------

Two causes were fixed in the flow, with the RTL frozen:

* The skew behind the scan shift hold cells came partly from one weak clock
  buffer, whose 40 registers ran 1.2 ns late; the tree stage now replaces a
  tree cell with an edge over 0.3 ns at the slow corner.
* The routed repair's hold margin of 0.1 ns was more than the extraction
  error and the fill's effect on hold called for, once extraction followed
  sign-off's corners; at 0.05 ns the routed repair added 499 hold cells in
  place of 1,818.

.. list-table:: Effect on the layout
   :header-rows: 1

   * - layout
     - hold cells
     - repair and hold cells
     - share of cells
   * - first layout (5e128b8)
     - 3,859
     - 16,673
     - 16.9%
   * - corner extraction, 0.1 ns hold margin, tree fix
     - 4,535
     - 18,620
     - 18.6%
   * - corner extraction, 0.05 ns hold margin, tree fix (final)
     - 3,216
     - 16,051
     - 16.4%

The broadcast signals (``scan_en``, the MBIST buses, the core reset and the
pass-through) come from the frozen RTL and its scan insertion and were left
as they are.
Not examined: the timing of the individual paths behind each repair cell,
and whether a scan-enable or MBIST tree built by hand would be smaller.

Units are taken from instance names where they have one; the unnamed gates
of synthesis and the repair cells take the unit of the nearest named cell
through nets of fanout 16 or less, so the unit columns are an estimate.
