.. ============================================================================
.. design_review.rst  Review findings of the Mossbank-CCU plan
.. ============================================================================

==========================
Mossbank-CCU Design Review
==========================

1. Findings
===========

The plan was worked through concrete cases of operation, limits, errors,
resets and budgets, and each finding below has its failing case. The plan and
the Mossbank-CCU Specification have been fixed for every finding that shows a
fix. Testbench runs are named by their ``+test`` value, model runs by their
name in the Mossbank-CCU Protocol Models, and layout runs by their record in
the Mossbank-CCU Run Table (R01 to R29). A model run that selects an earlier
rule is named beside the run that finds no error under the fix. Where no run
shows a fix working, the row says so and why. The change from four to two row
branches after the first synthesis was reviewed in the same way (section 1.5).

1.1 First reading
-----------------

The findings of the first reading are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - A stage of slot 5, sent after the descriptor for slot 5 is written
       but before the decoder reaches the image, reads the old words. The
       image then overwrites them unseen, since only the image header named
       the slot.
     - The descriptor names the target and base slots, and the target is
       busy from the moment the descriptor is accepted.
     - ``loads`` (a stage in each cycle of a load, from push to the last
       done token)
   * - DR-2
     - medium
     - Images A and B both target slot 5. A's done tokens clear a single busy
       bit while B's records are still in the links, so a stage of slot 5
       mixes words of A and B.
     - A table of loads in flight replaces the busy bits, and a stage waits
       while any entry targets its slot.
     - ``loads`` (two loads to one slot with a stage between), model run
       ``credit_loads``
   * - DR-3
     - high
     - A length error at record 20 drops the image after records 0 to 19 are
       written. No quadrant gets a last record, no done token returns, and
       the slot stays busy until reset.
     - Decoding starts once the image is in the buffer, a record is sent only
       after its checks, a dropped image sends closing records, and
       ``PARTIAL_SLOTS`` marks the slot.
     - ``images`` (length errors at the first, a middle and the last record,
       then a load and stage of the same slot)
   * - DR-4
     - medium
     - A swap sent 4 cycles after a stage, trusting the staging time of 4
       cycles, raises ``tile_swap`` before the writes of tiles 2 and 3,
       because the stage's own latency was left out.
     - The specification gives the stage latency (9 cycles) and the least
       stage-to-swap spacing (4 + ``BRANCH_TILES``, 12 cycles with two
       branches).
     - ``switch`` (a swap 12 cycles after a stage, and one cycle earlier with
       ``FLAGS[0]`` set)
   * - DR-5
     - medium
     - A ring status read is answered before the core's acknowledge has
       crossed, so it returns the previous read's data.
     - Every status register has a ring-domain copy that the core refreshes
       continuously, and reads are answered from it.
     - ``ring`` (back-to-back reads of two changing status registers)
   * - DR-6
     - high
     - After an odd number of ring writes, a core reset alone clears the
       core's acknowledge toggle, and the held write is performed again (a
       descriptor queued twice). A ring reset alone makes the core take a
       write of reset values.
     - A reset of one side starts no crossing, no event is repeated, and each
       reset lasts long enough for the other clock's synchronizer (see also
       DR-15 and DR-21).
     - ``core_reset`` and ``ring_reset`` (each reset after odd and even numbers
       of writes), ``reset_lengths`` (a core reset in each core cycle of a
       crossing) and ``ring_reset`` (a ring reset in each ring cycle of one)
   * - DR-7
     - high
     - A core reset in mid-burst leaves beats in the AXI slave, which the
       next burst takes as its own. An error response on the first of two
       bursts frees the buffer while the second is still arriving.
     - ``rst_n`` is also the AXI port's ARESETn, and an image retires only
       after the rlast of every burst issued for it, errors included.
     - ``axi`` (an error on each burst of a two-burst image, and a core reset
       in mid-burst)
   * - DR-8
     - medium
     - A 6-beat descriptor for a 10-beat image makes the decoder wait forever
       or decode an earlier image's beats. Lengths of 0 or over 256 beats
       wrap ``axi_arlen`` or the buffer address.
     - A record that ends past the descriptor's last beat is a length error.
       Descriptors of 0 or over 256 beats are refused and counted.
     - ``images`` (a short descriptor, then zero and oversize descriptors)
   * - DR-9
     - high
     - With 12 um channels and an 80 um east slice, a quadrant is 88 um wide,
       leaving two pair channels of 10.5 um for two expanders each, about
       915 um2 of cells in 550 to 880 um2.
     - Channels between quadrants only as wide as the grid and ring need,
       pair channels with only the bank interface, codecs and merge in the
       north band, buses over the SRAMs on M5, and ``ROW_BRANCHES`` = 2 as
       the fallback. Two branches were later chosen for size (DR-29), which
       gives one expander for each facing pair.
     - R03 (global route of the placed quadrant, 56 of overflow at the channel
       mouths and on one net), and the quadrant's routing and DRC checks at
       sign-off, which passed in R21 and R29
   * - DR-10
     - high
     - At the top, the quadrant clock pins that launch the tile ports arrive
       about 285 ps before the top's own port registers, so the port register
       window (5% or 30 ps of the mean) fails.
     - The top's configuration lists the quadrant clock pins under
       ``[[timing.offset]]`` with that reason, and the flat script holds the
       port registers of both levels to the window.
     - sign-off port skew of the top (R18 16.5 ps, R28 7.9 ps), ``make
       flat-timing`` port windows (R18 18.0 ps at the top and 16.6 ps in the
       quadrant)
   * - DR-11
     - high
     - Unbalanced gated branches (84 ps seen with a trunk of its own), the
       clock gate delay and the 25 ps driving cell in the quadrant's timing
       model add up to about 134 ps against the 100 ps skew limit.
     - Skew split 10, 45 and 45 ps (taps, quadrant, top), few clock gates at
       one level above the leaves with balanced subtrees, and the top tap
       matched to quadrant views written without ``set_driving_cell``.
     - R13 (quadrant tree, 32.3 ps of spread at SS), R14 (top groups matched to
       quadrant views without the driving cell), ``make flat-timing`` (skew
       across both levels at SS: R18 42.6 ps, R28 44.7 ps)
   * - DR-12
     - medium
     - Clock nets on M5 and above leave the quadrant, whose signals stop at
       M5, without a horizontal clock layer.
     - Quadrant clock on M4 and M5, top clock on M5 to M7 (trunk layer in
       DR-22).
     - R13 (quadrant tree routed on M4 and M5), the routing layer item of the
       floorplan check at both levels (``make ci``)
   * - DR-13
     - low
     - The farthest register is 640 um of Manhattan distance from the clock
       pin, so the insertion delay is about 575 ps, not 450 ps, against the
       600 ps limit.
     - The estimate is carried as 575 ps, and the trunk taps are measured
       against the built quadrant tree before the top tap is fixed.
     - ``make flat-timing`` (insertion delay at SS: R18 486.0 ps, R28 473.7 ps)

1.2 Second reading
------------------

The findings of a second reading of the plan are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-14
     - high
     - An image dropped for an AXI error returns no done tokens, so its table
       entry stays and the tokens of later loads are matched to it.
     - One closing record to each quadrant for an image dropped on an error
       beat.
     - ``axi`` (an AXI-error image, then a second load, each completing on its
       own tokens), model runs ``credit_plan_axi`` (the earlier rule fails) and
       ``credit_loads`` (no error)
   * - DR-15
     - high
     - During a reset of one side, toggles that follow each other rotate and
       never settle, which gives false register writes. The same happens at
       power-up with both resets.
     - Each reset is passed into the other domain, acceptance is blocked at
       both ends, both toggles and synchronizers are cleared, and the
       crossing is released only when both ends are clear.
     - ``ring_reset``, ``reset_lengths``
   * - DR-16
     - medium
     - A late length error makes quadrants that already received their last
       record return a second done token.
     - Closing records go only to the quadrants not yet sent their last
       record.
     - ``images`` (a length error at quadrant 3's last record, then a second
       load), model runs ``credit_plan_length`` (the earlier rule fails) and
       ``credit_loads`` (no error)
   * - DR-17
     - medium
     - A stage that arrives while another stage waits or is still reading is
       undefined.
     - It is dropped and counted. The command unit tracks the running stage
       for ``BRANCH_TILES`` cycles from its issue.
     - ``switch`` (stages 1 cycle apart, the second dropped, and 8 cycles
       apart, both taken), model runs ``credit_plan_stage`` (the earlier rule
       fails) and ``credit_switch`` (no error)
   * - DR-18
     - high
     - A descriptor pushed during a core reset is acknowledged and lost.
     - The ring node refuses event writes while the core is in reset and
       counts the refusal in ``RING_REFUSED_COUNT``, a ring-domain register.
     - ``core_reset``
   * - DR-19
     - medium
     - A push to a full queue is undefined, and the ring has no
       back-pressure.
     - The push is refused, acknowledged at once and counted. Queue
       occupancy and the refusal count are readable.
     - ``ring``

1.3 Findings of the work
------------------------

The findings made while the specification documents were written are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-20
     - low
     - With ``ROW_BRANCHES`` = 3, a branch would own one and a third banks,
       which the bank and branch mapping cannot serve.
     - The accepted values are 2 and 4.
     - R01 and R02 (synthesis at 4 and at 2 branches, which set 2). No run
       tries 3, and the RTL has no check that refuses it, so the specification
       alone holds the rule.
   * - DR-21
     - medium
     - The plan resends every configuration register after either reset. After
       a ring reset alone, the resend carries the defaults into the core as
       writes, and after a core reset alone it starts a crossing that a
       one-sided reset must not start.
     - Configuration registers live in the ring domain only, and each event
       carries a snapshot of its node's configuration. The core keeps no copy,
       so nothing is resent.
     - ``ring_reset``, ``core_reset``
   * - DR-22
     - medium
     - The plan puts the top's clock trunk on M7, which is a vertical layer in
       ASAP7, while the trunk runs east to west along the spine.
     - The trunk's east-west run is on M6, the horizontal layer between the
       quadrants' M5 straps, and its taps drop on M5 and M7.
     - R14 (the trunk routed with no marker), R18 (the four taps within 3.3 ps
       in flat timing, no router marker)
   * - DR-23
     - medium
     - A stage of a busy slot is sampled at edge n and issued 20 cycles
       later. A swap sampled at n + 22 is more than 4 + ``BRANCH_TILES``
       cycles after the stage was sampled and no stage waits, so
       ``FLAGS[0]`` stays clear although ``tile_swap`` comes before the last
       ``tile_write``.
     - The spacing is counted from the stage's issue, which for a waiting
       stage is its release: the flag is set when the swap reaches the
       command unit fewer than 4 + ``BRANCH_TILES`` cycles after it.
     - model runs ``credit_swap_sampled`` (the earlier rule fails) and
       ``credit_switch`` (no error), ``switch`` (a swap sampled 1, 2, 3 and
       2 + ``BRANCH_TILES`` cycles after a waiting stage's release sets
       ``FLAGS[0]``, one sampled 3 + ``BRANCH_TILES`` or 4 + ``BRANCH_TILES``
       cycles after it leaves the flag clear)
   * - DR-24
     - medium
     - A push taken by the top node in the first ring cycles after ``rst_n``
       is asserted, before the core reset has passed the ring-side
       synchronizer, is answered without the refused bit and then lost when
       the crossing is cleared. It is neither queued nor counted.
     - The refusal starts in the ring cycle in which the ring domain sees
       the core reset. A push taken in the first 3 ring cycles of a core
       reset is answered as taken and performed once or not at all, which the
       specification states.
     - ``reset_lengths`` (a core reset in each core cycle of a push crossing,
       from before the top node takes the push to after its acknowledge)
   * - DR-25
     - low
     - No bound is given for the refresh of the status copies, so a test
       that reads a counter after an event cannot tell a late refresh from a
       missed count.
     - A copy is at most 6 ring cycles and 4 ``clk`` cycles older than the
       core's value. The error counters add two cycles, since the per-cycle
       sum is registered first.
     - ``ring`` (back-to-back reads of ``STAGE_DROP_COUNT`` and
       ``CORRECTED_COUNT`` while both change every few cycles). Every status
       read of every run must match a value that the core held no more than
       64 ns (66 ns for the error counters) before the data word passed the
       node. For a count that comes from a load, a stale copy is caught only
       once the testbench has read that the load completed.
   * - DR-26
     - low
     - Two records that name one bank word come from two images, and the
       first image's ``last`` record, or its closing record, waits at the
       FIFO head until every branch has drained. The first write is then in
       the SRAM before the second record enters its expander, so no run from
       the top's ports reaches the bypass.
     - None in the design, since the bypass keeps the read-modify-write order
       safe at any depth. The bypass is checked by the expander pipeline
       model and reached by a test at the quadrant's own ports. The coverage
       report of the top-level runs excludes it with this reason.
     - model run ``expander_pipeline``, the quadrant-level testbench run
       ``bypass`` (in the quadrant's coverage check, which passed in R28 and
       R29), ``images`` (a length error after a bank's first record, then a
       load based on that slot)

1.4 Findings of the models
--------------------------

The protocol models found the cases below under earlier or broken rules.
Their other counterexamples belong to DR-14, DR-16, DR-17, DR-23 and DR-26.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-27
     - high
     - A core reset that reaches the top one cycle before the quadrants
       restores 4 credits while records still sit in the quadrant FIFOs,
       which then overflow. One that reaches the quadrants alone loses
       records and credits, and the loads in flight never complete.
     - The core reset passes registers of the same depth to both levels, so
       all core logic leaves reset at the same edge. A slot whose load is cut
       short holds a mix of old and new words, which the specification
       states.
     - ``core_reset`` (a core reset in mid-traffic, then new loads complete),
       model runs ``credit_top_reset`` and ``credit_quadrant_reset`` (the
       earlier rule fails) and ``credit_loads`` (no error)
   * - DR-28
     - high
     - A write queue entry freed as soon as its write is granted is lost to
       a younger record whose base read the SRAM sampled one edge before the
       write, so the younger record merges onto the old word.
     - An entry stays in the queue until two edges after its grant, and the
       bypass takes the newest entry in any state.
     - model runs ``expander_no_retain`` (the earlier rule fails) and
       ``expander_pipeline`` (no error), the quadrant-level testbench run
       ``bypass`` (two queued writes to one word, the newer one taken). No run
       from the top's ports reaches the bypass (DR-26).

1.5 Change to two row branches
------------------------------

The first synthesis gave 124,181 cells in all at four branches and 82,646 at
two, so ``ROW_BRANCHES`` was set to 2, nearer the specification's 101,000. The
findings of the review of that change are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-29
     - medium
     - A host that keeps the plan's spacing sends a swap 8 cycles after a
       stage. With two branches the last ``tile_write`` is high after edge
       n + 15, so ``tile_swap`` (after n + 12) does not follow the writes of
       tiles 4 to 7 of every branch.
     - The least spacing is 4 + ``BRANCH_TILES`` = 12 cycles, and the
       stage-drop window is 8 cycles. The specification, the interface and
       the integration notes give the two-branch figures.
     - ``switch`` (a swap 12 cycles after a stage, and 11 cycles after with
       ``FLAGS[0]`` set)
   * - DR-30
     - medium
     - A branch owns two banks but one decoder. A stage read of bank 1 and a
       base read of bank 0 issued in the same cycle return two words to that
       decoder in the same cycle, and one is lost.
     - The two banks act as one port toward the expander: a stage read due
       in either bank stalls the branch, so at most one word returns a
       cycle.
     - model run ``expander_pipeline`` (one port with the bank bit as the top
       address bit), ``workload`` (stages during loads)
   * - DR-31
     - high
     - Every malformed record took its quadrant's link credit when it was
       decoded, and the drop gave back only the credits of the records
       behind it. Each length error therefore cost that quadrant one credit,
       and after four the decoder waited for ever in its close state, so no
       later load completed.
     - The malformed record's credit is given back in the cycle that finds
       it, and the credits of the records behind it in the first cycle of
       the close.
     - ``length_errors`` (repeated length errors at every quadrant, then
       loads and stages of their slots), ``loads`` (a closing record behind
       held writes in 12 rounds with no core reset between them)

1.6 Clock latency budget
------------------------

The specification's clocking section now gives each part of the clock a
share of the 600 ps insertion delay and the 100 ps skew, and both levels'
trees are built to it by script (R13, and the top's tree of section 10.2 of
the Mossbank-CCU Implementation Flow). That change was read again in the
same way, and its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-32
     - high
     - The top's own tap was matched at SS only, on placement estimates. Its
       BUFx4 delay chain scales with the corner like the quadrant's tree,
       but the trunk's 84 to 108 ps of wire delay does not, so at FF the
       quadrants' registers arrive 22 to 30 ps after the top's east
       registers, and the skew reaches 110 to 118 ps. R10's match missed by
       70 ps once routed.
     - The top's registers are split into groups fed from the trunk's
       repeater and halves, so each shares trunk wire with the quadrants
       beside it, and the repair round matches every group on the
       extracted routed clock nets (``clock_match.tcl``). The drift between
       corners is not matched, and is judged by the flat script.
     - ``make flat-timing`` at SS, TT and FF (R18 and R28, all 150 items)
   * - DR-33
     - high
     - One own tree spanned the spine, so a spine register and its
       quadrant's registers shared only the input buffer, with about 498 ps
       of unshared path on each side and 50 ps of OCV at SS, and the spread
       of a tree balanced at SS grew to 67 to 75 ps at FF.
     - Seven regional own groups, the spine groups fed at the trunk halves
       next to their quadrants.
     - ``make flat-timing`` and sign-off port skew (R18: skew across both
       levels 48.1 ps at FF, port skew 16.5 ps. R28: port skew 7.9 ps)
   * - DR-34
     - medium
     - The trunk's share is 230 ps, and the first routed trunk took 263.6
       ps, which left 3.8 ps of the 600 ps once the quadrant used its 300
       ps.
     - A trunk of one repeater, a split, two halves and a tap buffer below
       each quadrant pin.
     - The taps arrived at 233.7 to 235.9 ps on R18's extraction and at
       236.4 to 239.5 ps in R31, over the 230 ps share. The shares were
       derived again from R32 (Mossbank-CCU Specification, section 7.1):
       trunk 265 ps and quadrant tree 265 ps of the 530 ps that they share,
       and ``make flat-timing`` judges each share at SS (run record R32).
       The insertion delay across both levels holds (R31 478.9 ps against
       600).
   * - DR-35
     - low
     - The skew sum of 88 ps holds only when the top's registers lie evenly
       about their mean. Shares of a 10 ps mean window and a 45 ps spread
       allow 110 ps.
     - None to the shares. The flat script judges the whole spread across
       both levels against the specification's 100 ps, which is the
       target.
     - ``make flat-timing`` (skew across both levels at SS: R18 42.6 ps, R28
       44.7 ps)
   * - DR-36
     - low
     - The quadrant's port budgets leave out the other level's OCV: a tile
       register's late arrival carries 24.9 ps of derate at the top and
       11.7 ps in the quadrant alone.
     - None. Those paths have over 200 ps of slack at sign-off, and the
       flat script times them across both levels with 5% OCV.
     - sign-off output setup (R15), ``make flat-timing`` (R18)
   * - DR-37
     - low
     - ``clock_hub_east/A`` sees 83.0 ps of slew at SS and 78.9 ps at TT,
       against the 60 ps that sign-off allows at a clock pin.
     - None. The constraints set no slew limit on clock paths, and the
       sign-off limit applies at register and macro clock pins, where the
       quadrant's worst is 32.3 ps.
     - sign-off clock pin slew of the quadrant at TT (R21 28.7 ps, R28 30.8
       ps), with the whole quadrant passing in R21 and R29
   * - DR-38
     - low
     - The flow document cited the quadrant tree's run record, which was
       not yet in the repository.
     - The record is added.
     - run record R13

1.7 Findings of the closure
---------------------------

The findings made while both levels were routed and closed, from R08 to
R29, are listed below. R21, R24 and R28 were closing runs, each a ``make
signoff`` from a clean checkout, and the rows from DR-49 on are findings of
those runs.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-39
     - medium
     - The set-up took the platform's layer values, whose R was 51%, 17% and
       12% above OpenRCX extraction on M2, M3 and M4 of the quadrant of R09,
       and about as much at the top of R10. With the earlier margins, every
       stage of both levels was more than 10 ps optimistic on some of its 200
       worst endpoints (196 of them at the quadrant's clock tree stage).
     - Layer R and C, the signal and clock values and the stage margins are
       fitted to extraction by script (``make fit-layer-rc``, ``make
       fit-margins``), first on R09 and R10 and again on R17 and R18, with
       values for each signal layer range (Mossbank-CCU Correlation Record,
       sections 1 to 3).
     - ``make layer-rc`` and ``make stage-margins`` on R28: every layer's R and
       the signal and clock values pass at both levels, and so does every stage
       of the quadrant. C on M5 in the quadrant and on M5 to M7 at the top, the
       top's synthesis stage (149 endpoints) and its global route and route
       (one endpoint, +13.0 ps) are listed misses.
   * - DR-40
     - high
     - The clock had no latency budget. Flat timing of the top of R10 on the
       quadrant of R09 gave 759.7 ps of insertion delay at SS against 600 and
       278.8 ps of skew against 100.
     - A budget in the specification's clocking section, the quadrant tree
       built to it by script (R13), and the top's trunk and own clock groups
       (R14), whose delay chains the repair round matches on the
       extraction. The findings on that change are DR-32 to DR-38 (section
       1.6).
     - ``make flat-timing`` on R18 (486.0 ps of insertion delay and 42.6 ps of
       skew at SS) and R28 (473.7 ps and 44.7 ps)
   * - DR-41
     - high
     - The repair round routed the whole design again, because the detailed
       router keeps no old wire once any net is to be routed, and it lost
       what its repairs had gained. R08 had +10.3 ps on its first extraction
       and ended at -47.3 ps. R09 ended at -91.1 ps, with 53 pins over the
       slew limit, 117 of global route overflow and M4 shorts.
     - Slew, setup and hold are repaired at global route with incremental
       rerouting. The repair round locks every placed cell, routes the
       changed nets on a new global route and keeps the old guides of every
       other net (R16: -24.9 ps on R09's routed database).
     - R17 (+49.9 ps at SS, no router marker, LVS pass) and R18 (+72.9 ps,
       no marker and no overflow)
   * - DR-42
     - high
     - The quadrant of R09 missed setup at SS by 91.1 ps on 80 endpoints.
       The worst paths started at the ``read_valid`` register of each
       branch's upper bank, whose codeword select reached 264 gate pins and
       took 205 ps from the register to the first select gate.
     - Each upper bank has four copies of ``read_valid``, and each selects
       one quarter of the codeword (commit ``da5cd4a``, after the RTL
       freeze). Bench, coverage, mutants and equivalence were run again on
       the change (R11).
     - R11 (placed +40.7 ps with ideal clocks), sign-off setup of R17 (+49.9
       ps)
   * - DR-43
     - high
     - The top of R10 dropped 8.40% of VSS in the north port strip and 1.75%
       of VDD, against 1.5% a level. The strip's and the spine's edge rails
       had no strap of their own and were fed only in the channels between
       the quadrants, 97.6 um apart.
     - The grid script finds the strip's and the spine's rows by query and
       sets the straps from them, the core grid stops half a row short of
       the quadrant halo, and a rail check stops the floorplan when a rail
       lies more than one M5 pitch from a via to the straps (R12: 0.99%
       VDD, 0.92% VSS).
     - sign-off IR drop check on R18 and R28 (1.00%), the rail check failing on
       the grid of R10's floorplan (R12)
   * - DR-44
     - high
     - The tile outputs of R10 missed their 350 ps budget by 62.1 ps through
       the quadrant's Liberty view and by 192.1 ps in flat timing. The port
       strip kept four rows beside the quadrant halo, so the repair round's
       hold cells were moved up to 26 um along it and routed over the
       quadrants (716 ps from the quadrant pin to the port, 610 ps of
       slew).
     - The quadrants stand one grid step (2.16 um) lower, which leaves
       twelve rows of the strip for the port buffers and their hold cells
       (R15: +258.9 ps at sign-off, +167.3 ps flat).
     - R15 (abstract and flat timing within 6.5 ps on every tile output at
       the same reference), sign-off output setup and ``make flat-timing``
       on R18
   * - DR-45
     - medium
     - The top's port registers of R10 spread by 61.1 ps at SS against the
       50 ps window, since one clock net of the builder fed the own
       registers of the whole die.
     - The port registers of each interface have their own balanced clock
       group near their pins.
     - sign-off port skew on R18 (16.5 ps) and its flat port window (18.0 ps).
       R21 missed again (66.4 ps, DR-49), and R23, R24 and R28 gave 11.2, 8.7
       and 7.9 ps.
   * - DR-46
     - medium
     - In R10, 22 ``ring_clk`` register pins saw up to 158.5 ps of slew at TT
       against 60 ps. The builder put ring registers up to 190 um apart on
       one leaf, and the ``ring_clk`` port drove two roots 150 and 226 um
       away.
     - The ring clock has a trunk and three regional groups (R14). R18
       still gave 80.0 ps on 2 pins, from a low buffer of a small ring group
       that drove registers 146 um apart, so the lowest buffers of the
       groups are now split by span as well.
     - sign-off clock pin slew on R18 (80.0 ps), R20 (39.9 ps), R21 (24.7 ps at
       the top, 28.7 ps in the quadrant) and R28 (23.3 ps and 30.8 ps)
   * - DR-47
     - medium
     - The top of R10 had 57 pins over the capacitance limit and 193 over
       the slew limit at SS, and four M4 markers. The quadrant of R09 had 53
       pins over the slew limit. The repair round repaired slew before its
       new route only, so a net that the route made longer kept its slew.
     - Repairs at global route (DR-41), and a repair round that repairs
       slew 10% below the limit on the extraction and puts a repeater
       halfway along each net that ``repair_design`` leaves over it. A
       second round follows where the first one's route leaves a miss.
     - R17 (16 pins over in the quadrant), a repair round with the new step
       on R17's routed database that left none (R19), R18 (4 slew pins
       over, no capacitance pin or DRC marker), the top trials of R20, R21
       (no slew or capacitance pin over at either level, worst slew 303.3
       ps) and R28 (none over, worst slew 313.9 ps)
   * - DR-48
     - low
     - The floorplan and scan target check ran on the quadrant only, so no
       check held the top's quadrant row, channels, pin sides, tile pins
       above their drivers or supply layers.
     - The check holds the top as well, with its limits taken from the
       locked limits and its clocks from the constraints, and CI runs it on
       a top placed on views of the placed quadrant.
     - ``make check-floorplan-faults`` (19 fault inputs of the top, each
       failing its item), ``make ci`` (passed on a clean clone of commit
       ``e07c260``)
   * - DR-49
     - high
     - In R21 the registers behind the first link transmitter's record
       clock gate arrived about 100 ps after the rest of the top's own
       registers. The gate hangs on the group ``own_middle`` through a
       buffer at the end of a long wire, three buffer levels follow it, and
       the balance step can only delay early branches. One of them is a
       port register, 66.4 ps after the mean (limit 50), and the top's own
       registers spread 98.0 ps in flat timing against their 45 ps share.
     - Each clock gate is a group of its own, placed at the centre of its
       registers, fed from the trunk part of the regional groups there and
       matched by its own delay chain (commit ``7dd4cd1``).
     - R23 on R21's placement (own spread after the tree 26.5 ps against 61.7,
       sign-off port skew 11.2 ps, flat skew of the top 31.0 ps at SS), R24
       (8.7 ps of port skew, 36.9 ps of flat skew of the top) and R28 (7.9 ps
       and 37.6 ps)
   * - DR-50
     - medium
     - The ring node's group in the east slice arrived 42 ps after the
       quadrants' ring registers, and delay chains can only slow a group.
       The top's ring budgets counted from a register of that late group,
       while flat timing counts from the quadrants' registers, so the top's
       hold repair did not see an input hold miss that flat timing found
       (R21, FF: -4.8 ps from ``ring_in_valid`` to ``ring_entry_valid_reg``).
     - BUFx4 delay buffers between the ring trunk's root and its split bring
       the quadrants and the other ring groups later, and the ring groups are
       matched again (commit ``7dd4cd1``, three buffers in R24).
     - ``make flat-timing`` on R24 (hold at FF +16.9 ps, 150 of 150 items) and
       R28 (+15.9 ps, 150 of 150)
   * - DR-51
     - medium
     - The repair round read the nets over the slew limit from the
       extraction only after ``repair_design``, which estimates every net it
       touches from placement again. In R24 it sized the driver of a 130 um
       record net of the top on that estimate, the net got no repeater, and
       the register input behind it saw 328.8 ps once routed (limit 320).
     - The nets over the limit are read from the extraction before
       ``repair_design`` (commit ``86e205c``), kept by their database names
       and repeated after it, since a repeater ahead of any resizer command
       stopped the first round with EST-0104 (R27, commit ``9822839``).
     - the trial of R27 on R24's top (no slew pin over, worst 297.3 ps) and
       R28, whose electrical check passed at both levels (worst slew 310.1 ps
       in the quadrant and 313.9 ps at the top)
   * - DR-52
     - medium
     - The Liberty views were optimistic against flat timing by up to 35 ps,
       because ``write_timing_model`` leaves out the derates, writes only
       the late clock-to-output arc, and the views were written with ideal
       input slews (R21, R24).
     - Check arcs take the block's derated margins, each clock-to-output arc
       gets an early twin, and inputs take the slews of the SDC's driving
       cell (commits ``19e1def`` and ``da1f54d``).
     - ``make view-timing`` on views written again from R21's databases (R25,
       worst +3.4 ps), and inside ``make signoff`` on R28 (within 3.3 ps on
       every interface figure)
   * - DR-53
     - high
     - A repair round that finds nothing to repair stops after its
       extraction, and the round then wrote ``eco.odb``. OpenRCX drops the
       router's patches (38,673 patch rectangles on R24's top before, 1,401
       after), so R26 and R28's top failed sign-off on thousands of minimum
       area and corner spacing markers, and on wires missing from the GDS.
     - ``eco.odb`` is written after each round's route, and a first round
       always runs (commit ``aa21776``).
     - R29 on R28's routed top: routing, DRC and LVS pass. Closing run
       R31: both levels pass routing, DRC and LVS.
   * - DR-54
     - medium
     - The flow wrote a database on which the detailed router had left a
       marker: one M4 spacing marker against an SRAM's edge in R28's
       quadrant, which sign-off failed. At 10 threads the net alone, routed
       again, came back to the same marker twice (R30).
     - The nets of any marker left after a round's route are routed again,
       twice at most (commit ``aa21776``), and a third pass also routes
       again every net whose guides come within 1 um of a marker (commit
       ``916c189``).
     - R29 on R28's quadrant at 6 threads: 0 markers, SIGNOFF PASS. The
       third pass on R30's database: 0 markers. Closing run
       R31: the router's own check kept the marker through all three
       passes at 10 threads, and sign-off's routing check passed the
       quadrant. The two checks disagree on that spot (run record R31).

1.8 ECO 1
---------

The plan of ECO 1 (Mossbank-CCU Specification, section 12, and the new
registers and conflict rules of the Mossbank-CCU Interface Specification)
was reviewed before its patch was written, in the same way as the first
plan. The findings and the fixes made to the plan are listed below. The
covering runs are named once they have been made.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-55
     - medium
     - The new core flops make each quadrant core chain 4,456 flops long
       (4,450 in the reviewed plan), an even number, so top chains 0, 2, 4
       and 6 change from inverted to true output. A test program written
       for release 1.3 fails every bit of them.
     - The change of polarity is stated in the plan, the chain table and
       the integration notes, and the scan shift check takes each chain's
       polarity from the stitched chain report.
     - ECO stage chain report, R41 and R42 (4,456 and 130 flops, both
       true); scan shift on the ECO'd design, R42 run 6: PASS at the
       quadrant and at the top
   * - DR-56
     - medium
     - The plan loaded the capture one cycle before the count from
       registered flags, while the interface placed the count two cycles
       after "the read". Read one way, the capture enable comes off the read
       capture register through the decoder, on the critical path.
     - The edges are stated once: read capture e, the expander's flag and
       fields e + 1, capture and per-cycle sums e + 2, count e + 3. The
       capture is loaded from registers only.
     - ``capture`` at the quadrant (a double error in each of the 16 read
       cycles of a stage) and at the top (read cycles 0 and 4); the
       quadrant ECO configuration's slack check, R42 run 6 (36 of 36, setup
       +82.8 ps at SS)
   * - DR-57
     - medium
     - Placing each new cell at the centre of its neighbours gives no place
       to cells joined only to new cells, and the centres of the cones that
       span the link and north bands fall over the SRAMs, next to the pair
       channels.
     - New cells are placed in rounds from the placed neighbours, the
       detailed placer legalizes them with start cells locked and the pair
       channels blocked, and each displacement is reported.
     - the ECO stage's placement report, R41 (71 of 420 cells legalized
       more than 10 um away, the capture flops 43 um)
   * - DR-58
     - low
     - The nearest-leaf rule has no capacity limit, so a cluster of up to 18
       new flops can push a leaf past the tree's 24 sinks, and leaves that
       clock port registers would move the port arrivals that the top was
       matched to.
     - A new flop joins the nearest ungated leaf that clocks no port
       register and keeps at most 24 sinks, and the sinks of every leaf
       touched are reported.
     - the ECO stage's clock report, R41 and R42 (no leaf over 24 sinks, 6
       twin leaf buffers where no leaf within 15 um had room); the clocks
       check of the quadrant ECO configuration, R42 run 6 (16 of 16)
   * - DR-59
     - low
     - The bound on rerouted nets was not 1.5 times its estimate, fillers
       removed and put back would count against the cell bounds, and repair
       could resize released cells unbounded.
     - Bounds derived again from counted net classes, fillers and taps left
       out, start cells and unchanged nets dont_touch during repair, and a
       bound of 0 on resized cells.
     - the goals of the ECO's quadrant configuration, R42 run 6: cells
       added 673, removed 165, resized 0, moved 0 pass; nets rerouted 1,689
       misses the bound of 1,600 (pending)
   * - DR-60
     - low
     - A clear copied the injection settings from the ring side again. If
       that copy were ever cleared, an armed injection would move to bank 0,
       bit 0.
     - The core copies the injection settings only for an arm, and the
       interface states that a clear carries no values.
     - ``capture`` at both levels (arm, ring reset alone, clear, then the
       injected bank and bank 0)
   * - DR-61
     - low
     - New registers come from synthesis as plain flops, and a structural
       compare of cones after synthesis again can flag unchanged logic.
     - New registers come in as scan flops. The registers patched are the
       plan's list, the structural compare is reported beside it, and the
       equivalence check against the patched netlist proves the result.
     - R41: the changed registers found by random simulation of both
       netlists equal the plan's 49; equivalence of the ECO's quadrant
       configuration, R42: failed on run 5 (a scan stitching fault that
       fed two registers and two SRAM address inputs from new flops),
       passed on run 6 after the fix (6 of 6)
   * - DR-62
     - low
     - Nothing stated whether a double error mark passes through the bypass,
       so a poisoned base could be written as a good codeword that no later
       read counts or captures.
     - The released design carries the mark through the bypass, and the
       interface now states it.
     - quadrant ``ecc`` (a delta on a marked word taken by bypass), which
       the released bench already runs
