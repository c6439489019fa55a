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
the fitted set-up. The values and margins in use were fitted again on the
rebuild in R17 (quadrant) and R18 (top), and they are judged on the closing
runs R24, R28 and R31, which they were not fitted on. Resistance is in ohm/um,
capacitance in fF/um and time in ps.

1. Layer RC
===========

1.1 Measurement
---------------

``scripts/layer_rc.tcl`` (``make layer-rc``) and ``scripts/fit_layer_rc.tcl``
(``make fit-layer-rc``) read the nets through one common file,
``scripts/rc_nets.tcl``, and the fit and the judgement therefore use the same
nets and the same ratios. The routed length of each signal and clock net is
decoded per layer from the final database. The extracted R of a net is its
resistor sum in the SPEF less its vias at the cut resistance that extraction
used, and its C is the SPEF's total, coupling counted in full. The estimate of
a net is its length on each layer times that layer's value, or its whole
length times the signal or clock value. The signal and clock values pass when
the median ratio of estimate to extraction over the level's signal or clock
nets lies within 5% of one, over at least 20 nets.

A routing layer is judged on two figures, and both must hold.

* Decomposition. The level's signal nets are taken together, and the values
  of all layers that carry their wire are solved at once so that the sum
  over the nets of the absolute value of estimate over extraction less one is
  least. This is the criterion of the median, extended to nets that change
  layers, and it is solved by iteratively reweighted least squares. The
  value in use over the decomposed value must lie within 5% of one. The
  count of a layer is the number of nets with at least half their length on
  it, and at least 20 are needed. The spread is the standard deviation of the
  decomposed value over 30 bootstrap resamples of the nets, relative to the
  value, with a fixed seed so that a run repeats. A spread over 5% fails,
  because a value known less well than the limit cannot be judged.
* Nets alone. The nets with 90% of their length on the layer must have a
  median ratio within 5% of one wherever there are 20 of them or more. With
  fewer, their median is reported and the decomposition alone decides.

Clock nets seldom run on one layer and are judged only by the clock value.
The judge's settings are listed below.

=====================================  =========
Setting                                Value
=====================================  =========
net length, least                      10 um
share of a net on one layer alone      90%
share counted for the decomposition    50%
nets per item, least                   20
bootstrap resamples                    30
spread, most                           5%
limit                                  5%
=====================================  =========

The decomposition judges M2 in the quadrant and M7 at the top, which carry
too few nets alone (section 1.3). A wrong value on one layer moves only that
layer's decomposed ratio. ``make targets-faults`` raises M2 capacitance in
the quadrant's set-up by 10%, which the nets alone cannot see, and the judge
must fail it.

1.2 Fit
-------

``make fit-layer-rc`` fits each level on its own nets, since the capacitance
of a layer depends on how densely the level routes its neighbours, and the
set-up holds one file of layer values for each signal layer range. A layer's
value is the geometric mean of its decomposed value and the value at which
the median ratio of its nets alone is one (found by bisection), where
20 or more nets lie on it alone, and the decomposed value otherwise. The two
differ by up to 8% in C (M5 in the quadrant), and the geometric mean puts
both figures of the judge within half that difference. The nets alone have
short stretches on other layers, taken at those layers' values, so the
layers are fitted in turn until no value moves by more than 0.01%.

The signal value depends on the layers that a level routes on, so it is
fitted for each signal layer range (M2-M5 and M2-M7) as the value at which
the median ratio is one. One clock value serves both levels and is moved
only when it leaves a level more than 2.5% from one. Before the first fit,
clocks were estimated with the clock layer's values (M5 in the quadrant, M7
at the top).

The first fit, on R09 and R10, used the nets alone only and one value a
layer for both levels, each set so that the two levels' median ratios lay
evenly about one, and it replaced the platform's value only where that was
more than 2.5% from one. Sections 1.3 to 1.7 give that fit and its figures.
Section 3.1 gives the refit on R17 and R18 with the method above.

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
share of 80% they would have 38 and 129 nets. The decomposition of section
1.1 judges them. Clock nets seldom run on one layer, and their per-layer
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
database as the flow does, at SS in mode ``func``, at the 200 endpoints of
worst extracted setup slack of each level that the stage can be compared
on. Its stages are described in the Mossbank-CCU Implementation Flow,
section 14.3. A stage passes when no endpoint's slack less the margin lies
more than 10 ps above its extracted slack.

A stage cannot be compared on an endpoint whose worst extracted path holds
a cell of one of two kinds:

* a cell that the repair round put in or resized, which is one that the
  route database does not hold, or holds with another master;
* a hold buffer that the stage database does not hold.

The repair round works on the extraction, after the last stage that is
judged. Its slew and capacitance repairs do not look at setup, and its hold
repair may spend setup slack down to the round's 10 ps margin. The hold
repairs of the clock tree and global route stages may spend it down to
zero on their own estimate. The slack that these cells take is set by the
step that put them in, not by the accuracy of a stage's estimate, and a
stage margin cannot hold it. Such an endpoint is left out of that stage,
named in the judge's report with its cells, and counted, and the stage is
judged on the next endpoints of the extracted order until 200 are kept.
A cell that the round's setup repair resized is left out in the same way,
although it adds slack. No such cell lies on the 1,000 worst paths of R21.
All other changes after a stage stay in the comparison. The setup
repairs of the stages are made to add slack, so on the paths that they
change they leave an earlier stage pessimistic. The buffers and sizes
that placement and the later stages give a net are what the stage's
estimate of that net stands for, so at synthesis, where nothing is placed,
the placement buffers and the scan flops are compared like any other cell
and the rule does not empty the stage. Hold buffers are known by the
resizer's ``hold`` prefix, because the set-up's hold cell list also holds
BUFx2, which placement uses as well.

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
when fewer than 200 endpoints remain, when a report lacks these lists, and
when it lists a cell that is not on the endpoint's extracted path, which
then leaves nothing out.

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

Both levels use one set of margins. For each stage it is the larger of
the two levels' fits, or the earlier R09 and R10 value where that is
larger, because a margin is not eased while the block closes. Where a
level's own fit is lower, its stage is pessimistic to sign-off, which the
limit allows. A new block takes these values until it is fitted. The R09
and R10 margins of section 2.4 were fitted by the earlier rule: one value
for both levels, the largest difference less 10 ps, over the endpoints
kept.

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
uncertainty less margin, 820 ps). The judge stood in for that model by timing
the synthesized netlist in OpenSTA with no wires and ideal clocks, and the
quadrant's endpoints then came out 163 ps optimistic at the median (R09). The
synthesized netlist is now timed with a wire load model fitted on the routed
nets, which gives the mean routed length of a net by its number of sinks at
the fitted signal R and C of the level's layer range. It is generated into the
set-up. The lengths are given below (um). Beyond 20 sinks they rise by 1.24 um
a sink in M2-M5 and by 0.65 um in M2-M7.

=======  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
Range    1     2     3     4     7     8     9     10    11    13    19    20
=======  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
M2-M5    2.9   15.0  15.0  15.0  15.0  17.0  26.4  26.4  26.4  26.4  26.4  50.7
M2-M7    9.5   15.2  18.3  18.3  22.3  22.3  29.2  31.3  39.0  41.1  41.1  43.2
=======  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

The mean length is held from falling as the sinks rise. The quadrant's
differences at synthesis on R09 are compared below.

=====================  ========  =======  =======  =======  ===========
Synthesis timing       Median    90%      95%      Max      Outside at
                                                            margin 150
=====================  ========  =======  =======  =======  ===========
no wires (before)      +163.2    +242.7   +515.2   +615.4   114
wire load model (now)  -71.1     +29.7    +355.5   +477.3   11
=====================  ========  =======  =======  =======  ===========

The wire load model brings the bulk of the endpoints to the pessimistic side.
The 11 endpoints still outside are the ``input_record`` bits of both delta
expanders. Their paths start at the link receiver's ``read_pointer``
registers, whose fanout placement splits into a buffer tree four levels deep
(fanouts 36, 108, 48 and 72 in R09), and on the worst of them the launching
register's clock arrives 94 ps after the capturing one's. No fanout-based
estimate sees either. A margin that covered them would be 420 ps, which
would set ABC's target to 550 ps for the whole netlist. The synthesis margin
therefore stays at 150, and these paths need their cure in the RTL or the
placement (a replicated ``read_pointer``). At the top, all 200 endpoints
have their extracted paths through hold buffers inserted after synthesis,
and the top's synthesis figures judge the hold repair rather than the
estimate. Since R17 and R18, the nets that the floorplan stretches are
given their span as well (section 3.3).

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
