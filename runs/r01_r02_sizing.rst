.. ============================================================================
.. r01_r02_sizing.rst  First synthesis of both levels and the branch count
.. ============================================================================

==========================================
R01 and R02: First Synthesis and Sizing
==========================================

The specification sets ``ROW_BRANCHES`` once, after the first synthesis of
both levels, to the value (2 to 4) whose total comes nearest 101,000
instances. Both levels were synthesized with ``make quadrant-synth top-synth``
on the complete RTL, once at 4 branches (R01) and once at 2 (R02). The counts
are Yosys's mapped cells, SRAMs included and the four quadrant instances of
the top excluded, before scan flops are swapped in.

The counts are given below.

====================  ================  ================
Figure                R01, 4 branches   R02, 2 branches
====================  ================  ================
quadrant cells        26,976            16,590
quadrant flops        7,003             4,500
quadrant area (um2)   9,612             8,039
top cells             16,277            16,286
top flops             4,202             4,204
total of both levels  124,181           82,646
distance to 101,000   23,181            18,354
====================  ================  ================

Two branches come nearest, so ``mossbank_pkg`` now sets ``ROW_BRANCHES`` to 2.
Each branch owns two banks, staging takes 8 cycles, and the top has 8 row
branches of 120 bits. The quadrant and top outlines were recomputed from R02
with ``make flow-outline``: the top core is 475.632 x 157.680 um (3:1, 53.3%)
and the quadrant core 92.448 x 142.560 um (61.0% of cells and SRAMs).

Nothing was padded and no function was cut. The R01 counts come from the
flow's synthesis logs of that run, which are not kept; the R02 counts come
from ``build/mossbank_quadrant/reports/synth_stat.txt`` and
``build/mossbank/reports/synth_stat.txt``.
