Synthesis mapping
=================

The first flat synthesis of the full RTL gave 116,258 cells, over the 98,000-cell ceiling of the
sign-off limits. It used Booth multipliers, Kogge-Stone carry chains and an ABC script that maps
with ``map``, then buffers and sizes (``buffer``, ``upsize``, ``dnsize``). Two causes showed up.

Unpacked arrays written per lane (``low_product[NUM_MAC]`` in ``spe_array`` and others) were
inferred as memories and mapped to decoders and multiplexers. Every memory of the design is a
macro, so ``read_slang`` now runs with ``--no-implicit-memories``.

The mapping itself doubled the arithmetic. We compared mappings on ``spe_array`` alone, the
largest datapath, at the slow corner with ideal wires, 30 ps uncertainty and 5% derates:

==========================================  ======  ==============
mapping of spe_array                        cells   worst slack
==========================================  ======  ==============
Booth, Kogge-Stone, ABC ``map`` script      43,724  +252 ps
no Booth, Kogge-Stone, ABC ``map`` script   35,652  +349 ps
no Booth, Kogge-Stone, ABC ``&nf`` script   22,913  +254 ps
no Booth, Kogge-Stone, plain ``map``        47,729  +314 ps
==========================================  ======  ==============

``&nf`` maps for delay and then recovers area, and it kept the slack of the Booth run at half
the cells. Booth brings nothing with a 6-bit multiplier operand. The flow now uses
``flow/scripts/abc_delay.script`` (``&dch``, ``&nf``, then buffering and sizing) without Booth,
and the whole design came to 91,680 cells, then 89,711 on the current RTL.

Not checked: the ``&nf`` mapping against the ``map`` script on the whole design after placement;
the comparison above is one unit with ideal wires.
