.. ============================================================================
.. index.rst  Run table of both levels
.. ============================================================================

======================
Mossbank-CCU Run Table
======================

Each run that decided something is listed below with the stage it reached and
its figures, newest last. Slack is at SS in mode func, hold is the worst of SS
and FF, overflow is the global router's total, and area is the standard cell
area without taps and fill. A dash means that the stage did not produce the
figure. Each run has a record of its own in this folder, R35 and R36 within R34's.

====  ==========================  ==========  =========  =========  ========  =========  =========  ==========
Run   Level and purpose           Stage       WNS (ps)   TNS (ps)   Hold      Overflow   DRC        Area (um2)
====  ==========================  ==========  =========  =========  ========  =========  =========  ==========
R01   both, sizing at 4 branches  synthesis   -          -          -         -          -          see record
R02   both, sizing at 2 branches  synthesis   -          -          -         -          -          see record
R03   quadrant, placement         placement   +7.7       0          -         56         -          2,987
R03   top, placement              placement   +144.7     0          -         -          -          2,753
R04   quadrant, clock tree        clock tree  +38.6      0          +10.7     -          -          3,695
R05   quadrant, route and GDS     GDS         -251.2     -10,896    +8.7 SS   220        94         3,693
R06   top, trunk and own tap      clock tree  -          -          -         -          -          3,504
R07   top, route and GDS          GDS         -122.2     -628       +11.7 SS  0          51         3,504
R08   quadrant, column chains     GDS         -47.3      -2,531     +15.3 FF  0          13         3,800
R09   quadrant, whole new route   GDS         -91.1      -1,219     +6.1 FF   117        26         3,800
R10   top, on routed quadrant     GDS         -47.7      -2,301     -14.6 FF  0          0          3,782
R11   quadrant, read valid copy   placement   +40.7      0          -         -          -          see record
R12   top, straps on R09          GDS         -169.8     -          -         -          4          see record
R13   quadrant, scripted tree     route       -29.7 GR   -145 GR    +16.1 FF  0          0          see record
R14   top, clock on R09           route       -18.8      -          +6.1 FF   0          0          see record
R15   top, port strip on R09      GDS         +14.0      -          -60.4 FF  -          -          see record
R16   quadrant, repair trials     repair      -24.9      -1,194     +14.3     56         0          3,800
R17   quadrant, rebuild           GDS         +49.9      0          +17.0 FF  53         0          3,605
R18   top, rebuild on R17         GDS         +72.9      0          +18.0 FF  0          0          3,462
R19   quadrant, slew on R17       GDS         +64.0      0          +17.0 FF  96         0          see record
R20   top, trial on R17 views     GDS         -7.0       -7.0       +12.3 FF  0          0          see record
R20b  top, second repair round    GDS         +64.7      0          +18.9 FF  0          0          see record
R21   quadrant, make signoff      GDS         +69.5      0          +16.9 FF  66         0          3,623
R21   top, make signoff           GDS         +65.7      0          +16.6 FF  0          0          3,482
R22   top, port clock on R21      repair      +67.0      -          +16.5     -          -          stopped, see record
R23   top, gate groups on R21     GDS         +41.4      0          +17.8 FF  0          0          3,508
R24   quadrant, make signoff      GDS         +69.5      0          +16.9 FF  66         0          3,623
R24   top, make signoff           GDS         +64.5      0          +18.0 FF  0          0          3,504
R25   both, views from R21        views       -          -          -         -          -          see record
R26   top, third round on R24     GDS         +61.7      0          +18.1 FF  -          fails      see record
R27   quadrant, make signoff      repair      +21.9      -          +11.2     -          -          stopped, see record
R28   quadrant, make signoff      GDS         +60.2      0          +17.5 FF  77         1          3,625
R28   top, make signoff           GDS         +58.5      0          +15.9 FF  0          20,457     3,499
R29   both, round fixes on R28    GDS         +58.5      0          +15.9 FF  0          0          see record
R30   quadrant, make signoff      repair      +21.9      -          +11.2     77         1          stopped, see record
R31   quadrant, make signoff      GDS         +57.9      0          +17.5 FF  77         0          3,625
R31   top, make signoff           GDS         +59.9      0          +17.3 FF  0          0          3,511
R32   quadrant, repeat, fitted    GDS         +57.9      0          +17.5 FF  77         0          3,625
R32   top, repeat, fitted         GDS         +59.9      0          +17.3 FF  0          0          3,511
R33   both, load rate checks      mutants     -          -          -         -          -          see record
R34   quadrant, judgement run     GDS         +145.1     0          +17.2 FF  47         0          3,614
R34   top, judgement run          GDS         +69.1      0          +19.1 FF  0          1          3,533
R35   quadrant, clock re-trim     route       +49.1      0          +13.9     47         0          3,605
R36   quadrant, hub re-trim       route       +92.3      0          +14.7     46         0          3,599
R37   quadrant, closing run 1.1   GDS         +147.7     0          +17.2 FF  46         0          3,617
R37   top, closing run 1.1        GDS         +57.0      0          +15.7 FF  0          0          3,541
R38   quadrant, judgement run     GDS         +147.7     0          +17.2 FF  46         0          3,617
R38   top, judgement run 1.2      GDS         +62.7      0          +17.2 FF  0          0          3,541
R39   top, cure trials on R37     route       +98.8      0          -         0          0          see record
R40   quadrant, cure run          GDS         +138.5     0          +17.0 FF  67         0          3,638
R40   top, cure run               GDS         +64.8      0          +15.0 FF  0          0          3,530
R41   quadrant, ECO 1 run 2       round       -4.4       -          +14.4 FF  -          3          see record
R42   quadrant, ECO 1 run 5       route       +65.0      0          +16.4 FF  -          5          see record
R42   quadrant, ECO 1 run 6       GDS         +82.8      0          +14.3 FF  -          10         3,715
R43   quadrant, mended RTL        clock tree  -          -          -         1,463      -          see record
R44   quadrant, mended, 5% free   repair      +115.5     0          +13.0     0          45         see record
R45   quadrant, pin-edge reserve  route       +151.3 GR  0          +16.1     83         1          3,679
R45   quadrant, repair round 1    repair      +132.7     0          +16.2     -          11         see record
R46   quadrant, M5 over banks     GDS         +150.4     0          +14.7     0          3          see record
R47   quadrant, repeat of R46     route       +161.8 GR  0          +17.0     0          1          see record
R48   quadrant, marker stage      GDS         +142.2     0          +45.7 SS  0          0          3,698
R49   quadrant, ring leaves       GDS         +137.7     0          +44.7 SS  1          0          3,699
R50   top, make signoff on R49    GDS         +42.2      0          +17.0 FF  0          0          3,526
====  ==========================  ==========  =========  =========  ========  =========  =========  ==========
