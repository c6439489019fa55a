.. ============================================================================
.. r39_cure_trials.rst  Trials of the top's cures on R37's databases
.. ============================================================================

==============================================
R39: Trials of the Top's Cures on R37
==============================================

Release 1.1 (run R37) missed two correlation items at the top: the M7
capacitance, whose direct figure followed the 21 nets that the router left
on the layer, and the placement stage, on AXI4 read data registers whose
hold buffers came only after the tree. Three changes were tried on R37's
top databases at 4 threads, beside the judgement run R38, before they went
into the flow (commit ``07ae0ad``): the long nets on M6 and M7, the hold
padding at placement, and a slew and capacitance margin in the repairs. The
quadrant's R37 views served throughout.

Long nets on M6 and M7
======================

The router has no layer range for one net, so three controls were tried on
R37's ``global_route.odb``.

=========================================  ================================================
Control                                    Result
=========================================  ================================================
``write_global_route_segments``, edit,     ``read_global_route_segments`` replaces every
``read_global_route_segments``             net's route with the file's, and stops with
                                           GRT-0263 on ``net4666`` (a scan feed to
                                           ``u_quadrant3``) from a file that the router
                                           itself wrote; the guides in the database stay
                                           as they were
``global_route -start_incremental``,       the two nets came back on M2 to M4, the range
pins reconnected, range M6-M7,             being the one of the first route
``-end_incremental``
``set_nets_to_route`` with the range       the named nets alone are routed, on M6 and M7
M6-M7, ``global_route``                    with via stacks down to their pins, and every
                                           other net keeps its guides
=========================================  ================================================

The third is the one now in the flow. After it the router's own routes are
those of the long nets alone, so estimates in the same session left every
other net without wire (hold -58.5 ps), and ``read_guides`` of the written
guides gave the long nets no wire either. A new session that reads the
database estimates every net from its guides, as the stage-margins judge
does, so the detailed route moved to a session of its own.

The nets chosen are the signal nets of standard cells whose pins span
100 um or more. On R37's global routes these were 564 nets, nearly all of
them the record decoder's fanout to the ``held_record`` registers of links
0 to 2, repeated segments of the record and status buses and the scan
feeds. The route took 5 to 10 s and had no overflow. The estimates in a new
session compare as below.

===================================  =================  =================
Figure, global route estimate        R37 full route     Long nets on
                                                        M6 and M7
===================================  =================  =================
setup WNS, SS (ps)                   +110.2             +117.3
hold WNS (ps)                        +8.9               -1.6
worst slew (ps)                      335.2, ``held_     302.4, ``ring_
                                     record[28]`` D     exit_data[5]`` SI
``net3661`` wire C (fF)              30.09              36.41
``held_record[39]`` of link 0:       1118.4, +284.9     1098.9, +309.5
arrival and slack (ps)
===================================  =================  =================

The detailed router then routed the database in 3,152 s at 4 threads with
the machine shared, and ended with no marker after five passes (11,177,
1,073, 626, 30 and 0 markers, against R37's 10,772, 1,196, 909, 9 and 0).
Extracted with the flow's rules, the database gave +98.8 ps at SS and one
pin over the slew limit, ``place3750/A`` at 321.9 ps, where R37's first
extraction of the repair round counted 53 pins over it at +93.6 ps.

.. code-block:: text

   PROBE dr took 3152 s markers 0
   PROBE extracted wns_ps_SS 98.8 tns_ps_SS 0.0
   place3750/A                           320.00  321.85   -1.85 (VIOLATED)

``make layer-rc`` on that extraction, with the set-up of commit
``b285899``, gave the figures below. M7 now holds 32,462 um, 14 times
R37's, and passes with the value pooled over R32, R34 and R37.

==========  ============  ================  ==============  ========
Layer       Length (um)   Direct C (fF/um)  Set-up over     Verdict
                                            direct, C
==========  ============  ================  ==============  ========
M2          43,257        0.1743            1.000           PASS
M3          49,848        0.1567            1.021           PASS
M4          49,157        0.1842            1.064           FAIL
M5          11,861        0.1451            1.179           FAIL
M6          52,055        0.1921            1.034           PASS
M7          32,462        0.1726            1.009           PASS
signal      4,105 nets    R 1.052, C 1.033  \-              FAIL
clock       331 nets      R 1.003, C 1.051  \-              FAIL
==========  ============  ================  ==============  ========

The long nets left M4 and M5, whose neighbours are now sparser, and M5 kept
a third of its wire. ``make fit-layer-rc`` on this top and R37's quadrant
gave the values that commit ``07ae0ad`` takes: M4 C 0.1842 and M5 C
0.1451 fF/um for M2-M7, the top's signal average 2.348e-2 kohm/um and
0.1769 fF/um, and the shared clock average 3.076e-2 kohm/um and
0.1682 fF/um, which puts R37's quadrant at 0.985 and this top at 1.015.
The values that passed keep theirs. These fits rest on a route stage
database, before the repair round and fill, and the next clean run judges
them.

The route stage of commit ``07ae0ad`` was also run on R37's ``cts.odb``
with the new set-up, as a check of the scripts. It lifted 559 nets
(74,883 um) without overflow, and the detailed route session started and
read the guides, and was then stopped to free the cores.

Hold padding at placement
=========================

The padding session ran on R37's ``place.odb`` with the budget latency of
the Mossbank-CCU Implementation Flow, section 7: 478.6 ps at SS, scaled to
311.0 ps for FF. Only the AXI4 read data registers missed hold under it
(232 endpoints, worst -33.4 ps), which shows that the other hold checks
were lifted as meant.

.. code-block:: text

   [INFO RSZ-0046] Found 232 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -33.379 | -6654.370 | u_axi_reader.beat_data[187]_reg/D
       final |       0 |     435 |            0 |    +0.1% |  20.274 |   0.000 | u_axi_reader.beat_data[128]_reg/D
   [INFO RSZ-0032] Inserted 435 hold buffers.

With the new set-up, placement from R37's floorplan and then the padding
gave the figures below. Without the routed quadrant's latency the budget
of 530 ps stood in and put in 651 buffers (WNS +36.5 ps).

=========================  ===================  ==================
Figure at placement        Without padding      Padded
=========================  ===================  ==================
instances                  18,367               18,802
cell area (um2)            2,832.0              2,876.4
setup WNS, SS (ps)         +145.3               +73.8
hold WNS of the padded     \-                   +20.3
registers (ps)
=========================  ===================  ==================

Slew margin
===========

The input pins of R37's routed databases were timed at SS on the global
route estimate and on the first extraction of the repair round
(``route.spef``). For the pins that the estimate put between 200 and
320 ps, the ratio of extracted over estimated slew was 1.06 at the median
in the quadrant (332 pins) and 1.19 at the top (349 pins), with 90%
quantiles of 1.23 and 1.41. The scan feeds to the quadrants read up to
957.6 ps extracted at the top against 669.9 ps estimated, and the repair
round mends them. From these the repairs before the repair round take a
margin of 20% (Mossbank-CCU Implementation Flow, section 2.4). On R37's
floorplan it added 74 instances at placement.

Not run
=======

The three changes were not run together through the clock tree, the
repair round and sign-off here. Run R40 does that from a clean checkout.
