Mutant check of the bench
=========================

Every level is verified by the same top-level testbench (``tb/cvb_tb.sv``,
with the reference model in ``tb/cvb_model_pkg.sv``), which sees only the
ports of ``cvb``. Sign-off draws its mutants in the RTL of the level under
check and runs the bench's twelve runs against each of them. A level needs
26 of 30 mutants caught over all its modules and 14 of 20 in its control
logic. At ``664e3ba`` the writer missed the first bar with 23 of 30.

Change
------

One run was added, ``+test=resets +seed=1``. It resets the block at the
points below and then checks every beat of a last stream of three strips.
Strips are 1 to 16 pixels wide, so the run takes about 22,000 cycles and
under one second.

=============================== ==============================================
Reset                           State of the block
=============================== ==============================================
one cycle                       idle, after one strip has been read completely,
                                so the writer's read half is 1
one cycle                       one strip read, both cost halves full with
                                ``cost_ready`` low, the next strip's first
                                words waiting in their bank queues
1 to 4 cycles, six times        a random choice of idle, any cycle of a
                                stream, during the output, and ``cost_ready``
                                held low
=============================== ==============================================

The first reset catches writer mutant 20, in which the reader keeps its read
half through a reset. The first strip after the reset is written into half 0
while the reader waits on half 1, so the bench reports the second strip's
beats in the place of the first:

.. code-block:: text

   BENCH FAIL cycle 3879: strip 0 block 0 group 0 pair 0: first 1 last 0 width 1 offset 16, expected 1 0 15 34

Every run passes on the RTL with no mutant, at seeds 1, 2 and 3.

Results
-------

Caught mutants of each draw, from ``signoff run signoff/<level>.toml --only
lock,design,bench,coverage,mutants``.

=============== ================ ================ ================ ================
Level           all, 664e3ba     all, now         control, 664e3ba control, now
=============== ================ ================ ================ ================
``cvb_tile``    28 of 30         28 of 30         18 of 20         18 of 20
``cvb_writer``  23 of 30         24 of 30         15 of 20         15 of 20
``cvb``         28 of 30         28 of 30         19 of 20         19 of 20
=============== ================ ================ ================ ================

Sign-off's simulation time for the twelve runs is now 4.6 s at the tile,
5.5 s at the writer and 5.0 s at the top (5.0, 4.1 and 3.5 s before, on a
shared machine). Line and branch coverage is 100% at the tile, 97.5% and
98.5% at the writer (98.4% before) and 99.1% and 99.0% at the top.

The writer still misses the first bar. Every survivor that is left changes
nothing that the ports of ``cvb`` can show at ``UNITS = 16``, as derived
below.

Survivors
---------

Three facts of the writer at ``UNITS = 16`` decide most of the cases.

1. The four words of a step go to banks ``{i[0], b}``, so consecutive steps
   use disjoint banks and a bank gets a word at most every second step.
   Steps are at least two unheld cycles apart, so two pushes into one bank
   are at least four cycles apart while nothing is held. A word that enters
   its queue at the end of cycle ``t`` is written in ``t+1`` unless its half
   is full.
2. A cost half becomes full only when its own strip has been written
   completely, and every word of a strip goes to the half of its parity.
   The first word that meets a full half is therefore always a strip's first
   word (column 0, group 0), which goes to banks 0 to 3, and the last words
   of a strip never meet a full half.
3. After that first word enters at the end of ``t``, only the next step's
   words follow (column 1, banks 4 to 7, at the end of ``t+2``). When the
   reader releases the half in cycle ``r``, the waiting heads are written in
   ``r+1`` and ``stall`` falls in ``r+1``. The top and the tiles move again
   in ``r+2``, and the next word reaches a queue at the end of ``r+4``.

From 1 and 3, no word is ever pushed into a bank whose head is still
there, so the second entry of a queue never loads. Sign-off's coverage
agrees: ``if (tail_valid)`` in ``cvb_writer_bank`` is the only writer line
not reached.

The numbers are those of the runs at this commit. Some differ from the
numbers at ``664e3ba`` by one to five, for the same changes.

====== ========= ====================================== ======================================
Level  Number    Change                                 Why the ports cannot show it
====== ========= ====================================== ======================================
tile   9, 29     unit 0's scaled register loads in      ``group_sum`` and the scale change
                 every cycle                            only at the next step's sum load, and
                                                        the cost register takes the scaled
                                                        sum in the cycle after its own load.
                                                        With steps two unheld cycles apart
                                                        the reloaded value is the same
                                                        whenever the cost loads.
tile   91        the same register also loads while     a held cycle changes neither
                 held                                   ``group_sum`` nor the scale
tile   92        the word registers load in every       the writer takes ``word_data`` only
                 cycle                                  while ``word_valid`` is high, when
                                                        both hold the word loaded in the
                                                        cycle before
writer 0, 27,    tail entry of banks 0, 4 and 5         the tail never loads (facts 1 and 3)
       100,
       102, 109
writer 10, 93    head load of banks 5 and 1 on a push   never happens (facts 1 and 3)
                 into an occupied head
writer 5         bank 4's head clock gate always open   the head reloads from the push bus,
                                                        which matters only while it waits
                                                        and the bus changes. Bank 4 only
                                                        waits with the column-1 word of
                                                        fact 3, and the bus changes again at
                                                        ``r+4``, after that word is written.
writer 18, 26    strip completion while the strip's     by fact 2 the last words are written
                 last words wait (bank 6's queued last  in the cycle after they enter, so
                 word, hold of ``last_entered[1]``)     ``last_entered`` is high for one
                                                        cycle and the strip completes in it
writer 99        bank 1 writes its head whenever the    the head keeps the last word pushed,
                 head's half is free, valid or not      so the same word is written again at
                                                        its own address. After a reset the
                                                        stale word goes to an address that
                                                        the next strip of that half writes
                                                        before it is read, or that is never
                                                        read.
cvb    3         a cost register of ``u_tile3``         it loads the same value half a cycle
                 clocked on the falling edge            early, which only timing can show
cvb    34        the sequencer advances while held      only a hold that begins in the second
                                                        cycle of a step would load the slice
                                                        registers. A hold begins 14 cycles
                                                        after the read of a strip's first
                                                        compute step (fact 2), which is
                                                        always the first cycle of a step.
cvb    111       ``config_valid`` high in every cycle   the current set is written again
                 but the one after a strip's first      with its own values, and the new set
                 read                                   arrives one cycle late, long before
                                                        the strip's first word. After a
                                                        reset, stale values go into a set
                                                        that each strip writes before use.
====== ========= ====================================== ======================================

A throwaway monitor bound into the RTL (not kept) counted, over all runs at
seeds 1 to 3: no tail load, no push into an occupied head, no cycle with
``last_entered`` and ``full`` of one half both high, no held cycle in the
second cycle of a step, and heads waiting under a changing push bus in banks
0 to 3 only. The survivors above were also run against the new bench at
seeds 1 and 2 (1 to 3 for the writer), and none was caught.

Open
----

The writer's bar cannot be met by a bench at the ports of ``cvb`` with
``UNITS = 16``. The queue's second entry, which the specification needs
only at ``UNITS = 20``, accounts for seven of the eleven writer survivors.
A bench that drives the writer's word ports directly could send steps that
the top never sends, such as two steps in a row for one bank, and would
reach them. Such a bench is not a check at the ports of ``cvb`` and needs
its own entry in the writer's sign-off configuration.

Writer bench at its own ports
-----------------------------

``tb/cvb_writer_tb.sv`` drives ``cvb_writer`` alone and counts as an extra
bench in the writer's mutant and coverage checks. It plays the tiles' side of
the hold: a word register loads only in a cycle in which its copy of
``stall`` is low, steps are two such cycles apart, and each step is offered
one cycle after it loads, so at most one step follows the step that meets a
full half. Within a strip the steps may come in any order, with the step
tagged last sent last. Strips do not interleave. Each configuration set is
written during the last four steps of the previous strip.

Every beat is compared with the beat built from the words sent, and a wrong
word is named by the step that sent it. The bench also checks that ``stall``
is low while the writer's reset copy is low, rises only two cycles after a
word is offered for a half that an earlier strip still holds, rises when that
strip still has more than eight beats to send, and has fallen before that
strip's last beat leaves.

=========================== ========= =====================================================
Run                         Cycles    Content
=========================== ========= =====================================================
``+test=stream +seed=1``    6,722     seven strips in the top's order, widths 64, 63, 1,
                                      33, 2, 17 and 48, ``cost_ready`` high 85% of cycles
``+test=queues +seed=1``    39,286    40 strips, mostly 1 to 6 wide, in the top's order,
                                      even columns before odd, column by column or shuffled,
                                      ``cost_ready`` high 20 to 50% with stops of up to 300
                                      cycles
``+test=queues +seed=2``    33,406    the same with other draws
``+test=release +seed=1``   17,573    64 rounds: two strips fill both halves, the reader runs
                                      free, and the third strip's first steps, column by
                                      column from column 0 or 1, arrive at 32 points around
                                      the end of the first strip
``+test=resets +seed=1``    13,741    16 resets of 1 to 4 cycles, with ``stall`` high, at a
                                      random cycle, during the output, with ``cost_ready``
                                      low, and idle, then four strips checked
=========================== ========= =====================================================

The five runs take 0.9 s in sign-off. They pass at seeds 1 to 4. Every check
that the bench makes was seen to fail, either on a sign-off mutant or on a
copy of the RTL with one fault put in by hand. The faults were ``stall`` or
``cost_valid`` not gated by the reset copy and a half released 16 cycles late.

.. code-block:: text

   BENCH FAIL cycle 504: strip 2 block 0 group 1 column 1: word of no word sent
   BENCH FAIL cycle 437: stall still high when the last beat of strip 0, which held it, left
   BENCH FAIL cycle 257: stall is not low while the writer's reset copy is low

Results with the extra bench, from ``signoff run signoff/cvb_writer.toml
--only lock,design,bench,coverage,mutants``:

======================= ================ ================
Figure                  top bench alone  both benches
======================= ================ ================
all mutants             24 of 30         28 of 30
control mutants         15 of 20         18 of 20
lines                   97.5%            100%
branches                98.5%            100%
======================= ================ ================

Mutants 0, 5, 10, 27, 100 and 109 are caught by two steps in a row for one
bank while its half is full, which fills the queue's second entry. Mutant 93
is caught in the release run, when the half is released in the cycle after
the first step's word enters and the second step's word arrives as that word
is written. At a release only the design's own bench counts, so the writer
still stands at 24 of 30 there.

Four survivors are left. No input that the interface manual allows reaches
them, for these reasons.

====== ====================================================================
Number Why the writer's ports cannot show it
====== ====================================================================
18, 26 A strip has at least eight steps. When its first word meets a full
       half, at most one more step follows before the hold, so a strip's
       last step never arrives while its half is full. Nor can it wait in a
       second entry, because the word ahead of it belongs to the same strip,
       whose half is free. The last words are therefore written in the
       cycle after they enter. Mutant 26 could show only if a step of the
       next strip came ahead of a strip's last step, which the
       specification excludes.
99     The head keeps the last word it held, and writing it again puts the
       same word at its own address. Every later word for that address
       passes through the same head, at any step order.
102    The second entry reloads from the push bus in every cycle. It loads
       only behind a waiting head, which raises ``stall``. The next word
       reaches the input registers two cycles after the entry has moved to
       the head.
====== ====================================================================
