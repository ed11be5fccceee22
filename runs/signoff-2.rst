Sign-off run signoff-2
======================

``make signoff THREADS=10`` on the eco-1 database (RTL of dd0c786, flow scripts of 715f56b),
with the configuration entries and the pending list written after signoff-1. GDS and views were
up to date, so the run was ``signoff run signoff/arjuno_spe.toml -j 10`` (83 minutes) and then
``make signoff-own``. ``make signoff`` exited 0. The command's last line::

   SIGNOFF OPEN arjuno_spe (not signed off): 26 passed; open: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults

The status lines are in ``runs/signoff-2.txt``. Every figure equals signoff-1's, since the
database is the same; ``record`` passed against ``runs/signoff.csv`` of signoff-1 (18 of 18).

Passed: lock, size, structure (7 of 7), design, placement, equiv, crossings (4 of 4), bench
(12 runs, 55 s), coverage, grid, lvs (trace), macros, power (38.66 mW at TT), parasitics,
corners, rtl, exceptions, constrained, sdc, ir (1.43%), mutants, drc (0 markers in the windows
drawn), gatesim (24 of 24), routing (0 violations, 832,089 um), goals, record. The kit has no
antenna rules, so ``antenna`` is not applicable.

Open, each under its row in ``signoff/pending``:

* ``slack``: func setup -109.8 ps at SS (6 endpoints, ``pix_in_sof`` to ``frame_good_reg``);
  hold -23.5 ps at SS, -46.1 ps at TT and -59.6 ps at FF (135, 377 and 401 endpoints, led by
  ``stats_memory_write_data[101]_reg`` into ``u_stats_ram_0``); shift output setup -142.0 ps
  (``axi_rst_n`` to ``s_axi_awready``) and output hold -0.5 ps at FF on 3 endpoints.
* ``clocks``: port register skew on ``clk`` 109.2 ps at SS, 93.5 at TT, 84.3 at FF against
  45.5 ps (3 of 351 port registers, ``former_matrix_write_data[263]_reg``); clock slew
  134.2 ps at TT on 14 of 13,124 pins against 60 ps, worst ``u_interp/column_left[68]_reg/CLK``.
* ``electrical``: slew over 0.32 ns on 49 pins at SS, 48 at TT and 54 at FF, worst 0.44 ns.

Own scripts: fourstate, scan-shift, check-floorplan, check-gds-layers, vt-share and
power-sources-check pass; clock-report fails as in signoff-1 (546.2 ps latest ``clk`` insertion
at SS, SRAM lead -38.7 to +48.2 ps) and stands in ``signoff/pending``.
