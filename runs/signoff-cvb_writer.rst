Sign-off of cvb_writer
======================

The whole sign-off ran three times in the first pass and five times in
this one, with ``make signoff-cvb_writer``, both modes and every check. The
first pass ended in ``SIGNOFF OPEN cvb_writer`` on setup slack, at run 8 of
the routing record and the RTL of ``ae5dc72``. This pass read runs 10, 11,
15 and 16 of the routing record, at the RTL of ``08847b3``: run 15 at flow
commit ``689c4c5`` and run 16 at ``28256f6`` and again at ``841750a``,
which made the same layout. Every run from run 15 on was started with
``--record``, which writes the writer's rows of ``runs/signoff.csv``, and
each of them ended in ``SIGNOFF PASS cvb_writer: 27 passed``.

Results
-------

=============================== ============ ============ ============ ============
Figure                          First pass,  Run 11       Run 15       Run 16
                                last run
=============================== ============ ============ ============ ============
Verdict                         OPEN         FAIL         PASS         PASS
Failed checks                   slack, on    clocks, ir,  none         none
                                the pending  electrical,
                                list         record
Setup slack, function, SS       -83.9 ps     met          +41.2 ps     +32.6 ps
Setup slack, function, TT       -14.0 ps     met          +94.8 ps     +100.3 ps
Hold slack, function, FF        +7.8 ps      met          +14.1 ps     +13.3 ps
Port register skew, SS          38.5 ps      45.5 ps      20.4 ps      9.9 ps
Pins over the slew limit        0            5            0            0
IR drop, VDD                    0.416%       not kept     0.303%       0.321%
IR drop, VSS                    0.401%       0.526%       0.316%       0.288%
Power                           106.13 mW    107.17 mW    107.21 mW    107.20 mW
Cell area, no fill or taps      3,354 um2    3,398 um2    3,494 um2    3,400 um2
Utilization                     not kept     not kept     54.1%        52.0%
Router and DRC markers          0            0            0            0
=============================== ============ ============ ============ ============

Run 10 was stopped after its timing checks, which passed setup and failed
port skew at 50.3 ps, so it is not in the table.

In runs 15 and 16 every layout check passes: placement and taps, macros,
grid, routing, DRC on the deck's windows, LVS by tracing with the SRAMs as
black boxes, power and IR drop. So do equivalence, the RTL check, structure,
crossings, bench, coverage, mutants, gate-level simulation, the record and
the timing checks other than slack.

Fixed in the first pass
-----------------------

``structure`` failed on 33 unread inputs::

    fail unread_input: 33 unread inputs not listed under [[allow]] what = "unread_input": word1_column[0], word1_column[1], word1_column[2], word1_column[3], word1_column[4] and 28 more

Tiles 1 to 3 repeat the tags of tile 0, so the writer reads tile 0's tags
alone and only its assertions read the others, which synthesis removes. They
are listed under ``[[allow]]`` in ``signoff/cvb_writer.toml`` with that
reason.

``ir`` failed on both rails at a clock leaf buffer in the channel of the
first SRAM pair::

    fail drop/VDD: 0.55129 % (at most 0.5), 3.86 mV at clkbuf_leaf_3_clk (48.276, 152.01)
    fail drop/VSS: 0.582 % (at most 0.5), 4.07 mV at clkbuf_leaf_3_clk (48.276, 152.28)

The writer's straps now stand at 3.6 um, and the last run of that pass read::

    0.41629 % (at most 0.5), 2.91 mV at sram_clock_buffer_5 (144.504, 208.71)

The routing record derives the pitch and its cost in routing. ``record``
failed for want of rows, which the second run wrote.

Closed in this pass
-------------------

The first pass left setup open in function mode at SS by 83.9 ps, with 14
endpoints:

=========================== =========================================== ========
Start                       End                                         Slack
=========================== =========================================== ========
``scan_in[13]``             ``g_bank[3].u_bank.tail_data[8]`` (SI)      -83.9 ps
``scan_in[14]``             ``u_output.output_beat[95]`` (SI)           -62.2 ps
``scan_in[9]``              ``g_bank[3].u_bank.tail_address[3]`` (SI)   -51.9 ps
``g_bank[6]`` SRAM half 0   ``u_output.output_beat[147]``               -37.5 ps
``scan_in[12]``             ``g_bank[7].u_bank.tail_data[12]`` (SI)     -33.1 ps
=========================== =========================================== ========

No function-mode cycle captures a scan input, and the kit's scan flip-flop
keeps one setup check on SI that no condition on SE turns off. The writer's
function-mode constraints now take the setup check off the paths from
``scan_in``, with the chain trace of ``make check-scan`` as the proof that
those nets reach nothing but the chains' first SI pins. The read path has
its own register for the gathered data since ``08847b3``. Run 11 then met
setup and failed port skew, slew and the ground drop, and the routing record
gives their causes: seven SRAM clock buffers on one BUFx2 of the tree, the
congestion in the channel of the south row's third pair, and a ground strap
cut by the SRAM halo. Run 15 passed every check, and so did run 16, with the
budgets from flat timing and the outline sized for the routed growth. Run
16's worst paths and drops::

    pass setup/func/SS 0.032602 ns (at least 0), cost_ready to u_output.skid_valid[1]$_DFFE_PP_/D
    pass hold/func/SS 0.037135 ns (at least 0), u_output.output_beat[37]$_DFFE_PP_/QN to u_output.output_beat[49]$_DFFE_PP_/SI
    pass port_skew/func/SS/clk 0.0099067 ns (at most 0.04445), u_input.column[5]$_DFFE_PP_/CLK at 0.3525, mean 0.3426; 0 of 854 port registers over
    pass drop/VDD 0.32114 % (at most 0.5), 2.25 mV at clkbuf_4_4_0_clk (41.31, 6.21)
    pass drop/VSS 0.28829 % (at most 0.5), 2.02 mV at input28 (42.768, 208.98)
    pass all 93.333 % (at least 85), 28 of 30 caught (5 others proved equivalent, 2 set aside)
    pass control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

The first pass's ``gatesim`` failures came from the bench, which now holds
assertions off through the first reset (``8d86044``), and every gate-level
run passed in this pass.

Release run
-----------

The whole sign-off ran again with ``--release`` in the clean ``make
signoff`` of commit ``fa0c75f`` (``runs/make-signoff.rst``) and ended in
``SIGNOFF PASS`` with 29 checks passed, the record check among them. The
writer is laid out with its south row of SRAMs mirrored, 0.288 um between
the backs of neighbouring pairs, and M5 and M6 straps at 3.6 um
(``runs/route-cvb_writer.rst``, third pass). Its design bench is now its own
bench, whose workload gives 111.41 mW of power against 107.20 mW in run 16,
and the mutant and coverage figures below are from that bench alone
(``runs/mutants.rst``). The run with ``--record`` on the layout that
``e359ed0`` builds, the same DEF, gave the same figures::

    SIGNOFF PASS cvb_writer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    pass setup/func/SS 0.045713 ns (at least 0), cost_ready to u_output.output_beat[83]$_DFFE_PP_/D
    pass hold/func/FF 0.015102 ns (at least 0), g_bank[2].u_bank.tail_data[25]$_DFF_P_/QN to g_bank[2].u_bank.tail_data[77]$_DFF_P_/SI
    pass port_skew/func/SS/clk 0.026625 ns (at most 0.04445), u_input.data[436]$_DFF_P_/CLK at 0.3796, mean 0.3529; 0 of 854 port registers over
    pass drop/VDD 0.28443 % (at most 0.5), 1.99 mV at rebuffer3914 (151.362, 1.35)
    pass drop/VSS 0.45186 % (at most 0.5), 3.16 mV at clkbuf_6_2__f_clk (41.202, 190.62)
    pass all 93.333 % (at least 85), 28 of 30 caught (5 others proved equivalent, 2 set aside)
    pass control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

Not checked
-----------

The SRAMs have no layout and only a typical view, so the DRC and LVS take
them as their LEF, and paths through them are estimates with a 10% derate.
Their power is the 3 mW each that the configuration states. The DRC deck
ran on a sample of the die's windows.
