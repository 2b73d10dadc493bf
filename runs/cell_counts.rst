Cell counts by unit
===================

The frozen RTL (commit e581891) was synthesized once more with the hierarchy
kept (``make synth-hierarchy``), and
``scripts/count_units.py`` counted the cells of each unit from their instance
paths. Cells and area are those of synthesis, before the scan swap, placement
and repair. Synthesis with the hierarchy kept cannot optimise across unit
borders, so its total differs slightly from the flat netlist that the flow
places (76,972 cells, 8,199 registers, as sign-off counts them).

==================================  =====  =====  ==========  =============
Unit                                Cells  Flops  Area (um2)  Planned cells
==================================  =====  =====  ==========  =============
spectrum input                      6270   577    83208       2000
whitening lanes (4)                 44348  3704   569169      20000
lane control                        731    221    15169
inverse FFT                         15588  1342   201253      7000
detector                            4734   613    69204       1500
AHB slave                           293    84     5847        1500
registers and bridge                1105   221    18708
MBIST controller                    397    135    9053        1500
pass-through                        260    260    12737       300
memory wrappers (capture, compare)  2986   1040   73802
core reset                          5      2      129
top level                           497    0      7172
----------------------------------  -----  -----  ----------  -------------
Total                               77214  8199   1065451     33800
==================================  =====  =====  ==========  =============

The design holds about 2.3 times the planned 34,000 cells with
``IFFT_POINTS`` at 2, the smallest setting the specification accepts. The
lanes alone are 2.2 times their plan and the inverse FFT 2.2 times. The
detector is 3.1 times its plan, and the spectrum input 3.1 times. The count
stays under the sign-off ceiling of 68,000 cells times 1.5, but the outline
grows with it: at 52% utilization the core is 2,918 x 1,826 um instead of
the planned 2,695 x 1,685 um.
