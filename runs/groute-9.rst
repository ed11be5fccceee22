Global route with wide nets split and the AXI input hold held early (groute-9)
==============================================================================

Sign-off of signoff-6 failed on two items that no stage before routing could see. Shift-mode
hold at FF missed by 2.0 ps on ``s_axi_awaddr[6]`` into ``u_axi_regs/write_window_address[4]_reg``,
and 31 pins, all loads of ``net10314``, were over the 0.32 ns slew limit at every corner. This
run tried a fix for both in the global-route stage, on the tree of signoff-6.

How it was run: a clone of 48aacaf with the build folder of signoff-6 copied up to the tree
step (``5_cts.odb``) and the new ``flow/scripts/global_route.tcl``, ``make groute THREADS=14``,
so that only the global-route stage ran. Figures are global-route estimates, setup at SS and
hold at FF.

Causes
------

Wide nets. The global-route estimate of each signal net with more than 12 loads over a box of
40 um or more (304 nets) was set against its slew on the extraction of signoff-6's routed
database (``6_2_route.spef``). The routed slew was 1.5 to 2.44 times the estimate for nets
with many loads and a strong driver, and about 1.1 for nets driven by a register or a small
buffer::

   net       loads  box (um)      estimate  routed  driver
   net10314   62    59.9 x 15.7   175.7 ps  428.9   BUFx10_ASAP7_75t_SL
   net9228    46    38.5 x 62.4   132.2     281.8   BUFx10_ASAP7_75t_SL
   net13586   64    31.5 x 22.1   162.5     284.5   BUFx24_ASAP7_75t_L
   net9450    54    62.4 x 18.4   126.6     250.5   BUFx10_ASAP7_75t_SL
   _012077_   15    31.1 x 12.7   223.1     243.9   SDFHx1_ASAP7_75t_L

``net10314`` has 10.3 kohm of wire resistance on extraction (185 um, mostly M2 and M3). The
30% slew margin of the global-route repair cannot catch a net that reads 176 ps here.

AXI input hold. Shift mode times the AXI inputs against the mean arrival of ``clk``, and
their registers are clocked through the divider, the AXI register gate and a far-register
buffer. The functional constraints time the same inputs against the ``clk_axi`` mean, which at
FF was 23 ps later, so the functional check read +21 ps where the shift check read -2.0 ps.
The stages before routing read only the functional constraints. The shift check cannot be added
to the flow's session as it stands, because with both corners loaded the ``clk_axi`` capture
path takes the slow corner's delays up to the divider at FF too. On the tree step's estimates
a ``clk``-launched check of the path above read -55.0 ps, against -2.0 ps in sign-off.

Fix
---

* The AXI inputs get a minimum input delay of -23 ps on the ``clk_axi`` reference in the
  global-route session. This tightens their functional hold check by the measured gap, so that
  repairing it repairs the shift check as well. Setup is not touched.
* After the first incremental route opens, a net with more than 40 loads over a box of 40 um or
  more keeps the half of its loads nearer its driver, and a ``BUFx6f_ASAP7_75t_L`` at the
  centroid of the other half drives the rest. The repair rounds follow as before.

Result
------

========================================  ==================  ==================
global route                              signoff-6           groute-9
========================================  ==================  ==================
nets split                                                    93
round 1: slew violations, buffers added   257, 261            248, 252
round 1: setup endpoints, hold buffers    306, 301            326, 300
round 2: hold buffers                                         327
setup, hold after the stage               +4.58, +15.17 ps    +5.89, +13.74 ps
design area                               30,272 um2          30,276 um2
overflow                                  none                none
========================================  ==================  ==================

On the stage's database, ``net10314`` keeps 31 loads at 74.6 ps (was 62 at 175.7 ps). The AXI
inputs' functional hold is +39.5 ps at its worst (``write_window_data[0]_reg/D``), and the held
check reads +10.0 ps, short of the 15 ps hold margin because the setup guard stopped the
repair (worst AXI input setup +12.7 ps, ``commit_pending_reg/D``).

Left: the far halves are not all compact. ``split_net_57`` took 33 loads over 100.8 x 32.1 um
and reads 214.4 ps, which the ratios above would take over the limit. The committed stage
(c15b827) therefore splits by the estimate and repeats: a net with more than 20 loads over a
box of 40 um or more that reads over 130 ps (320 ps over the worst ratio, 2.44) is split, and
the new nets are checked again, up to three passes. On the tree step's placement estimate that
version split 83 nets, 81 in the first pass and 2 in the second (one of them the half above).
This run was not routed. The committed version runs in the next whole run.
