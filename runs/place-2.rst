Placement run place-2: revised RTL, scan enable buffered
========================================================

The second ``make place`` ran on the next RTL revision (new ``spe_interp``, ``spe_array``,
``spe_output``, ``spe_stats`` and top level) with ``scan_en`` and ``test_mode`` freed for port
buffering and repair. Synthesis gave 88,410 cells. 13,112 flops were swapped to ``SDFHx1`` and
stitched into 16 chains of 819 or 820. The core is 277.0 x 184.7 um at 54.0% at floorplan and
57% after placement (29,188 um2 with the macros, 98,671 placed cells of which 7,001 taps).

=========================  ============  ============  ============
figure                     place-1       place-2       change
=========================  ============  ============  ============
WNS on clk, slow           -214 ps       -1.5 ps       RTL
WNS on clk_axi, slow       -85 ps        -315 ps       RTL
TNS                        -263 ns       -1.8 ns
violating endpoints        2,054         13
slew violations            11,185        1             scan_en
hold, ideal clocks         -7.7 ps       -8.6 ps
SLVT cells                 2,900         540 (0.5%)
=========================  ============  ============  ============

The bar on ``clk`` (no worse than -45 ps at the slow corner with scan flops, clock gates, 5%
derates and 30 ps uncertainty) is met: the seven remaining ``clk`` endpoints in ``u_solver``
(``factor_low``, ``factor_high``, ``factor_b``), ``u_array`` (``high_product``) and ``u_interp``
miss by 1.5 ps or less. Global placement ended at overflow 0.0998 with a weighted routing
congestion of 1.15; the picture (``runs/layout_placed.png``) shows logic packed above the
macro band at the 0.6 target density, empty corners in the north-west and north-east, and only
repair buffers in the channels.

AXI handshake outputs
---------------------

The six ``clk_axi`` violations are the handshake outputs and ``irq``::

  Startpoint: u_clock_div/axi_reset_reg (rising edge-triggered flip-flop clocked by clk)
  Endpoint: s_axi_awready (output port clocked by clk_axi)
     909.00   clock clk (rise edge)
    1103.26   data arrival time
    1788.00   clock clk_axi (rise edge) less uncertainty
    -1000.00  output external delay
    -315.26   slack (VIOLATED)

The top level gates ``s_axi_awready``, ``wready``, ``bvalid``, ``arready``, ``rvalid`` and ``irq``
with a flop of the ``clk`` domain (``axi_reset`` here, ``axi_port_enable`` in the revision that
followed). That flop changes at any ``clk`` edge, also the one in the middle of an AXI cycle, so
the timer launches it 909 ps before the ``clk_axi`` edge, and the 1,000 ps outside share leaves
-121 ps before any gate. No constraint can fix it honestly, since the change does happen
mid-cycle (``axi_rst_sync`` follows ``axi_rst_n`` at any ``clk`` edge). The gating flop has to be
clocked by ``clk_axi``, or the outputs gated by the reset pins alone as the port description
has it; those paths are already bounded by the reset ``set_max_delay``.

Remaining
---------

One slew violation is left (``_115510_/B``, 333 ps against 320 ps). Hold is not repaired
before the tree. ``check-floorplan`` passed in both modes on this database.
