Sign-off of cvb
===============

The whole sign-off of the top ran with ``make signoff-cvb
SIGNOFF_FLAGS=--record``, both modes and every check, after the whole runs
of both partitions on the same layouts, so that ``levels`` could judge
them. The first pass's last run, on the layout of ``aa236ac``, had failed
setup by 91.6 ps on scan hops between partitions, IR drop at 2.81%, the
gate-level simulation (before the bench held assertions off through reset)
and ``levels``.

Runs of this pass
-----------------

=== ============= =================================== ==========================
Run Layout        What ran                            Verdict
=== ============= =================================== ==========================
1   ``689c4c5``   ``--only`` slack, clocks,           all 11 groups pass,
                  electrical, sdc, constrained,       setup +51.6 ps, IR 1.75%
                  exceptions, ir, gatesim, structure,
                  equiv, crossings
2   ``28256f6``   whole run, ``--record``             ``SIGNOFF PASS cvb: 29
                                                      passed``, IR 1.88%
3   ``841750a``   whole run, stopped after ``ir``     IR 2.20% on VDD, fail
4   ``6ec0adb``   whole run, stopped after ``ir``     IR 2.42% on VDD, fail
5   M7 pair       whole run, stopped after ``ir``     IR 2.17% on VDD, fail
6   ``0b2e555``   whole run, ``--record``             ``SIGNOFF PASS cvb: 29
                                                      passed``, IR 1.77%
=== ============= =================================== ==========================

Runs 3 to 5 followed changes of the tile's outline and of the top's power
grid. In each the drop peaked at ``u_writer (343.257, 104.6)``, the middle
of the writer's M6 supply pins, where sign-off draws the writer's whole
current, and it followed the distance from that column to the nearest VDD
strap of M7, along which the current runs in the 0.288 um pins:

=== ========================================= ============ ==========
Run Top grid                                  VDD strap    VDD drop
                                              from column
=== ========================================= ============ ==========
2   M7 at 5.4 um, mesh at 5.4 um              0.4 um       1.88%
3   the same, die 1.9 um narrower             1.5 um       2.20%
4   mesh at 5.556 um, M9 centred on the bump  1.5 um       2.42%
    columns
5   as 4, a VDD and VSS pair of M7 straps     0.47 um      2.17%
    either side of the column
6   M7 VDD strap on the column, mesh at       0 um         1.77%
    5.4 um
=== ========================================= ============ ==========

Run 1 judged the top laid out with the partition views of the writer's
run 15 and the tile's first-pass layout, before the port budgets changed.
Runs 2 and 6 judged the layouts of ``28256f6`` and ``0b2e555`` after both
partitions had passed their own whole runs on them (the tile's run 8 and
the writer's run 16 for run 6).

Results of run 6
----------------

=============================== ====================
Figure                          Value
=============================== ====================
Setup slack, function, SS       +42.2 ps
Setup slack, function, TT       +156.5 ps
Hold slack, function, FF        +14.9 ps
Hold slack, function, SS        +41.2 ps
Port register skew, SS          38.5 ps (133 registers)
Clock pin slew, TT              25.0 ps
IR drop, VDD and VSS            1.77% and 1.84%
Power (workload, TT)            182.2 mW
Die                             478.66 x 211.14 um
Placed cells, top alone         13,747
Lines and branches covered      99.2% and 99.1%
Mutants caught, all and control 93.3% and 95.0%
=============================== ====================

.. code-block:: none

   pass setup/func/SS 0.042154 ns (at least 0), feat_valid to u_parser.second[2]$_DFFE_PP_/D
   pass hold/func/SS 0.041154 ns (at least 0), u_parser.load_width[4]$_SDFFE_PP0P_/QN to u_parser.load_width[3]$_SDFFE_PP0P_/SI
   pass port_skew/func/SS/clk 0.038461 ns (at most 0.04445), u_parser.head[19]$_DFFE_PP_/CLK at 0.4852, mean 0.4467; 0 of 133 port registers over
   pass drop/VDD 1.7699 % (at most 2), 12.4 mV at u_writer (343.257, 104.6)
   pass drop/VSS 1.8357 % (at most 2), 12.8 mV at u_writer (343.257, 104.216)
   pass cvb_tile build/signoff/cvb_tile/report.json says PASS
   pass cvb_writer build/signoff/cvb_writer/report.json says PASS
   pass bench_strip_cycles 2032 (at most 2040)
   pass bench_latency_cycles 14 (at most 16)

What closed the first pass's misses
-----------------------------------

The scan hops between partitions no longer count for setup in function
mode (``decd989``), since no function-mode cycle captures a scan input.
Shift mode times them at 10 ns, and hold stays checked in both modes. The
drop into the writer fell from 2.81% to 2.07% with the M7 straps at 5.4 um
at the end of the first pass, and to 1.77% with a VDD strap of M7 on the
writer's centre (runs 2 to 6 above). Sign-off still draws the writer's
current from the middle of each of its M6 supply pins, so the peak stays
in the writer, and VSS, whose nearest M7 strap is now half a pitch away,
reads 1.84%, 0.16 points under the limit. The gate-level simulation passed
in all 24 runs, and ``levels`` found both partitions' whole runs passed on
the GDS that the top merges.

Release run
-----------

The whole sign-off of the top ran with ``--release`` in the clean ``make
signoff`` of commit ``fa0c75f`` (``runs/make-signoff.rst``), after both
partitions had passed theirs in the same run, and ended in ``SIGNOFF PASS``
with 30 checks passed, ``levels`` and ``record`` among them. The layout is
that of the third pass (``runs/route-cvb.rst``), with the launch registers
beside the tiles and the writer of its third pass. The top's power, 187.26
mW, counts the writer at the 111.41 mW of its own workload. The peak drop
still lies in the writer, at 1.84% on VDD and 1.91% on VSS, against 1.77%
and 1.84% in run 6. The first clean run, of ``f7df4fe``, failed only the
record check, on the top's power, which had been recorded before the
writer's bench changed::

    SIGNOFF PASS cvb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    pass setup/func/SS 0.054024 ns (at least 0), feat_valid to u_parser.second[46]$_DFFE_PP_/D
    pass hold/func/FF 0.014524 ns (at least 0), u_sequencer.g_half[0].record_q[11]$_DFF_P_/QN to u_sequencer.g_half[0].record_q[19]$_DFF_P_/SI
    pass port_skew/func/SS/clk 0.029957 ns (at most 0.04445), u_parser.head[17]$_DFFE_PP_/CLK at 0.4738, mean 0.4438; 0 of 133 port registers over
    pass drop/VDD 1.8394 % (at most 2), 12.9 mV at u_writer (343.257, 104.6)
    pass drop/VSS 1.9077 % (at most 2), 13.4 mV at u_writer (343.257, 104.216)
    pass all 93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent, 1 set aside)
    pass control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 2 set aside)

Not checked
-----------

The SRAMs have no layout and typical views only, so DRC and LVS take them
as their LEF, and paths through them are estimates with a 10% derate. The
partitions enter the top's timing as their Liberty views, and flat timing
across the levels is the project's own check (``runs/checks.rst``). The
DRC deck ran on the deck's sample of windows.

.. image:: pictures/cvb_route.png
