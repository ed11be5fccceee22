========================
Arjuno-SPE design review
========================

The table holds the failing cases found in the plan, R1 to R15 in the first
plan and C1 to C5 in the revised one, each with its severity, the fix now in
Arjuno-SPE design plan and the run or check that covers it. Bench runs are
named by their ``+test`` argument and bench checks by the label that the
testbench prints when they fail. All twelve bench runs, the gate-level runs and
the own scripts named below pass in run signoff-7 (release 1.1, RTL of dd0c786)
unless the row says otherwise, and the model tests are those of ``make model-test``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A finished matrix bank waits for the next frame while the next pass
       starts at once and overwrites it. The bank is never shown or is shown
       with tiles of two passes, and the blend uses a matrix two passes old.
     - A pass starts only when no matrix bank is COMPLETE, and the waiting bank
       becomes active at the next handover.
     - ``R1 no pass over a complete bank`` wherever a run waits for a pass to
       end, ``R1 bank hand-over`` on every frame after a bank switch, and
       ``R1 short blanking`` and ``R1 bank switch event`` in the run fixed
   * - R2
     - high
     - The bank switches at the frame start after the interpolator has
       prepared line 0 from the old bank, and the first pixels of a frame use
       old matrices.
     - The bank switch and the configuration copy happen in the start sequence
       before line 0 is prepared (see C1 for where it now runs).
     - ``R2 first line after bank switch`` on line 0 of every frame after a
       bank switch, in every run
   * - R3
     - high
     - An unexpected sof or a sof in mid-line is accepted before the input sees
       it, so it gets coefficients for the wrong line. Extra lines go into a
       bank already given to the solver, and rows past 9 wrap onto tiles 0 to 3.
     - One beat of look-ahead on the input, ready held low for the start
       sequence, statistics handed over only after the next sof confirms the
       frame, nothing accumulated outside the grid.
     - ``R3 line short``, ``R3 line long``, ``R3 frame short``,
       ``R3 frame long``, ``R3 sof in mid-line`` and
       ``R3 bad frame statistics discarded`` in the run frames
   * - R4
     - high
     - Because ``rst_n`` stops ``clk_axi``, the register file is not reset
       when the core leaves reset and copies it (X in four-state simulation,
       random in gate simulation).
     - Ordered release (divider, AXI domain after at least two ``clk_axi``
       edges, then the core), with minimum lengths and first accepting cycles
       stated.
     - ``R4 reset release``, ``R4 reset release order`` and
       ``R4 core configuration after reset`` in the run resets, with both
       resets at their minimum length from a random start, and
       ``R4 AXI ready after reset`` at every reset of every run. The
       four-state Icarus run (own script fourstate) and the gate-level runs of
       the sign-off gatesim check, from three random starts and from all ones
   * - R5
     - high
     - ``axi_rst_n`` during a set-memory write lets the old completion arrive
       after the reset and answer the first new read.
     - The core side of the window is reset with the AXI domain. A write that
       reached the memory completes and its response is dropped.
     - ``R5 stale response`` in every run, with ``axi_rst_n`` asserted in each
       of 40 cycles of a window write and of a window read and a read in the
       first cycle after, in the run resets
   * - R6
     - high
     - Settings copied at a frame start change under a pass that spans frames,
       so one pass uses two sets or reads a set being rewritten, and a step
       written before the set switch diverges.
     - A pass latches its whole configuration at its start. ``STEP`` and
       ``BETA`` are per set, and writes to a set in use get SLVERR.
     - ``R6 settings under a pass``, ``R6 write to the pass's set``,
       ``R6 write to the core's set``, ``R6 pass spanning frames`` and
       ``R6 old set free after the pass`` in the run settings
   * - R7
     - high
     - Sixteen plain projected-gradient iterations on a basis with condition
       number near 1,000 split a pure single-illuminant tile over three
       weights.
     - Accelerated projected gradient on the Gram form, K from 1 to 1,023,
       ``STEP`` and ``BETA`` per set, default K from the model's fit error
       against exact NNLS.
     - The model test of the fit error against an exact NNLS on both bench
       basis sets, which passes at the default K of 256 and fails at 16
       iterations and without momentum. ``R7 adaptive pass result`` in the
       runs workload, frames, settings and passes and in the vector cases
       dark, blend and set_switch
   * - R8
     - high
     - The first blend after reset reads a bank never written, and a dark tile
       keeps that content forever.
     - Unblended write until a bank has been active since reset or since
       ``ENABLE`` rose, and a dark tile without a previous matrix takes the
       fixed-mode matrix.
     - ``R8 first pass after ENABLE`` and ``R8 ENABLE off and on`` in the run
       fixed, the run vectors with ``+case=dark``, and the gate-level runs from
       random starts in the sign-off gatesim check
   * - R9
     - high
     - Nothing tells the AXI master which ``clk`` edge ``clk_axi`` rises on,
       and a master on the wrong phase misses setup by about 120 ps.
     - Registered ``axi_phase`` output, low while the divider is held, and
       its use described in the integration notes.
     - ``R9 axi_phase`` and ``R9 AXI edge`` in every run. ``axi_phase`` is
       timed with 500 ps outside in the functional constraints, and the
       integration notes describe its use.
   * - R10
     - medium
     - The kit's ``fakeram_256x128`` model ORs a write into the old word and
       drives X when not enabled, and ``fakeram7_64x256`` has no model.
     - Project models of both macros used by every simulation, read data used
       only in the cycle after the read.
     - ``R10 window overwrite`` in the run axi. The project models in ``sim/``
       serve the bench and gate-level runs through the macro entries of the
       sign-off configuration, and the four-state run through its make rule.
   * - R11
     - medium
     - With the blend rounded to nearest and ``ALPHA`` = 16, a difference under
       8 LSB does not move the stored matrix at all.
     - Increment rounded away from zero.
     - The blend convergence test of the model, and ``R11 blend converges`` in
       the run fixed
   * - R12
     - high
     - The interpolator is 10,000 to 15,000 cells, not 7,000, which puts the
       block at 56,000 to 60,000.
     - The first synthesis counts every unit and corrects the size table.
       ``NUM_MAC`` is no longer used to reach a size (see C5).
     - Run first-synthesis, with the cell table by unit
       (``runs/cells_by_unit.csv``) and the ``NUM_MAC`` decision
   * - R13
     - medium
     - A balanced tree misses the SRAM hold of 50 ps by 22 to 27 ps at FF and
       needs thousands of hold buffers at the channel mouths.
     - Macro clock pins about 50 ps early, soft blockage in the channels,
       remaining hold buffers budgeted.
     - Open. The own script clock-report in run signoff-7 (release 1.1)
       finds the SRAM clocks +59.6 and +30.5 ps ahead of the ``clk`` mean at
       SS for two matrix macros and -17.6 to +6.9 ps for the other nine, and
       6,972 hold buffers against the budget of 6,700 (corrected from 300
       in the plan from release-1's 6,648), 54 of them reaching an SRAM
       input. The sign-off slack check meets hold at
       the SRAM inputs at every corner in that run; those figures are
       estimates, since the SRAM view is typical only. In run signoff-2 (cts-1
       tree) the lead was -38.7 to +48.2 ps with 4,810 hold cells and hold
       missed by 59.6 ps at FF on 401 endpoints.
   * - R14
     - medium
     - The SRAM Liberty charges 1.35 pJ per clock edge, and a grid sized on the
       fixed macro power alone reads 4 to 5.7% drop.
     - A clock gate on each macro enabled by its chip enable, and the grid
       sized on our own estimate including the Liberty energy.
     - The sign-off power and ir checks in run signoff-7 on the workload
       activity: 42.32 mW at TT, 19.52 mW of it in the SRAMs, and a static
       drop of 1.67% on ``VDD`` and 1.38% on ``VSS`` against 3%. All three
       are estimates, because the SRAM power rests on the typical-only
       Liberty.
   * - R15
     - medium
     - About 25 gate levels per stage fill the SS cycle and leave nothing for
       wire, and the reduction across the matrix pairs misses by about 40 ps.
     - 20 levels for stages that cross more than 50 um and 16 from an SRAM
       output. The array takes one spare latency cycle for its own band
       register, which gives the horizontal blend a third stage, and the
       other spare cycle is kept for the reduction.
     - Run place-4: -0.97 ps at SS at placement with scan, clock gates, OCV
       and uncertainty, on one array endpoint
       (``runs/place-4_worst_path.txt``), within the trial bar of -45 ps. In
       run signoff-3 (route-2, before the ECO) 28 endpoints miss setup at SS,
       worst -50.6 ps in the interpolator's vertical difference; after the
       threshold-voltage ECO setup and hold are met in every mode and corner
       (run signoff-7: setup +5.1 ps, hold +4.5 ps).
   * - C1
     - high
     - Software shrinks the geometry for a smaller frame. The frames never
       reach the old frame end, where the handover was, and the change never
       takes effect.
     - The handover runs at every sof, and the configuration is copied there
       when ``COMMIT`` is pending.
     - ``case 1 shorter frame`` in the run frames
   * - C2
     - high
     - The output range was undefined, and signed saturation to 16 bits clips
       all results above half scale.
     - Unsigned U12.4 output, ``(acc + 128) >>> 8`` clamped to 0 to 65,535.
     - ``case 2 output range`` in the run fixed, and the rounding and clamp
       tests of the model
   * - C3
     - high
     - ``axi_rst_n`` asserted asynchronously into logic that the core reads can
       leave those flops metastable or half reset.
     - ``axi_rst_n`` is synchronized in the ``clk`` domain on assertion and
       release, the handshake outputs are gated low directly, and the copy is
       blocked while it is active.
     - ``case 3 commit half applied`` and ``case 3 commit under reset`` in the
       run resets. The bench cannot see from the ports whether the copy is
       blocked while ``axi_rst_n`` is being synchronized, so that part rests on
       the RTL structure only.
   * - C4
     - medium
     - A frame start between two register writes applies half of a change.
     - ``COMMIT`` bit, configuration writes refused with SLVERR while it is
       pending, ``axi_rst_n`` clears it.
     - ``case 4 write while commit pending`` in the runs axi and settings, and
       ``case 4 frame judged with the new geometry`` in the run settings
   * - C5
     - high
     - The sizing rule could pick ``NUM_MAC`` 12, which gives 275 Mpixel/s
       against the 366 Mpixel/s target.
     - Only 16 and 24 are legal, checked at elaboration.
     - The elaboration check in ``spe_array``, and ``case 5 throughput`` in
       the run workload (366.7 Mpixel/s at ``NUM_MAC`` 16 in run signoff-7)
