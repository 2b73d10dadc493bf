First full sign-off
===================

``signoff run signoff/kanyakumari.toml --record`` ran on the layout of the
flow fixes (``runs/flow_fixes.rst``), built from commit 5e128b8, with the
kit's extra DRC rules left out as ``[decks]`` states. It took 20 minutes.
Of 29 checks, 27 passed, and ``gatesim`` and ``drc`` failed.

.. image:: layout.png
   :width: 600
   :alt: routed layout

Gate-level simulation
---------------------

One of 24 items failed, the ``mbist`` run on the final netlist from the
first random start::

    FAIL  gatesim      23 of 24 items passed, 342 s
            fail final/test=mbist,...: fails from seed1: BENCH FAIL with 7 errors

The testbench's macro model injects the stuck bit of that run in the third
MBIST session, and counted sessions as rises of BIST_EN after a rest. From
this random start the BIST_EN register rose once before the core reset acted,
so the fault landed in the second session, whose result the bench expects to
be clean. The model now counts sessions only after reset has acted, as it
already arms its port rules. ``signoff run ... --only gatesim`` then passed
24 of 24 items, every run on the synthesized and the final netlist from three
random starts and from all ones. The MBIST of all 16 macros therefore passes
in simulation of the final netlist.

DRC
---

Every width, spacing, enclosure and antenna rule of the main deck is clean.
The nine failing items are all density rules, with 21 markers: the global
density of Activ and of Metal1 to Metal4 is under 35%, and Metal1 to Metal4
with fill are under 25% in 17 windows of 800 um::

    FAIL  drc          3 of 12 items passed, 1198 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
            fail rule/M2Fil.h: 8 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
            fail rule/M4Fil.h: 7 of '5.18. M4Fil.h: ...'

The GDS merge adds metal fill in a sparse grid and no active fill. The fill
is being made denser and active fill added (see the README's open items).

Figures
-------

==========================================  =====================
Figure                                      Value
==========================================  =====================
Setup slack, func, slow, typical, fast      +0.087, +2.114, +2.615 ns
Setup slack, shift, slow                    +17.916 ns
Hold slack, slow, typical, fast             +0.329, +0.193, +0.107 ns
Clock latency (clk, slow), port skew        2.730 ns, 0.248 ns
Clock slew, typical                         138 ps
Power at the peak workload                  242.4 mW (macros 88.5 mW)
Static IR drop, VDD and VSS                 0.99%, 1.03% (12.3 mV)
Cells after synthesis, logic cells          76,972, 74,216
Placed cells, cell area                     98,408, 1,443,506 um2
Core, utilization of the final layout       5.33 mm2, 56.0%
Signal wire, vias                           5.84 m, 727,623
Router violations, antenna violations       0, 0
Lines and branches covered                  99.3%, 98.7%
Mutants caught, all and control             100%, 95%
LVS                                         clean, 10 of 10 items
==========================================  =====================

The IR drop meets the design figure of 1.2% as well as the limit of 1.6% at
the workload, with the twelve TopMetal1 supply pins as the only sources. The
skew of 1.44 ns that the clocks check reports is between the gated branches
and the free-running tree, which the check does not bound; the registers on
port paths lie within 0.25 ns of the mean arrival.

Own checks
----------

``make own-checks`` on the same layout passed all four checks, and
``make test-own-checks`` showed each of them failing on its planted faults.

=====================  ========================
Check                  Result
=====================  ========================
``check-scan-shift``   17 passed, 0 failed
``check-reset``        7 passed, 0 failed
``check-passthrough``  10 passed, 0 failed
``check-layout``       42 passed, 0 failed
=====================  ========================
