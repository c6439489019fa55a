.. ============================================================================
.. r33_load_rate.rst  Load rate, its checks and two mutant survivors
.. ============================================================================

=========================================
R33: Load Rate and the Expander Survivors
=========================================

The specification stated no load rate, so no test measured one. Two faults
that only slow the loads therefore passed every run: a leaked link credit,
which the ``loads`` run shows only once all four credits of a link are gone,
and the quadrant's last surviving mutant, ``!waiting_next`` stuck at 0 for
entry 1 in branch 0's search for the oldest waiting write (survivor 21 of the
quadrant's draw), which holds each second queued write back until the queue
shifts.

The Mossbank-CCU Specification, section 2.6, now derives the rate from the
record decoder, the link credits and the expander. A credit comes back 9
cycles after the decoder takes it, the image order gives each quadrant runs
of four records 8 cycles apart, and a branch takes three records that read
their base in 7 cycles, or three full records in 6. One image of a stream
then takes 64 record cycles, 10 of decoder hand-off, 6 of the credit loop and
2 (full records) or 8 (records that read) of the first branch's backlog,
which is 82 or 88 cycles, or 0.780 and 0.727 records and context words a
cycle at the top. The backlog figures were read from a cycle trace of the
RTL (a copy of the testbench outside the repository, with probes) and follow
the issue rule step by step.

Checks
======

The top's ``workload`` run streams ten loads of one full image and ten of one
delta image, each push waiting only for room in the queue and the table. The
AR requests follow the decoder's period, and every image after the first
stage must take at most 82 or 88 cycles. Two waiting stages, one for the
third load and one for the last, time the completions, which may take
``BRANCH_TILES`` cycles more, because the first stage holds every bank port
for that long. The quadrant's ``link`` run sends 48 records against the
credits, to one branch and to both, and checks 3 records in 7 cycles (3 in 6
for full records) for one branch, 12 in 14 (1 a cycle) for both, the time to
the final ``link_done``, and that a branch takes each group of three records
in consecutive cycles. The figures of the workload run on the design's RTL
are given below.

.. code-block:: text

   load rate: mix 0, 32 beats, 4 images requested in 328 cycles, 7 loads completed in 582 cycles
   load rate: mix 2, 21 beats, 4 images requested in 352 cycles, 7 loads completed in 623 cycles
   figures: bench_stage_cycles=8 bench_swap_latency_cycles=5 bench_row_branches=2 bench_load_full_records_per_cycle=0.78 bench_load_full_words_per_cycle=0.77 bench_load_delta_records_per_cycle=0.727 bench_load_delta_words_per_cycle=0.719 bench_cycles=28333

The words figures include the first stage's 8 cycles (582 = 7 x 82 + 8).
The ``link`` run gave the quadrant's rates of section 2.6 exactly (kind 1
is full, kind 2 delta):

.. code-block:: text

   rate: kind 2 to one branch, 42 records in 98 cycles, 48 words in 120 cycles
   rate: kind 1 to one branch, 42 records in 84 cycles, 48 words in 105 cycles
   rate: kind 2 to both branches, 36 records in 42 cycles, 48 words in 69 cycles
   rate: kind 1 to both branches, 38 records in 38 cycles, 48 words in 60 cycles

Seen to fail
============

Three RTL copies outside the repository, each with one fault, ran the two
runs with the new checks (Verilator, on this record's testbench). The first
copy loses the first credit that quadrant 0 returns after reset, so link 0
runs on 3 credits. The second holds the quadrant's survivor in every
expander, and the third holds the same fault in entry 2 of the search. The
figures are given below in cycles, with the limit of each check in the
header (records that read, one branch, 42 records, and both branches, 36
records).

=================  =========  =========  =========  =========  ==========  ==========
Copy               Full, 4    Full, 7    Delta, 4   Delta, 7   One         Both
                   images     loads      images     loads      branch      branches
                   (328)      (582)      (352)      (624)      (98)        (42)
=================  =========  =========  =========  =========  ==========  ==========
design             328        582        352        623        98          42
credit leaked      408        714        420        739        not run     not run
entry 1, survivor  352        624        352        624        126         53
entry 2            328        582        328        584        98, order   42
=================  =========  =========  =========  =========  ==========  ==========

Every figure above its limit failed the run, and so did the order of entry 2
(below). Some of the lines are given below.

.. code-block:: text

   BENCH FAIL workload cycle 2797 ring 279: load rate: 4 images of mix 0 requested in 408 cycles, specified 328
   BENCH FAIL workload cycle 2797 ring 279: load rate: 7 loads of mix 0 completed in 714 cycles, specified 582
   BENCH FAIL workload cycle 2671 ring 267: load rate: 4 images of mix 0 requested in 352 cycles, specified 328
   BENCH FAIL link cycle 2657 ring 265: rate: 42 records of kind 1 to one branch took 126 cycles, specified 84

The leak was not run at the quadrant, whose own bench returns a credit in 2
cycles and shows a leak at the first idle link instead. With the fault in
entry 1 a branch takes one record every 3 cycles. With the fault in entry
2 the rate stays as specified at the quadrant (42 records in 98 cycles, 48
words in 120) and rises at the top, where delta images take 82 cycles instead
of 88. The entry that the search misses for a cycle is the third queued
write, and in that cycle the next base read takes the bank, which the
arbitration of the Mossbank-CCU Protocol Models, section 2.3, gives to the
waiting write. Only the order shows it, and the ``link`` run fails on it:

.. code-block:: text

   BENCH FAIL link cycle 2255 ring 225: rate: records 4 to 6 of kind 0 returned credits at cycles 8, 10 and 11

Mutants
=======

Both levels ran ``signoff run ... -j 2 --only
lock,design,bench,coverage,mutants``, at the head of ``main`` before the
change (``6c020ed``, in a worktree, where the lock check had nothing to
compare) and with the new testbench (the quadrant at ``c38349f``, the top at
``2f796b8``, whose top-level runs the later commits do not change). The
quadrant's survivor is now caught by the ``workload`` run of the top's
testbench, which the quadrant's draw runs as well, on the full images.

.. code-block:: text

   21,all,caught,test=workload,"rtl/mossbank_delta_expander.sv:190: '!waiting_next' stuck at 0 in 'next_state[i] == ENTRY_WAITING && !waiting_next', in the logic of g_branch[0].u_delta_expander.oldest_next"
   survivor 20 (all): rtl/mossbank_delta_expander.sv:448: 'bypass_double || (bypass_select[i] && entry_double[i])' stuck at 0, in the logic of u_quadrant3.g_branch[1].u_delta_expander.bypass_double

=================================  ==========================  ==========================
Check                              Before                      R33
=================================  ==========================  ==========================
quadrant bench                     15 of 15                    15 of 15
quadrant coverage, lines           99.1% (462 of 466)          99.1% (462 of 466)
quadrant coverage, branches        98.9% (174 of 176)          98.9% (174 of 176)
quadrant mutants                   29 of 30, control 20 of 20  30 of 30, control 20 of 20
quadrant mutants, own bench alone  90.0%, control 90.0%        93.3%, control 90.0%
top bench                          15 of 15                    15 of 15
top coverage, lines                99.6% (931 of 935)          99.6% (931 of 935)
top coverage, branches             99.5% (365 of 367)          99.5% (365 of 367)
top mutants                        27 of 30, control 20 of 20  27 of 30, control 20 of 20
workload run, cycles               22,083                      28,333
RTL simulation, all runs           4.4 s, top 5.0 s            5.6 s, top 4.9 s
=================================  ==========================  ==========================

Apart from survivor 21 of the quadrant, every mutant of both draws has the
same verdict as before. The top keeps three survivors, the same three that
run record R11 lists: a first stage of the ring toggle synchronizer in
``u_quadrant0`` whose clear is stuck, a write enable of image SRAM 1 stuck at
1, and ``bypass_double`` stuck at 0 in ``u_quadrant3.g_branch[1]``.

No port of the top can see the last one. It changes a written word only when
the merge takes its base from a queued write, and two records that name one
bank word belong to two images, between which the first image's ``last`` or
closing record waits at the FIFO head until every branch has written. A copy
of the testbench outside the repository counted, in all 11 runs on the
design's RTL, the cycles in which any of the 8 expanders selected a bypass
after the first reset (none), and the distance from each base read to the
last cycle in which a queued write held the same word. The closest was 103
cycles, in the ``loads`` run.

Run record R11 gives as the reason that the quadrant-level testbench drives
the bypass with a double error. It did not. An RTL copy with
``bypass_double`` stuck at 0 in every expander passed all five quadrant runs.
The quadrant's ``ecc`` run now sends, for each bank, a delta record that
reads a marked word from the SRAM and at once a second delta on the same
word, which takes the first one's queued write by bypass. Its target must
read as a double error when staged, and the copy now fails:

.. code-block:: text

   BENCH FAIL ecc cycle 3644 ring 364: register 11 reads 7, expected 8 to 9

The quadrant's draw holds no mutant of ``bypass_double``, so the quadrant's
figures above do not show this test.

Not checked
===========

- Images that mix full records and records that read have no derived
  period and are not checked. The testbench's mixed image took 86 cycles an
  image in a trial run for this record.
- The top's checks run with every AXI beat ready and no stage but the two
  that time the completions. The ``BRANCH_TILES`` cycles allowed for the
  first stage are its hold of the bank ports, not a proven bound of its
  effect on the stream, which measured 7 and 8 cycles.
- At the quadrant the time to ``link_done`` is checked for streams to one
  branch only. Streams to both branches are checked for their rate.
- The fault in entry 2 of the search is not in either draw, so the order
  check has been seen to fail only on the copy above.
- The workload run now carries the two streams, so its activity, and with
  it the power figure of the next sign-off, differs from R31's. Its
  ``bench_cycles`` and the four new figures differ from the rows of
  ``runs/signoff.csv`` until they are recorded again.
- Gate-level simulation and the rest of sign-off were not run, since only
  the testbench and the specification changed.
