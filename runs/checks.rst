Project checks
==============

The checks below stand beside sign-off and measure what it does not. Each
has a target in ``scripts/checks.mk`` (``make checks`` runs them all,
``make check-cases`` runs the bad inputs) and exits non-zero on a miss and
on any input that it cannot read. They last ran at the end of the clean
release run of ``fa0c75f`` (``runs/make-signoff.rst``), with every level's
netlist and parasitics from its whole sign-off run in that run. Flat timing
and the budget correlation of every release ran again at ``6902825``, with
every SRAM derated as below, on the layouts of the clean release run of
``225f266``, and gave the figures below (``runs/flat-sram-derate.rst``).

Method
------

=================== =============================================================
Check               How it is measured
=================== =============================================================
flat timing         every level's netlist linked with its hierarchy, each
                    partition's SPEF read under its instance, both modes at the
                    slow and fast corners with the top's constraints and
                    propagated clocks. ``constraints/cvb_flat.sdc`` then
                    derates every level's SRAMs by 10%, the writer's cost
                    SRAMs included. A load net without parasitics fails.
budget correlation  the partition alone against its own constraints (setup at
                    the slow corner, hold at the fast corner), against the worst
                    flat path through the same instance pin
latency             gate-level simulation of the flat netlist from unknown
                    values, with a stream of nine strips and ``cost_ready``
                    high. Every write of a cost SRAM is paired with the left
                    line read that produced it, from the macros' pins
                    ("Latency of every word" below).
scan shift          each chain traced through the netlists of all levels, then
                    a random pattern shifted at 100 MHz with ``scan_en`` at 1.
                    Each bit must leave ``scan_out`` after exactly the chain's
                    flop count, inverted when the chain holds an odd number of
                    inversions (every ``SDFHx1`` inverts).
reset               four-state simulation of the RTL from unknown values, reset
                    for 10 cycles, then the latency stream. From cycle 4 after
                    the first low ``rst_n``, when the partitions' reset copies
                    have acted, no control output may be unknown.
design figures      cell names in the netlists, the DEF of each level, and the
                    IR items of each level's sign-off report
=================== =============================================================

While the top is only placed, the flat timing uses its placement estimate,
written by openroad from the placed DEF, and keeps every clock ideal. The
router's own estimate file gives capacitances a million times too large.

Results
-------

===================================== ================================ =========== =======
Figure                                Measured                         Target      Verdict
===================================== ================================ =========== =======
flat setup, func, slow and fast       +36.2 and +158.5 ps              0 ps        met
flat hold, func, slow and fast        +24.4 and +13.3 ps               0 ps        met
flat setup, shift, slow and fast      +4,367.7 and +4,643.2 ps         0 ps        met
flat hold, shift, slow and fast       +24.4 and +13.3 ps               0 ps        met
ports with a budget over 25 ps        0 of 2,088 bit checks, the most  none        met
optimistic                            15.3 ps
left line read to bank write          14 cycles for each of 12,064     16 cycles   met
                                      words of nine strips
scan chains shifted                   16 of 16, 1,090 to 1,096 flops   16          met
                                      each, 17,492 in all
scan enable pins on the scan_en tree  8,817 of 8,817                   all         met
control outputs unknown after reset   none from cycle 4                none        met
SLVT share                            0% at every level                25%         met
utilization, tile                     59.7% (sign-off)                 58 +/- 2%   met
utilization, writer                   52.0% (sign-off)                 52 +/- 2%   met
channels between partitions           5.75, 5.75, 5.71 and 3.00 um     10 um       met
orientations and top pin sides        as specified                                 met
IR drop, top plus each partition      2.09% and 2.17% with the tile,   2.5%        met
                                      2.12% and 2.36% with the writer
===================================== ================================ =========== =======

The budget correlation failed at two ports on the layouts of ``0b2e555``
(``u_tile0/left_step`` by 103 ps and ``u_tile2/right_in[18]`` by 52 ps).
``runs/budgets.rst`` gives the cause, the fix and the port groups before and
after.

The reset check found ``cost_first`` and ``cost_last`` unknown in the
first pass; the writer's RTL of ``ae5dc72`` resets them, and none is
unknown now.

Bad inputs
----------

Every check was seen to refuse a bad input kept in ``tests/cases``. The
refusals below are those of the release run.

=============================== ================================== =========================================
Check                           Bad input                          Refusal
=============================== ================================== =========================================
flat timing                     ``flat_tile_no_nets.spef`` for the 95,696 nets without parasitics, exit 1
                                tiles
budget correlation              ``cvb_tile_loose_budget.sdc``      ``u_tile0/left_step setup budget
                                (left control inputs with no       496.9 ps, flat 396.7 ps``
                                delay)
latency                         ``latency_no_right.hex``           ``LATENCY not measured: no bank write
                                                                   within 4000 cycles of the last input
                                                                   beat``
scan shift                      ``scan_break.sed`` ties one writer the trace stops at the open chain, and
                                flop's scan input low              the shift fails chain 3 (33 errors)
scan enable tree                ``scan_enable_break.sed`` ties one ``SE`` pin of the writer "is driven by
                                SE pin of the writer low           no driver, not from scan_en through
                                                                   buffers"
scan input fan-out              ``scan_reach_break.sed`` feeds     "scan net scan_in[0] in cvb_writer also
                                ``scan_in[0]`` into a gate input   reaches ``_15266_/D``"
reset                           ``reset_x_full_unreset.patch``     ``cost_valid`` unknown from cycle 16
                                removes the reset of the writer's
                                full flags
design figures                  ``figures_signoff``, a top with    ``IR drop VDD, top and cvb_tile
                                2.2% VDD drop                      2.20 + 0.45 = 2.65%``
=============================== ================================== =========================================

Not done or unchecked
---------------------

The latency was measured without back-pressure. The shift
simulation has no timing, so the lockup latches are proven in order, not
in time. The reset check covers one reset at start-up, not a reset in
mid-traffic, which the testbench covers on the RTL.

Latency of every word
---------------------

``make check-latency`` follows every cost word of a sustained stream through
the flat routed netlist, in place of the first word of one strip. The stream
(``tests/cases/latency_strips.hex``, written by ``scripts/latency_stream.py``)
holds nine strips in two rows: five of width 64 and four narrower (33, 1, 16
and 7 pixels), with offsets from 0 to 193. Its configuration packets include
a width field of 0 and one above 64, a packet with two spare payload beats
and two packets before one left header, and a packet of an unused type is
dropped between them. One left packet carries four pixels beyond its width.
``cost_ready`` is held high throughout.

The check was first run on the netlists of the layouts of ``0b2e555``, by
the check as committed in ``5d75599``, and then in the release run of
``fa0c75f`` on that run's netlists, with the same lines as below. The
netlists are linked with the kit's cell models and simulated from unknown
values without timing. The SRAM pins are sampled at the falling edge of the clock.

Each cost SRAM write (chip and write enable high) is paired with the oldest
left line read (chip enable high, write enable low) that still waits for a
word of the write's block, bank bits 1:0. Strip parity, group and column are
taken at both ends and must agree. The read gives them by its SRAM, by the
number of returns to column 0 since the strip's first read, and by its
address. The write gives them by its cost half, by address bits 7:5, and by
address bits 4:0 over bank bit 2. The check fails on a word over 16 cycles,
on a word count other than the stream's (32 words for each pixel of width),
on a write that disagrees with its read or has none, on a read left without
its four words, on a read out of pass order, and on any cycle with the
writer's ``stall`` high or an SRAM enable unknown.

.. code-block:: text

   LATENCY simulated 15847 cycles, input taken until cycle 12675, cost_ready held high
   LATENCY strips: 9 in the stream, 9 read, left line reads 3016, out of pass order 0
   LATENCY words: 12064 expected, 12064 measured, 12064 paired, 0 inconsistent, 0 unpaired
   LATENCY largest 14 cycles, smallest 14 cycles, limit 16, the read and write cycles both counted
   LATENCY writer stall high or unknown in 0 cycles, SRAM enables or addresses unknown in 0 samples

=========================== =================== ============================= =======
Figure                      One-strip check     Every word                    Target
=========================== =================== ============================= =======
stream                      1 strip of 1 pixel  9 strips, 377 pixels of width
words measured              first write only    12,064 of 12,064, all paired  all
largest latency             14 cycles           14 cycles                     16
smallest latency            14 cycles           14 cycles
writer stall                not watched         0 cycles                      0
cycles simulated            to the first write  15,847
=========================== =================== ============================= =======

The simulation takes 2 s, and ``make check-flat-inputs check-cell-models
check-latency check-latency-cases`` 13 s in all. Every word takes exactly the
14 cycles of the specification's pipeline table.

=============================== ======================================== =========================================
Bad input                       What it holds                            Refusal
=============================== ======================================== =========================================
``latency_no_right.hex``        one left pixel, no right pixels          ``LATENCY not measured: no bank write
                                                                         within 4000 cycles of the last input
                                                                         beat``
``latency_cut_right.hex``       three strips, the third with 20 right    ``LATENCY word count: 4096 measured, the
                                pixels missing, so it never starts       stream must give 6144``
``latency_cut_left.hex``        three strips, the second with 3 left     ``LATENCY pairing: 0 inconsistent, 96
                                pixels missing, so 96 words have no read unpaired``
``latency_address_tie.sed``     the writer's netlist with address bit 7  ``LATENCY pairing: 861 inconsistent, 432
                                of bank 2, half 0 tied high              unpaired``
``latency_stream.hex``          a limit of 13 cycles                     ``LATENCY over the limit: 32 words over
                                                                         13 cycles``
=============================== ======================================== =========================================

Not checked: back-pressure, since ``cost_ready`` stays high and no bank
conflict occurs, and the in-order pairing would not hold under conflicts
either. Timing is absent, so the count is in cycles of a zero-delay
simulation. No reset falls in the middle of the stream, and only
``UNITS = 16`` was run. A strip whose left packet is shorter than its width
has columns without a left read, so such a stream is refused rather than
measured.

Release 1.1
-----------

``make checks check-cases CHECK_RELEASE=1.1`` runs every check above on
release 1.1's flat routed design, the ECO's tile and top with release 1.0's
writer, into ``build/checks-eco/``. The reset check reads the patched RTL.
In the release run of ``e0b342e`` (the third build of release 1.1): flat
setup +36.9 ps and hold +13.3 ps, 0 of 2,088 ports over their budget (the
most optimistic 14.5 ps, writer ``cost_data``), 12,064 words at 14 cycles,
16 chains shifted, control outputs known from cycle 4, and 25 of 25 design
figures met, the tile's utilization at 59.8%. The second build's run
(``6a18c82``) gave flat setup +15.3 ps and hold +13.3 ps, the most
optimistic port 15.8 ps; the first build's (``3bc62bc``) gave +36.1 and
+13.3 ps and missed the tile's utilization at 60.2%
(``runs/release-1.1.rst``). Every bad
input above was refused with the same message.
