Hand-off views of the final layout
==================================

The views that chip integration receives were built by ``make handoff-views``
from the final layout into a development folder (``HANDOFF=build/handoff_dev``),
and each was checked against that layout by the same target.
The layout is the one rebuilt from the spare-cell stage on, whose final DEF has
the SHA-256 prefix 436867d19c60; it was unchanged from the start to the end of
the run.
Sign-off's own figures on it come from ``make handoff-signoff-slack``, a run of
sign-off's ``slack`` check alone (SIGNOFF PARTIAL, 42 of 42 items passed).

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - files
     - made by
     - checked by
   * - parasitics
     - ``kanyakumari_slow.spef``, ``kanyakumari_fast.spef``
     - extraction at each corner with the nominal rules, wire capacitance
       times 1.12 (slow) and 0.88 (fast), resistance as drawn
     - the final netlist timed on them against sign-off
   * - constraints
     - ``func_slow.sdc``, ``func_fast.sdc``, ``shift_slow.sdc``,
       ``shift_fast.sdc``
     - the timer's ``write_sdc`` after the committed constraints were read on
       the final layout with the corner's parasitics
     - plain commands only, and the same slack when read back
   * - timing model
     - ``kanyakumari_slow.lib``, ``kanyakumari_fast.lib``
     - ``write_timing_model``, one session a corner, functional mode, without
       driving cells
     - the model timed inside a wrapper against the flat block, port by port
   * - abstract
     - ``kanyakumari.lef``
     - the router's abstract, put in port order, antenna areas completed and
       the obstructions opened at the pins
     - ports, order, shapes, feed points, antenna areas and obstructions
       against the DEF and the kit's cell LEF
   * - netlists
     - ``kanyakumari.v``, ``kanyakumari_lvs.v``
     - the final database; the second with supply pins and without fill cells
     - instance counts
   * - layout
     - ``kanyakumari.gds``
     - a copy of the filled GDS, refused if it is older than the final DEF
     - none here; sign-off's ``drc`` and ``lvs`` judge it

The port budgets of the committed constraints count from the mean clock
arrival, by a ``-reference_pin`` on a register clock pin that the sign-off
helper chooses for each corner.
On the layout before this one, a single file written with both corners loaded
read back 4 ps from the original at the fast corner, so each mode is written
once per corner.
The files differ only in those reference pins.

Constraints read back
---------------------

Worst slack in ns, with the corner's parasitics, of the committed constraints
and of the written ones.

=====  ======  ======  ========  =======
mode   corner  check   original  written
=====  ======  ======  ========  =======
func   slow    setup   0.2395    0.2395
func   slow    hold    0.3349    0.3349
func   fast    setup   2.6145    2.6145
func   fast    hold    0.1311    0.1311
shift  slow    setup   17.9172   17.9172
shift  slow    hold    0.3349    0.3349
shift  fast    setup   19.0935   19.0935
shift  fast    hold    0.1311    0.1311
=====  ======  ======  ========  =======

Every written file holds 1,646 SDC commands with numbers only, no variable,
helper call or path of the build machine.
The library name that the writer puts on each ``set_driving_cell`` is that of
the slow corner, and it is removed so that a file reads with either corner's
library.

These lines stand for the chip level and are expected to be replaced by it:

.. list-table::
   :header-rows: 1

   * - constraint
     - ports
     - value in the files
   * - ``set_driving_cell``
     - ``clk``, ``hclk``
     - ``sg13g2_buf_8``, pin X, input transition 0
   * - ``set_driving_cell``
     - every other input, ``scan_en`` and ``test_mode`` included
     - ``sg13g2_buf_2``, pin X, input transition 0
   * - ``set_load``
     - every output
     - 0.015 pF

The input and output delays, the clock uncertainties, the derates and the
exceptions are the block's budget and stay as they are.

Parasitics and sign-off
-----------------------

The final netlist (``kanyakumari.v``), read with the cell and memory Liberty
of the corner, the corner's hand-off SPEF and ``func_<corner>.sdc``, against
sign-off's ``slack`` figures on the same DEF.

=======================  ========  ========  ==========
figure                   views     sign-off  difference
=======================  ========  ========  ==========
setup, func, slow (ns)   0.2395    0.2393    +0.2 ps
hold, func, fast (ns)    0.1311    0.1311    +0.0 ps
=======================  ========  ========  ==========

Every net of the netlist was annotated from the SPEF, the only warning being
that no LEF was read.

Timing model
------------

Each model was timed as one cell inside a wrapper with the block's ports, with
the constraints it was written from, every port delay set to zero and no
reference pin.
The flat block was timed the same way on the final database with the
corner's parasitics.
Setup and hold times of an input are the period less the setup uncertainty
less the setup slack, and the hold slack negated less the hold uncertainty.
A late or early clock-to-output delay is the arrival at the output under the
15 fF load.
A port passes within 2% of the flat figure, or 5 ps near zero.

Worst figure of each group in ns, flat against model, with the largest
error of any port in the group.

===========  =====  =====================  ==========  ==========  ==========  ==========  ==========  ==========
ports        clock  figure                 slow flat   slow model  slow error  fast flat   fast model  fast error
===========  =====  =====================  ==========  ==========  ==========  ==========  ==========  ==========
fft_data     clk    setup                  -1.2288     -1.2288     0.00%       -0.5951     -0.5951     0.00%
fft_data     clk    hold                   2.0145      2.0145      0.00%       0.8989      0.8989      0.00%
pass_in      clk    setup                  -1.2352     -1.2352     0.00%       -0.5990     -0.5990     0.00%
pass_in      clk    hold                   2.0099      2.0099      0.00%       0.9145      0.9145      0.00%
pass_out     clk    late clock-to-output   3.8193      3.8218      0.12%       1.6648      1.6662      0.15%
pass_out     clk    early clock-to-output  3.1776      3.1774      0.12%       1.4143      1.4143      0.11%
det_ready    clk    setup                  0.2815      0.2815      0.00%       -0.0379     -0.0379     0.00%
det_valid    clk    late clock-to-output   4.0593      4.0643      0.12%       1.7558      1.7575      0.10%
det_lag      clk    late clock-to-output   3.6005      3.6046      0.12%       1.5912      1.5926      0.09%
det_metric   clk    late clock-to-output   3.8854      4.4843      15.41%      1.6900      1.9400      14.80%
haddr        hclk   setup                  1.0339      1.1160      14.43%      0.2966      0.3271      25.82%
haddr        hclk   hold                   0.3435      0.3435      0.00%       0.2710      0.2710      0.00%
hsel         hclk   setup                  2.4168      2.5672      6.22%       0.7903      0.8418      6.51%
hwdata       hclk   setup                  0.2691      0.2691      0.01%       -0.0316     -0.0316     0.03%
hrdata       hclk   late clock-to-output   2.0860      2.0861      0.11%       0.9438      0.9446      0.11%
hresetn      hclk   setup                  3.7607      3.7607      0.00%       1.3755      1.3755      0.00%
rst_n        clk    setup                  1.5432      -1.0186     166.0%      1.3441      0.1477      89.0%
scan_out     clk    late clock-to-output   6.1254      6.1316      17.51%      2.5545      2.5568      19.62%
mbist_done   clk    late clock-to-output   4.0808      4.0855      0.11%       1.7657      1.7679      0.12%
===========  =====  =====================  ==========  ==========  ==========  ==========  ==========  ==========

The other groups (``fft_valid``, ``fft_sos``, ``hready``, ``htrans``,
``hsize``, ``hwrite``, ``hreadyout``, ``hresp``, ``scan_in``, ``mbist_*``)
are in the logs of the run; of their 1,075 port figures at each corner
1,056 pass.
Inputs that reach one register near their pin agree to 0.1 ps.
Sixteen setup times at each corner differ by more than 2%, all of them AHB
address-phase inputs (``haddr[11:2]``, ``hsize``, ``hsel``, ``hready``,
``htrans[1]``).
The model asks 0.082 to 0.151 ns more than the flat block there at the slow
corner and 0.029 to 0.052 ns more at the fast one.

The cause is the load on ``hreadyout``.
The writer takes the input checks with every output at the top of its load
table, which for ``hreadyout`` is 1.2 pF in all (1.08 pF outside the block),
and not at the 15 fF of the constraints.
The port net of ``hreadyout``, after its output buffer, also drives two
NAND gates of the slave's address-phase logic, one on the path to the
``hreadyout`` register and one on the path to the ``hresp`` register.
Under 1.2 pF its edge takes about 1.9 ns (slow), and the slower output edge of
those gates lengthens every input path through them.
The inputs that reach ``hreadyout`` gain 0.15 ns (slow), and those that reach
only ``hresp`` gain 0.08 ns.
A Liberty model has no check that depends on the load of another pin, so the
figures stand for the largest load the model allows on ``hreadyout`` and are
safe for any smaller one.
They are named as limits of the model and reported, not failed.

To confirm the cause, ``make handoff-check-liberty`` times the flat block a
second time with each output at the top of the model's load table (the last
point of the table less the port's own net), and compares every setup and
hold time of the inputs with the model.
Of the 657 input figures of each corner, all but the setup of ``rst_n`` then
agree within 4.8 ps (slow) and 3.2 ps (fast), the 16 above included.
These figures come from that target run again on copies of the views above
(``HANDOFF=build/liberty_dev``), which gave the same flat and model figures
as the first run.

The model leaves out:

* paths under exceptions given with ``-to`` or ``-through``, as its writer
  warns; here the bounds between ``clk`` and ``hclk``,
* the ``set_max_delay`` bound on ``rst_n``, which becomes a clocked setup
  arc that allows ``rst_n`` 2.56 ns (slow) and 1.20 ns (fast) more than the
  bound, so the chip must keep the bound of the constraints,
* the shift mode, since it is written from the functional constraints with
  ``scan_en`` and ``test_mode`` held at 0,
* the load of ``det_metric[15]`` on ``scan_out[14]``, which share one net
  because chain 14 ends on that register; the model's late delay of either
  output is 0.6 ns (slow) above the flat figure,
* the dependence of the address-phase setup times on the load of
  ``hreadyout``, as above,
* the paths between registers inside the block, which the flat SPEF timing
  covers.

Each limit in ``mk/handoff.mk`` names the port and the figure it concerns
(``rst_n`` setup, ``det_metric[15]`` and ``scan_out[14]`` late
clock-to-output, and the 16 setup times), so the other figures of those ports
are still held to 2%.
With the limits, the check passes 1,056 port figures at each corner and
reports 19.

Abstract
--------

The router's abstract lists the pins by name, blocks the whole die on every
layer from Metal1 to TopMetal1, pins included, and omits the gate or
diffusion area where a net has none.
It is rewritten with the pins in the order of the top module's ports (bits
ascending), each signal pin given both areas, and each layer's obstruction
cut into 692 rectangles in all that leave every pin shape open.
The router gives ``det_metric[15]`` and ``scan_out[14]`` half the driver's
diffusion each, and the whole 0.7068 um2 is written for both.
The check compares the result with the final DEF and the kit's cell and
memory LEF, and passed 7 of 7 items: outline, ports present, port order, pin
shapes, supply pins (three feed points of each rail on the north and on the
south edge, TopMetal1, as in the layout), antenna data and obstructions.
Run on the router's own abstract, it fails port order, antenna data (382
pins without one of the areas) and obstructions.
The pin table of the integration notes is generated from the same DEF by
``scripts/handoff_pin_table.py``.

Netlists
--------

``kanyakumari.v`` is the final database's netlist, the same as the flow's,
with 239,964 instances.
``kanyakumari_lvs.v`` has ``VDD`` and ``VSS`` as ports and on every instance
(the memories' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` included), and leaves out
the 133,059 fill cells, whose kit netlists hold no device.
The 6,959 decap cells and 9 antenna diodes stay in it, with 106,905
instances in all.
No LVS was run on it here.

Planted faults
--------------

``make test-handoff-checks`` plants, in copies, one fault of each kind: an
abstract with two pins swapped, a pin left out, one moved off its edge, a
feed point moved, a gate area dropped and Metal4 left open; a constraints
file with a helper call, a machine path and a variable; a read-back 2 ps
apart; a netlist hold 20 ps from sign-off's; and a model setup 0.1 ns late
on ``fft_sos``.
Every check failed on its fault.

On the released layout
----------------------

The views were built again by ``make signoff`` in the clean rebuild of
commit 1c16132 (final DEF SHA-256 prefix 5219e3c4eb76), from an empty build
folder, and every hand-off check passed there:

.. code-block:: text

   handoff-check-sdc        4 passed, 0 failed (func and shift, slow and fast)
   handoff-check-liberty    1056 passed, 19 known limits, 0 failed (each corner)
                            656 passed, 1 known limit, 0 failed (inputs at the writer's loads)
   handoff-check-lef        7 passed, 0 failed
   handoff-check-spef       slow  setup hand-off 0.2183 sign-off 0.2187 difference -0.4 ps
                            fast  hold  hand-off 0.0957 sign-off 0.0957 difference +0.0 ps

The pin table that the views regenerate was unchanged.

Open points
-----------

* The model's address-phase setup times hold for the largest load on
  ``hreadyout`` and are up to 0.15 ns (slow) pessimistic at 15 fF.
* A layout that changes while the target runs gives views of two layouts.
  The final DEF was rewritten during a first run of this record, which mixed
  a slow SPEF of the old layout with a fast one of the new, and the views were
  built again from an empty folder.
* No chip-level LVS or antenna check was run on the netlist or the abstract.
