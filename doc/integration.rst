============================
Arjuno-SPE integration notes
============================

Arjuno-SPE is delivered as one hard block (``arjuno_spe``) with GDS, LEF,
Liberty, netlist, SPEF and SDC. It takes one clock, two resets and a static test
input from the SoC, and it feeds from the processor's M7 power grid at its north
and south edges. These notes give what the SoC has to provide and may rely on.
Port behaviour and registers are in Arjuno-SPE interface, and the design itself
is in Arjuno-SPE design plan.


Clocks
======

``clk`` is the only clock input, 1.1 GHz (909 ps). The AXI4-Lite side runs on
``clk_axi``, which the block makes from ``clk`` by gating every other cycle with
an integrated clock gate. Its rising edges coincide with ``clk`` rising edges,
so the two are one clock family and the AXI side is synchronous to ``clk`` at
550 MHz (1,818 ps). The AXI ports are timed against ``clk_axi`` at its mean
arrival, with insertion delay at most 420 ps through the divider (planned at
370 ps), against at most 350 ps on ``clk`` (planned at 300 ps).

The block tells the outside which ``clk`` edges are ``clk_axi`` edges.
``axi_phase`` is a registered output, high in each ``clk`` cycle that ends with a
rising edge of ``clk_axi``. An AXI master that runs on ``clk`` uses it as a
clock enable. It updates its AXI outputs and samples the block's AXI outputs
only at ``clk`` edges that end a cycle with ``axi_phase`` high, which are
the ``clk_axi`` edges. Its paths to and from the block are then
two-cycle paths of 1,818 ps, and its constraints must say so. A master with its
own divide-by-two can instead align its divider to ``axi_phase``.

While ``rst_n`` holds the block in reset, the divider is stopped and
``axi_phase`` is low. After ``rst_n`` is released, ``axi_phase`` is high first
in the cycle after the third ``clk`` edge that samples ``rst_n`` high, and the
first ``clk_axi`` edge ends that cycle. From then on ``axi_phase`` alternates
each cycle. ``axi_rst_n`` does not affect the divider. In test mode
(``test_mode`` = 1) ``clk_axi`` equals ``clk``.


Resets
======

Both resets are active low and may be asserted and released asynchronously,
since each is synchronized inside. ``clk`` must run while either is asserted and
while it is released.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 2 ``clk`` cycles
     - whole block. The divider starts first, then the AXI domain is released
       after three ``clk_axi`` edges in reset, then the core one cycle later.
   * - ``axi_rst_n``
     - 8 ``clk`` cycles
     - AXI slave, register file and the core side of the set-memory window.
       The pixel path keeps running with the configuration it copied last.

No order is required between the two, and they may be asserted together. The
first cycle in which each port may accept a transfer after a reset is given in
Arjuno-SPE design plan, Resets. Until then the block's ready outputs are low,
and the SoC should simply wait for them.

The SRAM contents are not cleared by either reset, and the set memory is not
initialized at power-up. Software must load the basis and matrix sets after
power-up. After ``axi_rst_n`` alone the registers are at their reset values
and must be written again, as described in Arjuno-SPE interface, Resets.


Stack, pins and power
=====================

The block uses M1 to M7 only, and its GDS and LEF carry no shape above M7.
Signals route on M2 to M7. Pixel inputs are on the west edge, pixel outputs on
the east edge, and AXI4-Lite, ``irq``, ``axi_phase``, clock, resets and scan on
the north edge, with ``clk`` near the center (Arjuno-SPE design plan, Pins and
layers). The south edge has no signal pins.

The block's M7 power straps run north to south and end at the north and south
edges, where the processor's M7 grid must connect to every strap end. These
strap ends are the block's only feed points. The block's static IR drop limit of
3% (21 mV at 0.7 V per rail) is measured from them, so the processor must keep
its own drop up to the strap ends within its share of the chip's budget,
because the drops of the two levels add. The grid is sized for 79 mA at 0.7 V
(Arjuno-SPE design plan, Power and grid), an estimate until a power run on the
workload activity replaces it.


Port budgets
============

The outside's share of each cycle is the same in both directions of an
interface. The budgets below are taken from ``clk`` at the block's pin. An input
is captured by a flop whose clock arrives one insertion delay after the pin, so
the inside time is the cycle minus the outside share plus the insertion delay,
minus the 30 ps setup uncertainty. An output is launched one insertion delay
late, and then the inside time is the cycle minus the outside share, minus the
insertion delay and the uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 20 18 20 21 21

   * - interface
     - outside share
     - clock and planned insertion
     - inputs, inside (ps)
     - outputs, inside (ps)
   * - ``pix_in_*``
     - 410 of 909 ps
     - ``clk``, 300 ps
     - 769
     - 169 (``pix_in_ready``)
   * - ``pix_out_*``
     - 360 of 909 ps
     - ``clk``, 300 ps
     - 819 (``pix_out_ready``)
     - 219
   * - ``s_axi_*``
     - 1,000 of 1,818 ps
     - ``clk_axi``, 370 ps
     - 1,158
     - 418
   * - ``irq``
     - 1,000 of 1,818 ps
     - ``clk_axi``, 370 ps
     -
     - 418
   * - ``axi_phase``
     - 360 of 909 ps
     - ``clk``, 300 ps
     -
     - 219

The inside times still hold clock-to-output or setup and the wire to the pin.
``pix_in_ready`` is the tightest path. Its flop and reset gate are placed at
the west edge, and it is the reason the insertion cap matters (at 350 ps it has
119 ps). ``axi_phase`` has no budget in the requirements, and we time it like
the pixel outputs because the master samples it on ``clk``.

Every input is constrained as driven by ``BUFx4_ASAP7_75t_L`` and every output
as loaded with 5 fF, in both modes. The SoC's drivers and loads must be no
weaker and no heavier. ``rst_n`` and ``axi_rst_n`` are asynchronous and are not
timed at the port. ``test_mode`` is static. The scan ports are timed only in
the shift mode, with half of the 10 ns shift cycle outside.


Test mode and scan
==================

The block is full scan with 16 chains, from ``scan_in[i]`` to ``scan_out[i]``,
of 560 to 720 flops each (planned). For shift, the tester holds ``test_mode`` at
1, ``scan_en`` at 1 and ``rst_n`` high, and runs ``clk`` at up to 100 MHz. With
``test_mode`` at 1 the AXI clock equals ``clk``, and all chains shift on the one
clock. ``scan_en`` also opens the clock gates. The reset synchronizers and the
divider's phase flop are not on the chains. In functional mode ``test_mode``
and ``scan_en`` must be 0, and ``scan_out`` is then 0.


SoC checklist
=============

* Drive ``clk`` at 1.1 GHz and keep it running during and after both resets.
* Hold each reset for at least its minimum length.
* Finish AXI transfers before asserting either reset, and wait for the ready
  outputs afterwards.
* Run the AXI master from ``clk_axi`` timing. Either use ``axi_phase`` as a
  clock enable on ``clk`` with two-cycle constraints, or align a divider to it.
* Keep ``pix_in_valid`` and the beat stable until ``pix_in_ready``, and allow
  for the bounded hold-offs after each line end and at each frame start
  (Arjuno-SPE design plan, Interpolation and Start sequence).
* Connect the processor's M7 grid to all block strap ends on the north and
  south edges, and budget the processor's drop up to them.
* Hold ``test_mode`` and ``scan_en`` at 0 in functional mode.
* Load the set memory and the ``STEP`` and ``BETA`` registers before enabling
  the block, and reload the registers after ``axi_rst_n``.
