Placement run place-1: first full RTL
=====================================

The first run of ``make place`` on the complete RTL, before the next revision of
``spe_interp``, ``spe_array``, ``spe_output``, ``spe_stats`` and the top. Synthesis gave 89,711 cells, of which
11,125 flops were swapped to ``SDFHx1`` and stitched into 16 chains of 695 or 696. The floorplan
came out at 276.3 x 184.1 um with 53.8% utilization, and 58% after placement (29,647 um2 with
the macros).

========================  ============  ============
figure                    before repair after repair
========================  ============  ============
WNS, slow corner          -319 ps       -214 ps
TNS                       -334 ns       -263 ns
violating endpoints       2,125         2,054
hold, ideal clocks        n/a           -7.7 ps
SLVT cells                0             2,900 (2.6%)
========================  ============  ============

Global placement ended at overflow 0.099 with a weighted routing congestion of 1.12. The tool's
own lines::

  [INFO RSZ-0051] Resized 3197 instances: 274 up, 0 up match, 0 down, 2291 VT
  [WARNING RSZ-0062] Unable to repair all setup violations.
  wns max -213.64

Worst paths
-----------

Every violating path of the clock domain lies inside a unit and has more levels than a
909 ps stage holds (about 20 LVT levels). Wire is a small part of each.

1. ``u_interp/vertical_digits[*]_reg`` to ``u_interp/column_fill[*]_reg`` (vertical blend),
   -223 ps. 28 cells: 113 ps to fan the Booth digits out over two buffers, four XNOR levels of
   the carry-save rows, a final adder of 13 AND/OR levels (585 to 1,037 ps) and the load
   multiplexer into ``column_fill``. Start and end are 64 um apart. The blend of one part and its
   write into ``column_fill`` need two stages, or the digits a register per group of lanes.
2. ``u_interp/pixel_digits[*]_reg`` to ``coefficients[*]_reg`` (horizontal blend), -219 ps.
   32 cells: 240 ps of digit fan-out (six buffers), twelve XOR levels and the final adder.
3. ``u_solver/slot[2]_reg`` to ``u_solver/factor_low[1]_reg``, -126 ps, about 25 levels of
   operand selection ahead of the multiplier register.
4. ``u_solver/result_op[0]_reg`` to ``u_former/weights[*]_reg``, -97 ps, about 28 levels from
   the solver's result tag through the weight update into the former.
5. ``s_axi_awaddr[2]`` to ``cfg_beta1[11]_reg`` (clk_axi), -85 ps. After the 1,000 ps port budget
   the register write path has 764 ps and takes 849 ps over 26 cells: address decode, the
   refusal checks and the byte-strobe merge in one AXI cycle. Registering AW and W before the
   decode removes it.

Violating endpoints by unit: ``u_interp`` 142, ``coefficients`` (interpolator output) 53,
configuration registers of ``spe_axi_regs`` 116 (``cfg_*``, 14 inside the unit), the rest in
``u_solver`` and ``u_former``.

Failed or unchecked
-------------------

The electrical report showed ``scan_en`` unbuffered: 44,000 ps slew at its port buffer and
11,185 slew violations at the SE pins. The functional SDC holds ``scan_en`` and ``test_mode``
at 0, and repair leaves a constant net alone. ``place.tcl`` now frees both for buffering and
repair and restores them for the reports; the next run shows the result.

``check-floorplan`` passed on this database in both modes. With ``u_set_ram`` turned to R90
in a copy (``build/flow/check_negative_r90.odb``) it failed with seven findings and exit 1::

  FAIL u_set_ram/u_macro orientation R90
  FAIL u_set_ram/u_macro placement status PLACED
  FAIL set memory not on the north edge
  FAIL set memory 28.422 um from the centre
  FAIL no halo blockage at 145.314 136.08 194.274 186.3
  FAIL row ROW_496_1 runs into a macro or its halo
  FAIL check_placement: DPL-0033

Hold was not repaired: clocks are ideal until the tree is built.
