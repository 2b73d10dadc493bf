Kanyakumari integration notes
=============================

Kanyakumari is delivered as a hard block with its pins on all four edges of a
rectangular outline.
Its function, registers and timing at the ports are specified in the
Kanyakumari specification and interface documents.
This document lists what the chip level must provide and what it receives.

Views
-----

``make handoff`` builds the views from the final layout into
``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
   * - layout, filled
     - ``kanyakumari.gds``
     - GDS merge of the routed database with the kit's cells, the SRAM
       layout, and metal and active fill
   * - abstract
     - ``kanyakumari.lef``
     - the router's abstract writer, pins in the order of the pin table below
   * - timing
     - ``kanyakumari_slow.lib``, ``kanyakumari_fast.lib``
     - one session per corner, from the sign-off constraints without driving
       cells
   * - netlist
     - ``kanyakumari.v``
     - the final database, with power pins left out
   * - parasitics
     - ``kanyakumari_slow.spef``, ``kanyakumari_fast.spef``
     - the router's extraction at maximum and minimum RC
   * - constraints
     - ``func.sdc``, ``shift.sdc``
     - ``constraints/``

Clocks and resets
-----------------

``clk`` (142 MHz) and ``hclk`` (62.4 MHz) enter on the south edge and are
asynchronous to each other.
Both must run during either reset for the minimum lengths given in the
interface document.
``rst_n`` may assert at any time.
``hresetn`` must be released on an ``hclk`` edge by the fabric's reset
sequencer, because the slave uses it without a synchronizer and its recovery
and removal are timed against ``hclk``.
In scan shift, ``test_mode`` and ``scan_en`` are 1, both clocks run at 25 MHz,
and ``rst_n`` reaches every core flop directly.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - neighbour
   * - west
     - ``fft_valid``, ``fft_sos``, ``fft_data`` (lanes 0 and 1 facing band A,
       lanes 2 and 3 facing band B), ``pass_in`` at channel P
     - front-end FFT
   * - east
     - ``pass_out`` at channel P, ``det_*`` at the east end of band C
     - impulse-response accumulator, detection controller
   * - north
     - AHB-Lite slave
     - fabric
   * - south
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``scan_*``, ``test_mode``,
       ``mbist_*``
     - clock and reset generation, test controller

The input and output budgets that the chip level must meet are those of the
interface document's timing table and of the constraints.
Every input drives one register close to its pin, and every output comes from
a register close to its pin, except ``scan_out``, which comes from the last
flop of its chain.

Power
-----

The block's supply pins are TopMetal1 shapes, three for VDD and three for VSS
on the north edge and as many on the south edge, near W/6, W/2 and 5W/6.
The chip's TopMetal2 grid must feed each of the twelve, since the block's own
IR-drop figure assumes them as its only sources.
The block's share of the static drop limit is given in the specification's
power grid section, and the chip's own drop adds to it.
Signals use Metal1 to Metal5, and the block's grid uses Metal5 and TopMetal1,
so the chip may route over the block on TopMetal2 only.

Test
----

The 16 scan chains start at ``scan_in[i]`` and end at ``scan_out[i]``.
Chains 0 to 14 run on ``clk`` and chain 15 on ``hclk``, so the tester must
shift chain 15 with ``hclk``.
MBIST is started by a rising edge of ``mbist_start`` while the detector is
disabled and idle, and ``mbist_done`` rises 5,639 cycles later with
``mbist_fail`` valid.
The templates must be written again after MBIST.
