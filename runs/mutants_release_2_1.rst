Mutants of release 2.1: seeds 1 to 4 and the edge bench
========================================================

Sign-off's ``mutants`` check was run on release 2.0's RTL, unchanged, at its
default draw and at seeds 1 to 4, one run after another, each into its own
folder (the default draw and seed 1 on four cores, seeds 2 to 4 on three).
The default draw is not seed 1: ``--seed 1`` drew another set, so both were
run.
Every draw met the bars of 26 of 30 over all modules and 14 of 20 in control
logic.

.. list-table:: Locked testbench alone
   :header-rows: 1

   * - draw
     - all modules
     - control logic
     - survivors, all
     - survivors, control
   * - default
     - 30 of 30
     - 18 of 20
     - none
     - 93, 97
   * - seed 1
     - 27 of 30
     - 20 of 20
     - 6, 12, 14
     - none
   * - seed 2
     - 26 of 30
     - 17 of 20
     - 3, 4, 25, 29
     - 96, 107, 109
   * - seed 3
     - 26 of 30
     - 18 of 20
     - 3, 4, 27, 29
     - 96, 98
   * - seed 4
     - 29 of 30
     - 17 of 20
     - 16
     - 90, 99, 101

The edge bench
--------------

The locked testbench has its twelve runs, so the new tests form a second
bench of the top, ``tests/kanyakumari_edge_tb.sv``, declared as an extra bench
in the shared sign-off settings.
It reuses the reference model's package for symbols and powers and has its
own bus and spectrum drivers.

.. list-table::
   :header-rows: 1

   * - run
     - test
   * - ``test=energy_limit,seed=1``
     - with ``noise_shift`` at 0, a symbol whose energy equals
       ``ENERGY_LIMIT`` must replace the noise estimates with its powers, one a
       unit above must leave them, and one a unit below must replace them;
       78 bins are read through the template window after each
   * - ``test=last_beat_pause,seed=4``
     - a window read while enabled must be refused, and leaves bin 506 in
       the command registers; ``fft_valid`` then pauses three cycles before a
       symbol's last beat, and the symbol must complete once, with every read
       bin holding its power; a symbol and 20 stray beats while disabled must
       leave ``FRAMING_ERRORS`` at 0
   * - ``test=mbist_port,seed=2,sram_fault=macro,sram_fault_port=A``
     - a stuck write bit on port A of all 16 macros; ``mbist_fail`` must rise
       within port A's march and ``MBIST_RESULT`` must read 0xFFFF before
       the cross element
   * - ``test=mbist_port,seed=3,sram_fault=macro,sram_fault_port=B``
     - the same on port B, with the flag rising within port B's march
   * - ``test=mbist_coupling,seed=5,sram_coupling=acc1``
     - a coupling fault in acc1 that only the first read-write element of
       March C- finds; ``mbist_fail`` must rise within that element

``make test-bench-edge`` plants each answered mutant in a copy of the RTL in
the build folder and runs the edge bench's run on it in the four-state
simulator, with the RTL assertions left in.
Every one failed, and the RTL passed all five runs::

    caught  energy_power_bit: symbol at the energy limit: noise of bin 1 reads 1772, expected 204
    caught  energy_bit_inverted: symbol at the energy limit: noise of bin 1 reads 1772, expected 204
    caught  complete_without_beat: ERROR: build/tb/edge/mutant_complete_without_beat/rtl/kk_lane_control.sv:252: [ProcAssertFail] concurrent assertion failed
    caught  beats_while_disabled: framing errors after beats while disabled: read 00000093 from 018, expected 00000000 under mask ffffffff
    caught  noise_read_every_cycle: ERROR: tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv:265: kanyakumari_edge_tb.dut.nt0.macro: both ports access word 126 in one cycle, one of them writing
    caught  fb1_port_a_compare: MBIST_RESULT after port A's march: read 0000dfff from 024, expected 0000ffff under mask ffffffff
    caught  nt2_port_a_compare: MBIST_RESULT after port A's march: read 0000ffbf from 024, expected 0000ffff under mask ffffffff
    caught  march_b_reads: mbist_fail rose -1 cycles after the start, expected within port B's march
    caught  march_elements_turned: mbist_fail rose 1682 cycles after the start, expected within the first read-write element

The bench itself also fails on the symbol completed without its last beat
(noise of bin 1 reads x, expected 905).
The extra noise reads are planted in all four lanes, where the survivor
has them in lane 3 only; every lane's reads meet the same writes.

The locked testbench misses the port comparators because its MBIST run
faults port A of nt2, and port B reads every word that port A writes in the
cross element, so a macro whose port A comparison is lost still fails by the
end of the run.
It never places a symbol's energy exactly at ``ENERGY_LIMIT``, its spectrum
source never pauses right before a last beat nor drives beats while
disabled and then reads ``FRAMING_ERRORS``, and no window access is refused
while the lanes run.
Its MBIST run finds each coupling fault by the end of the run, but does not
check in which element.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - draw, number
     - change
     - answer
   * - default 93
     - ``u_spectrum_input.sym_last`` never reset
     - equivalent, argument A
   * - default 97
     - lanes' last-write history kept while ``ENABLE`` is low
     - equivalent with the specified clocks, argument B
   * - seed 1, 6
     - bit 7 of the lane-1 ``q_high`` square stuck at 1 in the spectrum
       input's power
     - ``energy_limit``
   * - seed 1, 12
     - fb1's port A comparison stuck at 0
     - ``mbist_port`` on port A
   * - seed 1, 14
     - the request synchronizer's output never reset
     - equivalent, argument C
   * - seed 2, 3
     - bit 2 of the ``q_low`` square stuck at 0 in lane 3's power
     - not answered
   * - seed 2, 4
     - bit 28 of the detector's first pair sum lost
     - not answered
   * - seed 2, 25
     - port B reads outside its march instead of in it
     - ``mbist_port`` on port B
   * - seed 2, 29
     - bit 30 of the divider's remainder stuck at 0
     - not answered
   * - seed 2, 96
     - lane 3 reads the noise macro on port B in every enabled cycle
     - ``last_beat_pause``
   * - seed 2, 107
     - the inverse FFT's busy without its engaged and load terms
     - equivalent, argument D
   * - seed 2, 109
     - lane 3 reads an accumulator in the cycle after ``ENABLE`` falls
     - equivalent, argument E
   * - seed 3, 3
     - nt2's port A comparison stuck at 0
     - ``mbist_port`` on port A
   * - seed 3, 4
     - bit 13 of the symbol energy inverted
     - ``energy_limit``
   * - seed 3, 27
     - beats taken while ``ENABLE`` is low
     - ``last_beat_pause``
   * - seed 3, 29
     - the first read-write element of March C- runs downward and the third
       upward
     - ``mbist_coupling``
   * - seed 3, 96
     - lane control's busy without its lane and load terms
     - equivalent, argument D
   * - seed 3, 98
     - lane 0's noise read counter never reset
     - equivalent, argument F
   * - seed 4, 16
     - lane 0 always takes the synchronized reset, also with ``test_mode``
     - equivalent, argument G
   * - seed 4, 90
     - the core runs one cycle after reset instead of two
     - not answered
   * - seed 4, 99
     - a symbol completed at index 127 without its last beat
     - ``last_beat_pause``
   * - seed 4, 101
     - the detector's saturation never set
     - not answered

A. ``sym_last`` is read only by the lane control, and only in a cycle with
``sym_valid`` high.
``sym_valid`` is reset, and the edge that raises it loads ``sym_last`` too, so
every value read was loaded after the last reset.

B. The record "Testbench: dropped results and the quickest re-enable",
section "The surviving control mutant", shows that the history can reach a
complete flag only if ``ENABLE`` returns within 14 cycles, while the bridge
at the specified clocks keeps it low for at least 16.
A faster ``hclk`` catches it.

C. The synchronizer's output is read by the bridge's accept, which needs
``armed``, and by the MBIST interlock, which needs a pin edge.
Both are reset and neither can be set before the first clk edge after the
reset, at which the output loads the first stage's reset value, so it equals
the RTL's from then on, also with ``test_mode`` and a reset shorter than a
clock period.

D. Both busy terms reach only the register file's ``idle`` and ``blocked``,
which ``ENABLE`` decides while high.
The dropped terms clear at the first edge with ``ENABLE`` low, so they
change ``idle`` and ``blocked`` for the one cycle after it.
In that cycle the bridge is answering the write that cleared ``ENABLE``, so
no decode or MBIST start reads them.

E. ``stage_valid`` clears at the first edge with ``ENABLE`` low, so the mutant
adds one accumulator read in that cycle.
No load or lane stage uses the captured word, and the read meets no write of
the other port, because ``acc_b_wen`` is low then.

F. The counter is cleared at every edge with ``ENABLE`` low and is read only
with ``stage_valid[2]`` high.
``ENABLE`` is low after every core reset until a bridge write sets it.

G. The lanes are idle after any reset until ``ENABLE`` rises, which takes a
bridge write many cycles after the later of the two releases.

The unanswered survivors need these tests, which were not written in the
time of this run.

* Seed 2, 3: bins whose I^2 + Q^2 lie within a few units of a multiple of
  2^15, read back as noise estimates. A first version searched such bins at
  random and did not finish in the four-state simulator.
* Seed 2, 4 and 29, and seed 4, 101: detector results at full scale, with the
  largest power in the first pair and a peak above 256 times the mean.
* Seed 4, 90: a request held high across a core reset short enough that the
  slave does not lower it. Whether such a reset is allowed has not been
  checked against the minimum reset lengths of the interface document.

Rerun with the edge bench
-------------------------

The same check ran again at seeds 1 to 4 with the edge bench, from commit
``6a81025``, one run after another (seeds 1 to 3 on three cores, seed 4 on
four).
Each run first passes every run of both benches with no mutant on.
A first attempt failed that step on ``last_beat_pause`` in Verilator: the
symbol after a bus transfer started at an hclk edge, and its start beat was
sampled twice.
The spectrum source now starts each symbol at a clk edge.

.. list-table:: Locked testbench and edge bench
   :header-rows: 1

   * - seed
     - all modules
     - control logic
     - caught by the edge bench
     - survivors
   * - 1
     - 30 of 30
     - 20 of 20
     - 6, 12
     - none
   * - 2
     - 27 of 30
     - 18 of 20
     - 25, 96
     - 3, 4, 29; 107, 109
   * - 3
     - 30 of 30
     - 18 of 20
     - 3, 4, 27, 29
     - 96, 98
   * - 4
     - 29 of 30
     - 18 of 20
     - 99
     - 16; 90, 101

Survivor 14 of seed 1 was proved equivalent in the rerun, as argument C
expects.
Counting the locked testbench alone, as a release does, sign-off gives
93.3% and 100% at seed 1, 86.7% and 85.0% at seed 2, 86.7% and 90.0% at
seed 3, and 96.7% and 85.0% at seed 4.

Clock gates held open
---------------------

Two clock gates were held open by hand (``enable`` tied to 1) in copies of
the RTL in the build folder, made by ``tests/cases/plant_mutant.py``: the
lane control's load-word gate and the register file's command gate.
Each copy ran the twelve runs of the locked testbench in Verilator
(``make bench`` with the copy's design file) and the four runs of the gating
checks in the four-state simulator, one at a time.

.. list-table::
   :header-rows: 1

   * - gate held open
     - ``make bench``
     - gating checks, ``workload``
     - ``ahb``
     - ``reset``
     - ``mbist``
   * - load words (``kk_lane_control``)
     - 12 of 12 pass
     - fail, 9,600
     - pass, 0
     - fail, 9,090
     - fail, 3,860
   * - command registers (``kk_registers``)
     - 12 of 12 pass
     - fail, 1,071
     - fail, 2,247
     - fail, 3,156
     - fail, 3,267

The figure after each fail is the number of ``GATING CHECK`` errors of that
run, all from ``u_load_words_hold`` and ``u_command_hold`` respectively, for
example::

    ERROR: scripts/kk_gating_check.sv:24: GATING CHECK kanyakumari_tb.dut.u_lane_control.u_load_words_hold.held_unless_loaded: the register changed at an edge without its load condition

Every gating run still ended with BENCH PASS, and the testbench passes both
copies, as expected.
A gate held open only loads its registers at more edges: the load words are
read only with ``load_valid``, after the edge that loads them in both
designs, and the command registers follow the slave's request, which it
holds while the core works on it.
Only the gating checks see these faults.
The ``ahb`` run loads no accumulator words, so it cannot see the load-word
gate.

Run times
---------

Measured on the shared machine with three cores taken by the sign-off
runs, one run at a time in Verilator:

.. list-table::
   :header-rows: 1

   * - bench
     - runs
     - seconds
   * - locked testbench (``make bench``)
     - 12
     - 105.2
   * - edge bench (``make bench-edge``)
     - 5
     - 2.2
   * - together
     - 17
     - 107.4

The locked testbench alone took 36.1 to 40.8 s in earlier records, so the
machine ran about 2.8 times slower here.
The edge bench adds 2.1% to the total, about 0.8 s at the earlier speed,
which puts the total at 36.9 to 41.6 s against sign-off's 40 s.
The ``disable`` run alone is 27% of it.

Not run
-------

* The default draw was not run again with the edge bench.
* Sign-off's ``bench``, ``coverage`` and ``gatesim`` checks were not run with
  the edge bench, so its runs are not yet shown to pass on the netlists, and
  its run times were taken with the project's rules, not sign-off's.
* Five survivors have neither a test nor an argument (seed 2: 3, 4 and 29;
  seed 4: 90 and 101); the tests they need are listed with the survivors.
  Eight more are argued equivalent at the ports but were not proved so by
  sign-off, apart from seed 1's 14.
* The locked testbench alone took longer than 40 s on this run's machine.

On release 2.1's RTL
--------------------

After the power changes the ``mutants`` check was run again on the final RTL
(commit 9731924 for seeds 2 to 4, each into its own folder on three cores;
the default draw in the clean rebuild of commit 795774c), with the edge bench
in place.
A first run at seed 2 on an earlier state of the changes failed the bar (24
of 30): the lanes' delay entries, written as unpacked arrays with one writer
each, were read as a memory that the mutant prover cannot model, so no
survivor could be proved or set aside; written as packed arrays they no
longer are, and that state is the one released.

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control logic
     - survivors, all
     - survivors, control
   * - default
     - 30 of 30
     - 18 of 20
     - none
     - 93, 97
   * - seed 2
     - 27 of 30 (two proved, two set aside)
     - 19 of 20
     - 3, 5, 32
     - 109
   * - seed 3
     - 30 of 30
     - 19 of 20
     - none
     - 96
   * - seed 4
     - 29 of 30
     - 18 of 20
     - 16
     - 90, 101

The draw follows each expression's text, so some numbers moved with the RTL.
Matched by their change to the survivors above: default 93 and 97 are
arguments A and B; seed 2, 109 (the inverse FFT's ``busy`` without its
engaged and load terms) and seed 3, 96 (the lane control's ``busy`` without
its lane and load terms) are argument D; seed 4, 16 (the reset
synchronizer's ``test_mode`` select stuck at 0) is argument G.
Not answered, as before: seed 2, 3 (bit 2 of lane 3's ``q_low`` square),
5 (bit 28 of the detector's sum held at 0 while it accumulates; earlier
seed 2, 4), 32 (bit 30 of the divider's remainder; earlier seed 2, 29), and
seed 4, 90 and 101.
The locked testbench alone meets every bar at every draw (all: 100%, 86.7%,
86.7%, 96.7%; control: 90%, 95%, 95%, 85% for the default and seeds 2 to 4).
