======================
Arjuno-SPE design plan
======================

Arjuno-SPE turns a 16-band multispectral pixel stream into three 16-bit color
channels. Every pixel is multiplied by a 3 x 16 matrix that depends on where the
pixel lies in the frame. The matrices are estimated once per frame for each tile
of a 12 x 9 grid, from band sums that the block collects over the previous frame,
and blended between the four nearest tile centers for each pixel. The block is
one flat level (``arjuno_spe``) on ASAP7 with the metal stack cut to M1 to M7. It
runs at 1.1 GHz, holds about 49,000 placed cells and 11 SRAM macros, and is
specified by its requirements (Arjuno-SPE block implementation specification,
Targets). Ports, registers and the outcome of colliding requests are specified
in Arjuno-SPE interface. Clocks, resets, pins and power as seen by the SoC are
in Arjuno-SPE integration notes.

This document is the specification. Arithmetic is given bit-exact, and the
reference model (``model/spe_model.py``) implements the same rules. In the
formulas, ``>>>`` is an arithmetic shift (floor toward minus infinity), ``>>`` on
an unsigned value is a floor, ``sat_s(x, n)`` clamps to the signed n-bit range and
``sat_u(x, n)`` clamps to 0 .. 2^n - 1. A cycle is a ``clk`` cycle of 909 ps
unless it is called an AXI cycle (``clk_axi``, 1,818 ps).


Units and data flow
===================

A pixel is accepted by ``spe_input``. Its 192 band bits go to ``spe_array``, and
``spe_interp`` supplies the coefficients for its position in the same slot. The
array produces one channel per cycle, and ``spe_output`` buffers the result.
Alongside, ``spe_stats`` sums the bands of each tile into the statistics memory.
Once per frame an estimation pass runs, in which ``spe_solver`` fits each tile's
spectrum to eight stored basis spectra and ``spe_former`` turns the weights into
the tile's matrix in the matrix memory. ``spe_frame_ctrl`` owns the banks of both
double-buffered memories and the frame start, and ``spe_axi_regs`` holds the
register file and the window onto the set memory.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - unit
     - job
   * - ``spe_input``
     - input handshake with one beat of look-ahead, pixel position, tile
       column and row, line and frame checks
   * - ``spe_stats``
     - per-tile band sums on the 12 x 9 grid
   * - ``spe_solver``
     - nonnegative least squares of each tile on eight basis spectra
       (accelerated projected gradient, fixed iteration count)
   * - ``spe_former``
     - weighted sum of the eight stored matrices, normalization, temporal blend
   * - ``spe_interp``
     - bilinear blend of the four nearest tile matrices, ``NUM_MAC``
       coefficients per cycle
   * - ``spe_array``
     - ``NUM_MAC`` multiply-accumulates, reduction, rounding, saturation
   * - ``spe_output``
     - output skid buffer and credit return to the input
   * - ``spe_axi_regs``
     - AXI4-Lite slave, register file, set-memory window and its arbiter
   * - ``spe_frame_ctrl``
     - start sequence, bank states, estimation pass control
   * - wrappers
     - ``spe_sram_256x128``, ``spe_sram_64x256``, ``spe_clock_gate``,
       ``spe_sync``, ``spe_clock_div``


Pixel path
==========

Input
-----

A beat carries 16 unsigned 12-bit bands (band b in ``pix_in_data[12b+11:12b]``)
with ``pix_in_sof`` on the first beat of a frame and ``pix_in_eol`` on the last
beat of a line. ``pix_in_ready`` is a register, and it is raised only for a beat
that was already valid and not taken in the previous cycle. So the input stage
knows a beat's flags one cycle before it accepts it, which is what lets it stop
in front of a frame start (see Start sequence). The source must hold valid and
data until the handshake.

``pix_in_ready`` is high in a cycle only when all of these hold:

* the beat was valid and not taken in the previous cycle,
* the array slot is free,
* the output buffer has room for every pixel in flight plus this one,
* the interpolator has the coefficients for the beat's position,
* no start sequence is pending.

Because the credit rule stops the input instead of the pipeline, the array does not
stalls and no pixel is dropped under back-pressure. A credit covers a pixel
from its input handshake to its output handshake. At ``NUM_MAC`` 16 a pixel is
accepted every 3 cycles and spends 11 in the pipeline, which puts about four in
flight, and the skid buffer in ``spe_output`` is sized so that the credit rule
never lowers the rate while the sink is always ready.

Position
--------

x counts the beats since the line began (0 first) and y the lines since the
frame began. A handshake with ``pix_in_eol`` ends the line, and the next beat has
x = 0 and y + 1. A beat with ``pix_in_sof`` starts a frame at (0, 0), after the
start sequence. After reset, positions count from (0, 0) even before the first
``pix_in_sof``.

Projection
----------

With ``C[c][b]`` the signed Q3.12 coefficient of channel c and band b for the
beat's position, each channel is

.. code-block:: text

   acc_c = sum over b of band_b * C[c][b]          (exact, 32-bit signed)
   out_c = sat_u((acc_c + 128) >>> 8, 16)

A product of a 12-bit unsigned band and a 16-bit signed coefficient takes 28
bits, and 16 of them give at most 16 x 4,095 x 32,768 = 2,146,959,360 in
magnitude, which is below 2^31. The output is unsigned U12.4, that is band units
with four fraction bits, in ``pix_out_data[16c+15:16c]``. For example, a band
of 4,095 with a coefficient of 1.0 (4,096) and all other products zero gives
(16,773,120 + 128) >>> 8 = 65,520, which is 4,095.0 in U12.4. Any negative sum
gives 0, and any sum of 16,777,088 (65,535.5 x 256) or more clamps at 65,535.
The rounding is half up.
``pix_out_sof`` and ``pix_out_eol`` repeat the flags of the input beat.

Latency and rate
----------------

The 48 products of a pixel are taken in channel-major order, ``NUM_MAC`` per
cycle. A pixel takes 48 / ``NUM_MAC`` cycles, and handshakes are at least that
far apart. At ``NUM_MAC`` 16 each cycle is one channel.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - latency stage
     - ``NUM_MAC`` 16
     - ``NUM_MAC`` 24
   * - input register
     - 1
     - 1
   * - band register
     - 1
     - 1
   * - channel slots
     - 3
     - 2
   * - multiply
     - 2
     - 2
   * - reduction
     - 2
     - 2
   * - rounding and output register
     - 2
     - 2
   * - total, cycles
     - 11
     - 10

The latency is counted from the input handshake cycle T to the first cycle in
which ``pix_out_valid`` is high for that pixel, with no back-pressure at the
output. It is 11 at ``NUM_MAC`` 16 for all pixels, one cycle inside the limit of
12, and the spare cycle may go to the reduction if placed timing asks for it.
The coefficients depend only on position, so the interpolator starts them in the
cycle that raises ``pix_in_ready``, one cycle before the handshake. The
horizontal blend takes three stages (slot multiplexers and difference,
carry-save rows, final add), which is one more than that head start covers, so
the array copies the bands into its own register and starts the slots a cycle
after the input register.

The rate within a line is 1,100 / 3 = 366.7 Mpixel/s at ``NUM_MAC`` 16, against
the 366 Mpixel/s target. A frame of 3,840 x 2,160 (the reset geometry) at 30
frames/s needs 248.8 Mpixel/s, which leaves about a third of the line time for
blanking and the hold-offs below.

``NUM_MAC``
-----------

``NUM_MAC`` is a package parameter with the legal values 16 (default) and 24,
and an elaboration check rejects any other value. At 12 a pixel would take four
cycles, which gives 1,100 / 4 = 275 Mpixel/s and misses the target. 12 is not
allowed although it would be the smallest array. 24 gives 550 Mpixel/s and a
latency of 10 for a larger array. The block is built at 16, and the first
synthesis's cell count stands as its size (see Sizes).


Interpolation
=============

Tile centers sit at ((i + 0.5) TW, (j + 0.5) TH) for column i (0 to 11) and row
j (0 to 8), where TW and TH are the core copies of ``TILE_W`` and ``TILE_H``.
``spe_frame_ctrl`` computes ``RECIP_W = floor(2^19 / TW)`` and
``RECIP_H = floor(2^19 / TH)`` (17 bits) in each start sequence.

For each pixel, the horizontal position is taken relative to the centers in half
pixels:

.. code-block:: text

   u2 = 2x + 1 - TW
   if u2 < 0:   i0 = 0, wx = 0
   else:        i0 = floor(u2 / (2 TW))
                d  = u2 - 2 TW i0
                wx = (d * RECIP_W) >> 10            (Q0.10, 0 .. 1023)
                if i0 >= 11: i0 = 11, wx = 0
   i1 = min(i0 + 1, 11)

The vertical weight is found the same way once per line from y, TH and
``RECIP_H``, with j0 clamped to 8 and ``j1 = min(j0 + 1, 8)``. The hardware may
use the incremental form, since d rises by 2 per pixel and wraps by 2 TW, and
``d * RECIP_W`` can be kept by adding ``2 RECIP_W``. Both give the same bits.

For example, with TW = 320 (``RECIP_W`` = 1,638) and x = 500, u2 = 681, i0 = 1,
d = 41 and wx = 67,158 >> 10 = 65. Pixel 500 is therefore blended from tile
columns 1 and 2 with 65/1,024 of column 2, which matches its center at 500.5
lying 20.5 pixels past the center of column 1 at 480. Pixels left of the first
center or right of the last one, and beats beyond the grid (x >= 12 TW or
y >= 9 TH), take the edge tile with weight 0 as the formulas give.

The blend runs in two steps. Once per tile column and line, the two tile rows
are blended vertically, and for each pixel the two columns around it are
blended horizontally:

.. code-block:: text

   V_i[c][b] = T0 + ((wy * (T1 - T0)) >>> 10)
               T0 = M[j0*12 + i][c][b],  T1 = M[j1*12 + i][c][b]
   C[c][b]   = V_i0[c][b] + ((wx * (V_i1[c][b] - V_i0[c][b])) >>> 10)

Each result lies between its two inputs and fits 16 bits signed. When no
matrix bank is active, all coefficients are 0 and so are the outputs.

A tile column needs two 768-bit reads per line. Within a line the next column is
prepared ahead, and there is no hold-off inside a line. After each
``pix_in_eol`` handshake, ``pix_in_ready`` stays low while columns 0 and 1 of
the next line are prepared, for at most 32 cycles from the eol handshake cycle
to the next cycle with ``pix_in_ready`` high, for a source that is always valid.
The two columns are prepared one after the other, each with two reads and a
three-stage vertical blend of eight coefficients per cycle, and the hold-off is
25 cycles. At the reset geometry a line is 11,520 cycles, and the hold-off costs
under 0.3% of the rate.


Statistics
==========

For each accepted beat inside the grid (x < 12 TW and y < 9 TH) of a frame
whose statistics are collected, ``spe_stats`` adds the 16 bands into 16 segment
sums. A segment is one tile column of one line. At the segment's last pixel
(x mod TW = TW - 1) the sums go into the tile's 512-bit record, with tile =
12 row + column, row = floor(y / TH) and column = floor(x / TW). On the first
line of a tile row (y mod TH = 0) the record is written with the segment sums,
and on later lines it is read, added to and written back. Nothing is
accumulated outside the grid.

A segment sum needs 22 bits (1,024 x 4,095 < 2^22). A tile sum is at most
1,024 x 1,024 x 4,095 = 4,293,918,720, which is below 2^32 by 1,048,576. The
32-bit record cannot wrap, even at the largest tile.


Estimation pass
===============

A pass computes the matrices of all 108 tiles into a matrix bank. It starts when
no pass is running, the core's ``ENABLE`` is 1, no matrix bank is COMPLETE, and
either the mode is adaptive with a statistics bank READY or the mode is fixed.
A pass starts only between start sequences, so a pass that a sequence makes
possible starts in the cycle after it ends, while the interpolator prepares line
0, and uses the configuration that it copied. At its
start it latches the mode, the set, the fixed index, ``ITERATIONS``,
``ALPHA``, the set's ``STEP`` and ``BETA``, the statistics bank (READY to
SOLVE), a write bank (the matrix bank that is not ACTIVE, FREE to WRITE), the
active bank as the previous matrix source, and ``blend = blend_allowed``. These
hold to the pass's end whatever the registers do. The pass ends when tile 107 is
written. The write bank then becomes COMPLETE, the statistics bank FREE, and
``PASS_DONE`` is raised.

Gram matrix
-----------

At the pass start the solver reads basis words 0 to 7 of the latched set, with
B[b][k] the 16-bit unsigned value of band b in spectrum k, and forms

.. code-block:: text

   Graw[k][l] = sum over b of B[b][k] * B[b][l]     (exact, < 2^36)
   eG         = smallest e >= 0 with (max over k of Graw[k][k]) >> e < 2^16
   G[k][l]    = Graw[k][l] >> eG                     (16-bit unsigned)

The diagonal is computed first to find eG, then all 36 unique values. Because
an off-diagonal value never exceeds the larger of its two diagonal values
(Cauchy-Schwarz), all G[k][l] fit 16 bits.

Tile solve
----------

For each tile t = 0 .. 107 in order, in adaptive mode, the solver reads the
tile's 16 sums S[b] and scales them to 16-bit mantissas with one shared
exponent. The scale does not matter, because the former divides the weights by
their sum and the tile's brightness drops out.

.. code-block:: text

   eM      = smallest e >= 0 with (max over b of S[b]) >> e < 2^16
   m[b]    = S[b] >> eM
   craw[k] = sum over b of B[b][k] * m[b]
   c[k]    = sat_u(craw[k] >> eG, 24)

It then runs K iterations of accelerated projected gradient from
``w[k] = wp[k] = 0``. The weights are 24-bit signed Q7.16 (the value is
w / 65,536), K is the latched ``ITERATIONS`` (1 to 1,023), ``BETA`` is unsigned
Q0.16, and the step is ``STEP / 2^31``:

.. code-block:: text

   for n = 1 .. K:
       y[k]  = sat_s(w[k] + ((BETA * (w[k] - wp[k])) >>> 16), 24)      all k
       g[k]  = (sum over l of G[k][l] * y[l]) - (c[k] << 16)           exact
       gt[k] = g[k] >>> 16
       wn[k] = max(0, sat_s(y[k] - ((STEP * gt[k]) >>> 15), 24))
       wp = w
       w  = wn

The weights (all zero or positive) go to the former with the tile number. Note
that g carries y in Q16. ``gt`` is then the gradient in weight units and
``STEP * gt >>> 15`` is ``step x gradient`` back in Q16. In fixed mode no
statistics are read and no iteration runs, and the weights are 65,536 for the
fixed index and 0 for the others.

Software sets ``STEP = floor(2^31 / lambda_max(G))`` and
``BETA = round(2^16 (sqrt(kappa) - 1) / (sqrt(kappa) + 1))`` with kappa the
condition number of G, both per set, and clamps both to 65,535. The largest
eigenvalue is at least the largest diagonal value, which is 2^15 or more
whenever eG > 0, so ``STEP`` then needs no more than the clamp. Basis spectra
should therefore use the 16-bit range (peak near 65,535).

Plain projected gradient would need thousands of iterations on a basis with a
condition number near 1,000 (for example three blackbody-like illuminants), and
sixteen of them leave a pure single-illuminant tile split over three weights.
The momentum term brings the need to the order of a hundred iterations.

Matrix former
-------------

For each tile, from the weights w[k]:

.. code-block:: text

   W = sum over k of w[k]
   if W = 0 (dark tile):
       M_new = M_prev               if blend
       M_new = Mat[fixed index]     otherwise (unblended)
   else:
       u[k]    = floor(w[k] * 2^16 / W)                      (17-bit, 0 .. 65,536)
       M[c][b] = sat_s((sum over k of u[k] * Mat_k[c][b] + 2^15) >>> 16, 16)
       if blend:
           d   = M - M_prev                                  (17-bit signed)
           p   = d * ALPHA                                   (ALPHA 0 .. 256)
           inc = (p + 255) >>> 8         if d > 0
                 -((-p + 255) >>> 8)     if d < 0
                 0                       if d = 0
           M_new = M_prev + inc
       else:
           M_new = M

``Mat_k`` row c comes from set word 8 + 3k + c and ``M_prev`` from the previous
(active) bank at the same tile. M_new is written to the write bank at the tile's
address. The division is serial. Because the shares u[k] sum to at most 65,536, the
weighted sum is a convex combination of the stored matrices and the saturation
never acts. In fixed mode u is 65,536 for one k and M equals that stored
matrix.

The blend increment is rounded away from zero so that any nonzero difference
moves the stored value by at least one LSB when ``ALPHA`` > 0. With ``ALPHA`` =
16 (1/16), ``M_prev`` = 1,000 and M = 1,005, p = 80 and inc = 1, and the matrix
reaches 1,005 after five passes. Rounding to nearest would give inc = 0 and
leave it at 1,000 for good. ``ALPHA`` = 256 writes M, and ``ALPHA`` = 0 freezes
the matrices. Since inc is never larger than d in magnitude, M_new lies
between M_prev and M and fits 16 bits.

``blend_allowed`` is set when a start sequence makes a bank ACTIVE and cleared
when a configuration copy turns ``ENABLE`` from 0 to 1, so the first pass after
reset or after enabling writes unblended matrices. Until the first bank is
active, coefficients and outputs are zero.

Default K and the bench basis sets
----------------------------------

The default of ``ITERATIONS`` is the smallest K at which the model's fit on the
bench basis sets stays within the fit-error limit, measured against an exact
NNLS solution of the same tiles. The bench uses the two basis sets defined in
the reference model, ``WELIRANG`` in set 0 and ``KAWI`` in set 1. Both use the
full 16-bit range and have eG = 20. Their ``STEP`` and ``BETA`` follow from
the eigenvalues of G as given above.

.. list-table:: Bench basis sets
   :header-rows: 1
   :widths: 16 16 18 12 12 26

   * - set
     - condition number
     - largest eigenvalue
     - ``STEP``
     - ``BETA``
     - fit error at the default K
   * - ``WELIRANG``
     - 1,038
     - 154,787
     - 13,873
     - 61,590
     - from the model's fit run
   * - ``KAWI``
     - 525
     - 128,488
     - 16,713
     - 60,057
     - from the model's fit run

The condition numbers, eigenvalues, ``STEP`` and ``BETA`` come from the
reference model. The fit-error run, which fixes the limit and the K that meets
it, has not been made yet. Until it is, ``DEFAULT_ITERATIONS`` in the RTL
package and in the model is 256, and that is the reset value of
``ITERATIONS``.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 54

   * - memory
     - macro
     - count
     - word and address
   * - statistics
     - ``fakeram_256x128``
     - 4
     - 512-bit word {ram3, ram2, ram1, ram0}, band b sum in bits 32b+31:32b,
       address {bank, tile[6:0]}
   * - matrix
     - ``fakeram_256x128``
     - 6
     - 768-bit word over rams 0 to 5, coefficient (c, b) signed Q3.12 in bits
       16(16c+b)+15 : 16(16c+b), address {bank, tile[6:0]}
   * - set
     - ``fakeram7_64x256``
     - 1
     - address {set, word[4:0]}. Word k (0 to 7) is basis spectrum k, band b
       unsigned in bits 16b+15:16b. Word 8+3k+c is row c of matrix k, band b
       signed Q3.12 in bits 16b+15:16b.

Each macro sits in a wrapper whose clock gate (``spe_clock_gate``) is enabled by
the chip enable, and the macro sees a clock edge only on an access. The macros'
own models are replaced in all simulations by the project's models in
``sim/``. A write stores the word and leaves the read data unchanged, a read
updates the read data, and with the chip enable low the read data holds. Read
data is used only in the cycle after the read.

The three memories have different access rules. In all three the grant is combinational
from the requests, a requester holds its request and address until granted, and
read data arrives the cycle after the granted cycle.

* Statistics memory: ``spe_stats`` has priority, and ``spe_solver`` reads in
  cycles in which ``spe_stats`` does not request.
* Matrix memory: ``spe_interp`` has priority, and ``spe_former`` reads and
  writes in the gaps. At the smallest tile and ``NUM_MAC`` 24 the interpolator
  takes 2 of every 16 cycles, which leaves 87% to the former.
* Set memory: round robin among ``spe_solver``, ``spe_former`` and the AXI
  window. A window write is a read followed in the next cycle by the write of
  the merged word, and the arbiter grants nobody else in between.

The two sides of the first two memories work on different banks, and a write
does not meet a read of the same word. The outcomes of these collisions as seen
at the ports are listed in Arjuno-SPE interface, Collisions.


Frame sequencing
================

Frame geometry and errors
-------------------------

A frame is 12 TW beats by 9 TH lines, with ``TILE_W`` and ``TILE_H`` from 8 to
1,024. Its end is the eol of line 9 TH - 1. A frame is good when it began with
``pix_in_sof``, had exactly 9 TH lines of exactly 12 TW beats (eol on beat
12 TW - 1 and nowhere else) and had no beat after its end. The frame that runs
from reset to the first sof is never good, and its beats are not checked, so
it raises no error. Four errors are detected in each frame that began with a
sof, each as a sticky bit in ``EVENTS``:

.. list-table::
   :header-rows: 1
   :widths: 20 52 28

   * - error
     - case
     - set by
   * - ``LINE_SHORT``
     - eol before beat 12 TW - 1
     - handshake of the eol beat
   * - ``LINE_LONG``
     - beat 12 TW reached in a line
     - handshake of beat 12 TW
   * - ``FRAME_LONG``
     - a beat after the frame end
     - handshake of the first beat after the frame end
   * - ``FRAME_SHORT``
     - sof before the frame end, including a sof in mid-line
     - the start sequence of that sof

A sof in mid-line sets ``FRAME_SHORT`` only. The cut line is not also reported
as short. Lines after the frame end are checked too. A frame with any error is
still projected in full, but its statistics are discarded.

Start sequence
--------------

The start sequence is where state changes hands. It runs once after the core
reset releases, and again each time the input sees a valid beat with
``pix_in_sof`` that it has not yet accepted. During it ``pix_in_ready`` is low.
Its steps, in order:

1. The verdict of the frame that just ended is taken.
2. Statistics banks. The FILL bank becomes READY if that frame was good and FREE
   otherwise. A newly READY bank reclaims an older READY one, which becomes FREE
   and raises ``STATS_DROPPED`` (the dropped count in ``FRAME_COUNT`` rises by
   one).
3. Matrix banks. A COMPLETE bank becomes ACTIVE and the old ACTIVE one FREE,
   with ``BANK_SWITCH``, and ``blend_allowed`` is set.
4. Configuration copy. If ``COMMIT`` is pending and the synchronized AXI reset
   (two to three cycles behind the ``axi_rst_n`` pin) is not active, ``ENABLE``,
   ``MODE``, ``SET``, ``FIXED_INDEX``, ``GEOMETRY``, ``ITERATIONS`` and
   ``ALPHA`` are copied into the core at once and ``COMMIT`` is cleared.
   If ``ENABLE`` goes from 0 to 1, ``blend_allowed`` is cleared.
5. If the new ``ENABLE`` is 1 and the mode adaptive, a statistics bank is taken
   for this frame, a FREE one if there is one and otherwise the READY one
   (reclaimed, ``STATS_DROPPED``). Otherwise no statistics are collected.
6. ``RECIP_W`` and ``RECIP_H`` are computed (serial divider, about 18 cycles).
   This ends the sequence, 21 cycles after the first edge that samples the sof
   beat valid. The sequence after the core reset ends at edge 31, 21 cycles
   after edge 10 in Reset release.

The interpolator then prepares line 0, and ``pix_in_ready`` rises about 25
cycles after the sequence ends, about 46 cycles after the first edge that
samples the sof beat valid, and at most 64 cycles after the first cycle in
which it is valid, for a sink that is ready. After the core reset, ``pix_in_ready`` rises for
a beat without sof at most 64 cycles after the release of the core reset (edge
10 in Reset release). A sof beat that is first sampled valid at edge 31 or
earlier waits for the post-reset sequence and then its own, and
``pix_in_ready`` rises for it at most 70 cycles after edge 10 instead. A sof beat
first sampled valid later meets the 64-cycle bound.
``FRAME_COUNT`` counts the start sequences caused by sof.

A COMMIT that is pending in the first cycle in which the sof beat is valid is
taken by that frame's start sequence. One that becomes pending later in the
start sequence is taken by it or by the next one.

The earlier plan handed over at the frame end (the eol of line 9 TH - 1). We
moved it to each frame start because a frame shorter than the configured one
never reaches that point. If software shrinks the geometry for a smaller sensor
mode, the old frame end is not seen and the new geometry is not copied.
A frame start is always seen. The look-ahead of the input makes this possible,
since the sof beat is known before it is accepted. The bank switch and the
copy finish before line 0 is prepared and every pixel of a frame uses one
matrix set and one geometry. The ``COMMIT`` bit groups register writes, so a
frame start between two writes cannot apply half a change.

Banks
-----

Both memories are double-buffered. Statistics banks go FREE, FILL, READY, SOLVE
and back to FREE, and matrix banks FREE, WRITE, COMPLETE, ACTIVE and back to
FREE. A statistics bank reaches the solver only after the next sof has confirmed
its frame. Because a pass starts only when no matrix bank is COMPLETE, a finished bank
is not overwritten before it is shown, and the previous matrix for the blend
is always the newest one. No bank switch can happen during a pass, because the
only bank that is not ACTIVE is then in WRITE. While the solver holds a bank in
SOLVE, the statistics of new frames go to the other bank, and each frame start
that finds it READY reclaims it. Statistics are dropped until the pass ends.
After reset all banks are FREE and no matrix bank is active.


Clocks and resets
=================

Divider
-------

``spe_clock_div`` derives ``clk_axi`` from ``clk`` with a toggle flop ``phase``
and the kit's ``ICGx1_ASAP7_75t_L`` (instance ``u_clock_div/u_gate``). The flop
clears asynchronously with the synchronized ``rst_n``, so ``clk_axi`` stops as
soon as ``rst_n`` asserts. After release, ``phase`` toggles every cycle and
``clk_axi`` rises at the ``clk`` edges that end a cycle with ``phase`` = 1. The
output ``axi_phase`` is ``phase``. In test mode the gate's test enable
(``test_mode``) holds it open and ``clk_axi`` equals ``clk``. The two clocks are
one family, and the crossings between them are synchronous paths. Core-to-AXI status is read
directly, and event pulses are held for two cycles so that exactly one
``clk_axi`` edge sees them.

Reset release
-------------

``rst_n`` passes through a two-stage synchronizer with asynchronous clear
(``spe_sync``), whose output ``rst_sync_n`` releases the divider and a 3-bit
release counter. The counter resets synchronously while ``rst_sync_n`` is 0 and
counts up to 7. The AXI domain reset ``axi_reset`` (registered,
``counter < 6`` or the synchronized ``axi_rst_n``) releases one cycle after the
count reaches 6, and the core reset ``core_reset`` one cycle later. Every reset
outside ``spe_sync`` and the divider is synchronous, because the kit's scan flops
have no asynchronous one. Control, state, valid and port registers are reset.
Wide datapath registers that are always written before they are read (the input
band register, column and staging registers, blend, multiplier and reduction
stages, the skid entries and the solver's and former's operand and tile-word
registers) carry no reset, which saves about 9,000 cells. The four-state run and
the bench's random starts show that no output depends on them after reset. Counting the first ``clk`` edge that samples
``rst_n`` high as edge 1, the release runs as follows:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - clk edge
     - event
   * - 2
     - ``rst_sync_n`` rises
   * - 3
     - ``phase`` becomes 1 and ``axi_phase`` is high in the following cycle
   * - 4
     - first ``clk_axi`` rising edge, then one on every second edge
   * - 4, 6, 8
     - ``clk_axi`` edges with ``axi_reset`` asserted (three, two are needed)
   * - 9
     - ``axi_reset`` releases
   * - 10
     - first ``clk_axi`` edge with the AXI domain running, AXI ready outputs
       may rise at it, and ``core_reset`` releases
   * - 12
     - earliest AXI handshake
   * - 11 to 31
     - post-reset start sequence
   * - 32 to 80
     - line 0 prepared, after the start sequence of a sof beat first sampled
       valid by edge 31 if the source holds one; ``pix_in_ready`` rises as
       Start sequence states

The order matters because ``clk_axi`` is stopped during ``rst_n``, and the
register file takes its reset values only at those three ``clk_axi`` edges. The
core leaves reset after them and cannot copy an unreset register file.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 13 35 27 25

   * - reset
     - clears
     - keeps
     - minimum length
   * - ``rst_n``
     - everything, banks to FREE, divider stopped until release
     - SRAM contents (except a window write in flight, see Arjuno-SPE
       interface, Resets)
     - 2 cycles, with ``clk`` running
   * - ``axi_rst_n``
     - AXI slave and register file (reset values, ``COMMIT`` cleared,
       ``EVENTS`` and ``FRAME_COUNT`` zero), core side of the window
     - the core's copied configuration, a pass in flight, bank states, the
       pixel path
     - 8 cycles (4 AXI cycles)

After ``rst_n`` the core's copy of the configuration holds the registers' reset
values (disabled, adaptive, set 0, fixed index 0, 320 x 240 tiles, the default
K and ``ALPHA`` 16), and ``STATUS`` reads 0.

``axi_rst_n`` is synchronized in the ``clk`` domain on both edges (no
asynchronous clear), so its assertion reaches the AXI logic and the core side
of the window only through the synchronizer and never disturbs logic that the
core reads. Its synchronized copy blocks the configuration copy (Start
sequence, step 4). The 8-cycle
minimum covers the synchronizer, the read-modify-write in flight and the
two-cycle held pulses, and gives the AXI flops at least three ``clk_axi``
edges in reset. The handshake outputs (``pix_in_ready`` and ``pix_out_valid``
with ``rst_n``, the AXI ready and valid outputs with both resets) and ``irq``
are gated low directly. They drop the moment their reset asserts, and they
stay low while the synchronized reset of their domain (``core_reset`` or
``axi_reset``) is asserted, because a pulse of minimum length can end before
the flops behind them have been cleared. No port accepts a transfer while the
logic behind it is in reset. The AXI domain leaves
``axi_rst_n`` three cycles after the first edge that samples it high (two
synchronizer stages and the ``axi_reset`` register). The first cycle in which
each port may accept a transfer is:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - port
     - after ``rst_n`` (edge 1 samples ``rst_n`` high)
     - after ``axi_rst_n`` alone (edge 1 samples it high)
   * - AXI ``aw``, ``w``, ``ar``
     - ready may rise at edge 10, first handshake at edge 12
     - ready may rise at the first ``clk_axi`` edge after edge 3 (edge 4
       or 5), first handshake at the next ``clk_axi`` edge
   * - AXI ``b``, ``r``
     - only after a request was taken
     - only after a request was taken
   * - ``pix_in``
     - ``pix_in_ready`` rises as Start sequence states, for a source that is
       valid
     - not affected
   * - ``pix_out``
     - valid only for accepted pixels
     - not affected
   * - ``axi_phase``
     - high first in the cycle after edge 3
     - not affected

What happens to transfers in flight when a reset asserts is specified in
Arjuno-SPE interface, Resets.


Sizes
=====

The first synthesis of the full RTL (run first-synthesis in runs/, hierarchical
count with the flow's own mapping) corrected the planned unit sizes as below.
The interpolator was first planned at 7,000 cells, but its 768-bit column
registers and the two blends with their carry-save stages make it the largest
unit. The solver and former keep their Gram, weight and tile-word registers in
flops, and the statistics unit holds the record read data for its add.

.. list-table:: Cells by unit, planned and at the first synthesis
   :header-rows: 1
   :widths: 34 22 22 22

   * - unit
     - planned cells
     - synthesis cells
     - synthesis area (um2)
   * - ``spe_array``
     - 21,000
     - 23,211
     - 3,017
   * - ``spe_solver`` and ``spe_former``
     - 9,500
     - 21,156
     - 2,814
   * - ``spe_interp``
     - 10,000 to 15,000
     - 33,542
     - 4,814
   * - ``spe_stats``
     - 4,000
     - 10,345
     - 1,266
   * - ``spe_input``, ``spe_output``, ``spe_axi_regs``, ``spe_frame_ctrl``
     - 7,500
     - 5,815
     - 733
   * - block before hold and repair buffers
     - 52,000 to 57,000
     - 94,192
     - 12,655 (cells), 27,934 with macros
   * - flops (scan)
     - 9,000 to 11,500
     - 13,122
     -

``NUM_MAC`` stays at 16. It is the smallest legal value, and 24 would only add
array and interpolator lanes, so no legal setting comes nearer 49,000 cells.
The flat netlist that we place has 88,381 cells. The count is above the
estimate because of the units above, not because of the array, and nothing is
padded or cut to move it. It stays under the sign-off ceiling of 98,000.

Hold and repair buffers add to this at placement, and the floorplan is sized
from the synthesized area, not from the planned count.


Floorplan
=========

Outline
-------

The standard cells take 7,000 to 8,900 um2 (49,000 to 60,000 cells, of which
9,000 to 11,500 are scan flops at 0.36 um2). The macros take
10 x 16.72 x 84.0 + 33.25 x 46.8 = 15,600 um2. At 54% utilization, counting cells
and macros over the core, the core is 41,900 to 45,400 um2, and at 1.5:1 (width
to height) that is 250 x 167 um to 261 x 174 um. The floorplan script computes
the outline from the synthesized area. Note that the macros take over a third of
the core, so the logic itself is placed at about 30% density. That leaves the
room that the 512-bit and 768-bit buses need.

An 84 um macro cannot be stacked twice in 167 to 174 um and leave room for
logic. The ten 256 x 128 macros therefore form one band along the south edge.

Macros
------

* South band, west to east: the two statistics pairs, then the three matrix
  pairs. In each pair one macro is mirrored (MY) so that both pin edges face a
  shared channel. Pairs stand back to back with their closed edges touching,
  and the band starts at the west core edge and is flush with the south one. The macros have their 267 signal pins on one long edge on
  M4, with the clock pin at the top, next to the logic band.
* Channels are 10 um wide. Each must let 534 wires escape northward on the
  vertical layers M3, M5 and M7, which have 278, 208 and 156 tracks in 10 um
  (642 in all), and the wires take 83% of them. The power straps are kept out of
  the channels for that reason. The channels carry a soft placement blockage,
  so logic stays out but hold and repair buffers can sit next to the pins. If
  the first placement shows congestion there, the channels grow to 12 um.
* The band is 5 x (2 x 16.72 + 10) = 217 um wide, and the east end of the
  south edge (33 to 44 um) is logic.
* The set memory sits near the north edge at the center, below the AXI pins,
  with its pin edge facing the solver and former.
* Macros are placed R0 or MY only, on the placement grid, with a 2 um halo on
  their closed edges, except between two pairs that stand back to back.

Logic
-----

The logic band runs above the macros, west to east: input and statistics over
the statistics pairs, solver and former in the center beside the set memory,
interpolator and array over the matrix pairs, and the output stage at the east
edge. Each unit is guided to its region but not fenced, unless a run shows that
it needs a fence.

Pins and layers
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - edge
     - pins
     - layers
   * - west
     - ``pix_in_*`` (196), above the macro band
     - M4, M6
   * - east
     - ``pix_out_*`` (52)
     - M4, M6
   * - north
     - ``s_axi_*`` (112), ``irq``, ``axi_phase``, ``clk``, ``rst_n``,
       ``axi_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
       (151 in all), clock pin at the center
     - M5
   * - south
     - none (macro band)
     -

The stack is M1 to M7. M8, M9, V7 and V8 are removed, and the GDS carries no
shape above M7. Signals route on M2 to M7, and M1 carries only cell-internal
wiring and the rails.


Power and grid
==============

Power estimate
--------------

The grid is sized on an estimate made before any power run:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - contribution
     - low (mW)
     - high (mW)
   * - logic at 1.1 GHz, clock included
     - 20
     - 30
   * - SRAM Liberty energy at the access rate
     - 3.0
     - 5.6
   * - fixed macro power, 10 x 1.5 + 1.0
     - 16.0
     - 16.0
   * - total
     - 39
     - 52

The logic figure holds the array (about 7 mW) and the clock. About 10,000
flops with 0.49 fF of clock pin each, plus tree wire and buffers, make about
15 pF, so the clock costs 10 to 20 mW before gating (C V^2 f is 8 mW for the
capacitance alone, and the flops' internal clock energy adds as much again).
The clock gates on the large enable-controlled registers stop about half of the
flops most of the time, which leaves 6 to 12 mW of the logic figure for the clock.

The kit's SRAM Liberty charges 1.35 pJ on each clock edge, rising and falling,
so a macro clocked every cycle costs 2 x 1.35 pJ x 1.1 GHz = 2.97 mW. The
wrappers gate each macro's clock with its chip enable, and the energy scales
with the access rate. At the smallest tile (TW = 8, a segment every 24 cycles)
the statistics memory takes a read and a write per segment and the matrix
memory two reads per column, about 9% of cycles each with the pass traffic,
which gives 4 x 2.97 x 0.09 = 1.1 mW and 6 x 2.97 x 0.09 = 1.6 mW. We take the
set memory at its ceiling of 2.97 mW, since the former reads 24 words per tile
and a short K keeps it busy. At the reset geometry the first two nearly vanish
and the total is about 3.0 mW. These figures rest on the typical-only SRAM
Liberty and are estimates.

We size the grid for 55 mW, which leaves 3 mW above the high figure. At 0.7 V
that is 79 mA.

Grid
----

The grid has M1 and M2 rails, M5 vertical and M6 horizontal straps, and M7
vertical straps as the top layer. M5 straps over the macros tie into the macros'
M4 supply pins. The block's M7 straps join the processor's M7 grid at the
block's north and south edges. The feed points are the strap ends on those
two edges and the IR analysis is fed there and nowhere else.

The static drop limit is 3% of 0.7 V, that is 21 mV per rail. Current enters at
both ends of the vertical straps and is drawn along their length, and the worst
point is near mid-height. For a strap set of total width W and height H, fed at
both ends and loaded evenly, the drop at the middle is ``I R_sq H / (8 W)``. We
give the vertical straps 15 mV and the rails, vias and M6 the other 6 mV. With
I = 79 mA, H = 174 um and the M7 sheet resistance of about 0.40 ohm/sq (12.5
ohm/um at 32 nm width in the kit's RC table), each net needs
W >= 0.079 x 0.40 x 174 / (8 x 0.015) = 46 um of M7-equivalent vertical width.
Moving the SRAM current to the south band changes this by under 2%, and the even
load is a fair model.

.. list-table:: Planned straps (per net, VDD and VSS alike)
   :header-rows: 1
   :widths: 14 22 18 22 24

   * - layer
     - width and pitch
     - straps per net
     - M7-equivalent width
     - share of layer tracks
   * - M7
     - 1.6 um at 12.8 um
     - about 20
     - 32 um
     - 25%
   * - M5
     - 0.36 um at 5.4 um
     - about 47
     - 15 um (0.46 ohm/sq)
     - 13%
   * - M6
     - 0.29 um at 5.4 um
     - horizontal tie
     -
     - 11%

Together M7 and M5 give 47 um, and the vertical straps drop about 15 mV at
79 mA. The rails between M5 straps 5.4 um apart carry only a few microamps each
and drop well under 1 mV, which leaves the rest of the 6 mV to the vias and M6.
Straps that would fall in a macro channel are moved onto the macro beside it.
The sign-off IR run on the workload activity checks the plan. It has not been
run yet.


Clock tree
==========

The tree is built by the clock tree step of the flow, one H-tree on each clock
net: the ungated registers, each clock gate's branch, and the AXI branch behind
the divider's gate. The root buffers of these trees sit at the centre of their
sinks, and the root nets get the non-default rule (double width and spacing).
The tree builder's own latency balancing inserts chains of delay buffers ahead of
the ungated registers and the divider, up to twelve in a row, so the step removes
them and leaves the residual skew to timing repair. Insertion delay is at most
350 ps on ``clk`` and 420 ps through the divider, and was planned at 300 ps and
370 ps.

The SRAM inputs need 50 ps of hold (55 ps with the 10% derate on the
typical-only Liberty) at all corners. A balanced tree would miss that by 22 to
27 ps at FF on about 1,640 macro inputs and need two to five hold buffers on
each, crowded at the channel mouths. Instead the macros' clock pins are taken
off the tree about 50 ps ahead of the flops at SS. The step takes each SRAM's
clock gate off the tree, sizes it up to ``ICGx5`` for the 25 fF clock pin,
places it next to that pin, and taps it onto the tree net whose arrival plus the
gate's measured delay lands nearest to the target. The divider's gate is tapped
the same way, so that the ``clk_axi`` registers land near the mean ``clk``
arrival. The early clock costs the write and address paths 50 ps of the roughly
600 ps of slack they have, and gives it to the read paths, which start at the
SRAM output. We first budgeted at most 300 hold buffers for the block (about 160
at the macro inputs and the rest on flop-to-flop paths), corrected to 6,700
below from the routed count. Hold repair may use the
``HB`` delay cells, which the kit's list otherwise bars with the other weak
cells. The clock report (``make clock-report``) gives the insertion, the macro
clock lead and the hold buffer count at each corner.

As built (run cts-1), the tree misses two of these figures at SS. The latest
``clk`` register sees 426 ps (mean 339 ps), because the ungated tree is seven
buffers deep. The macro clocks lead the mean by
29 to 51 ps. Hold repair needed 3,697 delay cells, most of them on scan paths
between chain neighbours on different branches, since the chains are stitched by
placement alone. After routing and the ECO round the mean ``clk`` arrival in
sign-off is 298 ps at SS, three port registers sit 109 ps from that mean, and hold
at FF misses by 60 ps at the statistics RAMs (run signoff-1).

The tree step has since been rewritten as one structure (runs cts-4 and cts-5,
not yet routed). A ``BUFx24`` at the ``clk`` pin drives the root net, the upper
half of the tree levels carry the double-spacing rule, and register leaves hold
at most 12 sinks within 30 um, because on cts-1 the routed leaves were two to two
and a half times the length of their placement estimate. The clock wires are
estimated at the M4 and M5 resistance and capacitance times 1.6 for that reason.
Every RTL clock gate is SLVT and drives its branch directly, late gated branches
are tapped earlier on the ungated tree, SRAM and divider taps longer than 25 um
get a buffer at the tap point, registers on port paths move toward their mean
arrival, and the scan chains are restitched by arrival. The step ends with a
structure check that fails when a macro is clocked through any gate but its own.
The constraints hold clock slew to 60 ps at every corner, at every pin of the clock network
(see Clock-network slew below). Global route runs in
resistance-aware mode, which weighs each layer's resistance in the layer choice.
In the default mode one interpolator clock net took a 158 um detour round the
congested channel above the matrix RAMs, and the latest ``clk`` register reached
375 ps on the global-route estimate. Repair at global route reads the routed
parasitics back as SPEF over placement estimates, because on the live estimate
every inserted cell routes its nets again and hold repair did not finish. After
the two repair rounds (run groute-8) the mean ``clk`` arrival is 270 ps and the
latest 326 ps at SS on the estimate, and the block holds 6,646 hold cells, 3,100
of them from the tree step. The SRAM taps miss their 50 ps lead: the tap search
lands 28 to 61 ps after its target, and on groute-8 nine of the eleven macro
clocks lead the register mean by less than 15 ps. Routed and extracted (run
release-1, the release run of release 1.0), the latest ``clk`` register is at 320.2 ps at SS,
256.4 ps at TT and 224.0 ps at FF, and the latest ``clk_axi`` register at 296.2, 233.8 and
200.8 ps, within the 350 and 420 ps limits; two macros lead by 59.3 and 30.2 ps and the
other nine lie within -8.4 to +5.0 ps. The routed block (and the ECO after it, which adds no
cell) holds 6,648 hold buffers (6,646 ``HB`` delay cells and two buffers; clock report of runs
signoff-3, signoff-5 and release-1), and the hold budget is corrected to 6,700 from the 300 planned. Of
the 6,255 chains of hold cells, 5,686 start at a register output and 4,116 end
at a scan input: most of the count is on scan links, and most of the rest on
flop-to-flop paths with no gate or one inverter between the registers. Such a
link has only the launching register's clock-to-output at FF (about 35 to 50 ps)
against the 8 ps hold uncertainty, the capturing register's hold time and the
clock skew between the two registers, and at SS the ``clk`` registers spread
over 114 ps (206 to 321 ps on route-2), so neighbours on different branches need
a delay cell. The plan's 300 assumed chains ordered by arrival on a tree with
little skew between neighbours, which this tree does not give. The hold cells
take about 680 um2 (0.10 um2 each, 4.7% of the 14,408 um2 of logic cells); a tree with less
skew between chain neighbours would bring the count down.

Since release 1.0 (commit 48aacaf, trial cts-7) the registers that a leaf leaves stranded far
from it are grouped within 15 um, each group with a buffer of its own, and a late gated branch
may tap an ungated net up to 120 um away through a tap buffer when that ranks 10 ps better than
the best net within 60 um. In the whole run of that commit (run signoff-6) port register skew
on ``clk`` is 42.3 ps at SS and the worst clock-pin slew 24.1 ps at TT, both within their
limits; the latest ``clk`` register is at 302.0, 242.5 and 215.1 ps and the latest ``clk_axi``
register at 293.4, 231.9 and 199.3 ps at SS, TT and FF; the macros lead by -6.4 to +56.9 ps;
and the block holds 6,942 hold buffers, over the 6,700 budget, which is not corrected again.
Release 1.1 (run signoff-7) builds the same tree and changes only the global route, so its
figures differ from signoff-6's by routing alone: the latest ``clk`` register is at 308.8,
251.4 and 222.2 ps and the latest ``clk_axi`` register at 289.7, 228.3 and 195.8 ps at SS, TT
and FF, port register skew on ``clk`` is 38.5 ps at SS, the macros lead by -17.6 to +59.6 ps,
and the block holds 6,972 hold buffers.

Clock-network slew. The SDC sets the 60 ps limit with ``set_max_transition -clock_path``, so it
binds every pin of the clock network: the tree buffers' and clock gates' pins as well as the
register clock pins. The clock-pin figures above (24.1 ps at TT) are register pins only. A
sign-off build of commit 5e5840a read 228 clock-network pins over the limit at SS, 174 at TT
and 169 at FF, the worst ``clkbuf_leaf_38_clk_regs/A`` at 118.1 ps at SS; they lie on upper
tree nets whose buffers stand 50 to 140 um apart, on clock gates that drive their whole branch,
and on tap buffers with one long wire to a gate (run cts-8). The timer's max-slew report in
the flow's stages lists data pins only, so the flow traces the clock network itself, from the
``clk`` port through buffers and the ``CLK`` pin of clock gates (``flow/scripts/clock_slew.tcl``).
The tree step upsizes the drivers of the nets over 60 ps on its estimate (``BUFx16f`` to
``BUFx24``, ``ICGx5`` to ``ICGx8DC``) before the branches are balanced. Copies and repeaters
made on that estimate went on up the tree, since the estimate reads the wire high (154.0 ps
where sign-off read 118.1) and each copy's input wire lands on the net above; in run cts-8 the
register mean at SS moved from 363.6 to 416.5 ps and 43 pins stayed over 60 ps, so the tree
step only upsizes. A net is judged by its driver pin as well as its loads: the SRAM gates
(``ICGx5`` at the macro's clock pin) read 61.6 to 65.5 ps at ``GCLK`` where the macro pins read
under 51 ps (our extraction of run signoff-11's route). The global route then repairs each net
over 50 ps on routed parasitics, whose figures are close to sign-off's (118.4 ps against 118.1
on the same build, run cts-8): by upsizing its driver, by a copy of the driver, fed from the
same inputs, for the half of its loads farther from the driver, or by a repeater halfway to a
single load (and to all loads of the buffer at the ``clk`` pin). A copy stands halfway between
the driver and those loads, since its input hangs on the net above: copies at the loads'
centroid moved their slew up the tree, one net a pass (run signoff-11). The passes run up to
three times before the repair rounds and up to three times after them, since the rounds'
repair and the port-register balance change clock nets again; when the closing passes change
anything, one setup repair follows on the routes, because a copied clock gate loads its
enable net (signoff-12: -43 ps at three ``ENA`` checks). The divider's gate is upsized but
never copied, since its output is the source of ``clk_axi``. The clock report (``make
clock-report``) fails on any clock-network pin over 60 ps at its corner. On the tree of run
signoff-12, this global route (trial groute-11) took the pins over 50 ps from 268 (worst
117.1 ps) to 4 before the rounds and to none after the closing passes, and ended with no
clock-network pin over 60 ps (worst 56.0 ps), setup +7.40 ps and hold +8.81 ps on its
estimate. On our extraction of its detailed route the clock report reads 7 of 16,072
clock-network pins over 60 ps at SS (worst 66.6 ps), 6 at TT and 6 at FF, against 37, 21 and 22
on signoff-11's route: six of the seven are the leaf buffers of one dense ``u_former/clk_matrix``
net, which read at least 13 ps more there than on the global route, so the limit is not met yet.
The latest ``clk`` register is at 309.3 ps at SS on that route.

LVT is the main flavour (flops, most logic). SLVT is used on the clock tree, on
critical paths, on the drivers of the few routed nets over the slew limit, and
on at most 25% of the cells. RVT is used only by the ECO stage, on the few hold
paths that are still short on the routed block. That stage makes every repair by
swapping flavours (LVT to SLVT for setup and slew, LVT to RVT for hold): the
three flavours of every cell have the same size and pins, so the routed wires
stay as they are (runs eco-4 and eco-6).


Stage budget
============

At SS an LVT gate level costs 26 to 28 ps, and a flop stage leaves about 727 ps
of the 909 ps cycle after uncertainty, clock-to-output, setup and the derates.
Wire costs about 0.9 ps per um when buffered. We plan 20 levels (540 ps) for a
stage that crosses more than 50 um, which leaves about 190 ps or 200 um of wire,
and 16 levels (430 ps) for a stage that starts at an SRAM output, whose 240 ps
with derate leaves about 55 ps. The critical structures are the multiply and
reduction of the array across the matrix pairs, the interpolator's blends, and
the 768-bit matrix word. Both blends keep their Booth rows in carry-save form
and leave the final add to a stage of its own, and the horizontal blend uses one
of the two spare latency cycles for it. If placed timing misses on the
reduction, the other spare cycle goes there.


Scan and test
=============

Every flop is a scan flop (``SDFH`` cells swapped in after the floorplan) except
the twelve flops of ``spe_clock_div``: ``phase``, ``release_count[2:0]``,
``axi_reset``, ``core_reset``, ``core_port_enable``, ``axi_port_enable`` and
both stages of each of the two reset synchronizers. The scan flops are stitched
by placement into 16 chains of about equal length, 819 or 820 flops each.
``scan_in`` and ``scan_out`` are declared in the RTL with the outputs tied low,
and the stitching replaces each tie with the last flop of the chain. ``scan_en``
is the shift enable and the test enable of the clock gates. In the ``shift``
mode ``test_mode`` is 1, ``rst_n`` is held inactive by case analysis, and
``clk`` runs at 100 MHz. All flops shift on the one clock.


Verification
============

The testbench (``tb/arjuno_spe_tb.sv``) checks the block against the reference
model and prints the throughput within a line (``FIGURE mpixel_per_s``) and the
latency (``FIGURE latency_cycles``) from its workload run, which also gives the
activity for power. Its runs are named by ``+test=NAME``, and the review table in
Arjuno-SPE design review says which run covers which case. Flow scripts of our
own check utilization, pin sides, macro orientation and halos, routing layers,
the SLVT share, insertion delay and the scan chains, and a four-state Icarus run
checks that no control output is unknown after reset.

The RTL is frozen at commit dd0c786, on which the bench passes all runs with
99.7% line and 99.6% branch coverage. A later RTL change needs a reason from a
report, a review finding or a failing test, and that reason goes with it.

The size, delay and power figures above are planned unless a run is named with
them, and those that rest on the SRAM Liberty are estimates. The runs are
recorded in ``runs/``.
