Sign-off of cvb_writer
======================

The whole sign-off ran three times on the routed writer, with
``signoff run signoff/cvb_writer.toml --out build/signoff/cvb_writer``, both
modes and every check. The first run read run 1 of the routing record
(flow commit ``f1476d6``, netlist of the writer RTL before ``ae5dc72``). The
second read run 8 (flow commit ``1e03de8``, netlist of ``ae5dc72``), with
``--record``, which wrote the writer's rows of ``runs/signoff.csv``. The
third read the same layout, made again by the flow of commit ``c7a8356``
with the same result, and the bench of commit ``8d86044``, and ended in
``SIGNOFF OPEN cvb_writer``, with 27 checks passed and slack open. In
between, ``--only power,ir`` and ``--only slack,electrical`` judged the
layouts that the routing record lists.

Results
-------

=============================== ============ ============
Figure                          First run    Last run
=============================== ============ ============
Verdict                         FAIL         OPEN
Failed checks                   gatesim,     slack, on the
                                structure,   pending list
                                ir, record
Setup slack, function, SS       +25.3 ps     -83.9 ps
Setup slack, function, TT       not kept     -14.0 ps
Hold slack, function, FF        +5.9 ps      +7.8 ps
Port register skew              not kept     38.5 ps
IR drop, VDD                    0.551%       0.416%
IR drop, VSS                    0.582%       0.401%
Power                           105.95 mW    106.13 mW
Cell area, no fill or taps      3,468 um2    3,354 um2
Router and DRC markers          0            0
=============================== ============ ============

In the last run every layout check passes: placement and taps, macros,
grid, routing, DRC on the deck's windows, LVS by tracing with the SRAMs as
black boxes, power and IR drop. So do equivalence, the RTL check, structure,
crossings, bench, coverage, mutants, gate-level simulation, the record and
the timing checks other than slack.

Fixed between the runs
----------------------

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

The writer's straps now stand at 3.6 um, and the last run reads::

    0.41629 % (at most 0.5), 2.91 mV at sram_clock_buffer_5 (144.504, 208.71)

The routing record derives the pitch and its cost in routing. ``record``
failed for want of rows, which the last run wrote.

Open
----

``slack`` misses setup in function mode at SS by 83.9 ps, with 14 endpoints
and 356.6 ps in all, and at TT by 14.0 ps on one endpoint:

=========================== =========================================== ========
Start                       End                                         Slack
=========================== =========================================== ========
``scan_in[13]``             ``g_bank[3].u_bank.tail_data[8]`` (SI)      -83.9 ps
``scan_in[14]``             ``u_output.output_beat[95]`` (SI)           -62.2 ps
``scan_in[9]``              ``g_bank[3].u_bank.tail_address[3]`` (SI)   -51.9 ps
``g_bank[6]`` SRAM half 0   ``u_output.output_beat[147]``               -37.5 ps
``scan_in[12]``             ``g_bank[7].u_bank.tail_data[12]`` (SI)     -33.1 ps
=========================== =========================================== ========

The scan inputs fail because the pins moved to the south end of the west
edge while the stitch still starts each chain at the north end of its strip,
and the read path fails in the RTL's gather of the eight banks. The routing
record gives both and the changes proposed. The first run met setup
(+25.3 ps) with the pins in the middle of the west edge.

``gatesim`` failed in all 24 runs of the second whole run, on the
synthesized and the final netlist alike, from every start::

    [0] %Error: cvb_tile.sv:90: Assertion failed in cvb_tb.dut.u_tile3: 'assert' failed.

The bench simulates the tiles as RTL around the writer, and this assertion
was guarded by the tile's registered reset copy, which is high from the
start until the reset has passed its stages. The bench of commit
``8d86044`` holds assertions off through the first reset, and every run
then passed. The slack item stands in ``signoff/pending``.

Not checked
-----------

The SRAMs have no layout and only a typical view, so the DRC and LVS take
them as their LEF, and paths through them are estimates with a 10% derate.
Their power is the 3 mW each that the configuration states. The DRC deck
ran on a sample of the die's windows.
