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
