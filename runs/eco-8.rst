Run eco-8: the ECO stage's timer assertion, and signoff-11's route taken to sign-off
===================================================================================

Cause
-----

Signoff-11's ECO stage stopped twice at the same point, in its third setup pass, on
``std::vector<sta::TableBlock<sta::Edge>*>::operator[]`` (signal 6). The stage walks the list
of paths that ``find_timing_paths`` returned and swaps cells between flavours while it walks.
A path points into the timer's arrival tables, and a swap and the timing update after it
rebuild those tables, so a path read after the first swap of its list reads freed memory: an
edge number read from it was out of the graph's range. The first two passes had read freed
memory too, without a stop. The first hold loop did the same, and called the timer between
its paths.

Commit 18fb8d8 reads each list of paths into instances and endpoint names before the first
swap it leads to (``vt_paths_insts`` in ``flow/scripts/vt_cells.tcl``; the first hold loop
collects its instance lists first). The choice of cells is unchanged: a cell met a second
time in a list has already been swapped and is skipped, as before.

What ran
--------

In signoff-11's clone (commit e595cc4), with ``flow/scripts/eco_vt.tcl`` and
``flow/scripts/vt_cells.tcl`` as in commit 18fb8d8 and signoff-11's build folder:
``make eco THREADS=8``, then ``make signoff THREADS=2 SIGNOFF_ARGS=--record``. So the flow of
this run is e595cc4's up to the routed database and 18fb8d8's ECO stage; no commit holds that
combination, and the figures below are not those of a build of main.

ECO stage
---------

From the log (our extraction of the routed database)::

  before the ECO, slow: setup -30.9 ps (TNS -487.1), hold 15.2 ps (TNS 0.0)
  before the ECO, fast: setup 207.5 ps (TNS 0.0), hold -3.2 ps (TNS -11.6)
  VT ECO setup pass 1: worst -30.89 ps, 386 cells to SLVT
  VT ECO setup pass 2: worst -9.59 ps, 13 cells to SLVT
  VT ECO hold: 0 cells to LVT, worst hold -3.18 ps
  VT ECO hold: 63 cells to RVT, worst hold 5.20 ps
  VT ECO shift hold round 1: 0 cells listed, 0 to RVT
  VT ECO slew: 1 drivers to SLVT
  VT ECO: 400 cells to SLVT, 0 SLVT to LVT, 63 LVT to RVT (net of reverted swaps)
  ECO result (VT swaps), slow: setup 4.8 ps (TNS 0.0), hold 15.2 ps (TNS 0.0)
  ECO result (VT swaps), fast: setup 207.5 ps (TNS 0.0), hold 5.2 ps (TNS 0.0)

At the start of a third pass the worst slack was at the margin, so the loop ended there, at the
point where signoff-11 had stopped. The stage took about 6 minutes.

Sign-off
--------

``make signoff THREADS=2 SIGNOFF_ARGS=--record`` then built the final database, GDS and views
(43 view checks passed) and ran the sign-off command at two jobs (4 h 22 min)::

  SIGNOFF PASS arjuno_spe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... setup_slack_ns=0.01161 hold_slack_ns=0.0048 ... wire_length_um=8.0329e+05 power_mw=42.565

Every check passed, electrical (13 items) and clocks (port register skew) among them. That
electrical check does not see the clock network's tree pins: on our extraction of this same
route the clock report reads 37 clock-network pins over 60 ps at SS (worst 98.7 ps, run
signoff-11), so this build misses the SDC's clock-path slew limit although the command passes
it. The project's own scripts ran after the command; they had not finished when the run was ended,
and they were stopped by hand, so their results (the clock report among them, which fails on
the figures above) are not part of this record.

This is not a release: its flow is no commit's (e595cc4 up to the route, 18fb8d8's ECO stage),
and it misses the clock-network slew limit by our own check.
