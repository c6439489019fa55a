.. ============================================================================
.. r32_fit_run.rst  Repeat of the closing run, fitted on
.. ============================================================================

==========================================
R32: Repeat of the Closing Run, Fitted On
==========================================

``make signoff FLOW_THREADS=10 SIGNOFF_JOBS=12`` ran in a clean clone of
commit ``6c020ed``, with an empty build folder, from 07:08 UTC. The flow of
that commit is the flow of ``916c189``, which R31 built, but for two
comments. The run rebuilds the databases of the closing flow, whose own
were lost with R31's machine, so that the layer values and the stage
margins can be fitted on them (Mossbank-CCU Correlation Record, section 5).
It ran beside other jobs on a machine of 15 cores, and its stages took up to
1.6 times as long as R31's.

Repeat
======

Every stage of the quadrant gave R31's figures, and the top's final
database matched R31's in cells (23,607), area and setup slack. The figures
at SS are given below as the flow's stage reports give them.

==================  ============  ============  ============  ============
Stage               Quadrant WNS  Quadrant      Top WNS       Top
                    (ps)          time (s)      (ps)          time (s)
==================  ============  ============  ============  ============
placement           +43.2         95            +139.4        195
clock tree          +96.4         331           -12.0         1,465
global route,       +50.6         2,293         +92.3         2,065
repaired
repair round        \-            5,264         \-            4,116
final               +57.9         33            +64.3         42
==================  ============  ============  ============  ============

The quadrant's repair round ended with the same lines as R31's, the
router's marker on ``net1525`` beside bank 2's SRAM included (below).

Router marker beside bank 2's SRAM
==================================

The marker that the detailed router's check kept after the quadrant's
third marker pass, while sign-off's routing check passed, was traced on
copies of R32's databases with ``scripts/marker_shapes.tcl``. Bank 2's SRAM
is placed mirrored with its pin edge at x 64.024 um, and its LEF draws one
M4 obstruction over the whole macro. The technology LEF's M4 spacing table
asks 0.072 um beside shapes 0.025 um wide or wider, and the router's checker
takes the obstruction as one such shape. A VIA45 on the M5 track at
64.092 um ends its M4 enclosure at 64.069 um, 0.045 um from the
obstruction, and the marker's box is exactly that gap. A small layout
outside the repository confirmed the threshold: the checker marks gaps of
0.024 to 0.071 um against the SRAM and none at 0.072 um.

The database that the round wrote after the third pass holds no metal of
``net1525`` within 0.3 um of the box. Its nearest M4 shape lies 0.237 um
from the obstruction. The router's checker, run on that window of
``eco.odb`` and ``final.odb``, finds nothing, and sign-off's routing check,
which runs the same checker with the same rules on the written database,
passes on both. On R32's ``route.odb`` that check fails on a marker of the
same kind (``net1301`` at y 99.888 um), which the first round clears, and in
R28 it failed on ``net1525``. In the third pass the router's count fell
from 2 to 1 in iteration 12, and iterations 13 to 20 changed no wire. The
marker was most likely kept in the router's list from an earlier state of
the wires and not checked again. This was not traced inside the router.
The checks on each database are compared below.

===================  ==================  ======================  ======================
Database (R32)       Router's report     Checker on the window   Sign-off routing check
===================  ==================  ======================  ======================
``route.odb``        1, ``net1301``      1, ``net1301``          FAIL, 1 marker
``eco.odb``          1, ``net1525``      0                       PASS
``final.odb``        not run             0                       PASS
===================  ==================  ======================  ======================

The sign-off runs were ``--only routing`` runs on copies. The DRC deck reads
the GDS, in which the SRAM holds no metal, and has no wide-metal M4 rule,
so it cannot see this kind of marker. The flow's line ``round 2 ends with 1
router markers``, its ``route_drc`` figure and the third pass itself (66
nets, 9.4 minutes) therefore rest on a marker that the written database
does not hold. Checking each marker's box again on the written database
before counting it would avoid this, and it is not yet in the flow.

Clock tree margin trial
=======================

The top's clock tree stage was run again from R32's scan database with the
clock tree margin at 150 ps, which the rule of the correlation record's
section 2.2 asks for at the top, instead of 135 ps, in a clone of
``3499813`` at 4 threads. Its setup repair found 7 endpoints under the
margin where R32 found 6, resized the same 5 cells and stopped at the same
worst endpoint (``u_axi_reader.next_page[27]``, 130.6 ps, which no repair
moves further). The hold repair, the taps and the figures of the stage were
identical to R32's, down to the 22,962 instances and 0.0% SLVT. At the
clock tree the higher margin therefore costs nothing on this placement.
Its cost at global route and in the repair round was not measured.

Fits and judges on R32
======================

Sign-off's parasitics of both final databases were written by
``signoff run --only parasitics`` in a separate clone, as soon as each
level's final stage had ended, so that the fits did not wait for R32's own
sign-off runs. ``make layer-rc``, ``make fit-layer-rc``, ``make
stage-margins`` and ``make fit-margins`` then ran on R32's databases at
commit ``4b9e9c0`` of the new judges. Their figures, the layer values and
the per-level margins are given in the Mossbank-CCU Correlation Record,
section 5. Before the fit, layer RC failed C on the quadrant's M5 (0.926)
and the top's M4, M6 and M7 (0.941, 0.944, 0.804), and the stage margins
failed on the 200 worst endpoints at synthesis, clock tree and both routes
in the quadrant and at every stage at the top.

``make flat-timing`` at the same commit, on R32's final netlists and
sign-off parasitics, passed all 168 items. Its clock figures equal R31's
(insertion 478.9 ps, skew 43.2 ps, taps 1.9 ps at SS), and the shares that
it now judges are given below against the shares of the specification's
section 7.1 as derived again from R32's routed databases.

==================================  ==========  ==========  ==========  ==========
Share at SS                         Before      Now         R32 final   Verdict
==================================  ==========  ==========  ==========  ==========
trunk, to each quadrant             230         265         236.5 to    PASS
                                                            238.4
quadrant tree, from its tap         300         265         240.5       PASS
top mean against quadrants' mean    within 10   within 10   -1.8        PASS
==================================  ==========  ==========  ==========  ==========

At TT and FF the top's mean lies 9.4 and 13.7 ps below the quadrants' mean,
listed and not judged, since section 7.1 places the mean among the SS
figures.

Not run
=======

Both levels of R32 passed the sign-off command whole, as in R31, and the
figures that its ``--record`` wrote equal R31's rows of ``runs/signoff.csv``
line for line, so the committed rows stand.

.. code-block:: text

   SIGNOFF PASS mossbank_quadrant: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mossbank: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

R32's own scripts, at the commit that it built, ran on after this record
was written, and their verdicts are not given here. The cost of the fitted
margins after the repair round, and in power, was not measured, and the
values and margins have not been judged on a run that they were not fitted
on.
