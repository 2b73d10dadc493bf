Mutants of release 2.2: the open survivors of release 2.1
=========================================================

Sign-off's ``mutants`` check on release 2.1's RTL left five survivors with
neither a test nor an argument: numbers 3, 5 and 32 at seed 2, and 90 and 101
at seed 4.
Two of them are caught by a new run of the edge bench, which takes two
full-scale blocks through the detector.
The other three change nothing that an allowed input can reach, and are
answered by arguments H to J below.
The check was then run at seeds 1 to 4 with the new run in place.

The RTL is that of commit 9731924, unchanged in the checkout of commit
ccd2514 from which every run of this record was made.
The new run, its planted mutants and the simulator rules were in the working
tree and not yet committed.

The five survivors
------------------

The changes below come from ``mutants/mutants.csv`` of a first run at seed 2
and one at seed 4, made on four cores each with the unchanged edge bench.
They found the same survivors as release 2.1's runs.

.. list-table::
   :header-rows: 1

   * - draw, number
     - change, as the netlist of the mutants applies it
     - answer
   * - seed 2, 3
     - bit 2 of ``q_low * q_low`` stuck at 0 in lane 3's bin power
     - equivalent, argument H
   * - seed 2, 5
     - bit 28 of the detector's ``sum`` cleared at every datapath edge that
       holds the sum (``stage_valid[3]`` low)
     - ``detector_full_scale``
   * - seed 2, 32
     - bit 30 of the divider's ``remainder`` cleared at every edge but its
       load
     - equivalent, argument I
   * - seed 4, 90
     - ``core_running`` rises one cycle after the core leaves reset instead
       of two
     - equivalent with the specified reset length, argument J
   * - seed 4, 101
     - the detector's ``saturated`` stuck at 0
     - ``detector_full_scale``

The description of number 5 names the ``if (!accumulating)`` line, but in the
netlist the bit is cleared on the hold path of the ``stage_valid[3]`` select.
The sum is final at the edge that sets ``complete``, where the floor and
saturation tests read it, and loses bit 28 at the next edge, before the 16
division steps read the mean.
It therefore shows only in an unsaturated block whose sum has bit 28 set, and
a block with its peak in the first pair and above 256 times the mean, as
release 2.1's record proposed, does not show it.
The planted copy follows the netlist.
A copy that clears the bit in the accumulating branch instead was also caught
by the new run.

The full-scale detector run
---------------------------

The run needs the template of every bin, and writing 512 templates over the
bus takes longer than MBIST, which leaves 0xAAAA_AAAA in even words and
0x5555_5555 in odd ones.
Bin 4t + k lies in word t of lane k's noise macro, so its template is
(-86, -86) for even t and (85, 85) for odd t.
With ``ENERGY_LIMIT`` at 0 no symbol updates the noise estimates after the
first, which sets all of them to 8192, and with ``GAIN_SHIFT`` at 10 a bin of
magnitude 16384 on an axis saturates both lane outputs at +-2047, in the
quadrant that the axis selects.

.. list-table::
   :header-rows: 1

   * - block
     - symbols
     - accumulator in every bin
     - result
   * - 1
     - 15 saturated, signs chosen, and one with an exact output found by search
     - (24760, 24390), so L = (12380, 12195)
     - all power at lag 0, in the first pair: peak 301,982,425, mean 589,809;
       saturated, metric 0xFFFF, flag 1
   * - 2
     - 16 equal, saturated, random signs by bin
     - (+-32752, +-32752)
     - lag 143, metric 0x04E1, flag 0; mean with bit 19 set, so the sum has
       bit 28 set

The first block's peak is 512 times its mean.
With the saturation test lost, the divider starts from a remainder of
peak >> 8, about twice the mean, which doubles at every step and wraps at
2^31; at this mean the last step falls short, and the quotient ends at 0xFFFE.
Few peaks wrap that way (7,121 of the 19,941,386 values from 2^28 to 2^29
that are a sum of two squares of at most 16,376), so the two components were
found by a search, and the neighbouring means of 589,805 to 589,814 wrap
alike.
The second block's random signs spread its power over all lags, so its peak
stays below 256 times the mean, and its sum, just under 2^29, has bit 28 set.
Losing that bit halves the mean that the divider uses.
The run checks that the reference model gives both blocks as described
before it compares the results.

``make test-bench-edge`` planted each mutant in a copy of the RTL and ran
the new run in the four-state simulator::

    caught  sum_bit28_held: full-scale block 1: lag 143, metric 09c4, flag 1; expected 143, 04e1, 0
    caught  saturation_never_set: full-scale block 0: lag 0, metric fffe, flag 1; expected 0, ffff, 1

The other nine planted mutants were caught as before.
The RTL passed all six runs of the edge bench in Verilator
(``make bench-edge``) and in the four-state simulator
(``make bench-edge-four-state``), and the new run also passed from three
random starts in Verilator and one in the four-state simulator.
Number 32 planted in the same way (``remainder_bit30``, not one of the edge
bench's mutants) passed the new run, as argument I expects.

Arguments
---------

H. The mutant lowers I^2 + Q^2 by 4 when ``q_low`` is 2 modulo 4.
The power is bits [30:15] of that sum, so it changes only when the sum lies 0
to 3 above a multiple of 2^15.
For Q of 2 modulo 4, Q^2 is 4 modulo 16, and I^2 is 0, 1, 4 or 9 modulo 16,
so the sum is 4, 5, 8 or 13 modulo 16 and never lies there.
The lane's power reaches only the noise update.
``make check-bin-power``, outside CI, computes the power both ways from the
byte products as the RTL does, the mutant holding bit 2 of
``q_low * q_low`` at 0 as in the mutated netlist, for all 2^32 pairs (I, Q).
It also checks the RTL's computation against min((I^2 + Q^2) >> 15, 0xFFFF).
On the build machine it passed in 17 s on four threads: 2^30 pairs have the
bit set, no power differs, and the RTL's computation matches everywhere.
``make test-check-bin-power`` lowers the sum by 4 when ``q_low`` is 1 modulo
4 instead, and the check then fails with 196,608 differing powers.

I. Outside its load, the remainder of an unsaturated block is less than the
mean M, since it starts at peak >> 8 < M and every restoring step keeps it
below M.
M is at most the largest lag power, which stays below 2^29 because every
magnitude after the transform is at most 23,160 (Kanyakumari specification,
section "Load and guard bit").
Bit 30 of the remainder is therefore 0 in every step that the result uses.
A saturated block reports 0xFFFF and flag 1 without reading the quotient or
the remainder, which is where the remainder does pass 2^30.

J. The mutant can arm the bridge on the request synchronizer's reset value
instead of a sample of the request, which matters only if the slave's
request is high when the core leaves reset.
The slave lowers a pending request at the third ``hclk`` edge after ``rst_n``
falls (the fourth if its synchronizer goes metastable), answering ERROR, and
raises none until its synchronized view shows the core running again.
The core leaves reset two ``clk`` edges after ``rst_n`` rises, so the request
is low by then whenever ``rst_n`` stays low for 3 ``hclk`` periods less 2
``clk`` periods (34.0 ns, or 50.0 ns with the fourth edge), and the
Kanyakumari interface document, section "Resets", asks for at least 64.1 ns.
The short reset that release 2.1's record proposed for a test is therefore
not allowed, and no test was written.
With an allowed reset the only remaining effect is that ``core_running``
rises one ``clk`` period earlier, so the slave may forward the first transfer
after the reset one ``hclk`` cycle earlier instead of answering it ERROR.
The interface leaves that cycle open: the core accepts a request at most four
cycles after its synchronizer releases it.

Two new survivors appeared at seed 1, which had not been run on release 2.1's
RTL before:

K. Seed 1, 28 lets ``lane_t`` count on while ``lane_valid`` is low.
``lane_t`` is read only by ``lane_valid``'s own update and the final-write
history, both under ``lane_valid``, and by the lanes as the symbol buffers'
port B address.
A read on port B uses the ``lane_t`` of a cycle with ``lane_valid`` high, two
cycles earlier, and in such a cycle both designs hold the same value, since
both restart it at every ``sym_valid`` and while ``ENABLE`` is low.
Only the address of an idle port changes.

L. Seed 1, 104 holds lane 1's ``datapath_shift`` at 1, so the lane's datapath
clock and its delay pointers run in every cycle.
Every datapath register that a bin uses is loaded at an edge at which that
bin is in stages 3 to 13, where ``datapath_shift`` is high in the RTL too,
and the pointers turn at every edge between a bin's load into a delay entry
and its read.
The extra loads are read by nothing, so the change costs only power.

Mutant runs at seeds 1 to 4
---------------------------

Each seed ran as ``signoff run signoff/kanyakumari.toml --only mutants --seed
N --out build/signoff/m22_seedN`` on three cores, seeds 1 and 2 together and
then 3 and 4.
Each run first passed every run of both benches with no mutant on.
The runs at seeds 2 and 4 replaced the first runs in their folders.

.. list-table::
   :header-rows: 1

   * - seed
     - all modules
     - control logic
     - caught by the new run
     - survivors, all
     - survivors, control
     - seconds
   * - 1
     - 29 of 30 (two proved)
     - 19 of 20 (one proved)
     - none
     - 28
     - 104
     - 906
   * - 2
     - 28 of 30 (two proved, two set aside)
     - 19 of 20
     - 5
     - 3, 32
     - 109
     - 1,021
   * - 3
     - 30 of 30 (two proved, one set aside)
     - 19 of 20 (four proved)
     - none
     - none
     - 96
     - 939
   * - 4
     - 29 of 30 (one proved)
     - 19 of 20 (one proved)
     - 101
     - 16
     - 90
     - 803

The first runs gave 27 of 30 and 19 of 20 at seed 2 (864 s), and 29 of 30
and 18 of 20 at seed 4 (727 s).
Counting the locked testbench alone, as a release does, sign-off gives 90.0%
and 95.0% at seed 1, 86.7% and 95.0% at seed 2, 86.7% and 95.0% at seed 3,
and 96.7% and 85.0% at seed 4.

Every survivor now has an answer:

.. list-table::
   :header-rows: 1

   * - seed, number
     - change
     - answer
   * - 1, 28
     - ``lane_t`` counts while ``lane_valid`` is low
     - equivalent, argument K
   * - 1, 104
     - lane 1's ``datapath_shift`` stuck at 1
     - equivalent, argument L
   * - 2, 3
     - bit 2 of lane 3's ``q_low`` square stuck at 0
     - equivalent, argument H
   * - 2, 32
     - bit 30 of the divider's remainder stuck at 0
     - equivalent, argument I
   * - 2, 109
     - the inverse FFT's ``busy`` without its engaged and load terms
     - equivalent, argument D
   * - 3, 96
     - the lane control's ``busy`` without its lane and load terms
     - equivalent, argument D
   * - 4, 16
     - the reset synchronizer's ``test_mode`` select stuck at 0
     - equivalent, argument G
   * - 4, 90
     - ``core_running`` one cycle after reset instead of two
     - equivalent with the specified reset length, argument J

Arguments A to G are those of the run record of release 2.1's mutant runs.
Seed 1's survivor 14 of that record (the request synchronizer's output never
reset) was proved equivalent again.

Run times
---------

Measured on the shared machine in Verilator, one run at a time, with a load
average of 8 to 13 from other jobs:

.. list-table::
   :header-rows: 1

   * - bench
     - runs
     - seconds
   * - edge bench, first measurement
     - 6
     - 5.11, of which ``detector_full_scale`` 2.39
   * - edge bench, second measurement
     - 6
     - 4.70, of which ``detector_full_scale`` 1.55
   * - locked testbench (``make bench`` into the edge bench's folder)
     - 12
     - 184.5

The new run simulates 87 us (12,325 cycles), MBIST being 5,639 of them.
It adds 1.3% of the locked testbench's time as measured in the same hour,
about 0.5 s at the 36.1 to 40.8 s of earlier records, and the whole edge
bench adds 2.8%, about 1.0 to 1.1 s.
Both benches together then come to about 37.1 to 41.9 s against sign-off's
40 s, which the locked testbench alone already exceeds at the slow end.
In the four-state simulator the edge bench took 5.75 s, the new run 1.54 s.

Not run
-------

* Sign-off's ``bench``, ``coverage`` and ``gatesim`` checks were not run, so
  the new run is not shown to pass on the netlists.
* The default draw was not run.
* Arguments H to L are not proved by sign-off. Argument H rests on
  ``make check-bin-power``, which neither CI nor sign-off runs; on the build
  machine it took 17 s and found no differing power in 2^32 pairs.
* No test was written for number 90 at seed 4, because the reset it needs is
  shorter than the interface allows.
* The run times were taken with the project's rules, not sign-off's, on a
  loaded machine.
