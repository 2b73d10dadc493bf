Clean rebuild and sign-off of both releases, release 1.1
========================================================

A fresh clone of commit 99025f8 was built into an empty build folder with
``make signoff SIGNOFF_ARGS=--record``, which now builds and signs off
release 1.0 and then release 1.1.
Release 1.0's final DEF from this build is bit for bit the one of release 1.0
(SHA-256 ``5219e3c4...``), and release 1.1's final DEF and the patched
synthesis netlist are bit for bit those of the working tree that recorded
release 1.1's figures (``fbca4057...`` and ``fb1436ab...``).

.. list-table:: Stage times of the clean rebuild
   :header-rows: 1

   * - stage
     - seconds
   * - release 1.0: synthesis to the final layout
     - 274
   * - release 1.0: GDS merge with metal and active fill
     - 540
   * - release 1.0: sign-off, whole run
     - 1,107
   * - release 1.0: own checks, hand-off checks, worst paths, cell count
     - 161
   * - release 1.1: the change's three stages
     - about 90
   * - release 1.1: GDS merge
     - about 540

Release 1.0 gave SIGNOFF PASS (29 checks; frozen, rebuilt, levels, faults and
record not applicable), and every own check and hand-off check passed.
In release 1.1's part the own checks, the hand-off view checks except the one
that reads sign-off's figures, the pin and mask comparisons and the
equivalence of the final netlist with the patched RTL passed, but its sign-off
run did not finish: the machine ran out of memory while a release run of
release 1.0 on the same build ran beside it, and the sign-off process was
killed.
The equivalence of the patched synthesis netlist with the patched RTL ran out
of its 30 minute budget on the same loaded machine; alone, it had proved the
same netlist equal in about 5 minutes.
The sign-off run was made again on the same build as the release run below.
The patched synthesis netlist of the working tree, bit for bit the clean
build's, was proved equal to the patched RTL alone in 28 minutes, most of it
in the proof checker, so the proof now has an hour.

Release runs
------------

The figures of release 1.1 were recorded by its first passing sign-off run in
the working tree and committed as 1c70f4e.
On the clean build, at that commit:

.. code-block:: text

   signoff run signoff/kanyakumari.toml --release
   SIGNOFF PASS kanyakumari: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/kanyakumari_eco1.toml --release
   SIGNOFF PASS kanyakumari-eco1: 31 passed; not applicable: rebuilt, levels, faults

Release 1.1 sign-off
--------------------

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 76 s
   PASS  bench        16 of 16 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 169 s
   PASS  electrical   19 of 19 items passed, 186 s
   PASS  slack        42 of 42 items passed, 204 s
   PASS  frozen       14 of 14 items passed, 413 s
   PASS  mutants      2 of 2 items passed, 514 s
   PASS  ir           2 of 2 items passed, 724 s
   PASS  rtl          7 of 7 items passed, 778 s
   PASS  lvs          10 of 10 items passed, 914 s
   PASS  drc          3 of 3 items passed, 1200 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s

Setup slack is +0.204 ns at the slow corner (+0.219 ns in release 1.0) and
hold slack +0.187 ns slow and +0.096 ns fast, as in release 1.0; the IR drop
is 1.03% at 242.4 mW.
The hand-off view checks of release 1.1 passed after this run on the same
build (the one that compares with sign-off's figures needs its report), and
the kit's extra DRC rules were not run on release 1.1's GDS.

The frozen check compares release 1.1's final DEF with release 1.0's:

.. code-block:: text

   pass ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes
   pass layer/Metal2 .. layer/Via3: 0 changes outside frozen.except
   pass listed: 0 frozen.except names that match no change
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=39

The masks of the two filled GDS files (``make eco1-check-masks``):

.. code-block:: text

   Metal2.drawing       10/0      metal      4285680      4285799        164
   Metal2.filler        10/22     metal       219110       219108        832
   Via1.drawing         19/0      metal      2827566      2827582         37
   Via2.drawing         29/0      metal      1644494      1644555        195
   Metal3.drawing       30/0      metal      1767890      1768207        139
   Metal3.filler        30/22     metal       188082       187961       1318
   Via3.drawing         49/0      metal       884574       884661        115
   Metal4.drawing       50/0      metal       320905       321041         57
   Metal4.filler        50/22     metal       231257       231097        738
   changed masks: Metal2, Metal3, Metal4, Via1, Via2, Via3
   PASS  masks: 6 metal layers changed, base layers identical

Every other layer of the 43, the active and poly fill among them, has no
differing shape.

.. image:: eco1_change.png
   :width: 700
   :alt: release 1.1's new wiring on Metal2 (blue), Metal3 (red) and Metal4 (green), and the spares it uses (black), over the macros
