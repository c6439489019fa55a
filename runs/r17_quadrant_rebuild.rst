.. ============================================================================
.. r17_quadrant_rebuild.rst  Quadrant rebuilt on the fitted set-up and new tree
.. ============================================================================

=================================================
R17: Quadrant Rebuilt on the Fitted Set-up and Tree
=================================================

The quadrant was rebuilt by make from synthesis to its views and GDS on the
changes that followed R09: the read valid copies of R11, the set-up's layer
RC and stage margins fitted to extraction (Mossbank-CCU Correlation Record),
the scripted clock tree of R13, and the repairs at global route and the
repair round on old guides of R16. Every stage ran at 8 threads, and the
whole sign-off command ran on the result with 6 jobs.

Stages
======

The figures of each stage are given below, at SS. The clock tree, global
route and route stages time placement or global-route estimates, and the
repair round and final stage time OpenRCX extraction.

===================  ==========  ==========  ==========  =========  =========
Stage                WNS (ps)    TNS (ps)    Hold (ps)   Cells      Time (s)
===================  ==========  ==========  ==========  =========  =========
placement            +21.9       0           \-          17,280     53
clock tree           +74.4       0           +19.7       22,535     368
global route         -157.9      -835        +4.2        \-         \-
global route,        +65.6       0           +20.0       22,671     1,695
repaired
repair round,        +4.3        0           +13.5       \-         \-
extracted before
final                +49.9       0           +43.3       22,784     1,908 and 27
===================  ==========  ==========  ==========  =========  =========

The first global route overflowed by 53 and put the worst path at -157.9
ps, from an expander's ``entry_state`` register in the north band to the link
receiver's ``count`` in the link band. Three repair passes on the global
routes met timing with 53 hold buffers, against 325 on R09's clock tree
(R16), and detailed routing ended with no marker. On the extraction the
repair round found one setup endpoint inside its 10 ps margin and 111 hold
endpoints inside 20 ps, and it changed 113 cells and 228 nets. Its route
ended with no marker.

Sign-off
========

The sign-off command gave SIGNOFF FAIL with 22 checks passing. Four checks
failed only because a row of ``signoff/pending`` no longer had a miss under
it: setup at SS, port skew, the M4 shorts of R09 and the short through
``delaynet_1_clk``. Those rows are removed. The misses that remain are
slew, and the run record.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 16 pins over; worst
           g_branch[1].u_delta_expander.issue_record[30]_reg/D 0.3607 ns (at most 0.32)
         fail slew/func/TT: 3 pins over; worst _23557_/B 0.3218 ns (at most 0.32)
         fail slew/func/FF: 3 pins over; worst _23557_/B 0.3225 ns (at most 0.32)

The repair round repairs slew on the extraction before it routes the changed
nets again, and no repair follows that route, so a net that the new route
made longer keeps its slew. The figures before and after are given below.

==========================  ==================  ==================
Figure                      R09                 R17
==========================  ==================  ==================
setup WNS, SS func          -91.1 ps            +49.9 ps
hold WNS, worst corner      +6.1 ps (FF)        +17.0 ps (FF)
port skew                   54.9 ps             18.8 ps
clock skew (sign-off)       \-                  37.2 ps
slew pins over, SS          53                  16
router markers              26                  0
LVS                         1 short             pass
static IR drop              0.61%               0.50%
power on the workload       38.6 mW             37.2 mW
SLVT share                  0.3%                1.2%
==========================  ==================  ==================

Not checked
===========

The incremental global routes of the repair passes wrote no congestion
report, so the stage's ``route_overflow`` of 0 is not a measurement of
them. Only the first global route's overflow (53) was read, and the
detailed route ended with no marker.

The flat timing across both levels, the layer RC and stage margin targets,
and the scan shift on this database are given with the top of R18. No row
was recorded in ``runs/signoff.csv``, because the run did not pass.
