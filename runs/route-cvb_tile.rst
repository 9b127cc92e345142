Routing of cvb_tile
===================

The tile was taken from its placed database (``3_place.odb``, netlist of RTL
commit ``3973f3d``) through clock tree, repair, global and detailed routing,
fill and GDS with ``make final-cvb_tile``, four threads, slow and fast
corners. The first run used the flow of commit ``f1476d6`` and the last the
flow of commit ``1e03de8``. Timing below is the flow's own final report, on
extracted parasitics read once for each corner, in function mode.

Flow
----

The clock tree is built with the SRAM and lockup-latch handling of
``flow/scripts/cts.tcl`` and ``post_cts.tcl``, clock wires estimated on M5,
and a skew limit of 25 ps. After the tree the constraints are read again
with the tree built, so the port budgets count from the mean arrival, and
``scan_en`` is left free for the rest of the flow so that repair also pads
the shift paths for hold. Repair uses a setup and a hold margin of 10 ps at
both corners. Signals route on M2 to M6. After detailed routing the design
is repaired once more on extracted parasitics, then filled, extracted and
streamed.

Results
-------

=============================== ============ ============
Figure                          First run    Last run
=============================== ============ ============
Clock latency, slow corner      250-262 ps   250-262 ps
Tree skew                       12.5 ps      12.5 ps
Hold buffers after the tree     484          466
WNS, slow corner                +28.3 ps     +31.9 ps
TNS, slow corner                0            0
Worst hold, fast corner         +9.8 ps      +12.4 ps
Global route overflow           2 tracks     1 track
Router markers                  0            0
Cell area with taps, no fill    3,181 um2    3,210 um2
Utilization                     59%          59%
=============================== ============ ============

The tree builder reported::

    [INFO CTS-0901]  Latency 249.5 - 262.0 ps, skew 12.5 ps, largest slew at a register 37.8 ps, wire 4978 um

The first sign-off run found one fault that the flow could mend. ``stall``
reached logic with no port buffer, because port buffering in placement had
left it out::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: stall

The hook after the tree now puts a buffer on every input port that meets
logic directly. It added one on ``stall`` and one on ``scan_en``. The same
hook moves each lockup latch whose clock comes through a clock gate onto the
nearest ungated leaf. In the tile every chain ended on a gated register, so
all 16 latches moved, 14 of them onto the leaf next to the ``scan_out``
pins.

The last run also has the repair settings of the layout tool and the repair
after routing, which together gained 4.5 ps of setup and 2.5 ps of hold over
the run with the port buffers alone (+27.4 and +9.8 ps). The worst setup
path now runs from the right slice register of unit 2 into its odd product
(``g_unit[2].right[31]`` to ``g_unit[2].u_unit.product_odd[14]``).

Second pass
-----------

In this pass the tile kept its RTL and was laid out again five times. The
first run made the first pass's layout again from the checkout on a new
machine. The second took the hook changes of ``689c4c5`` (SRAM clock
buffers, port register balance), which do nothing in a tile without SRAMs
whose port registers lie within 3 ps of their mean, and gave the same
timing. The third took the port budgets derived from flat timing in
``165d5fe``, which raised every output budget and the right, stall, reset
and left control input budgets (the specification lists them), so
synthesis, placement and the flow ran again from the netlist. The fourth
and fifth took the outline allowance of 9% and then 6%, with the
configuration budget at 410 ps, and the last also spreads the lockup
latches over four leaves (``LOCKUP_LEAF_SHARE``), after the fifth had put
14 of them on one leaf and failed sign-off's clock slew limit.

=============================== ============ ============
Figure                          First pass   Last run
                                last run
=============================== ============ ============
Clock latency, slow corner      250-262 ps   278-292 ps
Tree skew                       12.5 ps      13.9 ps
Hold buffers after the tree     466          495
WNS, slow corner                +31.9 ps     +36.5 ps
TNS, slow corner                0            0
Worst hold, fast corner         +12.4 ps     +12.2 ps
Global route overflow           1 track      0
Router markers                  0            0
Cell area with taps, no fill    3,210 um2    3,235 um2
Utilization                     59%          59%
Die                             120.42 x     120.31 x
                                46.44 um     46.71 um
=============================== ============ ============

Third pass
----------

The tile's left and right budgets were raised for the budget correlation
(``runs/budgets.rst``), which changed its constraints and so its netlist, to
19,920 cells instead of 19,749 and 2,765.4 um2 instead of 2,743.7. The flow
had derived the outline from the netlist until then, and the first run
came out at 120.47 x 46.98 um, over the outline of RTL freeze, which is
now a locked goal of 5,620 um2. The flow now keeps the outline of RTL
freeze (120.31 x 46.71 um) and prints the core that the netlist would ask
for, 120.10 x 45.63 um, beside it.

=============================== ============ ============
Figure                          ``841750a``  ``e359ed0``
=============================== ============ ============
Worst setup, sign-off, SS       +43.1 ps     +41.1 ps
Worst hold, sign-off, FF        +12.1 ps     +13.3 ps
Port register skew, sign-off    14.8 ps      21.7 ps
IR drop, sign-off               0.288%       0.262%
Global route overflow           0            0
Router markers                  0            0
Die area                        5,619.8 um2  5,619.8 um2
Utilization, sign-off           59.5%        59.7%
=============================== ============ ============

The whole sign-off of this layout ends in ``SIGNOFF PASS``
(``runs/signoff-cvb_tile.rst``).

Not done or unchecked
---------------------

The kit has no antenna rules, and no metal fill was added. The LEF abstract
and the slow, typical and fast timing views for the top were written from
the last run by ``make views-cvb_tile``, one corner in each session. In the
first pass their clock-to-output at ``word_valid`` was 368, 254 and 190 ps
at the three corners, so each view holds its own corner's delays.

.. image:: pictures/cvb_tile_route.png
