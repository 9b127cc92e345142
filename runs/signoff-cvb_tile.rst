Sign-off of cvb_tile
====================

The whole sign-off ran three times on the routed tile, with
``signoff run signoff/cvb_tile.toml --out build/signoff/cvb_tile``, both
modes and every check. The first run read the layout of flow commit
``f1476d6``. The second read the layout of flow commit ``1e03de8``, with
``--record``, which wrote the tile's rows of ``runs/signoff.csv``. The third
read the same layout, made again by the flow of commit ``c7a8356`` with the
same result, and the bench of commit ``8d86044``, and ended in
``SIGNOFF PASS cvb_tile``. Between the first two,
``--only slack,electrical,clocks`` confirmed the port buffer fix. The
netlist is that of RTL commit ``3973f3d``.

Results
-------

=============================== ============ ============
Figure                          First run    Last run
=============================== ============ ============
Verdict                         FAIL         PASS
Failed checks                   gatesim,     none
                                electrical,
                                record
Setup slack, function, SS       +33.4 ps     +40.2 ps
Hold slack, function, FF        +9.7 ps      +11.9 ps
Hold slack, function, SS        +25.7 ps     +36.2 ps
Port register skew              9.6 ps       21.0 ps
Clock pin slew, TT              28.6 ps      42.6 ps
IR drop, VSS                    0.247%       0.248%
Power                           6.98 mW      7.01 mW
Cell area, no fill or taps      3,161 um2    3,190 um2
Utilization                     58.8%        59.3%
Router and DRC markers          0            0
=============================== ============ ============

Every layout check passed in all runs: placement and taps, grid, routing
with no marker, DRC of the GDS on 36 of its 65 windows, LVS by tracing,
power and IR drop. In the last run all 27 checks that apply pass, among
them every timing check, equivalence with the synthesized netlist, the RTL
check, gate-level simulation and the record of the figures.

Fixed between the runs
----------------------

The first run failed ``electrical`` because ``stall`` had no port buffer::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: stall

The flow now buffers every input port that meets logic directly, after the
clock tree. The move of the lockup latches onto an ungated leaf (see the
routing record) raised the skew of the port registers from 9.6 to 21.0 ps
and the worst clock pin slew to 42.6 ps, both at ``scan_lockup_0``. Both
stay within their limits of 44.5 ps and 60 ps::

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

Not checked
-----------

The rtl check rests 861 of its 8,980 compare points on random cycles. The
DRC deck ran on 36 of the die's 65 windows, and 13,138 markers of the rules
that stock blocks also break were not judged.
