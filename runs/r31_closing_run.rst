.. ============================================================================
.. r31_closing_run.rst  make signoff from a clean checkout of 916c189
.. ============================================================================

==============================================
R31: make signoff from a Clean Checkout
==============================================

``make signoff FLOW_THREADS=10 SIGNOFF_JOBS=12`` ran in a clean clone of
commit ``916c189``, with an empty build folder, from 19:12 to 22:44 UTC
(211 minutes). Against R28 the commit brings the repair round fixes of
``aa21776`` (the database written after each route, a first round always,
marker nets routed again) and the third marker pass of R30, and the
tightened testbench runs ``ring``, ``switch`` and ``loads``. Both levels gave
SIGNOFF PASS, and flat timing passed all 150 of its items.

Stages
======

The figures of each stage are given below, at SS, as the flow's own reports
give them.

==================  ============  ============  ============  ============
Stage               Quadrant WNS  Quadrant      Top WNS       Top
                    (ps)          time (s)      (ps)          time (s)
==================  ============  ============  ============  ============
placement           +43.2         58            +139.4        116
clock tree          +96.4         236           -15.6         933
global route,       +50.6         1,436         +92.3         1,332
repaired
repair round,       +21.9         3,284         +53.9         2,672
extracted before
final               +57.9         21            +64.3         23
==================  ============  ============  ============  ============

The quadrant repeated R30 up to the route of its second round, which left
the same M4 spacing marker of ``net1525`` beside bank 2's SRAM. The two
passes of the net alone kept it, and the third pass routed 66 nets again,
after which the router's own check still reported one marker at the same
place.

.. code-block:: text

   eco: round 2, 1 router markers, 66 nets routed again: net1525 _00078_ ...
   eco: round 2 ends with 1 router markers
   violation type: Metal Spacing
           srcs: net:net1525 inst:g_bank\[2\].u_context_bank.u_sram.u_macro
           bbox = (64.0240, 89.0400) - (64.0690, 89.0640) on Layer M4

Sign-off's routing check found no violation in the final database, where it
had found this marker in R28. The two checks disagree on that spot, and the
difference has not been traced. The top's rounds started with 24 and 3 slew
pins over the round's limit and ended with 0 router markers each.

Sign-off
========

Both levels passed the sign-off command whole.

.. code-block:: text

   SIGNOFF PASS mossbank_quadrant: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mossbank: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures are given below with R28 beside them.

===========================  ===================  ===================
Figure                       Quadrant (R28)       Top (R28)
===========================  ===================  ===================
setup WNS, SS func           +57.9 ps (+60.2)     +59.9 ps (+58.5)
hold WNS, FF                 +17.5 ps (+17.5)     +17.3 ps (+15.9)
worst slew, SS               310.4 ps (310.1)     294.4 ps (313.9)
clock pin slew, TT           30.9 ps (30.8)       26.7 ps (23.3)
port skew, SS                14.0 ps (12.9)       9.3 ps (7.9)
static IR drop               0.48% (0.48%)        1.00% (1.00%)
power on the workload, TT    37.2 mW (37.2)       180.4 mW (180.4)
standard cells               22,989 (22,989)      23,607 (23,503)
routing, DRC, LVS            pass (1 marker)      pass (20,457 markers)
===========================  ===================  ===================

The power figures rest on the typical-only SRAM models and are estimates.
``make signoff`` wrote both levels' figures to ``runs/signoff.csv``.

Own scripts
===========

Scan shift passed through all ten chains on both final databases, the
four-state check passed on the RTL and both netlists, and the target
script passed at both levels (SLVT 0.46% and 0.33%, channels 3.024 um).
Flat timing passed all 150 items, and the top's Liberty view agreed with
flat timing within 3.4 ps on every interface figure.

.. code-block:: text

   SS  func   PASS  setup slack (ps)                   56.6         >= 0
   SS  func   PASS  insertion delay (ps)               478.9        <= 600
   SS  func   PASS  skew, both levels (ps)             43.2         <= 100
   SS  func   PASS  skew, trunk taps (ps)              1.9          <= 10
   SS  func   PASS  skew, top (ps)                     26.0         <= 45
   FF  func   PASS  hold slack (ps)                    17.3         >= 0
   SS     tile outputs     hold        542.8      539.4       +3.4 1000/1000  PASS
   view-compare: PASS, tolerance 10 ps

The two correlation scripts failed, so ``make signoff`` ended with an error
although both levels passed. Layer RC missed C on M5 in the quadrant
(0.947 over 290 nets) and on M7 at the top (spread 9.7% over 22 nets).
The top's M5 and M6, which missed in R28, passed. Stage margins passed
every stage of the quadrant. At the top, placement, global route and route
passed, the clock tree missed on one endpoint and synthesis on 148
(correlation record, section 4.2).

.. code-block:: text

   synth               150    200        0      317      517      148    +222.6    +16.9     +108.0  FAIL
   cts                 135    200        0       10      210        1     +12.1   -141.1     -153.7  FAIL
   global_route         95    200        0        9      209        0      +4.7    -96.2     -102.1  PASS

Release
=======

``signoff run --release -j 4`` ran on each level in R31's clone and build
once both levels had passed, beside the own scripts, from 22:25 UTC. Both
passed, with the record compared against the rows that R31 had written.

.. code-block:: text

   SIGNOFF PASS mossbank_quadrant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS mossbank: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not run
=======

A trial of 64 router iterations in each marker pass (commit ``d7d8ce0``)
ran on a copy of R31's routed quadrant at 10 threads, pinned to five cores
beside R31. Its first pass kept the marker, and the trial was stopped when
R31's quadrant had passed sign-off. The change was reverted, so the flow at
the head of the repository is that of ``916c189``. The cause of the clock
tree stage's miss at the top (``held_record[98]``) was not measured.
