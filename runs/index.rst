.. ============================================================================
.. index.rst  Run table of both levels
.. ============================================================================

======================
Mossbank-CCU Run Table
======================

Each run that decided something is listed below with the stage it reached and
its figures, newest last. Slack is at SS in mode func. A dash means that the
stage did not produce the figure. Each run has a record of its own in this
folder.

====  ==========================  ==========  =========  =========  ========  =========  =========  ==========
Run   Level and purpose           Stage       WNS (ps)   TNS (ps)   Hold      Overflow   DRC        Area (um2)
====  ==========================  ==========  =========  =========  ========  =========  =========  ==========
R01   both, sizing at 4 branches  synthesis   -          -          -         -          -          see record
R02   both, sizing at 2 branches  synthesis   -          -          -         -          -          see record
====  ==========================  ==========  =========  =========  ========  =========  =========  ==========
