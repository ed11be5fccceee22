Sign-off run signoff-5
======================

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` at commit 3348320. The ECO, fill, GDS and
views of that commit had been built by make in a copy of the build folder (eco-6, 4 threads),
which became the build folder of this run; make rebuilt only the views, whose script was newer
after the checkout. The database is route-2 with 305 cells LVT to SLVT and 95 LVT to RVT, and no
wire changed. The command took 52 minutes. Its last line::

   SIGNOFF OPEN arjuno_spe (not signed off): 26 passed; open: clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The status lines are in ``runs/signoff-5.txt`` and the recorded figures in ``runs/signoff.csv``.
Slack passes for the first time: every setup and hold item in both modes at SS, TT and FF.

==========================  ====================  ====================
sign-off figure             signoff-4             signoff-5
==========================  ====================  ====================
setup, worst (func SS)      +7.7 ps               +7.7 ps
hold, func FF               -6.4 ps (1)           +2.1 ps
hold, shift SS / TT / FF    -1.1 / -5.2 / -9.4    +9.4 / +7.5 / +1.0 ps
verdict                     25 pass, 3 open       26 pass, 2 open
power at TT, workload       42.22 mW              42.22 mW (leakage 1.69)
IR drop VDD / VSS           1.66% / 1.38%         1.66% / 1.38%
==========================  ====================  ====================

Still open, as in signoff-4:

* ``clocks``: port register skew on ``clk`` 48.6 ps at SS against 45.5 (3 of 355 port
  registers; ``u_solver/record_high[241]_reg`` at 295.8 ps against a mean of 247.2). On our
  extraction its clock passes five levels of the register tree, the record gate
  (``u_solver/u_record_high_gate``, at 218.6 ps) and two more buffer levels of the gated branch.
  Clock slew 61.2 ps at TT on 2 of 13,124 pins (``pixel_sof_reg/CLK``), which sits at the end of
  a long wire from the far-sink buffer ``clkbuf_far_5`` (BUFx12, 16.7 ps of wire delay on our
  extraction at TT). Both belong to the tree step.
* ``electrical``: slew over 0.32 ns on 3 pins at SS and 2 at TT and FF, worst 0.414 ns at
  ``_114294_/B``, on the net of ``place11165`` (BUFx3, already SLVT) that reaches two pins over a
  long wire. A larger driver or a buffer changes the net.

Passed as before: lock, size, structure, design, crossings, equiv, bench (366.7 Mpixel/s, 11
cycles), placement, coverage, grid, mutants, lvs (trace), parasitics, corners, macros, power,
exceptions, constrained, sdc, rtl, drc (0 markers in 111 of 551 windows), ir, gatesim (24 of
24), routing (0 violations, 829,281 um), goals.
