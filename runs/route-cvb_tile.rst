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

Not done or unchecked
---------------------

The kit has no antenna rules, and no metal fill was added. The LEF abstract
and the slow, typical and fast timing views for the top were written from
the last run by ``make views-cvb_tile``. Their clock-to-output at
``word_valid`` is 368, 254 and 190 ps at the three corners, so each view
holds its own corner's delays.

.. image:: pictures/cvb_tile_route.png
