.. ============================================================================
.. r22_port_clock_pass.rst  Port register clock step tried on R21's top
.. ============================================================================

=============================================
R22: Port Register Clock Step on R21's Top
=============================================

R21's top failed the sign-off command on one port register,
``g_link[0].u_link_transmitter.held_record[62]_reg``, whose clock arrived
66.4 ps after the mean of the port registers at SS. The repair round of
commit ``4ae6fcb`` moves such a register's clock pin onto the input net of
its leaf buffer. It was run at 8 threads on a copy of R21's top, starting
from its ``eco.odb`` as rounds 3 and 4 (``FLOW_ECO_INPUT=eco
FLOW_ECO_FIRST_ROUND=3``).

Result
======

Both rounds found the register late by the flow's own measure and moved it.

.. code-block:: text

   eco: round 3 starts with 0 slew pins over the limit, setup 68.4 ps, hold 16.6 ps
   eco: port register g_link[0].u_link_transmitter.held_record[62]_reg clock at 560.2 ps, mean 485.3 ps
   eco: round 3, 14 cells new, moved or resized, 30 nets to route again
   eco: round 4 starts with 0 slew pins over the limit, setup 67.0 ps, hold 16.5 ps
   eco: port register g_link[0].u_link_transmitter.held_record[62]_reg clock at 527.3 ps, mean 485.3 ps
   eco: round 4, 5 cells new, moved or resized, 12 nets to route again
   Error: eco.tcl, 402 can't read "before_figures": no such variable

The flow counts 981 port registers, where the sign-off command counts 315,
so its mean (485.3 ps) lies above the command's (457.2 ps), and the first
move, 33 ps, left the register 42 ps after the flow's mean, over its 40 ps
window. The second round therefore moved it once more, to the gate's own
output net.

The stage then stopped after its last detailed route, before it wrote its
database, because the figures of the round before the repairs were kept for
round 1 only. The fix keeps them for the first round of the pass (commit
``98d8aa0``). No database, sign-off or flat timing came from this
run.

Not checked
===========

Whether the move passes the sign-off command's port skew, and what it does
to hold on the paths from that register, is not known. The step does not
touch the late branch itself, so the top's own skew in flat timing
(98.0 ps in R21, share 45 ps) would stay open.
