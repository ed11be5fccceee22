Trial eco-7: targeted ECO for the last hold and slew misses of signoff-6
========================================================================

Signoff-6 left two shift-mode hold misses at FF (``s_axi_awaddr[6]`` and ``[9]`` into
``u_axi_regs/write_window_address[4]_reg`` and ``[7]_reg``, -2.0 and -1.3 ps) and 31 slew pins
on the loads of ``net10314``. Neither can be mended by a threshold swap: the hold paths are RVT
throughout, and the slew comes from the wire. This trial tried the smallest change that mends
both, with the changed nets routed alone.

How it ran: a copy of the signoff-6 clone and build folder, ``make eco THREADS=8`` with
``ECO_MODE=reroute ECO_REROUTE=changed ECO_ACCESS_CHECK=0 ECO_ROUNDS=1`` and the ECO script
changed as in ``runs/eco-7.diff``: it starts from the database after the threshold swaps, and
its repair step is replaced by two ``HB1xp67`` delay cells ahead of the two D pins and one
``BUFx6f`` that takes the 31 loads of ``net10314`` east of x = 215 um; up to 12 attempts after
a DRT-1231. Beside it ran the own scripts of signoff-6.

What happened::

  ECO round 1: 6 nets changed by the repair
  [ERROR DRT-1231] Pin u_solver\/basis\[184\]_reg/SE does not have access point
  ECO round 1: DRT-1231 at u_solver\/basis\[184\]_reg/SE, net net13584 routed again
  [INFO DRT-0199]   Number of violations = 462.
  [ERROR DRT-1231] Pin u_solver\/gram\[93\]_reg/SE does not have access point
  ECO round 1: DRT-1231 at u_solver\/gram\[93\]_reg/SE, net net13489 routed again
  [INFO DRT-0199]   Number of violations = 505.
  [INFO DRT-0199]   Number of violations = 296.
  ...
  [INFO DRT-0199]   Number of violations = 278.

Each attempt starts with pin access on the whole block (about 10 minutes at 8 threads). The
first two stopped on DRT-1231 at the scan-enable pin of an untouched net, as in eco-5; the
third routed the 6 changed nets and the two scan-enable nets over the kept wires and held at
278 violations from its fifth iteration on, as eco-3 held at 280. It was stopped 56
minutes after the stage started, in the router's seventh iteration; nothing was extracted or signed off.

The result agrees with eco-3 and eco-5: on this block a route of a few changed nets pulls in
scan-enable nets of the neighbourhood, and those do not route clean over the kept wires. The
misses are better mended before routing, where the repair is free to place and route.
