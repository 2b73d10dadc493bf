Release 1.1 testbench: the sticky detection bit
===============================================

The patch of release 1.1 (``eco/detected_bit.patch``) changes the register
file, the reference model and the testbench of a copy of the frozen RTL.
The tests went into existing runs, because sign-off accepts at most twelve
bench runs: a trial with two new runs failed its design check with
``bench/runs: 14 runs (at most 12)``.

The model records every take of a flagged result and clears the bit in the
cycle in which the core decodes the write that sets ``ENABLE``.
Every ``STATUS`` read of the twelve runs checks bit 6 against it.
A read may return either value only when a take falls among the cycles in
which that read could have been decoded; otherwise it must match exactly.

.. list-table::
   :header-rows: 1

   * - run
     - addition
   * - ``ready``
     - after its core reset: ``STATUS`` reads exactly 0x2; a taken noise-only
       block (``THRESHOLD`` 0x1800) leaves the bit 0; two flagged results
       dropped behind a held unflagged one read 0x21, and taking the
       unflagged one leaves 0; a flagged result held 500 cycles reads 0;
       the take reads 0x41; the bit holds across three reads, a write of
       ``STATUS``, a write of ``ENABLE`` at 1, later results, the fall of
       ``ENABLE`` and 200 cycles; the rise of ``ENABLE`` clears it; a core
       reset clears it, also asserted before and after the edge of a take
   * - ``disable``
     - a flagged result held while ``ENABLE`` is clear and taken in one
       cycle from S-3 to S+3 around the write that sets ``ENABLE`` again,
       where S is the cycle that decodes it (0 for S-3 to S, 1 for S+1 to
       S+3); a ``STATUS`` read decoded in cycle T with the take in T-1 (must
       read 1), T (either) and T+1 (must read 0), and the next read 1

The bench places S from the port events by the rule that the interface
document states.
A clk edge within 0.5 ns of the deciding hclk edge is taken as uncertain,
and such a transfer gets a window of two cycles; about 70% of transfers get
one exact cycle.
A check compiled only with ``KK_WHITE_BOX`` compares the predicted window
with the core's decode cycle.
It found no mismatch in the twelve runs in each simulator, nor in ``ready``
and ``disable`` at seeds 21 to 28 in the four-state simulator, which is about
9,900 exact predictions and 4,500 windows per bench.
``ready``, ``disable`` and ``ahb`` also pass in the four-state simulator from
a random start (seeds 3 and 5).

Mutants of the new logic
------------------------

Sign-off's mutant runs on the patched copy drew no mutant in the new logic
at four seeds, so the new logic was mutated by hand, with the two RTL
assertions removed so that only the bench could catch each one:

.. list-table::
   :header-rows: 1

   * - mutant
     - run that fails, and its message
   * - the set wins over the clear
     - ``disable``: STATUS after a take in cycle S: read 00000041, expected 00000001
   * - the ``det_flag`` term dropped
     - ``ready``: STATUS after an unflagged result was taken: read 00000041
   * - the ``det_ready`` term dropped
     - ``ready`` and ``disable``: STATUS with a result held across the
       restart: read 00000062, expected 00000022
   * - no clear on the ``ENABLE`` rise
     - ``ready``: STATUS after ENABLE rose: read 00000041
   * - no reset of the bit
     - ``ready``: STATUS after a core reset: read 00000042, expected 00000002
   * - the clear one cycle late
     - ``disable``: STATUS after a take in cycle S+1: read 00000001, expected 00000041
   * - the clear on any CTRL write
     - ``ready``: STATUS after writes of STATUS and of ENABLE again: read 00000001
   * - the ``STATUS`` read one cycle late
     - ``disable``: a STATUS read decoded the cycle after a take misses the set

Sign-off's ``mutants`` check passed at its own seed, with the two survivors
of release 1.0 in older logic.
At seeds 2 and 3 it caught 25 of 30 and failed its bar, and at seed 4 it
passed; every survivor at every seed lies in logic of release 1.0.

Weaknesses
----------

* The twelve runs take 36.1 s, and 39.6 s on a loaded machine, against the
  40 s that sign-off asks for (29.8 s in release 1.0).
  The ``disable`` run now simulates about 1.46 ms, and its watchdog was raised
  from 1.5 ms to 2.0 ms.
* A take in an uncertain read window is accepted either way; the exact
  boundary is checked only by the sweep and the three read cases, which wait
  for a clock phase without uncertainty.
* The 0.5 ns guard covers zero-delay clock buffers and ties in RTL and
  zero-delay netlist simulation, not timed netlists.
