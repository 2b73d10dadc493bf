Release 2.3: the builds that close it
=====================================

Two faults were found in the RTL of release 2.3's first build.
A core reset during an MBIST run cleared ``bist_en`` together with the BIST
port enables, so a reset right after a BIST access made every macro see
``A_BIST_EN`` and ``B_BIST_EN`` fall in the cycle after that access, which
the macro's operating tables forbid.
A clear of ``ENABLE`` whose decode cycle ends at the edge that loads a
symbol's hand-off left ``sym_valid`` high with ``enable`` low for one cycle,
and the assertion ``handoff_only_when_enabled`` stopped the simulation,
although the lane control discards that hand-off.
Commit 17f5014 holds ``BIST_EN`` for one clk edge past the reset by a
register without reset (``bist_en_held``) and lets the assertion admit the
cycle after ``ENABLE`` falls.
Three runs were added to the edge bench, which sign-off runs beside the
locked testbench.

.. list-table:: Edge bench runs of the two faults, Verilator
   :header-rows: 1

   * - run
     - RTL of commit 6bc0db6
     - RTL of commit 17f5014
   * - ``+test=mbist_reset +seed=7`` (core reset after edges 300, 2,700
       and 5,400 of an MBIST run, then a whole run)
     - stops: ``sb0.macro: port A operates next to a change of A_BIST_EN``
     - passes, 0.44 s
   * - ``+test=disable_handoff +seed=8`` (``ENABLE`` falls at each edge from
       n - 1 to n + 7 of the second symbol's hand-off)
     - stops: ``handoff_only_when_enabled`` failed
     - passes, 18 trials, 0.46 s
   * - ``+test=disable_handoff +seed=9 +handoff_symbol=16`` (n + 3 to n + 5
       of a block's last symbol)
     - stops: ``handoff_only_when_enabled`` failed
     - passes, 11 trials, 1.63 s

The bench places the edge at which ``ENABLE`` falls from the ports, as the
interface document describes the bridge.
In a scratch run that also read the design's ``enable`` register, the
placed edge equalled the register's fall in all 29 trials of both runs; that
probe reaches inside the design and is not part of the bench.
``make test-bench-edge`` plants the RTL without ``bist_en_held`` and the old
assertion, and the new runs catch both.
The function checks (``lock``, ``design``, ``bench``, ``coverage``,
``mutants``) passed on the new RTL with the same two survivors as before
(93 and 97 of the default draw).

Second build: commit 45face2
----------------------------

A fresh clone of commit 45face2 (the mends, and the pending list emptied)
was built into an empty build folder by the steps of ``make signoff`` run
one after another (layout and hand-off views, the sign-off run with
``--record``, own checks, hand-off checks, worst paths and cell count,
equivalence), without the kit's extra DRC rules.
The layout to GDS took 928 s, sign-off 1,077 s and the checks after it
325 s; peak memory was 24,830 MiB, with the function checks of the same
commit running beside the first minutes.

Sign-off passed::

    PASS  antenna      1 of 1 items passed, 61 s
    PASS  slack        42 of 42 items passed, 196 s
    PASS  drc          3 of 3 items passed, 1068 s
    SIGNOFF PASS kanyakumari: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The antenna stage found no net over a limit on this layout and placed
no diode.
A release run on the same build (``--release``, against the table that the
recording run wrote) also passed (``SIGNOFF PASS kanyakumari: 30 passed``).
Every own check passed but the fill timing check::

    NOTE  worst slack with fill: setup slow -0.016 ns, hold slow +0.241 ns, setup fast +2.617 ns, hold fast +0.092 ns
    FAIL  setup slack at slow with fill: -0.016 ns (+0.252 ns without)
    PASS  hold slack at fast with fill: +0.091 ns (+0.098 ns without)

The endpoint was ``acc0.bist_fail``, at +0.284 ns without fill::

    u_mbist.bist_expect[19]/Q     0.372   2.534
    load_slew10533/X (buf_2)      0.304   2.838   cap 0.076 pF
    rebuffer17289 .. 17294 (inv_1, inv_2)   5 stages, 0.06 to 0.14 pF each
    _097307_/Y (xnor2_1) .. remap21655/Y (nand2_1)   compare and OR tree
    acc0.bist_fail/D                        8.336   required 8.320   -0.016 ns with fill

``bist_expect`` is broadcast from the MBIST controller to the compare
registers of all 16 macros, and the routed repair drove it across the die
through small inverters into 0.06 to 0.14 pF each.
Counted over every endpoint, grounded fill took at most 0.39 ns
(``fb2.bist_fail``, +0.600 ns without fill), 0.299 ns at ``acc0.bist_fail``
and 0.257 ns at ``acc1.bist_fail``; every other endpoint that lost more
than 0.25 ns kept over 0.6 ns.
The repair's margin of 0.25 ns covers the fill on the other paths but not
on these.

Fix
---

Commit 5e077a7 makes the routed repair time the 16 compare registers with
0.35 ns of clock uncertainty on their clock pins, in place of the
constraints' 0.2 ns, while it repairs and recovers power, and removes it
before the stage's reports.
In a timer session on the second build's layout, the pin uncertainty took
0.15 ns from the slack of ``acc0.bist_fail`` (+0.28 to +0.13 ns) and of
``fb2.bist_fail`` (+0.60 to +0.45 ns), and removing it gave +0.28 ns back.
The layouts of the two builds are the same up to the routed repair (equal
checksums of the tree and routed DEFs).
The constraints and sign-off's limits are unchanged.

Third build: commit 5e077a7
---------------------------

A fresh clone of commit 5e077a7 was built into an empty build folder by the
same steps; the release run of the second build ran beside its layout
stages.

.. list-table:: Steps
   :header-rows: 1

   * - step
     - time
   * - synthesis to the finished layout (of which the routed repair)
     - 454 s (187 s)
   * - GDS with fill, hand-off views
     - 553 s, 233 s
   * - the sign-off run, ``--record``
     - 1,144 s
   * - own checks, hand-off checks, worst paths and cell count, equivalence
     - 118, 155, 14 and 71 s
   * - peak memory in use
     - 27,301 MiB, with the second build's release run beside it

Sign-off passed::

    PASS  antenna      1 of 1 items passed, 79 s
    PASS  slack        42 of 42 items passed, 244 s
    PASS  power        4 of 4 items passed, 576 s
    PASS  lvs          10 of 10 items passed, 800 s
    PASS  drc          3 of 3 items passed, 1133 s
    SIGNOFF PASS kanyakumari: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed::

    check-scan-shift        1 s  17 passed, 0 failed
    check-reset             1 s  7 passed, 0 failed
    check-passthrough       5 s  10 passed, 0 failed
    check-layout            2 s  42 passed, 0 failed
    check-fill-timing      87 s  2 passed, 0 failed
    check-clocks           22 s  12 passed, 0 failed

and so did every hand-off check (the SPEF check within 0.9 ps of sign-off
on all six figures), the pin table against release 1.1 (545 rows), and the
equivalence of the final netlist with the RTL (``Verdict: EQUIVALENT``).
The release run on the same build passed, its ``coverage`` and ``mutants``
judged on the locked testbench alone and its figures within 2% of the table
that the recording run wrote::

    PASS  mutants      2 of 2 items passed, 561 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kanyakumari: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 1,215 s, with the kit's extra DRC rules and the stricter antenna
deck run after it (below).

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - first build, 6bc0db6
     - second build, 45face2
     - third build, 5e077a7
   * - sign-off
     - FAIL, antenna
     - PASS
     - PASS
   * - power
     - 229.80 mW
     - 228.74 mW
     - 228.74 mW
   * - setup, slow; hold, slow and fast
     - +0.180; +0.189, +0.104 ns
     - +0.253; +0.220, +0.098 ns
     - +0.253; +0.220, +0.098 ns
   * - setup and hold with fill
     - +0.165, +0.104 ns
     - -0.016, +0.091 ns
     - +0.131, +0.091 ns
   * - ``acc0.bist_fail`` setup without / with fill
     - not read
     - +0.284 / -0.016 ns
     - +0.559 / +0.239 ns
   * - cells after synthesis; in the final layout
     - 77,543; not read
     - 77,563; 99,736
     - 77,563; 99,742
   * - latest register insertion, slow corner; port skew
     - 2.130 ns; 0.084 ns
     - 2.085 ns; 0.075 ns
     - 2.084 ns; 0.076 ns
   * - IR drop, ``VDD`` / ``VSS``
     - 0.94% / 0.99%
     - 0.92% / 0.95%
     - 0.92% / 0.95%

The first build's placement is not comparable, since the RTL adds a flop.
The second and third builds share every stage up to the routed repair,
which the third gives six more cells and 161 um2 more cell area.

The result latency check
------------------------

Reading the other assertions that tie a registered signal to ``enable``, a
scratch run cleared ``ENABLE`` shortly after the detector's last input of a
block and set it again by the next write.
``a_result_latency``, disabled only while ``ENABLE`` is clear, looked back 22
edges once ``ENABLE`` had risen again and fired on one of 15 launch times
(``kk_detector.sv:296: Assertion failed ... a_result_latency``), though the
clear had cancelled the block as it must.
Commit 59c7f5b makes the check want ``ENABLE`` set at every edge of the
latency, from a history register that feeds the assertion alone, and adds
the edge bench run ``+test=reenable_result +seed=10``, which clears
``ENABLE`` 1, 2 and 3 edges after that input and sets it again before the
result is due.
On the RTL before the change the run stops on ``a_result_latency``; after
it, it passes in both simulators (5 trials, 1.96 s in Verilator).
Synthesis of the new RTL gives a netlist equal byte for byte to that of
commit 5e077a7, since the history register loads nothing.

Fourth build: commit ccb8d97
----------------------------

A fresh clone of commit ccb8d97 was built into an empty build folder by the
same steps, with the extra DRC rules of the third build running beside its
layout stages (peak 26,065 MiB in use).
The layout to the finished database took 445 s, the GDS 613 s, the
hand-off views 336 s, the sign-off run 1,145 s and the checks after it
about 330 s.
Synthesis gave the third build's netlist byte for byte, and every DEF and
netlist of the layout equals the third build's (``12_finish.def``
784041a2..., ``12_finish.v`` eab22d99...).
The GDS files differ only in the dates of their library and structure
headers: read record by record with those dates left out, both hold the
same 18,127,701 records (a scratch comparison, which calls the second
build's GDS different).
Sign-off passed with the third build's figures::

    PASS  bench        16 of 16 items passed, 199 s
    PASS  mutants      2 of 2 items passed, 662 s
    SIGNOFF PASS kanyakumari: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and so did every own check (fill +0.131 / +0.091 ns), every hand-off check
(the SPEF check within 0.9 ps of sign-off on all eight figures), and the
equivalence of the final netlist.
The release run on the same build passed in 1,276 s (``PASS  record  19 of
19 items passed``, ``SIGNOFF PASS kanyakumari: 30 passed``), and the
tape-out checklist was made from it.

The kit's extra DRC rules and the stricter antenna deck ran on the third
build's GDS, side by side, after its release run::

    PASS  drc          3 of 3 items passed, 2731 s
    PASS  31 rules, 0 violations

The deck took 1,523 s with a peak of about 4.7 GB.
They were not run again on the fourth build's GDS, which holds the same
records.

Not run
-------

* ``make signoff`` as one command: each build ran its steps one after
  another from a script, and the release run and the extra checks after
  them.
* The extra DRC rules and the stricter antenna deck on the fourth build's
  own GDS file (above).
* The first two builds' extra DRC rules and stricter antenna deck.

Pictures
--------

``runs/layout.png`` (``make route-picture``) and ``runs/clock_tree.png``
(``make clock-picture``) show the third build's routed layout and clock
distribution, which the fourth build repeats.
