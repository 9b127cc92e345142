Mutant check of the benches
===========================

Sign-off draws 30 mutants over all modules of a level and 20 more in its
control logic, and runs the benches against each of them. A level needs 26
of 30 caught, 14 of 20 in control logic, and 90% of its lines and branches
covered. A bench listed as ``[[extra_bench]]`` in a level's sign-off
configuration counts in both checks, but a release counts only the design
bench that the level's design file names.

=============== ======================================= ===============================
Level           Design bench                            Extra bench
=============== ======================================= ===============================
``cvb_tile``    ``tb/cvb_tb.sv``, as ``dut.u_tile0``    none
``cvb_writer``  ``tb/cvb_writer_tb.sv``                 ``tb/cvb_tb.sv``
``cvb``         ``tb/cvb_tb.sv``                        none
=============== ======================================= ===============================

Change
------

Up to ``311b4e1`` the writer's design bench was the top-level bench, as
``dut.u_writer``, and its own bench at the writer's ports was an extra
bench. The top alone caught 24 of 30 writer mutants, because at
``UNITS = 16`` the top never fills the second entry of a bank queue (facts 1
and 3 below), so the writer met the bars only with both benches and would
have failed them at a release. The writer's own bench is now its design
bench (``97aca3d``), and the top-level bench is its extra bench
(``66d7264``). Sign-off takes the top-level bench there without an
instance name. It found the writer inside ``cvb`` and ran the twelve runs
of ``cvb_tb`` against the survivors of the writer's bench.

The writer's bench has a new run, ``+test=workload +seed=1``, which
sign-off's power check takes as the workload by its name. It sends six
strips of 64 pixels in the top's order, with ``cost_ready`` high. Every
group pass starts with 63 fill steps that carry no word, as at the top, so
a strip takes 2,032 cycles. Every beat is checked as in the other runs, and
three checks are added:

- ``stall`` never rises, since the reader is free and ``cost_ready`` high,
- the first beat of a strip leaves 6 cycles after the strip's last word is
  offered (queue entry, bank write, and the 4 cycles from the last bank
  write to the first beat that the interface manual gives),
- strips begin 2,032 cycles apart at the output.

Each of them was seen to fail on a sign-off mutant of the writer (13, 18
and 25 of the draw below):

.. code-block:: text

   BENCH FAIL cycle 2171: stall rose with the reader free and cost_ready high
   BENCH FAIL cycle 11: first beat of strip 0 12 cycles after its last word, expected 6
   BENCH FAIL cycle 16330: strip 1 began 3055 cycles after strip 0, expected 2032

The bench now does each cycle's work in one process that the tests wait
on, and builds a strip's expected beats in a single loop over the beats.
With the work inside the step task and loops over block and group, the
compiler copied the cycle into every test and unrolled the loops. The
bench with the workload added grew to 40 MB of C++ and had not compiled
after 15 minutes. It is now 3.5 MB and builds in about 40 seconds.

Results
-------

Figures from ``signoff run signoff/LEVEL.toml --only
lock,design,bench,coverage,mutants``, each with its own ``--out`` folder.
The writer's figures for the design bench alone at ``97aca3d`` come from a
copy of its configuration without the extra bench, and those at
``311b4e1`` from sign-off's own notes on the design bench alone.

=============== ========= ================================= ========== ========== ======== ========
Level           Commit    Benches                           All        Control    Lines    Branches
=============== ========= ================================= ========== ========== ======== ========
``cvb_writer``  311b4e1   top-level bench alone             24 of 30   15 of 20   97.6%    98.6%
``cvb_writer``  311b4e1   top-level and writer's bench      28 of 30   19 of 20   100%     100%
``cvb_writer``  97aca3d   writer's bench alone              28 of 30   19 of 20   100%     100%
``cvb_writer``  66d7264   writer's and top-level bench      28 of 30   19 of 20   100%     100%
``cvb_tile``    66d7264   top-level bench, no extra         28 of 30   18 of 20   100%     100%
``cvb``         66d7264   top-level bench, no extra         28 of 30   19 of 20   99.2%    99.1%
=============== ========= ================================= ========== ========== ======== ========

The tile's and the top's sources, benches and configurations are the same
at ``311b4e1`` and ``66d7264``, so their figures hold at both. The draw is
the same in every writer run, and the top-level bench as an extra catches
none of the writer's survivors. Every level now meets both bars and the
coverage bar with its design bench alone. The top's five uncovered lines
are the move from a queue's second entry to its head (``if (tail_valid)``
in ``cvb_writer_bank``), and its two uncovered branches are that move and
the limit on the next strip's first column in ``cvb_sequencer``.

Runs
----

The writer's design bench, at ``97aca3d``, seed 1:

=========================== ========= ======== ===================================================
Run                         Cycles    Seconds  Content
=========================== ========= ======== ===================================================
``+test=workload +seed=1``  13,261    0.07     six strips of 64 pixels at the top's rate, fill
                                               steps included, ``cost_ready`` high
``+test=stream +seed=1``    6,723     0.04     seven strips in the top's order, widths 64, 63, 1,
                                               33, 2, 17 and 48, ``cost_ready`` high 85% of cycles
``+test=queues +seed=1``    38,674    0.23     40 strips, mostly 1 to 6 wide, in the top's order,
                                               even columns before odd, column by column or
                                               shuffled, ``cost_ready`` high 20 to 50% with stops
                                               of up to 300 cycles
``+test=queues +seed=2``    31,114    0.12     the same with other draws
``+test=release +seed=1``   17,346    0.08     64 rounds, in which two strips fill both halves,
                                               the reader runs free, and the third strip's first
                                               steps arrive at 32 points around the end of the
                                               first
``+test=resets +seed=1``    18,140    0.17     16 resets of 1 to 4 cycles, with ``stall`` high, at
                                               a random cycle, during the output, with
                                               ``cost_ready`` low, and idle, then four strips
=========================== ========= ======== ===================================================

Sign-off gives 0.52 s of simulation for the six runs. Every run also passes
at seeds 2 and 3, from a build with sign-off's compile options (workload
13,261 cycles at each seed, the others 6,737 to 31,114 cycles).

The top-level bench is unchanged. Its twelve runs simulate 6 to 25 us each
(about 6,700 to 28,000 cycles), and sign-off gives 3.8 s of simulation for
them at the tile and 5.1 s at the top.

Survivors
---------

Three facts of the writer at ``UNITS = 16`` decide the writer's cases.
They follow from the specification (sections "Cost memory" and
"Back-pressure") and from the interface manual's rules for the writer's
ports, and so hold for every input that those rules allow.

1. The four words of a step go to banks ``{i[0], b}``, so consecutive steps
   use disjoint banks and a bank gets a word at most every second step.
2. A cost half becomes full only when its own strip has been written
   completely, and strips do not interleave, so the first word that meets
   a full half is always a strip's first step.
3. At most one more step follows the step that meets a full half before
   the hold. A strip has at least eight steps, one for each group, so its
   last step arrives only after its half has been released, when every
   queue holds words of that strip alone, whose half is free. The last
   words are therefore written in the cycle after they enter, and the
   strip completes in that cycle.

=========== ========= ====================================== ===========================================
Level       Number    Change                                 Why the level's ports cannot show it
=========== ========= ====================================== ===========================================
writer      19        bank 6 counts its head as a last word  The count feeds only the completion of
                      of half ``h`` whenever the head is     half ``h``, which also needs the last step
                      tagged ``h`` and ``h`` is full         of a strip of parity ``h`` to have entered.
                                                             By fact 3 that step never enters while
                                                             ``h`` is full.
writer      27        ``last_entered[1]`` does not hold      By fact 3 the strip completes in the cycle
                      its value                              after its last step enters, so the flag is
                                                             high for one cycle with or without the
                                                             mutant.
writer      100       bank 1 writes its head whenever the    The head keeps the last word pushed into
                      head's half is free, valid or not      the bank, and writing it again puts the same
                                                             word at its own address. A newer word for
                                                             that address passes through the same head
                                                             first. After a reset the stale word goes to
                                                             an address that the next strip of that half
                                                             writes before it is read, or that no strip
                                                             of that half reads.
tile        9, 29     unit 0's scaled register loads in      ``group_sum`` and the scale change only at
                      every cycle                            the next step's sum load, and the cost
                                                             register takes the scaled sum in the first
                                                             unheld cycle after its own load. Steps are
                                                             at least two unheld cycles apart at the
                                                             tile's ports, which the tile's assertion
                                                             checks, so the reloaded value is the same
                                                             whenever the cost loads.
tile        91        the same register also loads while     A held cycle changes neither ``group_sum``
                      held                                   nor the scale
tile        92        the word data and tag registers load   The difference shows only in ``word_data``
                      in every cycle                         and the tags while ``word_valid`` is low.
                                                             In the cycle after a load, when
                                                             ``word_valid`` is high, both hold the word
                                                             loaded at that edge. The interface manual
                                                             defines a word only with its pulse, and the
                                                             writer takes a word only then.
cvb         3         the clock of ``u_tile3``'s unit 2      It loads the same value half a cycle early,
                      cost clock gate is inverted, so its    because the scaled sum does not change until
                      cost register loads on the falling     the next step. Only timing can show that.
                      edge
cvb         34        the sequencer advances while held      Only a hold that begins in the second cycle
                                                             of a step would load the slice registers.
                                                             By fact 2 a hold always follows the read of
                                                             a strip's first compute step by 14 cycles,
                                                             with the steps between unheld, so it begins
                                                             in the first cycle of a step.
cvb         111       ``config_valid`` high in every cycle   The current set is written again with its
                      but the one after a strip's first      own values, and a new set arrives one cycle
                      read                                   late, 63 fill steps ahead of the strip's
                                                             first word. After a reset the stale values
                                                             go into a set that every strip writes
                                                             before use.
=========== ========= ====================================== ===========================================

Every survivor was also run against every run of its level's bench at
seeds 2 and 3, with the mutant builds that sign-off left, and none was
caught. Sign-off set aside and redrew writer mutants 16, 31 and 92 and top
mutants 8, 91 and 109, by its rule for changes that reach only a RAM's idle
pins, unused reads, the order of words or scan mode.

Later runs
----------

The whole sign-off of the writer then ran with its new design bench on the
layout that ``e359ed0`` builds, with ``--record``, and ended in ``SIGNOFF
PASS`` (28 checks). Its gate-level check ran the six runs of the writer's
bench on both netlists, and its power check took the new workload run:
111.4 mW against 106.8 mW from the top-level bench's workload. The
writer's rows of ``runs/signoff.csv`` were renewed (``b4cec4c``), and the
writer no longer records a line-read latency, which its bench does not
print. The release run of every level is recorded in
``runs/make-signoff.rst``.

Release 1.1
-----------

The ECO's configurations (``runs/eco-cost-clamp.rst``) draw their mutants
from the patched sources, with the clamp test added to the top-level bench.
The patched lines move the draw, so each build of release 1.1 draws anew.
In the whole sign-off runs of ``cvb_tile_eco`` and ``cvb_eco`` of the third
build (``aba5d7b`` and ``c35d330``, with ``--record``):

============== ========== ============ =============================================
Level          All        Control      Survivors
============== ========== ============ =============================================
``cvb_tile``   28 of 30   18 of 20     9 and 91 (unit 0's scaled register loads
                                       while idle or held, release 1.0's 8 and
                                       91); 10 and 103 (below)
``cvb``        29 of 30   19 of 20     3 and 111, as in release 1.0; 8, 91 and
                                       109 set aside by sign-off
============== ========== ============ =============================================

Tile mutants 10 and 103 are new lines of release 1.0's kind 92, in the
patched word load. 10 holds ``word_enable`` at 1 in ``cost_floor``, so bit
0 of a unit's byte is also set between words where that unit's cost
register holds ``8'h80``; 103 holds it at 1 as the condition of
``word_next``, so the word register loads the costs in every cycle. Both
change ``word_data`` only while ``word_valid`` is low: a load edge has
``word_enable`` high, so in the cycle after it, when ``word_valid`` is high,
the word holds what the design loads there. The interface manual defines a
word only with its pulse, and the writer takes a word only then. This rests
on reading the two mutants; they were not run at other seeds.

The second build (``bb211ff`` and ``6a18c82``) caught tile 29 of 30 and 18
of 20 (survivors 8, 91 and 92, all of release 1.0's kinds) and top 28 of 30
and 19 of 20 (3, 34 and 111). The first build (``ab88eb9``) caught tile 28
of 30 and 18 of 20 (survivors 9, 29, 91 and 92 of its own draw, all of
release 1.0's kinds), and top 29 of 30 and 19 of 20 (3 and 111).
Lines and branches stay at 100% in the tile and 99.2% and 99.1% in the top.
In the first build the clamp test alone caught 42 of 50 tile mutants and 33
of 50 top mutants; that was not measured again. The fault
``clamp_gives_0x80`` of the ECO tile's configuration removes the new term
from the word load, release 1.0's low value, and the clamp test fails on
it.
