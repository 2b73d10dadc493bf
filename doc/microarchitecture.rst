Kanyakumari microarchitecture
=============================

The top module ``kanyakumari`` only connects the units and the 16 macro
wrappers, which it instantiates as ``sb0`` to ``sb3``, ``nt0`` to ``nt3``,
``acc0`` to ``acc3`` and ``fb0`` to ``fb3``.
Every unit on ``clk`` is reset by the synchronized core reset from
``u_core_reset``, and the AHB slave by ``hresetn``.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - function
   * - ``u_core_reset``
     - ``kk_reset_sync``
     - two-flop release of ``rst_n`` on ``clk``, bypassed by ``test_mode``
   * - ``u_passthrough``
     - ``kk_passthrough``
     - two register stages from ``pass_in`` to ``pass_out``
   * - ``u_ahb_slave``
     - ``kk_ahb_slave``
     - AHB-Lite protocol, local errors, the slave half of the bridge
   * - ``u_registers``
     - ``kk_registers``
     - core half of the bridge, registers, counters, template window
   * - ``u_mbist``
     - ``kk_mbist``
     - March sequencer broadcast to the BIST ports of all macros
   * - ``u_spectrum_input``
     - ``kk_spectrum_input``
     - input registers, framing, symbol-buffer writes, symbol energy
   * - ``u_lane_control``
     - ``kk_lane_control``
     - symbol schedule of the lanes, complete flags, block load reads
   * - ``g_lane[k].u_lane``
     - ``kk_whitening_lane``
     - power, noise update, reciprocal, correlation and accumulation of lane k
   * - ``u_ifft``
     - ``kk_ifft``
     - load writes, five transform passes, result frame read-out
   * - ``u_detector``
     - ``kk_detector``
     - lag power, mean, peak, metric, threshold, result register

Macro wrapper
-------------

``kk_sram_2p`` holds the macro as instance ``macro`` and one capture register
on each read port.
A read requested in cycle c (``ren`` high and the address valid in cycle c) is
sampled by the macro at the end of cycle c and appears on ``q`` in cycle c + 2,
where it stays until the next read of that port.
A write in cycle c takes effect at the end of cycle c on the bits whose mask bit
is 1.
The owner of each port drives it from registers, so that the macro pins see
register outputs only.

While ``bist_en`` is high the macro takes the BIST inputs, with a mask of all
ones.
``bist_en`` is the OR of the controller's registered ``bist_en_run`` and
``bist_en_held``, a register without reset that follows it one edge later, so
that a core reset, which clears the BIST port commands at once, moves
``BIST_EN`` only at the next clk edge.
``bist_check_a`` (``bist_check_b``) in cycle c compares ``a_q`` (``b_q``) in
cycle c with ``bist_expect``, and a mismatch gives a one-cycle pulse on
``bist_fail`` in cycle c + 1.

Symbol handoff
--------------

``sym_valid`` is a one-cycle pulse, with ``sym_half`` (the symbol-buffer half
that holds the symbol), ``sym_buffer`` (accumulator buffer), ``sym_first`` and
``sym_last`` (first and 16th symbol of the block) and ``sym_gate`` (noise update
enabled) valid in the same cycle.
It comes at most 6 cycles after the symbol's 128th beat at the ports, and at
least 128 cycles after the previous pulse.
A hand-off loaded at the edge at which ``ENABLE`` falls is high in the cycle
after that edge, with ``ENABLE`` clear; the lane control starts a symbol only
on ``enable`` and ``sym_valid``, and so discards it.

Lane commands
-------------

For each symbol, ``u_lane_control`` raises ``lane_valid`` for 128 consecutive
cycles with ``lane_t`` counting 0 to 127 and the other ``lane_*`` signals
constant.
``lane_init`` marks the first symbol processed after ``ENABLE`` rises or after a
core reset.
All four lanes run in lock-step with the same fixed pipeline, whose depth
``u_lane_control`` knows, so it can tell when the last accumulator write of a
symbol is done, when a lane reads accumulator port A, and when the lanes are
busy.

Block load
----------

When a buffer's complete flag is set and ``load_ready`` is high,
``u_lane_control`` clears the flag and reads the buffer's 128 addresses in
increasing order through ``load_ren`` and ``load_addr``, which every lane
forwards to its accumulator port A in cycles in which it does not read the port
itself.
``u_lane_control`` issues a load read only in such cycles.
It presents each index with the four raw accumulator words as one
``load_valid`` beat, lane k in bits [32k+31:32k] of ``load_words``.
``u_ifft`` takes exactly 128 beats as one block, halves them into frame 0 of its
banks, and starts the first pass after the last beat.
``load_ready`` is high while the transform and the result read-out are idle.

Result stream
-------------

``u_ifft`` reads the result frame two positions per cycle and presents each pair
with its lags on ``out_valid``, with ``out_last`` on the 256th beat.
``u_detector`` raises ``det_valid`` exactly 290 cycles after the last write of
the fifth pass when its output register is empty.

Cancel and idle
---------------

When ``enable`` is low, the spectrum input, the lane control, the lanes, the
inverse FFT and the detector start no memory access and drop their pipeline
contents, and their ``busy`` outputs fall within 32 cycles.
``STATUS.IDLE`` is ``!enable`` and none of them busy.

Template window
---------------

``u_registers`` reaches ``nt`` macro k through ``reg_nt_wen[k]`` and
``reg_nt_ren[k]`` with ``reg_nt_addr`` = t (bin 4t + k), only while
``STATUS.IDLE`` is set.
A write uses port A with the mask [31:16] and ``reg_nt_template`` in bits
[31:16], and reaches the macro one cycle later, because the lane registers
every macro input.
A read uses port B and returns ``nt_b_q`` three cycles after ``reg_nt_ren``.

Clock gating
------------

The datapath registers of each lane, of the inverse FFT and of the detector are
on clocks gated by ``kk_clock_gate``, enabled while the unit's pipeline holds
valid data or is about to receive it.
Valid bits, counters and state machines stay on the free-running clock.

In each lane the bin's delay from the bin power (cycle 4) to the correlation
(cycle 8) and the template's from cycle 6 to cycle 8 are held in place rather
than shifted.
The bin delay has four 32-bit entries and the template delay two 16-bit
entries, each on a gate of its own, which opens at a datapath edge when the
entry's pointer bit is set.
The pointers advance at every datapath edge, so each entry loads once in four
(or two) edges, and the correlation reads the entry that the next edge will
overwrite, which holds the word of exactly four (or two) edges earlier.
The bin pointer is one-hot, so that the read is an AND-OR of register
outputs.
The bin power and the noise update take the symbol-buffer and noise words
straight from the capture registers of their macros.

Two register groups that load only in some cycles have gates of their own,
opened by their load condition: each bank's write address and data in the
inverse FFT (at the edge before the bank's write), and each lane's template
write word (at the edge before a template write).

Pipelines
---------

.. list-table:: Whitening lane, in cycles after ``lane_valid`` reaches the lane
   :header-rows: 1

   * - step
     - cycle
   * - symbol-buffer read at the macro
     - 2
   * - bin power from the capture register
     - 4
   * - noise and template read
     - 4
   * - noise from the capture register
     - 6
   * - noise write
     - 7
   * - reciprocal ready
     - 10
   * - accumulator read
     - 11
   * - lane output Y ready
     - 13
   * - accumulator write
     - 14

The noise and template word is read two cycles after the symbol-buffer word,
so that it arrives with the bin's power.
The reciprocal uses a 64-entry seed table and a matching remainder table, which
gives the specified refinement with two narrow products.
``u_lane_control`` keeps the lanes' read and write stages as constants and a
lane assertion checks them.

.. list-table:: Inverse FFT pass, in cycles after a read request
   :header-rows: 1

   * - step
     - cycle
   * - bank data on the capture registers
     - 2
   * - bank select
     - 3
   * - pair held for the butterfly
     - 4
   * - first and second adders with scaling
     - 5, 6
   * - twiddle multiplier stages
     - 7, 8
   * - write request
     - 9

The read-to-write latency is exactly 9 cycles, so each pass takes 265 cycles
and a transform 1,325.
The result read-out starts 9 cycles after the fifth pass's last write, and the
detector's divider finishes so that ``det_valid`` rises 290 cycles after that
write.
