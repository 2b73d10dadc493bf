Whole sign-off with the density fill
====================================

The layout of the first whole run (``runs/signoff_first_full.rst``) was
streamed again with the fill of commit ed28a28, which adds Activ fill and a
denser metal fill, and the whole sign-off ran twice on it with ``--record``.
The database, the netlist and the timing are those of the first run, since
the fill lies in the GDS alone.

Second run
----------

28 of 29 checks passed. Every rule of the DRC deck, density included, was
clean, and ``drc`` failed only on the three rows that ``signoff/pending``
still held for the density rules::

    FAIL  drc          3 of 6 items passed, 1355 s
            fail pending/rule/AFil.g: nothing fails under the pending row kanyakumari:drc:rule/AFil.g: remove the row
            fail pending/rule/M*.j: nothing fails under the pending row kanyakumari:drc:rule/M*.j: remove the row
            fail pending/rule/M*Fil.h: nothing fails under the pending row kanyakumari:drc:rule/M*Fil.h: remove the row
    SIGNOFF FAIL kanyakumari (not signed off): 28 passed; failed: drc

``gatesim`` passed 24 of 24 items with the corrected macro model, so the
MBIST of all 16 macros passes in simulation of the final netlist. The rows
were removed and the run was repeated.

Third run
---------

All 29 checks that apply passed, and the verdict was SIGNOFF PASS::

    PASS  gatesim      24 of 24 items passed
    PASS  lvs          10 of 10 items passed, 981 s
    PASS  drc          3 of 3 items passed, 1287 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS kanyakumari: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are those of the first run (setup +0.087 ns, hold +0.107 ns,
242.4 mW, IR drop 1.03%, 76,972 cells), and ``runs/signoff.csv`` holds them.
The run was made on the layout in the working tree, built stage by stage,
and not by one ``make signoff`` from a clean checkout. The kit's extra DRC
rules were left out as ``[decks]`` states. The own checks of
``runs/signoff_first_full.rst`` hold for this layout, whose database is
unchanged.

Densities
---------

The kit's density deck gives these figures for the filled GDS, against the
first run's.

=========  ===========  ===========  ========
Layer      First run    This GDS     Limits
=========  ===========  ===========  ========
Activ      31.5%        41.2%        35-55%
GatPoly    19.4%        19.5%        15% min
Metal1     31.7%        46.6%        35-60%
Metal2     25.8%        38.3%        35-60%
Metal3     29.5%        40.2%        35-60%
Metal4     27.3%        42.0%        35-60%
Metal5     38.2%        49.7%        35-60%
TopMetal1  66.4%        66.4%        25-70%
TopMetal2  31.3%        32.6%        25-70%
=========  ===========  ===========  ========

The timing and the extracted parasitics do not include the metal fill, which
keeps 0.6 um from drawn wires, so its coupling is not in the setup margin of
+0.087 ns.
