.. ============================================================================
.. models.rst  Murphi models of the credit link and expander
.. ============================================================================

==============================
Mossbank-CCU Protocol Models
==============================

The credit link between the top and each quadrant, and the read-modify-write
pipeline of the delta expander, both hold protocol state that requests can
meet on. Each is defined below as the RTL must build it, and each is checked
by an explicit-state Murphi model (rumur) at the smallest size at which
requests collide. The rules that the models settle are rules of the
specification and extend the Mossbank-CCU Interface Specification, sections 5
and 6.

1. Credit link
==============

1.1 Protocol
------------

The decoder at the top sends records in image order, one a cycle, into the
record register of the quadrant's link transmitter. The transmitter sends a
record through its spine register into the quadrant only while it holds a
credit. The link receiver's FIFO has one entry for each credit and returns a
credit (``link_credit``, one spine register at the top) for each record that
leaves it. Records are written to the banks in link order, and each quadrant
returns one done token (``link_done``) for each record with ``last``. The
command unit matches the n-th token of each quadrant to the n-th accepted load
and removes a load from the table once all quadrants have returned its token.

Stage and swap commands pass the switch port register, the command unit and a
spine register to the quadrants, as in the Mossbank-CCU Interface
Specification, section 6.4.

1.2 Rules settled by the model
------------------------------

The Mossbank-CCU Interface Specification leaves the points below open. They
are rules of the specification, and the RTL must follow them.

1. A record with ``last`` waits at the head of the link receiver FIFO until
   all expanders of the quadrant have written all records before it. A
   closing record then leaves the FIFO, and ``link_done`` pulses in the next
   cycle. A ``last`` record that writes is passed to its expander, and
   ``link_done`` pulses only once its write has reached the bank. A stage
   issued on the returned tokens therefore cannot read the word before it is
   written.
2. A record leaves the FIFO when it enters an expander input register or, for
   a closing record, when it is consumed. That is when its credit is returned.
3. Closing records go to the quadrants in quadrant order, one a cycle, before
   any record of the next image. Each needs a credit like any other record.
4. After an AXI error each quadrant gets one closing record. After a length
   error only the quadrants that have not yet been sent their ``last`` record
   get one.
5. A done token that finds no load waiting for it, or a record that arrives
   with the FIFO full, cannot occur under these rules. The model treats both
   as errors, and the RTL may assert them.
6. A stage that waited counts, for the swap flag of the Mossbank-CCU
   Interface Specification, section 6.3, as sampled one cycle before the
   command unit issues it. Timed from the cycle in which it was sampled, it
   would let a swap overtake the stage's tile writes without setting bit 0 of
   ``FLAGS``.
7. A stage issued by the command unit and a swap arriving at it in the same
   cycle are both passed on, each on its quadrant command port.
8. A descriptor accepted while a stage of its target slot is issued or still
   reading does not disturb that stage, because the first bank write of a load
   comes at least ``BRANCH_TILES`` + 4 cycles after its acceptance. The AXI
   port, image buffer, decoder and link make the real path far longer. The
   RTL must keep that margin.
9. The core reset must reach the top and all quadrants in the same cycle. A
   reset of the top alone restores 4 credits while records still sit in the
   quadrant FIFOs, which then overflow, and tokens arrive for loads that no
   longer exist. A reset of the quadrants alone loses the records and credits
   in flight. The transmitter then runs short of credits, and the loads in
   flight do not complete. A slot whose load was cut short by a reset holds
   any mix of old and new words.

1.3 Model
---------

``model/credit_link.m`` is a cycle model of the decoder, the load table, the
transmitters, the spine registers, the link receivers, an abstract expander
per quadrant and the whole switch command path. Its size is given below.

==========================  ================  =================================
Item                        Model             Design
==========================  ================  =================================
quadrants                   2                 4
records per image           2 per quadrant    16 per quadrant
link credits, FIFO entries  2                 4
slots                       2                 64
load table                  2                 8
``BRANCH_TILES``            2                 8
load numbers                2                 checker only
==========================  ================  =================================

The records of an image alternate between the quadrants (q0, q1, q0 with
``last``, q1 with ``last``), so that one quadrant receives its ``last`` record
before the other quadrant's records, as quadrant 0 does in the real tile order.
Each cycle may bring a switch command, a descriptor push, an image fault (an
AXI error before the first record, a length error at any record) and, for each
quadrant, whether the expander writes its record in that cycle. A core reset
may come in any cycle.

The model leaves out the descriptor queue and the AXI reader, which it treats
as delivering each accepted image at once. It leaves out record contents and
base slots, which the expander model covers, and the counters and status
registers. It keeps one expander per quadrant instead of four, so records of
different banks are written in link order. It allows one swap in flight at a
time. The reset is a single step, and its length is not modelled. Two rules
narrow what the environment may do: no descriptor is pushed for a slot while a
stage of it is issued or reading (rule 8 of section 1.2), and the constants
``STAGES``, ``SWAPS`` and ``FAULTS`` let a run leave out one kind of input to
stay within 300 s.

The properties checked are listed below.

==============================  ===============================================
Property                        Check
==============================  ===============================================
ownership                       no stage reads a slot while a load in flight
                                names it, and no bank word of a slot is written
                                while the slot is staged
data                            every stage read finds the word of the last
                                record sent to it, and the records of one word
                                are written in load order
order                           each done token belongs to the load it is
                                matched to, loads leave the table in order,
                                exactly one token per image and quadrant
credits                         credits plus records and credits in flight
                                equal the FIFO depth on each link, not
                                negative and not above it
unexpected messages             no record into a full FIFO, no token without a
                                load, no stage command while a stage reads
swap flag                       a swap that comes before the last tile write
                                sets the flag, and a swap that follows it sets
                                the flag only while a stage waits
progress                        with no new input and all expanders writing,
                                all loads leave the table within 24 model
                                cycles, so the link cannot deadlock
==============================  ===============================================

2. Expander pipeline
====================

2.1 Structure
-------------

Each branch has one expander, one SEC-DED decoder and one encoder. With
``ROW_BRANCHES`` = 4 a branch owns one bank. With ``ROW_BRANCHES`` = 2 it owns
two banks, which it treats as a single port with one access a cycle for the
branch and the bank bit as the top address bit. The pipeline below is the
same in both cases.

The registers of one expander are given below. All control fields are reset.

==================  =========  ================================================
Register            Stage      Contents
==================  =========  ================================================
expander input      input      one record from the link receiver: tile, target
                               and base slots, mask, data, ``last``
bank input          issue,     access kind (stage read, base read, write),
                    encode     word address and codeword, held in the bank
                               address, write enable and write data registers
issue record        issue      the record whose base read is in the bank input
access record       access     the record while the SRAM reads
read capture        capture    codeword from the SRAM, tagged stage or base
capture record      capture    the record whose base word is in read capture
corrected word      stage      corrected stage word, drives the row branch
write queue         merge      3 entries in age order, each with a state
                               (waiting, granted, written), target address,
                               merged 120-bit word and double-error mark
==================  =========  ================================================

The read capture, decoder and corrected word register serve both stage reads
and base reads. Because the bank does at most one access a cycle, the tag of
read capture tells which path takes the decoder output.

2.2 Record timing
-----------------

A record with a base read whose read is loaded into the bank input at edge e
moves through the stages below when no stage read intervenes. A full record
(mask all ones) is issued without a bank cycle and follows the same registers
with no read.

============  =====================  ========================================
Edge          Stage                  Register loaded
============  =====================  ========================================
e             issue                  bank input (base read), issue record
e + 1         access                 access record, the SRAM samples the read
e + 2         capture                read capture, capture record
e + 3         correct and merge      write queue entry (waiting)
w >= e + 4    encode                 bank input (write), entry granted
w + 1         write                  the SRAM samples the write, entry written
w + 2         free                   entry freed
============  =====================  ========================================

The issue, access and capture records and read capture advance at each edge
and do not hold. Only two things wait: the expander input record, for room and
for the bank, and a write queue entry, for the bank. A stage read loaded into
the bank input at edge k + 1 therefore reaches read capture at k + 3, the
corrected word register at k + 4 and the row branch register at k + 5, as the
Mossbank-CCU Interface Specification, section 6.4, requires.

2.3 Bank arbitration and issue
------------------------------

At each edge the bank input is loaded with the first of these that is present:

1. a stage read due in the next cycle from the stage sequencer
2. the write of the oldest waiting write queue entry
3. the base read of the expander input record, if it may issue

The expander input record may issue at an edge when fewer than 3 records
(``EXPANDER_DEPTH``) are held in the issue, access and capture records and the
write queue, counting no entry that is freed at that edge. A record with a base
read issues only when it also wins the bank. A full record issues whenever
there is room. The depth of 3 guarantees that a record reaching the merge stage
always finds a free write queue entry, which lets all stages after the issue
advance unconditionally.

Without stage reads a bank takes three delta records in 7 cycles and three full
records in 6 cycles. A record in the expander input register waits at most 4
cycles without a stage read before it issues.

2.4 Bypass
----------

At the merge stage the base word is taken from the newest write queue entry,
in any state, whose target address equals the record's base address. Only when
no entry matches is the corrected word from read capture used. The merged word
is ``(base & ~m) | (data & m)`` as in the Mossbank-CCU Interface
Specification, section 5.

An entry stays in the queue until two edges after its write is granted because
a write granted at edge e + 1, one edge after a younger record's base read,
reaches the SRAM at e + 2, after the SRAM sampled the read. At the younger
record's merge (cycle e + 2 to e + 3) that write is neither waiting nor in the
bank input, and the retained entry is its only copy. Entries that the read
already saw have been freed by then. Each entry present at the merge is
therefore a write that the SRAM word does not yet contain.

Stage reads take no bypass. The command unit issues a stage only when no load
in flight names the slot, and a load leaves the table only after the done
tokens of all quadrants, which follow the write of its last record.

2.5 Errors at the expander
--------------------------

The decoder checks and counts the word in read capture for all base reads and
stage reads, except a base read whose word the bypass replaces. The SRAM
still holds an older word at that address, which may never have been
written, and its errors are neither used nor counted.

The double-error mark of the merged word comes from the word actually used,
which is the decoder's result for a word from the SRAM or the source entry's
mark for a bypassed word. The encoder works on the oldest waiting entry,
inverts check bits 0 and 1 of a marked entry, and applies an armed injection
to the codeword on its way into the bank input. A bypassed word is therefore
the word before injection, and only a later read from the SRAM sees the
injected bits.

2.6 Model
---------

``model/expander_pipeline.m`` models one expander and its bank cycle by cycle
with the registers of section 2.1, the arbitration of section 2.3 and the
bypass of section 2.4. Its size is given below.

==================  ================  =========================================
Item                Model             Design
==================  ================  =========================================
addresses           2                 256 words per bank
word                2 bits            120 data bits
masks               none, low bit,    any set of the 15 bytes
                    all
``EXPANDER_DEPTH``  3                 3
stage reads         any cycle         runs of ``BRANCH_TILES`` cycles
==================  ================  =========================================

Addresses form a symmetric set. Record data rotates through the four words
with the record's sequence, so records in flight together carry different
words and a wrong bypass source always changes a written value. Each cycle
may bring a stage read and a new record of any kind and addresses.

The model leaves out the SEC-DED code, error counters and injection (the word
is the data), the contents and addresses of stage reads, which the ownership
rule keeps away from pending writes, and the tile select and row branch.

The properties checked are listed below.

==============================  ===============================================
Property                        Check
==============================  ===============================================
data                            every write to the bank stores the value that
                                applying the records in issue order gives, and
                                an idle bank equals that reference
order                           writes leave in issue order, none lost or
                                repeated (sequence numbers)
stage reads never delayed       the merge does not find the write queue full,
                                and read capture does not hold a base word
                                without its record
progress                        the expander input record waits at most 4
                                cycles without a stage read before it issues,
                                so the pipeline cannot deadlock
==============================  ===============================================

The run ``expander_no_retain`` frees a write queue entry as soon as its write
is granted. It must fail, which shows that the retained entries of section 2.4
are needed and that the data check catches a lost bypass.

3. Running the models
=====================

Both models are built and run from the project root by ``make model``, which
writes everything into ``build/model/``. The C code that rumur emits is
compiled with ``-O2 -mcx16`` and each verifier runs with 4 threads. Some runs
change constants of a model to select an earlier or broken rule, and those
runs must report one named error. A run fails the target when it finds an
error it should not, misses the error it should find, exceeds 300 s or cannot
be built.

4. Results
==========

The results of ``make model`` are given below. Times are wall-clock times with
4 verifier threads on a multi-user machine. A run that stops at an error
explores a varying number of states, because the verifier's threads race.

=====================  ======================  ==========  =====  ===============
Run                    Constants               States      Time   Verdict
=====================  ======================  ==========  =====  ===============
expander_pipeline      none                    13,163,264  205 s  no error
expander_no_retain     RETAIN=false            278,446     1 s    error, expected
credit_loads           SWAPS=false             2,316,886   68 s   no error
credit_switch          FAULTS=false            3,416,070   100 s  no error
credit_plan_axi        VARIANT=1 SWAPS=false   40,515      0 s    error, expected
credit_plan_length     VARIANT=2 SWAPS=false   201,421     2 s    error, expected
credit_plan_stage      VARIANT=3 SWAPS=false   193         0 s    error, expected
                       FAULTS=false
credit_swap_sampled    VARIANT=4 FAULTS=false  531,282     6 s    error, expected
credit_top_reset       VARIANT=5 SWAPS=false   263         0 s    error, expected
                       FAULTS=false
credit_quadrant_reset  VARIANT=6 SWAPS=false   546         0 s    error, expected
                       FAULTS=false
=====================  ======================  ==========  =====  ===============

Under the specification's rules neither model finds an error. The errors of
the other runs are the following:

* ``credit_plan_axi``: with no closing record after an AXI error, the dropped
  load receives no tokens, and the tokens of the next image are matched to
  it ("done token matched to the wrong load").
* ``credit_plan_length``: with closing records to every quadrant after a
  length error at quadrant 1's ``last`` record, quadrant 0 returns two tokens
  for one image ("done token with no load waiting for it" or "matched to the
  wrong load").
* ``credit_plan_stage``: when only a waiting stage drops a new one, a stage
  sampled one cycle after another reaches the quadrant while the first still
  reads the banks ("stage command while a stage reads").
* ``credit_swap_sampled``: a stage of a busy slot waits, is issued, and a swap
  sampled ``BRANCH_TILES`` + 4 cycles after the stage command raises
  ``tile_swap`` before the last tile write without setting the flag ("swap
  before the last tile_write without the flag").
* ``credit_top_reset`` and ``credit_quadrant_reset``: a core reset of one
  level alone breaks the credit count of the links ("credits conserved on
  every link").
* ``expander_no_retain``: a write granted one edge after a younger record's
  base read is lost to that record ("write differs from the records applied
  in order").

The throughput figures of section 2.3 follow from the issue rule and were not
checked by the model. Neither model checks the length of a reset, the counters
or the contents of the status registers.

5. Bench tests from the models
==============================

Each error that a model found under an earlier or broken rule is a case that
the testbench must cover. The cases and the runs that hold them are listed
below.

=====================  ==========================================  ============
Model run              Test                                        Bench run
=====================  ==========================================  ============
credit_plan_axi        AXI error on one image, then a second load  axi
                       with a length error at its first record:
                       each load completes on its own four tokens
credit_plan_length     length error at the last record of          images
                       quadrant 3, after quadrants 0 to 2 have
                       had their ``last`` record, then a second
                       load: one token per quadrant per image,
                       the second load completes
credit_plan_stage      two stage commands one cycle apart: the     switch
                       second is dropped and counted in
                       ``STAGE_DROP_COUNT``, two commands
                       ``BRANCH_TILES`` cycles apart are both
                       taken
credit_swap_sampled    stage of a busy slot, then a swap sampled   switch
                       ``BRANCH_TILES`` + 4 cycles after the
                       stage command but before its last tile
                       write: bit 0 of ``FLAGS`` is set
credit_top_reset,      core reset with records in all FIFOs and    core_reset
credit_quadrant_reset  tokens in flight: afterwards each link
                       carries 4 credits and new loads complete
expander_no_retain     length error after the first record of a    images
                       bank, then a load whose base slot is the
                       dropped load's target: that tile's word is
                       built on the dropped load's word
=====================  ==========================================  ============

