Testbench: dropped results and the quickest re-enable
=====================================================

Two additions were made to the self-checking testbench of the frozen RTL.
Both went into existing runs, because sign-off accepts at most twelve bench
runs and the bench already has twelve.

.. list-table::
   :header-rows: 1

   * - run
     - addition
   * - ``ready``
     - four blocks against a held result, so three are dropped, and
       ``DROPPED_RESULTS`` is read before the first drop and after each drop
       (0, 1, 2, 3), then after the disable and after ``ENABLE`` rises again
   * - ``disable``
     - five blocks, each cancelled by a disable near its end that is followed
       at once by a write of ``ENABLE`` back to 1, then a normal block, and
       no cancelled block may give a result

On a copy of the RTL whose counter steps by 2, the ``ready`` run failed at
the read after the first drop.
The watchdog was raised from 1.2 ms to 1.5 ms, because the ``disable`` run
now simulates 163,492 cycles (1.15 ms) against 151,174 before.

Counter saturation
------------------

``FRAMING_ERRORS`` already reaches 65,535 in the ``framing`` run, from a run
of 65,600 stray beats, and is then cleared by a rise of ``ENABLE``.
Nothing was added for it.

``DROPPED_RESULTS`` saturation is still not tested by the bench.
At one drop per 2,312-cycle block it needs about 151 million cycles, and a
preset of the counter through the hierarchy is not allowed in the bench.
Sign-off's bench rules forbid a bench that reaches inside ``dut``, and the
gate-level runs could not elaborate such a reference, since the flattened
netlists hold the counter as separate flip-flops.

The saturation of the RTL is therefore checked by a white-box run outside
sign-off's bench, ``make bench-white-box``, in the four-state simulator.
Its tasks lie in ``tb/kk_white_box_runs.svh``, which the testbench includes
only when ``KK_WHITE_BOX`` is defined, so sign-off's bench and its netlist
runs never see them.
The run drops two results and reads 1 and 2, sets the counter to 0xFFFD
through the hierarchy at a falling clock edge, drops four more results and
reads 0xFFFE, 0xFFFF, 0xFFFF and 0xFFFF after each, reads 0xFFFF again 3,000
cycles later and after a disable, and reads 0 once ``ENABLE`` has risen.
It passes on the frozen RTL (seed 4, two seconds).
``make test-bench-white-box`` runs it on a copy of the RTL whose counter
lacks the saturation condition, where it fails with five errors (read 1
where 0xFFFF is expected).

The surviving control mutant
----------------------------

The survivor keeps the lanes' last-write history (``final_history`` in
``kk_lane_control``) shifting while ``ENABLE`` is low, where the RTL clears
it.
The complete flags are held clear while ``ENABLE`` is low, so the kept bit
matters only if it reaches the last stage, 14 cycles after the block's last
bin entered the lanes, at an edge with ``ENABLE`` high.
Let F be the edge at which the last bin enters the lanes.
``ENABLE`` was high at F - 1, and must be high again at F + 14, so the
mutant differs from the RTL only if ``ENABLE`` is low for at most 14
consecutive edges, all between F and F + 13.
``ENABLE`` changes only through a bridge write of ``CTRL``, and a core reset
clears the history together with ``ENABLE``.

The disable write is decoded at a clk edge E, at which ``ENABLE`` falls and
the acknowledge rises.
The table gives the earliest time of each later step, with the clk period T
(7.042 ns) and the hclk period H (16.025 ns) of the specification.
The enable write's address phase, driven once the disable is answered, is
taken at A + 4H and does not delay its request.

.. list-table:: Earliest return of ``ENABLE`` after a disable
   :header-rows: 1

   * - step
     - edge
     - earliest, after E
   * - slave's first flop takes the acknowledge
     - first hclk edge after E, called A
     - 8.3 ns where the rest is fastest (3.9 ns at the least)
   * - slave lowers its request
     - A + 2H
     - 40.3 ns
   * - core lowers the acknowledge
     - third clk edge after the request fell
     - 56.3 ns (8T)
   * - slave sees the acknowledge low
     - A + 4H, which needs the acknowledge low before A + 3H
     - 72.4 ns
   * - slave raises the request of the enable write
     - A + 5H
     - 88.4 ns
   * - ``ENABLE`` rises at the decode
     - fourth clk edge after the request rose
     - 112.7 ns (16T)

A lies 3.9 to 10.9 ns after E, because E is the fourth clk edge after the
hclk edge that raised the disable's request, and A is the second hclk edge
after that one.
The acknowledge falls before A + 3H only when A lies more than 8.3 ns after E,
and otherwise the enable write is one hclk period later still.
``ENABLE`` is therefore low for at least 16 edges, against the 14 at most
that the mutant needs, so no sequence at the ports with the specified clocks
tells the mutant apart.

Three kinds of run support the argument.

* A copy of the bench with a probe made 9,000 disable and enable pairs at
  random offsets (three seeds, four-state simulator). ``ENABLE`` was low for
  16 cycles 3,372 times, 18 cycles 4,551 times and 19 cycles 1,077 times.
* The mutation was made by hand in a copy of the RTL outside the repository,
  with ``final_history`` shifting in the disabled branch as it does when
  enabled. The ``disable`` run passed on it in both simulators, as the
  argument predicts. With 21 quick re-enables one cycle apart it passed for
  seeds 12 to 15 as well.
* With hclk at 10 ns, outside the specification, and the quick re-enables one
  cycle apart, the same copy failed with an unexpected result (lag 435) in
  the four-state simulator, and the RTL passed. The test thus finds the
  mutant whenever the bridge can bring ``ENABLE`` back within 14 cycles.

In the ``disable`` run (seed 12) the five quick re-enables were all answered
OKAY.
``ENABLE`` was low from F, F + 5, F + 10, F + 14 and F + 16, for 19, 19, 18,
18 and 16 cycles, as the probe showed.
The survivor stays, and it is equivalent to the RTL at the ports.

Runs
----

Both simulators ran every run on the RTL of the freeze.
The two runs simulate 14,653 more cycles than before (12,318 in ``disable``
and 2,335 in ``ready``).
The Verilator times were taken on a shared machine whose load rose between
the two measurements, so most of their difference is load.

.. list-table::
   :header-rows: 1

   * - command
     - before
     - after
   * - ``make bench``
     - 12 of 12 pass, 36.3 s
     - 12 of 12 pass, 40.8 s
   * - ``make bench-four-state``
     - 12 of 12 pass, 16.5 s
     - 12 of 12 pass, 16.7 s

Sign-off's ``bench``, ``coverage`` and ``mutants`` checks ran on the changed
bench, pinned to four cores, and ``design`` ran on its own::

    PASS  bench        16 of 16 items passed, 250 s
    PASS  coverage     3 of 3 items passed, 252 s
    PASS  mutants      2 of 2 items passed, 467 s
            note: survivor 97 (control): rtl/kk_lane_control.sv:102: u_registers.enable stuck at 1 as the condition of 'end else if (!enable) begin', in the logic of u_lane_control.final_history
    PASS  design       14 of 14 items passed, 1 s

The figures before the change come from the record "Whole sign-off with the
density fill" (Third run).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, all modules
     - 30 of 30
     - 30 of 30
   * - mutants caught, control logic
     - 19 of 20
     - 19 of 20
   * - lines covered
     - 99.276% (1,097 of 1,105)
     - 99.276% (1,097 of 1,105)
   * - branches covered
     - 98.69% (452 of 458)
     - 98.69% (452 of 458)
   * - survivors
     - 97 (lanes' last-write history)
     - 97, shown equivalent at the ports
