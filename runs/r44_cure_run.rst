.. ============================================================================
.. r44_cure_run.rst  Build and sign-off of the mended RTL
.. ============================================================================

==============================================
R44: Build and Sign-off of the Mended RTL
==============================================

``make signoff FLOW_THREADS=10 SIGNOFF_JOBS=12`` ran in a clean clone of
commit ``f147949``, with an empty build folder, from 19:29 UTC. It was stopped at 00:12 UTC in the quadrant's repair round
(stage ``eco``), whose router markers did not converge.
The commit holds the two mends to release 1.3 (run record R43) and one
change of the flow: the quadrant's global route keeps 5% of each layer free
for the detailed router instead of 15%.

The cure
========

R43 stopped in the quadrant's clock tree stage, whose global route for the
re-trim overflowed by 1,588 after its 50 congestion iterations. Its
congestion report was read by region before the change:

.. code-block:: text

   horizontal, over the banks      898 (all on edges of zero capacity)
   vertical, over the banks        343 (285 on edges of zero capacity)
   vertical, pair channel 0        201 (152 in its top 10 um, y 90 to 100)
   vertical, pair channel 1         97
   horizontal, in the channels      49

Most of the overflow lies on some twenty nets that cross from one pair
channel to the other over banks 1 and 2, where the banks leave no
horizontal track, each on about 59 gcell edges. They are nets that the
router would take round the banks through the channels' north ends, and
those ends were themselves over: 571 nets cross the top 10 um of pair
channel 0, among them the branch's write data (``access_data``, whose
encoder lies in the north band above the channel while the bank write
registers lie in it), placement buffers of the dispatch record on their
way from the link band to the north band, and hold buffers. The channels
hold no more cell area than release 1.3's (48.6% and 55.4% at their north
ends, against 54.4% and 54.5%), so the difference is wiring: the mended
netlist's placed demand is 8.3% higher (run record R43).

The same route was run on R43's repaired database (``pre_gr.odb``, the
stage's database before its route) with other layer adjustments:

=====================  ==========  ==========  ==========
Layers kept free       Threads     Overflow    Time (s)
=====================  ==========  ==========  ==========
15% (R43's route)      8           1,588       547
10%                    4           418         453
15%, channel north     4           stopped     \-
ends at 5%
5%                     4           0           59
5%                     10          0           55
=====================  ==========  ==========  ==========

The route at 5% gave the same figures at 4 and at 10 threads (wire length
212,673 um). The quadrant's signal wires take 27% of the derated tracks in
all, so the smaller reserve is felt only where the demand is high, at the
channel mouths; the detailed router then has less room there, which the
route stage below measures. A trial at 10% on R44's own clock tree
database also overflowed (343). The top keeps 15%.

Quadrant stages
===============

Synthesis, placement and scan gave R43's netlist and figures to the digit
(17,149 cells, placement WNS +50.9 ps). The clock tree stage took 1,514 s,
most of it in the setup repair after the tree (11,444 iterations), against
396 s for release 1.3's RTL on this machine.

The route stage's global route had no overflow, first or after repair
(``global_route_overflow`` 0, ``route_overflow`` 0), with setup at
+156.6 ps and hold at +15.9 ps on the repaired global routes. Detailed
routing then took 3,205 s and ended its 20 passes at 15 markers:

.. code-block:: text

   10356  2473  2414  1036  696  559  534  503  496  461  310  ...  105  61  54  44  ...  35  25  15  15

Nine of the 15 are wires against a bank's outline, at the inner corners of
banks 1 and 2 next to the pair channels' north ends (x 30 to 35 um and 60 to
65 um, y 85 to 100 um), on M2 to M4.

The repair round then went the wrong way:

.. code-block:: text

   eco: round 1 starts with 4 slew pins over the limit, setup 128.1 ps, hold 11.2 ps
   eco: round 1, 159 cells new, moved or resized, 307 nets to route again
   eco: round 1, 9 router markers, 9 nets routed again: ...
   eco: round 1, 15 router markers, 10 nets routed again: ...
   eco: round 1, 21 router markers, 433 nets routed again: ...
   eco: round 1 ends with 30 router markers
   eco: round 2 starts with 4 slew pins over the limit, setup 115.5 ps, hold 13.0 ps
   eco: round 2, 38 cells new, moved or resized, 71 nets to route again
   eco: round 2, 42 router markers, 30 nets routed again: ...
   eco: round 2, 45 router markers, 30 nets routed again: ...

Each pass that routed the marker nets again, and the third with their
neighbours within 1 um, ended with more markers than it started with. Of
the 45 markers before round 2's second pass, 36 are spacing, end-of-line
or short markers between a wire and a bank (``g_bank[1]`` or ``g_bank[2]``
``u_sram.u_macro``), all within 5 um of those two banks' inner north
corners. In R40 (release 1.3's netlist, 15% kept free) the round ended
with no marker. The run was stopped during the last pass of round 2, at
00:12 UTC, after 64 minutes in the round; no quadrant database after the
round, no view, no top level and no sign-off run exists from it.

What was learned
================

- The mended quadrant's global route closes only with less of each layer
  kept free, and the tracks that the 15% had kept were those the detailed
  router needs beside the banks' corners at the channel mouths. Lowering
  the reserve moved the quadrant's failure from the clock tree stage to the
  repair round, about 2.5 hours into the run, but did not cure it.
- The clock tree stage now finishes (1,514 s), and its re-trim brought
  the skew on global routes from 45.9 to 23.6 ps at SS.

What is open
============

The mended RTL is still not laid out or signed off. The next run needs less
wiring beside the two banks' inner north corners rather than fewer free
tracks. Candidates, each to be judged at detailed route on this run's
clock tree database before a whole run:

- the reserve kept at 15% in a band of a few um along the banks' inner
  edges at the channel mouths and 5% elsewhere (a region adjustment), so
  that the global route sends less past the corners;
- a routing blockage ring around the banks' north corners on M2 to M4;
- less demand through the mouths: the branch's write encoder placed in its
  own channel beside the bank write registers, whose 136 outputs and 128
  inputs now cross the mouth.

The quadrant's setup and hold were met at every stage reached (repair round
1 started at +128.1 ps and +11.2 ps, round 2 at +115.5 ps and +13.0 ps).
