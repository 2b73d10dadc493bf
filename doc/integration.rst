Kanyakumari integration notes
=============================

Kanyakumari is delivered as a hard block of 2,937.6 x 1,840.8 um with its
pins on all four edges.
Its function, registers and timing at the ports are specified in the
Kanyakumari specification and interface documents.
This document lists what the chip level receives and what it must provide.
The figures below come from the layout and run named in the README's table of
results, unless a paragraph names another.

Views
-----

``make handoff`` builds the views from the final layout into
``build/handoff/``, and ``make signoff`` checks each of them against that
layout.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - made by, and how it was checked
   * - layout, filled
     - ``kanyakumari.gds``
     - the routed database merged with the kit's cell and SRAM layouts, with
       metal and active fill; sign-off's DRC and LVS ran on this file
   * - abstract
     - ``kanyakumari.lef``
     - the router's abstract, rewritten with the pins in the order of the
       pin table, antenna gate and diffusion areas on every signal pin, the
       twelve supply pins, and obstructions on Metal1 to TopMetal1 outside
       the pins; checked against the final DEF pin by pin
   * - timing models
     - ``kanyakumari_slow.lib``, ``kanyakumari_fast.lib``
     - one timer session a corner, functional mode, from the written
       constraints without driving cells; compared port by port with flat
       timing of the block
   * - netlists
     - ``kanyakumari.v``, ``kanyakumari_lvs.v``
     - the final database; the second has ``VDD`` and ``VSS`` ports and
       connects every cell and macro supply pin, and leaves out the fill
       cells, which have no devices
   * - parasitics
     - ``kanyakumari_slow.spef``, ``kanyakumari_fast.spef``
     - extraction at maximum RC (wire capacitance +12%) and minimum RC (-12%);
       the final netlist timed with them gives sign-off's slack
   * - constraints
     - ``func_slow.sdc``, ``func_fast.sdc``, ``shift_slow.sdc``,
       ``shift_fast.sdc``
     - each mode's constraints as the timer holds them on the final layout,
       written with plain numbers and read back to the same slack

The block's own constraints count each port budget from the register clock
pin nearest the mean clock arrival at the corner.
The delivered files give every input and output delay instead as a plain
number against the clock's edge at its pin, that register's arrival
included, early for a minimum delay and late for a maximum one, as sign-off
reads it.
The constraints of one mode therefore differ between the corners only in
these numbers, and any timer reads them the same way.
Until release 2.2 the files kept the reference pin, which the router's timer
read with the opposite arrival on outputs, 0.084 ns apart from sign-off on
``pass_out[120]``'s hold at the fast corner.
These lines stand for the chip and are expected to be replaced by the chip's
own drivers and loads:

* ``set_driving_cell`` with ``sg13g2_buf_8`` on ``clk`` and ``hclk``,
* ``set_driving_cell`` with ``sg13g2_buf_2`` on every other input,
  ``scan_en`` and ``test_mode`` included,
* ``set_load`` of 0.015 pF on every output.

The input and output delays, clock uncertainties, derates and exceptions are
the block's budget and must be kept.

The timing models cover the functional mode only.
Three figures that the block's constraints bound cannot be carried by a
Liberty model, and stay with the constraints:

* the ``set_max_delay`` bound on ``rst_n`` runs from the pin to the core
  registers with clock latency ignored, so it lies wholly inside the block and
  names no clock; a model has no arc for an unclocked internal bound, and
  keeps only a clocked setup arc on ``rst_n``, so the chip applies the bound
  from the constraints or takes it as met at block sign-off,
* the bounds on paths between ``clk`` and ``hclk`` run between registers of
  the block, which a model does not contain, and the model writer drops them
  because they are given with ``-to``; they are met at block sign-off,
* the setup times of the AHB address-phase inputs (``haddr``, ``hsize``,
  ``hsel``, ``hready``, ``htrans[1]``) depend on the load of ``hreadyout``,
  whose net also feeds two gates inside the block, but a setup table is
  indexed by the transitions of the data and clock pins alone, not by the load
  of an output; the writer takes ``hreadyout`` at the top of its load table,
  so these setup times are 0.03 to 0.15 ns higher than at 15 fF, on the safe
  side.

The single net behind ``det_metric[15]`` and ``scan_out[14]`` also has a
late delay about 0.6 ns high at the slow corner in the model, on the safe
side.
The hand-off views run record gives the comparison in full.

Pins
----

The abstract and the RTL list the ports in the order below.
Every input drives one register close to its pin, and every output comes from
a register close to its pin, except ``scan_out``, which comes from the last
flop of its chain.
Offsets are measured from the west end of the north and south edges and from
the south end of the west and east edges.

.. include:: integration_pins.rst

Clocks
------

``clk`` (142 MHz) and ``hclk`` (62.4 MHz) enter on the south edge and are
asynchronous to each other.
The chip's clock tree must be balanced against the insertion delays below,
which are the mean clock arrival at the registers of each clock on the final
layout, midway between early and late arrival with the 5% derates.
They are release 2.3's, from the build that the README's table of results
names (commit ccb8d97).

.. list-table:: Insertion delay from the clock pin
   :header-rows: 1

   * - clock
     - corner
     - registers, mean
     - registers, range
     - SRAM clock pins, mean
   * - ``clk``
     - slow
     - 2.002 ns
     - 1.922 to 2.084 ns
     - 1.294 ns
   * - ``clk``
     - fast
     - 0.922 ns
     - 0.855 to 1.028 ns
     - 0.610 ns
   * - ``hclk``
     - slow
     - 1.057 ns
     - 1.047 to 1.066 ns
     -
   * - ``hclk``
     - fast
     - 0.548 ns
     - 0.538 to 0.557 ns
     -

The SRAM clock pins are built 0.75 ns ahead of the registers at the slow
corner, which gives their read paths time and is counted in their hold
checks.
On the layout their mean comes 0.708 ns ahead of the registers' mean at the
slow corner and 0.312 ns ahead at the fast corner.
The port budgets count from the mean arrival, so a chip tree that delivers
``clk`` with the insertion above in hand meets the budgets below at the pins.

.. list-table:: Port budgets, at the block's pins
   :header-rows: 1

   * - ports
     - clock
     - input delay, max
     - output delay, max
   * - ``fft_valid``, ``fft_sos``, ``fft_data``
     - ``clk``
     - 2.5 ns
     -
   * - ``pass_in``, ``pass_out``
     - ``clk``
     - 3.5 ns
     - 3.5 ns
   * - ``det_ready``, ``det_*`` outputs
     - ``clk``
     - 2.8 ns
     - 2.8 ns
   * - ``mbist_start``, ``mbist_done``, ``mbist_fail``
     - ``clk``
     - 3.521 ns
     - 3.521 ns
   * - AHB-Lite inputs and outputs, ``hresetn``
     - ``hclk``
     - 7.2 ns
     - 7.2 ns
   * - ``scan_in``, ``scan_out``
     - ``clk`` (chain 15 ``hclk``)
     - 1.76 ns
     - 1.76 ns

Every minimum input and output delay is 0.
``rst_n`` has a bound of 5.63 ns from the pin to every register that it
reaches, and no hold check, since the reset synchronizer absorbs its removal.

Resets
------

``rst_n`` may assert at any time and must stay low for at least 64.1 ns
(four ``hclk`` periods) with ``hclk`` running.
``hresetn`` must stay low for at least 80.1 ns (five ``hclk`` periods) with
``clk`` running, and must be released on an ``hclk`` edge by the fabric's
reset sequencer, because the slave uses it without a synchronizer and its
recovery and removal are timed against ``hclk``.
The core accepts a bridge request at most four ``clk`` cycles after its
synchronizer releases it, and the slave samples a transfer in the first
``hclk`` cycle after ``hresetn`` rises.
A core reset leaves the SRAM contents undefined, so the templates must be
written again after it, before ``ENABLE`` is set.

Test
----

In scan shift, ``test_mode`` and ``scan_en`` are 1, both clocks run at
25 MHz, and ``rst_n`` reaches every core flop directly.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0, 3, 6, 9, 12
     - ``clk``
     - 529
   * - 1, 2, 4, 5, 7, 8, 10, 11, 13, 14
     - ``clk``
     - 530
   * - 15
     - ``hclk``
     - 84

The tester must shift chain 15 with ``hclk``, and shift the ``clk`` chains for
530 cycles.
The chains hold 8,029 flops.
Spare flops are in no chain.
Every clock gate is open in shift, since its test enable is ``scan_en``.

MBIST is started by a rising edge of ``mbist_start`` while ``ENABLE`` is
clear, ``STATUS.IDLE`` is set, MBIST is not running and no AHB transfer to the
block is in progress, and a pin edge is ignored otherwise.
A write of ``MBIST_CTRL.START`` starts it under the first three conditions.
MBIST tests all 16 macros in parallel through their BIST ports, and
``mbist_done`` is high, with ``mbist_fail`` valid, from the 5,639th ``clk``
edge (39.7 us) after the edge that samples ``mbist_start`` high.
The templates must be written again after MBIST.

Power
-----

The block's supply pins are twelve squares of 10 x 10 um on TopMetal1, three
for each rail on the north edge and as many on the south edge.

.. list-table:: Supply feed points, centres from the die's lower left corner
   :header-rows: 1

   * - rail
     - x (um)
     - y, south edge (um)
     - y, north edge (um)
   * - ``VDD``
     - 497.1, 1,457.1, 2,447.1
     - 5.0
     - 1,835.86
   * - ``VSS``
     - 482.1, 1,472.1, 2,462.1
     - 5.0
     - 1,835.86

The chip's TopMetal2 grid must feed each of the twelve, since the block's
IR-drop figure takes them as its only sources.
The block's share of the static drop limit is 1.6% of the supply at its peak
workload (2% at 1.25 times that workload), as the specification's power grid
section derives, and the chip's own drop adds to it.
The block's measured drop and power at the peak workload are in the README's
table of results.

Routing over the block
----------------------

Signals use Metal1 to Metal5 and the block's grid uses Metal5 and TopMetal1,
so the chip may route over the block on TopMetal2 only.
The abstract obstructs Metal1 to TopMetal1 everywhere outside the pins.

Fill and density
----------------

The GDS holds the block's own fill on Activ, Metal1 to Metal5 and TopMetal2,
and meets every density rule of the kit on its own, which sign-off's DRC
checked with the density rules on.
TopMetal1 needs no fill, since the grid covers 66% of it.
The TopMetal2 fill was added only so that the block passes the density rules
alone.
The chip must remove it where its own TopMetal2 wires and grid cross the
block, and fill TopMetal2 again at the chip level.
The metal fill is not in the SPEF, and its coupling was measured separately.
With the fill taken as grounded metal, setup slack at the slow corner falls by
up to 0.19 ns on the 100 worst paths (the worst slack from +0.219 to
+0.075 ns), and hold slack at the fast corner moves by less than 0.03 ns.
Both stay positive, and the README gives the figures of the final layout.

Release 2.0
-----------

Release 2.0 is a new base-mask revision of the same block.
At the footprint nothing changes: the die, the abstract's pins and their
order, the macro places and orientations, the supply pins and the routing
layers are those of release 1.x, and the pin table equals release 1.1's
(``make handoff-checks`` compares them).
The register map is release 1.1's, with ``STATUS.DETECTED``.
Inside, the clock distribution, the clock gating of the SRAM capture registers
and of a few register banks, and every cell placement are new, so the chip
takes the new GDS, netlist, SPEF, Liberty and constraints whole.

.. list-table:: What moved from release 1.x to release 2.0
   :header-rows: 1

   * - figure
     - release 1.x
     - release 2.0
   * - peak-workload power (typical corner)
     - 242.4 mW
     - 234.4 mW
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.99% / 1.03%
     - 0.93% / 0.98%
   * - latest register clock insertion, slow corner
     - 3.342 ns
     - 1.936 ns (mean 1.827 ns)
   * - SRAM clock pins, slow corner
     - about 0.25 ns ahead of the registers
     - mean 0.988 ns, 0.84 ns ahead of the registers' mean
   * - worst setup / hold slack of the block, slow / fast corner
     - +0.204 / +0.096 ns
     - +0.235 / +0.098 ns
   * - scan chain length
     - 541 (542 in release 1.1's chain 7)
     - 543 or 544

The port budgets of the timing models count from the registers' mean clock
arrival at each corner, as in release 1.x, so the models' clock-to-output and
setup figures moved with the shorter tree; the chip times the block with the
new Liberty views rather than release 1.x's.

Release 2.1
-----------

Release 2.1 takes release 2.0's place for the same masks and brings the
peak-workload power within its goal.
At the footprint nothing changes from release 2.0: the die, the abstract's
pins and their order (equal to release 1.1's table), the macro places and
orientations, the supply pins, the routing layers and the clock distribution
are the same.
The register map, the function at the ports and every latency that the
interface document gives are release 2.0's; inside the whitening lanes the
symbol-buffer and noise reads moved one cycle later and the lanes' delays are
held in place, and the inverse FFT's write banks and the lanes' template words
are clocked only when they load.
Every cell placement is new, so the chip takes the new GDS, netlist, SPEF,
Liberty and constraints whole.

.. list-table:: What moved from release 2.0 to release 2.1
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - peak-workload power (typical corner)
     - 234.4 mW
     - 227.9 mW
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.93% / 0.98%
     - 0.93% / 0.97%
   * - latest register clock insertion, slow corner
     - 1.936 ns
     - 2.409 ns (mean 1.977 ns), over the 2.4 ns target
   * - worst setup / hold slack of the block, slow / fast corner
     - +0.235 / +0.098 ns
     - +0.257 / +0.093 ns
   * - SRAM clock pins, slow corner
     - mean 0.988 ns
     - mean 1.122 ns (1.061 to 1.199 ns)
   * - flops; scan chain length
     - 8,232; 543 or 544
     - 8,028; 529 or 530 (``hclk`` chain 84)
   * - timing models, clock-to-output and setup at the ports
     - in release 2.0's views; not compared here
     - slow corner: ``pass_out`` 3.195 ns and ``det_valid`` 3.332 ns late clock-to-output, ``fft_data`` setup -0.689 ns

Release 2.2
-----------

Release 2.2 changes only the clock distribution inside the block, on release
2.1's RTL, synthesis and placement.
The die, the abstract's pins and their order (equal to release 1.1's table),
the macro places and orientations, the supply pins and the routing layers are
release 2.1's, and so are the register map, the function at the ports and
every latency of the interface document.
The clock gates of the lanes, the detector, the inverse FFT and the register
file have copies in the tap regions where their registers lie, the taps stand
at the centre of their registers, the capture gates hang on the trunk's
feeders, and every branch is balanced again on the global routes and on the
extracted wires.
Every clock net, every repair cell and the clock latency at the ports are
new, so the chip takes the new GDS, netlist, SPEF, Liberty and constraints
whole.
The trees below the taps and gates are built of inverters alone.
Release 2.2's figures below come from its second clean rebuild, of commit
6607bb4 (run record of release 2.2's second clean rebuild).

.. list-table:: What moved from release 2.1 to release 2.2
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - peak-workload power (typical corner)
     - 227.9 mW
     - 227.95 mW
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.93% / 0.97%
     - 0.93% / 0.97%
   * - register clock insertion, slow corner
     - 1.805 to 2.409 ns (mean 1.977 ns)
     - 1.845 to 2.138 ns (mean 1.943 ns)
   * - register clock insertion, fast corner
     - mean 0.906 ns
     - 0.822 to 0.994 ns (mean 0.900 ns)
   * - SRAM clock pins, slow / fast corner
     - mean 1.122 / 0.526 ns
     - mean 1.246 / 0.590 ns
   * - ``hclk`` register insertion, slow / fast corner
     - not compared here
     - mean 0.955 / 0.477 ns
   * - port registers of ``clk``: largest distance from the mean arrival,
       slow / fast corner (sign-off's port skew)
     - not compared here
     - 0.094 / 0.070 ns (release 2.2's first rebuild: 0.054 / 0.055 ns)
   * - worst setup / hold slack of the block, slow / fast corner
     - +0.257 / +0.093 ns
     - +0.245 / +0.103 ns
   * - timing models, slow corner: late clock-to-output of ``pass_out`` and
       ``det_valid``, setup of ``fft_data``
     - 3.195 ns, 3.332 ns, -0.689 ns
     - 2.762 ns, 2.854 ns, -0.613 ns
   * - flops; scan chain length
     - 8,028; 529 or 530 (``hclk`` chain 84)
     - unchanged

Release 2.3
-----------

Release 2.3 changes the clock distribution inside the block again, on release
2.2's synthesis and placement scripts, and the form of the delivered
constraints, and it holds the macros' ``BIST_EN`` up to the clk edge after a
core reset.
The die, the abstract's pins and their order (equal to release 1.1's table),
the macro places and orientations, the supply pins, the routing layers, the
register map, the function at the ports and every latency of the interface
document are release 2.2's.
Three small groups of registers far from the rest of their gate have a gate
copy of their own, no clock branch is aimed off the latest, and the RTL adds
one flop, so every clock net, every repair cell and the clock latency at the
ports are new, and the chip takes the new GDS, netlist, SPEF, Liberty and
constraints whole.
The constraints give each port budget as a plain number (see the table of
delivered views), so they read the same in any timer.
The figures below come from release 2.3's build of commit ccb8d97, which is
signed off (README).

.. list-table:: What moved from release 2.2 to release 2.3
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.3
   * - peak-workload power (typical corner)
     - 227.95 mW
     - 228.74 mW
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.93% / 0.97%
     - 0.92% / 0.95%
   * - register clock insertion, slow corner
     - 1.845 to 2.138 ns (mean 1.943 ns)
     - 1.922 to 2.084 ns (mean 2.002 ns)
   * - register clock insertion, fast corner
     - 0.822 to 0.994 ns (mean 0.900 ns)
     - 0.855 to 1.028 ns (mean 0.922 ns)
   * - SRAM clock pins, slow / fast corner
     - mean 1.246 / 0.590 ns
     - mean 1.294 / 0.610 ns
   * - ``hclk`` register insertion, slow / fast corner
     - mean 0.955 / 0.477 ns
     - mean 1.057 / 0.548 ns
   * - port registers of ``clk``: largest distance from the mean arrival,
       slow / fast corner (sign-off's port skew)
     - 0.094 / 0.070 ns
     - 0.076 / 0.065 ns
   * - worst setup / hold slack of the block, slow / fast corner
     - +0.245 / +0.103 ns
     - +0.253 / +0.098 ns
   * - worst output hold at the ports, slow / fast corner
     - not compared here / +0.154 ns (``pass_out[120]``)
     - +0.478 / +0.225 ns (``pass_out[76]``)
   * - timing models, slow corner: late clock-to-output of ``pass_out`` and
       ``det_valid``, setup of ``fft_data``
     - 2.762 ns, 2.854 ns, -0.613 ns
     - 3.152 ns, 2.798 ns, -0.733 ns
   * - timing models, fast corner: late clock-to-output of ``pass_out`` and
       ``det_valid``, setup of ``fft_data``
     - not compared here
     - 1.400 ns, 1.279 ns, -0.414 ns
   * - flops; scan chain length
     - 8,028; 529 or 530 (``hclk`` chain 84)
     - 8,029; 529 or 530 (``hclk`` chain 84)

The port budgets count from the mean, so a chip register that captures
``pass_out`` on the mean edge sees the data up to the port skew (0.076 ns)
earlier than the budget alone gives; the block's own output hold of
+0.478 ns (slow) and +0.225 ns (fast) at a minimum output delay of 0 covers
that.
The late clock-to-output of ``pass_out`` is 0.39 ns above release 2.2's at
the slow corner, because the routed repair puts a hold delay cell
(``sg13g2_dlygate4sd3_1``) in front of 14 of its 130 port buffers, since the router's timer reads an output's hold
against the late arrival of the register that the budget counts from.
The block's output setup stays at +1.702 ns or more (sign-off's worst output
setup, ``mbist_done``).

Earlier releases
----------------

Each release builds from its commit in a fresh clone, with ``make signoff``:

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - command
   * - 1.0
     - d97f580
     - ``git checkout d97f580 && make signoff``
   * - 1.1
     - fd39d7f
     - ``git checkout fd39d7f && make signoff`` (builds release 1.0 and
       applies release 1.1's metal-only change to its routed database)
   * - 2.0
     - 6ae716b
     - ``git checkout 6ae716b && make signoff``
   * - 2.1
     - 795774c
     - ``git checkout 795774c && make signoff``
   * - 2.2
     - 6607bb4
     - ``git checkout 6607bb4 && make signoff``

