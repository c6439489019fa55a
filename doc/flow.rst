.. ============================================================================
.. flow.rst  Implementation flow of both levels to GDS
.. ============================================================================

====================================
Mossbank-CCU Implementation Flow
====================================

Mossbank-CCU is implemented on ASAP7 as a top, ``mossbank``, and four
copies of one hardened partition, ``mossbank_quadrant``. The flow is a small
Tcl library that drives Yosys and OpenROAD, run by make from the project
root. Each stage reads the database of the stage before it and writes a new
one, ``build/<level>/<stage>.odb``. Numbers are in um, ps and fF unless
stated.

1. Structure
============

1.1 Files
---------

The library holds the stages common to both levels, and each level keeps
its settings and scripts beside it. The files are listed below.

=====================================  =========================================
File                                   Contents
=====================================  =========================================
``flow/flow.mk``                       make targets, content stamps, logs
``flow/lib/make_setup.tcl``            technology set-up, generated from the kit
``flow/lib/synth.tcl``                 Yosys synthesis of one level
``flow/lib/floorplan.tcl``             outline, ties, scan swap, macros, taps,
                                       grid
``flow/lib/scan.tcl``                  swap of flops to scan flops
``flow/lib/place.tcl``                 global placement, repair, legalization
``flow/lib/hold_padding.tcl``          hold buffers on the top's AXI4 read
                                       data registers after placement
``flow/lib/scan_chains.tcl``           chains stitched by location
``flow/lib/cts.tcl``                   clock tree, repair, legalization
``flow/lib/clock_tree.tcl``            clusters, clock drivers, trim, figures
``flow/lib/route.tcl``                 global route and repairs on it
``flow/lib/upper_layers.tcl``          long nets routed again on M6 and M7
``flow/lib/route_ceiling.tcl``         global router's layer range over kit
                                       macros (section 11)
``flow/lib/detail_route.tcl``          antenna check, detailed route
``flow/lib/eco.tcl``                   repair round on the routed database
``flow/lib/markers.tcl``               marker stage after the repair round
``flow/lib/final.tcl``                 fill, final database, netlist, SPEF
``flow/lib/stream.py``                 GDS from the DEF and the kit's layouts
``flow/lib/abstract.tcl``              LEF and Liberty views of a routed or
                                       placed level
``flow/lib/picture.py``                layout picture of a GDS
``flow/lib/common.tcl``                views, constraints, estimates, clock
                                       procedures, records
``flow/lib/checks.tcl``                checks that stop a stage
``flow/lib/case.tcl``                  one fault input on the floorplan
``flow/<level>/setup.tcl``             the level's settings by stage
``flow/<level>/floorplan.tcl``         macros, pins and keep-outs
``flow/<level>/power.tcl``             power grid
``flow/<level>/clock.tcl``             clock tree of the level
``flow/<level>/eco.tcl``               the level's repairs in that round
``flow/mossbank/outline.tcl``          outline of both levels from synthesis
``constraints/<level>_<mode>.sdc``     constraints, modes ``func`` and ``shift``
``tests/cases/*``                      fault inputs of the flow's checks
=====================================  =========================================

1.2 Targets
-----------

The make targets are listed below. Each writes its log to
``build/<level>/logs/<stage>.log`` and its figures to
``build/<level>/reports/<stage>_figures.txt``.

======================  ====================================================
Target                  Result
======================  ====================================================
``setup``               ``build/setup/``: merged Liberty, lists, layer RC
``quadrant-synth``      ``build/mossbank_quadrant/synth.v``
``quadrant-floorplan``  ``build/mossbank_quadrant/floorplan.odb``
``quadrant-place``      ``build/mossbank_quadrant/place.odb``
``quadrant-scan``       ``scan.odb``, the chains stitched
``quadrant-cts``        ``cts.odb``, clock tree and repair
``quadrant-route``      ``route.odb``, routed
``quadrant-eco``        ``eco.odb``, the repair round of section 11.1
``quadrant-markers``    ``markers.odb``, the marker stage of section 11.2
``quadrant-final``      ``final.odb`` and ``final.gds``, with ``final.def``,
                        ``final.v`` and ``final.spef``
``quadrant-views``      ``views/``: LEF, Liberty at SS, TT and FF
``top-synth`` to        the same stages of ``build/mossbank``, on the
``top-final``           quadrant's views
``views``               ``build/views/``: GDS, LEF, Liberty, netlist, SPEF and
                        SDC of both levels
``flow-pictures``       ``runs/<level>.png``, a layout picture of each GDS
``flow-outline``        both outlines from the two syntheses (section 5.1)
``flow-checks``         the fault inputs of section 13.1, each of which must
                        fail
``ci-top-place``        ``build/ci/mossbank/scan.odb``, the top placed on views
                        of the placed quadrant for CI (section 13.2)
======================  ====================================================

Each tool runs with ``FLOW_THREADS`` threads (8 by default). A stage reruns
when the content of its inputs changes. Each has a stamp that holds the hash
of its committed inputs (RTL as listed in ``designs/<level>.json``, scripts
and constraints), and the stamp is rewritten only when the hash changes. File
dates alone therefore do not decide. Generated inputs (the set-up, the
netlist, the previous database) are ordinary make prerequisites.

2. Technology set-up
====================

``make setup`` generates ``build/setup/`` from the installed platform
(``$FLOW_HOME/platforms/asap7``) and checks the kit directory
(``$PDK_ROOT/asap7``). It narrows the kit and copies nothing into the
repository. Its contents are listed below.

=========================  ===================================================
Item                       Content
=========================  ===================================================
Liberty, SS, TT and FF     one merged file per corner (``asap7_SS.lib``,
                           ``asap7_TT.lib``, ``asap7_FF.lib``) with the AO,
                           INVBUF, OA, SEQ and SIMPLE families in LVT and SLVT
                           (404 cells), the SRAM views staying the kit's
don't-use                  the platform's ``*x1p*`` and ``*xp*`` cells, and
                           beside them flops without a scan twin (DFFHQx4,
                           DFFLQx4, DFFLQN*), SDFL*, latches, ICG*
synthesis don't-use        the above, with SDFH* (the scan swap places them)
                           and all SLVT cells
scan map                   DFFHQNx1, x2, x3 to SDFHx1, x2, x3
hold cells                 HB1xp67 to HB4xp67 and BUFx2, freed from don't-use
                           only for hold repair
tie cells                  TIELOx1, TIEHIx1
clock cells                BUFx4, x8, x12, x16f, x24 and INVx2, x4, x8, x13,
                           all LVT, with a BUFx24 root
layer RC                   per-layer R and C (``layer_rc.tcl``,
                           ``layer_rc.txt``), table in section 2.2
``wire_load.lib``          wire load model of each signal layer range
margins                    setup margins by stage, section 2.3, and slew
                           and capacitance margins, section 2.4
=========================  ===================================================

RVT is not read. The block is closed at SS at 1.0 GHz, where RVT only adds
delay, and its leakage advantage can be taken later by a swap on the routed
database. DFFASRHQNx1 stays allowed although it has no scan twin, because the
two reset synchronizers need an asynchronous clear, and they are kept off the
chains.

2.1 SLVT share
--------------

Synthesis maps to LVT only, and placement repair keeps SLVT on its don't-use
list, so SLVT enters the design only through timing repair after the clock
tree. The share is the number of instances whose master ends in
``_ASAP7_75t_SL`` over all standard cell instances, taps, fill and decap left
out. Each stage from placement on measures it, and the flow stops above 25%.

2.2 Layer RC
------------

The per-layer values start from the platform's ``setRC.tcl``. A layer's
capacitance depends on how densely its neighbours are routed, which differs
between the levels, so each signal layer range has its own file
(``layer_rc_M2-M5.tcl``, ``layer_rc_M2-M7.tcl``) whose values on the layers
that it routes are fitted to OpenRCX extraction of the block's routed nets
(``make fit-layer-rc``, run R32, by each layer's direct figure). At the top,
M7's C is the direct figure pooled over R32, R34 and R37, and M4 and M5 took
the direct figures of trial R39 once the long nets ran on M6 and M7
(section 11). ``set_wire_estimates`` sources the
file of the level's range, and the common ``layer_rc.tcl``, whose M2 to M7
values were fitted earlier on R09 and R10, serves any other range. The method and
the figures of each layer are given in the Mossbank-CCU Correlation Record,
sections 1 and 5. The values in use are
listed below.

=======  ==================  ====================  ==================  ====================
Layer    M2-M5 R (kohm/um)   M2-M5 C (fF/um)       M2-M7 R (kohm/um)   M2-M7 C (fF/um)
=======  ==================  ====================  ==================  ====================
M1       7.04e-2             1e-10                 7.04e-2             1e-10
M2       3.10e-2             0.183                 3.05e-2             0.174
M3       3.20e-2             0.179                 3.21e-2             0.160
M4       1.84e-2             0.185                 1.82e-2             0.184
M5       1.91e-2             0.194                 1.91e-2             0.145
M6       1.19e-2             0.203 (common)        1.19e-2             0.199
M7       1.25e-2             0.121 (common)        1.25e-2             0.174
M8       8.4e-3              0.147                 8.4e-3              0.147
M9       8.9e-3              0.147                 8.9e-3              0.147
=======  ==================  ====================  ==================  ====================

The platform sets M1 capacitance to a token positive value because its fit
gave a negative one. M8 and M9 carry only the top's mesh, and the platform
gives them no resistance, which stops the grid analysis, so the extraction
rules' sheet values are used, with the capacitance of the platform's M7.
Placement estimates use one signal value and one clock value for all nets.
The signal value is fitted for each signal layer range, 2.87e-2 kohm/um and
0.187 fF/um for M2-M5 (R32) and 2.35e-2 and 0.177 for M2-M7 (trial R39), and a
range without a fitted value takes the platform's average (3.23e-2, 0.173).
Clock wires take 3.08e-2 kohm/um and 0.168 fF/um at both levels (R37's
quadrant and trial R39's top), the median clock net being a leaf net with
its pin access on M2 and M3.

The set-up also holds a wire load model for each signal layer range (mean
routed length by number of sinks), with which the synthesized netlist is
timed.

2.3 Stage margins
-----------------

Each stage closes setup against the period less the uncertainty and its
margin. A margin is the largest amount by which the stage's setup slack
exceeded the extracted slack over the 200 worst endpoints of the level,
rounded up to 5 ps (``make fit-margins``), as derived in the Mossbank-CCU
Correlation Record, sections 2.2 and 5.8. The 10 ps that the
specification allows is not taken off, because the clock tree and route
margins are repair targets, and sign-off slack would otherwise land up to
10 ps below zero. Each level sets its own margins (``block(margin,STAGE)``)
where its fit exceeds the set-up's value, which a new block takes until it
is fitted, because a margin is not eased while the block closes. The
margins are listed below with the fits of R32, the top's synthesis margin
fitted again on R34 and its placement margin on R37.

============  ========  ========  ========  ========  ========  ================================================
Stage         Set-up    Quadrant  Quadrant  Top fit   Top       Use
                        fit       in use              in use
============  ========  ========  ========  ========  ========  ================================================
synthesis     150       295       295       345       345       ABC delay target, 1000 - 30 - margin
placement     275       260       275       310       310       reported against the placed WNS
clock tree    135       210       210       150       150       setup repair after the tree
route         95        160       160       115       115       setup repair on global routes (twice)
hold          20        \-        20        \-        20        hold repair at FF and SS
============  ========  ========  ========  ========  ========  ================================================

The placement margin only labels the placed timing report, so its value
changes no cell. The clock tree and route margins set how far the repairs
go. The repair round keeps a separate 10 ps margin on the extracted
database. At the top, ABC wrote the same netlist for a target of 665 ps as
for 820 ps, and in the quadrant the lower target cost 0.03% of cell area
(correlation record, section 5.6). The hold margin is not correlated.

2.4 Slew and capacitance margins
--------------------------------

The repairs before the repair round (``repair_design`` at placement, after
the clock tree and twice on the global routes) aim 20% under the cells'
slew and capacitance limits (``setup(margin,slew)`` and
``setup(margin,capacitance)``), that is at 256 ps against the 320 ps slew
limit. They act on estimates, which read slew low on exactly the long nets
that the repairs leave near the limit. On the routed databases of R37,
input pins whose slew the global route estimate put between 200 and 320 ps
read higher once extracted, as listed below.

==========  ======  ================  ================  ================
Level       Pins    Median ratio      90% quantile      Largest ratio
                    (extracted over
                    estimate)
==========  ======  ================  ================  ================
quadrant    332     1.06              1.23              1.38
top         349     1.19              1.41              1.46
==========  ======  ================  ================  ================

With the repairs aimed at the limit itself, R37's repair round started with
35 pins over 320 ps in the quadrant and 53 at the top, and its last round
left the top's worst at 318.1 ps. The margin of 20% covers the top's median
ratio (a limit of 269 ps would) and is taken for both levels and for
capacitance alike. The repair round times the extraction itself and keeps
its own 10% (``block(eco_slew_margin)``, section 11.1), because only the
nets that it routes again can move there. On R37's top floorplan the margin
added 74 buffers at placement (18,367 instances against 18,293) and
3.8 um2 of cell area (trial R39).

3. Synthesis
============

Each level is read with ``read_slang`` and synthesized flat with ``synth
-flatten -noabc``, without an adder map. Flops are then named after the
register that they hold, mapped by ``dfflibmap`` to DFFHQN cells (the
don't-use list leaves no other flop but DFFASRHQNx1), and ABC maps the logic
once, for delay, to the 820 ps target with a BUFx2 driver and a 4 fF load.
The RTL instantiates the clock gates (ICGx1) and the SRAMs, which stay as
black boxes. The top is synthesized with ``mossbank_quadrant`` as a black box,
and the parameters that the front end passes to its instances are removed.

The first stage of each ``mossbank_synchronizer`` and both flops of each
``mossbank_reset_synchronizer`` are found by their source file and written to
``unscanned_flops.txt``, since flattening names a second stage after the net
that it drives. Only these flops stay off the scan chains. The second stage
of a synchronizer is an ordinary scan flop.

4. Scan flops
=============

At the floorplan, before timing is read, each DFFHQN flop except those of
``unscanned_flops.txt`` is replaced by the SDFH flop of the same drive, under
the same name, with SE on ``scan_en`` and SI on a single tie-low net. The tie
net is set dont_touch, so that no repair buffers it, and it is replaced when
the chains are stitched by location after placement. SDFH has only a QN
output, as DFFHQN has, so the swap changes no logic.

5. Floorplan
============

5.1 Outline
-----------

The top's core is sized so that the synthesized cell area of both levels and
the 18 SRAMs fill 53% of it, and it is a 3:1 rectangle. ``make flow-outline``
computes it. Both outlines sit on a grid of 0.432 in x (a multiple of the
0.054 site and the 0.048 M5 track) and 2.16 in y (a multiple of the 0.27 row
and the 0.048 M4 track), so that each quadrant copy keeps its rows and pin
tracks on the top's grids.

The derivation for ``ROW_BRANCHES`` = 2 is given below, from the synthesis
of both levels (R02).

=====================================  ==========================================
Quantity                               Value
=====================================  ==========================================
quadrant cells (synthesized)           2,421 um2
top cells (synthesized)                2,219 um2
SRAMs                                  16 x 1,404.5 + 2 x 2,793.0 = 28,058 um2
total                                  4 x 2,421 + 2,219 + 28,058 = 39,960 um2
top core for 53%                       39,960 / 0.53 = 75,396 um2
top core, 3:1                          475.632 x 157.680 (1101 x 0.432,
                                       73 x 2.16), 53.3%
top die                                core and a 2.16 margin: 479.952 x 162.000
east slice                             85.104 (two SRAMs of 33.25, decoder
                                       between), the rest of the core once
                                       the quadrants are on the grid; the
                                       outline script reserves 85.536
channels                               4 x 3.024
spine under the quadrants              10.80
strip for the tile port buffers        2.16
quadrant die                           (475.632 - 85.536) / 4 - 3.024, on the
                                       grid: 94.608 wide, 157.68 - 10.80 - 2.16
                                       = 144.72 high
quadrant core                          92.448 x 142.560 (1.08 margin)
quadrant utilization (synthesized)     (2,421 + 5,618) / 13,179 = 61.0%
=====================================  ==========================================

The first synthesis, at ``ROW_BRANCHES`` = 4, gave 4,125 um2 of quadrant
cells and a top core of 514.512 x 170.640 (R01). The branch count then moved
to 2.

5.2 Quadrant
------------

The quadrant is built in three bands that follow the data flow from south to
north, as listed below.

=====================  ===========  =============================================
Band                   Height       Contents
=====================  ===========  =============================================
link                   15.12        link receiver, command register, ring node
bank                   84.0         four context bank SRAMs, their interfaces
north                  43.44        codecs, merge and bypass, row branches
=====================  ===========  =============================================

The four banks are found by query and placed by their bank index, west to
east, in two facing pairs: bank 0 MY and bank 1 R0, then bank 2 MY and bank
3 R0. The pins of each pair face each other across a channel of 12.78 (10.62
of rows once the 1.08 halos are taken). The channel holds the address, write
data and read capture registers and the hold buffers of the two banks that
one branch serves. The pinless backs of banks 1 and 2 meet in the middle,
and banks 0 and 3 are flush with the core edges, so that no short row
stands beside a macro. Soft blockages 3.0
deep cover each pair channel at both mouths. Taps are placed every 25 in a
checkerboard, with a minimum row width of one tap so that the channel rows get
theirs.

The pins are placed by group and edge as listed below.

====================================  ========  ===================================
Group                                 Edge      Place
====================================  ========  ===================================
tile, per branch                      north     that branch's half of the edge
link                                  south     west 2% to 44%
``clk``, ``rst_n``                    south     centre, 49% to 51%
command                               south     56% to 70%
scan                                  south     74% to 86%
``ring_in_*``, ``ring_clk``,          west      2 to 20 above the core's bottom
``ring_rst_n``
``ring_out_*``                        east      2 to 20 above the core's bottom
====================================  ========  ===================================

5.3 Top
-------

The four quadrants are placed R0 in a row at x = 2.16 + 97.632 q and
y = 10.80, with channels of 3.024 that carry the ring hop and the grid. Above
them a strip of 4.32 along the north core edge holds the buffers of the tile
ports, which would otherwise find no row near their pins. The quadrant halo
takes the lowest 1.08 of the strip, so twelve rows are left for the port
buffers and their hold cells (R15). The spine below the quadrants is 8.64
high, and the channels' mouths toward it get soft blockages.

The two image buffers stand in the east slice, flush with the north core
edge, facing each other across 15.57 for the record decoder. Buffer 0 is
placed MY with its pins east, and buffer 1 R0 with its pins west, flush with
the east core edge.

Each tile pin of the top is placed on M5 at the die's north edge, right above
the quadrant pin that drives it, from the quadrant's LEF. The switch command
takes the 35 west of the east slice on the south edge and AXI4 the south edge
under the slice. ``clk`` and ``rst_n`` sit at the southeast corner on the east
edge. The ring, its clock and reset, and scan are on the west edge.

5.4 Macro checks
----------------

Each macro must lie inside the core, on its master's grid, in R0 or MY, and
overlap no other macro. The SRAM grid is the site in x and the M4 track in y,
since the SRAM pins are M4 stubs on a 0.288 pitch. The quadrant grid is the
0.432 x 2.16 grid of section 5.1.

6. Power grid
=============

Both grids follow the platform's ASAP7 pitches. Their layers are listed
below.

=====================  ============================  ============================
Layer                  Quadrant                      Top
=====================  ============================  ============================
M1, M2                 rails, width 0.018            rails, width 0.018
M5                     0.12 at 5.4                   0.12 at 5.4
M6                     0.288 at 5.4, block pins      0.288 at 5.4
M7                                                   0.544 at 5.4
M8                                                   1.6 at 10.8
M9                                                   1.6 at 21.6, block pins
SRAMs                  M4 pins to the M5 straps      M4 pins to the M5 straps
quadrants                                            M6 pins to the M7 straps
=====================  ============================  ============================

The vias from M6 to M7 use a cut pitch of 0.078 and those from M8 to M9 a
cut pitch of 0.114, because pdngen's default arrays there break the kit's
via spacing rules. After the grid, each supply pin must be on VDD or VSS
and each net must pass ``check_power_grid``.

At the top, the rows of the port strip and of the spine are found beside each
quadrant in the database, and the straps are set from them. The M6 offset
centres one pair on the strip's rows, and the M8 offset puts the last pair
flush with the north core edge over them, so that each row of the strip
reaches M9 through M5, M6, M7 and M8 within a few um. Above and below each
quadrant the core grid stops half a row short of the placement halo. Cut at
the halo itself, the M5 straps have no room for their vias onto the rail on
the halo's edge. In R10 that rail was fed only in the channels between the
quadrants, 97.6 apart, and dropped an estimated 8.4% of VSS. After pdngen, a
rail check stops the floorplan when any point of a rail lies more than one M5
pitch (5.4) from a via to the straps.

Each quadrant draws all of its power through its M6 pins from the M7
straps above it. The M7 straps are therefore at 5.4 and the M8 straps at
10.8, twice as dense as in R10. The drop at the quadrant pins fell from
1.75% of VDD in R10 to 0.99% in R12. These drops are estimates, because the
SRAM power that they rest on is an estimate. M8 and M9 carry no signals at
the top, and the M7 straps take about a fifth of the M7 tracks.

7. Placement
============

Placement reads the slow corner only. Each port that switches gets a BUFx2,
the clocks and ``scan_en`` aside. Global placement is timing and routability
driven at a target density of 0.62 in the quadrant and 0.60 at the top, on
the signal layers M2 to M5 in the quadrant and M2 to M7 at the top.
``repair_design`` then fixes slew, capacitance and fanout with LVT cells, and
``detailed_placement`` legalizes. Repair skips a net under case analysis, so
the case analysis on ``scan_en`` is lifted while it runs, and ``scan_en``
gets its buffer tree there (4,500 loads in the quadrant, R03).
The placed report is taken at SS with the scan flops and clock gates in,
ideal clocks, 5% derates, the SRAMs' 10% and 30 ps of setup uncertainty.

At the top the AXI4 read data registers then take their hold buffers
(``flow/lib/hold_padding.tcl``, in a session of its own with SS and FF).
They capture the ``axi_r*`` inputs straight from the ports at a minimum
input delay of 0, so their hold requirement is known before the tree: 5% of
the clock latency early at the reference register and 5% late at theirs,
10 ps of hold uncertainty and the 20 ps hold margin of the repairs. Before,
the hold repair after the tree put these buffers in (two or three on most
of these paths), so that the placed database timed the registers without
them, and the placement stage read up to 13.8 ps too optimistic at the
correlation judge (Mossbank-CCU Correlation Record, section 7.2). The
latency is the budget of the top's own tree (section 8.3), the trunk's 265
ps plus the routed quadrant's mean register latency, 478.6 ps at SS on R37.
It is scaled to FF by the quadrant's own ratio (138.8 over 213.6 ps), giving
311.0 ps, because FF binds: the padding is set for FF, and SS then holds
with room. The session lifts every other hold check (registers, SRAMs,
quadrants and the other inputs as start points) while it repairs, and
restores them for its report. On R37's placed top the padding put in 435
HB cells on 232 endpoints and took the placed WNS from 145.3 to 73.8 ps and
the cell area from 2,832.0 to 2,876.4 um2 (+1.6%, trial R39). Without a
routed quadrant, in CI, the budget's quadrant share of 265 ps stands in.

8. Constraints
==============

8.1 Clocks and variation
------------------------

Each level has one SDC per mode. The clocks and their settings are listed
below.

=============  ==========  ==========  ===========  ===========
Clock          func        shift       Setup unc.   Hold unc.
=============  ==========  ==========  ===========  ===========
``clk``        1000        10000       30           10
``ring_clk``   10000       10000       30           10
=============  ==========  ==========  ===========  ===========

Cells and nets carry 5% derates early and late, and the SRAMs, which have a
typical view only, 10%. ``scan_en`` is held at 0 in ``func`` and at 1 in
``shift``. Each lookup in the SDC goes through a procedure that stops the read
when a pattern matches nothing. Bus ports are named with a trailing ``*``
(``link_record*``), because this OpenSTA fails on the pattern ``[*]``.

8.2 Drivers and loads
---------------------

The locked limits set no driver or load. Each input, clocks included, is
driven by a BUFx2_ASAP7_75t_L, the buffer that the flow puts at each port,
with a drive of 2. Each output is loaded with 4 fF, about one ASAP7 gate
input (0.6) and 20 of M4 or M5 (0.17 per um), which is the load that a
quadrant pin sees at the top and a short route to a tile. The views of both
levels are written without the driving cell, with the slews that it gives
as bare input transitions (section 12).

8.3 Top budgets
---------------

The top's external delays are the specification's, counted from the mean
clock arrival. They are listed below.

==================================  ========  ==========  =======
Ports                               Clock     func        shift
==================================  ========  ==========  =======
``tile_*``, output                  clk       350         350
``switch_*``, input                 clk       450         450
``axi_*``, input and output         clk       550         550
``ring_in_*``, ``ring_out_*``       ring_clk  4000        4000
core scan chains 0, 2, 4, 6, 8      clk       150         4000
ring scan chains 1, 3, 5, 7, 9      ring_clk  4000        4000
==================================  ========  ==========  =======

In ``func`` the core chains keep 150, so that the route from the west edge to
the far quadrant (about 430 of buffered wire) fits within the quadrant's
scan budget below.

8.4 Quadrant budgets
--------------------

The quadrant's budgets are derived from the top's floorplan. They are listed
below, with the top's share that each covers.

==================================  ========  ==========  ==========  =============================================
Ports                               Clock     func        shift       Top's share
==================================  ========  ==========  ==========  =============================================
link and command inputs, ``rst_n``  clk       200         200         spine register clock to output (about 75),
                                                                      20 of route and a buffer (about 45), trunk
                                                                      tap skew (10), the rest for the skew inside
                                                                      the quadrant
``link_credit``, ``link_done``      clk       200         200         route to the spine register and a buffer
                                                                      (about 45), its setup (about 36), tap skew
tile outputs                        clk       400         400         the specification's 350, the top's port
                                                                      buffer (about 45) and 2.16 of wire
``ring_in_*``, ``ring_rst_n``       ring_clk  5500        5500        the neighbour's output half (5000) and 500
                                                                      for the channel hop and ring clock skew
``ring_out_*``                      ring_clk  5000        5000        half of the 10000 ring period
``scan_in[0]``, ``scan_out[0]``     clk       500         4500        top port budget (150 or 4000) and the route
                                                                      from the west edge (about 300)
``scan_in[1]``, ``scan_out[1]``     ring_clk  5500, 5000  4500        as the ring in ``func``, as the core chain in
                                                                      ``shift``
==================================  ========  ==========  ==========  =============================================

The ring budgets add up to more than the period (5000 + 5500), so that two
neighbours that each meet their budget also meet the hop between them.

8.5 Exceptions
--------------

The exceptions and their reasons are listed below.

==============================================  ==========================================
Exception                                       Reason
==============================================  ==========================================
``set_case_analysis`` on ``scan_en``            selects the mode
``set_max_delay 1000 -ignore_clock_latency``    crossings of the ring nodes, whose toggles
between ``ring_clk`` and ``clk``, both ways     pass two-flop synchronizers while the data
                                                is held stable. Each crossing is bounded
                                                to one core period.
``set_false_path -hold`` between the clocks     the clocks have no phase relation
``set_max_delay 1000`` and                      at the top only, asynchronous assertion
``set_false_path -hold`` from ``rst_n`` and     of the reset synchronizers
``ring_rst_n``
==============================================  ==========================================

9. Scan chains
==============

After placement, ``flow/lib/scan_chains.tcl`` stitches the scan flops of each
clock domain into one chain and writes ``scan.odb`` and
``reports/scan_chains.txt``. The flops are taken in columns (6.48 um wide in
the quadrant, 10.8 um at the top), south to north and back in turn, and the
columns run towards the chain's ``scan_out`` pin, so that the last flop stands
near it. A first order by rows sent the quadrant's chain from one pair channel
to the other in every row of the bank band. M2 and M4 are blocked over the
SRAMs, so each of those links had to go round the banks, and three of them
were left across the banks with 220 of overflow and 102 M4 shorts (R05). In
columns the chain crosses the bank band only on the vertical layers, and
global routing of the quadrant ends without overflow (R08). The chains of a
level and their clocks are its settings of section 15.1. The quadrant has
chain 0 on ``clk`` and chain 1 on ``ring_clk``. The top stitches chains 8
(``clk``) and 9 (``ring_clk``) from its flops, and chains 0 to 7 pass through
the quadrants, chain 2q and 2q + 1 through quadrant q. A chain that holds an
odd number of flops comes out inverted, because SDFH has only a QN output.

10. Clock trees
===============

10.1 Quadrant
-------------

The quadrant's tree is built by ``flow/mossbank_quadrant/clock.tcl`` with the
procedures of ``flow/lib/clock_tree.tcl``, without the tree builder. The sinks
of ``clk`` are found on the pin net and sorted into four regions by the span
of the SRAMs: the north band above the bank band, the link band below it,
and the west and east pair channels inside it. The tree is built from the
leaves up, with the cells and places listed below. A group is split by
halving it across its longer side until it holds no more than its limit, so
that each group stays compact.

==========  ==============================================================
Level       Cells and place
==========  ==============================================================
leaf        BUFx16f at the centre of at most 24 register clock pins of one
            region or one clock gate, and a separate BUFx16f beside each
            SRAM clock pin
branch      BUFx24 at the centre of at most 8 leaves of one region. Each
            clock gate is moved to the centre of its leaves, with a BUFx24
            beside it that drives them, since the ICGx1 output can drive
            only a short net
hub         BUFx24 at the centre of a region's branches and gates. The north
            hub stands 2 above the bank band, right above the clock pin
root        BUFx24 in the first row above the clock pin, driving the north
            hub and a second root beside it, which drives the other hubs
==========  ==============================================================

The first root's net is the spine. It runs north on M5 over the seam
between banks 1 and 2, where no cell can stand, and the north hub sits at
the end of it rather than in the middle of its band, because the wire's
delay grows with the square of its length. With the spine and the runs to
the pair channels on one net, the router gave that net another shape than
the placement estimate had, and the west channel arrived 20 ps early once
extracted (R13). Those runs therefore have a separate root. The ring clock
gets a BUFx24 root at its west pin, a hub and one level of leaves. Its
registers are sorted into the same four regions, and each region's
registers get leaves of their own: most sit in the link band, and a few
stand beside the logic they feed, in the west pair channel and the north
band, so that a leaf shared with the link band would run across the bank
band. The hub stands at the middle of the leaves, held in the link band so
that it never lands on a bank.

The cells are then legalized and the tree is trimmed at SS on placement
estimates, with the clock wires estimated on M5. Each driver is timed by the
latest cluster below it (the highest mean arrival of the pins of one leaf),
and siblings are trimmed to the one that is latest at the start. An early
driver takes the next slower cell of its ladder (BUFx16f, BUFx12, BUFx8 for
leaves, BUFx24, BUFx12, BUFx8 above them), and at the end of it a BUFx4 ahead
of it, which adds 25 to 30 ps, when it is early by more than 14 ps. A driver
that overshoots takes the next faster cell, and none turns back twice. A clock
gate is trimmed through its buffer. The levels are trimmed in the order leaves
within each branch, branches and gates within each hub, hubs by delay buffers
alone, so that the slew into the branches stays as it was, and last the
branches and gates of all regions as one group. Leaves are not trimmed across
branches, because a cell change moves its parent's load, and with it all
siblings, which a common target cannot follow. A trim across branches raised
the spread from 18 to 24 ps. The gated branches are balanced by the same trim,
and ``balance_gated_branches`` is not used. The pin net and the spine get a
rule of double spacing. Double width as well drew M4 and M5 shapes that the
router's ``Rect Only`` rule and the deck's ``M4.W.3`` refuse (R05, R07).

The trim estimates the clock wires on M5, not with the set-up's fitted clock
value, which is about 1.6 times M5's resistance. With that value the hub trim
took the north hub down to a BUFx8, which slowed the north band and cost
setup at global route (R13, version C). The tree is therefore judged on the
routed database as well. In R34 the extraction moved the north hub's
drivers 9.9 to 12.5 ps later and the others 7.0 to 20.8 ps earlier than this
estimate, and each quadrant's skew came out at 52.6 ps at SS against its
45 ps share. The global routes show the same imbalance (every driver within
a band of 10.8 ps of its extracted arrival).

The tree is therefore trimmed once more at the end of the stage, after its
repairs, where ``block(clock_retrim)`` lists a clock (the quadrant's
``clk``). The delay buffers that the trim put ahead of the hubs are taken
out, the repaired database is routed globally, and on the global routes the
hubs are trimmed again by delay buffers alone, to the latest of them, and
then the 30 drivers one level above the leaves (branch buffers and the
clock gates' buffers) as one group, by the rules above, each pass followed
by an incremental global route. The route stage then routes the database
again from the start in a session of its own, since a repair in the session
that had routed incrementally for the trim stopped with ``EST-0104``. In
trial R36 on R34's clock tree database this took one of two hub delay
buffers out for good and left the extracted spread of the route stage at
25.7 ps at SS and 29.5 ps at FF, against R34's 51.7 and 43.7 ps, with the
latest sink at 234.8 ps instead of 260.3 ps. A re-trim of the drivers
alone, with the hub delay buffers kept (trial R35), left the latest sink
17 ps later. In the closing run R37 the re-trim took the register skew
on global routes from 40.2 to 20.7 ps at SS, and flat timing of the
extracted block gave each quadrant 25.8 ps at SS and 29.2 ps at FF, with
the quadrant tree at 225.7 ps (run record R37).
``scripts/clock_report.tcl`` extracts it with OpenRCX and writes, for the
corner named in ``CLOCK_CORNER`` (one a session), the mean and latest
arrival at the registers and the SRAM clock pins, the spread of the
registers with and without the SRAMs, the offsets of the port registers (878
in R13) from the registers' mean, and the largest slew at a pin of each clock's
network, beside the database (``route_clock_SS.txt``). It checks nothing.
``scripts/clock_slew_estimate.tcl`` prints, for each clock port, the worst
slew at its register and SRAM clock pins and the count over 60 ps, on
placement estimates at ``CLOCK_CORNER``, for a clock tree database before
routing (``cts.odb`` by default). It checks nothing either, and its
estimate reads lower than the extraction.

The constraints are then read again with ``::clock_tree_built`` set, since
the port budgets count from the mean arrival at the registers. Setup is
repaired at SS with the clock tree margin, hold at SS and FF with a 20 ps
margin and the hold cells freed, and the cells are legalized. Hold repair
may not take setup slack below zero. Allowed to, it put hold buffers into
the top's record decoder paths, which then missed setup by 159 ps (R10).

10.2 Top
--------

The top's clock is built by script in ``flow/mossbank/clock.tcl``, with the
procedures of ``flow/mossbank/clock_groups.tcl``, and the tree builder
buffers only inside each group. It has the parts listed below.

=======================  ==================================================
Part                     Structure
=======================  ==================================================
trunk                    a BUFx16f root at the clock pin, one BUFx16f
                         repeater, a split midway between the clock pins of
                         quadrants 1 and 2, two halves, and one BUFx12 tap
                         below each quadrant clock pin
own clock groups         seven regional groups of the top's registers (east
                         slice, channel between the image SRAMs, AXI4 ports,
                         AXI4 ports beside the SRAMs' write pins, switch
                         command ports, spine west and spine middle), each
                         with a feed, a BUFx4 delay chain, a root and its own
                         tree from the builder
gate groups              one group for each clock gate (``own_gate_N``, in
                         the order of the gates' names), the gate placed at
                         the centre of its registers and its root beside it
ring clock               the same shape from the ``ring_clk`` pin on the west
                         edge, with three regional groups of ring registers
                         and BUFx4 delay buffers ahead of the ring split
=======================  ==================================================

The wires from the split to every tap are equal, so the taps match without
tuning. One repeater serves the run to the split, because OpenRCX takes no
benefit from wider wires and a second stage adds more than it saves. The
east slice and port groups are fed beside the trunk's repeater, and the
spine groups at the trunk's halves. Each group therefore shares part of the
trunk with the quadrants beside it. The port registers of each interface have a
group of their own near their pins. Each group's delay chain is matched to
the taps' arrival plus the routed quadrant's mean insertion delay, which
``flow/mossbank/quadrant_latency.tcl`` reads from the quadrant timed as its
views. The match is made on placement estimates in the clock tree stage
(``clock_tap.tcl``) and again in the repair round on the extracted routed
clock nets (``clock_match.tcl``), at SS. The trunk, tap and feed nets get
the rule of double spacing. The top's clock nets route on M5 to M7, and the
trunk's run along the spine lies on M6, the one horizontal layer in that
range. In R18 the taps arrived at 233.7 to 235.9 ps on the extraction, and
the flat skew across both levels was 42.6 ps at SS and 48.1 ps at FF.

A clock gate hung inside a regional group is one sink of that group's tree,
which the builder balances at the gate's input. The registers behind the gate
therefore arrive later by the delay of the gate's tree. In R21 the builder had
also moved the first link transmitter's record gate 99 um west to the centre
of its registers, away from the ``own_middle`` buffer that fed it, and its 153
registers arrived 35 ps after the group's mean on placement estimates and
about 100 ps after it once routed. Each gate is therefore a group of its own,
fed from the trunk part that serves the regional groups around its registers,
and matched by its own delay chain. On the database of R21's placement this
brought the spread of the top's own registers after the clock tree stage from
61.7 ps to 26.5 ps at SS (run R23).

The ring node's group in the east slice is fed from the ring trunk's root
and still arrives after the quadrants' ring registers (42 ps on estimates
in R21), and a delay chain can only slow a group down. The top's ring
budgets count from the register nearest the mean of the top's own ring
registers, most of which are in that group, while flat timing counts from
the quadrants' registers, so the late node hid an input hold miss from the
top's repair (R21, flat, FF: -4.8 ps into ``ring_entry_valid_reg``). BUFx4
delay buffers between the ring trunk's root and its split therefore bring
the quadrants and the other ring groups later, and the ring groups are
matched again. The 10 ns ring period leaves the added latency free.

A small group's tree from the builder has no separate leaf level. The
lowest clock buffers of each group are therefore found by their loads, as the
buffers that drive no other clock buffer, and not only among the builder's
leaf buffers. Where the sinks of such a buffer span more than 40 um in width
and height together, they are halved along the longer side until no part
spans more, and each part but the first gets a copy of the buffer at its
centre, fed from the input net of that buffer (``split_long_leaves`` in
``clock_groups.tcl``). In R18, where only the leaf buffers were split, one
buffer of the ring tree drove registers 146 um apart, and their clock pins
saw 80 ps of slew at TT.

11. Routing
===========

Global routing leaves part of each layer's tracks free for the detailed
router (``route_adjustments``) and writes its congestion report where it
overflows: 15% at the top, 5% in the quadrant. The platform's 25% did not
converge on the quadrant's pair channels once the hold buffers were in, and
15% did not converge on the mended RTL's netlist (R43): its demand at the
pair channels' north ends, where the branch logic that the channels cannot
hold meets them, lies about 10% over the tracks that 15% leaves, and some
twenty nets between the two channels were then sent over the banks, whose
horizontal capacity is zero. On R43's repaired database the clock tree
stage's global route (50 iterations) overflowed by 1,588 at
15% (8 threads), by 418 at 10% (4 threads) and not at all at 5% (4 and
10 threads). The quadrant's signal wires take
27% of the derated tracks in all, so the smaller reserve is felt only at
the channel mouths. It is felt there: in R44 the 5% route had no overflow, but
the detailed router left 15 markers and the repair round 30 and more,
most of them between wires and banks 1 and 2 at their inner north corners,
where the 15% had kept tracks free. The mended quadrant closes at neither
value alone (run record R44). The route stage and the repair round
therefore also keep half of M3 free in the gcells beside the top 20 um of
each bank's pin column (``block(pin_edge_reserve)``), where the access vias
of the write data, address and control pins need room beside a mouth whose
vertical tracks are otherwise full. With it and 40 router passes, R45's
detailed route ended at 1 marker against R44's 15, although its global
routes overflowed by 83, mostly over the south ends of banks 0 and 3 (run
record R45).

The global router keeps no capacity on the top layer of its range over a
macro whose obstructions cover the layer below it. With the quadrant's range
of M2 to M5 it therefore held M5 over all four SRAMs as full, although
their obstructions stop at M4, and sent every north-south net, the clock
root among them, through the pair channels and the outer columns. The
clock tree stage's re-trim, the route stage and the repair round therefore
route globally on M2 to M6 with M6 derated in full, on any block whose kit
macros have obstructions up to the layer just below its top signal layer
(``route_ceiling.tcl``); no guide lands on M6, and the block's range is set
again before detailed routing. The top's SRAMs stop at M4 under a range
that ends at M7, so the top is not changed. In R46 the quadrant's global
routes did not overflow (R45: 66, then 83 after repair), the route stage
took 643 s instead of 5,757 s, and the clock root runs straight north on
M5 over bank 1 (run record R46). The bulk of the timing repair is then done on the global routes,
in three passes: slew and capacitance, setup with the route margin and hold
with a 20 ps margin, and slew and setup once more, because the router takes
some changed nets around the crowded channels between the banks (R16). After
each of the first two passes the new and resized cells are legalized between
``global_route -start_incremental`` and ``-end_incremental``, so that only
the changed nets are routed again. These incremental routes may overflow and
write no congestion report. After the third pass the cells are legalized,
``check_placement`` must find the placement legal, and the repaired design
is routed again in full, with a separate congestion report
(``reports/congestion_repaired.rpt``). The overflow of that route is the
stage's ``route_overflow``, the one that detailed routing starts from, and
the overflow of the first global route is recorded beside it as
``global_route_overflow``.

At the top the nets whose pins span 100 um or more (half perimeter) are then
routed again on M6 and M7 alone (``flow/lib/upper_layers.tcl``). The router
has no layer range for a single net, so these nets are routed by themselves
with ``set_nets_to_route`` under the range M6-M7, which replaces their
guides and leaves the others' as they were. Pins below the range are
reached by via stacks at the pins. Most of them are the record decoder's
fanout to the link transmitters' ``held_record`` registers, 150 to 220 um
across the spine with three loads, which the full route had put largely on
M2 and M4 (one at 335 ps of slew on the estimate), and the rest are
repeated segments of the record and status buses and the scan feeds. On
R37's global routes 564 nets took 76,409 um on M6 and M7 without overflow,
the worst estimated slew fell from 335 to 302 ps and setup rose from 110.2
to 117.3 ps (trial R39). Nets on a macro, a quadrant or a port keep the full
range, because the router reaches their pins only through the block's own
layers. After this the router holds only the long nets' routes, and the
estimates of the others come from the guides in a new session, so the
detailed route runs in ``flow/lib/detail_route.tcl``, whose first report
(``global_route_guides``) times the guides as the detailed router reads
them. The nets that the repair round changes are routed again over the full
range.

The kit's technology LEF has no antenna rules, so
the antenna check has nothing to find and no diode is inserted. Detailed
routing stops after ``block(route_passes)`` passes, 20 at the top, because
past that it spent a minute a pass on a few stubborn markers, and 40 in the
quadrant, whose R44 route was still losing markers at its 20th pass. The
remaining markers are written to ``reports/route_drc.rpt``.

11.1 Repair round
-----------------

``flow/lib/eco.tcl`` repairs the routed database in up to
``block(eco_rounds)`` scripted rounds, two at both levels, and writes
``eco.odb``. Each round extracts the routed nets with OpenRCX, times both
corners on that SPEF (the kit has one rule set), reads the constraints again
and then the SPEF once more, and sources the level's ``flow/<level>/eco.tcl``,
which repairs slew and capacitance, setup with a 10 ps margin and hold with
the hold cells freed. The hold repair keeps the same 10 ps of setup slack.
The second round runs only where the first one's route leaves a slew or hold
miss, or setup under the 10 ps margin, on its extraction. The constraints are
read again because the port budgets count from a reference register that
they choose on the parasitics loaded when they are read. Read before the
extraction, they put an AXI4 input of the top 12.6 ps better than sign-off
did. In the same trial the first round's hold repair took that input to
-7.0 ps with two hold buffers, and two nets that the round routed again came
out at 332 ps (R20). At the top, a port register whose clock arrives more
than ``block(port_clock_window)`` (40 ps) after the mean of the port
registers also starts a round, and the round moves that register's clock
pin onto the input net of its leaf buffer. The port registers are the flops
that the input ports and the hardened blocks' outputs reach, or that reach
the output ports and the hardened blocks' inputs. This step was added after
R21, where one port register arrived 66.4 ps after the mean. Tried on R21's
top (R22), it moved the register twice and stopped before writing its
database, so it has not yet been judged by sign-off. Nets that the repairs
change are estimated from placement, because without an estimate the
resizer falls back to wire load models. All placed cells are locked while
the new and resized cells are legalized, so that no neighbour moves.

The round repairs slew below the cells' limit by ``block(eco_slew_margin)``,
10%, which ``set_max_transition`` brings from 320 ps to 288 ps, because the
changed nets are routed again after the repairs and can come out longer. In
R17 ``repair_design`` left nets over the limit on the extraction (a register
input at 350.3 ps), so the round reads the pins over the lowered limit on
the extraction from ``report_check_types`` before ``repair_design``, and
their count must equal the timer's count of slew violations, or the
stage stops. Read after ``repair_design``, as up to R24, they missed a net
whose driver it had sized on placement estimates, which then saw 328.8 ps
once routed (R24). The nets are kept by their database names and get their
repeaters after ``repair_design``, because ``insert_buffer`` on the freshly
extracted database stopped both levels with EST-0104 until the resizer had
run once, and the timer's names missed nets with escaped brackets (R27).
Each net that holds such a pin gets a ``block(slew_repeater)``, a BUFx4,
halfway between its driver and the centroid of its loads. Clock nets are
left out and reported, since they
belong to the clock scripts. A driver weaker than the repeater is first
replaced by the weakest cell of the same function and flavour that is at
least as strong. On R17's routed database, before that last step was added,
the round found 29 nets over 288 ps, ``repair_design`` buffered them, and 11
were still over on the extraction and got a repeater. The quadrant's slew
misses at SS went from 16 pins to none, but the repeater halfway along the
net of an INVx1 still saw 318.5 ps at its input (R19).

The detailed router keeps old wires only on a database where all nets are
routed. Unchanged, R09's routed quadrant ended its first pass with 10
markers, but with only the changed nets cleared it routed the whole design
again over the old wires and ended its first pass with over 500,000 markers
(R08, R16). The round therefore clears every signal wire, routes the design
globally once for the changed nets' guides, and puts back the old guides of
all other nets, so that the detailed router takes those nets along their
old routes. On R09's routed database this ended at -24.9 ps at SS, where
R09's whole new route had ended at -91.1 ps (R16).

The nets of any marker that the detailed router leaves lose their wires
and are routed again beside the others, at most twice, and a third pass
also clears every net whose guides come within 1 um of a marker. In R28 the
router ended the quadrant's second round with one M4 spacing marker against
an SRAM's pin edge, and that net alone, routed again at 6 threads, came out
clean (R29). At 10 threads it came back to the same marker twice (R30).
The third pass, on 66 nets, ended with none on a copy of R30's database,
but kept the router's own marker in R31, where sign-off's routing check
found none in the final database. The round
writes ``eco.odb`` after each of its routes, because OpenRCX drops the
router's patches (on R24's top, 38,673 patch rectangles before extraction
and 1,401 after), and a round that finds nothing to repair stops after its
extraction. Written at the end instead, R26 and R28's top lost their
patches and failed sign-off on minimum area and corner spacing markers. A
first round always runs, so that a continued run writes a routed database
too.

11.2 Marker stage
-----------------

``flow/lib/markers.tcl`` reads ``eco.odb`` and the marker report of the
round's last route (``reports/eco_drc.rpt``, or ``eco_drc_N.rpt`` of a
later round), whose count must equal the round's ``route_drc`` figure, or
the stage stops. It writes ``markers.odb``, on which the final stage works.

A marker that the repair round leaves on the mended quadrant lies between a
net and a context bank at the bank's pin edge. Such a net has a guide on a
vertical layer in the gcell column that holds the edge, along the bank's
height: in R46 and R47 ``net1922`` had one M5 guide at x 63.84 to 64.41 um,
88 um long, against bank 2's edge at 64.024 um. The bank's pin access vias
take that column's tracks, so the net drops to M2 in the 0.39 um left beside
the bank and meets its obstruction, and a marker pass that routes the net
again on the same guides comes back to it (run record R47). For each net of
a marker, the stage moves every guide on a vertical layer whose column
straddles a macro's west or east edge, and overlaps the macro in y, by one
gcell away from the macro, and adds a guide on the layer below at each of
the column's two end rows that spans the old and the new column, so that
the net's other guides still join it. The marker nets then lose their
wires and are routed again among the other nets' wires, for
``block(route_passes)`` passes, into ``reports/markers_drc.rpt``. The stage
records ``markers_before``, ``guides_moved``, ``markers_nets`` and the
markers left (``route_drc``) in ``reports/markers_figures.txt``. It does
not extract, so the other nets keep their wires and patches.

12. Final database, GDS and views
=================================

``final.tcl`` reads ``markers.odb``, fills all rows with the kit's filler and
decap cells, writes ``final.odb``, ``final.def`` and the netlist ``final.v``
(taps and fill left out), and then extracts parasitics with OpenRCX and the
platform's rules into ``final.spef``. The database and the DEF are written
first, because extraction drops the router's patches.

``stream.py`` reads the DEF in KLayout with the platform's layer map and the
LEF files of the set-up, empties each cell that the DEF made from a LEF,
fills it again from the kit's GDS, and writes ``final.gds`` with the cells as
instances. The SRAM macros have no GDS and stay empty. At the top the
quadrant's ``final.gds`` is read the same way.

A level's LEF and its Liberty at SS, TT and FF are written from the final
database, each corner in its own session, with the extracted SPEF and with the
SDC read without a driving cell, which the model would otherwise count into
each arc. Each input gets instead the slew that the SDC's driving cell gives
it, measured in a separate session before the view is written. The model's
setup and hold arcs are then replaced by the block's margins timed with the
SDC's derates, which the model writer leaves out, and each clock-to-output arc
gets an early twin (Mossbank-CCU Integration Notes, section 10). The LEF
writer escapes the brackets of bus bits, so the flow takes the escapes out.
The Liberty writer groups the bus bits itself. The top is floorplanned, placed
and timed on the quadrant's views. ``make views`` copies the GDS, LEF,
Liberty, netlist, SPEF and SDC of both levels to ``build/views``. For CI, the
quadrant's LEF and SS Liberty are also written from its placed database
(section 13.2).

13. Checks
==========

13.1 Flow checks
----------------

The flow stops on each fault listed below, and prints it on a line that starts
with ``FLOW-CHECK``. ``make flow-checks`` applies each fault input of
``tests/cases`` to the quadrant's floorplan and requires its check to fail
with the message named. The macro cases move instances of the level's first
macro master, counted from the west.

=======================  ===================================  ===========================
Check                    Fault                                Fault input
=======================  ===================================  ===========================
constraint matches       an SDC pattern matches no object     ``sdc_missing_port.sdc``
nothing
unconstrained endpoint   an endpoint has no timing check      ``sdc_unconstrained.sdc``
illegal macro            outside the core                     ``macro_outside_core.tcl``
                         off its grid                         ``macro_off_grid.tcl``
                         overlapping                          ``macro_overlap.tcl``
                         wrong orientation                    ``macro_rotated.tcl``
unconnected supply       a macro off the grid                 ``supply_unconnected.tcl``
=======================  ===================================  ===========================

OpenSTA's ``check_setup`` does not count an output port that has no delay, so
the check also counts the endpoints of the unconstrained path group, less the
register clock pins. The check is made in ``func`` only, because the kit's
ICG passes no edge in OpenSTA while SE is held at 1, which leaves the gated
registers untimed in ``shift``. Until the scan chains are stitched, the top
lists the quadrants' scan inputs and its own scan outputs as waiting, and the
check fails once a listed pattern has no unconstrained endpoint left.

13.2 Floorplan and scan targets
-------------------------------

``scripts/check_floorplan.tcl`` holds a placed database with stitched chains
to the floorplan and scan targets of its level (``make check-floorplan
LEVEL=<level> CHECK_ODB=<database>``). The halo, target density, macro grid
and orientations, channel and strip widths and supply pin layer are read from
``flow/<level>/setup.tcl``, the clocks from the level's ``func`` constraints,
and the signal and supply layer limits from the level's locked limits. The
check prints PASS or FAIL for each item and exits non-zero on any FAIL or on
anything that it cannot read. The items are listed below.

=====================  =====  ====================================================
Item                   Level  Holds
=====================  =====  ====================================================
cell density           both   standard cells over the core that macros, halos and
                              taps leave free, at most the placement density
start utilization      top    synthesized cells of both levels and the 18 SRAMs
                              over the top core, 53% within 1
halos                  both   no standard cell within an SRAM halo
channel mouths         both   a blockage across every channel end that opens onto
                              rows
quadrant row           top    the four copies at one height, in index order from
                              west to east, right under the port strip
channel 0 to 3         top    the gap east of each quadrant, to the next one or to
                              the first SRAM, above 0 and at most 12
pins, by group         both   the edges and places of sections 5.2 and 5.3
pins without a rule    both   no port outside the groups
macro, each            both   inside the core and on its grid, an SRAM R0 or MY
                              with its pins toward its channel, a quadrant R0
scan flops             both   every flop a scan flop, except synchronizer first
                              stages and reset synchronizers
chain, each            both   the path from ``scan_out`` back to its ``scan_in``
chain coverage         both   every scan flop on a chain, a chain for each scan
                              output
routing layer setting  both   signal layers up to the limit, clock layers and the
                              database's maximum layer within it
pin layers             both   no signal pin above the limit
signal shapes          both   no signal wire above the limit
supply layers          both   both supply nets on every layer above the limit up
                              to the supply limit, supply pins on that layer
=====================  =====  ====================================================

The limits are M5 for signals and M6 for supplies in the quadrant, whose
locked limits name no supply layer, so its pin layer stands for it, and M7
and M9 at the top. At the top, each tile port must lie within one M5 track
of the quadrant pin that drives it through its port buffer. The AXI4 and
switch command ports must lie on the south edge in its east third, the ring,
its clock and reset and the scan ports on the west edge, and ``clk`` and
``rst_n`` within 10 um of the southeast corner. The channels at the top are the
gaps east of the quadrants, whose mouths face the spine. The image buffers
face each other across the record decoder, which is placed between them, so
that gap is not held as a channel.

Chains are numbered through the scan ports of each quadrant in turn, so
that chain 2q + p runs through port p of quadrant q, and then one chain of
the level's own flops for each clock, in the order in which the constraints
create the clocks. A chain through a quadrant must leave its
``scan_out[p]`` and reach the top's ``scan_in`` from its ``scan_in[p]``
through buffers only. A chain of the level's own flops must hold flops of
its clock only and no synchronizer first stage.

CI runs the check on the placed quadrant and on the top. For CI the top is
placed on views of the placed quadrant (``make ci-top-place``, in
``build/ci``). Its LEF and SS Liberty are written from the quadrant's
``scan.odb`` with ideal clocks and placement parasitics. The quadrant's pins,
outline and routing obstructions are fixed at its floorplan, and this LEF
differs from the routed one only by the SLVT implant layers, so the top's
floorplan is the same as on the routed views. Its placement and timing are
estimates, and no figure is taken from them.

The top's part of CI is timed below, at 2 threads on the netlists of R10.
Placement takes about as long at 8 threads (125 s in R10). The whole of
``make ci`` took 17.3 minutes at 2 threads and 2 sign-off jobs with the
quadrant's stages already built, and most of it is the mutant runs. From an
empty build folder the flow up to the top's placement took 4.4 minutes at 2
threads, of which 2.1 were the quadrant's set-up, syntheses and placement,
so a whole run takes about 19.4 minutes at 2 threads, within the 20 minute
aim, and less at the default 8 threads and 12 jobs.

==============================  ========
Step                            Time (s)
==============================  ========
quadrant LEF and SS Liberty     8
top floorplan                   7
top placement                   120
chains and floorplan check      3
total                           138
==============================  ========

``make check-floorplan-faults`` stitches a copy of each placed level,
applies each fault input of ``tests/cases/checks`` to it, and requires the
item named in ``scripts/checks.mk`` to turn from PASS to FAIL. There are 13
inputs for the quadrant and 19 for the top.


14. Target scripts
==================

The targets that the sign-off command does not measure are held by the
project's scripts, which ``make signoff`` runs after the command on the
final databases. Each prints a PASS or FAIL line for each item and exits
non-zero on any FAIL or on anything that it cannot measure. Their bad inputs
run with ``make checks-faults``, and each must fail.

14.1 Layout targets
-------------------

``scripts/targets.tcl`` reads the final database of a level (``make
targets``) and judges the items in the table below. Taps, fill and decaps
are left out of all counts and areas.

=================  ==============================================  ==============
Item               Measured on                                     Limit
=================  ==============================================  ==============
SLVT share         standard cells of the level                     at most 25%
core aspect        top core                                        3:1 within 1%
channels 0 to 3    gap east of each quadrant, the last to an SRAM  at most 12 um
=================  ==============================================  ==============

The 1% on the aspect allows for the 2.16 um row step. The starting
utilization is judged on the synthesized cells by the floorplan check of
section 13.2 (53.3%). The placed utilization of both levels, the final
utilization and the die outline are printed without a limit.

14.2 Layer RC
-------------

``scripts/layer_rc.tcl`` (``make layer-rc``) runs the flow's
``set_wire_estimates`` and extracts the level's final database with OpenRCX
as the final stage does. Every routed net's R and C must match the final
stage's SPEF within 0.1%. The database is then extracted again with every
wire shape a resistor segment of its own, and each layer's R and C per um
are summed over every segment of the level's routed signal wire on it, R less
the cuts and C grounded and coupling in full. A layer of the level's signal
range passes when the value in use lies within 5% of this direct figure, for
R and for C, and a layer without signal wire fails as undecided. The signal
and clock values pass when the median ratio of estimate to extraction over
the level's signal or clock nets of at least 10 um is within 5% of one, over
at least 20 nets. The decomposition of all nets, the nets lying on one layer
alone and each figure's bootstrap stability are reported beside the verdict
and do not decide it. The method is given in the Mossbank-CCU Correlation
Record, section 1.1.

OpenRCX gives via segments no capacitance, and the pins are not part of a
net's extracted network, so nothing of the signal C is left off the layers.
Via resistance is the set-up's cut resistance, which OpenRCX takes through
the database, so it cannot be correlated and is kept apart. Layers outside
the level's signal routing range are listed as skipped with their signal
wire length, which leaves M1, M8 and M9 unchecked at both levels (no signal
wire lies on M1 in R32).

14.3 Stage margins
------------------

``scripts/stage_margins.tcl`` (``make stage-margins``) times the extracted
final database of a level at SS in mode ``func`` and keeps its 1,000 endpoints
of worst setup slack, with the cells and masters of each one's worst data
path. Each stage database is then timed at these endpoints as its own flow
script times it, and lists the cells of those paths that it lacks or holds
with another master. The stage slack less the level's stage margin is
compared with the extracted slack on the 200 worst endpoints, none left out,
as the specification names them. A stage passes when no one of them is more
than 10 ps optimistic and all are found and constrained in the stage
database. Beside the verdict, each stage is given on a comparable set, from
which an endpoint is left out when its worst extracted path holds a cell of
the repair round or a hold buffer that the stage lacks (Mossbank-CCU
Correlation Record, section 2.1). Its findings are notes and do not fail
the run. Only the cells of the data path are compared. The stages are timed
as listed below.

============  =====================================  ===========================  ========  =================
Stage         Database                               Parasitics                   Clocks    Margin (ps)
============  =====================================  ===========================  ========  =================
synthesis     ``synth.v``, ``floorplan.odb``         placement estimates of a     budget    295, 305
                                                     coarse placement
placement     ``place.odb``                          placement estimate           ideal     275, 295
clock tree    ``cts.odb``                            placement estimate           tree      210, 150
global route  ``global_route.odb``                   global route estimate        tree      160, 115
route         ``route.odb``                          global route, stored guides  tree      160, 115
============  =====================================  ===========================  ========  =================

The margins are the quadrant's and the top's. At synthesis, the netlist of
the floorplan database is checked against the synthesized one, its ports
are buffered, and it is placed by wire length alone at the placement
density and repaired with ``repair_design``, as the placement stage does,
without legalization (``scripts/synth_estimate.tcl``). It is timed on
placement estimates with ideal clocks at the clocking budget's latency per
group: the quadrant's sinks at its tree's share, and at the top the
quadrant clock pins at the trunk's share and the top's own sinks at the
trunk's share plus the routed quadrant's mean register latency from
``reports/quadrant_clock.txt`` (Mossbank-CCU Specification, section 7.1).

The synthesis and placement stages are timed before the clock tree, so they
cannot see the tree's spread or the early SRAM clock. The comparison leaves
out hold, the TT and FF corners, the shift mode and the repair round as a
stage of its own. On R32 the quadrant took 128 s and the top 167 s, each
stage in turn at two threads.

``make stage-margins-faults`` compares made-up reports of 240 endpoints.
The clean case must pass on both sets with one endpoint left out of the
comparable set at every stage for a cell of the repair round and one at
synthesis and placement for a hold buffer, both 8 ps optimistic. Of the 20
bad inputs, 18 must each fail with the message named beside it, and two
must pass on the named set and give the comparable set's note. Among them
are an optimistic endpoint that only the comparable set leaves out, one that
comes into the comparable set when another is left out, a netlist that its
floorplan database does not hold, and a top without the quadrant's latency
report. The netlist case reads the quadrant's netlist and floorplan from
``MARGINS_ROOT``.

14.4 Flat timing
----------------

``scripts/flat_timing.tcl`` times the top with its quadrants linked in, one
OpenSTA session of 4 threads for each corner and mode, from both routed
netlists, the sign-off SPEF of each level and the top SDC of the mode.
``scripts/flat_inputs.py`` first restores the bus ports of the quadrant
netlist, renames the nets ``clock_tap_0`` to ``clock_tap_3`` apart from the tap
cells of the same name, and joins the two pieces of each boundary net into
one SPEF, because a quadrant SPEF read with ``-path`` leaves its side of these
nets unannotated. Clock gate test pins are left free, since OpenSTA passes no
rising edge through a gate held open. The figures of ``clk`` are listed below.

=======================  =========  =========================================
Figure                   Limit      Pins, each midway between early and late
=======================  =========  =========================================
insertion delay, skew    600, 100   every register and SRAM clock pin
skew between trunk taps  10         first cells behind each quadrant clock pin
skew of a quadrant, top  45         the sinks of that level
port window, top         50 (func)  port registers, from the mean of all sinks
port window, quadrant    50 (func)  registers on paths across its boundary,
                                    from the mean of the quadrant
trunk to each quadrant   265 (SS)   first cells behind each quadrant clock pin
quadrant tree            265 (SS)   the sinks of a quadrant, from its tap
top mean against the     within 10  registers of both levels
quadrants' mean          (SS)
=======================  =========  =========================================

The window is 5% of the period or 30 ps, whichever is larger. Setup and hold
slack must not be negative at any corner. A missing input, a warning while
reading, an unannotated driver or an unclocked register fails the session.
``make flat-timing`` writes ``build/flat/summary.txt``. A session takes about
1.5 minutes and 2.5 GB. The shares of the clocking budget are judged at
SS and listed at TT and FF. ``make flat-timing-faults`` runs nine cases at
SS, each of which must fail on its own items.

14.5 Liberty view against flat
------------------------------

``scripts/view_timing.tcl`` times the top's interface ports in one OpenSTA
session for each corner and side. On the view side, the top's Liberty view
of the corner is linked as the only cell of a wrapper with the top's ports,
and its operating point must match the corner's cells. On the flat side, the
netlists and SPEF of both levels are joined as in flat timing. Both read the
top's SDC of mode func before any clock is propagated, so that each budget
counts from the clock edge at the pin. ``scripts/view_compare.tcl`` then
compares the worst setup and hold slack of each interface, view less flat,
and the counts of timed ports. The interfaces are the tile outputs, the
AXI4 inputs and outputs, the switch command and the ring inputs and
outputs.

``make view-timing`` runs SS and FF and writes ``build/view/summary.txt``.
It fails on a difference over 10 ps either way, on an interface with no
timed port, on a warning while reading or on a session that stopped. A flat
session takes about 1.5 minutes and 1.6 GB. ``VIEW_DERATE=none`` in
``VIEW_CASE_INPUTS`` takes the SDC's derates off both sides.
``make view-timing-faults`` requires three bad inputs to fail on their own
items: the SS view given as the FF view, the SS view relabelled with the
FF operating point, and an SDC without the ring output delays.

15. Block interface
===================

The library in ``flow/lib`` names no unit, net, instance, clock, macro or
size of a block. All values of a level are held in its folder
``flow/<level>/``, in its constraints and in the make targets that name it.
A new block supplies the files listed below for each of its levels.

======================================  ==========================================
File                                    Content
======================================  ==========================================
``flow/<level>/setup.tcl``              the ``block()`` settings of section 15.1
``flow/<level>/floorplan.tcl``          macro placement, pins and keep-outs,
                                        sourced after the scan swap
``flow/<level>/power.tcl``              power grid, sourced after the taps
``flow/<level>/clock.tcl``              clock tree, sourced by the clock tree
                                        stage before its repair
``flow/<level>/eco.tcl``                the level's repairs in the repair round
``constraints/<level>_func.sdc``,       constraints of each mode, named by
``constraints/<level>_shift.sdc``       ``block(sdc,func)`` and
                                        ``block(sdc,shift)``
``designs/<level>.json``                RTL sources of the level
``signoff/<level>.toml``                sign-off configuration, with its locked
                                        limits beside it
``flow/flow.mk``                        the level's stage targets and the macro
                                        list given to the set-up
``tests/cases/*``                       fault inputs of section 13.1
======================================  ==========================================

The set-up is generated once for all levels. ``flow/flow.mk`` gathers the
``block(macro_masters)`` of all levels and hands them to
``flow/lib/make_setup.tcl``, which adds their kit views. A level that holds
a hardened block finds that block's views and scan report in that block's
build folder beside it.

15.1 Settings
-------------

The keys of ``block()`` that the library reads are listed below. The scripts
of a level may read further keys (the quadrant's ``block(clock_rc_layer)``,
for example).

===========================  ======================================================
Key                          Use
===========================  ======================================================
``name``                     top module, folder of the level's scripts
``sdc,func``, ``sdc,shift``  constraint files of the two modes
``period``                   clock period (ps), for the synthesis delay target
``clock``                    clock of the tree and clock figures
``setup_uncertainty``        setup uncertainty (ps), for the synthesis target
``output_load``              output load (fF) in synthesis
``black_boxes``              modules kept as black boxes in synthesis
``unscanned_flops``          flops kept off the chains, by module and name
``scan_enable``              scan enable port, held at 0 in ``func``
``scan_clocks``              clock ports whose scan flops are stitched
``scan_chains``              stitched chains, as scan port index and clock
``scan_through``             hardened instances whose chains pass through, in
                             chain order from 0
``scan_column``              column width (um) of the chain order
``unchecked_endpoints``      endpoints allowed to stay unconstrained
``core_width``,              core size (um)
``core_height``
``core_margin``              margin (um) between core and die
``macro_masters``            kit macros of the level
``macro_count``              macros and hardened blocks expected
``macro_orientations``       orientations allowed for them
``macro_grid``               placement grid (um) of each master
``macro_halo``               tap and placement halo (um) round macros
``hard_blocks``              hardened blocks, read from their views
``pin_layer``                layer of the level's pins in its LEF view
``signal_layers``,           routing layer ranges of signals and clocks
``clock_layers``
``place_density``            global placement density
``route_adjustments``        global route capacity reduction by layer range
``eco_rounds``               largest number of repair rounds
``port_clock_window``        lateness (ps) after the port registers' mean clock
                             at which the repair round moves a register's
                             clock pin up its tree, 0 to leave them
``eco_slew_margin``          share (%) below the slew limit that the repair
                             round aims for
``slew_repeater``            buffer that the repair round puts halfway along
                             a net over the slew limit
===========================  ======================================================

15.2 Values fitted on this block
--------------------------------

The set-up holds values that were fitted on the routed nets and extracted
timing of both Mossbank-CCU levels. The first fit was made on runs R09
(quadrant) and R10 (top). The per-layer R and C of each signal layer range,
the signal wire values and the stage margins were fitted again on the
rebuild of runs R17 and R18, each level on its own nets, and the values of
R09 and R10 remain where no new fit replaced them. A new block keeps them
until its routed databases are fitted (``make fit-layer-rc``,
``make fit-margins``). They are listed below, with the figures in sections
2.2 and 2.3.

=========================  ==============================================  ==========
Value                      Fitted items                                    Runs
=========================  ==============================================  ==========
per-layer R and C          R and C of M2 to M5 for range M2-M5, and of M2  R17, R18
                           to M7 for range M2-M7
common layer R and C       R and C of M2 to M4, C of M5 to M7, for any     R09, R10
                           other range
signal wire                R and C of ranges M2-M5 and M2-M7               R17, R18
clock wire                 one R and C for all levels, still within 2.6%   R09, R10
                           on R17 and R18
wire load model            mean routed length by sinks, M2-M5 and M2-M7,   R09, R10
                           at the signal wire values
stage margins              placement, clock tree and route                 R09, R10,
                                                                           R17, R18
=========================  ==============================================  ==========

The synthesis margin of 150 ps was not taken from the fit, which asked for
460 ps on R18, and the hold margin of 20 ps is not fitted. The method and the
comparison of each item are given in the Mossbank-CCU Correlation Record,
sections 1 and 2, and the refit on R17 and R18, with its effect on the
estimates, in sections 3.1 and 3.2.
