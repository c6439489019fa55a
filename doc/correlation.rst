.. ============================================================================
.. correlation.rst  Layer RC and stage margins against extraction
.. ============================================================================

=================================
Mossbank-CCU Correlation Record
=================================

The flow estimates wire parasitics from the set-up's per-layer R and C until
the design is routed, and each stage closes setup against the period less the
uncertainty and its margin. Both are held to OpenRCX extraction and to
extracted sign-off timing. The specification's limits are given below.

==================  ====================================================  =========
Item                Held against                                          Limit
==================  ====================================================  =========
layer R and C       OpenRCX extraction of the block's routed nets         5%
stage margin        extracted setup slack, 200 worst endpoints a level    10 ps
                                                                          optimistic
==================  ====================================================  =========

The first fit was made on the quadrant of R09 and the top of R10, extracted
at the final stage. Those databases were built with the platform's layer
values and the earlier margins, before the fit, and were timed again with
the fitted set-up. The values and margins were fitted again on the rebuild
in R17 (quadrant) and R18 (top) and judged on the closing runs R24, R28 and
R31, which they were not fitted on. The values and margins in use were
fitted on R32, a repeat of the closing run R31, by the methods of sections
1 and 2 (section 5), and judged on R34, a clean ``make signoff`` of commit
``558477e`` that they were not fitted on (section 6). The two items that
missed on R34 were fitted again on R34 and judged on R37, the closing run
of release 1.1 (section 7). Commit ``b285899`` then set the top's
placement margin and M7 capacitance again, and R38 judged them (section 8).
At the top M7 missed once more, and its cure by a designed use of M6 and M7
is given in section 9, with its judgement on R40, where both targets pass
at both levels. Resistance is in ohm/um, capacitance in fF/um and
time in ps.

1. Layer RC
===========

1.1 Measurement
---------------

``scripts/layer_rc.tcl`` (``make layer-rc``) and ``scripts/fit_layer_rc.tcl``
(``make fit-layer-rc``) read the extraction through one common file,
``scripts/rc_nets.tcl``, so the judge and the fit use the same figures. The
session reads the level's final database and extracts it with OpenRCX exactly
as the final stage does (``extract_parasitics`` with the kit's rules and
default settings). Every routed net's R and C in the session must agree with
the final stage's SPEF within 0.1% (or 0.01 ohm and 0.001 fF, the printed
digits), and a net missing from the SPEF fails.

The extracted network is held in the database. Each resistor segment
(``dbRSeg``) has its resistance and grounded capacitance, and the coupling
capacitors (``dbCCSeg``) sit on its target node. A segment ends at a wire shape
whose shape id it carries, and walking each wire path in order gives every
segment the shapes that it covers. The final stage's extraction merges series
segments up to 50 ohm, across layer changes as well, so a segment can hold
wire of two layers (13.9% of the quadrant's signal C in R32). The database is
therefore extracted a second time with every shape a segment of its own
(``-max_res 0 -no_merge_via_res``). Merging only sums series segments. The
level's summed R and C must agree with the first extraction within 0.1%, and
the nets that move by more than 0.1% are counted with the largest change.

The direct figure of a layer is the sum over every segment of the level's
routed signal wire on that layer, divided by the summed centre-line length of
its shapes. R is the segment resistance less the cut resistance of any via in
the segment, and C is the grounded capacitance plus the coupling capacitance
of the segment's node, counted in full as the SPEF's total counts it. Nets of
every length count, because the set-up stands for all of a level's wire. No
value is solved for. The parts of the network that go to no layer are listed
below.

==========================  ===========================================  ==================
Part                        Treatment                                    C in R32
==========================  ===========================================  ==================
via segments                R kept apart, OpenRCX gives them no C        0
pin shapes                  not part of the net's extracted network,     0
                            a node on no segment would hold their C
segments of two layers      counted apart, none after the second         0
                            extraction
shapes on no segment        counted with their length                    0 (21 shapes of
                                                                         0.0 um)
clock nets                  summed and reported, judged by the clock     \-
                            value alone
==========================  ===========================================  ==================

A layer passes when the value in use over its direct figure lies within 5% of
one, for R and for C. A layer of the level's signal range whose figure cannot
be formed (no signal wire on it) fails as undecided, with the wire length that
it has. The stability of a figure is the relative standard deviation of the
direct figure over 30 bootstrap resamples of the level's signal nets, with a
fixed seed. It says how far the figure would move on another set of nets of
the same kind, and it is reported, not judged, because the routed nets are
the whole population that the set-up stands for and no value can change it.
That a value holds from one route to the next is shown by fitting it on one
run and judging it on the next.

The signal and clock values are judged as before. The extracted R of a net is
the sum of its wire segments less cuts and its C the total of its segments and
nodes, which the SPEF match ties to the final stage's SPEF. The estimate is
the net's whole length times the signal or clock value, and the median ratio
of estimate to extraction over the level's signal or clock nets of at least
10 um must lie within 5% of one, over at least 20 nets. Their bootstrap
spread is reported.

Two cross-checks are reported beside each layer's verdict. They do not
decide it.

* Decomposition. The values of all layers are solved at once from the
  level's signal nets of at least 10 um, so that the sum over the nets of the
  absolute value of estimate over extraction less one is least (iteratively
  reweighted least squares), with the bootstrap spread over 30 resamples and
  the number of nets with half their length on the layer.
* Nets alone. The value at which the nets with 90% of their length on the
  layer have a median ratio of one, with the other layers at the values in
  use. Beside it the report gives the part of the layer's wire that these
  nets carry and the direct figure of that part alone, which separates a
  difference of population from one of method.

The report also gives each judged layer's C per um by shape length and the
direct figures of the clock wire. The judge's settings are listed below.

=====================================  ============================
Setting                                Value
=====================================  ============================
SPEF match per net                     0.1%, or 0.01 ohm, 0.001 fF
separate segments, level's sums        0.1%
limit, value in use over direct        5%
signal and clock nets, least length    10 um
signal and clock nets, least count     20
bootstrap resamples                    30
cross-check, share alone               90%
cross-check, share counted             50%
=====================================  ============================

``make targets-faults`` shows the judge failing on bad inputs, against a run
on the untouched input that passes the same item. The cases are listed below.

=======================================  ==========================================
Bad input                                Must fail on
=======================================  ==========================================
every net's SPEF C up by 10%             SPEF match, C
every SPEF resistor up by 10%            SPEF match, R
first half of the SPEF only              SPEF match, nets missing
alternate nets' SPEF C up by 30% and     SPEF match, C
down by 23%
quadrant set-up, M2 C up by 10%          M2, C outside 5% of the direct figure
top set-up, M7 C up by 10%               M7, C outside 5% of the direct figure
=======================================  ==========================================

The alternating case leaves a layer's summed C within 5% while every net is
wrong, which only the per-net match sees. It was built to fail the spread of
the nets alone, which is no longer a verdict. The top's M7 case shows the
direct figure deciding a layer that carries few nets (22 with half their
length on it and 4 alone in R32), which the earlier judge failed on their
spread.

1.2 Fit
-------

``make fit-layer-rc`` fits each level on its own extraction, since the
capacitance of a layer depends on how densely the level routes its
neighbours, and the set-up holds one file of layer values for each signal
layer range (M2-M5 from the quadrant, M2-M7 from the top). Each layer's R and
C are its direct figure. A layer of the range without signal wire keeps the
value in use, and the fit fails on it as undecided. The fit fails as well
when the session's extraction does not match the final stage's SPEF. The
report gives the decomposed value and the value of the nets alone beside each
fitted value.

The signal value is fitted for each signal layer range as the value at which
the median ratio is one. One clock value serves both levels and is moved only
when it leaves a level more than 2.5% from one.

Sections 1.3 to 1.7 give the first fit, on R09 and R10, and the judge of
that time, which decided on the nets alone. Sections 3.1, 4.1 and 4.3 give
the refits on the decomposition, and section 5 the fit on the direct figure.

1.3 Nets left out
-----------------

The nets counted at each level are given below. Power and ground nets are not
read. Nets under 10 um are left out because their extracted R and C are
dominated by vias and pin shapes, which the estimate does not model.

======================================  ==============  ==============
Nets                                    Quadrant, R09   Top, R10
======================================  ==============  ==============
routed signal and clock nets            24,221          28,524
shorter than 10 um, left out            21,230          21,705
not in the SPEF                         0               0
without positive wire R or C            0               0
signal nets counted                     2,738           6,545
of which on no one layer (signal only)  2,206           5,489
clock nets counted                      253             274
======================================  ==============  ==============

Two layers fall short of the judge's 20 nets alone: M2 in the quadrant (14
nets) and M7 at the top (13 nets), because few nets run 90% on them. With a
share of 80% they would have 38 and 129 nets, and the first fit left them
unjudged (section 1.7). Clock nets seldom run on one layer, and their per-layer
rows in section 1.5 are not judged.

1.4 Set-up values
-----------------

The values of the first fit (R09, R10) are listed below beside the
platform's. They remain in the common file, which serves the ranges that
have no fitted file, and section 3.1 gives the values now in use. The
set-up file holds R in kohm/um.

=======  ============  ============  ============  ============  =====================
Item     Platform R    Platform C    Set-up R      Set-up C      Source
=======  ============  ============  ============  ============  =====================
M1       70.42         1e-10         70.42         1e-10         platform, not judged
M2       46.23         0.1845        29.92         0.1743        fitted R and C
M3       36.33         0.1540        31.57         0.1728        fitted R and C
M4       20.31         0.1894        18.18         0.1873        fitted R and C
M5       19.30         0.1716        19.30         0.1689        fitted C
M6       11.86         0.1761        11.86         0.2029        fitted C
M7       12.53         0.1470        12.53         0.1208        fitted C, 13 nets
M8, M9   8.4, 8.9      0.1470        8.4, 8.9      0.1470        extraction rules
signal   32.32         0.1733        28.33         0.1883        fitted, M2-M5
signal   32.32         0.1733        23.06         0.1883        fitted, M2-M7
clock    19.30, 12.53  0.1716,       30.50         0.1743        fitted, both levels
                       0.1470
=======  ============  ============  ============  ============  =====================

The platform's clock entries are those of M5 (quadrant) and M7 (top). M5 R,
M6 R and M7 R were within 2.5% of extraction and stay at the platform's
values.

1.5 Comparison
--------------

The quadrant's items of R09 are compared below. Extracted is the value at
which the median ratio is one, and Q1 to Q3 its quartiles over the nets. The
ratio is the set-up's estimate over extraction, for the platform's values
(before) and for the fitted set-up (now).

=======  ====  =========  =============  ======  ======  ======  ==========  ===============  ======  ======  ======
Item     Nets  R extr.    R Q1 to Q3     R set   before  now     C extr.     C Q1 to Q3       C set   before  now
=======  ====  =========  =============  ======  ======  ======  ==========  ===============  ======  ======  ======
M2       14    30.05      29.92, 30.21   29.92   1.514   0.996   0.1723      0.1576, 0.1950   0.1743  1.062   1.011
M3       303   31.61      31.51, 31.70   31.57   1.165   0.999   0.1805      0.1702, 0.1914   0.1728  0.866   0.959
M4       148   18.18      18.15, 18.26   18.18   1.122   1.000   0.1932      0.1727, 0.2125   0.1873  0.977   0.971
M5       67    19.07      19.05, 19.12   19.30   1.019   1.011   0.1742      0.1494, 0.1946   0.1689  0.984   0.970
signal   2738  28.33      23.98, 30.51   28.33   1.141   1.000   0.1875      0.1733, 0.1991   0.1883  0.925   1.005
clock    253   30.17      26.33, 31.64   30.50   0.640   1.011   0.1717      0.1583, 0.1883   0.1743  0.999   1.015
=======  ====  =========  =============  ======  ======  ======  ==========  ===============  ======  ======  ======

The top's items of R10 are compared below in the same way.

=======  ====  =========  =============  ======  ======  ======  ==========  ===============  ======  ======  ======
Item     Nets  R extr.    R Q1 to Q3     R set   before  now     C extr.     C Q1 to Q3       C set   before  now
=======  ====  =========  =============  ======  ======  ======  ==========  ===============  ======  ======  ======
M2       116   29.79      29.75, 29.90   29.92   1.523   1.004   0.1763      0.1503, 0.2014   0.1743  1.039   0.989
M3       274   31.53      31.42, 31.64   31.57   1.165   1.001   0.1657      0.1491, 0.1812   0.1728  0.935   1.041
M4       490   18.17      18.11, 18.24   18.18   1.124   1.001   0.1816      0.1437, 0.2121   0.1873  1.038   1.030
M5       85    19.03      19.02, 19.11   19.30   1.022   1.013   0.1637      0.1401, 0.1873   0.1689  1.045   1.030
M6       78    11.93      11.91, 11.97   11.86   0.999   0.995   0.2029      0.1856, 0.2380   0.2029  0.876   1.000
M7       13    12.55      12.54, 12.55   12.53   1.000   0.999   0.1208      0.1069, 0.1391   0.1208  1.164   1.000
signal   6545  23.06      18.98, 29.52   23.06   1.401   1.000   0.1892      0.1659, 0.2097   0.1883  0.916   0.995
clock    274   30.84      28.12, 31.42   30.50   0.406   0.989   0.1770      0.1649, 0.1860   0.1743  0.831   0.985
=======  ====  =========  =============  ======  ======  ======  ==========  ===============  ======  ======  ======

R follows the drawn width and varies by under 1% from net to net. C varies
by 10 to 20% either side of the median, since it depends on the neighbours,
so a single net can be well off while the layer's median is met.

The clock nets that run 90% on one layer are listed below against the
set-up's layer values. They are too few to judge.

==========  =====  ====  ======  ======  ========
Level       Layer  Nets  R extr  C extr  Ratio R, C
==========  =====  ====  ======  ======  ========
quadrant    M3     2     32.11   0.1874  0.984, 0.928
quadrant    M4     2     18.20   0.1733  0.999, 1.075
quadrant    M5     1     19.08   0.1126  1.011, 1.464
top         M2     1     29.94   0.1772  0.999, 0.984
top         M4     1     18.40   0.2098  0.990, 0.901
top         M6     10    11.97   0.1791  0.992, 1.131
==========  =====  ====  ======  ======  ========

1.6 Clock nets by length
------------------------

The median clock net is a leaf net of 10 to 30 um, whose pin access on M2 and
M3 sets its resistance. The longer nets run on the upper layers, as the
medians by length below show (quadrant of R09, top of R10).

==========  ==========  ====  ======  ======
Level       Length      Nets  R       C
==========  ==========  ====  ======  ======
quadrant    10 to 30    201   31.05   0.1731
quadrant    30 to 100   50    19.38   0.1710
quadrant    over 100    2     18.85   0.1374
top         10 to 30    158   31.30   0.1770
top         30 to 100   89    29.50   0.1785
top         over 100    27    13.92   0.1619
==========  ==========  ====  ======  ======

The clock value therefore overstates the R of the top's trunk, which runs on
M6 and M7, about twice. The clock tree stage estimates with this value, and
the global route stage with the layer values, which follow each net.

1.7 Result
----------

``make layer-rc``, as it then judged (nets alone only), on the R09 and R10
extraction with the fitted set-up passes all items that have 20 nets. Each
judged median ratio lies within 1.5% of one in R and within 4.1% in C. It
fails on two items, only for their number of nets:

.. code-block:: text

   FAIL  M2                  14 nets, R 0.996 median 0.995 mean, C 1.011 median 1.021 mean, too few nets, at least 20 needed
   FAIL  M7                  13 nets, R 0.999 median 0.999 mean, C 1.000 median 0.985 mean, too few nets, at least 20 needed

2. Stage margins
================

2.1 Measurement
---------------

``scripts/stage_margins.tcl`` (``make stage-margins``) times each stage
database as the flow does, at SS in mode ``func``, and compares it with the
extracted sign-off timing of the level's final database. Its stages are
described in the Mossbank-CCU Implementation Flow, section 14.3.

Each stage is judged on the 200 endpoints of worst extracted setup slack of
the level, as the specification names them, and no endpoint is left out of
that set. These figures give the verdict of ``make stage-margins``. A stage
passes when no endpoint of the set lies more than 10 ps optimistic and every
endpoint is found and constrained in the stage database.

Beside the verdict, each stage is given on a comparable set. An endpoint is
left out of the comparable set at a stage when its worst extracted path
holds a cell of one of two kinds:

* a cell that the repair round put in or resized, which is one that the
  route database does not hold, or holds with another master;
* a hold buffer that the stage database does not hold.

The set is then filled from the next endpoints of the extracted order until
200 remain. The slack that these cells take is set by the step that put them
in, not by the accuracy of the stage's estimate, so the comparable set shows
how well the estimate itself follows extraction. Its findings are printed as
notes (``MARGIN-NOTE``) and do not fail the run. The summary of a level
gives both sets side by side, as in the lines below (quadrant of R32, on
its sign-off parasitics).

.. code-block:: text

                            named, the verdict                                               comparable, beside it
   stage         margin_ps  timed  untimed  outside  worst_ps  mean_ps median_ps  verdict   left_out  deepest  outside  worst_ps  verdict
   synth               150    200        0        5    +140.5   -218.9    -227.6     FAIL         13      213        0    -172.1     PASS
   place               275    200        0        0     -17.4   -305.1    -314.9     PASS         13      213        0    -239.9     PASS

The verdict is taken on the named set for two reasons. The target names the
200 worst endpoints, and the comparable set of a stage is chosen by what
later steps did to the design, so that it reached down to the 517th
extracted endpoint at the top's synthesis and placement in R31 and to the
485th in R32. A stage could pass on it while its worst sign-off paths were
never compared. An endpoint that a later repair makes slower is a real
sign-off path, and its miss is listed with its cause (section 5.7).

Only the data path is compared, from the launch register to the endpoint.
At the top the repair round's clock match resizes the delay chain drivers
of the own clock groups so that each group's mean arrival on the extraction
meets its target (Mossbank-CCU Implementation Flow, section 10.2). That is
a correction of the estimated clock, which the clock tree and route margins
must hold, and in R21 it lies on the clock paths of 171 of the top's 200
worst endpoints, so comparing clock paths would leave most of the top out.

The extracted session lists the 1,000 worst endpoints with the cells of
each one's worst path, and every stage session lists the cells of those
paths that its database lacks or holds with another master. A stage fails
when an endpoint of the named set is missing or unconstrained in its
database, when a report lacks these lists, and when it lists a cell that is
not on the endpoint's extracted path, which then leaves nothing out.

2.2 Fit
-------

For each endpoint the difference is its stage slack less its extracted
slack. A stage's margin is the largest difference over the level's 200
endpoints, rounded up to 5 ps, and the global route and route stages share
the route margin. ``scripts/fit_margins.tcl`` (``make fit-margins``)
computes it from the stage reports of ``make stage-margins``, for each
level and for both together. The maximum is used, not a quantile, because
the limit holds at each endpoint. The 10 ps that the limit allows is not
taken off, because the clock tree and route margins are the targets of the
setup repairs, and a margin 10 ps short of the largest difference would let
extracted slack land up to 10 ps below zero. It is left as room for the
spread from one build to the next.

Since R32 each level has its own margins, fitted on the 200 endpoints that
the judge names, because the two levels' differences are set by different
paths. A level's fit replaces the set-up's value where it is larger. Where
it is lower the set-up's value stays, because a margin is not eased while
the block closes, and the stage is then pessimistic to sign-off, which the
limit allows. The set-up's values, which a new block takes until it is
fitted, are those fitted on R17 and R18 (section 3.2). Until R31 both
levels used one set, the larger of the two levels' fits. The R09 and R10
margins of section 2.4 were fitted by an earlier rule: one value for both
levels, the largest difference less 10 ps, over the endpoints kept.

In the R09 and R10 fit, an endpoint was left out of a stage's fit when its
extracted worst path held a hold buffer that the stage database did not. Such
a buffer is inserted later, by a hold repair or by the repair round, and the
setup slack that it takes is no error of the stage's estimate. The script
finds these by the instance names on each extracted path, and still counts
them (``held``), but the margins in use are fitted on all of the 200 worst
endpoints, which gives margins at least as large as a fit on those that the
judge keeps under section 2.1. None of the 400 worst paths of R09 and R10, nor
of R17 and R18, passes an SRAM, so no margin figure rests on the SRAMs'
typical-only timing views.

2.3 Synthesis estimate
----------------------

The synthesis margin enters the flow only as ABC's delay target (period less
uncertainty less margin, 820 ps at a margin of 150 ps). The judge times the
synthesized netlist as the placement stage first sees it. The netlist, with
its scan flops swapped and its ties spread, is read from the level's
floorplan database, in which the SRAMs, the quadrants, the ports and the
power grid stand where the floorplan puts them. The ports get the placement
stage's buffers, and the cells are placed by wire length alone at the
placement density (global placement without timing or routability driving,
and without legalization). The nets are then repaired by ``repair_design``
on placement estimates with the set-up's layer values, as the placement
stage repairs them. The clocks are ideal, with each group of sinks at the
latency that the clocking budget gives it (Mossbank-CCU Specification,
section 7.1), as listed below.

===========  ===================================  =====================================
Level        Sinks                                Latency (ps)
===========  ===================================  =====================================
quadrant     registers, clock gates and SRAMs     265, the quadrant tree's share
top          quadrant clock pins                  265, the trunk's share
top          own registers, clock gates, SRAMs    265 plus the routed quadrant's mean
                                                  register latency (218.9 at SS, R32)
both         ``ring_clk`` sinks                   ideal
===========  ===================================  =====================================

The quadrant is one group, so its latency moves every register and every
port budget alike and changes no slack. At the top, the quadrant's mean is
read from the report that the top's clock tree stage writes from the routed
quadrant (``reports/quadrant_clock.txt``), which is the figure that the
clock match of the own groups aims at. The ring clock crosses to the core
clock only under bounds that ignore latency, and is left ideal. Each
instance of the synthesized netlist must be in the floorplan database under
its own master or its scan twin (ties aside), or the session fails.

The estimate is ``scripts/synth_estimate.tcl``, which the synthesis session
of ``scripts/stage_margins.tcl`` sources. It takes 20 s for the quadrant and
30 s for the top at two threads, and a repeat at the same thread count
gives the same report. The three earlier estimates (no wires, the fitted
fanout wire load model, and the wire load with floorplan spans) are
described in section 3.3, and section 5.6 compares all four on R32.

2.4 Margins
-----------

The differences with the fitted set-up (layer values, wire load model) are
summarized below for R09 and R10 together. Held counts the endpoints left
out by section 2.2.

============  =====  ====  ========  =======  =======  ===========
Stage         Count  Held  Median    90%      Max      Max of kept
============  =====  ====  ========  =======  =======  ===========
synthesis     400    203   +276.0    +422.2   +586.2   +428.5
placement     400    203   +243.9    +385.7   +563.6   +253.2
clock tree    400    116   +42.3     +211.9   +766.0   +136.1
global route  400    116   +14.7     +192.8   +656.8   +104.4
route         400    116   +14.4     +193.0   +656.5   +104.5
============  =====  ====  ========  =======  =======  ===========

The margins that follow are listed below. The placement margin is only
reported against the placed WNS. The clock tree margin is the setup margin
of the repair after the tree, and the route margin that of the repair on
global routes and in the repair round.

============  ========  ================  ==============  ========
Margin        Earlier   Fitted, kept      Every endpoint  Set-up
============  ========  ================  ==============  ========
synthesis     150       420               580             150
placement     60        245               555             245
clock tree    30        130               760             130
route         10        95                650             95
============  ========  ================  ==============  ========

The larger margins make the clock tree and repair round stages repair about
100 ps further than before, which will cost area and SLVT cells, and the
closing run has to show that the SLVT share stays within its limit.

2.5 Comparison
--------------

``make stage-margins`` on R09 and R10 gives the results below, before the fit
(platform layer values, earlier margins, synthesis without wires) and with
the fitted set-up. Worst is the largest stage slack less margin less
extracted slack.

============  ========  ==================  ==================  ==================  ==================
Stage         Margin    Quadrant before     Quadrant now        Top before          Top now
                        (outside, worst)    (outside, worst)    (outside, worst)    (outside, worst)
============  ========  ==================  ==================  ==================  ==================
synthesis     150       114, +465.4         11, +327.3          200, +436.2         198, +436.2
placement     245       36, +253.3          2, +57.1            200, +503.8         193, +318.6
clock tree    130       196, +229.2         3, +95.3            79, +579.2          46, +636.0
global route  95        29, +203.5          3, +120.7           119, +632.1         53, +561.8
route         95        30, +203.5          3, +120.6           111, +631.7         52, +561.5
============  ========  ==================  ==================  ==================  ==================

All stages still fail the limit. Apart from the 11 synthesis endpoints of
section 2.3, each endpoint outside has hold buffers on its extracted path
that the stage database lacks. They are grouped below for the route stage.
The clock tree and global route stages list the same groups, with 0 and 6
``beat_data`` bits.

=========  ==========================================  =========  ===================
Level      Endpoints                                   Count      Hold buffers a path
=========  ==========================================  =========  ===================
quadrant   ``input_record`` bits of both expanders     3          2
top        ``tile_data`` outputs                       13         2 (HB4xp67)
top        ``u_record_decoder.s2_byte`` bits           29         3 to 5
top        ``u_record_decoder.prefix_level`` bits      3          3 to 5
top        ``u_command_unit.switch_sampled_op``        2          2
top        ``u_axi_reader.beat_data`` bits             5          1
=========  ==========================================  =========  ===================

All of these buffers were inserted by the repair round. Its hold repair may
not take setup below zero as the round estimates it, yet after the round's
new route these paths miss setup. The two on the ``tile_data[793]`` path
cost about 640 ps, one of them driving 31.7 fF with a 610 ps slew. At
placement, 143 more endpoints at the top are the AXI4 read data inputs,
which get their hold buffers in the clock tree stage. No margin can hold
these paths. The stage margin limit will therefore be met only once hold
repair leaves setup paths alone, or the repair round checks setup again
after its new route.

3. Rebuild on the fitted set-up
===============================

Both levels were rebuilt on the fitted set-up in R17 and R18, with the
scripted clock trees and the repairs at global route. ``make layer-rc`` and
``make stage-margins`` were run on their final databases and sign-off
parasitics, and their figures are given below. These replace the figures
of sections 1.5 and 2.5 as the current state. The layer values (section
3.1) and the stage margins (section 3.2) were fitted again on these
databases, and the synthesis stage's estimate was changed (section 3.3).
The correlation targets are not yet met on every item.

3.1 Layer RC
------------

The values were fitted again on R17 and R18 by the method of section 1.2,
each level on its own nets. The values now in use are listed below (R in
ohm/um, C in fF/um). The set-up holds R in kohm/um.

========  ==========  ==========  ==========  ==========  ==========  ==========
Item      M2-M5 R     M2-M5 C     M2-M7 R     M2-M7 C     Earlier R   Earlier C
========  ==========  ==========  ==========  ==========  ==========  ==========
M2        30.86       0.1756      29.99       0.1657      29.92       0.1743
M3        31.62       0.1835      31.68       0.1679      31.57       0.1728
M4        18.21       0.1840      18.19       0.1844      18.18       0.1873
M5        19.05       0.1794      19.02       0.1741      19.30       0.1689
M6        \-          \-          11.93       0.1876      11.86       0.2029
M7        \-          \-          12.54       0.1471      12.53       0.1208
signal    28.56       0.1869      25.01       0.1805      28.33,      0.1883
                                                          23.06
clock     30.50       0.1743      30.50       0.1743      30.50       0.1743
========  ==========  ==========  ==========  ==========  ==========  ==========

The judge's figures before the refit (earlier values, nets alone only) and
after it (values above, both figures of section 1.1) are compared below for
the quadrant of R17. Before is the median ratio of the nets alone. After
gives the value in use over the decomposed value, with its spread and the
nets with half their length on the layer, and the median ratio of the nets
alone where it is judged.

=======  ========================  ====================================  ===================
Item     Before, R and C (nets)    After, decomposition R, C (nets)      After, alone R, C
=======  ========================  ====================================  ===================
M2       0.999, 1.384 (4), fail    1.000, 1.000 (141), spread 0.2, 1.4%  4 nets, not judged
M3       0.999, 0.956 (274)        0.998, 0.986 (1,450), 0.0, 0.6%       1.002, 1.013 (274)
M4       0.999, 1.022 (125)        0.999, 0.991 (378), 0.1, 1.9%         1.001, 1.008 (125)
M5       1.012, 0.980 (42)         1.000, 0.960 (265), 0.0, 1.5%         1.000, 1.039 (42)
signal   0.992, 1.008 (2,776)      \-                                    1.000, 1.000 (2,776)
clock    0.982, 1.026 (236)        \-                                    0.982, 1.026 (236)
=======  ========================  ====================================  ===================

The top of R18 is compared below in the same way.

=======  ========================  ====================================  ===================
Item     Before, R and C (nets)    After, decomposition R, C (nets)      After, alone R, C
=======  ========================  ====================================  ===================
M2       1.004, 1.069 (71), fail   0.994, 0.981 (535), spread 0.3, 1.0%  1.006, 1.018 (71)
M3       1.001, 1.038 (238)        0.996, 0.991 (1,051), 0.1, 0.9%       1.004, 1.008 (238)
M4       1.000, 1.036 (446)        1.000, 0.980 (1,327), 0.0, 0.8%       1.000, 1.020 (446)
M5       1.014, 0.968 (59)         1.000, 1.004 (232), 0.0, 2.8%         1.000, 0.997 (59)
M6       0.995, 1.053 (61), fail   1.000, 1.020 (284), 0.0, 2.1%         1.000, 0.982 (61)
M7       0.999, 0.768 (4), fail    1.000, 1.000 (18), 0.0, 10.9%, fail   4 nets, not judged
signal   0.922, 1.043 (4,034),     \-                                    1.000, 1.000 (4,034)
         fail
clock    1.001, 1.005 (327)        \-                                    1.001, 1.005 (327)
=======  ========================  ====================================  ===================

All items of the quadrant now pass, M2 on its decomposition. At the top all
items pass but M7. Only 67 of the counted signal nets touch M7 (2,227 um of
wire), and 18 of them have half their length on it. Its C is therefore known
only to 10.9%, and the judge fails it for both its count and its spread.
Its value is the decomposed one and is not verified. R holds within 0.6% on
all layers, since it follows the drawn width. The two figures of a layer differ
most in C on M5 of the quadrant, where the decomposition asks for 0.1869 and
the nets alone for 0.1729, so both of its ratios lie near 4% from one.

The top's signal R is set by the median net, and the top's nets split
between M2 and M3 at about 30 ohm/um and M4 to M7 at 12 to 19 (quartiles
19.3 and 29.9 in R18), and the median can move by several percent between
runs. The closing run must show that these values hold on its databases.

The effect of the refit on the flow's estimates was measured on the R17 and
R18 inputs, each stage run once with the earlier values and once with the
refitted ones, as listed below. Placement was run from synthesis, and the
synthesized netlists were identical at both levels. The global route rows
take the clock tree database of R17 and R18, route it once and time the same
routes with both sets of values, before any repair, over the 200 worst
endpoints. Worst is the worst slack without the stage margin at global route
and with it at placement.

=======================  ==================  ==================  ===========================
Stage, level             Earlier values      Refitted values     Change at the 200 worst
                         (worst, total)      (worst, total)      endpoints (least, median,
                                                                 most)
=======================  ==================  ==================  ===========================
placement, quadrant      +21.9, 0.0          +43.2, 0.0          \-
placement, top           +141.3, 0.0         +117.6, 0.0         \-
global route, quadrant   -17.7, -37.8        -30.1, -74.3        -14.7, -6.5, -4.1
global route, top        -17.0, -17.0        -16.4, -16.4        -4.2, +0.1, +7.2
=======================  ==================  ==================  ===========================

At placement only the signal value acts. The top's 8% higher R takes 24 ps
from its worst path, which moves the top's placement estimate toward the
pessimistic side where section 3.2 finds it 27.8 ps optimistic. The
quadrant's change lies within the variation of a new placement. At global
route the quadrant's higher C on M3 and M5 takes 4 to 15 ps from its worst
endpoints, on a stage that section 3.2 finds about 50 ps pessimistic, and
the top moves by a few ps either way. The stage margins were not fitted
again, and the closing run will give the figures on its databases.

3.2 Stage margins
-----------------

The largest differences (stage slack less extracted slack) on the 200
worst endpoints of each level are given below, with the margin that the
rule of section 2.2 takes from them and the set-up's value.

============  ==================  ==================  ========
Stage         Quadrant (R17)      Top (R18)           Set-up
              (largest, margin)   (largest, margin)
============  ==================  ==================  ========
synthesis     +242.1, 245         +459.8, 460         150
placement     +108.3, 110         +272.8, 275         275
clock tree    +83.9, 85           +134.2, 135         135
global route  +45.1, 50           +68.4, 70           95
route         +45.3, 50           +68.5, 70           95
============  ==================  ==================  ========

The synthesis figures are those of the estimate of section 3.3. The
set-up takes the larger fit of the two levels at placement and after the
clock tree. At global route and route it keeps the 95 ps of the R09 and
R10 fit, which is above both levels' new fits, because a margin is not
eased while the block closes. Before the refit, both levels used placement
245, clock tree 130 and route 95. The judge's results on R17 and R18 with
those margins (before) and with the set-up's margins and the synthesis
estimate of section 3.3 (now, ``make stage-margins`` on the R17 and R18
databases with the set-up's margins) are given below, as
endpoints outside the 10 ps limit and the worst difference less margin,
positive being optimistic.

============  ================  ================  ================  ================
Stage         Quadrant before   Quadrant now      Top before        Top now
============  ================  ================  ================  ================
synthesis     5, +113.6         5, +92.1          193, +420.0       193, +309.8
placement     0, -136.7         0, -166.7         50, +27.8         0, -2.2
clock tree    0, -46.1          0, -51.1          0, +4.2           0, -0.8
global route  0, -49.9          0, -49.9          0, -26.6          0, -26.6
route         0, -49.7          0, -49.7          0, -26.5          0, -26.5
============  ================  ================  ================  ================

All stages but synthesis pass at both levels on R17 and R18. The top's
placement misses of R18 were the AXI4 read data inputs, whose hold buffers
come in after placement (section 2.5), and its margin now covers them. The
closing run shows whether the margins hold on a database that they were
not fitted on.

3.3 Synthesis estimate
----------------------

The synthesis stage misses at both levels with every estimate tried. The
three estimates timed on R17 and R18 at the margin of 150 ps are compared
below, as endpoints outside the limit, the worst difference less margin,
and the margin that would pass (largest difference rounded up to 5 ps).

=========================  ============================  ============================
Synthesis estimate         Quadrant (R17)                Top (R18)
=========================  ============================  ============================
no wires                   10, +268.0, margin 420        195, +511.6, margin 665
fanout wire load model     5, +113.6, margin 265         193, +420.0, margin 570
wire load and floorplan    5, +92.1, margin 245          193, +309.8, margin 460
spans (now)
=========================  ============================  ============================

The third estimate reads the level's floorplan database beside the
synthesized netlist. Ports, SRAM pins and the quadrants' pins are held at
their floorplan positions, and each standard cell is put at the mean of its
neighbours on nets of up to 50 pins, in 100 damped passes. A net whose
rectilinear spanning tree over these positions is longer than its wire
load length is given that length at the set-up's signal R and C (7,533 of
17,614 nets in the quadrant, up to 108 um, and 7,551 of 18,205 at the top,
up to 467 um). The other nets keep the wire load model.

The quadrant's 5 endpoints are ``read_pointer[0:1]`` and ``count[0:2]`` of
the link receiver. Their extracted paths start at the delta expanders'
entry state and end at the link receiver, and the placed cone crosses the
bank band three times (about 100 um each way, 46, 93 and 107 ps of wire at
slews up to 320 ps). The capture clock also arrives 58 ps before the launch
clock. The estimate keeps the whole cone together near the middle of the
quadrant, since a cell's mean position cannot tell on which side of the
bank band the placer will put it. A coarse wirelength-driven global
placement of the synthesized netlist on the floorplan was also tried on
the quadrant and not kept, because it puts the cone together too, and
``read_pointer[0]`` came out 32 ps more optimistic than with the wire load
model and 54 ps more than with the spans.

At the top, 185 of the 200 endpoints are the AXI4 read data registers
(``u_axi_reader.beat_data``), which take their input straight from the
port. Their extracted paths each hold one or two hold buffers (HB4xp67,
about 95 ps each at SS), inserted by the hold repair at global route once
the tree has set the registers' clock arrival, and their clock arrives
about 60 ps before the port budget's reference. Neither is visible to a
timing with ideal clocks and no hold repair. The worst endpoints are
``held_record`` bits of the link transmitters. On the worst of them the
extracted path holds two hold buffers, its capture clock arrives 85 ps
before the launch clock, and one net runs 270 um west across the die
(x = 391 to 116 um) through three placement buffers. The spans find part
of that net (+420.0 to +309.8).

The margin that would pass, 245 ps in the quadrant and 460 ps at the top,
would set ABC's delay target to 725 and 510 ps for every path, to cover 5
and about 190 endpoints, whose cure lies in the stages after synthesis. The
synthesis margin stays at 150 ps, and the synthesis stage remains a listed
miss after three attempts (no wires with a flat margin, the fitted fanout
wire load model, and the floorplan spans).

4. Closing run
==============

``make layer-rc`` and ``make stage-margins`` ran inside ``make signoff`` on
the final databases and sign-off parasitics of the latest closing run R31,
a ``make signoff`` at 10 threads from a clean checkout of commit
``916c189``, with the set-up of sections 3.1 and 3.2 and the judges of
commits ``79149b4`` (layer RC, bootstrap spread of every median) and
``5ee8966`` (stage margins, the rule of section 2.1). Both levels of R31
passed sign-off. The figures of the closing run R28, made the same way from
commit ``9822839`` on databases that failed sign-off on routing faults of
their repair round, are given beside them. Neither target holds on all
items in R31.

4.1 Layer RC
------------

In R31 the R of each layer passes at both levels, within 0.2% in the
quadrant and 0.6% at the top. The signal and clock values pass as well.

==========  ======  ==========  ==========
Level       Item    R median    C median
==========  ======  ==========  ==========
quadrant    signal  0.997       1.000
quadrant    clock   0.980       1.018
top         signal  1.012       0.988
top         clock   1.005       1.009
==========  ======  ==========  ==========

C passes on M2 to M4 in the quadrant and on M2 to M6 at the top. The table
below lists the layers that miss in either run, with the decomposed value
over the nets with half their length on the layer and the median of the
nets wholly on it, each with its bootstrap spread.

==========  ========  =============  ====================  ====================  =============================
Level       Layer     Nets R31       C decomposed, R31     C alone, R31          R28
==========  ========  =============  ====================  ====================  =============================
quadrant    M5        290, 62        0.947 (1.6%), fails   1.033 (3.2%)          0.944 (1.6%) fails, 1.031
top         M5        245, 62        0.984 (1.7%)          0.984 (3.4%)          1.011, 0.972 (6.0%) fails
top         M6        318, 61        0.995 (1.8%)          0.954 (3.7%)          1.018, 0.930 (2.2%) fails
top         M7        22, 4          0.971 (9.7%), fails   too few nets          0.860 (4.0%) fails
==========  ========  =============  ====================  ====================  =============================

The layer RC target does not hold in R31, and it misses on two layers. The
quadrant's M5 misses by 0.3%, its decomposed value having moved by 0.3% from
R28. Its value alone passes, and the two
figures stay about 8% apart, because the C that a net asks for falls as its
share of the layer rises (section 4.3). The top's M7 now lies within the
limit at 0.971, but the 22 nets with half their length on it give a spread
of 9.7%, and the layer fails on spread as it did on R21. The top's M5 and
M6 pass in R31, the nets alone of M6 by 0.4%, where R28 failed them. The C
that a layer's nets ask for moves by more than the 5% limit between two
routes of the same netlist, and on M5 to M7 the top carries too few nets of
one kind for a value to be known within 5%. The set-up's C values are those
fitted on R17 and R18. Three attempts are listed: single values fitted on
R09 and R10, values per signal layer range fitted on R17 and R18, and a
refit on R21 (section 4.3), which failed the top's M6 and M7 on spread even
on the nets that it was fitted on. The target stays a listed miss.

4.2 Stage margins
-----------------

The judge's results are given below, as endpoints outside the 10 ps limit
and the worst difference less margin, positive being optimistic, with the
number of endpoints left out in parentheses. No path of the 517 top and
213 quadrant endpoints judged in R31 passes an SRAM, so none of these
figures rests on the SRAMs' typical-only timing views.

============  ====================  ====================  ====================  ====================
Stage         Quadrant R28          Quadrant R31          Top R28               Top R31
============  ====================  ====================  ====================  ====================
synthesis     0, -184.9 (13)        0, -184.8 (13)        149, +214.8 (307)     148, +222.6 (317)
placement     0, -242.1 (13)        0, -239.9 (13)        0, -93.7 (307)        0, -82.7 (317)
clock tree    0, -86.2 (13)         0, -84.0 (13)         0, +1.6 (9)           1, +12.1 (10)
global route  0, -78.8 (13)         0, -80.9 (13)         1, +13.0 (8)          0, +4.7 (9)
route         0, -79.0 (13)         0, -81.1 (13)         1, +12.7 (8)          0, +4.6 (9)
============  ====================  ====================  ====================  ====================

The quadrant of R31 passes at every stage, synthesis included, within
2.2 ps of R28. At the top placement, global route and route pass in R31.
The clock tree misses on one endpoint,
``g_link[0].u_link_transmitter.held_record[98]_reg``, which is 12.1 ps
optimistic beyond the margin, 2.1 ps over the limit. The same endpoint is
the worst at global route and route (+4.7 and +4.6 ps). Its slack is
268.0 ps at the clock tree stage and 220.6 ps at global route, 47.4 ps
apart where the two margins differ by 40 ps, so the miss lies between the
placement estimate of its nets and their global routes. In R24 it lost
35 ps to the repair round's new detailed route of unchanged nets
(section 4.5). That loss was not measured on R31. The top's global route
and route misses of R28 on ``held_record[93]`` are gone in R31
(section 4.5). The top's synthesis misses on 148 endpoints, the worst being
``g_link[0].u_link_transmitter.held_record[119]_reg`` at +222.6 ps. It
remains a listed miss after the three attempts of section 3.3, so the
stage margin target does not hold in R31 at the top's synthesis and clock
tree.

4.3 Refit on R21
----------------


The per-net data of R21 were compared with those of R17 and R18. The three
misses have different causes.

* Quadrant M5. Both figures rose by about 2.5% together. The decomposed
  value went from 0.1869 to 0.1913 (265 and 288 nets with half their length
  on M5) and the value of the nets alone from 0.1728 to 0.1773 (42 and 59
  nets). The value of R17 lay between the two, 4% from each, so the rise
  took the decomposed ratio outside 5%. The two figures differ by 8% at both
  runs because the value that a net asks for falls as its share on the
  layer rises: 0.262 at a share of 10 to 30%, 0.217 at 30 to 50%, 0.197 at
  50 to 90% and 0.177 alone (R21). One value per layer cannot follow this,
  and the refit leaves both figures near 4% from one.
* Top M6. The decomposed value moved by 1.8% and the value of the nets
  alone by 6.7% (0.1917 to 0.2046). The 62 nets alone mix 35 buffered feeds
  of about 113 um, 8 bits of ``link_record`` at 0.263 fF/um and the
  ``read_data`` and ``beat_data`` nets near 0.11 to 0.14. Their C ranges from
  0.10 to 0.27 fF/um, so their median is known only to 5.7% (bootstrap
  spread) and the change between runs lies within that spread.
* Top M7. Only 65 signal nets touch M7 (2,667 um), 23 of them with half
  their length on it, all buffered feeds of about 130 um whose C ranges from
  0.105 to 0.255 fF/um. The decomposed value is known to 8.7% (10.9% in
  R18), which no value can pass.

No signal net carries a non-default rule. The double-spaced
``clock_trunk`` rule is held by clock nets only (37 at the top, 2 in the
quadrant), which are judged by the clock value alone. The spread of the
nets alone was not judged before, and a median of 60 nets can move by more
than the limit between runs. The judge now gives each median its
bootstrap spread and fails a spread over 5%, as it did for the
decomposition (section 1.1). On R17 and R18 this fails M5 at both levels
(5.6% and 6.7%).

The layer values were fitted again on R21 by ``make fit-layer-rc``. R moved
by under 0.2% on every layer. C is listed below in fF/um, with the value
decomposed from all signal nets and the value at which the nets alone have a
median ratio of one.

==========  ========  =========  =========  ============  ==========
Range       Layer     R17, R18   R21 fit    Decomposed    Nets alone
==========  ========  =========  =========  ============  ==========
M2-M5       M2        0.1756     0.1775     0.1775        \- (9)
M2-M5       M3        0.1835     0.1838     0.1853        0.1824
M2-M5       M4        0.1840     0.1831     0.1839        0.1822
M2-M5       M5        0.1794     0.1841     0.1913        0.1773
M2-M7       M2        0.1657     0.1738     0.1737        0.1740
M2-M7       M3        0.1679     0.1698     0.1682        0.1717
M2-M7       M4        0.1844     0.1863     0.1909        0.1820
M2-M7       M5        0.1741     0.1701     0.1693        0.1711
M2-M7       M6        0.1876     0.1957     0.1872        0.2046
M2-M7       M7        0.1471     0.1741     0.1741        \- (3)
==========  ========  =========  =========  ============  ==========

The signal and clock values were not fitted again, because they pass on R21
(section 4.1). ``make layer-rc`` on the final databases of R21, with the
refitted set-up and the judge above, gives the C figures below: the value in
use over the decomposed value and the median ratio of the nets alone, each
with its spread.

==========  ========  ======================  ======================  ========
Level       Layer     Decomposed (spread)     Alone (spread)          Verdict
==========  ========  ======================  ======================  ========
quadrant    M2        1.000 (1.9%)            9 nets, not judged      PASS
quadrant    M3        0.992 (0.5%)            1.008 (0.7%)            PASS
quadrant    M4        0.995 (1.3%)            1.005 (1.8%)            PASS
quadrant    M5        0.963 (1.5%)            1.038 (2.2%)            PASS
top         M2        1.001 (1.2%)            0.999 (3.0%)            PASS
top         M3        1.010 (0.9%)            0.991 (1.1%)            PASS
top         M4        0.976 (0.8%)            1.023 (1.5%)            PASS
top         M5        1.005 (1.9%)            0.996 (2.9%)            PASS
top         M6        1.045 (2.3%)            0.959 (5.7%)            FAIL
top         M7        1.000 (8.7%)            3 nets, not judged      FAIL
==========  ========  ======================  ======================  ========

All R, signal and clock items pass at both levels. The values were fitted on
the same nets that judge them. These passes therefore show only that one value
can meet both figures on R21, and a later run must confirm them. Top M6 fails
on the spread of its nets alone and top M7 on the spread of its decomposed
value. Neither can be met by a value, since each layer carries too few nets of
one kind to know its C within 5%.

The refitted values were not typed into the set-up. Two of the top's
layers fail on spread with any value, the quadrant's pass rests on the nets
that fitted it, and R24 then showed the top's M4 and M5 moving by 5 to 8%
from R21 on a new route. The set-up keeps the values of R17 and R18.

4.4 Stage margin endpoints of R21
---------------------------------

The quadrant's three endpoints after placement are ``input_record`` bits
19, 122 and 123 of branch 1. Their paths run from ``entry_oldest[2]_reg``
through the OR3x1 ``_23503_`` and the placement buffers ``place1381`` and
``place1379`` (BUFx5, 1 um apart), which the route database times as a net
of 11 pins (94.7 um of half perimeter) and one of 22 pins (118.4 um). The
repair round put a slew repeater (``slew_repeater_17319``, BUFx4) on the
first net halfway between its driver and the centroid of its loads, 42 um
south of both buffers, so that ``place1379`` is now driven from 52 um away.
It also split the second net with ``load_slew7315`` (BUFx16f). From the
input of ``place1381`` to the NOR2x1 two cells ahead of bit 19, the route
database gives 224.2 ps and the extraction 377.0 ps. Every other cell of
these paths is in the clock tree, global route and route databases with
its signed-off master. The rule leaves these three out at every stage,
together with the ``input_record[53]`` registers of both branches, whose
paths hold another repeater of the round. The quadrant then passes at
every stage after synthesis.

The top's clock tree still misses by 2.6 ps beyond the limit, on
``g_link[1].u_link_transmitter.held_record[96]_reg``, with 290.5 ps at the
stage against 142.9 ps extracted. Every cell of its worst extracted data
path is in the clock tree database with the same master, so the rule keeps
it. On its capture clock path the repair round's clock match resized
``clock_own_west_delay_1``, the delay chain driver of the spine west
group, from BUFx4 to BUFx16f. Timed on the signed-off
extraction with the BUFx4 put back, the endpoint has 150.5 ps of slack, so
7.6 ps of the difference come from the match and 5.0 ps from the stage's
estimate. On the signed-off path the placement estimate misses most on the
nets of ``place4312`` and ``place4311`` (64 and 51 loads), whose route
guides run 245 and 185 um against 21.5 and 22.4 um of half perimeter.
Section 2.1 gives the reason why the clock paths are not compared. The miss
stays listed. The fit of section 2.2 (``scripts/fit_margins.tcl``) on R21
gives 150 ps for the top's clock tree, the largest difference being
147.6 ps at this endpoint. The margin has not been changed, because it sets
the setup target of the repair after the tree. The other cure is a match
that keeps the setup slack of the paths into the groups that it moves.

At synthesis and placement the rule leaves out 293 of the top's endpoints
before 200 are kept, 275 of them for hold buffers alone, and the stages
are judged down to the 493rd extracted endpoint (262.8 ps). Synthesis
remains a listed miss after the three attempts of section 3.3, and it is
judged on other endpoints than before, whose worst is
``g_link[1].u_link_transmitter.held_record[67]_reg`` at +193.5 ps.

4.5 Stage margin endpoints of R24
---------------------------------

The top's misses after placement in R24 are all ``held_record`` registers
of link transmitters 0 and 1. Each stage was timed again on the endpoint
with the judge's loading, and the route database was also timed on its
own extraction (``route.spef``, written by the repair round before its
repairs). The difference then splits into the stage's estimate against
the routed database before the round, and the change of the routed path
from that extraction to the signed-off one. The table lists the endpoints
outside the limit at route, in ps.

=========================  =====  ============  ============  ============
Endpoint (link)            Judge  Estimate      Route before  Signed off
                                  error         round         slack
=========================  =====  ============  ============  ============
``held_record[98]`` (0)    +31.1  -4.0          135.7         100.6
``held_record[93]`` (0)    +18.3  +21.9         102.7         106.3
``held_record[98]`` (1)    +17.1  -12.6         158.1         128.4
``held_record[103]`` (0)   +17.0  -13.4         162.5         132.1
=========================  =====  ============  ============  ============

Three of the four, and five of the seven at the clock tree, lost 30 to
57 ps between the route and the signed-off database while no cell, pin or
position of their paths changed. The repair round clears the wires of all
signal nets and routes them again inside their kept guides. An unchanged
net therefore comes back on other tracks beside other neighbours. On
``held_record[98]`` of link 0 the net ``net4311`` (64 loads) reached the
input of ``place4311`` through 1623 ohm instead of 1339, and ``net3512``
gained 5 fF of coupling. Reading the signed-off parasitics of these two nets
alone into the route database takes 19.6 and 16.2 ps off its slack, and of
all seven path nets gives 100.8 ps against 100.6 signed off. The clock
match of the round moves launch and capture together (0.1 ps). Of the 912
extracted endpoints of R24 whose paths the round did not touch, 200 lost
more than 10 ps in this way and 112 more than 20 ps, the worst 57.2 ps,
while the median moved by 0.2 ps.

The fourth, ``held_record[93]`` of link 0, is an estimate error. Its record
nets are parallel bits of one bus, mostly on M4, and extract at up to
0.237 fF/um against the set-up's 0.187, 82% of it coupling, which one value
per layer cannot follow.

The rule of section 2.1 was not widened to these endpoints, because a route
inside the same guides is what the global route estimate stands for. A repair
round that kept the detailed wires of the nets that it leaves alone would cure
it, but the detailed router then routed the whole design again and ended its
first pass with over 500,000 markers, with the other cells locked as well
(R08, R16, Mossbank-CCU Implementation Flow, section 11.1). Margins refitted
on R24 (130 ps for the routes, 175 ps for the clock tree) would hold the
change, but they raise the setup target of every repair by 35 to 40 ps and
were not adopted. These misses stay listed with their cause.

In R31 ``held_record[93]`` of link 0 no longer misses. Its extracted slack
rose from 135.1 ps in R28 to 167.2 ps, which puts it 292nd in the extracted
order and beyond the 209 endpoints judged at global route and route. Timed
on those stages all the same, it is 26.5 ps pessimistic at both (235.7 ps
less the 95 ps margin, against 167.2 ps), where R28 gave 13.0 and 12.7 ps
optimistic. The stage estimate of its slack moved by 7.4 ps between the
runs and the extracted slack by 32.1 ps, so the change lies on the routed
side and the bus coupling above is not cured. Its link 0 neighbour
``held_record[98]`` is the top's worst endpoint at the clock tree, global
route and route of R31 (section 4.2).

5. Fit on the Closing Flow
==========================

The layer values and the stage margins were fitted again on R32, a ``make
signoff`` from a clean checkout of commit ``6c020ed``, whose flow is that of
``916c189`` (the closing run R31) but for two comments. R32 repeated R31's
figures stage by stage. The quadrant was fitted on its final database, the
final stage's SPEF and sign-off's parasitics, and so was the top, whose
layer values were first fitted on its route database while its repair
round ran (within 0.8% of the final figures). The values and
margins are typed into the set-up with the run named, and they are judged
on the next clean ``make signoff``, which they were not fitted on.

5.1 Extraction
--------------

The session's extraction of each database matched the SPEF that the flow
wrote from it on every routed net. The figures of the extraction are listed
below. The top's column is that of its route database, on which its values
were first fitted; the session on its final database also matched the
final stage's SPEF on every net.

=========================================  ==================  ==================
Figure                                     Quadrant, final     Top, route
=========================================  ==================  ==================
routed signal and clock nets               23,687              25,199
nets whose R or C differs from the SPEF    0                   0
signal C on merged segments of two layers  13.9%               9.5%
nets moved by separate segments (>0.1%)    27, at most 11.0%   30, at most 7.8%
level's R and C moved by them              +0.002%, +0.002%    +0.002%, +0.001%
signal C on via segments and pins          0                   0
signal wire on M1                          0                   0
session time at one thread                 2 min 15 s          2 min 52 s
=========================================  ==================  ==================

The merged segments that span a layer change hold 13.9% of the quadrant's
signal C and 9.5% of the top's, so a figure read from the final stage's own
segments would have to share that capacitance between layers. With every
shape a segment of its own, no capacitance is left between layers. The nets
that move are short. The largest change is 11% on the quadrant's
``net2884``, a net of 0.26 fF whose merged segment computes a different
resistance.

5.2 Direct figures and fit
--------------------------

The direct figures of each level's signal wire are given below with their
stability, R in ohm/um and C in fF/um. Coupled is the coupling part of C.
They are the set-up's new layer values, rounded to four digits.

==========  =====  ===========  ========  =========  ========  =========  ========
Level       Layer  Length (um)  R         Stability  C         Stability  Coupled
==========  =====  ===========  ========  =========  ========  =========  ========
quadrant    M2     31,039       31.03     0.0%       0.1831    0.2%       39.8%
quadrant    M3     69,776       32.01     0.0%       0.1791    0.2%       68.9%
quadrant    M4     31,639       18.37     0.0%       0.1853    0.3%       55.9%
quadrant    M5     24,754       19.06     0.0%       0.1937    0.8%       73.3%
top         M2     53,649       30.47     0.1%       0.1743    0.4%       52.9%
top         M3     62,534       32.08     0.0%       0.1600    0.3%       58.2%
top         M4     67,621       18.21     0.0%       0.1960    0.4%       68.9%
top         M5     28,756       19.11     0.0%       0.1710    0.8%       63.3%
top         M6     23,396       11.90     0.0%       0.1986    1.3%       63.5%
top         M7     2,305        12.53     0.0%       0.1830    5.3%       46.7%
==========  =====  ===========  ========  =========  ========  =========  ========

Every layer of both ranges carries signal wire, so no layer is undecided.
The top's M7 carries 2,305 um, and its C is known to 5.3% as a figure of
its nets. The signal value of each range and the clock value were fitted as
before and are listed below beside the values in use.

=======  ======  ==========  ==============  ==========  ==============
Range    Item    R in use    R fitted        C in use    C fitted
=======  ======  ==========  ==============  ==========  ==============
M2-M5    signal  28.56       28.67           0.1869      0.1870
M2-M7    signal  25.01       24.71           0.1805      0.1827
both     clock   30.50       30.50 (kept)    0.1743      0.1743 (kept)
=======  ======  ==========  ==============  ==========  ==============

The clock value stays, because the value in use leaves no level more than
2.5% from one (quadrant R 0.980 and C 1.018, top R 1.006 and C 1.020). A
shared refit would give 30.71 ohm/um and 0.1710 fF/um.

5.3 Judgement on R32
--------------------

``scripts/layer_rc.tcl`` was run on the databases of section 5 with the
set-up in use at ``6c020ed`` (before) and with the values fitted on R32
(after), on the quadrant's and the top's final databases. The table gives
the value in use over the direct figure, for R and C. The judgement after the fit passes by construction, because the values
are the figures of the same databases rounded to four digits, so it is no
test of the values. Their test is the next clean ``make signoff``, which they
are not fitted on.

==========  =====  ================  ================  ========
Level       Layer  Before, R and C   After, R and C    Before
==========  =====  ================  ================  ========
quadrant    M2     0.994, 0.959      1.000, 1.000      PASS
quadrant    M3     0.988, 1.024      1.000, 1.000      PASS
quadrant    M4     0.991, 0.993      1.000, 1.000      PASS
quadrant    M5     0.999, 0.926      1.000, 1.000      FAIL
top         M2     0.984, 0.950      1.000, 1.000      PASS
top         M3     0.988, 1.049      1.000, 1.000      PASS
top         M4     0.999, 0.941      1.000, 1.000      FAIL
top         M5     0.995, 1.018      1.000, 1.000      PASS
top         M6     1.002, 0.944      1.000, 1.000      FAIL
top         M7     1.001, 0.804      1.000, 1.000      FAIL
==========  =====  ================  ================  ========

Before the fit the quadrant's M5 fails on C at 0.926, where the earlier
judge's decomposition gave 0.947 on R31. At the top, where the earlier judge
passed M2 to M6 on R31, the direct figure fails M4 (0.941), M6 (0.944) and
M7 (0.804), and M2 and M3 lie at 0.950 and 1.049. The values fitted on R17
and R18 therefore missed the closing flow's wiring on four layers. The
signal and clock values pass at both levels before and after, the signal
values at R 0.996 and C 0.999 in the quadrant and R 1.012 and C 0.988 at the
top before the fit.

5.4 Cross-checks
----------------

The decomposition and the nets alone are given below over the direct figure,
for C. Nets is the number of nets alone, share the part of the layer's
signal wire that they carry, and own the direct figure of that part alone.
R of the decomposition lies within 1% of the direct figure on every layer,
and R of the nets alone within 2.2% (4% on the quadrant's M2, with nine nets
alone). The cause of the R difference
was not traced.

==========  =====  ==========  ======  ========  ========  ========
Level       Layer  Decomposed  Nets    Alone     Share     Own
==========  =====  ==========  ======  ========  ========  ========
quadrant    M2     0.960       9       0.803     0.6%      0.911
quadrant    M3     1.033       307     1.013     10.5%     0.994
quadrant    M4     1.007       138     1.016     10.3%     1.010
quadrant    M5     0.978       62      0.896     14.9%     0.892
top         M2     0.979       82      0.967     9.4%      0.952
top         M3     1.046       247     1.044     11.9%     0.998
top         M4     0.987       426     0.956     18.9%     0.964
top         M5     1.027       62      1.034     21.3%     1.091
top         M6     0.937       65      0.989     20.3%     0.965
top         M7     0.918       4       0.816     21.3%     0.880
==========  =====  ==========  ======  ========  ========  ========

The differences have three causes.

* The nets alone are a population of their own. Where their median (alone)
  lies near the direct figure of their own wire (own), the difference from
  the layer's figure is one of population. On the quadrant's M5 the 62 nets
  alone carry 14.9% of the wire at 0.892 of the layer's figure, against
  0.896 for their median. Their M5 wire couples 0.116 fF/um to its
  neighbours against 0.147 for the M5 stretches of the other nets, while
  the grounded parts are 0.057 and 0.051, so the nets alone run with fewer
  neighbours.
* The median weights each net equally, where the direct figure weights wire
  by length. On the top's M3 the nets alone ask for 1.044 while their own
  wire sums to 0.998, and the decomposition asks for 1.046. The short
  shapes of the top's M3 carry more C per um (0.171 under 1 um, 0.150 over
  20 um), and the median net, which is short, has more of them. This is the
  end capacitance of short stretches that section 4.3 named.
* The decomposition leaves out the nets under 10 um, which carry half of the
  quadrant's M2 wire (49.5%) and a third of the top's M2 and M3 wire, and
  it solves all layers at once, so a layer with few nets of its own takes up
  the error of the others (top M6 0.937 and M7 0.918, with 22 nets having
  half their length on M7).

The C per um of the signal wire by shape length is given below (quadrant of
R32 final, top of R32 route). Vias and pins add nothing to it, because
OpenRCX gives via segments no capacitance and the pins hold none. On the
quadrant's M5 the C per um barely depends on the length of the shape, so the
cause that section 4.3 gave for the quadrant's M5 is not borne out there.

==========  =====  ==========  ==========  ==========  ==========
Level       Layer  Under 1 um  1 to 5 um   5 to 20 um  Over 20 um
==========  =====  ==========  ==========  ==========  ==========
quadrant    M2     0.1843      0.1848      0.1689      0.1688
quadrant    M3     0.1824      0.1786      0.1774      0.1751
quadrant    M4     0.1968      0.1803      0.1832      0.1947
quadrant    M5     0.1899      0.1954      0.1938      0.1937
top         M2     0.1835      0.1811      0.1666      0.1645
top         M3     0.1710      0.1571      0.1535      0.1498
top         M4     0.2032      0.1978      0.1849      0.1993
top         M5     0.1600      0.1427      0.1636      0.1787
top         M6     0.1968      0.1790      0.1904      0.1985
top         M7     0.1539      0.1479      0.1570      0.1842
==========  =====  ==========  ==========  ==========  ==========

5.5 Fault cases
---------------

The fault cases of section 1.1 were run on R32 with ``scripts/layer_rc.tcl``,
each session on its own and with the same inputs as ``make targets-faults``.
The SPEF cases and the first set-up case used the quadrant's final database
and the set-up in use before the fit. Each failed on the item expected,
where the untouched input passes that item.

==========================  ====================================================
Bad input                   Verdict
==========================  ====================================================
SPEF C up by 10%            FAIL spef match, C of 23,661 nets differs (first
                            ``_00000_[0]``, 8.561 against 9.417 fF)
SPEF resistors up by 10%    FAIL spef match, R of 23,687 nets differs
SPEF first half             FAIL spef match, 13,842 routed nets not in the SPEF
SPEF C alternating          FAIL spef match, C of 23,687 nets differs
quadrant M2 C up by 10%     FAIL M2, set-up over direct C 1.055 (values before
                            the fit), 1.100 (fitted values)
top M7 C up by 10%          FAIL M7, set-up over direct C 1.100 (fitted values,
                            top route database)
==========================  ====================================================

On the values in use before the fit, whose quadrant M2 C lies 4.1% below the
direct figure, the raised M2 value fails by 0.5% only. ``make
targets-faults`` was then run as a whole with the fitted set-up, on the
quadrant's final database and the top's route database in place of its
final one. It caught all nine cases, the layout cases (SLVT share, channel,
missing database) included, and took 19 min 56 s at one thread.

5.6 Synthesis estimate on a coarse placement
--------------------------------------------

The four synthesis estimates were timed on the same extracted endpoints of
R32, each at the set-up's synthesis margin of 150 ps, before R32's sign-off
parasitics were written. The quadrant is compared with the extraction of
its final database that the flow writes (``final.spef``), and the top with
the repair round's extraction of its route database before any repair
(``route.spef``), with the route database standing in for the final one.
The figures below are the named endpoints outside the limit and the worst
difference less margin, then the worst on the comparable set, positive
being optimistic. The coarse placement was then timed again on the final
databases and sign-off's parasitics, with the clocks at the shares of the
budget as now derived (Mossbank-CCU Specification, section 7.1). The
quadrant gave the same figures, and the top gave 166 endpoints outside
with the worst at +153.7 ps, and 142 at +147.3 ps on the comparable set
(section 5.7).

=========================  ============================  ============================
Synthesis estimate         Quadrant, R32                 Top, R32
                           (named; comparable)           (named; comparable)
=========================  ============================  ============================
no wires                   7, +386.5; 0, +2.3            198, +460.1; 168, +460.1
fanout wire load model     6, +269.5; 0, -175.4          197, +302.2; 157, +302.2
wire load and floorplan    6, +264.0; 0, -184.8          197, +252.4; 157, +252.4
spans
coarse placement (now)     5, +140.5; 0, -172.1          162, +138.0; 153, +142.5
=========================  ============================  ============================

The coarse placement nearly halves the worst difference at both levels. In the
quadrant the five endpoints outside are ``input_record`` bits 123, 122 and
19 of branch 1 and bit 53 of both branches. Their extracted paths hold
repeaters that the repair round put in (section 4.4), and the same three
bits of branch 1 are the only ones outside at the clock tree and route
stages (section 5.7). On the comparable set the quadrant's estimate is
172.1 ps pessimistic or more.

At the top, 135 of the 162 named endpoints outside are AXI4 read data
registers (``u_axi_reader.beat_data``), whose extracted paths hold one or
two hold buffers (HB4xp67) that the hold repair after the tree put in
(section 5.9), 26 are ``held_record`` bits of the link transmitters and one
is ``beat_last``. The comparable set leaves out 285 endpoints, reaches the
485th, and still has 153 outside, all of them ``held_record`` bits. The worst
are ``held_record[96]`` of links 1 and 2 (+138.0 and +142.5 ps). On the
routed database, link 1's bit is 288.0 ps slower than the estimate has it
(110.3 against 398.3 ps of slack). Its data path is 202 ps longer (755.1
against 552.7 ps from clock pin to data pin). It starts at the record
decoder's ``s3_full`` register, whose fanout the placement stage buffers
(``place4311``, a BUFx5 at 168.7 ps), and ends through three BUFx2 and BUFx5
buffers of the placement stage at 90 to 115 ps each, where the estimate's
repair puts five BUFx6f at about 40 ps each. The capture clock behind the
transmitter's record gate also arrives 67.3 ps before the launch clock
(432.7 against 499.9 ps, 13.4 ps of it returned as reconvergence
pessimism), where the budget gives both own groups the same latency.

Fitted by the rule of section 2.2 on the stand-in parasitics, the synthesis
margin was 295 ps in the quadrant (290.5 ps at ``input_record[123]`` of
branch 1) and 290 ps at the top (288.0 ps at ``held_record[96]`` of link
1). On sign-off's parasitics the fit is 295 ps in the quadrant and 305 ps
at the top (303.7 ps at ``beat_data[53]``, section 5.8), which the set-up
now uses. Each level was synthesized once with the stand-in fit's target
(yosys at two threads) and timed with the estimate, as listed below. Cell area is that of the floorplan database
(standard cells with scan flops and ties, without SRAMs, quadrants and
taps). The estimate's WNS is given before the margin is taken off.

==========  ======  ==========  ===============  ============  ===============
Level       Margin  ABC target  Cell area (um2)  WNS (ps)      WNS less margin
==========  ======  ==========  ===============  ============  ===============
quadrant    150     820         2,878.0          +3.9          -146.1
quadrant    295     675         2,878.8          +28.2         -266.8
top         150     820         2,608.4          +30.1         -119.9
top         290     680         2,608.4          +30.1         -259.9
==========  ======  ==========  ===============  ============  ===============

The lower target costs 0.8 um2 (0.03%) in the quadrant, and at the top ABC
writes the same netlist for both targets. The margin thus moves the judge's
subtraction and not the netlist, and the synthesis stage passes on these
databases at the fitted margins: with 295 ps the quadrant's new netlist
comes out at -8.0 ps worst, and the top at -2.0 ps. The top synthesized
again at 305 ps (a target of 665 ps) gave R32's netlist byte for byte. These
passes rest on the run that fitted them, and the next clean run must
confirm them.

5.7 Endpoint sets on R32
------------------------

The judge's figures on both sets are given below for R32's final databases
and sign-off parasitics, at the margins in use when R32 was built:
endpoints outside and worst difference less margin on the named set, then
on the comparable set, with the number of endpoints left out of it.

============  ======  ======================  ======================  ======================  ======================
Stage         Margin  Quadrant named          Quadrant comparable     Top named               Top comparable
============  ======  ======================  ======================  ======================  ======================
synthesis     150     5, +140.5, FAIL         0, -172.1 (13), PASS    166, +153.7, FAIL       142, +147.3 (317), FAIL
placement     275     0, -17.4, PASS          0, -239.9 (13), PASS    1, +18.2, FAIL          0, -82.7 (317), PASS
clock tree    135     3, +70.8, FAIL          0, -84.0 (13), PASS     1, +12.1, FAIL          1, +12.1 (10), FAIL
global route  95      3, +60.6, FAIL          0, -80.9 (13), PASS     2, +15.6, FAIL          0, +4.7 (9), PASS
route         95      3, +60.5, FAIL          0, -81.1 (13), PASS     2, +15.0, FAIL          0, +4.6 (9), PASS
============  ======  ======================  ======================  ======================  ======================

The quadrant passes every stage on the comparable set and misses four of
five on the named set. The three ``input_record`` endpoints of branch 1 that
decide it are those of section 4.4, whose extracted paths hold repeaters
that the repair round put in after every judged stage. At the top, the
named misses at synthesis and placement are led by
``u_axi_reader.beat_data[53]``, whose extracted path holds three hold
buffers, and at global route and route by ``beat_data[129]`` and
``beat_data[53]``, each with a hold buffer that the repair round put in.
The clock tree stage misses on ``held_record[98]`` of link 0 in both sets,
as in R31 (section 4.2). The comparable set figures of the top equal
R31's record, which R32 repeats.

The verdict of ``make stage-margins`` is the named set's. Judged as the
specification names them, at the margins in use when it was built, R32
misses at synthesis, clock tree, global route and route in the quadrant,
and at every stage at the top.

5.8 Margins fitted on R32
-------------------------

``make stage-margins`` and ``make fit-margins`` ran on R32's stage databases
and sign-off parasitics, with the synthesis estimate of section 2.3. The
largest difference on the 200 named endpoints of each level and the margin
that the rule of section 2.2 takes from it are listed below, with the value
that each level now uses.

============  ====================  ====================  ==========  ==========
Stage         Quadrant (largest,    Top (largest,         Quadrant    Top
              margin)               margin)               in use      in use
============  ====================  ====================  ==========  ==========
synthesis     +290.5, 295           +303.7, 305           295         305
placement     +257.6, 260           +293.2, 295           275         295
clock tree    +205.8, 210           +147.1, 150           210         150
global route  +155.6, 160           +110.6, 115           160         115
route         +155.5, 160           +110.0, 115           160         115
============  ====================  ====================  ==========  ==========

The quadrant's placement fit lies under the set-up's 275 ps, which it
keeps, and the top's rises to 295 ps. At the top, synthesis and placement
are set by ``u_axi_reader.beat_data[53]``, whose extracted path holds three
hold buffers that the later stages put in (section 5.9), the clock tree by
``held_record[98]`` of link 0 (section 4.2), and the routes by
``beat_data[129]``, whose extracted path holds a hold buffer of the repair
round.

The quadrant's clock tree and route margins are set by three ``input_record``
bits of branch 1, whose extracted paths hold the repair round's slew
repeaters (section 4.4), and by them alone: the 90% quantile of the
differences is 39.4 ps at the clock tree and 9.6 ps at route. A margin is
the measured largest difference all the same, because the limit holds at
every endpoint and the specification names these endpoints. The cure in
the repair round itself (repeaters that keep setup slack) is not yet made.

The margins set the setup targets of the repairs after the tree and on the
global routes, and the synthesis margin sets ABC's delay target. Their cost
was measured at the stages that they act on, from R32's databases at four
threads. At synthesis the lower target changes the quadrant's area by
0.03% and leaves the top's netlist unchanged (section 5.6). At the clock
tree, the quadrant's repair at 210 ps found 1,031 endpoints under the
margin against 971 at 135 ps and stopped at the same worst slack
(+97.96 ps), which no repair moves further. It resized 304 cells and put
in 302 buffers, against 303 and 310, so that the stage ended with 11 cells
fewer and 1.2 um2 less area, and with the same setup, hold, clock and SLVT
figures (0.0%). The top's repair at 150 ps resized the same 5 cells as at
135 ps and stopped at the same endpoint (130.6 ps), and every figure of
the stage was identical to R32's (run record R32). At global route, the
quadrant's stage run on the trial's clock tree database with the route
margin at 160 ps found 886 endpoints under the margin against 29 at 95 ps.
Its repair resized 752 cells, 667 of them to SLVT, and put in 28 buffers,
so that the database held 674 SLVT cells (2.95%) against 106 (0.46%), with
14 cells and 4.6 um2 (0.13%) more, its worst estimated slack at 161.6 ps,
and 48 overflowing edges in its last global route against R32's 57.
The SLVT share stays far under the 25% limit, and the leakage that the
swaps add is measured by the judgement run's power figure. The cost after
the repair round and the top's route margin at global route were not
measured.

5.9 Input hold padding at placement
-----------------------------------

The AXI4 read data registers take their inputs straight from the ports,
with a minimum input delay of 0 at the port registers' mean arrival. Their
hold requirement is therefore known before the tree: the budgeted latency
of their group (448.9 ps at SS in R32), 5% of it early at the launch
reference and late at the register, 10 ps of hold uncertainty and the
20 ps hold margin of the repairs. A trial on R32's placed top
(``place.odb``) set that latency with 5% early and late on the own groups
and on the trunk, left the hold checks of the 259 registers behind the
``axi_r*`` inputs as the only ones, and ran ``repair_timing -hold`` with the
hold cells of the set-up, at SS and FF, followed by the legalizer. It took
23 s at two threads. The hold slack that the budget gives at placement is
compared below with the one that R32's tree gives before its repair
(``cts_tree.odb``, placement estimates).

=====================================  =========  ==========  ==========  ==========
Timing of the 259 registers            SS worst   SS median   FF worst    FF median
=====================================  =========  ==========  ==========  ==========
budgeted latency, placement            -35.3      \-          -46.8       \-
R32 tree before its hold repair        -51.9      -38.6       -32.2       -22.5
=====================================  =========  ==========  ==========  ==========

The buffers on the paths from the ``axi_r*`` inputs to their first loads
(264 paths) are compared below, at placement in the trial and in R32's
clock tree, global route and repair round databases.

===========================  =======  ============================  ===========================  ==================
Database                     Buffers  Cells                         Paths with 0, 1, 2, 3        Same count as trial
===========================  =======  ============================  ===========================  ==================
trial, placement             488      HB4xp67                       3, 34, 227, 0                \-
R32 clock tree               473      HB4xp67                       5, 45, 214, 0                249 of 264
R32 global route             491      426 HB4xp67, 65 BUFx4 (SLVT)  3, 37, 218, 6                253 of 264
R32 repair round             497      432 HB4xp67, 65 BUFx4 (SLVT)  3, 37, 212, 12               247 of 264
===========================  =======  ============================  ===========================  ==================

The padding at placement puts in the buffers that the clock tree stage's
hold repair puts in, path by path within one buffer on 15 of 264 paths. The
route stage's setup repair later turns 65 of them into SLVT BUFx4, and the
hold repairs of the route stage and the repair round add a third buffer on
six and then twelve paths. At placement the padding
costs setup slack as listed below (ideal clocks and placement estimates, as
the placement stage times them).

=====================================  =====================  =====================
Figure at placement                    R32 ``place.odb``      Trial, padded
=====================================  =====================  =====================
setup slack of the 259 registers       248.0 worst,           41.5 worst,
                                       366.2 median           197.0 median
design WNS, TNS                        139.4, 0.0             41.5, 0.0
cell area (um2)                        2,829.1                2,879.1 (+1.8%)
judge, placement, named worst          -8.1                   -61.5
judge, placement, named mean           -57.8                  -187.2
=====================================  =====================  =====================

With the padding the placement stage holds these registers' hold buffers
and is judged on them, 53 ps further on the pessimistic side at its worst
endpoint. The trial was not carried through the clock tree and routing, so
its effect on the later repairs and on sign-off was not measured. The
comparable set at the padded placement leaves out 30 endpoints instead of
285, but only because some of the trial's buffer names happen to be those of
R32's, which the rule matches by name.

The same padding was also tried at the end of the synthesis estimate, with
the FF corner loaded as well. It put in 472 hold buffers and left the
estimate's WNS at +30.1 ps. The top's synthesis stage then has 26 named
endpoints outside instead of 162, all of them ``held_record`` bits, with the
worst at +133.8 ps instead of +138.0 ps and the mean at -58.3 ps instead of
+63.7 ps. The padding therefore takes the AXI4 read data registers out of
the synthesis misses, and the ``held_record`` paths of section 5.6 remain.


These trial figures were taken on the stand-in parasitics of section 5.6.
On sign-off's parasitics, R32's placement stage misses by +18.2 ps on
``beat_data[53]`` at the margin of 275 ps (section 5.7).

The margins of section 5.8 were chosen over the padding for the next
build. At the top's fitted synthesis and placement margins (305 and
295 ps) the named endpoints of R32 are held. They cost nothing measurable:
ABC writes the same netlist, and the placement margin only labels the
placed report. The padding is a change of the placement stage whose effect
on the tree, the routes and sign-off was not measured, and the next build
would judge it without a trial. It stays the cure if the fitted margins do
not hold on that build.

5.10 Status
-----------

The values and margins of this section are in the set-up at commit
``e17434c``. On R32, which they were fitted on, they pass by construction.
They were judged on R34 (section 6).

6. Judgement on R34
===================

R34 is ``make signoff FLOW_THREADS=10 SIGNOFF_JOBS=12`` from a clean clone
of commit ``558477e``, the first build on the values and margins of section
5 (run record R34). ``make layer-rc`` and ``make stage-margins`` ran inside
it on its final and stage databases and its sign-off parasitics.

6.1 Layer RC
------------

Every extracted net of both levels matched the flow's extraction within
0.1%. The set-up over the direct figure of R34 is given below, R then C,
with R32's direct length beside R34's.

==========  =====  ============  ============  ================  ========
Level       Layer  Length R34    Length R32    Set-up over       Verdict
                   (um)          (um)          direct, R and C
==========  =====  ============  ============  ================  ========
quadrant    M2     30,044        31,039        0.999, 0.997      PASS
quadrant    M3     67,723        69,776        1.000, 1.006      PASS
quadrant    M4     32,041        31,639        1.001, 0.997      PASS
quadrant    M5     25,971        24,754        1.000, 0.998      PASS
top         M2     55,011        53,649        1.001, 0.992      PASS
top         M3     63,466        62,534        1.000, 0.995      PASS
top         M4     67,702        67,621        1.000, 1.002      PASS
top         M5     28,260        28,756        1.000, 1.018      PASS
top         M6     21,744        23,396        1.000, 1.009      PASS
top         M7     1,788         2,305         0.999, 1.131      FAIL
==========  =====  ============  ============  ================  ========

Nine of ten layers hold within 1.8%, and the signal and clock values
within 1.5% and 2.3% at the median. The top's M7 misses on C. It carries
0.7% of the level's signal wire, on a few nets (15 with half their length
on it), and its direct C moved from 0.1830 fF/um on R32 to 0.1619 on R34,
where the other layers moved by at most 1.8%. Its figure is therefore a
figure of whichever few nets the router puts on M7 in a build, and a value
fitted on one build does not hold on the next. A value that pooled R32 and
R34 (0.1738 fF/um) would stand at 1.073 on R34 and 0.950 on R32, outside
5% on both. The target is missed on this layer after four attempts: single
values fitted on R09 and R10, values per signal range on R17 and R18, a
refit on R21 by decomposition and by nets alone, and the direct figure
fitted on R32 and judged on R34. The best figure on a run that the values
were not fitted on is R34's 1.131.

6.2 Stage margins
-----------------

The worst difference on the 200 worst endpoints as named, with the number
outside the tolerance, is given below with the margins fitted on R32.

============  ======  ==================  ======  ==================
Stage         Margin  Quadrant            Margin  Top
============  ======  ==================  ======  ==================
synthesis     295     0, -125.9, PASS     305     2, +38.0, FAIL
placement     275     0, -197.0, PASS     295     0, -2.0, PASS
clock tree    210     0, -184.7, PASS     150     0, +4.9, PASS
global route  160     0, -132.3, PASS     115     0, -3.1, PASS
route         160     0, -132.3, PASS     115     0, -2.9, PASS
============  ======  ==================  ======  ==================

The quadrant passes every stage, pessimistic by at least 125.9 ps: its
margins were set by the three ``input_record`` endpoints of section 5.8,
and on R34 the higher repair targets left its extracted slack at
+145.1 ps, against +57.9 ps on R32, so that no endpoint comes near the
tolerance. The top passes placement, the clock tree and both routes, the
clock tree at +4.9 ps, optimistic within the tolerance. Its
synthesis stage misses on ``held_record[4]`` of link 1 (+38.0 ps) and of
link 0 (+13.4 ps). These are the paths across the die between the record
decoder and the quadrant pins that section 5.6 names as the ones the
synthesis estimate misjudges, and the coarse placement of the estimate
gives them another length in each build. The margin that the rule of
section 2.2 takes from R34 would be 345 ps. The comparable set gives the
same verdicts. The target is missed at the top's synthesis stage after four
estimates (no wires, fanout wire load, wire load with floorplan spans,
coarse placement with budgeted clock latency) and three fits of the margins
(R09 and R10, R17 and R18, and R32 judged on R34). Its best figure on a run that the
margins were not fitted on is R34's 2 endpoints outside, worst +38.0 ps.

6.3 Cost of the margins
-----------------------

R34 differs from R32 only in the layer values and the margins. The SLVT
share rose from 0.46% to 1.20% in the quadrant and from 0.33% to 0.86% at
the top, against the 25% limit. Cell area fell by 0.3% in the quadrant,
whose global routes met the route margin with 51.8 ps more slack and whose
repair round changed 193 cells instead of 210, and rose by 0.6% at the top.
Sign-off's power figures (37.17 mW a quadrant, 180.74 mW in all, against
37.20 and 180.36 on R32) come from the longer workload run of run record
R33 and do not isolate the margins' cost.

6.4 Status
----------

Both correlation targets pass in the quadrant on a run that they were not
fitted on. At the top, layer RC misses on M7 alone and the stage margins at
synthesis alone (sections 6.1 and 6.2), and both stay listed as misses.
R34 is not a signed-off build: the top fails sign-off's routing check on
one M4 corner spacing marker that the repair round left while its router
reported none, and flat timing fails each quadrant's skew share (run record
R34).

7. Judgement on R37
===================

R37 is ``make signoff FLOW_THREADS=10 SIGNOFF_JOBS=12`` from a clean clone
of commit ``0d2d79e`` (run record R37). The items that missed on R34 were
fitted again on R34 by the rules of sections 1 and 2: the top's M7
capacitance took R34's direct figure (0.1619 fF/um), and the top's
synthesis margin took R34's largest difference rounded up to 5 ps
(345 ps). Every value and margin that passed on R34 kept its fit on R32.
The quadrant's clock tree stage also changed (the re-trim on global routes
of the Mossbank-CCU Flow, section 10.1). Both levels passed sign-off in
R37.

7.1 Layer RC
------------

Every extracted net of both levels matched the flow's extraction within
0.1%. The set-up over the direct figure of R37 is given below, R then C.

==========  =====  ============  ============  ================  ========
Level       Layer  Length R37    Direct C R37  Set-up over       Verdict
                   (um)          (fF/um)       direct, R and C
==========  =====  ============  ============  ================  ========
quadrant    M2     30,761        0.1833        1.000, 0.999      PASS
quadrant    M3     69,175        0.1785        1.000, 1.004      PASS
quadrant    M4     31,445        0.1835        1.001, 1.010      PASS
quadrant    M5     24,408        0.1923        1.000, 1.007      PASS
top         M2     55,905        0.1761        1.001, 0.990      PASS
top         M3     63,123        0.1613        1.000, 0.992      PASS
top         M4     65,749        0.1944        1.000, 1.008      PASS
top         M5     28,938        0.1683        1.000, 1.016      PASS
top         M6     23,195        0.2009        1.000, 0.989      PASS
top         M7     2,295         0.1750        0.999, 0.925      FAIL
==========  =====  ============  ============  ================  ========

Nine of ten layers pass for the second run in a row, within 1.6%, and the
signal and clock values pass at both levels. The top's M7 misses again,
now on the other side: R34's figure sits 7.5% under R37's, as R32's sat
13% over R34's. Over the three runs the direct C spans 0.1619 to
0.1830 fF/um (0.1830 on R32, 0.1619 on R34, 0.1750 on R37), and no single
value lies within 5% of all three (the middle of the span, 0.1725, stands
6.5% over R34's figure). The layer carries 1.0% of the top's signal wire
(2,295 um), 21 nets having half their length on it, so its figure follows
the few nets that the router puts on it in each build. The target is missed on this layer after five
attempts: single values fitted on R09 and R10, values per signal range on
R17 and R18, a refit on R21 by decomposition and by nets alone, the direct
figure fitted on R32 and judged on R34, and the direct figure fitted on
R34 and judged on R37. The best figure on a run that the value was not
fitted on is R37's 0.925.

7.2 Stage margins
-----------------

The worst difference on the 200 worst endpoints as named, with the number
outside the tolerance, is given below.

============  ======  ==================  ======  ==================
Stage         Margin  Quadrant            Margin  Top
============  ======  ==================  ======  ==================
synthesis     295     0, -135.1, PASS     345     0, -37.5, PASS
placement     275     0, -210.1, PASS     295     2, +13.8, FAIL
clock tree    210     0, -164.1, PASS     150     0, -26.1, PASS
global route  160     0, -143.6, PASS     115     0, +8.3, PASS
route         160     0, -143.5, PASS     115     0, +7.2, PASS
============  ======  ==================  ======  ==================

The quadrant passes every stage again, by at least 135.1 ps. The top's
synthesis stage passes at the margin fitted on R34, 37.5 ps on the
pessimistic side, and its worst endpoints are now the AXI4 read data
registers of section 5.9 rather than the ``held_record`` paths. The top's
placement stage, which passed on R34 at -2.0 ps, misses on
``beat_data[5]`` (+13.8 ps) and ``beat_data[221]`` (+10.9 ps). Each of
their extracted paths holds three hold buffers that the placed netlist
lacks: two from the clock tree stage's hold repair and one HB4xp67 from the
repair round. Which of these buffers R34's paths held was not traced. The
comparable set, which leaves out
endpoints whose paths hold such cells, passes at every stage at both
levels (top placement -135.0 ps).

The rule of section 2.2 would take the top's placement margin to 310 ps
from R37. Section 5.9 gives the other cure, the input hold padding at
placement, which puts these buffers into the stage that is judged on them.
Neither was built, so the target stays missed at the top's placement
stage. Its attempts are the margins fitted on R09 and R10, on R17 and R18,
on R32 (judged on R34) and, for synthesis alone, on R34 (judged on R37).
The best figure on a run that the margins were not fitted on is R34's, in
which placement passed, and at the current margins R37's 2 endpoints
outside, worst +13.8 ps.

7.3 Cost
--------

R37 differs from R34 in the quadrant's clock re-trim as well, so its cost
figures mix the two changes. The SLVT share rose from 1.20% to 2.17% in the
quadrant, most of it at the route stage's setup repair after the re-trim
(2.2% against 1.2%, as in trial R36), and from 0.86% to 1.23% at the top,
against the 25% limit. Cell area moved by +0.1% in the quadrant and +0.2%
at the top, and power on the same workload by +0.05 mW a quadrant and
+0.25 mW in all (37.22 and 180.99 mW).

7.4 Status
----------

On R37 both correlation targets pass in the quadrant, for the second run
in a row. At the top layer RC misses on M7 alone and the stage margins at
placement alone, and both stay listed as misses with the figures and
attempts above. R37 passed sign-off at both levels with every own script
but these two judges, and release 1.1 was cut from it.

7.5 Set-up for the next build
-----------------------------

Commit ``b285899`` changes two items of the set-up after release 1.1, to be
judged on the next clean ``make signoff``. The top's placement margin takes
the rule's figure from R37 (295 ps plus 13.8 ps, rounded up to 310 ps).
The top's M7 capacitance, which a value fitted on one build missed on the
next twice, takes the direct figure pooled over the M7 wire of R32, R34 and
R37 (6,388 um), 0.1742 fF/um. Against the three builds this stands at
0.952, 1.076 and 0.995 of their direct figures, so it would have passed on
two of them. Every other value and margin is unchanged.


8. Judgement on R38
===================

R38 is ``make signoff FLOW_THREADS=10 SIGNOFF_JOBS=12`` from a clean clone
of commit ``bf89d5c``, whose flow and set-up are those of ``b285899``
(section 7.5, run record R38). The quadrant's build repeated R37's to the
figure, so its layer values and margins pass on it as on R37. Both levels
passed sign-off.

8.1 Layer RC
------------

The top's figures are given below, R then C, with R37's direct C beside
them.

=====  ============  ============  ============  ================  ========
Layer  Length R38    Direct C R38  Direct C R37  Set-up over       Verdict
       (um)          (fF/um)       (fF/um)       direct, R and C
=====  ============  ============  ============  ================  ========
M2     55,301        0.1748        0.1761        1.001, 0.997      PASS
M3     62,930        0.1610        0.1613        1.000, 0.994      PASS
M4     65,938        0.1942        0.1944        1.000, 1.009      PASS
M5     28,191        0.1692        0.1683        1.000, 1.011      PASS
M6     23,611        0.2014        0.2009        1.000, 0.986      PASS
M7     2,680         0.1849        0.1750        1.000, 0.942      FAIL
=====  ============  ============  ============  ================  ========

The signal values pass at 0.991 (R) and 1.007 (C) and the clock value at
1.003 and 1.010. M2 to M6 moved by 0.7% at most between R37 and R38, while
M7's direct C moved by 5.7%, to the highest of the four builds (0.1830,
0.1619, 0.1750 and 0.1849 fF/um on R32, R34, R37 and R38). The pooled value
stands 5.8% under R38's figure. Four builds show that no value set for the
layer holds, because the router leaves a different handful of nets on it
each time (2,305, 1,788, 2,295 and 2,680 um), so that attempt closes here
and section 9 takes up the cause.

8.2 Stage margins
-----------------

The worst difference on the 200 worst endpoints as named, with the number
outside the tolerance, is given below for the top.

============  ======  ==================  ==================
Stage         Margin  Top R38             Top R37
============  ======  ==================  ==================
synthesis     345     0, -10.8, PASS      0, -37.5, PASS
placement     310     0, -6.9, PASS       2, +13.8, FAIL
clock tree    150     0, -25.1, PASS      0, -26.1, PASS
global route  115     0, +0.7, PASS       0, +8.3, PASS
route         115     0, -0.4, PASS       0, +7.2, PASS
============  ======  ==================  ==================

Every stage passes at both levels, and the comparable set passes too (top
placement -134.8 ps). The placement margin of 310 ps holds by 16.9 ps
within the tolerance. The worst endpoints at synthesis and placement are
still the AXI4 read data registers, whose extracted paths hold the hold
buffers of the clock tree stage and the repair round (``beat_data[221]``,
``beat_data[224]``). The target is thus met by a margin set from the
largest difference seen, which a build whose hold repair puts more buffers
on one of these paths can still cross. Section 9.2 puts those buffers into
the placement stage.

9. Cures at the cause after R38
===============================

Commit ``07ae0ad`` changes the top's routing, the top's placement and the
repairs of both levels, and fits the layer values that these changes move
on trial R39 (run record R39). Run R40, a clean ``make signoff`` of that
commit, judges them.

9.1 M6 and M7 by design
-----------------------

The top's longest nets run along the spine between the record decoder and
the link transmitters: each bit of the decoded record feeds the
``held_record`` register of links 0 to 2, 150 to 220 um apart, and
repeated segments of the record and status buses and the scan feeds follow.
The full route put them largely on M2 and M4, and they set the top's worst
slew (318.1 ps in R37). They are now routed on M6 and M7 alone, chosen by
the span of their pins (100 um or more), after the last global route
(Mossbank-CCU Implementation Flow, section 11). M7 then carries the
vertical runs of some 560 nets in a known pattern under the M8 straps
instead of the few that the router left on it.

On R37's databases (trial R39) M7 took 32,462 um, 14 times its earlier
share, and its direct C came out at 0.1726 fF/um, at which the pooled value
stands at 1.009. The change moved other layers: M4 and M5 lost long wire
and read 1.064 and 1.179 of their direct figures, the top's signal average
R 1.052 and the shared clock average C 1.051. These were fitted on the
trial by the rules of section 1 (M4 C 0.1842, M5 C 0.1451, top signal
2.348e-2 kohm/um and 0.1769 fF/um, clock 3.076e-2 kohm/um and 0.1682
fF/um, which puts R37's quadrant at 0.985 and the trial's top at 1.015).
M2, M3, M6 and M7 passed and keep their values. The trial's database is
the route stage's, before the repair round and fill.

9.2 Hold buffers at placement
-----------------------------

The AXI4 read data registers now take their hold buffers at placement
(section 5.9, and the Mossbank-CCU Implementation Flow, section 7), set
for FF at the budget latency scaled from SS by the routed quadrant's ratio
(311.0 ps on R37's quadrant), with 5% early and late, 10 ps of hold
uncertainty and the repairs' 20 ps hold margin. On R37's placed top the
padding put in 435 buffers on 232 endpoints, took the placed WNS from
145.3 to 73.8 ps and added 1.6% of cell area (trial R39). The placement
margin stays at 310 ps.

9.3 Slew and capacitance margin
-------------------------------

The repairs before the repair round now aim 20% under the slew and
capacitance limits (Mossbank-CCU Implementation Flow, section 2.4). This
acts on the estimates, so it moves every level's netlist from placement on,
and the stage margins are judged on the new netlists in R40.

9.4 Judgement on R40
--------------------

R40 is ``make signoff FLOW_THREADS=10 SIGNOFF_JOBS=12`` from a clean clone
of commit ``07ae0ad`` (run record R40). Both levels passed sign-off, and
both correlation judges passed at both levels. The quadrant's figures are
given below, R then C for each layer.

==========  =====  ============  ============  ================  ========
Level       Layer  Length R40    Direct C R40  Set-up over       Verdict
                   (um)          (fF/um)       direct, R and C
==========  =====  ============  ============  ================  ========
quadrant    M2     30,649        0.1839        0.999, 0.996      PASS
quadrant    M3     69,656        0.1786        1.000, 1.003      PASS
quadrant    M4     31,562        0.1834        1.000, 1.010      PASS
quadrant    M5     24,516        0.1931        1.000, 1.003      PASS
top         M2     42,909        0.1704        0.995, 1.023      PASS
top         M3     50,707        0.1562        0.995, 1.024      PASS
top         M4     49,507        0.1830        0.997, 1.007      PASS
top         M5     10,720        0.1452        0.988, 0.999      PASS
top         M6     52,672        0.1909        1.000, 1.040      PASS
top         M7     33,954        0.1778        0.999, 0.980      PASS
==========  =====  ============  ============  ================  ========

The signal values pass at 1.003 and 0.999 (quadrant) and 1.009 and 0.999
(top), and the shared clock value at 0.985 and 0.983 (quadrant) and 1.010
and 1.006 (top). M7 now holds 33,954 um, within 4.6% of the trial's
32,462 um, and its direct C lies within 3.0% of the trial's 0.1726 fF/um,
so the layer's figure follows the planned nets rather than a chance
handful. M6 at 1.040 is the closest item to the limit, and the top's M2
and M3 moved by 2.5% and 3.0% against R38 as the long nets left them.

The stage margins are given below on the 200 worst endpoints as named,
with the comparable set beside them.

============  ======  ===================  ======  ===================  =====================
Stage         Margin  Quadrant             Margin  Top                  Top comparable
============  ======  ===================  ======  ===================  =====================
synthesis     295     0, -43.2, PASS       345     0, +3.5, PASS        3, +23.7 (316), FAIL
placement     275     0, -145.6, PASS      310     0, -129.1, PASS      0, -129.1 (238), PASS
clock tree    210     0, -100.2, PASS      150     0, -2.8, PASS        0, -8.7 (79), PASS
global route  160     0, -140.8, PASS      115     0, -14.7, PASS       0, -56.3 (46), PASS
route         160     0, -140.7, PASS      115     0, -14.4, PASS       0, -57.1 (46), PASS
============  ======  ===================  ======  ===================  =====================

With its hold buffers in place, the top's placement stage is 129.1 ps on
the pessimistic side, against 6.9 ps in R38, so the AXI4 read data
registers no longer decide it. The top's synthesis stage passes at
+3.5 ps, 6.5 ps inside the tolerance, on the margin fitted on R34. The
comparable set, which is reported beside the verdict, misses at synthesis
on 3 endpoints (worst +23.7 ps) once 316 are left out. The synthesis
estimate pads no hold, and its margin was fitted before the M6 and M7
routes, so it is the next item to fit again. The quadrant's stages stay
43.2 ps or more on the pessimistic side.


9.5 Judgement on R50
--------------------

R50 is ``make signoff FLOW_THREADS=10 SIGNOFF_JOBS=12`` on a clean
checkout of commit ``3adc5fd``, the first build of both levels on the
mended RTL, whose quadrant stages are R49's (run record R50). Both levels
passed sign-off, and both correlation judges failed. The figures of each
layer are given below.

==========  =====  ============  ============  ================  ========
Level       Layer  Length R50    Direct C R50  Set-up over       Verdict
                   (um)          (fF/um)       direct, R and C
==========  =====  ============  ============  ================  ========
quadrant    M2     31,403        0.1828        1.000, 1.002      PASS
quadrant    M3     63,755        0.1755        0.999, 1.020      PASS
quadrant    M4     28,378        0.1838        1.000, 1.008      PASS
quadrant    M5     38,110        0.1792        1.002, 1.081      FAIL
top         M2     42,970        0.1714        0.995, 1.017      PASS
top         M3     49,242        0.1561        0.994, 1.025      PASS
top         M4     47,582        0.1834        0.997, 1.004      PASS
top         M5     11,529        0.1412        0.990, 1.028      PASS
top         M6     52,620        0.1919        1.000, 1.035      PASS
top         M7     33,946        0.1873        1.000, 0.930      FAIL
==========  =====  ============  ============  ================  ========

The signal values pass at 0.991 and 1.017 (quadrant) and 1.028 and 0.999
(top), and the shared clock value at 0.979 and 0.989 (quadrant) and 1.008
and 1.003 (top). The quadrant's M5 holds 38,110 um against R40's 24,516
um, because the mended quadrant's global routes use M5 over the banks,
where a wire has no M4 neighbours, and its direct C fell by 7.2%. The
top's M7 holds the same length as in R40 and its direct C rose by 5.3%,
for a reason not yet found. Both layers need their C fitted again, which
changes an input of every stage, so the fit waits for a build of both
levels.

The stage margins are given below on the 200 worst endpoints as named,
with the comparable set beside them (endpoints outside, worst in ps,
verdict).

============  ======  ===================  ======  ===================  =====================
Stage         Margin  Quadrant             Margin  Top                  Top comparable
============  ======  ===================  ======  ===================  =====================
synthesis     295     0, -412.8, PASS      345     0, -36.9, PASS       0, -91.2 (297), PASS
placement     275     0, -258.6, PASS      310     0, -96.8, PASS       0, -145.6 (241), PASS
clock tree    210     0, -196.8, PASS      150     0, -43.9, PASS       0, -58.9 (11), PASS
global route  160     0, -130.3, PASS      115     1, +17.9, FAIL       0, -82.4 (1), PASS
route         160     0, -130.4, PASS      115     1, +17.9, FAIL       0, -82.9 (1), PASS
============  ======  ===================  ======  ===================  =====================

The one endpoint outside is ``u_axi_reader.beat_data[128]_reg/D``. Its
extracted path holds the hold buffer ``hold9903`` that the repair round
put in, which the route stage's database lacks, so the stage is 17.9 ps
optimistic there. Every other endpoint of the top lies 82 ps or more on
the pessimistic side at those stages. The quadrant's stages lie 130.3 ps
or more on the pessimistic side.
