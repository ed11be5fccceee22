====================
Arjuno-SPE interface
====================

The block has a pixel input stream and a pixel output stream on ``clk``, an
AXI4-Lite slave with a level interrupt on ``clk_axi``, and clock, reset and
scan ports. This document gives what is seen at those ports. The arithmetic
behind the pixel data, the frame rules and the timing of the start sequence are
in Arjuno-SPE design plan. A cycle is a ``clk`` cycle and an AXI cycle a
``clk_axi`` cycle (two ``clk`` cycles).


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 26 7 8 11 48

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - whole-block reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - reset of the AXI slave and register file, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test, makes ``clk_axi`` equal to ``clk``
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable and test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - scan chain outputs; in functional mode they follow the last flop of
       each chain
   * - ``pix_in_valid``
     - in
     - 1
     - ``clk``
     - input beat valid
   * - ``pix_in_ready``
     - out
     - 1
     - ``clk``
     - input beat taken (registered, low during ``rst_n``)
   * - ``pix_in_data``
     - in
     - 192
     - ``clk``
     - band b (0 to 15) in bits 12b+11:12b, unsigned
   * - ``pix_in_sof``
     - in
     - 1
     - ``clk``
     - first beat of a frame
   * - ``pix_in_eol``
     - in
     - 1
     - ``clk``
     - last beat of a line
   * - ``pix_out_valid``
     - out
     - 1
     - ``clk``
     - output beat valid (registered, low during ``rst_n``)
   * - ``pix_out_ready``
     - in
     - 1
     - ``clk``
     - output beat taken
   * - ``pix_out_data``
     - out
     - 48
     - ``clk``
     - channel c (0 to 2) in bits 16c+15:16c, unsigned U12.4
   * - ``pix_out_sof``, ``pix_out_eol``
     - out
     - 1
     - ``clk``
     - flags of the input beat
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - ``clk_axi``
     - write address handshake
   * - ``s_axi_awaddr``, ``s_axi_awprot``
     - in
     - 12, 3
     - ``clk_axi``
     - byte address, protection (ignored)
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - ``clk_axi``
     - write data handshake
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - ``clk_axi``
     - write data and byte strobes
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - ``clk_axi``
     - write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``clk_axi``
     - ``00`` OKAY, ``10`` SLVERR
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - ``clk_axi``
     - read address handshake
   * - ``s_axi_araddr``, ``s_axi_arprot``
     - in
     - 12, 3
     - ``clk_axi``
     - byte address, protection (ignored)
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - ``clk_axi``
     - read data handshake
   * - ``s_axi_rdata``, ``s_axi_rresp``
     - out
     - 32, 2
     - ``clk_axi``
     - read data and response
   * - ``irq``
     - out
     - 1
     - ``clk_axi``
     - level interrupt
   * - ``axi_phase``
     - out
     - 1
     - ``clk``
     - high in each cycle that ends with a rising edge of ``clk_axi``

The AXI ready and valid outputs (``awready``, ``wready``, ``bvalid``,
``arready``, ``rvalid``) and ``irq`` are registers gated with ``rst_n`` and
``axi_rst_n``. ``pix_in_ready`` and ``pix_out_valid`` are registers gated with
``rst_n``. Because the gating is direct, these outputs drop in the cycle in which the
reset asserts.


Pixel streams
=============

Both streams follow the AXI4-Stream handshake. A beat moves in a cycle in which
valid and ready are both high, and the side that drives valid holds it and the
data until then. The block holds ``pix_out_valid``, ``pix_out_data`` and the
flags until ``pix_out_ready``. Output beats come in input order, one per input
beat, with the flags of that beat.

When ``pix_in_ready`` may rise, the exact latency, the rate, the hold-off after
a line end and the start sequence at a frame start are specified in Arjuno-SPE
design plan (Pixel path and Frame sequencing). Back-pressure at the output stops
the input and does not drop pixels. The latency of 11 cycles (10 at
``NUM_MAC`` 24) holds for each pixel whose output is not back-pressured. A pixel
held up only because an earlier one was back-pressured is valid in the cycle
after the earlier pixel's output handshake, or at its own 11 (10) cycles if that
is later.


Register map
============

Registers are 32 bits wide in a 4 KB space. Address bits [1:0] are ignored.
Bits outside the fields read as 0 and ignore writes. Accesses are RO (read
only), RW (read and write) and W1C (writing 1 clears the bit).

.. list-table::
   :header-rows: 1
   :widths: 11 15 8 16 50

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5350_4501
     -
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0000
     - [0] ``ENABLE``, [1] ``MODE`` (0 adaptive, 1 fixed), [2] ``SET``,
       [6:4] ``FIXED_INDEX``, [8] ``COMMIT``
   * - 0x008
     - ``GEOMETRY``
     - RW
     - 0x00F0_0140
     - [10:0] ``TILE_W``, [26:16] ``TILE_H``, each 8 to 1,024
       (reset 320 and 240)
   * - 0x00C
     - ``ITERATIONS``
     - RW
     - 0x0000_0100
     - [9:0] K, 1 to 1,023
   * - 0x010
     - ``ALPHA``
     - RW
     - 0x0000_0010
     - [8:0] 0 to 256, blend factor ``ALPHA`` / 256
   * - 0x014
     - ``STEP0``
     - RW
     - 0
     - [15:0] ``STEP`` of set 0
   * - 0x018
     - ``BETA0``
     - RW
     - 0
     - [15:0] ``BETA`` of set 0
   * - 0x01C
     - ``STEP1``
     - RW
     - 0
     - [15:0] ``STEP`` of set 1
   * - 0x020
     - ``BETA1``
     - RW
     - 0
     - [15:0] ``BETA`` of set 1
   * - 0x024
     - ``STATUS``
     - RO
     - 0
     - see below
   * - 0x028
     - ``EVENTS``
     - W1C
     - 0
     - see below
   * - 0x02C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [6:0], same bits as ``EVENTS``
   * - 0x030
     - ``FRAME_COUNT``
     - RO
     - 0
     - [15:0] frames started by sof, [31:16] statistics banks dropped, both
       wrapping
   * - 0x800 to 0xFFF
     - set window
     - RW
     -
     - see Set memory window

The reset value of ``ITERATIONS`` (256) is ``DEFAULT_ITERATIONS`` of the RTL
package, which the reference model's fit run sets (Arjuno-SPE design plan,
Default K and the bench basis sets).

Configuration and COMMIT
------------------------

``CTRL``, ``GEOMETRY``, ``ITERATIONS`` and ``ALPHA`` are the configuration. A
write changes the register at once, but the core keeps its own copy and takes
the registers only at a frame start, and only when ``COMMIT`` is pending.
Writing ``CTRL`` with bit 8 set requests the copy. The bit then reads 1 until
the copy is done, and writing 0 to it does nothing. While it is pending, writes
to the four configuration registers are refused, so the set of values that a
frame start copies is the one that software committed. ``COMMIT`` can be
written together with the other ``CTRL`` fields in one write. With no input
beats, a pending ``COMMIT`` stays pending.

A typical start after reset loads set 1 through the window, writes ``STEP1``
and ``BETA1``, then writes ``CTRL`` with ``ENABLE``, ``SET`` = 1 and
``COMMIT``, and polls ``CTRL`` or ``STATUS`` until ``COMMIT`` reads 0. Set 0 is
the core's set after reset, and a set cannot be written while it is in use (see
Responses).

``STEPn`` and ``BETAn`` are not part of the copy. A pass takes them from the
registers when it starts, and the in-use rule keeps them stable while their set
is in use.

STATUS
------

``STATUS`` is read directly from the core, except bit 0.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - bit
     - meaning
   * - 0
     - ``COMMIT`` pending
   * - 1
     - core ``ENABLE``
   * - 2
     - core ``SET``
   * - 3
     - an estimation pass is running
   * - 4
     - set of the running pass
   * - 5
     - a matrix bank is active
   * - 6
     - number of the active matrix bank
   * - 7
     - core ``MODE``

EVENTS and interrupt
--------------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - bit
     - name
     - set when
   * - 0
     - ``LINE_SHORT``
     - an eol comes before beat 12 ``TILE_W`` - 1
   * - 1
     - ``LINE_LONG``
     - a line reaches beat 12 ``TILE_W``
   * - 2
     - ``FRAME_SHORT``
     - a sof comes before the frame end
   * - 3
     - ``FRAME_LONG``
     - the first beat after the frame end is taken
   * - 4
     - ``STATS_DROPPED``
     - a READY statistics bank is reclaimed
   * - 5
     - ``PASS_DONE``
     - an estimation pass has written tile 107
   * - 6
     - ``BANK_SWITCH``
     - a matrix bank becomes active

The bits are sticky until cleared by a write of 1. The detailed rules of the
four frame errors are in Arjuno-SPE design plan, Frame geometry and errors.
``irq`` is high while ``EVENTS & IRQ_ENABLE`` is nonzero, in the same AXI cycle
as the register bits. It is level-sensitive and stays high until software
clears the bits or disables them.

Each event is registered in the core and held for two cycles, so its bit, and
``irq`` where enabled, is set at the first ``clk_axi`` edge two or three cycles
after the ``clk`` edge of its cause. That edge is the handshake of the beat for
``LINE_SHORT``, ``LINE_LONG`` and ``FRAME_LONG`` and the edge that writes tile
107 for ``PASS_DONE``. For the other three it follows the sof beat that starts
the frame: the first edge that samples that beat valid for ``FRAME_SHORT``, the
next edge, where steps 1 to 3 of the start sequence begin, for ``BANK_SWITCH``
and a reclaimed READY bank, and the third edge after it, where step 5 begins,
for a READY bank taken for the new frame (both ``STATS_DROPPED``). An event or
a frame start that arrives while ``axi_rst_n`` is active, or before the AXI
domain has left it (three cycles after the first edge that samples the pin
high), is lost and not counted.


Set memory window
=================

The upper half of the space maps the set memory, 64 words of 256 bits, as 32-bit
lanes. The byte address of lane l (0 to 7) of word n (0 to 63) is
0x800 + 32 n + 4 l, where n = {set, word[4:0]} and lane l holds bits
32 l + 31 : 32 l of the word. So set 0 occupies 0x800 to 0xBFF and set 1 0xC00
to 0xFFF. The word layout (basis spectra in words 0 to 7, matrix rows in words
8 + 3k + c) is given in Arjuno-SPE design plan, Memories. Two 16-bit values
share a lane, band 2i in the low half and band 2i + 1 in the high half.

For example, band 5 of basis spectrum 2 in set 1 is word 32 + 2 = 34, lane 2,
bits [31:16], at 0xC48. Row 1 of matrix 3 in set 0 is word 8 + 9 + 1 = 18, at
0xA40 to 0xA5C.

A window write is a read-modify-write of the whole 256-bit word in which only
the strobed bytes of the addressed lane change, and it is atomic with respect to
the solver and the former. A window read returns the addressed lane. The window
contents are not initialized and survive both resets.


Channel behaviour
=================

* The slave takes a write only with its address and data together. ``awready``
  and ``wready`` are one signal, raised for one AXI cycle in the cycle after one
  in which ``awvalid`` and ``wvalid`` were both high, while no write is
  outstanding. A write is outstanding from its handshake until its response is
  taken, and a write whose response is taken at an edge still counts as
  outstanding at that edge.
* ``arready`` is raised for one AXI cycle in the cycle after one in which
  ``arvalid`` was high, while no read is outstanding. A read is outstanding
  from its handshake until its response is taken, and a read whose response
  is taken at an edge still counts as outstanding at that edge.
* A register write takes effect at its handshake edge, and ``bvalid`` is high
  from the following AXI cycle. A register read samples the register at the
  handshake edge, and ``rvalid`` is high from the following AXI cycle.
* A window access answers when the core side has done it, at most 16 AXI cycles
  after the handshake.
* Responses stay valid with their data until ``bready`` or ``rready``. Reads and
  writes are independent and may be outstanding at the same time.

With ready always high at the master, a register access takes three AXI cycles
per channel (valid seen, handshake, response).


Responses
=========

.. list-table::
   :header-rows: 1
   :widths: 64 16 20

   * - access
     - response
     - effect
   * - read of a register or the window
     - OKAY
     -
   * - read of an unmapped address (0x034 to 0x7FC)
     - SLVERR
     - read data 0
   * - write to an unmapped address
     - SLVERR
     - none
   * - write to ``ID``, ``STATUS`` or ``FRAME_COUNT``
     - SLVERR
     - none
   * - write to ``CTRL``, ``GEOMETRY``, ``ITERATIONS`` or ``ALPHA`` while
       ``COMMIT`` is pending
     - SLVERR
     - none
   * - write that leaves ``TILE_W`` or ``TILE_H`` outside 8 to 1,024, K at 0, or
       ``ALPHA`` above 256
     - SLVERR
     - none
   * - write to ``STEPn``, ``BETAn`` or the window of set n while set n is in
       use
     - SLVERR
     - none
   * - any other write, ``wstrb`` = 0 included
     - OKAY
     - strobed bytes written

The checks use the value after the strobes are applied. The refusals by address
and by state (unmapped, read only, ``COMMIT`` pending, set in use) apply to a
write with ``wstrb`` = 0 as to any other, and otherwise such a write changes
nothing and answers OKAY.

Set n is in use when the core is enabled and n is the core's ``SET``, or when a
pass is running and n is the pass's set (``STATUS`` bits 1 to 4). After ``rst_n``
the core is disabled, so both sets can be loaded before the first commit. The check is made at the write's
handshake. A window write whose set is not in use then is done even if a frame
start selects that set before the core side has done it. Software must therefore
not write a set while a ``COMMIT`` that selects it is pending, because a pass
that starts right after the copy could read the set before and after the write.


Collisions
==========

Where two requests can meet on one address or resource, the outcome is:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - AXI read and write of one register handshaken at the same AXI edge
     - the read returns the value before the write
   * - AXI read and write of one window word taken together
     - the core side does the read first and returns the old value
   * - AXI read of a window word taken after a write to it was taken
     - the new value if the read is taken once the write's response is valid,
       and before that the old or the new one, since the core side does a
       waiting read first
   * - AXI read and write of different window words
     - order free, each word's result is the same either way
   * - AXI read of a register at the edge at which the core changes it
       (event, ``COMMIT`` clear, status)
     - the read returns the value before the edge
   * - W1C of an ``EVENTS`` bit at the edge at which the same event arrives
     - the bit stays set
   * - window, ``spe_solver`` and ``spe_former`` on the set memory
     - round robin, starting with the solver after reset and passing the
       turn on in the order solver, former, window. A window read-modify-write
       holds the memory for its two cycles. A window access waits at most two
       grants (two cycles), and its completion stays within the 16 AXI cycle
       bound. The order of grants does not change a result, because a window
       write cannot touch a set in use
   * - window write to a set in use
     - SLVERR, nothing changes
   * - ``spe_interp`` and ``spe_former`` on the matrix memory
     - the interpolator goes first and the former waits. They work on
       different banks, and the order is free for the data
   * - ``spe_stats`` and ``spe_solver`` on the statistics memory
     - statistics go first and the solver waits. They work on different banks
   * - ``COMMIT`` and a frame start
     - a ``COMMIT`` pending in the first cycle in which the sof beat is valid
       is taken by that frame, one set later by that frame or the next
   * - register writes and a running pass
     - the pass keeps the values it latched at its start, and later writes
       apply from the next pass
   * - ``axi_rst_n`` and a window access
     - see Resets


Resets
======

``rst_n`` resets the whole block and ``axi_rst_n`` the AXI slave, the register
file and the core side of the window. Their minimum lengths, the release order
and the first cycle in which each port may accept a transfer are in Arjuno-SPE
design plan, Clocks and resets. The port outputs named under Ports drop as soon
as their reset asserts, and no response from before a reset is ever given after
it.

The AXI logic sees ``axi_rst_n`` only through its synchronizer, two to three
cycles after the pin. In that time the ready outputs are already low at the
pins, but the slave may still take a request at up to two ``clk_axi`` edges
that the master never saw accepted. Such a register write is overwritten by the
reset. Such a window write is treated like any window access caught by the
reset. A window access caught by the reset ends as follows:

* a read is abandoned and returns nothing,
* a write whose read has not been granted is abandoned and the word is
  unchanged,
* a write whose read has been granted completes its write cycle, and its
  response is dropped.

So after ``axi_rst_n`` the addressed word holds either its old value or the
written one, never a mix. The same holds for ``rst_n``. To avoid the
uncertainty, the master should finish its transfers before asserting either
reset.

``axi_rst_n`` alone leaves the pixel path, the core's copy of the
configuration, the bank states and any pass in flight as they are, and it
clears a pending ``COMMIT``. It also returns ``STEP0`` to ``BETA1`` to 0, and a
pass that starts afterwards uses those zeros. The weights then stay 0, each
tile is dark, and the matrices keep their previous values (or take the fixed
matrix, without a previous one), so the output holds still. Because the core's
set stays in use while the core is enabled, software recovers by committing
``ENABLE`` = 0 (taken at the next frame start), reloading ``STEP`` and ``BETA``,
and committing ``ENABLE`` = 1 again.
