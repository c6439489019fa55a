.. ============================================================================
.. r11_read_valid_copies.rst  Copies of the upper banks' read valid register
.. ============================================================================

=============================================
R11: Copies of the Banks' Read Valid Register
=============================================

The quadrant's sign-off run of R09 missed setup at SS by -91.1 ps on 80 of
9,561 endpoints. The worst paths start at the ``read_valid`` register of the
upper bank of each branch (``g_bank[1]`` and ``g_bank[3]``), which selects
the branch's 128-bit codeword between its two banks ahead of the decoder. In
the synthesized netlist that register reached 264 gate pins, and in the
routed database of R09 the select took 205 ps from the register's output,
through an inverter and four buffers, to the first select gate:

.. code-block:: text

   g_bank[1].u_context_bank.read_valid_reg/QN (SDFHx4_ASAP7_75t_L)    0.4218
   place2437/Y (BUFx6f_ASAP7_75t_L)                                   0.4501
   _13338_/Y (INVx2_ASAP7_75t_L)                                      0.5138
   place2291/Y (BUFx6f_ASAP7_75t_L)                                   0.5487
   place2286/Y (BUFx6f_ASAP7_75t_L)                                   0.5861
   place2285/Y (BUFx2_ASAP7_75t_L)                                    0.6269
   _17371_/Y (OAI21x1_ASAP7_75t_L)                                    0.6633
   g_branch[0].u_delta_expander.entry_data[246]_reg/D                 1.3671
   slack (VIOLATED)                                                  -0.0911

The change was made in the RTL after the freeze at ``d30ce46`` (commit
``da5cd4a``). Each upper bank now has four copies of ``read_valid``
(``read_select[3:0]``), and each copy selects one 32-bit quarter of the
codeword. ``read_valid`` keeps the tile select, the stage strobe and the
error strobes. The copies and the register carry ``keep``, because Yosys
merges registers of equal next state, and a synthesis without it gave 4,500
flops again. In the netlist of ``make quadrant-synth`` all five registers of
a bank take their D input from one net, so their next state is the same.
The equivalence check of R09's final database, which has no copies, against
the new synthesized netlist also passed, with the next states of all 4,508
registers proved equal.
The fanouts in that netlist, counted in gate pins behind the register's own
buffer or inverter and the same in both upper banks, are given below with the
quadrant's flops and cells.

==============================  ==============  ==============
Register                        Frozen RTL      R11
==============================  ==============  ==============
``read_valid``                  264             8
``read_select[0]`` to ``[3]``   -               64 each
flops in the quadrant           4,500           4,508
synthesized cells               16,607          16,922
==============================  ==============  ==============

The quadrant was then placed (``make quadrant-scan``, 4 threads), and the
frozen RTL was placed with the same flow for comparison. The worst placed
path still starts at a copy, but its first select gate switches 207 ps
after the clock edge instead of 276 ps. The placed database keeps all 4,508
flops.

The checks before and after the change are given below. The before figures
come from R09 (quadrant) and R10 (top), or from the frozen RTL where noted.
Bench, coverage and mutants were run with ``--only
lock,design,bench,coverage,mutants -j 4``, and equivalence with ``--only
lock,design,equiv -D stage=scan``, which compares the placed scan database
with the synthesized netlist.

=================================  ===========================  ===========================
Check                              Before                       R11
=================================  ===========================  ===========================
quadrant bench                     15 of 15                     15 of 15
quadrant coverage, lines           99.1% (446 of 450)           99.1% (462 of 466)
quadrant coverage, branches        98.8% (168 of 170)           98.9% (174 of 176)
quadrant mutants                   28 of 30, control 18 of 20   29 of 30, control 20 of 20
top bench                          15 of 15                     15 of 15
top coverage, lines                99.6% (915 of 919)           99.6% (931 of 935)
top coverage, branches             99.4% (359 of 361)           99.5% (365 of 367)
top mutants                        27 of 30, control 20 of 20   27 of 30, control 20 of 20
quadrant equivalence, registers    4,500 of 4,500 (final)       4,508 of 4,508 (placed)
quadrant equivalence, outputs      269 of 269                   269 of 269
four-state simulation of the RTL   PASS, 309 cycles (R10)       PASS, 309 cycles
placed WNS at SS (ideal clocks)    +11.9 ps (frozen RTL)        +40.7 ps
global placement WNS at SS         +21.6 ps (frozen RTL)        +47.4 ps
placed instances                   17,435 (frozen RTL)          17,225
setup at SS, sign-off              -91.1 ps                     not run
=================================  ===========================  ===========================

On the changed RTL alone the quadrant's mutants stayed at 28 of 30 and 18 of
20, with the survivors of R09. The quadrant-level testbench then got two
checks. An arm that lands in a stream of writes to its bank must give its
own bits to the first write after it, which catches both control mutants
that load ``inject_bit_0`` or ``inject_bit_1`` a cycle late. A core reset
held while 16,400 arms are refused carries ``REFUSED_COUNT`` past bit 14.
That bench does not count at a release, where the design's own bench alone
gives 90% in both draws.

The survivors that remain are listed below with the reason why no test at
the ports catches them.

- In the quadrant, ``!waiting_next`` stuck at 0 in the expander's search for
  the oldest entry delays a write by a cycle. RTL with this fault in either
  of the two later entries passed all five quadrant runs with changed credit
  and token timing, and the specification fixes no latency from a record to
  its write.
- At the top, a first stage of the ring toggle synchronizer that is never
  cleared already holds 0 when the core leaves its stop state, because the
  ring side clears both toggles first. Its proof stayed undecided.
- At the top, a write enable of image SRAM 1 stuck at 1 overwrites each word
  that is read, but the decoder reads each beat once.
- At the top, the bypass double error stuck at 0 in ``u_quadrant3`` is never
  reached, because the top never sends two records of one word within the
  expander's depth. The quadrant-level testbench drives the bypass with a
  double error.

Not run: clock tree, route, repair round and extraction of the changed
quadrant, so its sign-off timing, the top on new quadrant views, gate-level
simulation, the RTL-to-netlist check, the four-state simulation of the
netlists and the scan shift. The setup miss of the quadrant stays on the
pending list with the figure of R09 until the next layout run, and the
placed figures above are estimates with ideal clocks.
