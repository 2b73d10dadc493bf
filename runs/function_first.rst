Testbench, coverage and mutants on the first full RTL
=====================================================

The twelve runs of the testbench were judged by sign-off's ``bench``,
``coverage`` and ``mutants`` checks, on RTL commits 489f332 (first), 1b226e4
and a29fd6f (last), with the whole check pinned to four cores.

Random start state
------------------

The four-state simulator's random-start runs (``make bench-four-state-random``)
failed at the first clock edge on all twelve runs, while the ordinary runs
passed.
Three lane assertions had no reset condition and sampled registers that the
core reset had not yet cleared, and the macro model judged the random start
values of the registers that drive a macro as a port operating next to a
change of BIST_EN.
The lane assertions got the reset condition of the other units, and the
model arms its port rules once both ports have rested for four edges.
All twelve runs then passed from random starts with seeds 3 and 5.

Survivors
---------

The first mutant run caught 29 of 30 mutants over all modules and 17 of 20 in
control logic.
Each survivor got a better test.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - test that now catches it
   * - MBIST address order reversed in one element
     - March C- still finds stuck bits, but not a coupling fault whose
       aggressor lies on the other side of its victim
     - ``mbist``: the macro model injects four coupling faults, each found
       only by one read element in the right order (mask 0x41C2)
   * - read added to the first March element
     - a read in the cycle in which the same port writes returns the new word
     - ``mbist``: the macro model rejects a port that reads and writes in one
       cycle
   * - lanes' last-write history kept while disabled
     - a disable in the cycle of a block's last accumulator write left the
       complete flag set
     - ``disable``: the disable is swept one cycle at a time over the end of a
       block
   * - ``nt_b_ren`` of lane 0 stuck at 1
     - port B never rested, so the model's rules never armed
     - ``ahb``: the model's rules also arm from the 16th edge

The disable sweep found a fault of the RTL as well.
A disable in the cycle in which a block's last accumulator write completed
left that buffer's complete flag set, and the next enable loaded the
cancelled block before the flag was cleared, so its result appeared about
1,750 cycles later.
The flags are now held clear while ``ENABLE`` is clear (commit e581891).

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - last run
   * - mutants caught, all modules
     - 29 of 30
     - 30 of 30
   * - mutants caught, control logic
     - 17 of 20
     - 19 of 20
   * - lines covered
     - 99.3%
     - 99.3%
   * - branches covered
     - 98.7%
     - 98.7%
   * - bench runs passing
     - 12 of 12
     - 12 of 12

The remaining survivor keeps the lanes' last-write history from being
cleared when ``ENABLE`` falls.
With the complete flags now held clear while ``ENABLE`` is clear, the history
can only matter if ``ENABLE`` returns within 14 cycles, which the bridge's
latency of about 13 cycles for each register access does not allow from the
ports.
The bench's excerpt from sign-off::

    PASS  bench        16 of 16 items passed, 203 s
    PASS  coverage     3 of 3 items passed, 204 s
    PASS  mutants      2 of 2 items passed, 392 s
            note: survivor 97 (control): rtl/kk_lane_control.sv:102: u_registers.enable stuck at 1 as the condition of 'end else if (!enable) begin', in the logic of u_lane_control.final_history

Not covered by the bench: ``DROPPED_RESULTS`` saturation, which needs about
151 million cycles, and the scan path, which the own scan-shift check covers
on the netlist.
