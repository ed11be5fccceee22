Sign-off run signoff-4
======================

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` at commit 04d722e, in the build folder that
held route-2. The ECO stage had changed since signoff-3, so make ran it again (the LVT/SLVT swaps
of eco-4: 305 cells to SLVT, the same list as the trial), then fill, GDS, the views and the
command (66 minutes). The command's last line::

   SIGNOFF OPEN arjuno_spe (not signed off): 25 passed; open: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The status lines are in ``runs/signoff-4.txt``. Every figure of the three open checks equals
that of slack-2 (the command's ``--only`` run on eco-4's database): setup met in every mode and
corner (+7.7 ps at SS); hold -6.4 ps in func at FF (1 endpoint) and -1.1, -5.2 and -9.4 ps in
shift at SS, TT and FF (1, 5 and 21 endpoints); port register skew 48.6 ps at SS on 3 of 355
registers; clock slew 61.2 ps at TT on 2 pins; data slew over 0.32 ns on 3 pins at SS (worst
0.414 ns) and 2 at TT and FF. The other checks pass as in signoff-3, with power 42.22 mW at TT on
the workload, IR drop 1.66% on VDD and 1.38% on VSS, 0 router violations and 829,281 um of wire.

============================  ====================  ====================
                              signoff-3 (route-2)   signoff-4 (VT ECO)
============================  ====================  ====================
setup, worst                  -50.6 ps SS (28)      +7.7 ps
hold, func FF                 -6.4 ps (1)           -6.4 ps (1)
hold, shift FF                -9.4 ps (21)          -9.4 ps (21)
data slew pins at SS          53                    3
power at TT                   42.21 mW              42.22 mW
============================  ====================  ====================

The own scripts ran after the command; their results are in the table of the README and in
``build/signoff/own_checks.txt`` of the run.
