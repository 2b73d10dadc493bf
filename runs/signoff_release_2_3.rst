Release 2.3: first build
========================

A fresh clone of commit 6bc0db6 was built into an empty build folder by one
``make signoff SIGNOFF_ARGS=--record``, started with nothing else on the
machine.
The layout repeats trial D of the run record of release 2.3's clock trials
byte for byte up to the routed repair (the DEF of every stage from the tree
on has the same checksum), since that trial started from release 2.2's
spare-cell checkpoint, which a clean build of the same scripts gives again.
Peak memory is the machine's used memory, sampled every 5 s.

.. list-table:: Steps of ``make signoff``
   :header-rows: 1

   * - step
     - time
   * - synthesis to the spare cells
     - 106 s
   * - clock tree, global route, route, routed repair, finish
     - 108, 41, 22, 665 and 91 s
   * - GDS with fill
     - 1,218 s
   * - the sign-off run (the hand-off views before it were not timed apart)
     - 2,581 s
   * - own checks, hand-off checks, worst paths, cell classes, equivalence
     - 770 s
   * - the kit's extra DRC rules
     - 5,484 s
   * - whole run; peak memory
     - 11,766 s; 27,173 MiB, in the sign-off run

Sign-off
--------

The sign-off run failed one check::

    FAIL  antenna      0 of 1 items passed, 212 s
            fail nets: 1 nets break an antenna rule: net32515 on Metal4 at sb0.macro/A_ADDR[2] (ratio 202.33, at most 200.00)
    PASS  slack        42 of 42 items passed, 536 s
    PASS  clocks       16 of 16 items passed, 870 s
    PASS  power        4 of 4 items passed, 1246 s
    PASS  lvs          10 of 10 items passed, 2007 s
    PASS  drc          3 of 3 items passed, 2560 s
    SIGNOFF FAIL kanyakumari (not signed off): 28 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults, record

The figures that the recording run wrote to the clone's sign-off table were
not committed, since the build is not signed off; the committed table keeps
release 2.2's.
Its figures: 229.80 mW (clock 23.03, sequential 68.07, combinational 50.60,
macros 88.10), setup +0.180 ns (shift +18.0 ns), hold +0.189 ns slow and
+0.104 ns fast, IR drop 0.94% on ``VDD`` and 0.99% on ``VSS``, port skew
0.084 ns, mean ``clk`` latency 1.969 ns.

The router's own antenna check found no violation on the same layout.
Read net by net, it gives net32515 a cumulative ratio of 108.40 on Metal4,
and its report of the net starts at Metal3, while sign-off's checker counts
a Metal2 wire of partial ratio 103.34 at the macro pin.
The antenna stage of commit ba736bc lists the nets with sign-off's checker
on the routed DEF and puts a diode beside each gate pin.
Run from this build's routed repair (trial E), it found this one net, placed
``antenna_eco_0`` 30.9 um from the pin outside the macro's keep-out, and
routed it again in 174 s; the finish took 147 s, and sign-off's antenna
check on the trial's final layout then passed (``PASS  antenna  1 of 1
items passed``).
No other check was run on trial E.

Own and hand-off checks
-----------------------

::

    check-scan-shift        5 s  17 passed, 0 failed
    check-reset             1 s  7 passed, 0 failed
    check-passthrough      10 s  10 passed, 0 failed
    check-layout            4 s  42 passed, 0 failed
    check-fill-timing     244 s  1 passed, 1 failed
    check-clocks           44 s  12 passed, 0 failed
    handoff-check-sdc        4 passed, 0 failed 8 passed, 0 failed 8 passed, 0 failed
    handoff-check-liberty    1055 passed, 20 known limits, 0 failed 656 passed, 1 known limits, 0 failed (each corner)
    handoff-check-lef        7 passed, 0 failed
    handoff-check-spef       8 passed, 0 failed
    handoff-check-pins       PASS  pins equal release 1.1's: 545 rows

The clock check passed every item at the slow corner::

    PASS  insertion clk slow       latest 2.130 ns, limit 2.400 ns
    PASS  skew clk slow setup      15701 pairs, +0.016 / -0.310 ns, 0 beyond 0.350 ns
    PASS  skew clk slow hold       15712 pairs, +0.306 / -0.028 ns, 0 beyond 0.350 ns
    PASS  sram skew clk slow setup 3352 pairs, +0.660 / -0.966 ns, 0 beyond 0.350 ns of the 0.750 ns lead
    NOTE  insertion clk fast       8131 registers, midway between early and late: min 0.810 mean 0.903 max 1.049 ns

The hand-off SPEF check compared each figure with sign-off's own::

    slow  setup        hand-off   0.1782 sign-off   0.1796 difference   -1.4 ps
    slow  output_hold  hand-off   0.5046 sign-off   0.5041 difference   +0.5 ps
    fast  hold         hand-off   0.1043 sign-off   0.1041 difference   +0.2 ps
    fast  output_hold  hand-off   0.2408 sign-off   0.2405 difference   +0.3 ps

``make test-handoff-checks`` on the same build caught every planted fault,
among them a 20 ps shift of each of the eight figures of the SPEF check and
a 2 ps shift of each of the four read-back figures.

The fill check failed on its own report::

    PASS  setup slack at slow with fill: +0.165 ns (+0.178 ns without)
    FAIL  hold shift at fast: 1 of the worst endpoints missing with fill, e.g. u_ifft.fb_a_addr[31]$_DFF_P_/SCD

Its report with fill listed the 2,000 worst endpoints, and hold repair
leaves thousands within a few ps of each other.
The check of commit c60a6c7 lists every endpoint with fill; run on this
build's extractions, it passed (hold at the fast corner +0.104 ns with the
fill, +0.094 ns without; the 100 worst hold endpoints moved by -0.003 to
+0.073 ns) and still failed on the planted setup miss.
The final netlist was proved equivalent to the RTL (``Verdict: EQUIVALENT
(exit 0)``), and every instance was classified by the cell count.
The kit's extra DRC rules found the GDS clean (``PASS  drc  3 of 3 items
passed, 5476 s``).
They ran alone until their last 26 minutes, when the antenna trial and the
fill check's rerun were started beside them.
``make signoff`` exited with status 2.
The stricter antenna deck (``make antenna-strict``), run alone after it on
the same GDS, found no violation (``PASS  31 rules, 0 violations``, 3,541 s,
peak 5,338 MiB in use); it judges the build's GDS, on which sign-off's
checker finds net32515 over its limit.

Paths and clocks
----------------

The worst setup paths now run from the lanes' pointer registers on their
taps into the correlation registers on the lanes' gates::

    g_lane[1].u_lane.bin_pointer[3] -> correlation_q_low_9[17]   launch 2.064, capture 1.904 ns   +0.178 ns   clock skew -0.16 ns
    g_lane[0].u_lane.bin_pointer[1] -> correlation_q_high_9[15]  launch 2.049, capture 1.863 ns   +0.311 ns   clock skew -0.19 ns
    g_lane[2].u_lane.template_pointer -> correlation_q_low_9[17] launch 2.114, capture 1.850 ns   +0.330 ns   clock skew -0.26 ns

The inverse FFT's second multiplier, whose paths from ``later_phase`` paid
0.26 ns of skew at +0.250 ns in release 2.2, keeps +0.454 ns at its worst
endpoint, so its skew was left as it is.
The pass-through's output registers get their clock 0.027 to 0.084 ns before
the registers' mean at the slow corner and between 0.042 ns before and
0.057 ns after it at the fast corner (release 2.2: 0.027 to 0.094 ns before,
and 0.034 before to 0.050 ns after).
Sign-off's worst output hold is +0.504 ns at the slow corner
(``pass_out[22]``) and +0.241 ns at the fast corner (``det_metric[11]``),
against +0.154 ns at ``pass_out[120]`` in release 2.2.

Not run
-------

* The release run: it was started after ``make signoff`` and stopped by hand
  within seconds, since the sign-off run had failed the antenna check that a
  release run repeats.
* A full build of the commits that fix the antenna and the fill check.
* The stricter antenna deck was not run on trial E's diode.

Pictures
--------

``runs/layout.png`` (``make route-picture``) and ``runs/clock_tree.png``
(``make clock-picture``) show this build's routed layout and its clock
distribution; the far-group copies of the ``load_words`` gate stand in bands
A east and C east.
