Run signoff-12: closing clock passes after the repair rounds (commit 18fb8d8)
============================================================================

What ran: ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a fresh clone of commit 18fb8d8,
started at 03:47 on 2026-12-28. The build folder held signoff-11's stages up to placement
(synthesis to ``placed.odb``, the kit files and their content stamps; 18fb8d8 changes no input
of those stages), so the run began at the tree step, which ran again because
``flow/scripts/clock_slew.tcl`` had changed. RTL dd0c786.

The run did not reach the ECO stage: its detailed route was killed by the kernel's
out-of-memory killer at 06:35, in the router's seventh stubborn-tiles iteration (38
violations), while two other runs shared the machine (signoff-11's sign-off and the global
route of trial groute-11). The route was started again at 06:36 and stopped by hand at 07:01,
since the global route below had already shown this commit's result and groute-11's was
better. Nothing after the global route was measured.

Tree step
---------

As in signoff-11: 51 clock gates driving their branch directly, 72 nets over 60 ps on the
tree step's estimate, 63 drivers upsized, 478 pins over 60 ps after it (worst 212.3 ps), clk
register mean 365.3 ps at SS.

Global route
------------

The passes before the repair rounds, on the routed parasitics (target 50 ps)::

  clock slew (global route, pass 1): 268 clock-network pins over 50 ps, worst 117.1 ps
  clock slew (global route, pass 1): 30 nets over 50 ps; 3 drivers upsized, 26 copied, 1 repeaters; 0 idle buffers removed
  clock slew (global route, pass 2): 58 clock-network pins over 50 ps, worst 66.8 ps
  clock slew (global route, pass 2): 15 nets over 50 ps; 4 drivers upsized, 10 copied, 1 repeaters; 0 idle buffers removed
  clock slew (global route, pass 3): 22 clock-network pins over 50 ps, worst 64.5 ps
  clock slew (global route, pass 3): 4 nets over 50 ps; 0 drivers upsized, 4 copied, 0 repeaters; 0 idle buffers removed

(signoff-11: 266, 59 and 24 pins, the same worst figures within 1 ps.) The second round's pass,
inside its repair session, then the closing passes of 18fb8d8::

  clock slew (global route, round 2): u_former\/clk_matrix 84.3 ps, 2 of 4 loads to u_former\/u_matrix_gate\/u_cell_slew43
  clock slew (global route, round 2): 5 nets over 50 ps; 1 drivers upsized, 4 copied, 0 repeaters; 0 idle buffers removed
  clock slew (global route, closing pass 1): 17 clock-network pins over 50 ps, worst 78.0 ps
  clock slew (global route, closing pass 1): u_former\/clk_matrix 78.0 ps, 1 of 2 loads to u_former\/u_matrix_gate\/u_cell_slew47
  clock slew (global route, closing pass 1): 2 nets over 50 ps; 0 drivers upsized, 2 copied, 0 repeaters; 0 idle buffers removed
  clock slew (global route, closing pass 2): 16 clock-network pins over 50 ps, worst 70.6 ps
  clock slew (global route, closing pass 2): clknet_slew_19 70.6 ps, 3 of 6 loads to clkbuf_slew_48
  clock slew (global route, closing pass 3): 11 clock-network pins over 50 ps, worst 64.4 ps
  clock slew (global route, closing pass 3): 0 nets over 50 ps; 0 drivers upsized, 0 copied, 0 repeaters; 0 idle buffers removed
  port registers, global route: 352 at a mean of 302.1 ps, earliest former_matrix_write_data\[7\]_reg -45.4 ps, latest pixel_bands\[187\]_reg +20.9 ps
  clock slew (global route, end): 14 clock-network pins over 60 ps, worst 73.6 ps

Two faults show here. The third closing pass finds 11 pins over 50 ps and no net to repair:
the repair judged a net by its load pins only, so the pins over must be drivers' own pins. The
log does not name them; the eleven SRAM gates (ICGx5 at the macro's clock pin) are the likely
ones: on our extraction of signoff-11's route they read 61.6 to 65.5 ps at ``GCLK`` while the
macro pins read 47.0 to 50.3 ps, and groute-11, which judges driver pins too, found them at
62.1 to 64.8 ps in its first pass on the same tree. And the copies
of ``u_former/u_matrix_gate`` made after the second round's setup repair load its enable net:
the stage ended at setup -43.07 ps (TNS -128.51 ps) on the three ``ENA`` clock-gating checks of
that gate and its two copies (a ``NAND2x1`` driving the three at 295 ps of slew), every other
endpoint at +0.45 ps or more; hold -6.48 ps; 30,340 um2 (59%). The copies also moved
``former_matrix_write_data[7]_reg`` to -45.4 ps of the port-register mean (signoff-11: -21.5 ps;
sign-off's limit 45.5 ps).

Commit db747fd answers both (trial groute-11, ``runs/groute-11.rst``).

Status
------

Not signed off, and not through the sign-off command; the flow of 18fb8d8 is superseded on
main by db747fd.
