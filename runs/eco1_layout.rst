Release 1.1 layout change
=========================

Release 1.1 adds ``STATUS.DETECTED`` to release 1.0's routed layout with
spare cells alone.
``make eco1-layout`` runs the change in three stages on the final database of
release 1.0 (its final DEF has SHA-256 ``5219e3c4...0d5``): the spares are
connected (``e1_connect``), the changed nets are routed (``e2_route``), and
the layout is checked, timed at both corners and written out
(``e3_finish``).
Every figure below comes from that build at the commit that adds this record.

Cone as synthesized
-------------------

The patched RTL was synthesized as release 1.0's was.
The new register's fan-in cone in that netlist (``scripts/eco_cone.py``)
takes ``det_ready``, ``det_flag``, ``det_valid``, its own output and the
decode of a CTRL write that sets ``ENABLE``:

.. code-block:: text

   u_registers.detected (sg13g2_dfrbpq_1) D, 39 nets
     _038611_  sg13g2_a21oi_1 _107262_  A1=_028288_ A2=_001366_ B1=_018765_
     _028288_  sg13g2_nand3_1 _096939_  A=det_ready B=det_flag C=det_valid
     _001366_  sg13g2_inv_1 _070017_  A=u_registers.detected
     _018765_  sg13g2_inv_1 _087416_  A=_018764_
     _018764_  sg13g2_nand2_1 _087415_  A=_001548_ B=_018754_
     ...       (the decode of state, blocked, command_write, command_wdata[0],
                enable and command_word, 34 nets)

Release 1.0's netlist already holds that decode as the input of the
``enable_rise`` register, and the STATUS select and read qualifier as nets of
the read data, so the change reuses them.
The change script finds the decode nets by their function: each net in the
fan-in of the STATUS read bits is simulated over 32,768 patterns of the
registers it reads and compared with ``command_word == 1`` and with
``decode & !command_write & !command_error``.
One net matched the select and four matched the qualifier.

Netlist for equivalence
-----------------------

Sign-off's ``equiv`` against the resynthesized netlist left 50 registers of
the lanes' multipliers undecided (``correlation_i_low_9`` and
``correlation_q_low_9`` of each lane), because flat synthesis of the patched
RTL had restructured logic far from the change (77,055 cells against
76,972).
``scripts/eco_synth_patch.py`` therefore writes the netlist that the changed
layout is compared with: release 1.0's synthesized netlist, with the cones of
``u_registers.detected`` and ``u_registers.ack_rdata[6]`` copied from the
resynthesis (92 gates and 2 registers copied, 11 instances of release 1.0
left without a load removed).
That netlist is proved equal to the patched RTL by its own equivalence run
(``make eco1-synth-equivalence``), and the final netlist of the changed layout
is proved equal to the patched RTL directly (``make eco1-equivalence``), both
with the scan outputs off and ``scan_en`` held low.
With release 1.0's synthesis hints the direct proof took 3 minutes, against 27
with the resynthesis's.

Mapping
-------

.. list-table::
   :header-rows: 1

   * - function
     - spares
   * - ``det_valid & det_ready & det_flag``
     - nand2, inverter, nand2, inverter of group 33 beside the east port
   * - the take carried 1,954 um north and west
     - buffers of groups 84, 100, 98 and 95, about 390 um apart
   * - ``detected <= !enable_set & (detected | take)``
     - two nor2 and the scan flop of group 93 beside the ENABLE decode
   * - the STATUS[6] select, ``read_qualifier & status_select``
     - nand2 and inverter of group 93, beside the STATUS decode
   * - ``ack_rdata[6]`` takes ``detected`` when the select is high
     - mux of group 144 beside ``ack_rdata[6]``; the buffer of group 93 and
       that of group 127 carry ``detected`` north, and the buffer of group
       111 repeats the select

Release 1.0 reads 0 in STATUS[6], so the old input of ``ack_rdata[6]`` is 0
whenever the select is high, and the mux in front of it gives the new
function exactly.
The flop's reset is the leaf ``net16719`` of the core reset tree, 19.3 um
away.
The flop enters scan chain 7 in front of ``u_registers.framing_errors[6]``,
6.7 um away, taking that flop's scan enable and scan input, and chain 7 grows
from 541 to 542 flops.

.. list-table:: Spares chosen (``build/eco1/flow/reports/e1_connect/spares.txt``)
   :header-rows: 1

   * - spare
     - cell
     - x, y (um)
     - farthest pin it joins (um)
   * - spare_33_nand_0
     - nand2_2
     - 2843.5, 262.7
     - 238.3
   * - spare_33_nand_1
     - nand2_2
     - 2846.4, 262.7
     - 212.3
   * - spare_33_inv_0
     - inv_2
     - 2841.1, 262.7
     - 5.3
   * - spare_33_inv_1
     - inv_2
     - 2833.4, 258.9
     - 500.7
   * - spare_84_buf_0
     - buf_2
     - 2839.0, 754.1
     - 500.7
   * - spare_100_buf_0
     - buf_2
     - 2676.2, 924.2
     - 352.7
   * - spare_98_buf_0
     - buf_2
     - 2331.1, 931.8
     - 540.6
   * - spare_95_buf_0
     - buf_2
     - 1813.2, 909.1
     - 540.6
   * - spare_93_nor_0
     - nor2_2
     - 1478.4, 920.4
     - 346.1
   * - spare_93_nor_1
     - nor2_2
     - 1464.5, 928.0
     - 68.9
   * - spare_93_flop_0
     - sdfrbp_1
     - 1488.0, 882.6
     - 68.9
   * - spare_93_buf_0
     - buf_2
     - 1481.0, 920.4
     - 301.7
   * - spare_93_nand_0
     - nand2_2
     - 1467.4, 924.2
     - 33.5
   * - spare_93_inv_0
     - inv_2
     - 1468.3, 931.8
     - 437.8
   * - spare_111_buf_0
     - buf_2
     - 1649.0, 1188.8
     - 437.8
   * - spare_127_buf_0
     - buf_2
     - 1462.8, 1203.9
     - 301.7
   * - spare_144_mux_0
     - mux2_1
     - 1462.1, 1430.7
     - 428.9

The east group nearest the result registers (group 50) was passed over
because the tie nets of its spares run on Metal5, and rerouting them would
have changed that mask.

Routing
-------

A first trial routed the touched nets on the full database with the router's
top layer at Metal4: the router rerouted 20,525 other nets and took Metal5
off all of them.
With the top layer left at Metal5 it touched no other net, but it took
Metal5 for the long take.
The change is therefore routed in a session of its own, where every other net
is held as special wiring of its own shapes, on Metal2 to Metal4, and its
wiring is spliced into the changed DEF.
A second trial tapped the STATUS select and the read qualifier from a group
beside ``ack_rdata[6]``, which hung 470 um of wire on a ``nor2b_1`` and an
``inv_1``: setup at the slow corner fell to -2.349 ns on ``ack_rdata[5]``.
The select gates now stand beside the decode, and spare drivers carry the
select north.

A third build drove ``detected`` and the select 530 um north on one spare
buffer and one inverter: sign-off's electrical check found a transition of
1.013 ns at the mux's ``A1`` at the slow corner, over the 1.0 ns limit, and
the stage's own electrical report had shown the same pin.
Each of the two nets now has a spare buffer halfway, and the finishing stage
stops on any slew, capacitance or fanout over its limit.

``scripts/eco_changed_nets.py`` compares every net's wiring with release
1.0's final DEF:

.. code-block:: text

   nets rerouted: 39 (39 touched by the change, 0 others)
   touched nets, elements by layer: Metal2:252 Metal3:289 Metal4:69 via Via1_XY:45
     via Via1_YY:43 via Via2_YX:199 via Via3_XX:2 via Via3_XY:115
   other nets, elements by layer: none
   PASS  only the nets of the change were rerouted

The 39 nets are the 17 new ones, the 10 nets of release 1.0 that gain a load
(``det_valid``, ``det_flag`` and ``det_ready`` at the east port, the ENABLE
rise decode, the STATUS select and read qualifier, the old input of
``ack_rdata[6]``, the reset leaf, the scan enable leaf and the scan input),
and 12 tie nets that lose the inputs put to use.
The router reported no violation and no antenna fault.

Slack of the new paths
----------------------

Worst slack through each group of changed nets, from the ``e3_finish`` stage's
path reports on wires extracted at each corner:

.. list-table::
   :header-rows: 1

   * - paths through
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``det_ready`` port buffer (the detector's own path included)
     - +0.281
     - +0.959
     - +2.523
     - +0.380
   * - the take and the sticky register's input
     - +0.930
     - +0.772
     - +2.901
     - +0.273
   * - ``ack_rdata[6]`` through the mux
     - +0.497
     - +1.091
     - +4.532
     - +0.388
   * - the select, repeated north
     - +1.015
     - +2.512
     - +4.644
     - +0.925
   * - the new flop's output (its own input, the next scan flop, the mux)
     - +4.009
     - +0.558
     - +5.771
     - +0.193

The worst setup and hold of the whole layout are those of release 1.0
(+0.211 ns slow setup, +0.096 ns fast hold, on paths the change does not
touch).
