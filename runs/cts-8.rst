Trial cts-8: clock-network slew
===============================

The SDC holds every pin of the clock network to 60 ps of slew at every corner
(``set_max_transition -clock_path 60``), the tree buffers' and clock gates' pins as well as the
register clock pins. A sign-off build of commit 5e5840a read 228 clock-network pins over that
limit at SS, 174 at TT and 169 at FF (the same 228 in shift at SS); the worst were
``clkbuf_leaf_38_clk_regs/A`` at 118.1 ps (SS), ``clkbuf_4_1_0_u_former/clk_ring/A`` at
114.4 ps (SS) and ``clkbuf_leaf_35_u_interp/lower_clock/A`` at 113.5 ps (TT) and 119.8 ps (FF).
None of them is a register clock pin: the clock report and the sign-off command's clock check
read register pins only (24.1 ps at TT in signoff-7), and the timer's max-slew report in the
flow's stages lists data pins only (the tree step's report of run cts-8 below lists five data
pins and none of the 478 clock-network pins over 60 ps on the same estimate).

All runs below start from the placed database of a build of commit 5e5840a at 14 threads
(scratch folder ``t1``, not kept); the tree steps ran at 8 (first trial) and 14 threads, the
global route of the second trial at 4.

Where the slew comes from
-------------------------

Own trace of the clock network (from the ``clk`` port through buffers and the ``CLK`` pin of
clock gates) on the tree step's database before its repair, placement estimate (the tree
step's 1.6 times the M4 and M5 wire), worst over both corners: 1,429 nets, 82 with a load pin
over 60 ps, 145 over 45 ps. The worst nets:

=============================================  ====================  =====  =======  ======
net                                            driver                loads  box, um  ps
=============================================  ====================  =====  =======  ======
``clknet_3_7_0_u_array/band_clock``            BUFx16f               5      124.7    212.3
``clknet_3_1__leaf_u_interp/lower_clock``      BUFx24                11     69.9     204.8
``clknet_4_8_0_u_interp/shift_clock``          BUFx16f               11     68.8     200.4
``clk_pin_root``                               BUFx24 at the pin     2      113.4    164.6
``clknet_5_14_0_clk_regs``                     BUFx16f               9      113.8    154.0
``u_former/clk_ring``                          ICGx5 (output 142)    16     45.0     145.9
``clknet_tap_late_29263``                      BUFx12 tap buffer     1      107.2    150.3
=============================================  ====================  =====  =======  ======

So the slew is mostly wire: upper tree nets whose buffer loads lie 50 to 140 um apart, clock
gates that drive their whole branch since the tree step merges the builder's first buffer into
them, and tap buffers with one long wire to a clock gate. The estimate reads high against
sign-off: ``clkbuf_leaf_38_clk_regs/A`` 154.0 ps here and 118.1 ps at sign-off (SS),
``clkbuf_leaf_35_u_interp/lower_clock/A`` 204.8 ps here and 113.5 ps at sign-off (TT).

First trial: full repair on the tree step's estimate
----------------------------------------------------

Upsizing, copies of the driver for the far half of the loads and repeaters (``clock_slew.tcl``)
on the tree step's estimate, target 60 ps, four passes before the branches are balanced:

====  ==============  ========  ======  =========
pass  nets over 60    upsized   copies  repeaters
====  ==============  ========  ======  =========
1     72              63        8       1
2     57              2         55      0
3     38              11        25      2
4     24              1         23      0
====  ==============  ========  ======  =========

After the four passes 43 pins were still over 60 ps (worst 222.1 ps): each copy's input wire
lands on the net above it, and the repairs went on up the tree (``clknet_0_clk`` read 272.1 ps
in pass 4). The register mean at SS after the late-branch balance moved from 363.6 ps to
416.5 ps. Dropped: the tree step now only upsizes (below).

Second trial: upsizing in the tree step, repair at global route
----------------------------------------------------------------

The tree step upsizes the drivers of the nets over 60 ps on its estimate (72 nets, 63 drivers:
BUFx16f to BUFx24, ICGx5 to ICGx8DC; the other nine are BUFx24 already). On the tree step's
14-thread build the register mean at SS after the late-branch balance is 365.2 ps (363.6 ps
without it), and 478 pins still read over 60 ps on the estimate (worst 212.3 ps, the same
wire-bound net).

On the first global route of the tree of commit 5e5840a (no upsizing, own run of the
global-route stage at 4 threads), the routed parasitics read 322 clock-network pins over
50 ps and the worst at 118.4 ps, against 118.1 ps at sign-off for that build: the global-route
estimate of the clock network is close to sign-off, so the global route repairs at 50 ps,
10 ps inside the limit. Its first pass upsized 33 drivers, copied 4 and added 1 repeater
(at ``clk_pin_root``, 53.8 ps).

The clock report's clock-network line
-------------------------------------

``flow/scripts/clock_report.tcl`` traces the clock network the same way and fails on any pin
over 60 ps at its corner. On the placed database of the 5e5840a build (no tree: the ``clk``
port net drives every register) at SS on the placement estimate it failed, as it must:
13,260 clock-network pins, all over the limit, worst 20,563.9 ps. Its figures on the detailed
route of run signoff-11 are in ``runs/signoff-11.rst``.

Third trial: the passes again after the balance, not inside a round
--------------------------------------------------------------------

Not in the flow. On the tree of run signoff-11 (its ``5_cts.odb``), the global-route stage at
14 threads with two changes: the pass after the second round's hold repair replaced by up to
three passes after the first round's port-register balance, each in an incremental session of
its own, before the second round's repair; and a copy waits for a later pass while the net that
feeds its driver is itself over the target. The passes before the rounds and the first round
repeat signoff-11's figures exactly. After the balance::

  clock slew (global route, balance pass 1): 34 clock-network pins over 50 ps, worst 84.0 ps
  clock slew (global route, balance pass 1): 5 nets over 50 ps; 1 drivers upsized, 4 copied, 0 repeaters, 0 waiting for the net above; 0 idle buffers removed
  clock slew (global route, balance pass 2): 19 clock-network pins over 50 ps, worst 77.7 ps
  clock slew (global route, balance pass 2): 3 nets over 50 ps; 0 drivers upsized, 3 copied, 0 repeaters, 0 waiting for the net above; 0 idle buffers removed
  clock slew (global route, balance pass 3): 21 clock-network pins over 50 ps, worst 83.4 ps
  clock slew (global route, balance pass 3): 3 nets over 50 ps; 1 drivers upsized, 1 copied, 0 repeaters, 1 waiting for the net above; 0 idle buffers removed
  port registers, repair round 2: 352 at a mean of 304.2 ps, earliest former_matrix_write_data\[7\]_reg -47.9 ps, latest u_former\/product_low\[14\]_reg +32.7 ps

The passes do not converge (the worst goes 84.0, 77.7, 83.4 ps): copying a clock gate moves
its slew to the net that feeds it. And the port registers, balanced just before, spread to
-47.9..+32.7 ps about their mean (signoff-11 at the same point: -27.7..+21.0 ps), with setup
at -119.9 ps before the second round's repair (-65.3 ps in signoff-11). So a copy is the wrong
remedy for a clock gate whose slew comes from its input and its branch's wires; the late slew
repair and the port-register balance work against each other.

At the end of that stage: 21 clock-network pins over 60 ps (worst 77.1 ps; signoff-11: 21 and
88.7 ps), setup -2.16 ps and hold +1.10 ps (signoff-11: -21.03 and +2.78 ps), and the port
registers at -48.1..+32.9 ps about their mean (signoff-11: -21.5..+21.9 ps), beyond the 45.5 ps
that sign-off allows. Not routed.
