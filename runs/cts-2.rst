Clock tree trial cts-2
======================

The tree step of ``flow/scripts/cts_trial.tcl`` (then ``cts.tcl``) as it stood after this trial, run on the
placed database of place-5 (RTL of dd0c786) in a build folder of its own, at two threads.
It was taken through the tree and its repair only. Routing, extraction and sign-off have
not run on it, so the figures below are on placement parasitics.

Why cts-1 was late
------------------

At SS on the cts-1 tree the latest sinks were ``pixel_sof_reg`` and ``pixel_eol_reg``
(432 ps), then the former's matrix branch (422 ps). Four causes stood out in the paths:

* The tree builder roots the tree at the centre of its sinks, about 190 um south of the
  ``clk`` pin, so the port's driving cell carried that whole wire.
* The leaves that feed the RTL clock gates gather up to four gates over as much as 168 um,
  which cost 57 to 66 ps on those branches.
* Every RTL clock gate (``ICGx1``) drove a single ``BUFx24`` that drove the rest of its
  branch.
* A few registers lie far from their leaf (the two pixel flops about 110 um east of theirs),
  with 54 ps of wire and a 161 ps slew.

The same reading also found a fault in cts-1. The SRAM tap search skipped only the
``clk_axi`` and register-file nets, so it tapped the four statistics RAM gates onto
``clknet_0_u_solver/clk_record_high``, a net below the solver's record clock gate. Those
macros were then clocked only while that gate was enabled. The ECO stage of eco-1 moves them
to the ungated tree, and the step now offers only nets of the ungated tree as taps.

Changes
-------

* Tree buffers, root buffer and clock gates in SLVT.
* A ``BUFx24`` SLVT buffer placed at the ``clk`` pin drives the root net.
* Each RTL clock gate is sized to ``ICGx5`` and drives its branch directly (50 gates).
* Registers more than 40 um from their leaf move to a nearer leaf below the same gate (17).
  Where there is none, a ``BUFx12`` fed from the net ahead of the leaf takes them (8 added).
* Gates whose branch mean is more than 15 ps after the register mean are tapped earlier on
  the ungated tree, in three rounds.
* After the taps, the scan chains are restitched (``flow/scripts/restitch_chains.tcl``). Each chain
  keeps its flops and its last flop, and its flops are ordered in 10 ps bands of SS arrival,
  latest band first.

Results
-------

From ``make clock-report`` on the repaired database, SS unless named:

.. list-table::
   :header-rows: 1

   * - figure
     - cts-1
     - cts-2
     - limit or plan
   * - ``clk`` insertion, latest / mean / earliest
     - 425.6 / 339.2 / 238.1 ps
     - 343.2 / 282.5 / 194.5 ps
     - 350 ps
   * - ``clk`` latest at TT and FF
     -
     - 287.2 and 259.9 ps
     - 350 ps
   * - ``clk_axi`` insertion, latest
     - 368.7 ps
     - 307.9 ps
     - 420 ps
   * - SRAM clock lead on the ``clk`` mean
     - 29.0 to 51.0 ps
     - 1.8 to 71.3 ps
     - about 50 ps
   * - hold cells
     - 3,697
     - 2,614
     - 300 budgeted
   * - setup WNS / TNS after repair
     - -0.80 / -1.09 ps
     - 0.00 / 0.00 ps
     - 0
   * - SLVT share
     - 0.34%
     - 1.67%
     - at most 25%

The scan shift simulation passed on the repaired database: 16 chains of 819 and 820 flops,
and no chain ends on a synchronizer's first stage (12.7 minutes).

Open points
-----------

* The insertion limit is met by 6.8 ps at SS on placement parasitics only.
* The SRAM lead is broken. The tap search swings between a near, late net and a far, early
  one. A variant that modelled the wire to the tap made it worse (26.7 to 108 ps, and the
  insertion limit missed at 359.3 ps).
* Hold cells fell by 29% only. Before repair, 1,526 scan paths between flops had less than
  5 ps of hold slack at FF, none of them within one leaf net, and about 1,350 endpoints that
  are not scan inputs miss hold as well. Ordering each band by leaf net and FF arrival is the
  next step, and has not been tried.
* After three rounds four gates were still being re-tapped.
* Ten max-slew pins remain on longer scan hops (cts-1: three).
* The new net from the pin buffer to the old root has no non-default rule, and four
  register-file leaf buffers are left without loads.
