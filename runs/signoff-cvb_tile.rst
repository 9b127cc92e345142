Sign-off of cvb_tile
====================

The whole sign-off ran three times in the first pass and five times in
this one, with ``make signoff-cvb_tile``, both modes and every check. The
first pass ended in ``SIGNOFF PASS cvb_tile`` on the layout of flow commit
``1e03de8`` and the netlist of RTL commit ``3973f3d``. This pass began on a
new machine, whose build folder was empty, so run 4 judged that layout made
again from the checkout. The tile's RTL did not change after that, but its
port budgets (``165d5fe``, and the configuration budget once more after
that), its outline allowance and the clock hook did, so it was synthesized
and laid out again. Runs 5 to 8 were started with ``--record``, which
writes the tile's rows of ``runs/signoff.csv``.

=== ================================= ==========================================
Run Layout                            Verdict
=== ================================= ==========================================
4   first pass, made again            PASS, 27 checks
5   budgets of ``165d5fe``,           PASS, 26 checks. Utilization 60.0%, over
    allowance 5%                      the target of 58% by the project's check
6   allowance 9%                      PASS, 26 checks. Placed at 55.2%, under the
                                      target by the placed floorplan check
7   allowance 6%, configuration       FAIL on ``clocks``, 21 clock pins over the
    budget 410 ps                     slew limit at TT
8   lockup latches spread over        PASS, 26 checks
    leaves
=== ================================= ==========================================

Run 7 failed where 14 of the 16 lockup latches had moved onto one leaf next to
the ``scan_out`` pins::

    fail slew/func/TT: 63.448 ps (at most 60), scan_lockup_2/CLK; 21 of 2952 pins over

The hook after the tree now gives each leaf at most four of them
(``LOCKUP_LEAF_SHARE``), and in run 8 they lay on four leaves, with the
worst clock pin slew at 38.1 ps. Run 8 is the tile that the top's last run
merges.

Results
-------

=============================== ============ ============ ============
Figure                          First pass,  First pass,  This pass,
                                first run    last run     run 8
=============================== ============ ============ ============
Verdict                         FAIL         PASS         PASS
Failed checks                   gatesim,     none         none
                                electrical,
                                record
Setup slack, function, SS       +33.4 ps     +40.2 ps     +43.1 ps
Hold slack, function, FF        +9.7 ps      +11.9 ps     +12.1 ps
Hold slack, function, SS        +25.7 ps     +36.2 ps     +36.3 ps
Port register skew              9.6 ps       21.0 ps      14.8 ps
Clock pin slew, TT              28.6 ps      42.6 ps      38.1 ps
IR drop, VSS                    0.247%       0.248%       0.288%
Power                           6.98 mW      7.01 mW      7.11 mW
Cell area, no fill or taps      3,161 um2    3,190 um2    3,215 um2
Utilization                     58.8%        59.3%        59.5%
Router and DRC markers          0            0            0
=============================== ============ ============ ============

The worst paths and drops of run 8::

    pass setup/func/SS 0.043098 ns (at least 0), g_unit[2].u_unit.product_odd[0]$_DFF_P_/QN to g_unit[2].u_unit.group_sum[14]$_DFF_P_/D
    pass hold/func/SS 0.036316 ns (at least 0), g_unit[6].u_unit.left_operand[9]$_DFF_P_/QN to g_unit[6].u_unit.left_operand[8]$_DFF_P_/SI
    pass port_skew/func/SS/clk 0.01478 ns (at most 0.04445), scan_lockup_0/CLK at 0.2693, mean 0.2546; 0 of 294 port registers over
    pass slew/func/TT 38.06 ps (at most 60), scan_lockup_0/CLK; 0 of 2952 pins over
    pass drop/VSS 0.28771 % (at most 0.5), 2.01 mV at clkbuf_leaf_0_clk (42.552, 10.8)

Every layout check passed in all runs: placement and taps, grid, routing
with no marker, DRC of the GDS on 36 of its 65 windows, LVS by tracing,
power and IR drop. In the first pass's last run all 27 checks that apply
passed, among them every timing check, equivalence with the synthesized
netlist, the RTL check, gate-level simulation and the record of the
figures. In run 8 the 26 that apply passed, with the record written
rather than compared. Its DRC ran on the deck's sample of windows, as
before.

Fixed in the first pass
-----------------------

The first run failed ``electrical`` because ``stall`` had no port buffer::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: stall

The flow now buffers every input port that meets logic directly, after the
clock tree. The move of the lockup latches onto an ungated leaf (see the
routing record) raised the skew of the port registers from 9.6 to 21.0 ps
and the worst clock pin slew to 42.6 ps, both at ``scan_lockup_0``. Both
stay within their limits of 44.45 ps and 60 ps::

    0.020991 ns (at most 0.04445), scan_lockup_0/CLK at 0.2562, mean 0.2352; 0 of 295 port registers over

``record`` failed in the first run because ``runs/signoff.csv`` had no row
for the tile, and the second run wrote them.

Function at gate level
----------------------

``gatesim`` failed in all 24 runs of the second whole run, on the
synthesized and on the final netlist alike. The bench simulates the rest of
the block as RTL around the tile, and the writer's assertions fired before
reset had reached the writer::

    [0] %Error: cvb_writer_output.sv:105: Assertion failed in cvb_tb.dut.u_writer.u_output: 'assert' failed.
    [2000] %Error: cvb_writer.sv:97: Assertion failed in cvb_tb.dut.u_writer: 'assert' failed.

Both were guarded by the writer's registered reset copy, which a start from
all ones or from a random state holds high until the reset has passed its
stages. The bench of commit ``8d86044`` holds assertions off through the
first reset, and every run then passed.

Release run
-----------

The whole sign-off ran again with ``--release`` in the clean ``make
signoff`` of commit ``fa0c75f`` (``runs/make-signoff.rst``) and ended in
``SIGNOFF PASS`` with 28 checks passed, the record check among them. The
tile has the left and right budgets of ``c0d178e`` and the outline of RTL
freeze (``runs/route-cvb_tile.rst``, third pass). The run with ``--record``
on the layout that ``e359ed0`` builds, the same DEF, gave the same figures::

    SIGNOFF PASS cvb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    pass setup/func/SS 0.041106 ns (at least 0), g_unit[10].u_unit.product_odd[0]$_DFF_P_/QN to g_unit[10].u_unit.group_sum[16]$_DFF_P_/D
    pass hold/func/FF 0.013322 ns (at least 0), g_unit[2].u_unit.left_operand[2]$_DFF_P_/QN to g_unit[2].u_unit.left_operand[10]$_DFF_P_/SI
    pass port_skew/func/SS/clk 0.021691 ns (at most 0.04445), scan_lockup_13/CLK at 0.2632, mean 0.2415; 0 of 292 port registers over
    pass drop/VDD 0.25014 % (at most 0.5), 1.75 mV at output155 (118.881, 40.77)
    pass drop/VSS 0.262 % (at most 0.5), 1.83 mV at clkbuf_1_0__f_clk (51.138, 18.36)
    pass all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    pass control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Not checked
-----------

The rtl check rests 861 of its 8,980 compare points on random cycles. The
DRC deck ran on 36 of the die's 65 windows, and 13,138 markers of the rules
that stock blocks also break were not judged.
