First synthesis
===============

The full RTL at ``NUM_MAC`` 16 was synthesized with the project's Yosys script
(``make cells``, hierarchical count by ``flow/scripts/count_cells.py``) on the RTL
of commit 7ddef1b. The table is ``runs/cells_by_unit.csv``; in short:

=====================================  =======  ======  =========
unit                                   cells    flops   area um2
=====================================  =======  ======  =========
``u_interp``                           33,542   5,533   4,814
``u_array``                            23,211   1,637   3,017
``u_solver``                           12,981   2,435   1,753
``u_stats``                            10,345   1,037   1,266
``u_former``                           8,175    1,456   1,061
ports, registers and control           5,815    1,014   733
block                                  94,192   13,122  27,934 with macros
=====================================  =======  ======  =========

The flat netlist that the flow places has 88,381 cells. The mapping that gave
these figures is recorded in ``synth-mapping.rst``.

Decision: ``NUM_MAC`` stays at 16. The legal values are 16 and 24, because 12
gives one pixel per four cycles (275 Mpixel/s), below the 366 Mpixel/s target.
Of the legal values, 16 is the smaller, so it comes nearest the 49,000-cell
estimate. The count is above the estimate because the interpolator, the solver
and former and the statistics unit are larger than planned, and nothing was
padded or cut. The plan's Sizes section carries the corrected unit sizes.
