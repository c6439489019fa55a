.. ============================================================================
.. r43_mend_run.rst  First build of the mended RTL
.. ============================================================================

=====================================
R43: First Build of the Mended RTL
=====================================

``make signoff FLOW_THREADS=10 SIGNOFF_JOBS=12`` ran in a clean clone of
commit ``e50f7a6``, with an empty build folder, from 15:14 UTC. Its checkout
was moved to ``41c8caa`` at 16:07, while the quadrant's clock tree stage
ran; the two commits after ``e50f7a6`` change only the testbench and the
documents, which no stage of the flow reads. The commit holds the two
mends to release 1.3:

- the expander counts every word in read capture but a base word that the
  bypass replaces, where release 1.3 also left out any stage word read
  while the bypass select, which follows the access stage's record at
  every edge, matched a queued write;
- the AXI4 reader's ``axi_arvalid`` and ``axi_rready`` are gated by the
  core reset synchronizer's output, so that they are low from the
  assertion of ``rst_n``.

The run was stopped at 17:38 in the quadrant's clock tree stage, after
140 minutes in that stage. No database after the tree, no view and no
sign-off run exists from it. R37 took 387 s for the same stage.

Synthesis and placement
=======================

The mended quadrant synthesizes to a different netlist throughout, since
ABC maps the changed expander logic and everything around it anew. The
figures below are from the stage reports, beside those of a run of the
released RTL (commit ``13d6c77``) through the clock tree stage on the same
machine and thread count, whose stage took 396 s.

=========================  ==============  ==============
Figure                     Release 1.3     Mended
=========================  ==============  ==============
synthesized cells          16,922          17,149
placed instances           17,348          18,039
placed cell area (um2)     2,977.9         3,029.5
placement WNS at SS (ps)   +47.5           +50.9
setup repair iterations    1,200           11,444
hold buffers after tree    4,815           4,715
=========================  ==============  ==============

Neither netlist is denser in the pair channels: their north ends hold
48.6% and 55.4% cell area in the mended quadrant, against 54.4% and
54.5% for release 1.3.

Clock tree stage
================

The stage's global route, made for the re-trim of the hubs, overflowed.
A second session repeated the stage on the mended netlist up to that route
(``pre_gr.odb``) and routed it with 5 congestion iterations. The clock tree database of
release 1.3's RTL was routed with the stage's 50 for comparison.

.. code-block:: text

   mended, 5 iterations        M2 643  M3 483  M4 77  M5 260   total 1463
   release 1.3, 50 iterations  M2 0    M3 0    M4 3   M5 5     total 8
   demand                      298,690 against 279,785

The two routes ran different iteration counts, so their demands compare
only roughly. Placed, with the same route, the demands are 277,801 and
256,552 (+8.3%, below). The overflow lies in the top 15 um of both pair channels (vertical, x 15
to 30 um and 65 to 75 um, y 85 to 100 um), below the north band, and in 20
nets that the router then sends over the banks, on gcell rows that have no
horizontal capacity. With the layer adjustment at 5% instead of 15%, the
overflow falls to 242, almost all of it on four nets that cross from one
pair channel to the other over banks 1 and 2
(``g_branch[1].u_delta_expander.input_record[35]``,
``g_branch[1].u_delta_expander.access_record[46]``,
``g_branch[0].u_delta_expander.issue_record[122]`` and
``clock_root_south_net``).

The re-trim then stalled. Each delay buffer that it put in ahead of a hub
made the timer update its parasitics, and the router's incremental update
ran its congestion iterations again over every net on an overflowed edge.
The process spent more than 90 minutes in the first of these updates
(``insert_buffer_before_load``, ``updateDirtyRoutes``, ``mazeRouteMSMD``).

Trials after the stop
=====================

Each trial below was judged by a global route of 5 congestion iterations on
the placed quadrant (before the tree), against the same route on the placed
quadrants of both RTLs. The 50-iteration route of the mended stage
database is given with them.

=========================================  ==========  ==========  =========
Quadrant                                   HPWL (um)   Demand      Overflow
=========================================  ==========  ==========  =========
release 1.3's RTL, placed                  117,073     256,552     590
mended RTL, placed                         126,948     277,801     775
mended, expanders and row branches kept    \-          279,012     1,238
whole through ABC
mended, placement keeps no resizer         150,336     314,285     2,546
change of its timing-driven passes
mended, clock tree stage, 50 iterations    \-          314,113     1,588
=========================================  ==========  ==========  =========

The placement HPWL of the mended RTL is 8.4% higher, and most of the
difference lies on the nets of buffers that the timing-driven global
placement puts in and keeps (1,896 such nets against 1,430, 54,672 um
against 36,679 um of HPWL). Its second timing-driven pass put in 1,078
buffers against 612. Keeping each branch's expander and row branch whole
through ABC, so that no logic is shared between the branches, gave 17,455
cells and no less demand. Placement without the kept resizer changes was
worse on every figure (setup at placement -143.7 ps). Neither change was
kept, and the 50 congestion iterations of the stage do not remove the
overflow.

What is open
============

The mended netlist does not route in the quadrant's pair channels at the
margin that release 1.3's did, and the clock tree stage cannot finish on
an overflowed route. No cure was tried in a full build. The next run needs
one of these, judged at global route first:

- less demand at the north ends of the pair channels, where the bank
  interfaces meet the north band;
- the four nets that cross over banks 1 and 2 kept within their branch's
  half;
- a re-trim that does not reroute an overflowed database for each buffer.

Nothing of this run was signed off. The bench, coverage and mutants of the
mended RTL passed at both levels outside it (commits ``0fcda1b`` and
``41c8caa``).
