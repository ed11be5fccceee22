Run signoff-7: the whole flow with wide nets split and the AXI input hold held early
===================================================================================

What ran: a fresh clone of main with no build folder. ``make cts THREADS=14`` ran at commit
d63cb18, and the clone was then brought to commit c15b827, which changes only
``flow/scripts/global_route.tcl``, before ``make signoff THREADS=14 SIGNOFF_ARGS=--record``
ran the global route and every later stage, the views, the sign-off command and the own scripts.
The stages up to the tree step have the same inputs at both commits, and their reports equal
signoff-6's byte for byte (``place_setup.txt``, ``cts_setup.txt``, ``cts_hold.txt``; same
netlist). RTL dd0c786. Status lines in ``runs/signoff-7.txt``. Beside it ran the global-place
variant E of run gpl-time at two threads, until the detailed route started.

Verdict line::

  SIGNOFF FAIL arjuno_spe (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Electrical fails only on its pending row, which asks to be removed because nothing under it
fails any more::

  fail pending/*: nothing fails under the pending row arjuno_spe:electrical: remove the row

Every other check passes, slack among them at every mode and corner. The row was removed and
the release bars were then run on the same build (below).

Stage times (file dates): synthesis 2 min, global placement 22 min, detailed placement 3 min,
tree 22 min, global route 34 min, detailed route 59 min (0 violations, 834,030 um), ECO 7 min,
fill and GDS 8 min, views 14 min, sign-off command 52 min.

Global route
------------

The stage split 134 nets (132 in the first pass, 2 in the second) and repaired in two rounds::

   round 1: 244 slew violations, 249 buffers; 311 setup endpoints; 301 hold buffers
   round 2: 13 slew violations, 5 buffers; 40 setup endpoints; 409 hold buffers
   worst slack max -3.68, worst slack min 15.15, design area 30289 um^2, no overflow

The worst setup path (SS, estimate) runs from ``u_interp/prep_step[2]_reg`` through
``place7895``, ``split_2``, ``place7889`` and ``split_96`` to the enable of
``u_interp/g_fill[5].u_part_gate``. Two of its five buffers are split buffers, which the setup
repair did not take out again. The stage was routed at -3.68 ps.

ECO stage
---------

On the extraction of the routed database::

   before the ECO, slow: setup -53.0 ps (TNS -525.5), hold 23.1 ps
   before the ECO, fast: hold 1.4 ps
   before the ECO: 0 pins over the slew limit
   VT ECO setup pass 1: worst -52.97 ps, 279 cells to SLVT
   VT ECO hold: 5 cells to RVT, worst hold 5.30 ps
   shift mode, before: setup 186.9 ps, hold 26.0 ps slow, 5.3 ps fast
   after the VT swaps: setup 2.5 ps, hold 5.3 ps, 0 pins over the slew limit

Setup lost 49 ps from the global-route estimate to extraction (signoff-6: 94 ps), and no pin was
over the slew limit before the ECO (signoff-6: 32).

Sign-off figures
----------------

==========================================  ====================  ====================
figure                                      signoff-6             signoff-7
==========================================  ====================  ====================
setup, worst (func SS)                      +6.9 ps               +5.1 ps
hold, func FF                               +6.3 ps               +4.5 ps
hold, shift FF                              -2.0 ps (2 ends)      +4.5 ps
data slew, worst at SS (0.32 ns)            0.399 ns, 31 pins     0.295 ns, 0 pins
port register skew on ``clk`` at SS         42.3 ps               38.5 ps
clock-pin slew at TT (60 ps)                24.1 ps               24.1 ps
power at TT on the workload                 42.29 mW              42.32 mW
IR drop, VDD                                1.67%                 1.67%
wire, router violations                     832,540 um, 0         834,030 um, 0
placed cells                                98,233                98,380
==========================================  ====================  ====================

The worst setup path is ``coefficients[103]_reg/QN`` to ``u_array/low_product[214]_reg/D``; the
worst hold path in both modes is ``coefficients[229]_reg/QN`` to
``u_solver/factor_b[17]_reg/SI``. The AXI input ports are no longer among the worst hold paths
in shift mode. The worst slew pin is ``u_interp/fill_lower[66]_reg/D`` at 0.2952 ns (SS).

Release bars (run release-2)
----------------------------

With ``signoff/pending`` removed, ``signoff run signoff/arjuno_spe.toml -j 11 --release --out
build/signoff/release`` ran on the same build (beside the own scripts of signoff-7, 59 min;
status lines in ``runs/release-2.txt``)::

  SIGNOFF PASS arjuno_spe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv`` as signoff-7 wrote it (18
items pass). Electrical passes at every mode and corner (0 pins over, worst 0.2952 ns).

Own scripts
-----------

Every own script passes: fourstate, copy-check, scan-shift (16 chains of 819 and 820 flops,
13,112 in all), check-floorplan, check-gds-layers (40,841,348 shapes, 0 above M7), vt-share
(SLVT 2.69% of 98,380 logic cells, 4.45% by area), clock-report and power-sources-check.

Clock report (``make clock-report`` on the final database and SPEF):

=================================  ===========  ===========  ===========
figure                             SS           TT           FF
=================================  ===========  ===========  ===========
latest ``clk`` register (350)      308.8 ps     251.4 ps     222.2 ps
latest ``clk_axi`` register (420)  289.7 ps     228.3 ps     195.8 ps
SRAM lead on the ``clk`` mean      -17.6 to     -16.7 to     -15.6 to
                                   +59.6 ps     +47.3 ps     +41.5 ps
=================================  ===========  ===========  ===========

Hold buffers: 6,972 (6,970 ``HB`` delay cells and two buffers), 54 of them reaching an SRAM
input, against 6,942 in signoff-6 and the budget of 6,700. The tree is signoff-6's, so the
insertion figures differ from signoff-6's by routing alone (latest ``clk`` register 302.0 ps at
SS there).
