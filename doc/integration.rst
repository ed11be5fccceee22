============================
Arjuno-SPE integration notes
============================

Arjuno-SPE is delivered as one hard block (``arjuno_spe``, 281.34 x 189 um)
with GDS, LEF, Liberty, netlist, SPEF and SDC. It takes one clock, two resets
and a static test input from the processor, and it feeds from the processor's
M7 power grid at its north and south edges. These notes give what the processor
has to provide and what it may rely on. Port behaviour and registers are in
Arjuno-SPE interface, and the design itself is in Arjuno-SPE design plan.

The layout figures below come from run signoff-7, the whole run of release 1.1
(``make signoff`` from an empty build folder with the flow of commit c15b827, RTL of
dd0c786), and each table names the run again. The ECO stage only swaps cells
between threshold flavours and leaves the clock network, the wires and the pins
as they are. Figures that rest on the typical-only SRAM Liberty views are
marked as estimates.


Outline, layers and blockages
=============================

The block uses M1 to M7 and the vias between them. The cost-reduced stack has
no M8, M9, V7 or V8, and the block's GDS has no shape above M7 (own script
check-gds-layers in run signoff-7: 0 of 40,841,348 shapes). Signals route on
M2 to M7.

The abstract LEF obstructs the whole outline, from (0, 0) to (281.34, 189), on
every routing layer M1 to M7, and on the threshold-voltage implant layers. With
M7 as the top layer of the chip, no layer is left above the block, so the
processor must not route any wire or place any cell over it. Signals reach the
pins from outside the outline on the pin's own layer. The block's M7 power
straps run north to south over the whole height, so the processor's M7 grid
must stop at the north and south edges and join the strap ends there.


Pins
====

The pins are placed by ``flow/scripts/place_pins.py`` and read here from the
final LEF of run signoff-7 (401 pins). Each signal pin is a 0.024 x 0.5 um
rectangle on the die edge, on the routing track grid, at least 0.384 um from
its neighbour. Positions are pin centres in um from the lower-left corner: y on
the west and east edges, x on the north edge. Bus bit 0 sits at the lower
coordinate, and the bits rise in order.

.. list-table::
   :header-rows: 1
   :widths: 30 7 7 8 8 40

   * - pins
     - count
     - dir
     - edge
     - layer
     - position (um)
   * - ``pix_in_data[191:0]``
     - 192
     - in
     - west
     - M4
     - y 91.404 to 184.668
   * - ``pix_in_eol``, ``pix_in_ready``, ``pix_in_sof``, ``pix_in_valid``
     - 4
     - in, out
     - west
     - M4
     - y 185.148, 185.628, 186.108, 186.636
   * - ``pix_out_data[47:0]``
     - 48
     - out
     - east
     - M4
     - y 74.940 to 111.036, pitch 0.768
   * - ``pix_out_eol``, ``pix_out_ready``, ``pix_out_sof``, ``pix_out_valid``
     - 4
     - out, in
     - east
     - M4
     - y 111.804, 112.572, 113.340, 114.108
   * - ``s_axi_awaddr[11:0]``, ``s_axi_awprot[2:0]``, ``s_axi_awready``,
       ``s_axi_awvalid``
     - 17
     - in, out
     - north
     - M5
     - x 93.852 to 106.140
   * - ``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``
     - 4
     - in, out
     - north
     - M5
     - x 106.908 to 109.212
   * - ``s_axi_wdata[31:0]``, ``s_axi_wready``, ``s_axi_wstrb[3:0]``,
       ``s_axi_wvalid``
     - 38
     - in, out
     - north
     - M5
     - x 109.980 to 138.396
   * - ``axi_rst_n``, ``rst_n``, ``clk``, ``scan_en``, ``test_mode``
     - 5
     - in
     - north
     - M5
     - x 139.164, 139.932, 140.700, 141.468, 142.236
   * - ``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``, ``s_axi_arready``,
       ``s_axi_arvalid``
     - 17
     - in, out
     - north
     - M5
     - x 143.004 to 155.292
   * - ``s_axi_rdata[31:0]``, ``s_axi_rready``, ``s_axi_rresp[1:0]``,
       ``s_axi_rvalid``
     - 36
     - out, in
     - north
     - M5
     - x 156.060 to 182.940
   * - ``irq``, ``axi_phase``
     - 2
     - out
     - north
     - M5
     - x 183.708, 184.860
   * - ``scan_in[i]``, ``scan_out[i]``
     - 32
     - in, out
     - north
     - M5
     - pair i over the i-th sixteenth of the width, x 10.860 and 11.244 for
       chain 0 to 270.540 and 270.924 for chain 15
   * - ``VDD``
     - 1
     - supply
     - north, south
     - M7
     - 67 strap ends on each edge, 0.544 um wide, x 5.200 to 275.536 at a
       pitch of 4.096
   * - ``VSS``
     - 1
     - supply
     - north, south
     - M7
     - 68 strap ends on each edge, 0.544 um wide, x 3.152 to 277.584 at a
       pitch of 4.096

The write channels of AXI4-Lite lie west of ``clk`` and the read channels east
of it, and ``clk`` sits at the middle of the north edge. The south edge has no signal pins, because the SRAM band lies along
it.


Clocks
======

``clk`` is the only clock input, 1.1 GHz (909 ps). The AXI4-Lite side runs on
``clk_axi``, which the block makes from ``clk`` by passing every other cycle
through an integrated clock gate. Its rising edges are ``clk`` rising edges, so
the AXI side is synchronous to ``clk`` at 550 MHz (1,818 ps), and the two form
one clock family. In test mode (``test_mode`` = 1) ``clk_axi`` equals ``clk``.

The front end and the tone mapper time their ports against the insertion delays
below. The latest and earliest figures are the late and early arrivals at the
register clock pins with the 5% derates of the constraints (own script
clock-report). The mean is the one that the sign-off command measures and that
every port budget counts from (see Port budgets).

.. list-table:: Insertion delay in ps, run signoff-7 (release 1.1, after the ECO)
   :header-rows: 1
   :widths: 34 12 12 12 30

   * - figure
     - SS
     - TT
     - FF
     - limit
   * - ``clk``, latest register
     - 308.8
     - 251.4
     - 222.2
     - 350
   * - ``clk``, earliest register
     - 175.7
     - 139.7
     - 121.2
     -
   * - ``clk``, mean (port reference)
     - 245.8
     - 197.1
     - 172.4
     -
   * - ``clk``, port registers from the mean
     - 38.5
     - 34.4
     - 32.3
     - 45.5
   * - ``clk_axi``, latest register
     - 289.7
     - 228.3
     - 195.8
     - 420
   * - ``clk_axi``, earliest register
     - 186.7
     - 148.7
     - 129.0
     -
   * - ``clk_axi``, mean (port reference)
     - 238.4
     - 188.3
     - 162.3
     -
   * - ``clk_axi``, port registers from the mean
     - 37.7
     - 28.5
     - 23.6
     - 90.9

The latest and earliest registers are from the own script clock-report, the
means and the port register spread from the sign-off command's clocks check.
The mean over all ``clk`` registers in the clock report is 265.7 ps at SS; the
port reference is the mean over the port registers alone. The port register
farthest from that mean is ``u_stats/record_held[74]_reg`` at every corner.
One set of extraction rules serves SS and FF. On the cts-1 tree (run signoff-2)
the latest ``clk`` register was at 546.2 ps.


Port budgets
============

Each budget is the outside's share of the cycle, the same in both directions of
an interface, and it counts from the mean clock arrival of the block's
registers at that corner, not from the ``clk`` pin. The block's constraints
reach that reference through the sign-off command's ``at_mean_arrival``, so
the budgets move with the tree at every corner.

.. list-table:: Port budgets, functional mode
   :header-rows: 1
   :widths: 36 12 18 17 17

   * - ports
     - clock
     - period (ps)
     - outside, max (ps)
     - outside, min (ps)
   * - ``pix_in_valid``, ``pix_in_sof``, ``pix_in_eol``, ``pix_in_data``
       (in), ``pix_in_ready`` (out)
     - ``clk``
     - 909
     - 410
     - 0
   * - ``pix_out_ready`` (in), ``pix_out_valid``, ``pix_out_sof``,
       ``pix_out_eol``, ``pix_out_data`` (out)
     - ``clk``
     - 909
     - 360
     - 0
   * - ``axi_phase`` (out)
     - ``clk``
     - 909
     - 500
     - 0
   * - ``s_axi_*`` (in and out), ``irq`` (out)
     - ``clk_axi``
     - 1,818
     - 1,000
     - 0
   * - ``scan_in``, ``scan_out`` (no data in this mode)
     - ``clk``
     - 909
     - 455
     - 0

For example, at SS the block's ``clk`` port registers see an edge on average
245.8 ps after it enters the ``clk`` pin. A pixel input launched by that edge
must reach the pin within 410 ps of the mean arrival, that is 655.8 ps after
the edge at the ``clk`` pin, and it must not change earlier than 245.8 ps after
it. If the front end's own registers see the same edge at a latency L, its
clock-to-output and wire must fit in 410 + 245.8 - L ps. In the other direction,
the block's pixel outputs are valid by 909 - 360 = 549 ps after the mean arrival
(794.8 ps after the pin edge at SS), and the tone mapper has 360 + L - 245.8 ps
less its setup and uncertainty. ``axi_phase`` gets the AXI share (1,000 of
1,818 ps) scaled to ``clk``, because the AXI master samples it on ``clk``.

In the shift mode every scan and functional port gets 4,000 ps of the 10 ns
shift cycle on either side. ``rst_n`` and ``axi_rst_n`` are asynchronous and
have no budget at the pins. Inside, the paths from each reset pin to its
synchronizer and to the handshake outputs that it forces low are bounded to
500 ps. ``test_mode`` is static. Every input is constrained as driven by
``BUFx4_ASAP7_75t_L`` and every output as loaded with 5 fF, in both modes. The
processor's drivers and loads must be no weaker and no heavier.

In run signoff-7 the budgets are met in setup and hold in both modes at every
corner. The AXI write inputs into ``u_axi_regs`` have the least hold margin of
the inputs in shift mode (they missed by 2.0 ps at FF in run signoff-6 and are
now repaired for it), because the shift budget lets an input change at 0 ns
while those registers are clocked through the divider. A tester must not drive
those inputs earlier than the mean arrival.


The AXI phase
=============

The block tells the outside which ``clk`` edges are ``clk_axi`` edges.
``axi_phase`` is a registered output, high in each ``clk`` cycle that ends with
a rising edge of ``clk_axi``. An AXI master that runs on ``clk`` uses it as a
clock enable. It updates its AXI outputs and samples the block's AXI outputs
only at the ``clk`` edges that end a cycle with ``axi_phase`` high. Its paths to
and from the block are then two-cycle paths of 1,818 ps, and its constraints
must say so (a multicycle of 2 for setup and 1 for hold on ``clk``). Note that
the block's AXI registers are clocked by ``clk_axi``, whose mean arrival is
7.4 ps earlier than that of ``clk`` at SS (table above). A master with its own
divide-by-two can instead align its divider to ``axi_phase``.

While ``rst_n`` holds the block in reset, the divider is stopped and
``axi_phase`` is low. After ``rst_n`` is released, ``axi_phase`` is high first
in the cycle after edge 3 (the third ``clk`` edge that samples ``rst_n`` high),
and the first ``clk_axi`` edge ends that cycle. From then on ``axi_phase``
alternates every cycle. ``axi_rst_n`` does not affect the divider. The bench
checks this in every run (``R9 axi_phase``, ``R9 AXI edge``).


Resets
======

Both resets are active low and may be asserted and released asynchronously,
since each is synchronized inside. ``rst_n`` clears its two-stage synchronizer
asynchronously, while ``axi_rst_n`` passes through a synchronizer on ``clk``
both when it asserts and when it releases. So ``clk`` must run while either reset is released, and while
``axi_rst_n`` is asserted. No order is needed between the two, and they may be
asserted together. The handshake outputs are forced low directly by the reset
pins: ``pix_in_ready`` and ``pix_out_valid`` by ``rst_n``, and ``s_axi_awready``,
``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid`` and
``irq`` by either reset. They stay low until the logic behind them has left its
reset.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 2 ``clk`` cycles, with ``clk`` running
     - whole block. The divider starts first, the AXI domain leaves reset
       after three ``clk_axi`` edges in reset, and the core one cycle later.
   * - ``axi_rst_n``
     - 8 ``clk`` cycles (4 AXI cycles)
     - AXI slave, register file and the core side of the set-memory window.
       The pixel path keeps running with the configuration it copied last.

The 8 cycles of ``axi_rst_n`` cover its synchronizer, a read-modify-write of
the window in flight and the event pulses that are held for two cycles, and
they give the AXI registers at least three ``clk_axi`` edges in reset. A pulse
shorter than one cycle can be missed altogether. The bench runs both resets at
these lengths, alone and together, from a random start and in every cycle of a
window access (run ``resets``).

The release after ``rst_n`` runs from a 3-bit counter in ``spe_clock_div``.
Counting the first ``clk`` edge that samples ``rst_n`` high as edge 1:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - ``clk`` edge
     - event
   * - 2
     - the synchronizer output rises
   * - 3
     - the divider starts, and ``axi_phase`` is high in the following cycle
   * - 4, 6, 8
     - ``clk_axi`` edges with the AXI domain still in reset
   * - 9
     - the AXI domain leaves reset
   * - 10
     - first ``clk_axi`` edge with the AXI domain running, at which the AXI
       ready outputs may rise, and the core leaves reset
   * - 12
     - earliest AXI handshake
   * - 11 to 31
     - start sequence after reset
   * - 32 to 80
     - line 0 prepared, after the start sequence of a sof beat first sampled
       valid by edge 31 if the source holds one, and ``pix_in_ready`` high as
       the next table states

The first cycle in which each port may accept a transfer is then:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - port
     - after ``rst_n`` (edge 1 samples it high)
     - after ``axi_rst_n`` alone (edge 1 samples it high)
   * - AXI ``aw``, ``w``, ``ar``
     - ready may rise at edge 10, first handshake at edge 12
     - ready may rise at the first ``clk_axi`` edge after edge 3 (edge 4 or
       5), first handshake at the next ``clk_axi`` edge
   * - AXI ``b``, ``r``
     - only after a request was taken
     - only after a request was taken
   * - ``pix_in``
     - ``pix_in_ready`` high at the latest 64 cycles after edge 10 for a beat
       without sof and 70 for a sof beat first sampled valid by edge 31; for a
       sof beat first sampled valid later, at the latest 64 cycles after it is
       first valid
     - not affected
   * - ``pix_out``
     - valid only for accepted pixels
     - not affected

The SRAM contents are not cleared by either reset, and the set memory is not
initialized at power-up. Software must load the basis and matrix sets after
power-up. After ``axi_rst_n`` alone the registers are at their reset values
and must be written again (Arjuno-SPE interface, Resets). What happens to
transfers in flight when a reset asserts is also given there.


Power and IR drop
=================

The block's M7 straps end on the north and south edges, and these strap ends
are its only feed points. The processor's M7 grid must connect to every one of
them (134 for ``VDD`` and 136 for ``VSS``, see Pins). The specification gives
the block 3% static drop per rail (21 mV at 0.7 V), measured from the strap
ends, and the processor's drop up to the strap ends adds to it. So the
processor must hold its own drop to the strap ends within what the chip's
budget leaves after the block's 3%.

.. list-table:: Power and static drop, run signoff-7, TT, workload run of the bench
   :header-rows: 1
   :widths: 56 22 22

   * - figure
     - value
     - limit
   * - total power (``+test=workload +case=adaptive_k8``)
     - 42.32 mW
     -
   * - of which SRAM macros (estimate)
     - 19.52 mW
     -
   * - of which clock network
     - 9.05 mW
     -
   * - of which registers
     - 7.22 mW
     -
   * - of which other logic
     - 6.51 mW
     -
   * - supply current at 0.7 V (estimate)
     - 60 mA
     -
   * - worst static drop on ``VDD`` (estimate)
     - 1.67% (11.7 mV)
     - 3%
   * - worst static drop on ``VSS`` (estimate)
     - 1.38% (9.7 mV)
     - 3%

The SRAM power is the macros' typical-only Liberty power plus the 1.5 mW and
1.0 mW per macro that the specification gives for the drop analysis, so the SRAM
figure, the current and the drop are estimates. The activity comes from a
simulation without cell delays and leaves out glitch power. The drop was
analysed with ideal supplies at every strap end. The grid was sized for 79 mA
before any power run (Arjuno-SPE design plan, Power and grid).


Timing views
============

``make views`` writes a Liberty model of the block for SS, TT and FF, each from
a session with that corner's libraries alone, and the SDC of both modes. The
kit's SRAM views are typical only and stand in at every corner, so each model is
an estimate, and its library ``comment`` in the header says so. The view check
(``flow/scripts/check_views.py``) fails a model without that comment. The
views of run signoff-7 carry it, and the view check passes on them (43 checks).


Test mode and scan
==================

The block is full scan with 16 chains, from ``scan_in[i]`` to ``scan_out[i]``.
On the final database chains 0, 2 to 14 hold 819 flops and return the shifted
pattern inverted, and chains 1, 3 to 15 hold 820 and return it true, 13,112
flops in all (own script scan-shift in run signoff-7). For shift, the tester
holds ``test_mode`` at 1, ``scan_en`` at 1 and ``rst_n`` high, and runs ``clk``
at up to 100 MHz. With ``test_mode`` at 1 the AXI clock equals ``clk``,
and all chains shift on the one clock. ``scan_en`` also opens the clock gates.
Twelve flops of ``spe_clock_div`` are on no chain: ``phase``,
``release_count[2:0]``, ``axi_reset``, ``core_reset``, ``core_port_enable``,
``axi_port_enable`` and both stages of each of the two reset synchronizers.
With ``rst_n`` and ``axi_rst_n`` held high, ``core_reset``, ``axi_reset`` and
the two port enables keep the values that the release left in every capture
cycle, so scan patterns alone exercise neither the synchronous clears that the
two resets drive nor the gating of the handshake outputs.

In functional mode ``test_mode`` and ``scan_en`` must be 0. ``scan_out[i]`` is
then driven by the last flop of chain i and toggles with its functional data,
so it must be left unconnected or taken only to the tester.


Checklist
=========

* Drive ``clk`` at 1.1 GHz and keep it running during ``axi_rst_n`` and
  through the release of both resets.
* Hold each reset for at least its minimum length (Resets), and wait for the
  ready outputs afterwards.
* Finish AXI transfers before asserting either reset.
* Run the AXI master from ``clk_axi`` timing. Either use ``axi_phase`` as a
  clock enable on ``clk`` with two-cycle constraints, or align a divider to it.
* Time the pixel and AXI ports against the mean arrivals of the Clocks table at
  each corner, with the block's share as in Port budgets.
* Keep ``pix_in_valid`` and the beat stable until ``pix_in_ready``, and allow
  for the bounded hold-offs after each line end and at each frame start
  (Arjuno-SPE design plan, Interpolation and Start sequence).
* Route nothing over the block, and reach each pin from outside on its own
  layer (M4 on the west and east edges, M5 on the north edge).
* Connect the processor's M7 grid to all strap ends on the north and south
  edges, and budget the processor's drop up to them.
* Hold ``test_mode`` and ``scan_en`` at 0 in functional mode, and leave
  ``scan_out`` to the tester.
* Load the set memory and the ``STEP`` and ``BETA`` registers before enabling
  the block, and reload the registers after ``axi_rst_n``.
