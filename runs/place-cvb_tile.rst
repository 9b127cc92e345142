Placement of cvb_tile
=====================

The tile netlist in ``build/synth/cvb_tile`` was synthesized from RTL commit
``3973f3d``. The later ``54ba724`` changes only lint comments in the
package, so the logic is the same. The flow ran to detailed placement with
``make place-cvb_tile`` at flow commits ``119d9cb`` (first run), ``a3a8b0a``
(second run) and the commit of this record (third run), four threads, slow
and fast corners, and the function-mode constraints (889 ps, 30 ps setup and
8 ps hold uncertainty, 5% derates on cells and nets). Timing is read after
detailed placement with ideal clocks and placement parasitics, before any
timing repair.

The outline was derived from the netlist as follows: 2,953 flip-flops to swap,
3,068.7 um2 of cells after the swap, 3,222.2 um2 with 5% for the clock tree
and repair, and about 700 taps. At 58% and 2.6:1 this gave a core of
120.80 x 45.90 um in a die of 121.88 x 47.25 um, larger than the plan's
104 x 40 um because scan flip-flops are a sixth of the cells.

Results
-------

=============================== ============ ============ ============
Figure                          First run    Second run   Third run
=============================== ============ ============ ============
Utilization (cells and taps)    57.3%        57.2%        57.2%
Cells (no taps)                 not kept     21,952       21,964
Scan flip-flops                 2,936        2,936        2,936
Cell area                       3,176 um2    3,173 um2    3,174 um2
WNS, slow corner                -92.9 ps     -87.6 ps     -6.4 ps
TNS, slow corner                -758.2 ps    -602.5 ps    -6.4 ps
Worst hold, slow corner         -9.8 ps      +14.5 ps     +14.7 ps
Worst hold, fast corner         -10.5 ps     +0.5 ps      +0.6 ps
=============================== ============ ============ ============

The first run left two faults, both mended in the second. The platform bars
every scan flip-flop from sizing, so after the swap every flop stayed at
``SDFHx1``, and the worst path began with 168 ps of clock-to-output into
14 fF:

.. code-block:: none

   Startpoint: g_unit[15].u_unit.group_sum[16]$_DFF_P_
   Endpoint: g_unit[15].u_unit.scaled[25]$_DFF_P_
        2   13.99  223.67  167.77  167.77 ^ g_unit[15].u_unit.group_sum[16]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                                -92.92   slack (VIOLATED)

The flow now gives its own list of barred cells without them, and placement
sized 47 flops up. The scan inputs also had no port buffer, because the
stitch connected them after port buffering had passed them over, and their
hold at both corners came straight from the port. The stitch now puts a
buffer on each, which took the hold misses away.

In the second run the five worst paths all started at
``g_unit[15].right[5]``, again with a slow flop output:

.. code-block:: none

   Startpoint: g_unit[15].right[5]$_DFFE_PP_
   Endpoint: g_unit[15].u_unit.product_even[15]$_DFF_P_
        2   12.59  202.50  158.87  158.87 ^ g_unit[15].right[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
                                -87.63   slack (VIOLATED)

Its output net was ``( _22677_ A ) ( ... QN ) ( scan_lockup_8 D )``. The stitch
had put each chain's lockup latch at its ``scan_out`` pin, so the last flop of
every chain drove the wire to the south-east corner, and some of those flops
are on the multiplier's operands. The stitch now puts a buffer beside each
chain's last flop to drive that wire, and keeps the latch at the pin. A
trial with the latch beside the last flop instead gave -7.1 ps here but
-191 ps in the writer, where the wire then fell on the latch's half cycle to
``scan_out``. The buffer gave the third run.

Worst paths
-----------

After the third run the only failing path is the group sum of unit 15,
24 cells deep with loads of 0.5 to 2.9 fF, so it is logic and not wire:

.. code-block:: none

   Startpoint: g_unit[15].u_unit.product_odd[0]$_DFF_P_
   Endpoint: g_unit[15].u_unit.group_sum[16]$_DFF_P_
        3    2.81   43.60   69.35   69.35 v g_unit[15].u_unit.product_odd[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    1.58   15.88   34.92  104.27 v _34175_/Y (OR2x2_ASAP7_75t_L)
                                 -6.39   slack (VIOLATED)

The next paths, ``g_unit[10].u_unit.left_operand[18]`` to ``product_even[14]``
and ``g_unit[4].u_unit.product_odd[0]`` to ``group_sum[16]``, meet by 8.6 and
11.9 ps. The sum of the four products in one stage is the deepest logic of
the unit, 21 of its 24 cells full adders, majority and AND-OR cells. Repair
after the clock tree may close 6 ps, and the RTL can take a stage of the sum
into the product stage if it does not.

Not done or unchecked
---------------------

No timing repair ran, so the figures above are for the placed netlist before
the clock tree. The function-mode constraints hold ``scan_en`` at 0, so shift
paths are not timed here, and hold repair after the clock tree will not see
them unless the flow frees ``scan_en``. The ``scan_en`` port drives a buffer
tree but has no port buffer of its own. Routing, congestion and IR drop were
not run. Early sign-off of ``3_place.def`` (second run) passed lock,
placement (taps), exceptions, constrained and sdc, with verdict SIGNOFF
PARTIAL. ``make check-floorplan-cvb_tile`` passed on the third run with 16
chains of 183 or 184 flops, each ending in one lockup latch.
