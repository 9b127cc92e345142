Project checks
==============

The checks below stand beside sign-off and measure what it does not. Each
has a target in ``scripts/checks.mk`` (``make -f scripts/checks.mk checks``
runs them all, ``check-cases`` runs the bad inputs) and exits non-zero on a
miss and on any input that it cannot read. They were run at commit
``2eede79`` on the routed databases in ``build/flow``: the top routed at
``d2e53d2`` and the partitions routed at ``f1476d6``. The tile's netlist and
parasitics came from its finished sign-off run, the writer's and the top's
from the flow's own extraction, because neither had a finished sign-off run.
A first run, on the placed top with estimated parasitics and ideal clocks,
gave the same latency of 14 cycles, and every chain shifted there too.

Method
------

=================== =============================================================
Check               How it is measured
=================== =============================================================
flat timing         every level's netlist linked with its hierarchy, each
                    partition's SPEF read under its instance, both modes at the
                    slow and fast corners with the top's constraints and
                    propagated clocks. A load net without parasitics fails.
budget correlation  the partition alone against its own constraints (setup at
                    the slow corner, hold at the fast corner), against the worst
                    flat path through the same instance pin
latency             gate-level simulation of the flat netlist from unknown
                    values, with a stream of one configuration, a one-pixel left
                    packet and a one-pixel right packet. The first read of a
                    left line SRAM and the first write of a cost SRAM are
                    counted from the macros' enables.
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
flat setup, func, slow                -49.5 ps, 11 endpoints           0 ps        missed
flat hold, func, slow and fast        +25.7 and +9.7 ps                0 ps        met
flat setup, shift, slow and fast      +4,506.0 and +4,694.3 ps         0 ps        met
flat hold, shift, slow and fast       +25.7 and +9.7 ps                0 ps        met
ports with a budget over 25 ps        1,417 bit checks, all setup      none        missed
optimistic
left line read to bank write          14 cycles (reads in cycle 152,   16 cycles   met
                                      writes in cycle 165)
scan chains shifted                   16 of 16, 1,056 to 1,062 flops   16          met
                                      each, 16,941 in all
control outputs unknown after reset   ``cost_first`` and ``cost_last``  none        missed
                                      in cycles 4 and 5
SLVT share                            0% at every level                25%         met
utilization, tile                     58.8% (sign-off)                 58%         met
utilization, writer                   54.5% (routed DEF)               52%         missed
channels between partitions           6.02, 6.02, 5.98 and 3.04 um     10 um       met
orientations and top pin sides        as specified                                 met
IR drop, top plus each partition      not measured                     2.5%        missed
===================================== ================================ =========== =======

The flat setup misses are scan handovers in function mode. The worst is the
lockup latch of tile 3 into the writer's first flop of chain 6, which opens
at the falling edge and arrives 311.8 ps later:

.. code-block:: none

     1    0.5   15.7   68.3 1077.1 v u_tile3/scan_lockup_6/Q (DLLx1_ASAP7_75t_R)
                10.8    0.0 1388.9 v u_writer/u_input.data[412]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                            1388.9   data arrival time
                             -49.5   slack (VIOLATED)

The optimistic budgets are on the paths between levels. On the tile side they
are ``word_data`` (512 bits), ``right_in`` and ``right_out`` (96 each) and
``scan_in``/``scan_out``. The tile budgets 90 ps outside for its words, but
the flat paths through ``word_valid`` keep 48.6 ps against a budgeted
564.4 ps, because the writer spends far more than that behind its pins. On
the writer side every ``word*_data`` bus and ``scan_in`` are optimistic,
because the tiles' clock-to-pin time exceeds the writer's 130 ps budget. The
budgets must be derived again from these flat figures, as the specification
foresees after the top's clock tree. Hold budgets are all pessimistic.

``cost_first`` and ``cost_last`` stay unknown for two cycles after the
writer's reset copy has acted, while ``cost_valid`` is already low. They
come from output registers without a reset, loaded from the reset reader a
cycle later. Either a reset on those registers or gating them with
``cost_valid`` would remove it.

Bad inputs
----------

Every check was seen to refuse a bad input kept in ``tests/cases``.

=============================== ================================== =========================================
Check                           Bad input                          Refusal
=============================== ================================== =========================================
flat timing                     ``flat_tile_no_nets.spef`` for the 94,237 nets without parasitics, exit 1
                                tiles
budget correlation              ``cvb_tile_loose_budget.sdc``      ``u_tile0/left_step setup budget
                                (left inputs with no delay)        370.4 ps, flat 254.1 ps``
latency                         ``latency_no_right.hex``           ``LATENCY not measured: no left line
                                                                   read within 4000 cycles``
scan shift                      ``scan_break.sed`` ties one writer the trace stops at the open chain, and
                                flop's scan input low              the shift fails chain 3 (31 errors)
reset                           ``reset_x_full_unreset.patch``     ``cost_valid`` unknown from cycle 15
                                removes the reset of the writer's
                                full flags
design figures                  ``figures_signoff``, a top with    ``IR drop VDD, top and cvb_tile
                                2.2% VDD drop                      2.20 + 0.45 = 2.65%``
=============================== ================================== =========================================

Not done or unchecked
---------------------

No sign-off run had finished on the writer or the top, so their IR drop was
not measured and their parasitics are the flow's. The latency was measured
with one strip and no back-pressure. The shift simulation has no timing, so
the lockup latches are proven in order, not in time. The reset check covers
one reset at start-up, not a reset in mid-traffic.
