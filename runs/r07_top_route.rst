.. ============================================================================
.. r07_top_route.rst  Top routing and GDS on the quadrant views
.. ============================================================================

====================================
R07: Top Route and GDS
====================================

The top was routed from the clock tree database of R06 with ``make
top-route``, on four threads while the quadrant routed beside it. Its
database was therefore placed, clocked and repaired on the quadrant views of
the clock tree stage. The routed quadrant's views were written while the top
routed, and the top's GDS, its final timing and its sign-off read those.
The top was not built again on the routed views in the time, so its own
tap is matched to the quadrant's clock tree estimate of 322.4 ps, not to the
routed quadrant's 325.3 ps (3 ps apart).

Global routing found no overflow and wrote no congestion report, since the
top routes horizontally on M6 between the quadrants' straps. The worst path
at global route is an AXI4 input, with its 550 ps budget, into
``u_axi_reader.beat_error_reg`` (-113.1 ps at SS, TNS -680 ps). No repair
ran on the global routes.

The detailed router needed far longer than in the quadrant. Its passes took
13, 12 and 6 minutes first, and from the eleventh it alternated passes over
the stubborn tiles of about 5.5 minutes with passes over the guides of one
minute, at four threads. The markers fell as below.

.. code-block:: text

   7975  1033  774  136  102  90  65  64  64  64  49  45  45  42  42

The router ended its 20 passes at 51 markers (48 ``Rect Only`` and 3 metal
spacing, all on the double-width trunk and tap nets) after 74 minutes. The
final figures at SS, with the OpenRCX extraction, are given below.

==============================  ================
Figure                          Final
==============================  ================
cell area                       3,504 um2
utilization (quadrants in)      85.1%
WNS, TNS at SS                  -122.2 ps, -628 ps
hold at SS                      +11.7 ps
trunk taps                      263.5 to 263.7 ps
own delay buffers               7
own registers, mean at SS       615.1 ps
spread, own registers           127.1 ps
detailed route markers          51
==============================  ================

The whole sign-off run (``signoff run signoff/mossbank.toml -j 8``) showed a
fault of the clock script: the trunk's tap cells and their nets had the same
names (``clock_tap_0`` to ``3``), so Yosys refused the final netlist and
equivalence, structure, crossings, gate simulation, power and drop could
not run, and the tap nets got no parasitics. The script now names the nets
``clock_tap_net_N``. The top has not been built again with it. The
``[[timing.offset]]`` entry for the quadrant clock pins matched no register,
so the clock check did not run either. Setup misses by 118.7 ps on AXI4
inputs and hold by 34.3 ps at FF on ``axi_rdata``, both into the reader's
beat registers, and no repair has run on the routed parasitics. Every miss
stands in ``signoff/pending``. The layout picture is ``mossbank.png`` in
this folder.
