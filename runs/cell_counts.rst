Cell counts by unit
===================

The RTL as it stood at the first full placement was synthesized once more
with the hierarchy kept (``make synth-hierarchy``), and
``scripts/count_units.py`` counted the cells of each unit from their instance
paths. Cells and area are those of synthesis, before the scan swap, placement
and repair. Synthesis with the hierarchy kept cannot optimise across unit
borders, so its total differs slightly from the flat netlist that the flow
places (76,890 cells, 8,199 registers).

==================================  =====  =====  ==========  =============
Unit                                Cells  Flops  Area (um2)  Planned cells
==================================  =====  =====  ==========  =============
spectrum input                      6263   577    83027       2000
whitening lanes (4)                 44348  3704   569169      20000
lane control                        735    221    15227
inverse FFT                         15556  1342   200740      7000
detector                            4715   613    69015       1500
AHB slave                           293    84     5849        1500
registers and bridge                1102   221    18624
MBIST controller                    394    135    9049        1500
pass-through                        260    260    12737       300
memory wrappers (capture, compare)  2901   1040   73329
core reset                          5      2      129
top level                           498    0      7419
==================================  =====  =====  ==========  =============
Total                               77070  8199   1064313     33800
==================================  =====  =====  ==========  =============

The design holds about 2.3 times the planned 34,000 cells with
``IFFT_POINTS`` at 2, the smallest setting the specification accepts. The
lanes alone are 2.2 times their plan and the inverse FFT 2.2 times. The
detector is 3.1 times its plan, and the spectrum input 3.1 times. The count
stays under the sign-off ceiling of 68,000 cells times 1.5, but the outline
grows with it: at 52% utilization the core is 2,919 x 1,822 um instead of
the planned 2,695 x 1,685 um.
